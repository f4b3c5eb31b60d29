#!/usr/bin/env python3
"""Line and toggle coverage of the RTL per image and per source file, from Verilator coverage files.

A source line counts once however many line or branch points it carries, and it is covered when
any of them was hit. A toggle point is one bit of one signal. Only files under the prefix count.
With --waived every source line that no image reaches must be listed in that file, and every
listed line must be a line point that no image reaches. Exits non-zero on a missing or unreadable
file, a file without line points, a line figure below --threshold for any image or for the
images together, an unlisted line that no image reaches, or a stale entry of the list.
"""
import argparse
import collections
import os
import re
import sys
import tempfile

RECORD = re.compile(r"^C '(.*)' (\d+)$")
WAIVER = re.compile(r"^(\S+)\s+(\d+)(?:-(\d+))?\s+(\S.*)$")
GROUPS = (("core", "rtl/core/"), ("shell", "rtl/shell/"), ("common", "rtl/common/"), ("top", "rtl/"))


class Points:
    def __init__(self):
        self.lines = collections.defaultdict(set)
        self.lines_hit = collections.defaultdict(set)
        self.toggles = collections.defaultdict(set)
        self.toggles_hit = collections.defaultdict(set)


def expand(spec):
    lines = set()
    for part in spec.split(","):
        if "-" in part:
            first, last = part.split("-")
            lines.update(range(int(first), int(last) + 1))
        elif part:
            lines.add(int(part))
    return lines


def read(path, prefix, points, lines_only=False):
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            if text.startswith("#") or not text.strip():
                continue
            match = RECORD.match(text.rstrip("\n"))
            if not match:
                raise ValueError(f"{path}:{number}: not a coverage record")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
            page = fields.get("page", "")
            source = os.path.normpath(fields.get("f", ""))
            if not source.startswith(prefix):
                continue
            hit = int(match.group(2)) > 0
            if page.startswith("v_line") or page.startswith("v_branch"):
                lines = expand(fields["S"]) if fields.get("S") else {int(fields["l"])}
                points.lines[source] |= lines
                if hit:
                    points.lines_hit[source] |= lines
            elif page.startswith("v_toggle") and not lines_only:
                point = (fields.get("h", ""), fields.get("o", ""), fields.get("l", ""), fields.get("n", ""))
                points.toggles[source].add(point)
                if hit:
                    points.toggles_hit[source].add(point)


def group_of(source):
    for name, start in GROUPS:
        if source.startswith(start):
            return name
    return "other"


def percent(hit, total):
    return f"{100.0 * hit / total:5.1f} %" if total else "    -  "


def report(images, uncovered):
    """Prints the table of every image; returns the line figure of each and of all together."""
    figures = {}
    sources = sorted(set().union(*(set(points.lines) | set(points.toggles) for points in images.values())),
                     key=lambda source: ([name for name, _ in GROUPS].index(group_of(source))
                                         if group_of(source) != "other" else 9, source))
    for image, points in images.items():
        print(f"image {image}")
        print(f"  {'unit':<36} {'lines':>15} {'':>7}  {'toggles':>15} {'':>7}")
        sums = collections.defaultdict(lambda: [0, 0, 0, 0])
        for source in sources:
            lines, hit = points.lines.get(source, set()), points.lines_hit.get(source, set())
            toggles, toggled = points.toggles.get(source, set()), points.toggles_hit.get(source, set())
            if not lines and not toggles:
                continue
            row = (len(hit & lines), len(lines), len(toggled), len(toggles))
            for key in (group_of(source), "total"):
                sums[key] = [a + b for a, b in zip(sums[key], row)]
            print(f"  {source:<36} {row[0]:>6} / {row[1]:<6} {percent(row[0], row[1])}  "
                  f"{row[2]:>6} / {row[3]:<6} {percent(row[2], row[3])}")
            if uncovered and lines - hit:
                print(f"  {'':<36} lines not reached: {compress(lines - hit)}")
        for key in [name for name, _ in GROUPS] + ["total"]:
            if key in sums:
                row = sums[key]
                print(f"  {key + ' (all files)':<36} {row[0]:>6} / {row[1]:<6} {percent(row[0], row[1])}  "
                      f"{row[2]:>6} / {row[3]:<6} {percent(row[2], row[3])}")
        figures[image] = 100.0 * sums["total"][0] / sums["total"][1] if sums["total"][1] else 0.0

    lines = collections.defaultdict(set)
    reached = collections.defaultdict(set)
    for points in images.values():
        for source, found in points.lines.items():
            lines[source] |= found
            reached[source] |= points.lines_hit.get(source, set())
    total = sum(len(found) for found in lines.values())
    hit = sum(len(reached[source] & found) for source, found in lines.items())
    figures["all images"] = 100.0 * hit / total if total else 0.0
    print(f"all images: {hit} of {total} lines reached by some image, {percent(hit, total).strip()}")
    return figures, {source: found - reached[source] for source, found in lines.items()}


def compress(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ",".join(f"{a}" if a == b else f"{a}-{b}" for a, b in spans)


def read_waivers(path):
    waived = collections.defaultdict(dict)
    faults = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            match = WAIVER.match(text)
            if not match:
                faults.append(f"{path}:{number}: not 'file line[-line] reason'")
                continue
            source, first, last, reason = match.groups()
            for line in range(int(first), int(last or first) + 1):
                if line in waived[source]:
                    faults.append(f"{path}:{number}: {source} line {line} listed twice")
                waived[source][line] = number
    return waived, faults


def check_waivers(missing, waived, path):
    faults = []
    for source, lines in sorted(missing.items()):
        unlisted = sorted(line for line in lines if line not in waived.get(source, {}))
        if unlisted:
            faults.append(f"{source}: lines {compress(unlisted)} are reached by no scenario and not listed in {path}")
    for source, entries in sorted(waived.items()):
        stale = sorted(line for line in entries if line not in missing.get(source, set()))
        if stale:
            faults.append(f"{path}: {source} lines {compress(stale)} are listed but reached or not a line point")
    return faults


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--image", nargs=2, action="append", metavar=("NAME", "DATA"), default=[],
                        help="an image's name and its merged coverage file, once per image")
    parser.add_argument("--unit", nargs=2, action="append", metavar=("NAME", "DATA"), default=[],
                        help="a unit testbench's coverage file, whose line points count for that image and "
                             "whose toggle points, of instances outside the image, do not")
    parser.add_argument("--prefix", default="rtl/", help="path prefix of the files to count (default rtl/)")
    parser.add_argument("--threshold", type=float, default=0.0, help="least line figure in percent")
    parser.add_argument("--waived", help="list of lines that no scenario reaches, with the reason of each")
    parser.add_argument("--uncovered", action="store_true", help="list the lines not reached in each file")
    parser.add_argument("--self-test", action="store_true", help="check this script on planted inputs")
    args = parser.parse_args(argv)
    if args.self_test:
        return self_test()
    if not args.image:
        parser.error("at least one --image is needed")

    images = {}
    try:
        for name, path in args.image:
            images[name] = Points()
            read(path, args.prefix, images[name])
            if not images[name].lines:
                print(f"FAIL no line points under {args.prefix} in {path}")
                return 1
        for name, path in args.unit:
            if name not in images:
                print(f"FAIL unit data {path} for {name}, which is not an image given")
                return 1
            read(path, args.prefix, images[name], lines_only=True)
        waived, faults = read_waivers(args.waived) if args.waived else ({}, [])
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read: {error}")
        return 1

    figures, missing = report(images, args.uncovered)
    for name, figure in figures.items():
        if figure < args.threshold:
            faults.append(f"{name}: {figure:.1f} % of lines reached, below {args.threshold:g} %")
    if args.waived:
        faults += check_waivers(missing, waived, args.waived)
    for fault in faults:
        print("FAIL", fault)
    if faults:
        return 1
    print("PASS")
    return 0


def self_test():
    """Each planted input must fail with its own message, and the clean one must pass."""
    def record(source, line, count, page="v_line/top"):
        fields = {"f": source, "l": str(line), "page": page, "o": "x", "h": "top.u"}
        return "C '" + "".join(f"\x01{key}\x02{value}" for key, value in fields.items()) + f"' {count}\n"

    clean = [record("rtl/core/a.sv", line, 1) for line in range(1, 20)] + [record("rtl/core/a.sv", 20, 0),
                                                                          record("rtl/core/a.sv", 21, 0, "v_toggle/top")]
    cases = [
        ("clean", clean, "rtl/core/a.sv 20 never reached\n", None),
        ("unlisted line", clean, "", "lines 20 are reached by no scenario"),
        ("stale entry", clean, "rtl/core/a.sv 19-20 never reached\n", "lines 19 are listed but reached"),
        ("below threshold", clean + [record("rtl/core/b.sv", line, 0) for line in range(1, 4)],
         "rtl/core/a.sv 20 never reached\nrtl/core/b.sv 1-3 never reached\n", "below 90 %"),
        ("bad list", clean, "rtl/core/a.sv twenty\n", "not 'file line[-line] reason'"),
        ("no lines", [record("sim/x.sv", 1, 1)], "", "no line points under rtl/"),
        ("bad record", ["C 'broken 3\n"], "", "not a coverage record"),
    ]
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, records, waivers, expected in cases:
            data, listing = os.path.join(folder, "data.dat"), os.path.join(folder, "waived")
            with open(data, "w") as handle:
                handle.write("# SystemC::Coverage-3\n" + "".join(records))
            with open(listing, "w") as handle:
                handle.write(waivers)
            output = os.path.join(folder, "output")
            saved = sys.stdout
            with open(output, "w") as sys.stdout:
                status = main(["--image", "test", data, "--threshold", "90", "--waived", listing])
            sys.stdout = saved
            text = open(output).read()
            good = status == 0 if expected is None else status != 0 and f"FAIL" in text and expected in text
            failed += not good
            print(f"{'pass' if good else 'FAIL'} {name}: " + (text.strip().splitlines() or [""])[-1])
    print(f"coverage self-test: {len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

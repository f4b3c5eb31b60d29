#!/usr/bin/env python3
"""Line coverage per source file from a Verilator coverage file.

A source line counts once however many coverage points it carries, and it is covered when
any of them was hit. Only files whose path starts with the given prefix are listed.
Exits non-zero when the file has no line coverage points under the prefix.
"""
import argparse
import collections
import re
import sys

RECORD = re.compile(r"^C '(.*)' (\d+)$")


def expand(spec):
    lines = set()
    for part in spec.split(","):
        if "-" in part:
            first, last = part.split("-")
            lines.update(range(int(first), int(last) + 1))
        elif part:
            lines.add(int(part))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", help="coverage file written by verilator_coverage or a run")
    parser.add_argument("prefix", help="path prefix of the files to report, e.g. rtl/")
    parser.add_argument("--uncovered", action="store_true", help="list the uncovered lines too")
    args = parser.parse_args()

    hit = collections.defaultdict(set)
    seen = collections.defaultdict(set)
    with open(args.data) as handle:
        for number, text in enumerate(handle, 1):
            if text.startswith("#") or not text.strip():
                continue
            match = RECORD.match(text.rstrip("\n"))
            if not match:
                sys.exit(f"{args.data}:{number}: not a coverage record")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
            page = fields.get("page", "")
            source = fields.get("f", "")
            if not (page.startswith("v_line") or page.startswith("v_branch")) or not source.startswith(args.prefix):
                continue
            lines = expand(fields["S"]) if fields.get("S") else {int(fields["l"])}
            seen[source] |= lines
            if int(match.group(2)) > 0:
                hit[source] |= lines

    if not seen:
        sys.exit(f"no line coverage points under {args.prefix} in {args.data}")
    total_seen = total_hit = 0
    for source in sorted(seen):
        covered = len(hit[source] & seen[source])
        total_seen += len(seen[source])
        total_hit += covered
        print(f"{100.0 * covered / len(seen[source]):6.1f}%  {covered:5d} / {len(seen[source]):5d}  {source}")
        if args.uncovered:
            missing = sorted(seen[source] - hit[source])
            if missing:
                print("         uncovered:", ",".join(map(str, missing)))
    print(f"{100.0 * total_hit / total_seen:6.1f}%  {total_hit:5d} / {total_seen:5d}  total")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Counts of the testbench's covers over scenario sets, per image.

Every cover of model/check.py's TB_COVERS must be named (--covers) by at least one scenario of each
image in the lists given, where model/check.py fails the scenario's run if the cover stays at zero.
With --sum the counts of those sets' runs are added per image from each run's covers.txt, printed,
and any cover that a set names for an image and that sums to zero fails.
"""
import argparse
import collections
import os
import shlex
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from check import TB_COVERS  # noqa: E402

IMAGES = ("l2", "flow")


def read_list(path):
    """(name, image, covers) of every scenario of a list."""
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            name, *words = shlex.split(line)
            options = dict(zip(words[::2], words[1::2]))
            covers = [item for item in options.get("--covers", "").split(",") if item]
            rows.append((name, options.get("--variant", "l2"), covers))
    return rows


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lists", nargs="+", help="scenario lists, tests/cases/<set>.list")
    parser.add_argument("--sum", nargs="*", default=[], metavar="SET", help="sets whose runs are added up")
    parser.add_argument("--root", default="build/tb", help="folder of the scenarios and of log/ (default build/tb)")
    args = parser.parse_args(argv)

    faults = []
    named = collections.defaultdict(set)
    sets = {}
    for path in args.lists:
        group = os.path.basename(path).rsplit(".", 1)[0]
        sets[group] = read_list(path)
        for name, image, covers in sets[group]:
            for cover in covers:
                named[cover, image].add(group)
    for cover in TB_COVERS:
        for image in IMAGES:
            if not named[cover, image]:
                faults.append(f"cover {cover} is named by no {image} scenario of {', '.join(sets)}")

    if args.sum:
        counts = collections.defaultdict(int)
        wanted = set()
        for group in args.sum:
            if group not in sets:
                faults.append(f"set {group} is not among the lists")
                continue
            for name, image, covers in sets[group]:
                wanted |= {(cover, image) for cover in covers if cover in TB_COVERS}
                path = os.path.join(args.root, "log", f"{group}-{name}", "covers.txt")
                try:
                    with open(path) as handle:
                        for line in handle:
                            cover, value = line.split()
                            counts[cover, image] += int(value)
                except (OSError, ValueError) as error:
                    faults.append(f"cannot read {path}: {error}")
        print(f"{'cover':<20} {'l2':>10} {'flow':>10}   named for")
        for cover in TB_COVERS:
            print(f"{cover:<20} " + " ".join(f"{counts[cover, image]:>10}" for image in IMAGES)
                  + "   " + "; ".join(f"{image} " + ",".join(sorted(named[cover, image])) for image in IMAGES))
        for cover, image in sorted(wanted):
            if counts[cover, image] == 0:
                faults.append(f"cover {cover} stayed at zero over the {image} runs of {', '.join(args.sum)}")

    for fault in faults:
        print("FAIL", fault)
    if faults:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

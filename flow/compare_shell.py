#!/usr/bin/env python3
import argparse
import sys

from placement_keys import in_shell, read_placement


def main():
    parser = argparse.ArgumentParser(description="compare the shell cells of two placements")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    try:
        first = {k: v for k, v in read_placement(args.first).items() if in_shell(k)}
        second = {k: v for k, v in read_placement(args.second).items() if in_shell(k)}
    except (OSError, ValueError) as error:
        sys.exit(f"cannot compare: {error}")
    if not first:
        sys.exit(f"{args.first}: no shell cells")
    differ = sorted(k for k in first.keys() | second.keys() if first.get(k) != second.get(k))
    for key in differ[:20]:
        print(f"{key}: {first.get(key, 'absent')} / {second.get(key, 'absent')}")
    print(f"shell cells: {len(first)} and {len(second)}, {len(differ)} placed differently")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# units by cell name prefix, first match wins
UNITS = [
    ("bank storage and match", "u_core.g_bank["),
    ("queue entry stores", "u_core.u_dispatch.bank["),
    ("queue head stores", "u_core.u_dispatch.grant.bank["),
    ("picker and age matrix", "u_core.u_dispatch.grant."),
    ("input stage and admission", "u_core.u_dispatch."),
    ("unpack and hash lanes", "u_core.u_lanes."),
    ("result route and merge", "u_core.u_route."),
    ("result route and merge", "u_core.u_merge."),
    ("update engine", "u_core.u_update."),
    ("core, other", "u_core."),
    ("receive link", "u_shell.u_link_rx."),
    ("transmit link and tag map", "u_shell.u_link_tx."),
    ("SRAM ports", "u_shell.u_sram_"),
    ("register port", "u_shell.u_regs."),
    ("shell, other", "u_shell."),
]
KINDS = {"K": "logic", "FF": "flip-flops", "RAMW": "LUT RAM", "EBR": "EBR"}
SITE = re.compile(r"^X\d+/Y\d+/(?:SLICE[A-D]\.(K|FF|RAMW)\d?|(EBR)\d)$")
NAME = re.compile(r"u_(?:core|shell)\.\S*")


def unit(cell):
    # carry cells that nextpnr adds are named after the cell they join
    found = NAME.search(cell)
    name = found.group(0) if found else cell
    for label, prefix in UNITS:
        if name.startswith(prefix):
            return label
    return "other"


def count(path):
    table = collections.defaultdict(collections.Counter)
    with open(path) as placement:
        for number, line in enumerate(placement, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2:
                raise SystemExit("%s:%d: not a placement line" % (path, number))
            site = SITE.match(fields[1])
            if site:
                kind = KINDS[site.group(1) or site.group(2)]
                table[unit(fields[0])][kind] += 1
    if not table:
        raise SystemExit("%s: no logic, flip-flop, LUT RAM or EBR site" % path)
    return table


def main():
    parser = argparse.ArgumentParser(description="placed cells per unit of a placement dump")
    parser.add_argument("placement", nargs="+")
    args = parser.parse_args()
    tables = [count(path) for path in args.placement]
    labels = [label for label, _ in UNITS]
    labels = sorted(set(labels) | {"other"}, key=lambda label: labels.index(label) if label in labels else len(labels))
    kinds = list(KINDS.values())
    print("unit\t" + "\t".join("%s %s" % (path.rsplit("/", 1)[-1], kind) for path in args.placement for kind in kinds))
    for label in labels:
        row = [table[label][kind] for table in tables for kind in kinds]
        if any(row):
            print(label + "\t" + "\t".join(str(value) for value in row))
    total = [sum(table[label][kind] for label in table) for table in tables for kind in kinds]
    print("total\t" + "\t".join(str(value) for value in total))


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import collections
import json
import re
import sys
from pathlib import Path


def unit_of(cell_name):
    # the queues' output selects take their names from the ports that they drive
    if re.match(r"bank\[\d+\]\.queue\.|fetch_(key|meta)[01]_", cell_name):
        return "queues"
    if re.match(r"(grant\.)?bank\[\d+\]\.head\.", cell_name):
        return "heads"
    if re.match(r"(grant\.)?picker\.", cell_name):
        return "picker"
    return "other"


def netlist_counts(path, top):
    design = json.loads(Path(path).read_text())
    modules = design["modules"]
    if top not in modules:
        raise SystemExit(f"{path}: no {top} module")
    counts = collections.defaultdict(collections.Counter)
    for name, cell in modules[top]["cells"].items():
        counts[unit_of(name)][cell["type"]] += 1
    return counts


# sink ports that end a path: flip-flop data, enable and reset, LUT RAM writes
END_PORTS = re.compile(r"^(DI|M|CE|LSR|WD\d?|WAD\d|WRE)$")


def group_of(cell_name):
    name = re.sub(r"\$.*", "", cell_name)
    name = re.sub(r"_(TRELLIS|LUT4|CCU2C)\w*", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def late_endpoints(report, limit):
    """Endpoints arriving after limit ns, grouped by name, worst group first."""
    if "detailed_net_timings" not in report:
        raise ValueError("no detailed_net_timings (nextpnr needs --detailed-timing-report)")
    arrival = {}
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            if END_PORTS.match(end["port"]):
                key = (end["cell"], end["port"])
                arrival[key] = max(arrival.get(key, 0.0), float(end["delay"][1]))
    if not arrival:
        raise ValueError("detailed_net_timings without any endpoint")
    groups = collections.defaultdict(list)
    for (cell, _), time in arrival.items():
        if time > limit:
            groups[group_of(cell)].append(time)
    rows = sorted(groups.items(), key=lambda item: -max(item[1]))
    return len(arrival), [(name, len(times), max(times)) for name, times in rows]


def path_summary(path):
    steps = path["path"]
    logic = sum(1 for step in steps if step["type"] == "logic")
    routing = sum(step["delay"] for step in steps if step["type"] == "routing")
    total = sum(step["delay"] for step in steps)
    start = steps[0]["from"]["cell"]
    end = steps[-1]["to"]["cell"]
    return f"{total:.2f} ns, {logic} logic steps, {routing:.2f} ns routing, {start} -> {end}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="le_dispatch")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--groups", type=int, default=8, help="late endpoint groups to list")
    parser.add_argument("seeds", nargs="+")
    args = parser.parse_args()

    counts = netlist_counts(args.netlist, args.top)
    for unit in ("queues", "heads", "picker", "other"):
        row = counts.get(unit, collections.Counter())
        print(f"{unit:7s} LUT4 {row['LUT4']:6d}  CCU2C {row['CCU2C']:5d}  "
              f"DPR16X4 {row['TRELLIS_DPR16X4']:4d}  FF {row['TRELLIS_FF']:5d}")

    failed = 0
    for seed in args.seeds:
        report_path = Path(args.dir) / f"report-s{seed}.json"
        if not report_path.is_file():
            print(f"seed {seed}: no report")
            failed += 1
            continue
        report = json.loads(report_path.read_text())
        fmax = report.get("fmax", {}).get("clk", {}).get("achieved")
        used = {name: value["used"] for name, value in report.get("utilization", {}).items()}
        if fmax is None or "TRELLIS_COMB" not in used:
            print(f"seed {seed}: report without fmax or utilisation")
            failed += 1
            continue
        verdict = "met" if fmax >= args.target else "FAILED"
        print(f"seed {seed}: {fmax:.2f} MHz {verdict}, COMB {used['TRELLIS_COMB']}, "
              f"FF {used.get('TRELLIS_FF', 0)}, RAMW {used.get('TRELLIS_RAMW', 0)}")
        for path in report.get("critical_paths", []):
            print(f"  {path_summary(path)}")
        # 0.4 ns covers the largest flip-flop setup of the speed 7 model
        limit = 1000.0 / args.target - 0.4
        try:
            total, rows = late_endpoints(report, limit)
        except ValueError as error:
            print(f"seed {seed}: {error}")
            failed += 1
            continue
        late = sum(count for _, count, _ in rows)
        print(f"  {late} of {total} endpoints later than {limit:.2f} ns")
        for name, count, worst in rows[:args.groups]:
            print(f"  {count:6d} {worst:6.2f} ns  {name}")
        if fmax < args.target:
            failed += 1

    print(f"{len(args.seeds) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

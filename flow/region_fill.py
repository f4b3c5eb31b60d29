#!/usr/bin/env python3
import argparse
import collections
import json
import sys

def demand(counts, kinds):
    return sum(number for kind, number in counts.items() if kind in kinds)


def atoms(boxes, sites):
    """Groups the tiles by the set of regions that cover them."""
    groups = collections.defaultdict(int)
    spans = collections.defaultdict(list)
    for key, number in sites.items():
        x, y = (int(v) for v in key.split(","))
        cover = frozenset(name for name, (x0, y0, x1, y1) in boxes.items()
                          if x0 <= x <= x1 and y0 <= y <= y1)
        groups[cover] += number
        spans[cover].append((x, y))
    return groups, spans


def max_flow(capacity, source, sink):
    """Edmonds-Karp on a dict of dicts; returns the flow and the source side of a minimum cut."""
    residual = collections.defaultdict(dict)
    for a, edges in capacity.items():
        for b, c in edges.items():
            residual[a][b] = residual[a].get(b, 0) + c
            residual[b].setdefault(a, 0)
    flow = 0
    while True:
        previous = {source: None}
        queue = collections.deque([source])
        while queue and sink not in previous:
            a = queue.popleft()
            for b, c in residual[a].items():
                if c > 0 and b not in previous:
                    previous[b] = a
                    queue.append(b)
        if sink not in previous:
            return flow, set(previous)
        path = []
        b = sink
        while previous[b] is not None:
            path.append((previous[b], b))
            b = previous[b]
        push = min(residual[a][b] for a, b in path)
        for a, b in path:
            residual[a][b] -= push
            residual[b][a] += push
        flow += push


def check(dump, kinds, limit):
    boxes = {name: tuple(box) for name, box in dump["boxes"].items()}
    groups, spans = atoms(boxes, dump["sites"])
    need = {region: demand(counts, kinds) for region, counts in dump["counts"].items()}
    unknown = set(need) - set(boxes) - {"free"}
    if unknown:
        raise SystemExit("region_fill: cells in regions without a box: %s" % sorted(unknown))
    total_sites = sum(groups.values())
    total_need = sum(need.values())

    # regions to groups of tiles, every group's sites scaled by the fill limit
    capacity = collections.defaultdict(dict)
    for region, number in need.items():
        capacity["source"][("region", region)] = number
        for cover, sites in groups.items():
            if region == "free" or region in cover:
                capacity[("region", region)][("group", cover)] = number
    for cover, sites in groups.items():
        capacity[("group", cover)]["sink"] = int(sites * limit)
    flow, side = max_flow(capacity, "source", "sink")

    print("%s: %d cells in %d sites (%.1f %%), at most %.0f %% of each tile's sites"
          % ("+".join(kinds), total_need, total_sites, 100.0 * total_need / total_sites, 100 * limit))

    # expected fill of each group if every region spread its cells evenly over its box
    region_sites = {region: sum(s for cover, s in groups.items() if region in cover) for region in boxes}
    region_sites["free"] = total_sites
    rows = []
    for cover, sites in groups.items():
        even = sum(need.get(region, 0) * sites / region_sites[region]
                   for region in list(cover) + ["free"] if region_sites.get(region))
        rows.append((even / sites, sites, sorted(cover), spans[cover]))
    rows.sort(key=lambda row: -row[0])
    print("densest groups of tiles if each region spread evenly:")
    for fill, sites, cover, tiles in rows[:8]:
        xs = [x for x, y in tiles]
        ys = [y for x, y in tiles]
        print("  %5.1f %% of %5d sites, x %d-%d y %d-%d, %s"
              % (100 * fill, sites, min(xs), max(xs), min(ys), max(ys), " ".join(cover) or "no region"))

    if flow < total_need:
        regions = sorted(r for kind, r in (n for n in side if isinstance(n, tuple) and n[0] == "region"))
        reach = sum(s for cover, s in groups.items() if ("group", cover) in side)
        print("FAIL: %d of %d cells have no site; regions %s need %d cells in %d sites"
              % (total_need - flow, total_need, " ".join(regions),
                 sum(need[r] for r in regions), int(reach * limit)))
        return False
    print("PASS: every region's cells fit its box")
    return True


def write_ports(dump, limit):
    """LUT RAM write ports against the one RAMW site of each tile."""
    return check(dict(dump, sites={key: 1 for key in dump["sites"]}), ("TRELLIS_RAMW",), limit)


def self_test():
    sites = {"%d,%d" % (x, y): 8 for x in range(10) for y in range(10)}
    good = {"boxes": {"a": (0, 0, 4, 9), "b": (3, 0, 9, 9)},
            "counts": {"a": {"TRELLIS_COMB": 300}, "b": {"TRELLIS_COMB": 300}, "free": {"TRELLIS_COMB": 100}},
            "sites": sites}
    # two regions that share columns 3 and 4 and need more than their union holds
    bad = {"boxes": {"a": (0, 0, 4, 9), "b": (3, 0, 6, 9)},
           "counts": {"a": {"TRELLIS_COMB": 350}, "b": {"TRELLIS_COMB": 240}, "free": {"TRELLIS_COMB": 10}},
           "sites": sites}
    # the logic count already holds a LUT RAM's write slice, and a tile has one write port site
    ram = {"boxes": {"a": (0, 0, 1, 9)},
           "counts": {"a": {"TRELLIS_COMB": 130, "TRELLIS_RAMW": 10}},
           "sites": sites}
    ram_over = {"boxes": {"a": (0, 0, 1, 9)},
                "counts": {"a": {"TRELLIS_COMB": 100, "TRELLIS_RAMW": 25}},
                "sites": sites}
    ok = check(good, ("TRELLIS_COMB",), 0.9) and check(ram, ("TRELLIS_COMB",), 0.9) and write_ports(ram, 0.9)
    caught = not check(bad, ("TRELLIS_COMB",), 0.9)
    caught_ram = not write_ports(ram_over, 0.9)
    try:
        check({"boxes": {}, "counts": {"lost": {"TRELLIS_COMB": 1}}, "sites": sites}, ("TRELLIS_COMB",), 0.9)
        caught_unknown = False
    except SystemExit:
        caught_unknown = True
    if ok and caught and caught_ram and caught_unknown:
        print("self-test passed")
        return 0
    print("self-test FAILED: good %s, overfull caught %s, write ports caught %s, unknown region caught %s"
          % (ok, caught, caught_ram, caught_unknown))
    return 1


def main():
    parser = argparse.ArgumentParser(description="checks that each floorplan region's cells fit its box")
    parser.add_argument("dump", nargs="?", help="REGION_DUMP file written by flow/floorplan.py")
    parser.add_argument("--limit", type=float, default=0.9, help="share of a tile's sites that may be used")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.dump:
        parser.error("a dump file is required")
    with open(args.dump) as source:
        dump = json.load(source)
    # the packer fills a LUT RAM's write slice with two RAMW_BLOCK logic cells, so the logic
    # count already holds it
    logic = check(dump, ("TRELLIS_COMB",), args.limit)
    flops = check(dump, ("TRELLIS_FF",), args.limit)
    rams = write_ports(dump, args.limit)
    return 0 if logic and flops and rams else 1


if __name__ == "__main__":
    sys.exit(main())

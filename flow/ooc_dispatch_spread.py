# nextpnr hook before placement: the dispatch spread over the die as in the full image
# Entry store b is held to bank b's region of the split floorplan, because its fetch registers
# feed bank b, and the grant block to its own region. The input stage and the quarter
# registers are left to the placer, as they are in the full image. A netlist without entry
# stores is the grant block alone, whose every cell, port registers included, is held to the
# block's region.

import ast
import collections
import os
import re

# floorplan.py runs its main() when loaded, so only its definitions are taken
path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan.py")
with open(path) as source:
    tree = ast.parse(source.read())
tree.body = [node for node in tree.body if not isinstance(node, ast.Expr)]
plan = {"ctx": ctx}
exec(compile(tree, path, "exec"), plan)

for bank in range(16):
    ctx.createRectangularRegion("bank%d" % bank, *plan["bank_box"](bank, "split"))
ctx.createRectangularRegion("grant", *plan["GRANT"])

# the cell map's iterator only serves a plain for loop
cells = []
for name, cell in ctx.cells:
    cells.append((name, cell))

alone = not any(re.match(r"bank\[\d+\]\.queue\.", name) for name, _ in cells)
wanted = {}
for name, cell in cells:
    if str(cell.type) not in plan["FABRIC"]:
        continue
    match = re.match(r"bank\[(\d+)\]\.queue\.", name)
    if match:
        wanted[name] = "bank%s" % match.group(1)
    elif alone or name.startswith("grant."):
        wanted[name] = "grant"

# nextpnr renames some cells of a carry chain and places a chain as one cluster, so every
# cell of a chain joins the region of its named cells
chain_nets = collections.defaultdict(set)
for name, cell in cells:
    for port, info in cell.ports:
        if str(port) in ("FCI", "FCO") and info.net is not None:
            chain_nets[info.net.name].add(name)
linked = collections.defaultdict(set)
for names in chain_nets.values():
    for name in names:
        linked[name] |= names
seen = set()
for start in linked:
    if start in seen:
        continue
    chain, todo = set(), [start]
    while todo:
        name = todo.pop()
        if name not in chain:
            chain.add(name)
            todo.extend(linked[name] - chain)
    seen |= chain
    regions = {wanted[name] for name in chain if name in wanted}
    if len(regions) > 1:
        raise RuntimeError("ooc_dispatch_spread: a carry chain spans regions %s" % regions)
    for name in chain:
        if regions:
            wanted[name] = next(iter(regions))

counts = collections.Counter(wanted.values())
for name, region in wanted.items():
    ctx.constrainCellToRegion(name, region)

plan["check_fill"]("ooc_dispatch_spread grant block",
                   sum(1 for name, cell in cells
                       if wanted.get(name) == "grant" and str(cell.type) == "TRELLIS_COMB"),
                   plan["GRANT"])
banks = sum(counts["bank%d" % bank] for bank in range(16))
if counts["grant"] == 0 or not alone and min(counts["bank%d" % bank] for bank in range(16)) == 0:
    raise RuntimeError("ooc_dispatch_spread: a bank or the grant block without cells, counts %s"
                       % counts)
print("ooc_dispatch_spread: %d entry store cells in 16 bank regions, %d grant block cells in %s"
      % (banks, counts["grant"], plan["GRANT"]))

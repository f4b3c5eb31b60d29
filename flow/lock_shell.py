import os

from placement_keys import cell_key, in_shell, read_placement

# nextpnr hook before placement: every shell cell goes where the reference
# run placed it, and a shell cell without a recorded place, or a recorded
# place with no cell, stops the run
recorded = {key: bel for key, bel in read_placement(os.environ["LOCK_IN"]).items() if in_shell(key)}
# a carry cell that nextpnr made and that touches no named cell has no
# unique key, and it follows its chain's locked cells
keys = {}
for name, cell in ctx.cells:
    key = cell_key(name, cell)
    if in_shell(key):
        keys.setdefault(key, []).append(cell)

missing = []
for key, cells in keys.items():
    if len(cells) > 1:
        recorded.pop(key, None)
        continue
    cell = cells[0]
    if key not in recorded:
        missing.append(key)
        continue
    cell.setAttr("BEL", recorded.pop(key))

if missing or recorded:
    raise RuntimeError("shell lock: %d cells without a place, %d places without a cell, first %s"
                       % (len(missing), len(recorded), (missing + list(recorded))[:3]))
print("shell lock: every shell cell placed from the reference")

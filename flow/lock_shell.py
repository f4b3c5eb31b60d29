import os
from collections import Counter

from placement_keys import cell_keys, clusters, in_shell, read_placement

# nextpnr hook before placement. every shell cell, and every cell packed into a
# cluster with one, goes where the reference run placed it. a shell key that
# names two cells, a shell cell without a recorded place or a recorded place
# with no cell stops the run.
recorded = {key: bel for key, bel in read_placement(os.environ["LOCK_IN"]).items() if in_shell(key)}
keys = cell_keys(ctx)
counts = Counter(key for key in keys.values() if in_shell(key))
repeated = sorted(key for key, count in counts.items() if count > 1)

locked = Counter()
placed = set()
missing = []
for name, cell in ctx.cells:
    key = keys[name]
    if not in_shell(key) or counts[key] > 1:
        continue
    bel = recorded.pop(key, None)
    if bel is None:
        missing.append(key)
        continue
    cell.setAttr("BEL", bel)
    placed.add(name)
    locked[str(cell.type)] += 1

# the static placer takes a cluster whose first cell is placed as fixed and
# leaves its other cells without a bel, and the annealer then reads the
# location of an empty bel (relptr.h "index < length"), so a cluster is
# locked whole or not at all
partial = [sorted(group) for group in clusters(ctx) if 0 < len(placed.intersection(group)) < len(group)]

if repeated or missing or recorded or partial:
    raise RuntimeError("shell lock: %d repeated keys, %d cells without a place, %d places without a cell, "
                       "%d clusters locked in part, first %s"
                       % (len(repeated), len(missing), len(recorded), len(partial),
                          (repeated + missing + list(recorded) + [g[0] for g in partial])[:3]))
print("shell lock: %d cells placed from the reference (%s)"
      % (len(placed), ", ".join("%s %d" % item for item in sorted(locked.items()))))

import os
from collections import Counter

from placement_keys import cell_keys, clusters, in_shell, is_partner, read_placement

# nextpnr hook before placement. every shell cell goes where the reference run
# placed it, and so does every core cell that the packer put in a shell slice.
# a shell key that names two cells, a shell cell without a recorded place or a
# recorded shell place with no cell stops the run.
reference = read_placement(os.environ["LOCK_IN"])
recorded = {key: bel for key, bel in reference.items() if in_shell(key)}
partners = {key: bel for key, bel in reference.items() if is_partner(key)}
keys = cell_keys(ctx)
counts = Counter(key for key in keys.values() if in_shell(key) or is_partner(key))
repeated = sorted(key for key, count in counts.items() if count > 1)

locked = Counter()
placed = {}
missing = []
unplaced_partners = []
for name, cell in ctx.cells:
    key = keys[name]
    if counts[key] != 1:
        continue
    if in_shell(key):
        bel = recorded.pop(key, None)
    else:
        bel = partners.pop(key, None)
    if bel is None:
        if in_shell(key):
            missing.append(key)
        else:
            unplaced_partners.append((name, cell))
        continue
    cell.setAttr("BEL", bel)
    placed[name] = bel
    locked[str(cell.type)] += 1

# a partner that the reference did not have takes the slice position beside
# its flip-flop or LUT, because the core of each image decides which of its
# cells share a slice with the shell
for name, cell in unplaced_partners:
    for port, info in cell.ports:
        if info.net is None or info.net.driver.cell is None:
            continue
        if port == "DI" and info.net.driver.cell.name in placed:
            placed[name] = placed[info.net.driver.cell.name].replace(".K", ".FF")
        elif port == "F":
            for user in info.net.users:
                if user.port == "DI" and user.cell.name in placed:
                    placed[name] = placed[user.cell.name].replace(".FF", ".K")
    if name in placed:
        cell.setAttr("BEL", placed[name])
        locked[str(cell.type)] += 1
    else:
        missing.append(keys[name])
taken = Counter(placed.values())
shared = sorted(bel for bel, count in taken.items() if count > 1)

# the static placer takes a cluster whose first cell is placed as fixed and
# leaves its other cells without a bel, and the annealer then reads the
# location of an empty bel (relptr.h "index < length"), so a cluster is
# locked whole or not at all
partial = [sorted(group) for group in clusters(ctx) if 0 < len(placed.keys() & set(group)) < len(group)]

# a flip-flop that the packer paired with a LUT takes its data from that LUT's
# output inside the slice, so the two must share a slice position
apart = []
for name, cell in ctx.cells:
    if name not in placed or str(cell.type) != "TRELLIS_FF":
        continue
    for port, info in cell.ports:
        if port != "DI" or info.net is None or info.net.driver.cell is None:
            continue
        driver = info.net.driver.cell.name
        if driver in placed and placed[driver] != placed[name].replace(".FF", ".K"):
            apart.append(name)

if repeated or missing or recorded or shared or partial or apart:
    raise RuntimeError("shell lock: %d repeated keys, %d cells without a place, %d places without a cell, "
                       "%d bels taken twice, %d clusters locked in part, %d flip-flops apart from their LUT, "
                       "first %s"
                       % (len(repeated), len(missing), len(recorded), len(shared), len(partial), len(apart),
                          (repeated + missing + list(recorded) + shared + [g[0] for g in partial] + apart)[:3]))
print("shell lock: %d cells placed from the reference (%s), %d core partners placed beside their shell cells, "
      "%d partners of the reference absent"
      % (len(placed), ", ".join("%s %d" % item for item in sorted(locked.items())),
         len(unplaced_partners), len(partners)))

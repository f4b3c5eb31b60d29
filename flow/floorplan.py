# nextpnr hook before placement: the core floorplan
#
# The shell keeps to regions by its pins: the link in the left columns, SRAM A's port under
# the top edge, with its pin logic along its pins and the rest of the port in a smaller box
# beside them, and SRAM B's port at the right edge. The register port is left to the placer,
# because with it held at the right edge the static placer's strict legalisation did not finish.
# Each bank's 8 EBRs take 8 neighbouring sites of one EBR row in their own order, four banks
# to a row, in the columns between the link on the left and the SRAM ports on the right,
# banks 4r to 4r + 3 on row r. The bank's match logic is held to a box around those sites.
# With FLOORPLAN=tiles, the default, the boxes tile the core area and no two bank boxes share a
# tile, though the boxes of EBR row 22 reach into SRAM A's regions in rows 10 to 16. The older
# modes give each bank a band that overlaps its neighbours' (banks, and queues with the bank's
# dispatch queue in it too), and split adds a box in the middle of the die for the dispatch's
# grant block. Everything else is left to the placer. FLOORPLAN=none adds nothing.

import os
import re

# EBR rows and the x of every EBR site in a row, the same in each row of the LFE5U-85F
ROWS = (22, 46, 70, 82)
SITES = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46,
         49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93,
         96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120)
BANKS_PER_ROW = 4
# x of the first EBR site of each column of banks; FLOORPLAN=split leaves the sites at
# x 58 to 64 free, a channel down the middle of the die for the queues, the picker and the
# traffic between the link on the left and the SRAM ports on the right. With the fourth
# column at the right edge, beside SRAM B's port, strict legalisation did not finish on any
# of five runs (run pnr-r9).
COLUMNS = {"banks": (26, 44, 62, 82), "queues": (26, 44, 62, 82), "split": (22, 40, 69, 87),
           "tiles": (22, 40, 69, 87)}

# rows of logic held around each EBR row as first and last row; the bands of rows 70 and 82,
# which lie 12 rows apart, overlap, and a smaller band left the legaliser without room for
# the banks' flip-flops
BANDS = {22: (10, 34), 46: (34, 58), 70: (58, 80), 82: (70, 93)}
MODES = ("banks", "queues", "split", "tiles")

# FLOORPLAN=tiles gives the banks boxes that do not overlap each other, split halfway between
# EBR rows and between columns of banks, and holds no grant block; the first band shares rows
# 10 to 16 with SRAM A's regions
TILE_COLUMNS = ((26, 40), (41, 62), (63, 84), (85, 103))
TILE_BANDS = {22: (10, 31), 46: (32, 55), 70: (56, 75), 82: (76, 93)}
# columns that a bank's region reaches past its first and last EBR site, into its neighbours'
# regions; with one column the flow image's banks could not be legalised
SLACK = 5

# shell regions as x0, y0, x1, y1, with the shell hierarchies that they hold; a cell takes
# the region of the longest hierarchy that contains it
# SRAM A's data pins lie in columns 69 to 116 of the top edge. With the whole port held to
# the pins' span the static placer spread its request FIFO and head logic over 35 columns.
# SRAM B's port keeps the whole right region: with a smaller box in rows 28 to 64, where the
# placer also puts the register port and the update engine, the flow image did not route.
SHELL = (("link", (0, 8, 25, 90), ("u_link_rx", "u_link_tx")),
         ("sram_a_pins", (60, 0, 126, 16), ("u_sram_a.u_pins",)),
         ("sram_a", (70, 0, 110, 12), ("u_sram_a",)),
         ("right", (98, 17, 126, 88), ("u_sram_b",)))
# with FLOORPLAN=tiles the fourth column of banks reaches column 103, and SRAM B's port, about
# a tenth full in the box above, starts at column 104
RIGHT_TILES = (104, 17, 126, 88)

# the grant block as x0, y0, x1, y1: the head stores, the age matrix and the grant logic, so
# the whole grant loop lies inside it. The box is loose, about half full, and only keeps head
# stores from drifting to the die's edges. A box of 69 to 76 % in the middle of the die left
# the router with about 2,000 overused wires, or the placer without convergence (run pnr-r7).
# A box reaching to column 108 left the static placer's strict legalisation unfinished on all
# four runs, although routing had been congested in columns 72 to 95 (run pnr-r9).
GRANT = (40, 20, 95, 85)
GRANT_PREFIX = "u_core.u_dispatch.grant."
GRANT_FILL = 0.8

# only logic, RAM and EBR cells are held; I/O, clock and PLL cells have fixed sites
FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


def shell_regions(mode):
    if mode != "tiles":
        return SHELL
    return tuple((name, RIGHT_TILES if name == "right" else box, parts) for name, box, parts in SHELL)


def bank_box(bank, mode="banks"):
    row = ROWS[bank // BANKS_PER_ROW]
    if mode == "tiles":
        x0, x1 = TILE_COLUMNS[bank % BANKS_PER_ROW]
        return x0, TILE_BANDS[row][0], x1, TILE_BANDS[row][1]
    first = SITES.index(COLUMNS[mode][bank % BANKS_PER_ROW])
    xs = SITES[first:first + 8]
    return xs[0] - SLACK, BANDS[row][0], xs[-1] + 1 + SLACK, BANDS[row][1]


def ebr_site(bank, ebr, mode):
    row = ROWS[bank // BANKS_PER_ROW]
    index = SITES.index(COLUMNS[mode][bank % BANKS_PER_ROW]) + ebr
    # the sites come in groups of four, EBR0 to EBR3
    return "X%d/Y%d/EBR%d" % (SITES[index], row, index % 4)


def tile_sites():
    """TRELLIS_COMB sites of every tile, by x and y."""
    sites = {}
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) == "TRELLIS_COMB":
            loc = ctx.getBelLocation(bel)
            sites[loc.x, loc.y] = sites.get((loc.x, loc.y), 0) + 1
    return sites


def logic_sites(box):
    """TRELLIS_COMB sites inside a box, both corners included."""
    x0, y0, x1, y1 = box
    return sum(count for (x, y), count in tile_sites().items() if x0 <= x <= x1 and y0 <= y <= y1)


def check_fill(name, cells, box):
    """Fails unless the cells leave the legaliser a quarter of the box's logic sites."""
    sites = logic_sites(box)
    if cells > GRANT_FILL * sites:
        raise RuntimeError("%s: %d logic cells in %d sites of %s, more than %d %%"
                           % (name, cells, sites, box, round(100 * GRANT_FILL)))
    print("%s: %d logic cells in %d sites of %s (%.0f %%)"
          % (name, cells, sites, box, 100.0 * cells / sites))


def dump_regions(path, mode, wanted, cell_types):
    """Writes each region's box and cell counts, and the logic sites of every tile, for
    flow/region_fill.py."""
    import json
    boxes = {"bank%d" % bank: bank_box(bank, mode) for bank in range(16)}
    if mode == "split":
        boxes["grant"] = GRANT
    for region, box, parts in shell_regions(mode):
        boxes[region] = box
    counts = {}
    for name, kind in cell_types.items():
        if kind not in FABRIC or kind == "DP16KD":
            continue
        region = wanted.get(name, "free")
        counts.setdefault(region, {}).setdefault(kind, 0)
        counts[region][kind] += 1
    sites = {"%d,%d" % tile: count for tile, count in tile_sites().items()}
    with open(path, "w") as out:
        json.dump({"mode": mode, "boxes": boxes, "counts": counts, "sites": sites}, out, indent=1)


def main():
    mode = os.environ.get("FLOORPLAN", "tiles")
    if mode == "none":
        print("floorplan: none")
        return
    if mode not in MODES:
        raise RuntimeError("floorplan: unknown FLOORPLAN %r" % mode)
    pattern = r"u_core\.g_bank\[(\d+)\]\."
    if mode == "queues":
        pattern = r"u_core\.(?:g_bank|u_dispatch\.bank)\[(\d+)\]\."
    regions = []
    for bank in range(16):
        name = "bank%d" % bank
        x0, y0, x1, y1 = bank_box(bank, mode)
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
        regions.append(name)
    if mode == "split":
        ctx.createRectangularRegion("grant", *GRANT)
    shell = {}
    for region, box, parts in shell_regions(mode):
        ctx.createRectangularRegion(region, *box)
        for part in parts:
            shell["u_shell.%s." % part] = region
    prefixes = sorted(shell, key=len, reverse=True)

    # the region each cell should keep to; a bank's EBRs are placed in order, so that a
    # way's EBRs are neighbours and the read token's copy shifts between neighbours
    wanted = {}
    pinned = 0
    cell_types = {}
    for name, cell in ctx.cells:
        cell_types[name] = str(cell.type)
        if str(cell.type) not in FABRIC:
            continue
        match = re.match(r"u_core\.g_bank\[(\d+)\]\.u_bank\.g_ebr\[(\d+)\]\.", name)
        if match and str(cell.type) == "DP16KD":
            cell.setAttr("BEL", ebr_site(int(match.group(1)), int(match.group(2)), mode))
            pinned += 1
            continue
        prefix = next((p for p in prefixes if name.startswith(p)), None)
        if prefix:
            wanted[name] = shell[prefix]
            continue
        if mode == "split" and name.startswith(GRANT_PREFIX):
            wanted[name] = "grant"
            continue
        match = re.match(pattern, name)
        if match:
            wanted[name] = regions[int(match.group(1))]

    # a carry chain is placed as one cluster, so all of its cells, including those that
    # nextpnr adds to feed it, keep to one region, or none if its cells disagree
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    by_net = {}
    for name, cell in ctx.cells:
        for port, info in cell.ports:
            if str(port) in ("FCI", "FCO") and info.net is not None:
                by_net.setdefault(info.net.name, []).append(name)
    for names in by_net.values():
        for other in names[1:]:
            a, b = root(names[0]), root(other)
            if a != b:
                parent[b] = a
    chains = {}
    for name in parent:
        chains.setdefault(root(name), set()).add(name)
    freed = 0
    for chain_root, members in chains.items():
        members.add(chain_root)
        kinds = {wanted.get(name) for name in members} - {None}
        if len(kinds) == 1:
            region = kinds.pop()
            for name in members:
                wanted[name] = region
            continue
        for name in members:
            if wanted.pop(name, None) is not None:
                freed += 1

    # the fill counts the chains' feed cells too, since they now keep to the block's box
    grant_logic = sum(1 for name, region in wanted.items()
                      if region == "grant" and cell_types[name] == "TRELLIS_COMB")
    held = 0
    grant = 0
    counts = [0] * 16
    for name, region in wanted.items():
        ctx.constrainCellToRegion(name, region)
        if region.startswith("bank"):
            counts[int(region[4:])] += 1
        elif region == "grant":
            grant += 1
        else:
            held += 1
    if min(counts) == 0:
        raise RuntimeError("floorplan: a bank without cells, counts %s" % counts)
    if mode == "split":
        if grant == 0:
            raise RuntimeError("floorplan: no grant block cells under %s" % GRANT_PREFIX)
        check_fill("floorplan grant block", grant_logic, GRANT)
    if pinned != 128:
        raise RuntimeError("floorplan: %d bank EBRs found, expected 128" % pinned)
    if os.environ.get("REGION_DUMP"):
        dump_regions(os.environ["REGION_DUMP"], mode, wanted, cell_types)
    print("floorplan %s: %d shell cells in %d regions, %d bank cells in 16 regions, "
          "%d grant block cells, 128 bank EBRs on their sites, %d cells of mixed carry chains "
          "left free" % (mode, held, len(SHELL), sum(counts), grant, freed))


main()

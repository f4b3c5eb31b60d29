# placement of the flops that write a block RAM's DIB inputs
#
# DIB holds for 0.228 ns, against 0.028 ns for DIA. A flop in the row next to an EBR row reaches
# DIB through a single span-1 wire in 77 ps, and that path misses hold by 0.073 ns with the
# check's margin. From two rows away the shortest route seen was 376 ps. Every flop that drives
# a DIB pin with no logic between is therefore held to rows at least three away from every EBR
# row, and a block RAM that is not yet placed is held to the EBR row beside those rows. The
# third row is there because the static placer's annealing refinement moves a cell out of
# its region when it is the partner of a swap, and a pre-route pass moves any flop that still
# ends up next to an EBR row. The images use the pre-route pass alone, which leaves two rows
# and takes the nearest free site whatever its region.

import re

CLEAR = 3

DIB = re.compile(r"DIB\d+$")
SITE = re.compile(r"X(\d+)/Y(\d+)/EBR\d$")


# the bel range and the users and parameters of nextpnr's Python binding work in a for
# statement but not in a comprehension
def grid(ctx):
    """EBR rows, and the die as a box."""
    rows = set()
    width = height = 0
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        width, height = max(width, loc.x), max(height, loc.y)
        if str(ctx.getBelType(bel)) == "DP16KD":
            rows.add(loc.y)
    return sorted(rows), (0, 0, width, height)


def flop_drivers(ctx, kind, wanted):
    """Flops whose output drives a pin of a `kind` cell directly, for the pins that wanted(port)
    accepts, with the cells they drive."""
    found = {}
    for name, cell in ctx.cells:
        if str(cell.type) != kind:
            continue
        for port, info in cell.ports:
            net = info.net
            if not wanted(str(port)) or net is None or net.driver.cell is None:
                continue
            driver = net.driver.cell
            if str(driver.type) == "TRELLIS_FF" and str(net.driver.port) == "Q":
                found.setdefault(str(driver.name), set()).add(name)
    return found


def dib_flops(ctx):
    """Flops whose output drives a DIB pin directly, with the block RAMs they drive."""
    return flop_drivers(ctx, "DP16KD", DIB.match)


def lut_ram_flops(ctx):
    """Flops whose output drives a write address or data input of a LUT RAM directly, with
    those RAMs. WRE is a pin of the RAM's logic cells and is not seen here, and its hold is
    zero."""
    return flop_drivers(ctx, "TRELLIS_RAMW", lambda port: port != "WCK")


def clear_runs(box, rows):
    """Runs of rows in a box that lie CLEAR or more rows from every EBR row."""
    x0, y0, x1, y1 = box
    runs = []
    start = None
    for y in range(y0, y1 + 2):
        clear = y <= y1 and all(abs(y - row) >= CLEAR for row in rows)
        if clear and start is None:
            start = y
        elif not clear and start is not None:
            runs.append((start, y - 1))
            start = None
    return runs


def pinned_row(cell):
    site = SITE.match(str(cell.attrs["BEL"])) if "BEL" in cell.attrs else None
    return int(site.group(2)) if site else None


def keep_off_block_rams(ctx, wanted, boxes):
    """Moves every DIB flop of `wanted` (cell name to region name, None or absent for a free
    cell) to a region of clear rows inside its own region's box, and returns how many moved.
    `boxes` gives each region's box as x0, y0, x1, y1."""
    rows, die = grid(ctx)
    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell
    created = {}
    moved = 0
    for flop, rams in sorted(dib_flops(ctx).items()):
        # a flop that a lock already placed keeps its site
        if "BEL" in cells[flop].attrs:
            continue
        region = wanted.get(flop)
        box = boxes[region] if region else die
        placed = {pinned_row(cells[ram]) for ram in rams}
        # an unplaced RAM takes the EBR row nearest the middle of the box
        if None in placed:
            middle = (box[1] + box[3]) / 2
            inside = [row for row in rows if box[1] <= row <= box[3]] or rows
            target = min(inside, key=lambda row: abs(row - middle))
        elif len(placed) == 1:
            target = placed.pop()
        else:
            raise RuntimeError("hold rule: flop %s drives DIB pins of RAMs in rows %s" % (flop, sorted(placed)))

        # the taller of the clear runs that end next to the RAM's row
        runs = [run for run in clear_runs(box, rows) if run[1] == target - CLEAR or run[0] == target + CLEAR]
        if not runs:
            raise RuntimeError("hold rule: no clear rows beside EBR row %d in %s for %s" % (target, box, flop))
        first, last = max(runs, key=lambda run: run[1] - run[0])
        name = "clear_%s_%d_%d" % (region or "die", first, last)
        if name not in created:
            ctx.createRectangularRegion(name, box[0], first, box[2], last)
            created[name] = (box[0], first, box[2], last)
        wanted[flop] = name
        moved += 1

        ram_name = "ebr_%s_%d" % (region or "die", target)
        for ram in sorted(rams):
            if pinned_row(cells[ram]) is not None or wanted.get(ram) == ram_name:
                continue
            if wanted.get(ram) != region:
                raise RuntimeError("hold rule: RAM %s and its DIB flop %s keep to different regions" % (ram, flop))
            if ram_name not in created:
                ctx.createRectangularRegion(ram_name, box[0], target, box[2], target)
                created[ram_name] = (box[0], target, box[2], target)
            wanted[ram] = ram_name
    boxes.update(created)
    return moved


def pair_driver(cell):
    """The logic-mode LUT that feeds a flop through DI, if it drives nothing else, or None."""
    net = cell.ports["DI"].net
    lut = net.driver.cell
    loads = 0
    for _ in net.users:
        loads += 1
    if lut is None or str(lut.type) != "TRELLIS_COMB" or loads != 1:
        return None
    for key, value in lut.params:
        if str(key) == "MODE" and str(value) != "LOGIC":
            return None
    return lut


def move_pair(ctx, flop, lut, banned, strength, sites):
    """Moves a flop and the LUT that feeds it through DI to the nearest slice whose matching
    LUT and flop sites are free and allowed; returns the new flop site or None."""
    old_flop, old_lut = flop.bel, lut.bel
    here = ctx.getBelLocation(old_flop)
    ctx.unbindBel(old_flop)
    ctx.unbindBel(old_lut)
    try:
        for x, y, flop_bel, lut_bel in sorted(sites, key=lambda site: abs(site[0] - here.x) + abs(site[1] - here.y)):
            if banned(str(flop.name), x, y) or not ctx.checkBelAvail(flop_bel) or not ctx.checkBelAvail(lut_bel):
                continue
            ctx.bindBel(lut_bel, lut, strength)
            ctx.bindBel(flop_bel, flop, strength)
            if ctx.isBelLocationValid(flop_bel, False) and ctx.isBelLocationValid(lut_bel, False):
                return flop_bel
            ctx.unbindBel(flop_bel)
            ctx.unbindBel(lut_bel)
    except Exception:
        for cell in (flop, lut):
            if cell.bel is not None:
                ctx.unbindBel(cell.bel)
        ctx.bindBel(old_lut, lut, strength)
        ctx.bindBel(old_flop, flop, strength)
        raise
    ctx.bindBel(old_lut, lut, strength)
    ctx.bindBel(old_flop, flop, strength)
    return None


def move_flops(ctx, flops, banned, strength, rule):
    """For a --pre-route hook: moves every flop of `flops` that the placer left on a site that
    banned(flop, x, y) refuses to the nearest free flop site two or more rows from the EBR rows
    that it allows, where the slice stays legal. A flop whose data comes through DI from the LUT
    beside it moves with that LUT, if the LUT is a logic LUT with no other load. Returns the
    moves as (flop, old site, new site), and as (flop, reason) the flops left in place: those
    fixed by the floorplan, and those fed through DI that could not move with their LUT."""
    rows, _ = grid(ctx)
    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell
    free = []
    by_name = {}
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        if kind in ("TRELLIS_FF", "TRELLIS_COMB"):
            by_name[str(bel)] = bel
        if kind == "TRELLIS_FF" and ctx.checkBelAvail(bel):
            loc = ctx.getBelLocation(bel)
            if all(abs(loc.y - row) >= 2 for row in rows):
                free.append((loc.x, loc.y, bel))
    # a flop site FFn and the LUT site Kn of its slice, which feeds it through DI
    pairs = []
    for x, y, bel in free:
        lut_bel = by_name.get(str(bel)[:-3] + "K" + str(bel)[-1])
        if lut_bel is not None and ctx.checkBelAvail(lut_bel):
            pairs.append((x, y, bel, lut_bel))
    moves = []
    kept = []
    for flop in sorted(flops):
        cell = cells[flop]
        old = cell.bel
        here = ctx.getBelLocation(old)
        if not banned(flop, here.x, here.y):
            continue
        if int(cell.belStrength) > int(strength):
            kept.append((flop, "fixed by the floorplan"))
            continue
        if "DI" in cell.ports and cell.ports["DI"].net is not None:
            try:
                lut = pair_driver(cell)
                if lut is None or int(lut.belStrength) > int(strength):
                    kept.append((flop, "fed through DI"))
                    continue
                new = move_pair(ctx, cell, lut, banned, strength, pairs)
            except Exception as error:
                kept.append((flop, "fed through DI, pair move failed: %s" % error))
                continue
            if new is None:
                kept.append((flop, "fed through DI, no free slice for it and its LUT"))
                continue
            moves.append((flop, str(old), str(new)))
            continue
        free.sort(key=lambda site: abs(site[0] - here.x) + abs(site[1] - here.y))
        ctx.unbindBel(old)
        for index, (x, y, bel) in enumerate(free):
            if banned(flop, x, y) or not ctx.checkBelAvail(bel):
                continue
            ctx.bindBel(bel, cell, strength)
            if ctx.isBelLocationValid(bel, False):
                moves.append((flop, str(old), str(bel)))
                del free[index]
                break
            ctx.unbindBel(bel)
        else:
            ctx.bindBel(old, cell, strength)
            raise RuntimeError("hold rule: no legal flop site %s for %s" % (rule, flop))
    return moves, kept


def move_off_block_rams(ctx, strength):
    """Every DIB flop off the rows next to an EBR row."""
    rows, _ = grid(ctx)
    return move_flops(ctx, dib_flops(ctx), lambda flop, x, y: any(abs(y - row) < 2 for row in rows),
                      strength, "two rows from the EBR rows")


def move_out_of_lut_ram_tiles(ctx, strength):
    """Every LUT RAM write address and data flop out of the tiles of the RAMs it writes. Within
    one tile the flop reaches the RAM's write address in 0.17 ns, and one such path missed hold
    by 6 ps."""
    sites = {}
    for name, cell in ctx.cells:
        sites[name] = ctx.getBelLocation(cell.bel) if cell.bel is not None else None
    tiles = {}
    for flop, rams in lut_ram_flops(ctx).items():
        tiles[flop] = {(sites[ram].x, sites[ram].y) for ram in rams}
    return move_flops(ctx, tiles, lambda flop, x, y: (x, y) in tiles[flop], strength,
                      "outside its LUT RAMs' tiles")


def keep_all_off_block_rams(ctx):
    """The rule for a design with no floorplan of its own; returns a line for the log."""
    wanted = {}
    boxes = {}
    moved = keep_off_block_rams(ctx, wanted, boxes)
    for name, region in sorted(wanted.items()):
        ctx.constrainCellToRegion(name, region)
    return "%d flops kept off the EBR rows, regions %s" % (moved, sorted(boxes.items()))

import nextpnrpy_ecp5

from hold_floorplan import dib_flops, lut_ram_flops, move_off_block_rams, move_out_of_lut_ram_tiles

# nextpnr hook before routing: DIB flops off the rows beside the EBR rows, then LUT RAM write
# flops out of their RAMs' tiles
PASSES = (("DIB flops", dib_flops, move_off_block_rams),
          ("LUT RAM write flops", lut_ram_flops, move_out_of_lut_ram_tiles))

for kind, find, move in PASSES:
    found = len(find(ctx))
    if found == 0:
        raise RuntimeError("hold move: no %s" % kind)
    moves, kept = move(ctx, nextpnrpy_ecp5.STRENGTH_WEAK)
    print("hold move: %d %s, %d moved, %d left" % (found, kind, len(moves), len(kept)))
    for flop, reason in kept:
        print("hold move: left %s, %s" % (flop, reason))

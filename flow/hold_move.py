import nextpnrpy_ecp5

from hold_floorplan import dib_flops, move_off_block_rams

# nextpnr hook before routing: DIB flops off the rows beside the EBR rows
found = len(dib_flops(ctx))
if found == 0:
    raise RuntimeError("hold move: no flop drives a DIB pin")
moves, kept = move_off_block_rams(ctx, nextpnrpy_ecp5.STRENGTH_WEAK)
print("hold move: %d DIB flops, %d moved off the EBR rows, %d left beside them" % (found, len(moves), len(kept)))
for flop, reason in kept:
    print("hold move: left %s, %s" % (flop, reason))

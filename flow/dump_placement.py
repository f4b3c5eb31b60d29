import os

from placement_keys import cell_key

# nextpnr hook: writes one "cell bel" line per placed cell
with open(os.environ["PLACEMENT_OUT"], "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is not None:
            out.write("%s %s\n" % (cell_key(name, cell), cell.bel))

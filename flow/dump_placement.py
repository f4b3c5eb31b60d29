import os

from placement_keys import cell_keys

# nextpnr hook: one line per placed cell, with its key, bel and parameters
keys = cell_keys(ctx)
with open(os.environ["PLACEMENT_OUT"], "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        params = []
        for key, value in cell.params:
            params.append("%s=%s" % (key, value))
        out.write("%s\t%s\t%s\n" % (keys[name], cell.bel, ",".join(sorted(params))))

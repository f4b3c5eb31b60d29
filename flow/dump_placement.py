import os

# nextpnr hook: writes one "cell bel" line per placed cell
path = os.environ["PLACEMENT_OUT"]
with open(path, "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is not None:
            out.write("%s %s\n" % (name, cell.bel))

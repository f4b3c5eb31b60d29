import re

ROWS = (22, 46, 70)
BANKS_PER_ROW = (6, 5, 5)
SITES = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46,
         49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93,
         96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120)
HALF_HEIGHT = 11

# one region per bank around 8 neighbouring EBR sites of a row
regions = []
for row, count in zip(ROWS, BANKS_PER_ROW):
    stride = len(SITES) // count
    for k in range(count):
        xs = SITES[k * stride:k * stride + 8]
        name = f"bank{len(regions)}"
        ctx.createRectangularRegion(name, xs[0] - 1, row - HALF_HEIGHT, xs[-1] + 1, row + HALF_HEIGHT)
        regions.append(name)

# each bank with its dispatch queue
for name, cell in ctx.cells:
    match = re.match(r"(g_bank|u_dispatch\.bank)\[(\d+)\]\.", name)
    if match:
        ctx.constrainCellToRegion(name, regions[int(match.group(2))])

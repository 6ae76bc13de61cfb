# nextpnr pre-place script: keep the logic of the I/O-bound shell blocks beside their banks.
REGIONS = [
    # name, cell name prefixes, x0, y0, x1, y1
    ("lvds", ("u_lvds.",), 0, 36, 34, 94),
    ("sdram", ("u_capture.",), 92, 2, 126, 94),
    ("host", ("u_bridge.", "u_regbank.", "u_results.", "u_trace."), 36, 0, 90, 24),
]

placed = {}
for region, prefixes, x0, y0, x1, y1 in REGIONS:
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    placed[region] = 0

for name, cell in ctx.cells:
    for region, prefixes, x0, y0, x1, y1 in REGIONS:
        if name.startswith(prefixes) and cell.type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            ctx.constrainCellToRegion(name, region)
            placed[region] += 1
            break

for region in placed:
    print("floorplan: %d cells in region %s" % (placed[region], region))

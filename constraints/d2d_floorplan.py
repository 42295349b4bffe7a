# Floorplan of d2d_top, run by nextpnr-ecp5 --pre-place

# Regions are in tile columns (x, 0 to 126) and rows (y, 0 to 95). Block RAM
# rows are 22, 46, 70 and 82; multiplier rows are 10, 34 and 58.
REGIONS = {
    "hyperram_top_0": (2, 1, 30, 24),
    "hyperram_top_1": (31, 1, 62, 24),
    "hyperram_top_2": (63, 1, 92, 24),
    "hyperram_top_3": (93, 1, 124, 24),
    "hyperram_bottom": (80, 62, 125, 94),
    "link": (1, 36, 24, 90),
    "host": (100, 26, 125, 64),
}

# instance path prefix of each region's cells
MEMBERS = [
    ("memories.g_bus[0].", "hyperram_top_0"),
    ("memories.g_bus[1].", "hyperram_top_1"),
    ("memories.g_bus[2].", "hyperram_top_2"),
    ("memories.g_bus[3].", "hyperram_top_3"),
    ("memories.g_bus[4].", "hyperram_bottom"),
    ("memories.g_bus[5].", "hyperram_bottom"),
    ("memories.bottom_clock_out.", "hyperram_bottom"),
    ("link.", "link"),
    ("host.", "host"),
]

# Only the block RAMs are held in the regions and the logic follows them.
# With every logic cell and flip-flop held as well, the static placer's strict
# legalisation did not finish in 35 minutes and the heap placer found no legal
# site for a bottom bus cell.
FABRIC = {"DP16KD", "PDPW16KD"}

for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

counts = {region: 0 for region in REGIONS}
for name, cell in ctx.cells:
    if cell.type not in FABRIC:
        continue
    for prefix, region in MEMBERS:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
            break

for region, count in counts.items():
    print(f"floorplan: {count} cells in {region} {REGIONS[region]}")
    if count == 0:
        raise RuntimeError(f"floorplan: no cell matched region {region}")

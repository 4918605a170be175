# nextpnr pre-place script for the reference placement: the multipliers and
# block RAMs of the array, the corner turn and the plane go into the rows of
# sites that the specification's floorplan gives them, and the placer chooses
# the column. Left free, the placer put two of the array's three rows into one
# row of multiplier sites and the plane's rows into the corner turn's, and
# crowded the logic around them (runs/pnr_floorplan.md). A rule that matches
# no cell, a row without sites of the cell's type or a row short of sites
# stops the run.
import collections
import re

# cell type, name, tile row (specification, floorplan)
RULES = [
    ("MULT18X18D", r"^u_array\.g_row\[0\]\.", 10),
    ("MULT18X18D", r"^u_array\.g_row\[1\]\.", 34),
    ("MULT18X18D", r"^u_array\.g_row\[2\]\.", 58),
    ("DP16KD", r"^u_corner\.(g_bank|g_slots)\[", 46),
    ("DP16KD", r"^u_plane\.g_row\[[01]\]\.", 22),
    ("DP16KD", r"^u_plane\.g_row\[2\]\.", 70),
]

sites = collections.Counter()
x_max = 0
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    x_max = max(x_max, loc.x)
    kind = str(ctx.getBelType(bel))
    if kind in ("MULT18X18D", "DP16KD"):
        sites[(kind, loc.y)] += 1
members = collections.defaultdict(list)
for name, cell in ctx.cells:
    for kind, pattern, y in RULES:
        if cell.type == kind and re.match(pattern, name):
            members[(kind, y, pattern)].append(name)
            break
used = collections.Counter()
for kind, pattern, y in RULES:
    names = members.get((kind, y, pattern))
    if not names:
        raise RuntimeError(f"floorplan: no {kind} matches {pattern}")
    if sites[(kind, y)] == 0:
        raise RuntimeError(f"floorplan: tile row {y} has no {kind} site")
    used[(kind, y)] += len(names)
    if used[(kind, y)] > sites[(kind, y)]:
        raise RuntimeError(f"floorplan: tile row {y} has {sites[(kind, y)]} {kind} sites, "
                           f"{used[(kind, y)]} cells given to it")
    region = f"{kind}_row_{y}"
    if used[(kind, y)] == len(names):
        ctx.createRectangularRegion(region, 0, y, x_max, y)
    for name in names:
        ctx.constrainCellToRegion(name, region)
print("floorplan: " + ", ".join(f"{n} {kind} in tile row {y} of {sites[(kind, y)]}"
                                for (kind, y), n in sorted(used.items())))

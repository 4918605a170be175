# nextpnr pre-place script: binds every cell named in the placement file
# (PLACEMENT, written by place_repair.py) to its bel before the placer runs,
# and, when REGIONS names the regions file place_repair.py wrote beside it,
# constrains the cells of every triplicated copy to the copy's rectangle. A cell the files name that
# the netlist lacks, or a bel already taken, stops the run. The binding is
# weak, so the placer's annealing refinement may still move cells where the
# tile rules and the regions allow, which wins back part of the wire the
# repair adds.
import json
import os

placement = json.load(open(os.environ["PLACEMENT"]))
regions = json.load(open(os.environ["REGIONS"])) if os.environ.get("REGIONS") else None
names = set()
bound = 0
for name, cell in ctx.cells:
    names.add(name)
    bel = placement.get(name)
    if bel is None or cell.bel == bel:
        continue
    if cell.bel:
        ctx.unbindBel(cell.bel)
    if not ctx.checkBelAvail(bel):
        raise RuntimeError(f"bel {bel} for {name} is taken")
    ctx.bindBel(bel, cell, STRENGTH_WEAK)
    bound += 1
absent = [name for name in placement if name not in names]
if absent:
    raise RuntimeError(f"{len(absent)} cells of the placement are not in the netlist, e.g. {absent[:3]}")
print(f"bind_placement: {bound} cells bound")
if regions is None:
    print("bind_placement: no regions file, the triplicated copies are constrained to no region")
else:
    if not regions.get("regions") or not regions.get("cells"):
        raise RuntimeError("the regions file lists no regions or no cells")
    for region, r in regions["regions"].items():
        ctx.createRectangularRegion(region, r["x0"], r["y0"], r["x1"], r["y1"])
    absent = [name for name in regions["cells"] if name not in names]
    if absent:
        raise RuntimeError(f"{len(absent)} cells of the regions are not in the netlist, e.g. {absent[:3]}")
    for name, region in regions["cells"].items():
        ctx.constrainCellToRegion(name, region)
    print(f"bind_placement: {len(regions['cells'])} cells constrained to {len(regions['regions'])} regions")

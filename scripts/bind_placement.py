# nextpnr pre-place script: binds every cell named in the placement file
# (PLACEMENT, written by place_repair.py) to its bel before the placer runs.
# A cell the file names that the netlist lacks, or a bel already taken, stops
# the run. The binding is weak, so the placer's annealing refinement may still
# move cells where the tile rules allow, which wins back part of the wire the
# repair adds.
import json
import os

placement = json.load(open(os.environ["PLACEMENT"]))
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

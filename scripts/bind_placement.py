# nextpnr pre-place script: binds every cell named in the placement file
# (PLACEMENT, written by place_repair.py) to its bel before the placer runs,
# and, when REGIONS names the regions file place_repair.py wrote beside it,
# constrains the cells of every triplicated copy to the copy's rectangle. A
# cell the files name that the netlist lacks, or a bel already taken, stops
# the run. The other cells are bound weakly, so the placer's annealing
# refinement may still move them where the tile rules allow, which wins back
# part of the wire the repair adds. The copies' cells are bound fixed, so they
# stay where the repair put them: bound weakly, nextpnr 0.11's annealer moved
# 4,903 of 18,455 of them out of their rectangles although each was
# constrained to its region, and bound strongly it still moved 4,532, since it
# keeps only bindings stronger than that (runs/pnr_regions.md). The
# multipliers and block RAMs are bound fixed too, so that they stay in the
# rows of sites of the floorplan (scripts/floorplan.py). So is the one
# flip-flop that a pad's input drives, such as an SRAM read capture, which the
# repair put beside its pad: the path from the pad is not timed, and the
# refinement would move it back beside its readers (runs/sram_pads.md).
import json
import os

placement = json.load(open(os.environ["PLACEMENT"]))
regions = json.load(open(os.environ["REGIONS"])) if os.environ.get("REGIONS") else None
fixed = set(regions["cells"]) if regions else set()

pad_nets = set()
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_IO" and "O" in cell.ports and cell.ports["O"].net is not None:
        pad_nets.add(cell.ports["O"].net.name)
loads = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    for port in ("DI", "M"):
        if port in cell.ports and cell.ports[port].net is not None and cell.ports[port].net.name in pad_nets:
            loads.setdefault(cell.ports[port].net.name, []).append(name)
captures = {names[0] for names in loads.values() if len(names) == 1}
fixed |= captures

names = set()
bound = 0
for name, cell in ctx.cells:
    names.add(name)
    bel = placement.get(name)
    if bel is None:
        continue
    strength = STRENGTH_FIXED if name in fixed or cell.type in ("MULT18X18D", "DP16KD") else STRENGTH_WEAK
    if cell.bel == bel and cell.belStrength >= strength:
        continue
    if cell.bel:
        ctx.unbindBel(cell.bel)
    if not ctx.checkBelAvail(bel):
        raise RuntimeError(f"bel {bel} for {name} is taken")
    ctx.bindBel(bel, cell, strength)
    bound += 1
absent = [name for name in placement if name not in names]
if absent:
    raise RuntimeError(f"{len(absent)} cells of the placement are not in the netlist, e.g. {absent[:3]}")
print(f"bind_placement: {bound} cells bound")
print(f"bind_placement: {len(captures & set(placement))} capture flip-flops bound fixed beside their pads")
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

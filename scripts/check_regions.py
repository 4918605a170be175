#!/usr/bin/env python3
"""Check that every cell of a triplicated copy lies in its copy's placement rectangle.

The specification places each copy of a triplicated block in a rectangle of
its own, the three rectangles of a block disjoint and at least GAP tiles apart.
scripts/place_repair.py chooses the rectangles and writes them, with the cell
of every copy, to a regions file; scripts/bind_placement.py gives them to
nextpnr as region constraints. This check reads the regions file and a placed
design and fails on:

* a block without exactly the copies 0, 1 and 2, or whose rectangles overlap
  or are fewer than GAP tiles apart;
* a cell of a copy (a logic cell or flip-flop under `.g_copy[i].u_cell.` or
  `.g_copy[i].u_chain.`) that the
  regions file does not list, or lists under another block or copy;
* a listed cell that the design lacks, or whose bel lies outside its rectangle.

Usage: check_regions.py REGIONS.json PLACED.json [--self-test]
PLACED is nextpnr's --write output or a map of cell to bel.
"""
import argparse
import json
import re
import sys

# a cell of a copy of the triplication construct: a tmr_cell of a tmr_reg or a
# synchronizer chain of a reset_sync_tmr (other generate blocks named g_copy
# hold next-state logic, some of it shared by the copies)
COPY_RE = re.compile(r"^(?P<path>.*?)\.g_copy\[(?P<copy>\d)\]\.u_(cell|chain)\.")
TILE_RE = re.compile(r"^X(\d+)/Y(\d+)/")
# the cell types whose copies are placed by region
REGION_TYPES = ("TRELLIS_FF", "TRELLIS_COMB")
# a block is the instance at the second level of the hierarchy above a copy:
# one lane group, one SRAM controller, the sequencer's state, the register file
BLOCK_DEPTH = 2


class RegionError(Exception):
    pass


def block_and_copy(name):
    """(block, copy) of a cell of a triplicated copy, or None"""
    m = COPY_RE.match(name)
    if not m:
        return None
    return ".".join(m.group("path").split(".")[:BLOCK_DEPTH]), int(m.group("copy"))


def region_name(block, copy):
    return f"{block}/{copy}"


def separation(a, b):
    """tiles strictly between two rectangles along the axis that parts them, negative if they overlap"""
    return max(b["x0"] - a["x1"] - 1, a["x0"] - b["x1"] - 1, b["y0"] - a["y1"] - 1, a["y0"] - b["y1"] - 1)


def placed_cells(design):
    """cell -> (type or None, bel or None)"""
    if "modules" in design:
        tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise RegionError(f"expected one top module, found {len(tops)}")
        return {name: (cell["type"], cell.get("attributes", {}).get("NEXTPNR_BEL"))
                for name, cell in tops[0]["cells"].items()}
    return {name: (None, bel) for name, bel in design.items()}


def check(regions, design):
    """the rule breaks, as text"""
    problems = []
    gap = regions.get("gap")
    if not isinstance(gap, int) or gap < 1:
        raise RegionError("regions file gives no gap")
    rects = regions.get("regions") or {}
    members = regions.get("cells") or {}
    if not rects or not members:
        raise RegionError("regions file lists no regions or no cells")
    blocks = {}
    for name, r in rects.items():
        for key in ("block", "copy", "x0", "y0", "x1", "y1"):
            if key not in r:
                raise RegionError(f"region {name} has no {key}")
        if name != region_name(r["block"], r["copy"]):
            problems.append(f"region {name} is named for another block or copy")
        if r["x0"] > r["x1"] or r["y0"] > r["y1"]:
            problems.append(f"region {name} is empty")
        blocks.setdefault(r["block"], {})[r["copy"]] = r
    for block, copies in sorted(blocks.items()):
        if sorted(copies) != [0, 1, 2]:
            problems.append(f"block {block} has copies {sorted(copies)}")
            continue
        for i in range(3):
            for j in range(i + 1, 3):
                sep = separation(copies[i], copies[j])
                if sep < gap:
                    problems.append(f"block {block}: copies {i} and {j} are {sep} tiles apart, fewer than {gap}")
    cells = placed_cells(design)
    packed_with = regions.get("packed_with", {})
    for name, (kind, bel) in cells.items():
        bc = block_and_copy(name)
        if bc is None or (kind is not None and kind not in REGION_TYPES):
            continue
        listed = members.get(name)
        if listed is None:
            problems.append(f"copy cell {name} has no region")
        elif listed != region_name(*bc):
            ff = packed_with.get(name)
            if ff is None or ff not in cells or members.get(ff) != listed:
                problems.append(f"copy cell {name} is listed in region {listed}")
            elif (bel or "").rsplit(".", 1)[0] != (cells[ff][1] or "").rsplit(".", 1)[0]:
                problems.append(f"copy cell {name}, listed with {ff}, is not in its slice")
    inside = 0
    for name, region in members.items():
        if name not in cells:
            problems.append(f"listed cell {name} is not in the design")
            continue
        r = rects.get(region)
        if r is None:
            problems.append(f"cell {name} names no listed region ({region})")
            continue
        bel = cells[name][1]
        m = TILE_RE.match(bel or "")
        if not m:
            problems.append(f"cell {name} has no placement ({bel})")
            continue
        x, y = int(m.group(1)), int(m.group(2))
        if not (r["x0"] <= x <= r["x1"] and r["y0"] <= y <= r["y1"]):
            problems.append(f"cell {name} at X{x}/Y{y} lies outside region {region}")
        else:
            inside += 1
    return problems, len(blocks), inside


def self_test():
    """a sound case passes, and each planted fault is caught"""
    def rect(block, copy, x0, y0, x1, y1):
        return {"block": block, "copy": copy, "x0": x0, "y0": y0, "x1": x1, "y1": y1}
    regions = {"gap": 4, "regions": {
        "u_a.u_b/0": rect("u_a.u_b", 0, 2, 2, 4, 4),
        "u_a.u_b/1": rect("u_a.u_b", 1, 9, 2, 11, 4),
        "u_a.u_b/2": rect("u_a.u_b", 2, 16, 2, 18, 4)}, "cells": {}}
    design = {}
    for i, x in enumerate((3, 10, 17)):
        for part in ("q_TRELLIS_FF_Q", "v_LUT4_Z"):
            name = f"u_a.u_b.u_reg.g_copy[{i}].u_cell.{part}"
            design[name] = f"X{x}/Y3/SLICEA.{'FF0' if 'FF' in part else 'K0'}"
            regions["cells"][name] = f"u_a.u_b/{i}"
    design["u_a.u_b.shared_LUT4_Z"] = "X30/Y30/SLICEB.K1"
    # copy 0's voter packed with copy 2's flip-flop, in its slice
    design["u_a.u_b.u_hold.g_copy[0].u_cell.v_LUT4_Z"] = "X17/Y4/SLICEC.K0"
    design["u_a.u_b.u_hold.g_copy[2].u_cell.q_TRELLIS_FF_Q"] = "X17/Y4/SLICEC.FF0"
    regions["cells"]["u_a.u_b.u_hold.g_copy[0].u_cell.v_LUT4_Z"] = "u_a.u_b/2"
    regions["cells"]["u_a.u_b.u_hold.g_copy[2].u_cell.q_TRELLIS_FF_Q"] = "u_a.u_b/2"
    regions["packed_with"] = {"u_a.u_b.u_hold.g_copy[0].u_cell.v_LUT4_Z": "u_a.u_b.u_hold.g_copy[2].u_cell.q_TRELLIS_FF_Q"}
    problems, _, _ = check(regions, design)
    if problems:
        raise RegionError("self-test: a sound placement failed: " + "; ".join(problems))
    faults = []
    bad = json.loads(json.dumps(design))
    bad["u_a.u_b.u_reg.g_copy[1].u_cell.v_LUT4_Z"] = "X13/Y3/SLICEA.K0"
    faults.append(("a cell outside its rectangle", regions, bad))
    bad = json.loads(json.dumps(regions))
    bad["regions"]["u_a.u_b/1"].update(x0=7, x1=9)
    faults.append(("rectangles 2 tiles apart", bad, design))
    bad = json.loads(json.dumps(design))
    bad["u_a.u_b.u_other.g_copy[2].u_cell.q_TRELLIS_FF_Q"] = "X17/Y4/SLICEB.FF0"
    faults.append(("a copy cell not listed", regions, bad))
    bad = json.loads(json.dumps(regions))
    del bad["regions"]["u_a.u_b/2"]
    faults.append(("a block with two rectangles", bad, design))
    bad = json.loads(json.dumps(design))
    bad["u_a.u_b.u_hold.g_copy[0].u_cell.v_LUT4_Z"] = "X17/Y4/SLICED.K0"
    faults.append(("a voter listed with a flip-flop of another slice", regions, bad))
    bad = json.loads(json.dumps(regions))
    bad["packed_with"] = {}
    faults.append(("a voter in another copy's region, not listed as packed", bad, design))
    for what, r, d in faults:
        problems, _, _ = check(r, d)
        if not problems:
            raise RegionError(f"self-test: the check passed {what}")
    print(f"check_regions self-test: passed, {len(faults)} planted faults caught")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("regions", nargs="?")
    parser.add_argument("placed", nargs="?")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            self_test()
        if args.regions or args.placed:
            if not (args.regions and args.placed):
                raise RegionError("give the regions file and the placed design")
            with open(args.regions) as f:
                regions = json.load(f)
            with open(args.placed) as f:
                design = json.load(f)
            problems, blocks, inside = check(regions, design)
            for p in problems[:20]:
                print(f"check_regions: {p}")
            if problems:
                raise RegionError(f"{len(problems)} rule breaks")
            print(f"check_regions: {blocks} blocks, {len(regions['regions'])} rectangles, "
                  f"{inside} copy cells, each in its rectangle")
        elif not args.self_test:
            raise RegionError("nothing to do")
    except (RegionError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"check_regions: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

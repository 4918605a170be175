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
* a cell of a copy (a logic cell, flip-flop or LUT RAM write port under one of
  the per-copy instance forms of COPY_FORMS) that the regions file does not
  list, or lists under another block or copy;
* a listed cell that the design lacks, or whose bel lies outside its rectangle.

Given the synthesized netlist (--netlist), it also fails on a kept instance
that exists in exactly three copies under a generate block (indices 0, 1
and 2) but matches no form of COPY_FORMS, and on a form that matches no
instance, so that the table follows the RTL.

Usage: check_regions.py [--netlist SYNTH.json] [REGIONS.json PLACED.json] [--self-test]
PLACED is nextpnr's --write output or a map of cell to bel.
"""
import argparse
import collections
import json
import re
import sys

# The per-copy instance forms: a kept module instantiated once per copy in a
# generate block indexed by the copy. Other generate blocks named g_copy hold
# next-state logic that synthesis flattens into its parent, where it has no
# instance of its own to place.
COPY_FORMS = [
    ("g_copy", "u_cell", "tmr_cell"),
    ("g_copy", "u_chain", "reset_sync_chain"),
    ("g_copy", "u_next", "lane_control_next"),
    ("g_reset", "u_lane_chain", "reset_sync_chain"),
    ("g_reset", "u_sync_chain", "reset_sync_chain"),
    ("g_reset", "u_core_chain", "reset_sync_chain"),
    ("g_reset", "u_wr_chain", "reset_sync_chain"),
    ("g_reset", "u_rd_chain", "reset_sync_chain"),
    ("g_reset", "u_ctrl_chain", "reset_sync_chain"),
    ("g_reset", "u_sram_chain", "reset_sync_chain"),
    ("g_head_reset", "u_chain", "reset_sync_chain"),
    ("g_next", "u_table_pick", "sram_table_pick"),
    ("g_table", "u_table", "sram_table"),
]
FORM_KEYS = {(generate, instance) for generate, instance, _ in COPY_FORMS}
GENERATE_RE = re.compile(r"^(g_\w+)\[(\d+)\]$")
TILE_RE = re.compile(r"^X(\d+)/Y(\d+)/")
# the cell types whose copies are placed by region
REGION_TYPES = ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW")
# a block is the instance at the second level of the hierarchy above a copy:
# one lane group, one SRAM controller, the sequencer's state, the register file
BLOCK_DEPTH = 2


class RegionError(Exception):
    pass


def copy_form(name):
    """(path above the copy, copy, form) of a cell of a per-copy instance, or None"""
    parts = name.split(".")
    for k in range(len(parts) - 2):
        m = GENERATE_RE.match(parts[k])
        if m and (m.group(1), parts[k + 1]) in FORM_KEYS and int(m.group(2)) < 3:
            return ".".join(parts[:k]), int(m.group(2)), f"{m.group(1)}[i].{parts[k + 1]}"
    return None


def twin_key(name):
    """the name of a copy's cell with its copy index left out, which its twins in the other copies share"""
    parts = name.split(".")
    for k in range(len(parts) - 2):
        m = GENERATE_RE.match(parts[k])
        if m and (m.group(1), parts[k + 1]) in FORM_KEYS and int(m.group(2)) < 3:
            return ".".join(parts[:k] + [m.group(1) + "[*]"] + parts[k + 1:])
    return None


def block_and_copy(name):
    """(block, copy) of a cell of a triplicated copy, or None"""
    found = copy_form(name)
    if found is None:
        return None
    return ".".join(found[0].split(".")[:BLOCK_DEPTH]), found[1]


def kept_instances(netlist):
    """path -> module of every instance that synthesis kept, below the top"""
    modules = netlist.get("modules") or {}
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise RegionError(f"netlist: expected one top module, found {len(tops)}")
    found = {}
    work = [("", tops[0])]
    while work:
        prefix, module = work.pop()
        for name, cell in module.get("cells", {}).items():
            kind = cell.get("type", "")
            attributes = modules.get(kind, {}).get("attributes", {})
            if kind in modules and not ("blackbox" in attributes or "whitebox" in attributes):
                path = prefix + name
                found[path] = kind.split("$")[0]
                work.append((path + ".", modules[kind]))
    return found


def check_forms(netlist):
    """the per-copy instance forms of the netlist against COPY_FORMS, as rule breaks, and the instances counted"""
    problems = []
    copies = collections.defaultdict(set)
    for path, module in kept_instances(netlist).items():
        parts = path.split(".")
        if len(parts) < 2:
            continue
        m = GENERATE_RE.match(parts[-2])
        if m:
            copies[(".".join(parts[:-2]), m.group(1), parts[-1], module)].add(int(m.group(2)))
    seen = collections.Counter()
    for (parent, generate, instance, module), indices in sorted(copies.items()):
        known = (generate, instance, module) in COPY_FORMS
        if indices == {0, 1, 2}:
            if known:
                seen[(generate, instance, module)] += 3
            else:
                problems.append(f"{parent}.{generate}[i].{instance} ({module}) is kept in three copies, "
                                f"a form the regions do not know")
        elif known:
            problems.append(f"{parent}.{generate}[i].{instance} ({module}) has copies {sorted(indices)}")
    for form in COPY_FORMS:
        if not seen[form]:
            problems.append(f"form {form[0]}[i].{form[1]} ({form[2]}) matches no instance of the netlist")
    return problems, sum(seen.values())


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
    # the lane control's next-state module and a store's reset chain, copy 1
    for part, kind in (("g_lane[0].u_control.g_copy[1].u_next.next_LUT4_Z", "K1"),
                       ("u_store.g_reset[1].u_lane_chain.stage_TRELLIS_FF_Q", "FF1")):
        design[f"u_a.u_b.{part}"] = f"X10/Y4/SLICEB.{kind}"
        regions["cells"][f"u_a.u_b.{part}"] = "u_a.u_b/1"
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
    bad = json.loads(json.dumps(design))
    bad["u_a.u_b.g_lane[0].u_control.g_copy[1].u_next.next_LUT4_Z"] = "X13/Y4/SLICEB.K1"
    faults.append(("a next-state cell outside its rectangle", regions, bad))
    bad = json.loads(json.dumps(regions))
    del bad["cells"]["u_a.u_b.u_store.g_reset[1].u_lane_chain.stage_TRELLIS_FF_Q"]
    faults.append(("a reset chain flip-flop not listed", bad, design))
    bad = json.loads(json.dumps(design))
    bad["u_a.u_b.g_lane[0].u_control.g_copy[2].u_next.next_LUT4_Z"] = "X17/Y2/SLICEB.K1"
    faults.append(("a next-state cell of a copy not listed", regions, bad))
    for what, r, d in faults:
        problems, _, _ = check(r, d)
        if not problems:
            raise RegionError(f"self-test: the check passed {what}")

    # the forms: a netlist with every form passes, and each planted change fails
    def netlist(instances):
        cells = {path: {"type": f"{module}$top.{path}"} for path, module in instances.items()}
        cells["lut"] = {"type": "LUT4"}
        modules = {"top": {"attributes": {"top": 1}, "cells": cells},
                   "LUT4": {"attributes": {"blackbox": 1}, "cells": {}}}
        for path, module in instances.items():
            modules[f"{module}$top.{path}"] = {"cells": {}}
        return {"modules": modules}
    sound = {f"u_unit.{generate}[{i}].{instance}": module
             for generate, instance, module in COPY_FORMS for i in range(3)}
    problems, counted = check_forms(netlist(sound))
    if problems or counted != 3 * len(COPY_FORMS):
        raise RegionError("self-test: a netlist with every form failed: " + "; ".join(problems))
    form_faults = []
    bad = dict(sound, **{f"u_unit.g_spare[{i}].u_keep": "spare_next" for i in range(3)})
    form_faults.append(("a kept per-copy instance of no known form", bad))
    bad = {path: module for path, module in sound.items() if ".u_next" not in path}
    form_faults.append(("a form that matches no instance", bad))
    bad = {path: module for path, module in sound.items() if path != "u_unit.g_next[2].u_table_pick"}
    form_faults.append(("a form with two copies", bad))
    for what, instances in form_faults:
        problems, _ = check_forms(netlist(instances))
        if not problems:
            raise RegionError(f"self-test: the check passed {what}")
    print(f"check_regions self-test: passed, {len(faults) + len(form_faults)} planted faults caught")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("regions", nargs="?")
    parser.add_argument("placed", nargs="?")
    parser.add_argument("--netlist", help="synthesized netlist, whose per-copy instances are checked against the forms")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            self_test()
        if args.netlist:
            with open(args.netlist) as f:
                netlist = json.load(f)
            problems, counted = check_forms(netlist)
            for p in problems[:20]:
                print(f"check_regions: {p}")
            if problems:
                raise RegionError(f"{len(problems)} instance form breaks")
            print(f"check_regions: {counted} per-copy instances in {len(COPY_FORMS)} forms, each form known")
        if args.regions or args.placed:
            if not (args.regions and args.placed):
                raise RegionError("give the regions file and the placed design")
            if not args.netlist:
                raise RegionError("give the synthesized netlist (--netlist), whose instance forms the check needs")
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
        elif not (args.self_test or args.netlist):
            raise RegionError("nothing to do")
    except (RegionError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"check_regions: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Turn a placement of the design with its flip-flops' set/reset inputs disconnected
into a legal placement of the real design.

nextpnr-ecp5 0.11 does not legalise this design's placement: an ECP5 logic
tile holds flip-flops of one clock and one set/reset net only, and its
legalisers, which place cells one at a time near their global position, stall
once most tiles hold some flip-flop. With the set/reset nets removed every
flip-flop of a clock domain fits every tile, and the placer finishes. This
script takes that placement (the reference) and the packed real netlist, keeps
every logic cell, carry chain, LUT RAM, block and I/O where the reference put
it, and in each tile keeps the flip-flops of one group (one clock and one
set/reset net): the group of the flip-flops fed by carry chains, else the
tile's largest. The others move, each with the logic cell feeding it where the
two form a pair, group by group from the smallest, into a tile of their group
within a few tiles, else into the nearest tile the group may take, and a logic
cell in the way of a pair moves to the nearest free slot. Each slice's two
flip-flops keep one clock enable. The capture flip-flop of a pad, the one
flip-flop its input drives, then moves beside the pad, because nextpnr does
not time the path from the pad. It takes a slot within CAPTURE_REACH tiles,
or with a table of the shortest routes from each pad (--capture-delays,
written by scripts/capture_delays.py) the slot within CAPTURE_TABLE_REACH
tiles whose route is shortest but not under the pad to capture range of the
specification's SRAM budget. A tile it claims there gives up its other
flip-flops, which are placed again as before.

With a regions file to write, the cells of each copy of a triplicated block
(flip-flops, logic cells and LUT RAM of its per-copy instances, which
scripts/check_regions.py lists as COPY_FORMS, and the logic cell that feeds a
copy's flip-flop through DI) go into a rectangle of the copy's own, as the
specification asks. By default (--form stripes) the three rectangles of a
block are bands side by side, REGION_GAP tiles apart, along the longer side of
where the reference put the block's copies and about as long as that spread;
the row form sets three near-square rectangles in a row instead. A copy's
cells take nine tenths of its rectangle's free slice halves (--fill), and
where a copy finds no slot its block's rectangles grow by a quarter and the
repair starts again. Larger blocks choose first, and no two rectangles share
a tile. A copy's LUT RAM stays in its
slices, which swap places with plain logic slices inside the rectangle. A
copy's flip-flops join the tiles of their group in the rectangle, else open
free ones, else claim the tile that displaces the fewest other flip-flops for
its distance; the displaced ones are placed again with the other groups. The
copy's other logic cells take free slots of the rectangle, else the slots of
logic cells of no copy, which move out. The rectangles and their cells are
written to the regions file, which scripts/bind_placement.py gives to nextpnr
as region constraints and scripts/check_regions.py checks after placement.
The output maps
every logic cell, flip-flop, LUT RAM, block RAM and multiplier to its bel, and
scripts/bind_placement.py binds them in nextpnr before its placer runs.

Usage: place_repair.py REAL_PACKED.json REFERENCE_PLACED.json PLACEMENT.json [REGIONS.json]
                       [--form stripes|row] [--fill SHARE] [--capture-delays TABLE.json] [--self-test]
Without REGIONS.json the copies are placed as the other flip-flops, in no rectangle.
"""
import argparse
import collections
import json
import re
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_regions import REGION_TYPES, block_and_copy, check as check_regions, region_name, twin_key  # noqa: E402

BEL_RE = re.compile(r"^X(\d+)/Y(\d+)/SLICE([ABCD])\.(K0|K1|FF0|FF1|RAMW)$")
# how far, in tiles, a flip-flop goes to join a tile of its own group before
# it opens a new one
JOIN_RADIUS = 5
# a tile keeps its largest group in place when the group has this many of its
# eight flip-flops, and is emptied for other groups otherwise
MIN_STAY = 4
# tiles strictly between two rectangles of one block (specification: at least four)
REGION_GAP = 4
# the share of its rectangle's free slice halves that a copy's flip-flops, or
# its logic cells, take at most (--fill); a free slice half is a flip-flop and
# a logic cell slot of a slice that holds no carry chain and no LUT RAM
REGION_FILL = 0.9
# a copy's logic cell stays where it is in its stripe when it lies within
# this many tiles of its aim
AIM_SLACK = 2
# a copy claims a tile of its rectangle for its distance in tiles plus this
# many tiles for each flip-flop of no copy the tile holds
CLAIM_COST = 1
# how far, in tiles either way, a capture flip-flop may lie from its pad,
# without and with the table of routes; on the right edge the slots of an A
# pad within three tiles are all too fast (runs/sram_pads.md)
CAPTURE_REACH = 3
CAPTURE_TABLE_REACH = 4
# With the table, a capture's shortest route must be at least the budget's
# minimum plus CAPTURE_FLOOR and at most its maximum less CAPTURE_DETOUR, room
# for router1's detours. A routed path is never shorter than the table's
# figure, but router1 took up to 0.52 ns more on the top edge and 0.84 ns more
# on the right one (runs/sram_pads.md). Each flip-flop of another group that a
# claimed tile gives up counts as CAPTURE_CLAIM_NS of route.
CAPTURE_FLOOR = 0.02
CAPTURE_DETOUR = 0.4
# A capture that finds no free slot in that window, where captures, carry
# chains and copies crowd the pad's tiles, takes the least slot up to
# CAPTURE_WIDEN more, which still leaves 0.2 ns for a detour.
CAPTURE_WIDEN = 0.2
CAPTURE_CLAIM_NS = 0.05
# the cells whose bels the output gives; the packer and the placer place the
# I/O, clock and PLL cells themselves
BOUND_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")


class RepairError(Exception):
    pass


class RegionFull(RepairError):
    """a copy's rectangle ran out of slots for its cells"""
    def __init__(self, message, block):
        super().__init__(message)
        self.block = block


def top_module(design):
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise RepairError(f"expected one top module, found {len(tops)}")
    return tops[0]


def norm(value):
    return value.strip() if isinstance(value, str) else value


def conn(cell, port):
    bits = cell["connections"].get(port)
    if not bits:
        return None
    return tuple(bits)


def ff_keys(cell):
    """tile key (clock, set/reset and their modes) and slice key (enable, GSR)"""
    p = cell["parameters"]
    lsr = conn(cell, "LSR")
    tile = (conn(cell, "CLK"), lsr, norm(p.get("CLKMUX", "CLK")) == "INV",
            norm(p.get("LSRMUX", "LSR")) == "INV", norm(p.get("SRMODE", "LSR_OVER_CE")) == "ASYNC")
    cemux = norm(p.get("CEMUX", "1"))
    ce_const = cemux in ("0", "1")
    slice_key = (norm(p.get("GSR", "ENABLED")) == "ENABLED", ce_const, cemux == "INV",
                 None if ce_const else conn(cell, "CE"))
    return tile, slice_key


def parse_bel(name):
    m = BEL_RE.match(name)
    if not m:
        return None
    x, y, s, what = int(m.group(1)), int(m.group(2)), "ABCD".index(m.group(3)), m.group(4)
    return x, y, s, what


def bel_name(x, y, s, what):
    return f"X{x}/Y{y}/SLICE{'ABCD'[s]}.{what}"


def plan_regions(need, spots, capacity, log=print, form="stripes"):
    """three rectangles for each block: need maps (block, copy) to the slice
    halves the copy needs, spots maps a block to the reference tiles of its
    copies' cells, and capacity maps each tile to its free slice halves.

    In the row form the three rectangles, each about square, lie in a row
    along the longer side of the block's spread. In the stripe form each is a
    band along that side, as long as the middle four fifths of the block's
    cells reach and as wide as its copy needs, and the three lie side by
    side, so that the copies of a register can sit level with each other and
    a voter net crosses the band rather than the row."""
    tiles = capacity
    xs = [t[0] for t in tiles]
    ys = [t[1] for t in tiles]
    x_lo, x_hi, y_lo, y_hi = min(xs), max(xs), min(ys), max(ys)
    taken = set()
    rects = {}

    # summed-area tables of the capacity and of the tiles taken
    def summed(value):
        table = [[0] * (x_hi + 2) for _ in range(y_hi + 2)]
        for y in range(y_hi + 1):
            row, above, here = table[y + 1], table[y], 0
            for x in range(x_hi + 1):
                here += value(x, y)
                row[x + 1] = above[x + 1] + here
        return table

    def total(table, box):
        x0, y0, x1, y1 = box
        return table[y1 + 1][x1 + 1] - table[y0][x1 + 1] - table[y1 + 1][x0] + table[y0][x0]

    capacity_sum = summed(lambda x, y: capacity.get((x, y), 0))
    taken_sum = summed(lambda x, y: 0)
    blocks = sorted({b for b, _ in need}, key=lambda b: (-sum(need[(b, i)] for i in range(3)), b))
    for block in blocks:
        if sorted(i for b, i in need if b == block) != [0, 1, 2]:
            raise RepairError(f"block {block} does not have copies 0, 1 and 2")
        n = math.ceil(max(need[(block, i)] for i in range(3)) / 8)
        pts = spots[block]
        cx = sum(p[0] for p in pts) / len(pts)
        cy = sum(p[1] for p in pts) / len(pts)
        sx = sum(abs(p[0] - cx) for p in pts)
        sy = sum(abs(p[1] - cy) for p in pts)
        along_x = sx >= sy
        if form == "row":
            a = max(1, math.ceil(math.sqrt(n)))
            base = max(1, math.ceil(n / a))
            step = 1
        elif form == "stripes":
            spread = sorted(p[0] if along_x else p[1] for p in pts)
            reach = spread[(9 * len(spread)) // 10] - spread[len(spread) // 10] + 1
            a = max(1, math.ceil(n / max(1, min(reach, (x_hi - x_lo if along_x else y_hi - y_lo) // 2))))
            base = max(1, math.ceil(n / a))
            step = max(1, base // 8)
        else:
            raise RepairError(f"unknown region form {form}")

        def boxes_at(x0, y0, grow):
            # row: a rectangles a wide in a row, grow across; stripes: bands a
            # wide side by side, grow along
            if form == "row":
                along, across = 3 * a + 2 * REGION_GAP, base + grow
            else:
                along, across = base + grow * step, 3 * a + 2 * REGION_GAP
            w, h = (along, across) if along_x else (across, along)
            if x0 < x_lo or y0 < y_lo or x0 + w - 1 > x_hi or y0 + h - 1 > y_hi:
                return None
            # None when a larger box cannot fit either, else the boxes or []
            boxes = []
            short = False
            for i in range(3):
                off = i * (a + REGION_GAP)
                if (form == "row") == along_x:
                    box = (x0 + off, y0, x0 + off + a - 1, y0 + h - 1)
                else:
                    box = (x0, y0 + off, x0 + w - 1, y0 + off + a - 1)
                if total(taken_sum, box):
                    return None
                short = short or total(capacity_sum, box) < need[(block, i)]
                boxes.append(box)
            return [] if short else boxes

        if form == "row":
            w0, h0 = (3 * a + 2 * REGION_GAP, base) if along_x else (base, 3 * a + 2 * REGION_GAP)
        else:
            w0, h0 = (base, 3 * a + 2 * REGION_GAP) if along_x else (3 * a + 2 * REGION_GAP, base)
        x_start, y_start = round(cx - w0 / 2), round(cy - h0 / 2)
        placed = None
        for radius in range(0, 2 * max(x_hi - x_lo, y_hi - y_lo) + 1):
            for dx in range(-radius, radius + 1):
                for dy in sorted({radius - abs(dx), abs(dx) - radius}):
                    # a rectangle over a row of block RAM or multipliers, or
                    # over carry chains, grows until its capacity is enough
                    for grow in range(base + 4 if form == "row" else base // step + 4):
                        placed = boxes_at(x_start + dx, y_start + dy, grow)
                        if placed != []:
                            break
                    if placed:
                        break
                if placed:
                    break
            if placed:
                break
        if not placed:
            raise RepairError(f"no room for the three rectangles of block {block} (about {n} tiles each)")
        for i, box in enumerate(placed):
            rects[(block, i)] = box
            for x in range(box[0], box[2] + 1):
                for y in range(box[1], box[3] + 1):
                    taken.add((x, y))
        taken_sum = summed(lambda x, y: (x, y) in taken)
    log(f"regions: {len(blocks)} blocks, {len(rects)} rectangles of {len(taken)} tiles ({form} form)")
    return rects


def ram_swaps(rects, region_of_cell, cells, fixed_bel, tiles, comb_at, ramw_tiles):
    """tile -> tile: the slices A to C of each tile whose LUT RAM belongs to a
    copy but lies outside the copy's rectangle, swapped with those of a tile
    inside that holds only plain logic there, nearest the rectangle's middle"""
    def plain(t):
        if t in ramw_tiles:
            return False
        for s in range(3):
            for l in range(2):
                name = comb_at.get((t[0], t[1], s, l))
                if name is not None and (norm(cells[name]["parameters"].get("MODE")) or "LOGIC") != "LOGIC":
                    return False
        return True
    outside = collections.defaultdict(set)
    for name, region in region_of_cell.items():
        if cells[name]["type"] != "TRELLIS_RAMW":
            continue
        x, y = parse_bel(fixed_bel[name])[:2]
        x0, y0, x1, y1 = rects[region]
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            outside[region].add((x, y))
    swaps = {}
    for region, sources in sorted(outside.items()):
        x0, y0, x1, y1 = rects[region]
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        inside = sorted((abs(t[0] - cx) + abs(t[1] - cy), t) for t in tiles
                        if x0 <= t[0] <= x1 and y0 <= t[1] <= y1 and t not in swaps and plain(t))
        if len(inside) < len(sources):
            raise RepairError(f"region {region_name(*region)} has no free tile for its LUT RAM")
        for source, (_, target) in zip(sorted(sources), inside):
            swaps[source] = target
            swaps[target] = source
    return swaps


def pad_tile(bel):
    m = re.match(r"^X(\d+)/Y(\d+)/PIO[A-D]$", bel or "")
    return (int(m.group(1)), int(m.group(2))) if m else None


def capture_pads(cells):
    """flip-flop -> pad, for each pad whose input drives exactly one
    flip-flop directly; the SPI inputs, which feed three copies each, are
    left out"""
    pad_of_bit = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO" and cell["connections"].get("O"):
            pad_of_bit[cell["connections"]["O"][0]] = name
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        for port in ("DI", "M"):
            bits = cell["connections"].get(port) or []
            if bits and bits[0] in pad_of_bit:
                loads[bits[0]].append(name)
    return {names[0]: pad_of_bit[bit] for bit, names in loads.items() if len(names) == 1}


def capture_window(spec_path):
    """the span of shortest routes a capture's slot may have, from the pad to
    capture range of the specification's SRAM budget"""
    from check_sram_pads import CheckError, budget_of
    try:
        with open(spec_path) as f:
            low, high = budget_of(f.read())
    except CheckError as error:
        raise RepairError(str(error))
    window = (round(low + CAPTURE_FLOOR, 3), round(high - CAPTURE_DETOUR, 3))
    if window[0] > window[1]:
        raise RepairError(f"the budget's pad to capture range {low} to {high} ns leaves no room for a detour")
    return window


def widened(window):
    return (window[0], round(window[1] + CAPTURE_WIDEN, 3))


def load_capture_delays(path):
    with open(path) as f:
        table = json.load(f)
    pads = table.get("pads") if isinstance(table, dict) else None
    if not pads or any(not entry.get("site") or not entry.get("slots") for entry in pads.values()):
        raise RepairError(f"{path}: no pads, or a pad without its site or slots")
    return pads


def check_captures(design, delays=None, window=None):
    """every capture flip-flop within reach tiles of its pad on a placed
    design, and with the table of routes, on a slot whose shortest route from
    the pad lies in the window"""
    cells = top_module(design)["cells"]
    problems = []
    reach = CAPTURE_REACH if delays is None else CAPTURE_TABLE_REACH
    captures = capture_pads(cells)
    for ff, pad in sorted(captures.items()):
        site = cells[pad].get("attributes", {}).get("NEXTPNR_BEL")
        at = pad_tile(site)
        where = cells[ff].get("attributes", {}).get("NEXTPNR_BEL") or ""
        bel = parse_bel(where)
        if at is None or bel is None:
            problems.append(f"capture flip-flop {ff} or its pad {pad} has no site")
        elif delays is not None:
            entry = delays.get(pad)
            delay = entry["slots"].get(where) if entry and entry["site"] == site else None
            if delay is None:
                problems.append(f"capture flip-flop {ff} at {where}: no route from its pad {pad} at {site} "
                                f"in the table")
            elif not window[0] <= delay <= widened(window)[1]:
                problems.append(f"capture flip-flop {ff} at {where}: shortest route {delay:.3f} ns from its pad "
                                f"{pad}, outside {window[0]:.2f} to {widened(window)[1]:.2f} ns")
        if bel is not None and at is not None and max(abs(bel[0] - at[0]), abs(bel[1] - at[1])) > reach:
            problems.append(f"capture flip-flop {ff} at X{bel[0]}/Y{bel[1]} lies more than {reach} tiles "
                            f"from its pad {pad} at X{at[0]}/Y{at[1]}")
    return problems, len(captures)


def repair(real, ref, log=print, regions=True, form="stripes", fill=REGION_FILL, ref_bel=None, rects=None,
           enlarge=None, delays=None, window=None):
    top = top_module(real)
    cells = top["cells"]
    if ref_bel is None:
        ref_bel = {}
        for name, cell in top_module(ref)["cells"].items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if bel:
                ref_bel[name] = bel
    missing = [n for n in cells if n not in ref_bel and not cells[n].get("attributes", {}).get("NEXTPNR_BEL")]
    missing_logic = [n for n in missing if cells[n]["type"] in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")]
    if missing_logic:
        raise RepairError(f"{len(missing_logic)} logic cells have no reference position, e.g. {missing_logic[:3]}")

    comb_at = {}
    ff_at = {}
    ramw_tiles = set()
    dpram_flags = {}
    tiles = set()
    fixed_bel = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL") or ref_bel.get(name)
        if bel is None:
            continue
        fixed_bel[name] = bel
        if cell["type"] not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            continue
        parsed = parse_bel(bel)
        if parsed is None:
            raise RepairError(f"cannot read bel {bel} of {name}")
        x, y, s, what = parsed
        tiles.add((x, y))
        if what in ("K0", "K1"):
            comb_at[(x, y, s, int(what[1]))] = name
            if norm(cell["parameters"].get("MODE")) == "DPRAM":
                p = cell["parameters"]
                flags = (norm(p.get("WCKMUX", "WCK")) == "INV", norm(p.get("WREMUX", "WRE")) in ("INV", "0"))
                old = dpram_flags.setdefault((x, y), flags)
                if old != flags:
                    raise RepairError(f"LUT RAM of tile {x},{y} disagree in their inversions")
        elif what in ("FF0", "FF1"):
            ff_at[(x, y, s, int(what[2]))] = name
        else:
            ramw_tiles.add((x, y))

    # Flip-flops, each with the logic cell that feeds it through DI where the
    # real netlist pairs them. A pair whose logic cell is part of a carry
    # chain or LUT RAM stays with that cell, and the rest move.
    driver_of = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_COMB":
            f = conn(cell, "F")
            if f is not None:
                driver_of[f] = name
    lc_of = {}
    for lc, name in comb_at.items():
        lc_of[name] = lc
    ff_lc = {name: lc for lc, name in ff_at.items()}
    items = []
    keep = {}
    for ff, lc in ff_lc.items():
        cell = cells[ff]
        tile_key, slice_key = ff_keys(cell)
        di = conn(cell, "DI")
        uses_m = conn(cell, "M") is not None
        partner = None
        if di is not None:
            partner = driver_of.get(di)
            if partner is None or partner not in lc_of:
                raise RepairError(f"{ff} takes DI from no placed logic cell")
            mode = norm(cells[partner]["parameters"].get("MODE")) or "LOGIC"
            if mode != "LOGIC":
                if block_and_copy(ff) is not None:
                    raise RepairError(f"copy flip-flop {ff} is fed by a carry chain and cannot join its region")
                keep[lc_of[partner]] = (ff, tile_key, slice_key)
                continue
        # the region of a copy's flip-flop, or of a copy's logic cell with the
        # flip-flop it feeds
        region = block_and_copy(ff)
        if region is None and partner is not None:
            region = block_and_copy(partner)
        items.append((ff, partner, tile_key, slice_key, uses_m, lc, region))

    # Regions: every copy's flip-flops and logic cells, and the logic cells
    # that feed a copy's flip-flop through DI, which share its slice. Where the
    # packer paired one copy's voter with another copy's flip-flop (a register
    # whose copies all load copy 0's vote), the voter goes with the flip-flop
    # and the regions file says so.
    region_of_cell = {}
    if not regions:
        items = [item[:6] + (None,) for item in items]

    for name, cell in cells.items():
        if regions and cell["type"] in REGION_TYPES and block_and_copy(name) is not None:
            region_of_cell[name] = block_and_copy(name)
    packed_with = {}
    for item in items:
        if item[6] is not None:
            region_of_cell[item[0]] = item[6]
            if item[1] is not None:
                own = block_and_copy(item[1])
                if own is not None and own != item[6]:
                    packed_with[item[1]] = item[0]
                region_of_cell[item[1]] = item[6]
    region_cells = collections.defaultdict(set)
    for name, region in region_of_cell.items():
        region_cells[region].add(name)
    chain_tiles = {(lc[0], lc[1]) for lc in keep}
    need = {}
    spots = collections.defaultdict(list)
    region_groups = collections.defaultdict(set)
    region_ffs = collections.Counter()
    for item in items:
        if item[6] is not None:
            region_groups[item[6]].add(item[2])
            region_ffs[item[6]] += 1
    for region, names in region_cells.items():
        luts = sum(1 for n in names if cells[n]["type"] == "TRELLIS_COMB")
        need[region] = (math.ceil(max(region_ffs[region], luts) / fill * (enlarge or {}).get(region[0], 1))
                        + 8 * max(0, len(region_groups[region]) - 1))
        for n in names:
            if n in lc_of:
                spots[region[0]].append(lc_of[n][:2])
            elif n in ff_lc:
                spots[region[0]].append(ff_lc[n][:2])
    capacity = {}
    for t in tiles:
        if t in chain_tiles:
            continue
        free = 0
        for sl in range(4):
            if sl == 2 and t in ramw_tiles:
                continue
            modes = [norm(cells[comb_at[(t[0], t[1], sl, l)]]["parameters"].get("MODE")) or "LOGIC"
                     if (t[0], t[1], sl, l) in comb_at else "LOGIC" for l in range(2)]
            if modes == ["LOGIC", "LOGIC"]:
                free += 2
        capacity[t] = free
    if rects is None:
        rects = plan_regions(need, spots, capacity, log, form) if need else {}
        swaps = ram_swaps(rects, region_of_cell, cells, fixed_bel, tiles, comb_at, ramw_tiles)
        if swaps:
            # the repair starts again from the reference with the swapped slices
            log(f"regions: LUT RAM of {len(swaps) // 2} tiles swapped into its copy's rectangle")
            moved = {}
            for name, bel in ref_bel.items():
                parsed = parse_bel(bel)
                if parsed is not None and parsed[2] < 3 and (parsed[0], parsed[1]) in swaps:
                    x, y = swaps[(parsed[0], parsed[1])]
                    bel = bel_name(x, y, parsed[2], parsed[3])
                moved[name] = bel
            return repair(real, ref, log=log, regions=regions, form=form, fill=fill, ref_bel=moved, rects=rects,
                          enlarge=enlarge, delays=delays, window=window)
    tile_region = {}
    region_tiles = {}
    for region, (x0, y0, x1, y1) in rects.items():
        inside = []
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                tile_region[(x, y)] = region
                if (x, y) in tiles:
                    inside.append((x, y))
        region_tiles[region] = inside

    # Where a copy's cell aims in its rectangle. In the stripe form each
    # copy's flip-flops, and apart from them its logic cells, are ranked by
    # where the reference put them and their twins in the other copies, and
    # spread evenly along the stripe in that order. The copies hold the same
    # cells, so the copies of a register land level with each other.
    aim = {}
    if form == "stripes" and rects:
        reference_at = {}
        for name in region_of_cell:
            if twin_key(name) is None:
                continue
            if name in lc_of:
                reference_at[name] = lc_of[name][:2]
            elif name in ff_lc:
                reference_at[name] = ff_lc[name][:2]
        twins = collections.defaultdict(list)
        for name, at in reference_at.items():
            twins[(region_of_cell[name][0], twin_key(name))].append(at)
        for region, names in region_cells.items():
            x0, y0, x1, y1 = rects[region]
            along_x = x1 - x0 >= y1 - y0
            lo, length = (x0, x1 - x0 + 1) if along_x else (y0, y1 - y0 + 1)
            middle = (y0 + y1) // 2 if along_x else (x0 + x1) // 2
            for kind in ("TRELLIS_FF", "TRELLIS_COMB"):
                ranked = []
                for name in names:
                    if name in reference_at and cells[name]["type"] == kind:
                        key = twin_key(name)
                        spots_of = twins[(region[0], key)]
                        ranked.append((sum(s[0 if along_x else 1] for s in spots_of) / len(spots_of), key, name))
                ranked.sort()
                for rank, (_, _, name) in enumerate(ranked):
                    position = lo + int((rank + 0.5) * length / len(ranked))
                    aim[name] = (position, middle) if along_x else (middle, position)
        # a logic cell that shares a net with flip-flops of its copy, such as
        # a register's voter, aims where they do
        ff_of_bit = collections.defaultdict(list)
        for name in region_of_cell:
            if cells[name]["type"] == "TRELLIS_FF" and name in aim:
                for bit in cells[name]["connections"].get("Q", []):
                    ff_of_bit[(region_of_cell[name], bit)].append(name)
        for name, region in region_of_cell.items():
            if cells[name]["type"] != "TRELLIS_COMB" or name not in aim:
                continue
            near = [aim[ff] for bits in cells[name]["connections"].values() for bit in bits
                    for ff in ff_of_bit.get((region, bit), [])]
            if near:
                aim[name] = (round(sum(a[0] for a in near) / len(near)), round(sum(a[1] for a in near) / len(near)))

    # What stays: every logic cell that is not the partner of a moving
    # flip-flop, the flip-flops fed by carry chains, and in every tile the
    # flip-flops of the group that owns it, which is the chain-fed flip-flops'
    # group or else the tile's largest group in the reference. A copy's
    # flip-flop stays only in its rectangle; other flip-flops may stay in a
    # rectangle's tiles until the copy claims them.
    owner = {}
    for lc, (ff, tile_key, slice_key) in keep.items():
        x, y, s, l = lc
        if owner.setdefault((x, y), tile_key) != tile_key:
            raise RepairError(f"tile {x},{y} holds flip-flops fed by carry chains with different clocks or resets")
    tally = collections.defaultdict(collections.Counter)
    def allowed(item, t):
        return item[6] is None or tile_region.get(t) == item[6]
    for item in items:
        t = (item[5][0], item[5][1])
        if allowed(item, t):
            tally[t][item[2]] += 1
    for t, counts in tally.items():
        if t not in owner:
            key, count = max(counts.items(), key=lambda kv: (kv[1], repr(kv[0])))
            if count >= MIN_STAY:
                owner[t] = key

    def stays(item):
        t = (item[5][0], item[5][1])
        return owner.get(t) == item[2] and allowed(item, t) and item[0] not in aim
    staying = [item for item in items if stays(item)]
    moving = [item for item in items if not stays(item)]

    ff_at = {}
    slice_ff = collections.defaultdict(dict)
    partnered = set()
    for ff, partner, _, _, _, lc, _ in moving:
        if partner is not None:
            del comb_at[lc_of[partner]]
    for lc, (ff, tile_key, slice_key) in keep.items():
        ff_at[lc] = ff
        partnered.add(comb_at[lc])
        x, y, s, l = lc
        slice_ff[(x, y, s)][l] = slice_key
    for ff, partner, tile_key, slice_key, uses_m, lc, _ in staying:
        ff_at[lc] = ff
        if partner is not None:
            partnered.add(partner)
        x, y, s, l = lc
        slice_ff[(x, y, s)][l] = slice_key
    for (x, y, s), members in slice_ff.items():
        if len(set(members.values())) > 1:
            raise RepairError(f"slice {x},{y},{s} of the reference holds flip-flops with different enables")
    # tiles whose flip-flops all move are free to take
    for t in list(owner):
        if not any((t[0], t[1], s, l) in ff_at for s in range(4) for l in range(2)):
            del owner[t]

    # copies first, so that they have their rectangles' tiles, then the
    # other groups from the smallest, with the flip-flops the copies displaced
    item_of = {item[0]: item for item in items}
    region_owned = {(item[5][0], item[5][1]) for item in staying if item[6] is not None}
    displaced = []

    xs = sorted({t[0] for t in tiles})
    ys = sorted({t[1] for t in tiles})
    width = max(xs) + 1
    height = max(ys) + 1

    def comb_mode(lc):
        name = comb_at.get(lc)
        if name is None:
            return None
        return norm(cells[name]["parameters"].get("MODE")) or "LOGIC"

    def slot_fits(x, y, s, l, tile_key, slice_key, paired, uses_m):
        if (x, y, s, l) in ff_at:
            return False
        partner_key = slice_ff[(x, y, s)].get(1 - l)
        if partner_key is not None and partner_key != slice_key:
            return False
        if paired:
            held = comb_at.get((x, y, s, l))
            if held is not None and held in partnered:
                return False
            if held is not None and (norm(cells[held]["parameters"].get("MODE")) or "LOGIC") != "LOGIC":
                return False
            if s == 2 and (x, y) in ramw_tiles:
                return False
            other = comb_mode((x, y, s, 1 - l))
            if other is not None and other != "LOGIC":
                return False
        return True

    def tile_fits(t, tile_key, region):
        if region is not None and tile_region.get(t) != region:
            return False
        o = owner.get(t)
        if o is not None and o != tile_key:
            return False
        flags = dpram_flags.get(t)
        if flags is not None and (tile_key[2], tile_key[3]) != flags:
            return False
        return True

    def ring(cx, cy, radius):
        for x in range(max(0, cx - radius), min(width, cx + radius + 1)):
            span = radius - abs(x - cx)
            for y in sorted({cy - span, cy + span}):
                if (x, y) in tiles:
                    yield x, y

    def by_distance(cx, cy, region):
        # the tiles a cell of the region may take, nearest first, with their distance
        return sorted(((abs(t[0] - cx) + abs(t[1] - cy), t) for t in region_tiles[region]))

    def best_slot(x, y, tile_key, slice_key, paired, uses_m):
        # a slice that already holds this enable first
        best = None
        for s in range(4):
            for l in range(2):
                if slot_fits(x, y, s, l, tile_key, slice_key, paired, uses_m):
                    score = (0 if slice_ff[(x, y, s)].get(1 - l) is not None else 1,
                             1 if paired and (x, y, s, l) in comb_at else 0)
                    if best is None or score < best[0]:
                        best = (score, (x, y, s, l))
        return None if best is None else best[1]

    def find_slot(cx, cy, tile_key, slice_key, paired, uses_m, region):
        # a tile of the group's within JOIN_RADIUS, else the nearest tile the
        # group may take, so that a group fills its tiles before it opens more;
        # a copy's cells search their rectangle only and fill it tile by tile
        if region is not None:
            near = by_distance(cx, cy, region)
            for join in (True, False):
                for radius, t in near:
                    if (owner.get(t) == tile_key) if join else tile_fits(t, tile_key, region):
                        slot = best_slot(t[0], t[1], tile_key, slice_key, paired, uses_m)
                        if slot is not None:
                            return slot, radius
            # else claim the tile of the rectangle that displaces the fewest
            # flip-flops of no copy, for its distance
            best = None
            for radius, t in near:
                if t in chain_tiles or t in region_owned:
                    continue
                held = [ff_at[(t[0], t[1], s, l)] for s in range(4) for l in range(2)
                        if (t[0], t[1], s, l) in ff_at]
                cost = radius + CLAIM_COST * len(held)
                if best is None or cost < best[0]:
                    best = (cost, radius, t, held)
            if best is None:
                return None, None
            _, radius, t, held = best
            for name in held:
                item = item_of[name]
                slot = ff_at_slot[name]
                del ff_at[slot]
                del slice_ff[slot[:3]][slot[3]]
                if item[1] is not None and comb_at.get(slot) == item[1]:
                    del comb_at[slot]
                    partnered.discard(item[1])
                displaced.append(item)
            owner.pop(t, None)
            slot = best_slot(t[0], t[1], tile_key, slice_key, paired, uses_m)
            return (slot, radius) if slot is not None else (None, None)
        for radius in range(0, JOIN_RADIUS + 1):
            for x, y in ring(cx, cy, radius):
                if owner.get((x, y)) == tile_key:
                    slot = best_slot(x, y, tile_key, slice_key, paired, uses_m)
                    if slot is not None:
                        return slot, radius
        for radius in range(0, width + height + 1):
            for x, y in ring(cx, cy, radius):
                if tile_fits((x, y), tile_key, None):
                    slot = best_slot(x, y, tile_key, slice_key, paired, uses_m)
                    if slot is not None:
                        return slot, radius
        return None, None

    def lut_slot_free(x, y, s, l):
        if (x, y, s, l) in comb_at or (s == 2 and (x, y) in ramw_tiles):
            return False
        other = comb_mode((x, y, s, 1 - l))
        return other is None or other == "LOGIC"

    def free_comb_slot(cx, cy):
        # the nearest free logic cell slot outside every rectangle
        for radius in range(0, width + height + 1):
            for x, y in ring(cx, cy, radius):
                if (x, y) in tile_region:
                    continue
                for s in range(4):
                    for l in range(2):
                        if lut_slot_free(x, y, s, l):
                            return (x, y, s, l)
        return None

    def z_order(item):
        x, y = item[5][0], item[5][1]
        key = 0
        for bit in range(8):
            key |= ((x >> bit) & 1) << (2 * bit + 1) | ((y >> bit) & 1) << (2 * bit)
        return (key, item[5])

    evicted = 0
    moved = 0
    distance = collections.Counter()
    ff_at_slot = {name: slot for slot, name in ff_at.items()}

    def place_group(members):
        nonlocal evicted, moved
        placed_in_group = 0
        for ff, partner, tile_key, slice_key, uses_m, lc, region in members:
            placed_in_group += 1
            cx, cy = aim.get(ff, lc[:2])
            slot, radius = find_slot(cx, cy, tile_key, slice_key, partner is not None, uses_m, region)
            if slot is None:
                free_ff = free_lc = 0
                for t in (region_tiles[region] if region is not None else tiles):
                    if not tile_fits(t, tile_key, region):
                        continue
                    for ss in range(4):
                        for ll in range(2):
                            if (t[0], t[1], ss, ll) not in ff_at:
                                free_ff += 1
                                if (t[0], t[1], ss, ll) not in comb_at:
                                    free_lc += 1
                if region is None:
                    used = collections.Counter(owner.values())
                    held = collections.Counter(ff_keys(cells[n])[0] for n in ff_at.values())
                    waste = sum(8 * used[k] - held[k] for k in used)
                    log(f"tiles {len(tiles)}, owned {len(owner)}, flip-flop slots left empty in owned tiles {waste}")
                    for k, n in sorted(used.items(), key=lambda kv: -kv[1])[:12]:
                        log(f"  group of {held[k]} flip-flops holds {n} tiles")
                where = f"region {region_name(*region)}" if region is not None else "no region"
                message = (f"no slot for {ff} ({'paired' if partner else 'single'}, {where}, group of "
                           f"{len(members)}, {placed_in_group} placed; the group's tiles have "
                           f"{free_ff} free flip-flop slots, {free_lc} with a free logic cell)")
                if region is not None:
                    raise RegionFull(message, region[0])
                raise RepairError(message)
            x, y, s, l = slot
            owner[(x, y)] = tile_key
            if region is not None:
                region_owned.add((x, y))
            slice_ff[(x, y, s)][l] = slice_key
            ff_at[slot] = ff
            ff_at_slot[ff] = slot
            if partner is not None:
                held = comb_at.get(slot)
                comb_at[slot] = partner
                partnered.add(partner)
                if held is not None:
                    # a copy's logic cell waits for the last step, which puts
                    # it into its rectangle
                    if held not in region_of_cell:
                        target = free_comb_slot(x, y)
                        if target is None:
                            raise RepairError(f"no free logic cell slot for {held}")
                        comb_at[target] = held
                    evicted += 1
            if slot != lc:
                moved += 1
            distance[min(radius, 10)] += 1

    groups = collections.defaultdict(list)
    for item in moving:
        if item[6] is not None:
            groups[(item[2], item[6])].append(item)
    for key in sorted(groups, key=lambda k: (len(groups[k]), repr(k))):
        place_group(sorted(groups[key], key=lambda item: (aim.get(item[0], ()), z_order(item))))
    region_groups_count = len(groups)

    groups = collections.defaultdict(list)
    for item in moving + displaced:
        if item[6] is None:
            groups[item[2]].append(item)
    for key in sorted(groups, key=lambda k: (len(groups[k]), repr(k))):
        place_group(sorted(groups[key], key=z_order))
    if rects:
        log(f"regions: {len(displaced)} flip-flops of no copy displaced from tiles the copies claimed")

    # The capture flip-flops of the pads, which the reference puts beside
    # their readers, since the path from a pad is not timed. With the table of
    # routes each takes the slot within CAPTURE_TABLE_REACH whose shortest
    # route from its pad is least within the window, counting
    # CAPTURE_CLAIM_NS for each flip-flop of another group that must leave
    # the tile; without it, the tile within CAPTURE_REACH of its pad whose
    # distance plus CLAIM_COST for each such flip-flop is least. The
    # flip-flops that leave are placed again as before. Tiles of LUT RAM,
    # carry-chain flip-flops or a copy's flip-flops are not claimed, but
    # other tiles of a copy's rectangle are, since a rectangle can reach the
    # pads.
    pad_of_capture = capture_pads(cells)
    captures = [item for item in items if item[0] in pad_of_capture]
    if any(item[6] is not None for item in captures):
        raise RepairError("a capture flip-flop belongs to a triplicated copy")
    capture_tiles = {}
    evicted_by_captures = 0
    capture_delay = {}
    widened_captures = []
    for ff, partner, tile_key, slice_key, uses_m, lc, region in sorted(captures, key=lambda item: item[0]):
        pad_name = pad_of_capture[ff]
        site = fixed_bel.get(pad_name)
        pad = pad_tile(site)
        if pad is None:
            raise RepairError(f"pad {pad_name} of capture flip-flop {ff} has no site")
        slot = ff_at_slot.pop(ff)
        del ff_at[slot]
        del slice_ff[slot[:3]][slot[3]]

        # the candidate slots of each tile, shortest route first
        def candidates(span):
            found = collections.defaultdict(list)
            if delays is None:
                for t in tiles:
                    if max(abs(t[0] - pad[0]), abs(t[1] - pad[1])) <= CAPTURE_REACH:
                        found[t] = None
                return found
            entry = delays.get(pad_name)
            if entry is None or entry["site"] != site:
                raise RepairError(f"the table of routes has no pad {pad_name} at {site}")
            for bel, delay in entry["slots"].items():
                parsed = parse_bel(bel)
                if (parsed is not None and parsed[3] in ("FF0", "FF1") and span[0] <= delay <= span[1]
                        and max(abs(parsed[0] - pad[0]), abs(parsed[1] - pad[1])) <= CAPTURE_TABLE_REACH):
                    found[parsed[:2]].append((delay, (parsed[0], parsed[1], parsed[2], int(parsed[3][2]))))
            for t in found:
                found[t].sort()
            return found

        def capture_slot(t):
            if choices[t] is None:
                return best_slot(t[0], t[1], tile_key, slice_key, False, uses_m)
            return next((at for _, at in choices[t] if slot_fits(*at, tile_key, slice_key, False, uses_m)), None)

        def choose():
            best = None
            for t in sorted(choices):
                if t in chain_tiles or t in ramw_tiles or t in region_owned:
                    continue
                held = []
                if owner.get(t) not in (None, tile_key):
                    if t in capture_tiles:
                        continue
                    held = [ff_at[(t[0], t[1], s, l)] for s in range(4) for l in range(2)
                            if (t[0], t[1], s, l) in ff_at]
                    if any(item_of[name][6] is not None for name in held):
                        continue
                    delay = choices[t][0][0] if choices[t] else None
                else:
                    at = capture_slot(t)
                    if at is None:
                        continue
                    delay = next((d for d, a in choices[t] if a == at), None) if choices[t] else None
                radius = abs(t[0] - pad[0]) + abs(t[1] - pad[1])
                if delays is None:
                    cost = (radius + CLAIM_COST * len(held), radius, t)
                else:
                    cost = (delay + CAPTURE_CLAIM_NS * len(held), radius, t)
                if best is None or cost < best[0]:
                    best = (cost, t, held)
            return best

        choices = candidates(window)
        best = choose()
        if best is None and delays is not None:
            choices = candidates(widened(window))
            best = choose()
            if best is not None:
                widened_captures.append(ff)
        if best is None:
            if delays is None:
                raise RepairError(f"no tile within {CAPTURE_REACH} of pad {pad_name} for {ff}")
            raise RepairError(f"no slot with a shortest route of {window[0]} to {widened(window)[1]} ns from pad "
                              f"{pad_name} for {ff}")
        _, t, held = best
        leaving = []
        for name in held:
            item = item_of[name]
            at = ff_at_slot.pop(name)
            del ff_at[at]
            del slice_ff[at[:3]][at[3]]
            if item[1] is not None and comb_at.get(at) == item[1]:
                del comb_at[at]
                partnered.discard(item[1])
            leaving.append(item)
        owner[t] = tile_key
        capture_tiles[t] = tile_key
        slot = capture_slot(t)
        ff_at[slot] = ff
        ff_at_slot[ff] = slot
        slice_ff[slot[:3]][slot[3]] = slice_key
        if choices[t]:
            capture_delay[ff] = next(d for d, a in choices[t] if a == slot)
        place_group(leaving)
        evicted_by_captures += len(leaving)
    if captures:
        log(f"captures: {len(captures)} flip-flops moved into {len(capture_tiles)} tiles beside their pads, "
            f"{evicted_by_captures} flip-flops of other groups placed again")
    if capture_delay:
        log(f"captures: shortest routes from the pads {min(capture_delay.values()):.3f} to "
            f"{max(capture_delay.values()):.3f} ns, window {window[0]} to {window[1]} ns")
    for ff in widened_captures:
        log(f"captures: no free slot in the window for {ff}, which takes one of {capture_delay[ff]:.3f} ns, "
            f"within {window[0]} to {widened(window)[1]} ns")

    # A copy's logic cells that feed no flip-flop of their slice: into a free
    # slot of their rectangle, else into the slot of a logic cell of no copy,
    # which moves out of the rectangles.
    slot_of = {name: lc for lc, name in comb_at.items()}
    luts_moved = 0
    for name in sorted(region_of_cell, key=lambda n: (region_of_cell[n], aim.get(n, ()), n)):
        region = region_of_cell[name]
        if cells[name]["type"] == "TRELLIS_RAMW" or (norm(cells[name]["parameters"].get("MODE")) or "LOGIC") != "LOGIC":
            x, y = parse_bel(fixed_bel[name])[:2]
            if tile_region.get((x, y)) != region:
                raise RepairError(f"{name} of a carry chain or LUT RAM lies outside region {region_name(*region)}")
            continue
        if cells[name]["type"] != "TRELLIS_COMB" or name in partnered:
            continue
        at = slot_of.get(name)
        if at is not None and tile_region.get(at[:2]) == region and (
                name not in aim or abs(at[0] - aim[name][0]) + abs(at[1] - aim[name][1]) <= AIM_SLACK):
            continue
        if at is not None:
            del comb_at[at]
        centre = aim.get(name) or (at if at is not None else lc_of[name])

        def free(t, s, l):
            return lut_slot_free(t[0], t[1], s, l)

        def evictable(t, s, l):
            held = comb_at.get((t[0], t[1], s, l))
            return (held is not None and held not in partnered and held not in region_of_cell
                    and comb_mode((t[0], t[1], s, l)) == "LOGIC")

        # with an aim, the nearest slot that is free or can be freed; else a
        # free slot anywhere in the rectangle before a logic cell is moved out
        near = by_distance(centre[0], centre[1], region)
        passes = ((free, evictable),) if name in aim else ((free,), (evictable,))
        target = None
        for tests in passes:
            for _, t in near:
                for test in tests:
                    target = next(((t[0], t[1], s, l) for s in range(4) for l in range(2) if test(t, s, l)), None)
                    if target:
                        break
                if target:
                    break
            if target:
                break
        if target is not None and target in comb_at:
            held = comb_at.pop(target)
            out = free_comb_slot(target[0], target[1])
            if out is None:
                raise RepairError(f"no free logic cell slot for {held}")
            comb_at[out] = held
            evicted += 1
        if target is None:
            raise RegionFull(f"no logic cell slot in region {region_name(*region)} for {name}", region[0])
        comb_at[target] = name
        luts_moved += 1
    if rects:
        log(f"regions: {sum(len(v) for v in region_cells.values())} copy cells, logic cells moved into their "
            f"rectangles {luts_moved}")

    # the placement, bel by bel
    placed = {}
    for name, bel in fixed_bel.items():
        placed[name] = bel
    for (x, y, s, l), name in comb_at.items():
        placed[name] = bel_name(x, y, s, f"K{l}")
    for (x, y, s, l), name in ff_at.items():
        placed[name] = bel_name(x, y, s, f"FF{l}")
    for lc, (ff, _, _) in keep.items():
        placed[ff] = bel_name(lc[0], lc[1], lc[2], f"FF{lc[3]}")
    used = collections.Counter(placed.values())
    clash = [b for b, n in used.items() if n > 1]
    if clash:
        raise RepairError(f"{len(clash)} bels hold two cells, e.g. {clash[:3]}")
    for name, cell in cells.items():
        if name in placed:
            cell.setdefault("attributes", {})["NEXTPNR_BEL"] = placed[name]
    log(f"flip-flops {len(items) + len(keep)}, fed by carry chains and kept {len(keep)}, "
        f"in their tile's group and kept {len(staying) - len(displaced)}, moved {moved} in "
        f"{region_groups_count + len(groups)} groups, "
        f"tiles used {len(owner)} of {len(tiles)}, logic cells moved aside {evicted}")
    log("distance in tiles: " + ", ".join(f"{'10+' if r == 10 else r}: {n}" for r, n in sorted(distance.items())))
    regions = {"gap": REGION_GAP,
               "regions": {region_name(*r): {"block": r[0], "copy": r[1], "x0": box[0], "y0": box[1],
                                             "x1": box[2], "y1": box[3]} for r, box in sorted(rects.items())},
               "cells": {n: region_name(*r) for n, r in sorted(region_of_cell.items())},
               "packed_with": dict(sorted(packed_with.items()))}
    if rects:
        log(f"regions: {len(packed_with)} voters placed with another copy's flip-flop, which they feed")
    return real, regions


def repair_sized(real, ref, log=print, form="stripes", fill=REGION_FILL, delays=None, window=None):
    """the repair with regions, each block's rectangles enlarged by a quarter
    and the repair made again while a copy runs out of slots in them"""
    enlarge = {}
    while True:
        try:
            return repair(real, ref, log=log, form=form, fill=fill, enlarge=enlarge, delays=delays, window=window)
        except RegionFull as error:
            # A block of a few cells can need many times its own size to find
            # a slice with a free logic cell where the image is dense, so the
            # limit only stops a runaway.
            enlarge[error.block] = enlarge.get(error.block, 1) * 1.25
            if enlarge[error.block] > 16:
                raise
            log(f"regions: {error}; block {error.block} enlarged to {enlarge[error.block]:.2f} times its need")


def check_legal(design):
    """the tile and slice rules of the ECP5 logic tile, on a placed design"""
    top = top_module(design)
    cells = top["cells"]
    tile_keys = collections.defaultdict(set)
    slice_keys = collections.defaultdict(set)
    bels = collections.Counter()
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            continue
        bels[bel] += 1
        if cell["type"] != "TRELLIS_FF":
            continue
        x, y, s, _ = parse_bel(bel)
        tile_key, slice_key = ff_keys(cell)
        tile_keys[(x, y)].add(tile_key)
        slice_keys[(x, y, s)].add(slice_key)
    problems = [f"tile {t} has {len(k)} clock/reset sets" for t, k in tile_keys.items() if len(k) > 1]
    problems += [f"slice {t} has {len(k)} enable sets" for t, k in slice_keys.items() if len(k) > 1]
    problems += [f"bel {b} holds {n} cells" for b, n in bels.items() if n > 1]
    return problems


def self_test():
    """a tile of two reset nets must be split, and the checker must see it; the
    copies of a register, placed together, must leave for their own rectangles"""
    def ff(lsr, bel, ce="1 ", di=None):
        c = {"type": "TRELLIS_FF", "parameters": {"CEMUX": ce, "GSR": "DISABLED", "SRMODE": "ASYNC"},
             "connections": {"CLK": [2], "LSR": [lsr], "Q": [10 + lsr]},
             "attributes": {"NEXTPNR_BEL": bel}}
        c["connections"]["DI" if di else "M"] = [di or 9]
        return c

    def lut(out, bel):
        return {"type": "TRELLIS_COMB", "parameters": {}, "connections": {"F": [out]},
                "attributes": {"NEXTPNR_BEL": bel}}
    ref_cells = {"a": ff(3, "X5/Y5/SLICEA.FF0"), "b": ff(4, "X5/Y5/SLICEA.FF1"),
                 "c": ff(3, "X5/Y5/SLICEB.FF0"), "pad": lut(20, "X6/Y5/SLICEA.K0")}
    # a read pad on the left edge whose capture flip-flop the reference put
    # beside its reader far off, and a tile of another group beside the pad
    ref_cells["dq$tr_io"] = {"type": "TRELLIS_IO", "parameters": {}, "connections": {"O": [80]},
                             "attributes": {"NEXTPNR_BEL": "X0/Y9/PIOA"}}
    ref_cells["u_top.u_sram.captured"] = ff(5, "X38/Y2/SLICEA.FF0", di=None)
    ref_cells["u_top.u_sram.captured"]["connections"].update({"M": [80], "CLK": [6], "LSR": []})
    for s in range(4):
        ref_cells[f"u_top.u_near.q_{s}"] = ff(7, f"X1/Y9/SLICE{'ABCD'[s]}.FF0")
    ref = {"modules": {"top": {"attributes": {"top": 1}, "cells": ref_cells}}}
    bad = json.loads(json.dumps(ref))
    if not check_legal(bad):
        raise RepairError("self-test: the checker passed a tile with two reset nets")
    # a field of tiles, one logic cell each, and a register whose three copies
    # and their voters sit in one tile, copy 0 fed through DI
    net = 100
    for x in range(1, 41):
        for y in range(1, 13):
            if (x, y) != (20, 6):
                ref_cells[f"fill_{x}_{y}"] = lut(net, f"X{x}/Y{y}/SLICED.K1")
                net += 1
    for i in range(3):
        base = f"u_top.u_blk.u_reg.g_copy[{i}].u_cell"
        ref_cells[f"{base}.v_LUT4_Z"] = lut(50 + i, f"X20/Y6/SLICE{'ABC'[i]}.K0")
        ref_cells[f"{base}.q_TRELLIS_FF_Q"] = ff(30 + i, f"X20/Y6/SLICE{'ABC'[i]}.FF0",
                                                  di=50 if i == 0 else None)
    ref_cells["u_top.u_blk.data_q"] = ff(3, "X20/Y6/SLICED.FF0")
    # each copy's next-state logic beside the register, and copy 1's table in
    # LUT RAM far off, which must move with its slices
    for i in range(3):
        ref_cells[f"u_top.u_blk.g_copy[{i}].u_next.next_LUT4_Z"] = lut(60 + i, f"X21/Y6/SLICE{'ABC'[i]}.K0")
    for s in range(2):
        for l in range(2):
            ram = lut(70 + 2 * s + l, f"X35/Y11/SLICE{'AB'[s]}.K{l}")
            ram["parameters"]["MODE"] = "DPRAM"
            ref_cells[f"u_top.u_blk.g_table[1].u_table.memory_{s}_{l}"] = ram
    ref_cells["u_top.u_blk.g_table[1].u_table.memory_RAMW"] = {
        "type": "TRELLIS_RAMW", "parameters": {}, "connections": {},
        "attributes": {"NEXTPNR_BEL": "X35/Y11/SLICEC.RAMW"}}
    real = json.loads(json.dumps(ref))
    for cell in real["modules"]["top"]["cells"].values():
        del cell["attributes"]["NEXTPNR_BEL"]
    plain, _ = repair(json.loads(json.dumps(real)), ref, log=lambda *_: None, regions=False)
    problems = check_legal(plain) + check_captures(plain)[0]
    if problems:
        raise RepairError("self-test: repaired placement without regions not legal: " + "; ".join(problems))
    placed = top_module(plain)["cells"]
    if not placed["u_top.u_sram.captured"]["attributes"]["NEXTPNR_BEL"].startswith("X1/Y"):
        raise RepairError("self-test: capture flip-flop not in the column beside its pad")
    if any(not placed[f"u_top.u_near.q_{s}"]["attributes"]["NEXTPNR_BEL"].startswith("X1/Y9/") for s in range(4)):
        raise RepairError("self-test: capture flip-flop claimed a full tile where a free one was as near")
    far = json.loads(json.dumps(plain))
    top_module(far)["cells"]["u_top.u_sram.captured"]["attributes"]["NEXTPNR_BEL"] = "X5/Y9/SLICEB.FF0"
    if not check_captures(far)[0]:
        raise RepairError("self-test: the checker passed a capture flip-flop five tiles from its pad")

    # A table of routes in which the two columns beside the pad are too fast,
    # as on the right edge: the capture must go three columns in, to the
    # fastest slot within the window, and a capture in the column beside the
    # pad must fail the check although it lies within CAPTURE_REACH.
    window = (0.72, 0.9)
    slots = {}
    for x in range(1, 7):
        for y in range(6, 13):
            for s in range(4):
                for l in range(2):
                    slots[f"X{x}/Y{y}/SLICE{'ABCD'[s]}.FF{l}"] = round(
                        0.5 + 0.12 * (x - 1) + 0.005 * abs(y - 9) + 0.002 * (2 * s + l), 4)
    delays = {"dq$tr_io": {"site": "X0/Y9/PIOA", "slots": slots}}
    timed, _ = repair(json.loads(json.dumps(real)), ref, log=lambda *_: None, regions=False, delays=delays,
                      window=window)
    problems = check_legal(timed) + check_captures(timed, delays, window)[0]
    if problems:
        raise RepairError("self-test: placement by the table of routes not legal: " + "; ".join(problems))
    at = top_module(timed)["cells"]["u_top.u_sram.captured"]["attributes"]["NEXTPNR_BEL"]
    if at != "X3/Y9/SLICEA.FF0":
        raise RepairError(f"self-test: capture flip-flop at {at}, not on the fastest slot within the window")
    fast = json.loads(json.dumps(timed))
    top_module(fast)["cells"]["u_top.u_sram.captured"]["attributes"]["NEXTPNR_BEL"] = "X1/Y8/SLICEA.FF0"
    if check_captures(fast)[0] or not check_captures(fast, delays, window)[0]:
        raise RepairError("self-test: the checker passed a capture flip-flop whose route is under the window")
    top_module(fast)["cells"]["u_top.u_sram.captured"]["attributes"]["NEXTPNR_BEL"] = "X9/Y9/SLICEA.FF0"
    if not check_captures(fast, delays, window)[0]:
        raise RepairError("self-test: the checker passed a capture flip-flop on a slot the table lacks")

    # A table with no slot in the window takes the least slot of the widened
    # one, and one with none in either fails.
    for step, expected in ((0.35, "X2/Y9/SLICEA.FF0"), (0.6, None)):
        sparse = {f"X{x}/Y{y}/SLICE{'ABCD'[s]}.FF{l}": round(
                      0.6 + step * (x - 1) + 0.005 * abs(y - 9) + 0.002 * (2 * s + l), 4)
                  for x in range(1, 7) for y in range(6, 13) for s in range(4) for l in range(2)}
        sparse_delays = {"dq$tr_io": {"site": "X0/Y9/PIOA", "slots": sparse}}
        try:
            wide, _ = repair(json.loads(json.dumps(real)), ref, log=lambda *_: None, regions=False,
                             delays=sparse_delays, window=window)
        except RepairError:
            if expected is None:
                continue
            raise RepairError("self-test: no capture slot taken from the widened window")
        if expected is None:
            raise RepairError("self-test: a capture slot taken beyond the widened window")
        at = top_module(wide)["cells"]["u_top.u_sram.captured"]["attributes"]["NEXTPNR_BEL"]
        problems = check_legal(wide) + check_captures(wide, sparse_delays, window)[0]
        if at != expected or problems:
            raise RepairError(f"self-test: capture flip-flop at {at} from the widened window, expected {expected}"
                              + "".join("; " + p for p in problems))
    for form in ("stripes", "row"):
        out, regions = repair_sized(json.loads(json.dumps(real)), ref, log=lambda *_: None, form=form)
        problems = check_legal(out)
        placed = {n: c["attributes"]["NEXTPNR_BEL"] for n, c in top_module(out)["cells"].items()}
        region_problems, blocks, inside = check_regions(regions, placed)
        problems += region_problems
        if blocks != 1 or inside != 14:
            problems.append(f"{blocks} blocks and {inside} cells in their rectangles, expected 1 and 14")
        if problems:
            raise RepairError(f"self-test: repaired placement in the {form} form not legal: " + "; ".join(problems))
    print("place_repair self-test: passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("real", nargs="?")
    parser.add_argument("reference", nargs="?")
    parser.add_argument("out", nargs="?")
    parser.add_argument("regions", nargs="?")
    parser.add_argument("--form", choices=("stripes", "row"), default="stripes",
                        help="shape of a block's three rectangles (default stripes)")
    parser.add_argument("--fill", type=float, default=REGION_FILL,
                        help=f"share of a rectangle's free slice halves a copy takes (default {REGION_FILL})")
    parser.add_argument("--capture-delays", help="table of the shortest routes from the pads (capture_delays.py)")
    parser.add_argument("--spec", default="doc/specification.rst",
                        help="specification whose SRAM budget gives the pad to capture range")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            self_test()
        if args.real:
            if not (args.reference and args.out):
                raise RepairError("give the real netlist, the reference placement and the output")
            with open(args.real) as f:
                real = json.load(f)
            with open(args.reference) as f:
                ref = json.load(f)
            if not 0.1 <= args.fill <= 1:
                raise RepairError(f"fill {args.fill} is outside 0.1 to 1")
            delays = load_capture_delays(args.capture_delays) if args.capture_delays else None
            window = capture_window(args.spec) if delays else None
            if args.regions:
                out, regions = repair_sized(real, ref, form=args.form, fill=args.fill, delays=delays, window=window)
            else:
                out, regions = repair(real, ref, regions=False, delays=delays, window=window)
            problems = check_legal(out)
            if problems:
                raise RepairError(f"{len(problems)} rule breaks remain, e.g. " + "; ".join(problems[:5]))
            problems, captures = check_captures(out, delays, window)
            if problems:
                raise RepairError(f"{len(problems)} capture flip-flops misplaced, e.g. " + "; ".join(problems[:3]))
            if delays:
                print(f"place_repair: {captures} capture flip-flops within {CAPTURE_TABLE_REACH} tiles of their pads, "
                      f"on slots {window[0]} to {window[1]} ns of shortest route from them, or up to "
                      f"{widened(window)[1]} ns where the window had no free slot")
            else:
                print(f"place_repair: {captures} capture flip-flops within {CAPTURE_REACH} tiles of their pads")
            placement = {name: cell["attributes"]["NEXTPNR_BEL"] for name, cell in top_module(out)["cells"].items()
                         if cell["type"] in BOUND_TYPES and "NEXTPNR_BEL" in cell.get("attributes", {})}
            if args.regions:
                region_problems, blocks, inside = check_regions(regions, placement)
                if region_problems:
                    raise RepairError(f"{len(region_problems)} region rule breaks, e.g. "
                                      + "; ".join(region_problems[:5]))
            with open(args.out, "w") as f:
                json.dump(placement, f, indent=0, sort_keys=True)
            if args.regions:
                with open(args.regions, "w") as f:
                    json.dump(regions, f, indent=0, sort_keys=True)
                print(f"place_repair: {len(placement)} cells placed, {inside} of them in the "
                      f"{len(regions['regions'])} rectangles of {blocks} triplicated blocks ({args.form} form)")
            else:
                print(f"place_repair: {len(placement)} cells placed, the triplicated copies in no region")
        elif not args.self_test:
            raise RepairError("nothing to do")
    except (RepairError, OSError, ValueError, KeyError) as error:
        print(f"place_repair: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

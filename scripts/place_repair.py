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
flip-flops keep one clock enable. The output maps
every logic cell, flip-flop, LUT RAM, block RAM and multiplier to its bel, and
scripts/bind_placement.py binds them in nextpnr before its placer runs.

Usage: place_repair.py REAL_PACKED.json REFERENCE_PLACED.json PLACEMENT.json [--self-test]
"""
import argparse
import collections
import json
import re
import sys

BEL_RE = re.compile(r"^X(\d+)/Y(\d+)/SLICE([ABCD])\.(K0|K1|FF0|FF1|RAMW)$")
# how far, in tiles, a flip-flop goes to join a tile of its own group before
# it opens a new one
JOIN_RADIUS = 5
# a tile keeps its largest group in place when the group has this many of its
# eight flip-flops, and is emptied for other groups otherwise
MIN_STAY = 4
# the cells whose bels the output gives; the packer and the placer place the
# I/O, clock and PLL cells themselves
BOUND_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")


class RepairError(Exception):
    pass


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


def repair(real, ref, log=print):
    top = top_module(real)
    ref_top = top_module(ref)
    cells = top["cells"]
    ref_bel = {}
    for name, cell in ref_top["cells"].items():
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
                keep[lc_of[partner]] = (ff, tile_key, slice_key)
                continue
        items.append((ff, partner, tile_key, slice_key, uses_m, lc))

    # What stays: every logic cell that is not the partner of a moving
    # flip-flop, the flip-flops fed by carry chains, and in every tile the
    # flip-flops of the group that owns it, which is the chain-fed flip-flops'
    # group or else the tile's largest group in the reference.
    owner = {}
    for lc, (ff, tile_key, slice_key) in keep.items():
        x, y, s, l = lc
        if owner.setdefault((x, y), tile_key) != tile_key:
            raise RepairError(f"tile {x},{y} holds flip-flops fed by carry chains with different clocks or resets")
    tally = collections.defaultdict(collections.Counter)
    for item in items:
        tally[(item[5][0], item[5][1])][item[2]] += 1
    for t, counts in tally.items():
        if t not in owner:
            key, count = max(counts.items(), key=lambda kv: (kv[1], repr(kv[0])))
            if count >= MIN_STAY:
                owner[t] = key
    staying = [item for item in items if owner.get((item[5][0], item[5][1])) == item[2]]
    moving = [item for item in items if owner.get((item[5][0], item[5][1])) != item[2]]

    ff_at = {}
    slice_ff = collections.defaultdict(dict)
    partnered = set()
    for ff, partner, _, _, _, lc in moving:
        if partner is not None:
            del comb_at[lc_of[partner]]
    for lc, (ff, tile_key, slice_key) in keep.items():
        ff_at[lc] = ff
        partnered.add(comb_at[lc])
        x, y, s, l = lc
        slice_ff[(x, y, s)][l] = slice_key
    for ff, partner, tile_key, slice_key, uses_m, lc in staying:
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

    groups = collections.defaultdict(list)
    for item in moving:
        groups[item[2]].append(item)
    order = sorted(groups, key=lambda k: (len(groups[k]), repr(k)))

    xs = sorted({t[0] for t in tiles})
    ys = sorted({t[1] for t in tiles})
    width = max(xs) + 1
    height = max(ys) + 1
    tile_list = sorted(tiles)
    tile_index = collections.defaultdict(list)
    for t in tile_list:
        tile_index[t[0]].append(t[1])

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

    def tile_fits(t, tile_key):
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

    def find_slot(cx, cy, tile_key, slice_key, paired, uses_m):
        # a tile of the group's within JOIN_RADIUS, else the nearest tile the
        # group may take, so that a group fills its tiles before it opens more
        for radius in range(0, JOIN_RADIUS + 1):
            for x, y in ring(cx, cy, radius):
                if owner.get((x, y)) == tile_key:
                    slot = best_slot(x, y, tile_key, slice_key, paired, uses_m)
                    if slot is not None:
                        return slot, radius
        for radius in range(0, width + height + 1):
            for x, y in ring(cx, cy, radius):
                if tile_fits((x, y), tile_key):
                    slot = best_slot(x, y, tile_key, slice_key, paired, uses_m)
                    if slot is not None:
                        return slot, radius
        return None, None

    def free_comb_slot(cx, cy):
        for radius in range(0, width + height + 1):
            for x, y in ring(cx, cy, radius):
                for s in range(4):
                    if s == 2 and (x, y) in ramw_tiles:
                        continue
                    for l in range(2):
                        if (x, y, s, l) in comb_at:
                            continue
                        other = comb_mode((x, y, s, 1 - l))
                        if other is None or other == "LOGIC":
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
    for key in order:
        members = sorted(groups[key], key=z_order)
        placed_in_group = 0
        for ff, partner, tile_key, slice_key, uses_m, lc in members:
            placed_in_group += 1
            slot, radius = find_slot(lc[0], lc[1], tile_key, slice_key, partner is not None, uses_m)
            if slot is None:
                free_ff = free_lc = 0
                for (tx, ty) in tiles:
                    if not tile_fits((tx, ty), tile_key):
                        continue
                    for ss in range(4):
                        for ll in range(2):
                            if (tx, ty, ss, ll) not in ff_at:
                                free_ff += 1
                                if (tx, ty, ss, ll) not in comb_at:
                                    free_lc += 1
                used = collections.Counter(owner.values())
                held = collections.Counter(ff_keys(cells[n])[0] for n in ff_at.values())
                waste = sum(8 * used[k] - held[k] for k in used)
                log(f"tiles {len(tiles)}, owned {len(owner)}, flip-flop slots left empty in owned tiles {waste}")
                for k, n in sorted(used.items(), key=lambda kv: -kv[1])[:12]:
                    log(f"  group of {held[k]} flip-flops holds {n} tiles")
                raise RepairError(f"no slot for {ff} ({'paired' if partner else 'single'}, group of "
                                  f"{len(members)}, {placed_in_group} placed; the group's tiles have "
                                  f"{free_ff} free flip-flop slots, {free_lc} with a free logic cell)")
            x, y, s, l = slot
            owner[(x, y)] = tile_key
            slice_ff[(x, y, s)][l] = slice_key
            ff_at[slot] = ff
            if partner is not None:
                held = comb_at.get(slot)
                comb_at[slot] = partner
                partnered.add(partner)
                if held is not None:
                    target = free_comb_slot(x, y)
                    if target is None:
                        raise RepairError(f"no free logic cell slot for {held}")
                    comb_at[target] = held
                    evicted += 1
            if slot != lc:
                moved += 1
            distance[min(radius, 10)] += 1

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
        f"in their tile's group and kept {len(staying)}, moved {moved} in {len(groups)} groups, "
        f"tiles used {len(owner)} of {len(tiles)}, logic cells moved aside {evicted}")
    log("distance in tiles: " + ", ".join(f"{'10+' if r == 10 else r}: {n}" for r, n in sorted(distance.items())))
    return real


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
    """a tile of two reset nets must be split, and the checker must see it"""
    def ff(lsr, bel, ce="1 "):
        return {"type": "TRELLIS_FF", "parameters": {"CEMUX": ce, "GSR": "DISABLED", "SRMODE": "ASYNC"},
                "connections": {"CLK": [2], "LSR": [lsr], "M": [9], "Q": [10 + lsr]},
                "attributes": {"NEXTPNR_BEL": bel}}
    ref_cells = {"a": ff(3, "X5/Y5/SLICEA.FF0"), "b": ff(4, "X5/Y5/SLICEA.FF1"),
                 "c": ff(3, "X5/Y5/SLICEB.FF0"), "pad": {"type": "TRELLIS_COMB", "parameters": {},
                                                         "connections": {"F": [20]},
                                                         "attributes": {"NEXTPNR_BEL": "X6/Y5/SLICEA.K0"}}}
    ref = {"modules": {"top": {"attributes": {"top": 1}, "cells": ref_cells}}}
    bad = json.loads(json.dumps(ref))
    if not check_legal(bad):
        raise RepairError("self-test: the checker passed a tile with two reset nets")
    real = json.loads(json.dumps(ref))
    for cell in real["modules"]["top"]["cells"].values():
        del cell["attributes"]["NEXTPNR_BEL"]
    out = repair(real, ref, log=lambda *_: None)
    problems = check_legal(out)
    if problems:
        raise RepairError("self-test: repaired placement not legal: " + "; ".join(problems))
    print("place_repair self-test: passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("real", nargs="?")
    parser.add_argument("reference", nargs="?")
    parser.add_argument("out", nargs="?")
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
            out = repair(real, ref)
            problems = check_legal(out)
            if problems:
                raise RepairError(f"{len(problems)} rule breaks remain, e.g. " + "; ".join(problems[:5]))
            placement = {name: cell["attributes"]["NEXTPNR_BEL"] for name, cell in top_module(out)["cells"].items()
                         if cell["type"] in BOUND_TYPES and "NEXTPNR_BEL" in cell.get("attributes", {})}
            with open(args.out, "w") as f:
                json.dump(placement, f, indent=0, sort_keys=True)
            print(f"place_repair: {len(placement)} cells placed")
        elif not args.self_test:
            raise RepairError("nothing to do")
    except (RepairError, OSError, ValueError, KeyError) as error:
        print(f"place_repair: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

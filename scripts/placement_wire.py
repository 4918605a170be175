#!/usr/bin/env python3
"""Half-perimeter wirelength of a placement, in tiles, split by what the nets reach.

A net counts the bounding box of the tiles of its placed cells. Nets driven by
a global buffer, PLL or clock divider run on the clock network and are left
out, as nextpnr's own estimate leaves them out of its placer cost. The split
sets apart the nets between cells of triplicated copies only (a flip-flop to
its voters), those between copies and other logic, and those of no copy.

Usage: placement_wire.py PACKED.json PLACEMENT.json [PLACEMENT.json ...]
PACKED is nextpnr's packed netlist (--pack-only --write), PLACEMENT a map of
cell to bel (place_repair.py) or nextpnr's placed netlist (--write).
"""
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_regions import REGION_TYPES, block_and_copy, placed_cells  # noqa: E402

TILE_RE = re.compile(r"^X(\d+)/Y(\d+)/")
GLOBAL_DRIVERS = ("DCCA", "DCSC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS")
CLASSES = ("between copies only", "copies and other logic", "no copy")


class WireError(Exception):
    pass


def nets_of(packed):
    """net bit -> cells, without the clock network's nets, and cell -> type"""
    tops = [m for m in packed["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise WireError(f"expected one top module, found {len(tops)}")
    cells = tops[0]["cells"]
    members = collections.defaultdict(set)
    global_bits = set()
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            direction = cell.get("port_directions", {}).get(port)
            for bit in bits:
                if isinstance(bit, str):
                    continue
                members[bit].add(name)
                if direction == "output" and cell["type"] in GLOBAL_DRIVERS:
                    global_bits.add(bit)
    for bit in global_bits:
        del members[bit]
    return members, {name: cell["type"] for name, cell in cells.items()}


def wirelength(members, kinds, placement):
    totals = collections.Counter()
    counts = collections.Counter()
    where = {}
    for name, bel in placement.items():
        m = TILE_RE.match(bel or "")
        if m:
            where[name] = (int(m.group(1)), int(m.group(2)))
    for bit, names in members.items():
        spots = [where[n] for n in names if n in where]
        if len(spots) < 2:
            continue
        copy = [kinds.get(n) in REGION_TYPES and block_and_copy(n) is not None for n in names if n in where]
        kind = CLASSES[0] if all(copy) else CLASSES[1] if any(copy) else CLASSES[2]
        xs = [s[0] for s in spots]
        ys = [s[1] for s in spots]
        totals[kind] += max(xs) - min(xs) + max(ys) - min(ys)
        counts[kind] += 1
    return totals, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("packed")
    parser.add_argument("placements", nargs="+")
    args = parser.parse_args()
    try:
        with open(args.packed) as f:
            members, kinds = nets_of(json.load(f))
        for path in args.placements:
            with open(path) as f:
                placement = {name: bel for name, (_, bel) in placed_cells(json.load(f)).items()}
            missing = [n for n, k in kinds.items() if k in REGION_TYPES and n not in placement]
            if missing:
                raise WireError(f"{path}: {len(missing)} logic cells unplaced, e.g. {missing[:3]}")
            totals, counts = wirelength(members, kinds, placement)
            print(f"{path}: {sum(totals.values())} in {sum(counts.values())} nets; "
                  + ", ".join(f"{kind} {totals[kind]} in {counts[kind]}" for kind in CLASSES))
    except (WireError, OSError, ValueError, KeyError) as error:
        print(f"placement_wire: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

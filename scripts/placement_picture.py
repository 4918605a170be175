#!/usr/bin/env python3
"""Small picture of a placed design: one square per tile, coloured by the unit that owns most of its cells,
with the rectangles of the triplicated copies outlined when a regions file is given."""

import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

# unit of a cell from the start of its hierarchical name, first match wins
UNITS = [
    ("lanes", r"^g_lane\[", (230, 159, 0)),
    ("corner turn", r"^u_corner\.", (86, 180, 233)),
    ("array", r"^u_array\.", (0, 158, 115)),
    ("plane", r"^u_plane\.", (240, 228, 66)),
    ("sequencer", r"^u_sequencer\.", (204, 121, 167)),
    ("SRAM controllers", r"^g_sram\[", (0, 114, 178)),
    ("framer and link", r"^u_(framer|link)\.", (213, 94, 0)),
    ("registers and error log", r"^u_(regs|error_log)\.", (150, 150, 255)),
]
OTHER = (170, 170, 170)
# outlines of the copies' rectangles, copy 0, 1 and 2
REGION_COLOURS = ((255, 255, 255), (255, 0, 0), (0, 0, 0))
EMPTY = (40, 40, 40)
# tile grid of the LFE5U-85F
GRID = (127, 96)
BEL = re.compile(r"^X(?P<x>\d+)/Y(?P<y>\d+)/")


def unit_of(name):
    for label, pattern, colour in UNITS:
        if re.match(pattern, name):
            return label, colour
    return "other", OTHER


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(c for rgb in row for c in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="JSON written by nextpnr --write, or a map of cell to bel")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    parser.add_argument("--regions", help="regions file of place_repair.py, whose rectangles are outlined")
    args = parser.parse_args()

    with open(args.placed) as f:
        design = json.load(f)
    if "modules" in design:
        tops = [m for m in design["modules"].values() if "top" in m.get("attributes", {})]
        if len(tops) != 1:
            sys.exit(f"placement_picture: expected one top module, found {len(tops)}")
        placement = {name: cell.get("attributes", {}).get("NEXTPNR_BEL") for name, cell in tops[0]["cells"].items()}
    else:
        # a map of cell to bel, as place_repair.py writes it
        placement = design

    tiles = defaultdict(Counter)
    colours = {}
    totals = Counter()
    for name, bel in placement.items():
        if bel is None:
            sys.exit(f"placement_picture: cell {name} has no placement")
        match = BEL.match(bel)
        if not match:
            sys.exit(f"placement_picture: cannot read bel '{bel}' of {name}")
        label, colour = unit_of(name)
        colours[label] = colour
        tiles[(int(match["x"]), int(match["y"]))][label] += 1
        totals[label] += 1
    if not tiles:
        sys.exit("placement_picture: no placed cells")

    width = max([GRID[0]] + [x + 1 for x, _ in tiles])
    height = max([GRID[1]] + [y + 1 for _, y in tiles])
    s = args.scale
    pixels = [[EMPTY] * (width * s) for _ in range(height * s)]
    for (x, y), count in tiles.items():
        colour = colours[count.most_common(1)[0][0]]
        for dy in range(s - 1):
            for dx in range(s - 1):
                pixels[y * s + dy][x * s + dx] = colour
    outlined = 0
    if args.regions:
        with open(args.regions) as f:
            rects = json.load(f).get("regions")
        if not rects:
            sys.exit(f"placement_picture: {args.regions} lists no regions")
        for r in rects.values():
            colour = REGION_COLOURS[r["copy"] % 3]
            x0, y0, x1, y1 = r["x0"] * s, r["y0"] * s, (r["x1"] + 1) * s - 1, (r["y1"] + 1) * s - 1
            for px in range(x0, min(x1, width * s - 1) + 1):
                for py in (y0, min(y1, height * s - 1)):
                    pixels[py][px] = colour
            for py in range(y0, min(y1, height * s - 1) + 1):
                for px in (x0, min(x1, width * s - 1)):
                    pixels[py][px] = colour
            outlined += 1
    write_png(args.png, pixels, width * s, height * s)

    for label, _, colour in UNITS + [("other", None, OTHER)]:
        if totals[label]:
            print(f"{label:24s} rgb{colour} {totals[label]} cells")
    if outlined:
        print(f"{outlined} copy rectangles outlined: copy 0 white, copy 1 red, copy 2 black")


if __name__ == "__main__":
    main()

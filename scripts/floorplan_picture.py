#!/usr/bin/env python3
"""Picture of the floorplan: the rows that scripts/floorplan.py binds, the pads of each interface and the PLLs."""

import argparse
import ast
import json
import re
import struct
import sys
import zlib
from pathlib import Path

DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F")
PACKAGE = "CABGA554"
SCALE = 5
MARGIN = 8
LEGEND_WIDTH = 300

FABRIC = (56, 56, 56)
FREE_ROW = (120, 120, 120)
PLL = (255, 255, 255)
TEXT = (230, 230, 230)

# units of the pre-place script's rules, each with a cell name that its rule matches
ROW_UNITS = [
    ("u_array.g_row[0].", "array row 0", (0, 158, 115)),
    ("u_array.g_row[1].", "array row 1", (60, 200, 150)),
    ("u_array.g_row[2].", "array row 2", (120, 230, 180)),
    ("u_corner.g_bank[0]", "corner turn", (86, 180, 233)),
    ("u_plane.g_row[0].", "plane rows 0 and 1", (240, 228, 66)),
    ("u_plane.g_row[2].", "plane row 2", (200, 190, 40)),
]

# pads by port name
PAD_GROUPS = [
    (r"^lane_rx\[[0-7]\]$", "lanes 0 to 7, bank 6", (230, 159, 0)),
    (r"^lane_rx\[", "lanes 8 to 15, bank 2", (255, 200, 90)),
    (r"^dump_", "dump link, bank 6", (213, 94, 0)),
    (r"^sram0_", "SRAM 0, banks 0 and 1", (0, 114, 178)),
    (r"^sram1_", "SRAM 1, banks 3 and 4", (170, 110, 220)),
    (r"^(spi_|status|ref_clk)", "SPI, status, reference", (204, 121, 167)),
]

# PLL sites of the current build, as the specification's clock table gives them
PLLS = [("PLL0_UL", "LANE L"), ("PLL0_UR", "LANE R"), ("PLL0_LR", "CORE"), ("PLL0_LL", "SRAM")]

# 5 x 7 glyphs, one string of five columns per row
FONT = {
    " ": ["00000"] * 7,
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "J": ["00111", "00010", "00010", "00010", "00010", "10010", "01100"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "10001", "11001", "10101", "10011", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "Q": ["01110", "10001", "10001", "10001", "10101", "10010", "01101"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "Y": ["10001", "10001", "01010", "00100", "00100", "00100", "00100"],
    "Z": ["11111", "00001", "00010", "00100", "01000", "10000", "11111"],
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11111", "00010", "00100", "00010", "00001", "10001", "01110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ",": ["00000", "00000", "00000", "00000", "00110", "00100", "01000"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "/": ["00001", "00010", "00010", "00100", "01000", "01000", "10000"],
}


class Canvas:
    def __init__(self, width, height, fill):
        self.width = width
        self.height = height
        self.pixels = [[fill] * width for _ in range(height)]

    def box(self, x0, y0, x1, y1, colour):
        x0, y0, x1, y1 = x0 + MARGIN, y0 + MARGIN, x1 + MARGIN, y1 + MARGIN
        for y in range(max(0, y0), min(self.height, y1)):
            row = self.pixels[y]
            for x in range(max(0, x0), min(self.width, x1)):
                row[x] = colour

    def text(self, x, y, words, colour):
        for char in words.upper():
            glyph = FONT.get(char)
            if glyph is None:
                raise ValueError(f"no glyph for {char!r}")
            for dy, bits in enumerate(glyph):
                for dx, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + dx, y + dy, x + dx + 1, y + dy + 1, colour)
            x += 6

    def png(self, path):
        raw = b"".join(b"\x00" + bytes(c for rgb in row for c in rgb) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        note = b"Comment\x00Generated by scripts/floorplan_picture.py, do not edit"
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", note)
                         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def floorplan_rules(path):
    """RULES of the pre-place script, read without running it"""
    tree = ast.parse(path.read_text())
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(t, "id", None) == "RULES" for t in node.targets):
            return ast.literal_eval(node.value)
    raise ValueError(f"{path} has no RULES")


def tile_columns(tilegrid):
    """columns of the multiplier and block RAM tiles in each tile row, and the PLL tiles"""
    rows = {}
    plls = {}
    for name, tile in tilegrid.items():
        match = re.search(r"R(\d+)C(\d+)", name)
        kind = re.match(r"MIB2?_(DSP|EBR)\d", tile["type"])
        if kind:
            key = ("MULT18X18D" if kind[1] == "DSP" else "DP16KD", int(match[1]))
            rows.setdefault(key, set()).add(int(match[2]))
        if re.fullmatch(r"PLL0_(UL|UR|LL|LR)", tile["type"]):
            plls[tile["type"]] = (int(match[1]), int(match[2]))
    return rows, plls


def pads(lpf, iodb):
    balls = iodb["packages"][PACKAGE]
    located = re.findall(r'LOCATE COMP "([^"]+)" SITE "(\w+)";', lpf.read_text())
    if not located:
        raise ValueError(f"{lpf} locates no port")
    result = []
    for port, ball in located:
        if ball not in balls:
            raise ValueError(f"{port}: ball {ball} is not in {PACKAGE}")
        group = next((g for g in PAD_GROUPS if re.match(g[0], port)), None)
        if group is None:
            raise ValueError(f"{port} belongs to no pad group")
        result.append((balls[ball]["row"], balls[ball]["col"], group))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", type=Path, default=Path("scripts/floorplan.py"))
    parser.add_argument("--lpf", type=Path, default=Path("constraints/xcorr.lpf"))
    parser.add_argument("--database", type=Path, default=DATABASE)
    parser.add_argument("--png", type=Path, default=Path("doc/floorplan.png"))
    args = parser.parse_args()

    try:
        rules = floorplan_rules(args.floorplan)
        tilegrid = json.loads((args.database / "tilegrid.json").read_text())
        iodb = json.loads((args.database / "iodb.json").read_text())
        site_rows, pll_tiles = tile_columns(tilegrid)
        pad_list = pads(args.lpf, iodb)
    except (OSError, ValueError, SyntaxError) as err:
        sys.exit(f"floorplan_picture: {err}")

    columns = 1 + max(c for cols in site_rows.values() for c in cols) + 4
    rows = 1 + max(r for r, _ in pll_tiles.values())
    columns = max(columns, 1 + max(c for _, c in pll_tiles.values()))
    width = columns * SCALE + LEGEND_WIDTH + 2 * MARGIN
    height = rows * SCALE + 2 * MARGIN
    canvas = Canvas(width, height, (20, 20, 20))
    if 18 + 14 * (len(rules) + len(PAD_GROUPS) + 2) > rows * SCALE:
        sys.exit("floorplan_picture: the legend does not fit")
    canvas.box(0, 0, columns * SCALE, rows * SCALE, FABRIC)

    # rows of multiplier and block RAM sites, free ones grey
    for (kind, row), cols in site_rows.items():
        for col in cols:
            canvas.box(col * SCALE, row * SCALE, (col + 1) * SCALE, (row + 1) * SCALE, FREE_ROW)

    # rows bound by the pre-place script
    legend = []
    for kind, pattern, row in rules:
        unit = next((u for u in ROW_UNITS if re.match(pattern, u[0])), None)
        if unit is None:
            sys.exit(f"floorplan_picture: no unit for the rule {pattern}")
        if (kind, row) not in site_rows:
            sys.exit(f"floorplan_picture: tile row {row} has no {kind} site")
        for col in site_rows[(kind, row)]:
            canvas.box(col * SCALE, row * SCALE - 1, (col + 1) * SCALE, (row + 1) * SCALE + 1, unit[2])
        entry = (f"{unit[1]}, {('multipliers' if kind == 'MULT18X18D' else 'block RAMs')} tile row {row}", unit[2])
        if entry not in legend:
            legend.append(entry)
    legend.append(("free multiplier and block RAM rows", FREE_ROW))

    # pads of each interface
    for row, col, (_, label, colour) in pad_list:
        canvas.box(col * SCALE - 2, row * SCALE - 2, (col + 1) * SCALE + 2, (row + 1) * SCALE + 2, colour)
    for _, label, colour in PAD_GROUPS:
        legend.append((label, colour))

    # PLLs with their clocks
    for tile, name in PLLS:
        row, col = pll_tiles[tile]
        x = min(max(col * SCALE - 4, 0), columns * SCALE - 10)
        y = min(max(row * SCALE - 4, 0), rows * SCALE - 10)
        canvas.box(x, y, x + 10, y + 10, PLL)
        text_x = x + 14 if col < columns // 2 else x - 6 * len(name) - 4
        text_y = y + 14 if row < rows // 2 else y - 10
        canvas.text(text_x, text_y, name, TEXT)
    legend.append(("PLL, named by the clocks it makes", PLL))

    # legend
    x = columns * SCALE + 12
    y = 10
    canvas.text(x, y, "LFE5U-85F, 127 X 96 TILES", TEXT)
    y += 18
    for label, colour in legend:
        canvas.box(x, y, x + 12, y + 8, colour)
        canvas.text(x + 18, y, label, TEXT)
        y += 14

    canvas.png(args.png)
    print(f"floorplan_picture: {args.png} written, {width} x {height} pixels, {len(rules)} bound rows, "
          f"{len(pad_list)} pads")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Router2 congestion of one iteration (--router2-heatmap) as a small picture, the placement picture's tiles beside it."""

import argparse
import sys
from pathlib import Path

from placement_picture import write_png

SCALE = 4


def read_grid(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        try:
            rows.append([int(field) for field in line.strip().rstrip(",").split(",")])
        except ValueError:
            sys.exit(f"congestion_picture: {path}:{number}: cannot parse the line")
    if not rows or len({len(row) for row in rows}) != 1:
        sys.exit(f"congestion_picture: {path}: no rectangular grid")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("grid", type=Path, help="congestion_by_coordinate CSV of one router2 iteration")
    parser.add_argument("picture", type=Path)
    args = parser.parse_args()

    # the file has one line per column x of tiles and one field per row y
    grid = read_grid(args.grid)
    columns, rows = len(grid), len(grid[0])
    peak = max(max(line) for line in grid)
    if peak == 0:
        sys.exit("congestion_picture: no overused wire in the grid")

    width, height = columns * SCALE, rows * SCALE
    pixels = [[(40, 40, 40)] * width for _ in range(height)]
    for x, line in enumerate(grid):
        for y, value in enumerate(line):
            level = value / peak
            colour = (int(255 * min(1.0, 2 * level)), int(255 * max(0.0, 2 * level - 1)), 0) if value else (0, 0, 90)
            for dy in range(SCALE):
                for dx in range(SCALE):
                    pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(args.picture, pixels, width, height)

    total = sum(map(sum, grid))
    halves = [sum(sum(line) for line in grid[:columns // 2]), sum(sum(line) for line in grid[columns // 2:])]
    print(f"congestion_picture: {total} overused wire uses in {columns} x {rows} tiles, peak {peak} in one tile, "
          f"left half {halves[0]}, right half {halves[1]}")


if __name__ == "__main__":
    main()

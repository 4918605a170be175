#!/usr/bin/env python3
"""Cells of each instance of a hierarchical Yosys stat report, submodules included."""

import argparse
import re
import sys
from collections import Counter

KINDS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D")
HEADER = re.compile(r"^=== (?P<name>.+) ===$")
COUNT = re.compile(r"^\s+(?P<count>\d+)\s+(?P<kind>\S+)$")
SUBMODULES = re.compile(r"^\s+\d+\s+submodules$")


def read_stat(path):
    modules = {}
    current = None
    in_submodules = False
    for line in open(path):
        line = line.rstrip("\n")
        match = HEADER.match(line)
        if match:
            current = match["name"]
            in_submodules = False
            modules[current] = (Counter(), Counter()) if current != "design hierarchy" else None
            continue
        if current is None or modules.get(current) is None:
            continue
        if SUBMODULES.match(line):
            in_submodules = True
            continue
        match = COUNT.match(line)
        if match:
            cells, subs = modules[current]
            if in_submodules:
                subs[match["kind"]] += int(match["count"])
            elif match["kind"] in KINDS:
                cells[match["kind"]] += int(match["count"])
    return {name: value for name, value in modules.items() if value is not None}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="output of 'stat -top' on a design synthesized with -noflatten")
    parser.add_argument("top")
    parser.add_argument("--depth", type=int, default=1)
    args = parser.parse_args()

    modules = read_stat(args.stat)
    if args.top not in modules:
        sys.exit(f"area_rollup: module {args.top} not in {args.stat}")
    totals = {}

    def total(name):
        if name not in totals:
            cells, subs = modules[name]
            result = Counter(cells)
            for sub, count in subs.items():
                if sub not in modules:
                    sys.exit(f"area_rollup: submodule {sub} of {name} has no entry")
                for kind, value in total(sub).items():
                    result[kind] += value * count
            totals[name] = result
        return totals[name]

    # a CCU2C and a DPR16X4 take two logic cells each
    def logic_cells(counts):
        return counts["LUT4"] + 2 * counts["CCU2C"] + 2 * counts["TRELLIS_DPR16X4"]

    print(f"{'Instance':<60} {'LUT4':>7} {'CCU2C':>6} {'DPR':>5} {'FF':>7} {'EBR':>4} {'MULT':>4} {'cells':>7}")

    def show(name, depth, indent):
        counts = total(name)
        label = indent + name.split("$", 1)[-1]
        print(f"{label:<60} {counts['LUT4']:>7} {counts['CCU2C']:>6} {counts['TRELLIS_DPR16X4']:>5} "
              f"{counts['TRELLIS_FF']:>7} {counts['DP16KD']:>4} {counts['MULT18X18D']:>4} {logic_cells(counts):>7}")
        if depth < args.depth:
            children = sorted(modules[name][1], key=lambda sub: -logic_cells(total(sub)))
            for sub in children:
                show(sub, depth + 1, indent + "  ")

    show(args.top, 0, "")


if __name__ == "__main__":
    main()

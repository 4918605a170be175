#!/usr/bin/env python3
"""Check in a synthesized netlist that each copy of a triplicated register has its own next-state logic."""

import argparse
import copy
import json
import re
import sys
from collections import Counter
from pathlib import Path

CELL_PREFIX = "tmr_cell$"
VOTE_PREFIX = "tmr_vote$"
COPY = re.compile(r"^(?P<register>.+)\.g_copy\[(?P<copy>\d)\]\.u_cell$")
# cells whose outputs end a cone: registers, memories and kept modules
SEQUENTIAL = ("TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "$scopeinfo")


class CheckError(Exception):
    pass


def top_module(netlist):
    modules = netlist.get("modules", {})
    tops = [n for n, m in modules.items() if str(m.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        raise CheckError(f"expected one top module, found {tops}")
    return modules[tops[0]]


def registers(cells, wanted):
    """the three copies of every wanted register, by name"""
    found = {}
    for name, cell in cells.items():
        match = COPY.match(name)
        if match and cell["type"].startswith(CELL_PREFIX) and match["register"] in wanted:
            found.setdefault(match["register"], {})[int(match["copy"])] = name
    for register in wanted:
        if sorted(found.get(register, {})) != [0, 1, 2]:
            raise CheckError(f"register {register}: copies {sorted(found.get(register, {}))}, expected 0, 1 and 2")
    return found


def drivers(cells):
    """net bit to the cell and port that drive it"""
    driven = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            raise CheckError(f"cell {name} ({cell['type']}) has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driven[bit] = (name, port)
    return driven


def sources(cells, driven):
    """for every combinational cell, the copies (register, copy) whose vote it reads"""
    memo = {}

    def visit(name):
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        cell = cells[name]
        found = set()
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for bit in bits:
                if not isinstance(bit, int) or bit not in driven:
                    continue
                source, source_port = driven[bit]
                kind = cells[source]["type"]
                if kind.startswith(CELL_PREFIX):
                    match = COPY.match(source)
                    if match and source_port == "v":
                        found.add((match["register"], int(match["copy"])))
                elif kind.startswith(VOTE_PREFIX) or kind.startswith(SEQUENTIAL):
                    continue
                else:
                    found |= visit(source)
        memo[name] = frozenset(found)
        return memo[name]

    return visit


def cone(cells, driven, start):
    """combinational cells in the fan-in of a copy's d port"""
    seen = set()
    stack = [bit for bit in cells[start]["connections"]["d"] if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit not in driven:
            continue
        name, _ = driven[bit]
        kind = cells[name]["type"]
        if name in seen or kind.startswith((CELL_PREFIX, VOTE_PREFIX)) or kind.startswith(SEQUENTIAL):
            continue
        seen.add(name)
        cell = cells[name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                stack.extend(b for b in bits if isinstance(b, int))
    return seen


def check(netlist, wanted):
    cells = top_module(netlist)["cells"]
    found = registers(cells, wanted)
    driven = drivers(cells)
    read = sources(cells, driven)
    lines = []
    faults = []
    for register in wanted:
        cones = [cone(cells, driven, found[register][c]) for c in range(3)]
        shared = (cones[0] & cones[1]) | (cones[0] & cones[2]) | (cones[1] & cones[2])
        for c in range(3):
            state = [n for n in cones[c] if read(n)]
            foreign = Counter(f"{r} copy {k}" for n in cones[c] for r, k in read(n) if k != c)
            own = sum(1 for n in state if (register, c) in read(n))
            lines.append(f"{register} copy {c}: {len(cones[c])} cells in the cone, {len(state)} read a vote, "
                         f"{own} read its own")
            if own == 0:
                faults.append(f"{register} copy {c}: no next-state logic reads its own vote")
            for source, count in sorted(foreign.items()):
                faults.append(f"{register} copy {c}: {count} cells read the vote of {source}")
        shared_state = [n for n in shared if read(n)]
        lines.append(f"{register}: {len(shared)} cells shared between cones, {len(shared_state)} of them read a vote")
        if shared_state:
            faults.append(f"{register}: {len(shared_state)} shared cells read a vote, e.g. {sorted(shared_state)[0]}")
    return lines, faults


def share_copy_zero(netlist, register):
    """planted fault: copies 1 and 2 take the next state of copy 0"""
    bad = copy.deepcopy(netlist)
    cells = top_module(bad)["cells"]
    d = cells[f"{register}.g_copy[0].u_cell"]["connections"]["d"]
    for c in (1, 2):
        cells[f"{register}.g_copy[{c}].u_cell"]["connections"]["d"] = list(d)
    return bad


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="JSON netlist from synthesis")
    parser.add_argument("registers", nargs="+", help="tmr_reg instance paths in the top module, e.g. u_state")
    parser.add_argument("--self-test", action="store_true",
                        help="first check that a netlist whose copies share copy 0's next state fails")
    args = parser.parse_args()
    try:
        netlist = json.loads(args.netlist.read_text())
        if args.self_test:
            _, faults = check(share_copy_zero(netlist, args.registers[0]), args.registers)
            if not faults:
                raise CheckError("self-test: copies sharing the next state of copy 0 passed")
            print(f"check_cones: self-test caught the shared next state ({faults[0]})")
        lines, faults = check(netlist, args.registers)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"check_cones: {error}", file=sys.stderr)
        return 1
    for line in lines:
        print(line)
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"check_cones: {'FAIL' if faults else 'PASS'}, {len(args.registers)} registers")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

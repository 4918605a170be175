#!/usr/bin/env python3
"""Check that each copy of a triplicated register keeps next-state logic of its own after synthesis."""

import argparse
import copy
import json
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

COPY_FLOP = re.compile(r"^(.*)\.g_copy\[(\d)\]\.u_cell\.")
COMBINATIONAL = ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "$_")
CLOCK_AND_RESET = ("CLK", "LSR")


class CheckError(Exception):
    pass


def flatten(netlist_path, top):
    """the synthesized netlist with every kept module flattened into the top"""
    with tempfile.TemporaryDirectory() as folder:
        flat = Path(folder) / "flat.json"
        script = (f"read_json {netlist_path}; hierarchy -top {top}; setattr -mod -unset keep_hierarchy; "
                  f"flatten; write_json {flat}")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not flat.exists():
            raise CheckError(f"yosys could not flatten {netlist_path}:\n{result.stderr[-2000:]}")
        return json.loads(flat.read_text())


def vote_instances(netlist, top):
    """paths of the tmr_vote instances below the top, as flattened cell names begin"""
    modules = netlist["modules"]
    found = []

    def walk(name, prefix, depth):
        if depth > 64:
            raise CheckError(f"hierarchy too deep at {prefix}")
        for cell_name, cell in modules[name].get("cells", {}).items():
            kind = cell["type"]
            if kind.startswith("tmr_vote"):
                found.append(prefix + cell_name + ".")
            elif kind in modules and not str(modules[kind].get("attributes", {}).get("blackbox", "0")).strip("0"):
                walk(kind, prefix + cell_name + ".", depth + 1)

    walk(top, "", 0)
    return found


def combinational(kind):
    return kind.startswith(COMBINATIONAL)


def check(flat, top, votes, scope):
    cells = flat["modules"][top]["cells"]
    driver = {}
    readers = defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions.get(port) == "output":
                    driver[bit] = name
                elif directions.get(port) == "input":
                    readers[bit].append(name)

    # copies of every triplicated register in scope
    copy_flops = defaultdict(list)
    for name, cell in cells.items():
        match = COPY_FLOP.match(name)
        if match and cell["type"] == "TRELLIS_FF" and match.group(1).startswith(scope):
            copy_flops[int(match.group(2))].append(name)
    if sorted(copy_flops) != [0, 1, 2]:
        raise CheckError(f"copies {sorted(copy_flops)} of triplicated flip-flops under '{scope}', three expected")

    def inputs(name, skip=()):
        cell = cells[name]
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port) == "input" and port not in skip:
                yield from (b for b in bits if not isinstance(b, str))

    # Logic that reads the block's triplicated state through no flip-flop. The
    # voted outputs of other blocks are inputs of this one.
    state_reading = set()
    every_copy_flop = [n for flops in copy_flops.values() for n in flops]
    frontier = [b for n in every_copy_flop for b in cells[n]["connections"].get("Q", [])]
    while frontier:
        bit = frontier.pop()
        for reader in readers.get(bit, []):
            if reader in state_reading or not combinational(cells[reader]["type"]):
                continue
            state_reading.add(reader)
            for port, bits in cells[reader]["connections"].items():
                if cells[reader].get("port_directions", {}).get(port) == "output":
                    frontier.extend(b for b in bits if not isinstance(b, str))

    # next-state cone of each copy, back to flip-flops and ports
    cones = {}
    for index, flops in copy_flops.items():
        cone = set()
        frontier = [b for n in flops for b in inputs(n, CLOCK_AND_RESET)]
        while frontier:
            name = driver.get(frontier.pop())
            if name is None or name in cone or not combinational(cells[name]["type"]):
                continue
            cone.add(name)
            frontier.extend(inputs(name))
        if not cone:
            raise CheckError(f"copy {index} under '{scope}' has no next-state logic")
        cones[index] = cone

    problems = []
    for i in range(3):
        for j in range(i + 1, 3):
            shared = sorted(cones[i] & cones[j] & state_reading)
            if shared:
                problems.append(f"copies {i} and {j} share {len(shared)} cells of next-state logic, "
                                f"e.g. {', '.join(shared[:3])}")
    for i in range(3):
        foreign = sorted(n for n in cones[i]
                         if n.startswith(scope)
                         and (any(n.startswith(v) for v in votes)
                              or ((m := COPY_FLOP.match(n)) and int(m.group(2)) != i)))
        if foreign:
            problems.append(f"copy {i} reads {len(foreign)} cells of another copy's or an output's voter, "
                            f"e.g. {', '.join(foreign[:3])}")
    if problems:
        raise CheckError("\n".join(problems))

    datapath = set().union(*[cones[i] & cones[j] for i in range(3) for j in range(i + 1, 3)])
    return {i: len(cones[i]) for i in range(3)}, len(datapath), sum(len(f) for f in copy_flops.values())


def share_next_state(flat, top, scope):
    """the same netlist with copies 1 and 2 of one flip-flop loading copy 0's next state"""
    bad = copy.deepcopy(flat)
    cells = bad["modules"][top]["cells"]
    picked = {}
    for name, cell in sorted(cells.items()):
        match = COPY_FLOP.match(name)
        if match and cell["type"] == "TRELLIS_FF" and match.group(1).startswith(scope):
            picked.setdefault(int(match.group(2)), name)
    if sorted(picked) != [0, 1, 2]:
        raise CheckError("no flip-flop of every copy to rewire")
    for index in (1, 2):
        cells[picked[index]]["connections"]["DI"] = list(cells[picked[0]]["connections"]["DI"])
    return bad, f"{picked[1]} and {picked[2]} from {picked[0]}'s input"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="JSON netlist from synthesis")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--scope", default="", help="instance path of the block to check, in the top")
    parser.add_argument("--self-test", action="store_true",
                        help="also require failure on the netlist with one flip-flop's next state shared")
    args = parser.parse_args()

    try:
        netlist = json.loads(args.netlist.read_text())
        votes = vote_instances(netlist, args.top)
        flat = flatten(args.netlist, args.top)
        cones, datapath, flops = check(flat, args.top, votes, args.scope)
        print(f"check_cones: {args.top} {args.scope or '(all)'}: {flops} copy flip-flops, next-state cells per copy "
              f"{cones[0]}, {cones[1]}, {cones[2]}, none shared that reads the state "
              f"({datapath} shared datapath cells)")
        if args.self_test:
            bad, victim = share_next_state(flat, args.top, args.scope)
            try:
                check(bad, args.top, votes, args.scope)
            except CheckError as err:
                print(f"check_cones: shared next state of {victim} caught: {str(err).splitlines()[0]}")
            else:
                raise CheckError(f"shared next state of {victim} was not caught")
    except (OSError, ValueError, KeyError, CheckError) as err:
        sys.exit(f"check_cones: FAIL\n{err}")


if __name__ == "__main__":
    main()

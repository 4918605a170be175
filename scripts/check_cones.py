#!/usr/bin/env python3
"""Check that the copies of triplicated registers share no next-state logic in a synthesized netlist.

The next-state cone of a copy is the logic in the fan-in of its d input, up to
registers, RAMs, kept modules and ports. Logic that two copies share is a
fault when it reads the state of the checked registers, through their copies
or a vote of them. Shared logic that reads only the inputs (datapath results,
the drain head, the readout's handshake) is input decoding, which synthesis
merges because it is the same for every copy, and is counted apart.
"""

import argparse
import json
import sys
from collections import defaultdict

# cells whose outputs are logic of the module itself; every other cell's output ends a cone
LOGIC = ("LUT4", "CCU2C", "PFUMX", "L6MUX21")


class CheckError(Exception):
    pass


def top_module(netlist):
    modules = netlist.get("modules", {})
    tops = [n for n, m in modules.items() if str(m.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        raise CheckError(f"expected one top module, found {tops}")
    return modules[tops[0]]


def drivers(module):
    """net bit -> cell that drives it, for the module's logic cells"""
    driven = {}
    for name, cell in module["cells"].items():
        if cell["type"] not in LOGIC:
            continue
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driven[bit] = name
    return driven


def cone(module, driven, bits):
    """logic cells in the fan-in of the given net bits, up to registers, RAMs, kept modules and ports"""
    seen = set()
    work = [b for b in bits if isinstance(b, int)]
    while work:
        bit = work.pop()
        name = driven.get(bit)
        if name is None or name in seen:
            continue
        seen.add(name)
        cell = module["cells"][name]
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                work.extend(b for b in cell["connections"][port] if isinstance(b, int))
    return seen


def copies(module, register):
    """d inputs of g_copy[0..2] of one tmr_reg instance"""
    found = {}
    for name, cell in module["cells"].items():
        for index in range(3):
            if name == f"{register}.g_copy[{index}].u_cell":
                found[index] = cell["connections"]["d"]
    if sorted(found) != [0, 1, 2]:
        raise CheckError(f"{register}: expected copies 0 to 2, found {sorted(found)}")
    return found


def state_nets(module, registers):
    """outputs of the checked registers' copies, and of every kept module that reads them"""
    names = {f"{r}.g_copy[{i}].u_cell" for r in registers for i in range(3)}
    nets = set()
    for name in names:
        cell = module["cells"].get(name)
        if cell is None:
            raise CheckError(f"{name} is not in the netlist")
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                nets.update(b for b in cell["connections"][port] if isinstance(b, int))
    for cell in module["cells"].values():
        if cell["type"] in LOGIC or not cell["type"].startswith("tmr_vote"):
            continue
        inputs = {b for p, d in cell["port_directions"].items() if d == "input"
                  for b in cell["connections"][p] if isinstance(b, int)}
        if inputs & nets:
            nets.update(b for p, d in cell["port_directions"].items() if d == "output"
                        for b in cell["connections"][p] if isinstance(b, int))
    return nets


def reads_state(module, cell_names, state):
    for name in cell_names:
        cell = module["cells"][name]
        for port, direction in cell["port_directions"].items():
            if direction == "input" and any(b in state for b in cell["connections"][port] if isinstance(b, int)):
                return True
    return False


def check(netlist, registers):
    module = top_module(netlist)
    driven = drivers(module)
    state = state_nets(module, registers)
    cones = defaultdict(set)
    lines = []
    for register in registers:
        for index, bits in copies(module, register).items():
            cells = cone(module, driven, bits)
            cones[index] |= cells
            lines.append(f"{register} copy {index}: {len(cells)} logic cells")
    shared = (cones[0] & cones[1]) | (cones[0] & cones[2]) | (cones[1] & cones[2])
    faults = []
    for name in sorted(shared):
        outputs = [b for p, d in module["cells"][name]["port_directions"].items() if d == "output"
                   for b in module["cells"][name]["connections"][p]]
        if reads_state(module, cone(module, driven, outputs), state):
            faults.append(name)
    for index in range(3):
        lines.append(f"all registers, copy {index}: {len(cones[index])} logic cells")
    lines.append(f"shared logic cells reading only inputs: {len(shared) - len(faults)}")
    lines.append(f"shared logic cells reading the state: {len(faults)}")
    return lines, faults


def self_test(netlist, registers):
    """A netlist in which one logic cell of copy 0's cone also drives copy 1 must fail."""
    planted = json.loads(json.dumps(netlist))
    module = top_module(planted)
    driven = drivers(module)
    bits0 = copies(module, registers[0])[0]
    victim = next((b for b in bits0 if isinstance(b, int) and b in driven), None)
    if victim is None:
        raise CheckError("self-test: copy 0 has no logic in its cone to share")
    for name, cell in module["cells"].items():
        if name == f"{registers[0]}.g_copy[1].u_cell":
            cell["connections"]["d"] = [victim] + cell["connections"]["d"][1:]
    _, shared = check(planted, registers)
    if not shared:
        raise CheckError("self-test: a shared cell was not found")
    return f"self-test: a planted shared cell is caught ({len(shared)} shared)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("registers", nargs="+", help="tmr_reg instances, such as u_state")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        netlist = json.load(open(args.netlist))
        if args.self_test:
            print(self_test(netlist, args.registers))
        lines, shared = check(netlist, args.registers)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"check_cones: FAIL, {error}")
        return 1
    for line in lines:
        print(line)
    if shared:
        print("check_cones: FAIL, shared cells such as " + ", ".join(shared[:5]))
        return 1
    print("check_cones: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

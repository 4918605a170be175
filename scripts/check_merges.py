"""Fails when synthesis has merged equal flip-flops of two instances of a placed array.

The plane rows, array rows, SRAM controllers, corner-turn write groups, drain
lanes and lane groups each sit by their own block RAMs, multipliers or pins.
Yosys keeps one of two flip-flops with equal inputs, so a register that every
row computes alike would be wired from one row to all of them, across the die.
The synthesis script keeps these flip-flops apart, and this check reads the
netlist for any flip-flop whose output still reaches another instance of its
own array.
"""
import argparse
import collections
import json
import re
import sys

ARRAYS = [
    r"u_plane\.g_row",
    r"u_array\.g_row",
    r"u_plane\.g_lane",
    r"u_corner\.g_group",
    r"g_sram",
    r"g_lane",
]
# Registers reported by name that are not merges of the kind this check is
# for, each with its reason. The netlist names a parent's register after the
# first instance's port it drives.
KNOWN = {
    "u_corner.g_group[].u_write.wrap":
        "the timebase's wrap register, which the corner turn sends to every write group",
    "u_array.g_row[].u_row.g_rise[].g_first.u_node.lead_in":
        "the broadcast's per-row lead bits, one cell whose equal bits synthesis still joins after mapping",
    "g_sram[].u_sram.readout":
        "the control domain's readout level (record_reading), which crosses into both SRAM controllers' synchronizers",
}
INSTANCE = re.compile(r"^\\?(" + "|".join(ARRAYS) + r")\[(\d+)\]\.")


def instance(name):
    match = INSTANCE.match(name)
    return (match.group(1), int(match.group(2))) if match else None


NAMED = re.compile(r"_TRELLIS_FF_Q(_\d+)?$")
ARTEFACT = re.compile(r"_(LUT4|TRELLIS_FF|CCU2C|PFUMX|L6MUX21|DPRAM|MULT18X18D|DP16KD)_")


def register(name):
    # the register's name inside its instance, without the bit's suffix
    return re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", INSTANCE.sub("", name))


def merges(module):
    # A register is merged when one instance lacks it and another
    # instance's copy feeds that instance's cells.
    readers = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit].append(name)
    held = collections.defaultdict(set)
    flops = []
    for name, cell in module["cells"].items():
        own = instance(name)
        # A flip-flop whose output has no name of its own is named after the
        # logic around it, which says nothing of its instance.
        if cell["type"] == "TRELLIS_FF" and own and NAMED.search(name) and not ARTEFACT.search(register(name)):
            held[own].add(register(name))
            flops.append((name, own))
    found = collections.defaultdict(set)
    for name, own in flops:
        for bit in module["cells"][name]["connections"]["Q"]:
            for reader in readers.get(bit, []):
                other = instance(reader)
                if other and other[0] == own[0] and other[1] != own[1] and register(name) not in held[other]:
                    found[name].add(f"{other[0]}[{other[1]}]")
    return len(flops), found


def self_test():
    # two rows, row 1's register also read by row 0: a merge
    module = {"cells": {
        "u_plane.g_row[0].u_row.meta_TRELLIS_FF_Q": {
            "type": "TRELLIS_FF", "port_directions": {"Q": "output", "DI": "input"},
            "connections": {"Q": [10], "DI": [2]}},
        "u_plane.g_row[1].u_row.meta_TRELLIS_FF_Q": {
            "type": "TRELLIS_FF", "port_directions": {"Q": "output", "DI": "input"},
            "connections": {"Q": [11], "DI": [2]}},
        "u_plane.g_row[0].u_row.use_LUT4_Z": {
            "type": "LUT4", "port_directions": {"A": "input", "Z": "output"},
            "connections": {"A": [10], "Z": [12]}},
        "u_plane.g_row[1].u_row.use_LUT4_Z": {
            "type": "LUT4", "port_directions": {"A": "input", "Z": "output"},
            "connections": {"A": [11], "Z": [13]}},
    }}
    if merges(module)[1]:
        raise SystemExit("check_merges: self-test flagged a netlist without merges")
    module["cells"]["u_plane.g_row[0].u_row.use_LUT4_Z"]["connections"]["A"] = [11]
    del module["cells"]["u_plane.g_row[0].u_row.meta_TRELLIS_FF_Q"]
    if not merges(module)[1]:
        raise SystemExit("check_merges: self-test missed a planted merge")
    print("check_merges: self-test caught a planted merge")


parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?")
parser.add_argument("--self-test", action="store_true")
args = parser.parse_args()
if args.self_test:
    self_test()
if args.netlist is None:
    sys.exit(0 if args.self_test else "check_merges: no netlist given")
design = json.load(open(args.netlist))
tops = [m for m in design["modules"].values() if int(m.get("attributes", {}).get("top", "0"), 2)]
if len(tops) != 1:
    sys.exit("check_merges: the netlist has no single top module")
flops, found = merges(tops[0])
if flops == 0:
    sys.exit("check_merges: no flip-flop of the placed arrays found, the names have changed")
registers = collections.defaultdict(set)
for name in found:
    register = re.sub(r"\[\d+\]", "[]", re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name.lstrip("\\")))
    registers[register] |= found[name]
for register in sorted(registers):
    reached = ", ".join(sorted(registers[register]))
    if register in KNOWN:
        print(f"check_merges: {register} reaches {reached}, known: {KNOWN[register]}")
    else:
        print(f"check_merges: {register} reaches {reached}")
found = {name: found[name] for name in found
         if re.sub(r"\[\d+\]", "[]", re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name.lstrip("\\"))) not in KNOWN}
if found:
    sys.exit(f"check_merges: {len(found)} of {flops} flip-flops of the placed arrays reach another instance")
print(f"check_merges: {flops} flip-flops of the placed arrays, none reaches another instance")

#!/usr/bin/env python3
"""Check that every triplicated register keeps three copies, each computing its own next state from its own vote."""

import argparse
import copy
import json
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

CELL_PREFIX = "tmr_cell$"
VOTE_PREFIX = "tmr_vote$"
CHAIN_PREFIX = "reset_sync_chain$"
COPY = re.compile(r"\.g_copy\[(\d)\]\.u_cell$")
CHAIN_COPY = re.compile(r"\.g_\w+\[(\d)\]\.u_\w*chain$")
FLIP_FLOPS = ("TRELLIS_FF", "$_DFF", "$dff", "$adff")

# primitive cells by how the fan-in walk treats them
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "$_TBUF_", "INV"}
SOURCES = {"TRELLIS_FF": "flip-flop", "DP16KD": "memory", "TRELLIS_DPR16X4": "memory",
           "MULT18X18D": "multiplier", "IDDRX2F": "input", "ODDRX1F": "output", "DELAYF": "input", "TRELLIS_IO": "input",
           "EHXPLLL": "clock", "CLKDIVF": "clock", "ECLKSYNCB": "clock", "DCCA": "clock"}
IGNORED = {"$scopeinfo"}
CONSTANTS = ("0", "1", "x", "z")


class CheckError(Exception):
    pass


def copy_modules(elab_path):
    """tmr_cell modules named by the elaboration (one module per instance)"""
    text = Path(elab_path).read_text()
    names = set()
    for line in text.splitlines():
        name = line.strip().lstrip("\\")
        if name.startswith(CELL_PREFIX):
            names.add(name)
    if not names:
        raise CheckError(f"{elab_path} names no tmr_cell module")
    return names


def elaborated_instances(elab_path):
    """instance path -> module, from the elaboration's module list"""
    found = {}
    for line in Path(elab_path).read_text().splitlines():
        name = line.strip().lstrip("\\")
        if "$" in name and not name.startswith("$"):
            module, path = name.split("$", 1)
            found[path] = module
    if not found:
        raise CheckError(f"{elab_path} names no instance")
    return found


def top_module(netlist):
    modules = netlist.get("modules", {})
    tops = [n for n, m in modules.items() if str(m.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        raise CheckError(f"expected one top module, found {tops}")
    return tops[0]


def instances(netlist):
    """every tmr_cell instance under the top module, by module name"""
    modules = netlist.get("modules", {})
    top = top_module(netlist)
    found = defaultdict(list)

    def walk(name, path, depth):
        if depth > 64:
            raise CheckError(f"hierarchy too deep at {path}")
        for cell_name, cell in modules[name].get("cells", {}).items():
            kind = cell["type"]
            if kind in modules:
                if kind.startswith(CELL_PREFIX):
                    found[kind].append(f"{path}/{cell_name}")
                walk(kind, f"{path}/{cell_name}", depth + 1)

    walk(top, top, 0)
    return found


def flip_flops(module):
    return sum(1 for c in module.get("cells", {}).values() if c["type"].startswith(FLIP_FLOPS))


def check(netlist, expected):
    """the three copies of every register, as the count check"""
    modules = netlist.get("modules", {})
    found = instances(netlist)
    problems = []

    for name in sorted(expected):
        if name not in found:
            problems.append(f"copy missing from the netlist: {name}")
        elif len(found[name]) != 1:
            problems.append(f"copy instantiated {len(found[name])} times: {name}")

    groups = defaultdict(dict)
    for name in sorted(set(expected) | set(found)):
        match = COPY.search(name)
        if not match:
            problems.append(f"tmr_cell outside a tmr_reg copy: {name}")
            continue
        groups[COPY.sub(".g_copy[*].u_cell", name)][int(match.group(1))] = name

    total = 0
    for register, copies in sorted(groups.items()):
        if sorted(copies) != [0, 1, 2]:
            problems.append(f"{register}: copies {sorted(copies)} present, three expected")
            continue
        counts = [flip_flops(modules[copies[i]]) if copies[i] in modules else 0 for i in range(3)]
        if min(counts) == 0 or len(set(counts)) != 1:
            problems.append(f"{register}: flip-flops per copy {counts}")
        total += sum(counts)

    if problems:
        raise CheckError("\n".join(problems))
    return len(groups), total


# flattened netlist

class Design:
    """the netlist flattened into primitive cells on global nets, keeping the
    ports of the triplication construct's instances"""

    def __init__(self, netlist):
        self.modules = netlist.get("modules", {})
        self.top = top_module(netlist)
        self.parent = {}
        self.cells = []         # (path, type, connections, directions)
        self.constructs = []    # (kind, module, path, connections)
        self.next_id = 0
        top = self.modules[self.top]
        self.top_inputs = set()
        bits = {}
        for name, port in top.get("ports", {}).items():
            for bit in port["bits"]:
                if bit not in CONSTANTS:
                    bits.setdefault(bit, self.new_net())
                    if port["direction"] in ("input", "inout"):
                        self.top_inputs.add(bits[bit])
        self.expand(self.top, "", bits, 0)
        self.top_inputs = {self.find(n) for n in self.top_inputs}
        self.resolve()

    def new_net(self):
        self.next_id += 1
        self.parent[self.next_id] = self.next_id
        return self.next_id

    def find(self, net):
        if net in CONSTANTS:
            return net
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b and a not in CONSTANTS and b not in CONSTANTS:
            self.parent[b] = a

    def expand(self, name, path, bits, depth):
        if depth > 64:
            raise CheckError(f"hierarchy too deep at {path}")
        module = self.modules[name]

        def net(bit):
            if bit in CONSTANTS:
                return bit
            if bit not in bits:
                bits[bit] = self.new_net()
            return bits[bit]

        for cell_name, cell in module.get("cells", {}).items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            connections = {port: [net(b) for b in value] for port, value in cell["connections"].items()}
            cell_path = f"{path}{cell_name}"
            child = self.modules.get(kind)
            hierarchical = child is not None and str(child.get("attributes", {}).get("blackbox", "0")).strip("0") == ""
            if not hierarchical:
                self.cells.append((cell_path, kind.split("\\")[-1], connections, cell.get("port_directions", {})))
                continue
            if kind.startswith((CELL_PREFIX, VOTE_PREFIX, CHAIN_PREFIX)):
                self.constructs.append((kind.split("$", 1)[0], kind, cell_path, connections))
            inner = {}
            for port_name, port in child.get("ports", {}).items():
                outer = connections.get(port_name)
                if outer is None or len(outer) != len(port["bits"]):
                    raise CheckError(f"{cell_path}: port {port_name} not connected bit for bit")
                for local, there in zip(port["bits"], outer):
                    if local in CONSTANTS:
                        continue
                    if there in CONSTANTS:
                        inner.setdefault(local, there)
                    elif local in inner and inner[local] not in CONSTANTS:
                        self.union(inner[local], there)
                    else:
                        inner[local] = there
            self.expand(kind, f"{cell_path}.", inner, depth + 1)

    def resolve(self):
        """nets to their roots, and the driver of every net"""
        self.cells = [(path, kind, {p: [self.find(b) for b in bits] for p, bits in conns.items()}, dirs)
                      for path, kind, conns, dirs in self.cells]
        self.constructs = [(kind, module, path, {p: [self.find(b) for b in bits] for p, bits in conns.items()})
                           for kind, module, path, conns in self.constructs]
        self.driver = {}
        for index, (path, kind, conns, dirs) in enumerate(self.cells):
            if kind not in COMBINATIONAL and kind not in SOURCES:
                raise CheckError(f"{path}: cell type {kind} unknown to the fan-in walk")
            for port, bits in conns.items():
                direction = dirs.get(port)
                if direction is None:
                    raise CheckError(f"{path}: port {port} has no direction")
                if direction == "output":
                    for bit in bits:
                        if bit not in CONSTANTS:
                            self.driver.setdefault(bit, []).append(index)


def enclosing(path, known):
    """the innermost elaborated instance strictly above path"""
    while "." in path:
        path = path.rsplit(".", 1)[0]
        if path in known:
            return path
    raise CheckError(f"no elaborated instance holds {path}")


# We walk the combinational fan-in of each copy's d and reset inputs back to
# flip-flops, memories, ports and the outputs of the triplication construct.
# Copy i may read the votes, registers and reset chains of copy i of any block.
# Anything of another copy is a fault, and so is a voter that the packer could
# pair with another copy's flip-flop. A single vote (tmr_vote) of the copy's own
# block is a fault too, because one voter then feeds all three copies. A single
# vote of another block is an input like the datapath, but never in a reset,
# since each copy takes its own reset. A logic cell in the cones of two copies
# is shared next-state logic when its own fan-in reaches a copy or a vote of the
# block. Logic fed only by the datapath, ports, memories and other blocks'
# single votes decodes inputs and may be shared.
#
# A block is the instance that holds the tmr_reg, named by its module. Modules
# known to share next-state logic can be listed. Then only an unlisted failing
# block fails the check, and a listed module that no longer fails fails it too,
# so that the list is kept true.
class Independence:
    """the fan-in walk of every copy and what it finds, by block"""

    def __init__(self, design, elab):
        self.design = design
        self.elab = elab
        self.label = {}         # net -> source of the construct
        self.copies = []        # (register, copy, d bits, reset bits)
        for kind, module, path, conns in design.constructs:
            full = module.split("$", 1)[1]
            if kind == "tmr_cell":
                match = COPY.search(full)
                if not match:
                    raise CheckError(f"tmr_cell outside a tmr_reg copy: {full}")
                register = COPY.sub("", full)
                index = int(match.group(1))
                for bit in conns["v"]:
                    self.label[bit] = ("vote", register, index)
                for bit in conns["q"]:
                    self.label.setdefault(bit, ("register", register, index))
                self.copies.append((register, index, conns["d"], conns["rst"]))
            elif kind == "reset_sync_chain":
                match = CHAIN_COPY.search(full)
                if not match:
                    raise CheckError(f"reset chain without a copy index: {full}")
                for bit in conns["rst_n"]:
                    self.label[bit] = ("reset", full, int(match.group(1)))
            else:
                for bit in conns["y"]:
                    self.label[bit] = ("single", full, None)
        self.block_of = {}
        self.fan_in_cache = {}
        self.vote_owners = {}
        for kind, module, path, conns in design.constructs:
            if kind == "tmr_vote":
                full = module.split("$", 1)[1]
                found = self.fan_in(conns["a"] + conns["b"] + conns["c"])[1]
                owners = {self.block(name) for source, name, index in found if source != "single"}
                self.vote_owners[full] = owners or {self.block(full)}

    def block(self, name):
        if name not in self.block_of:
            self.block_of[name] = enclosing(name, self.elab)
        return self.block_of[name]

    def fan_in(self, start):
        """the logic cells and the sources in the combinational fan-in of nets"""
        cells = set()
        sources = set()
        seen = set()
        stack = [b for b in start if b not in CONSTANTS]
        driver = self.design.driver
        design_cells = self.design.cells
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.label:
                sources.add(self.label[net])
                continue
            drivers = driver.get(net)
            if not drivers:
                if net not in self.design.top_inputs:
                    raise CheckError(f"net {net} in a copy's fan-in has no driver")
                continue
            for index in drivers:
                path, kind, conns, dirs = design_cells[index]
                if kind in SOURCES:
                    continue
                if index in cells:
                    continue
                cells.add(index)
                for port, bits in conns.items():
                    if dirs[port] != "output":
                        stack.extend(b for b in bits if b not in CONSTANTS and b not in seen)
        return cells, sources

    def taint(self, index):
        """sources reached by one logic cell, cached"""
        if index not in self.fan_in_cache:
            path, kind, conns, dirs = self.design.cells[index]
            inputs = [b for p, bits in conns.items() if dirs[p] != "output" for b in bits]
            self.fan_in_cache[index] = self.fan_in(inputs)[1]
        return self.fan_in_cache[index]

    def run(self):
        """per block: registers, copies, logic cells and faults"""
        blocks = {}
        users = defaultdict(lambda: [0, set()])

        def entry(block):
            if block not in blocks:
                blocks[block] = {"module": self.elab[block], "registers": set(), "copies": 0, "cells": set(),
                                 "cross": defaultdict(set), "single": set(), "shared": set()}
            return blocks[block]

        for register, index, d_bits, reset_bits in sorted(self.copies, key=lambda c: (c[0], c[1])):
            block = self.block(register)
            record = entry(block)
            record["registers"].add(register)
            record["copies"] += 1
            local = register[len(block) + 1:]
            for part, bits in (("next state", d_bits), ("reset", reset_bits)):
                cells, sources = self.fan_in(bits)
                record["cells"] |= cells
                for cell in cells:
                    users[cell][0] |= 1 << index
                    users[cell][1].add(block)
                for kind, name, other in sources:
                    if kind in ("vote", "register", "reset") and other != index:
                        what = name[len(block) + 1:] if name.startswith(block + ".") else name
                        record["cross"][f"{local} copy {index} {part}"].add(f"{kind} of {what} copy {other}")
                    elif kind == "single" and (part == "reset" or block in self.vote_owners[name]):
                        what = name[len(block) + 1:] if name.startswith(block + ".") else name
                        record["single"].add(f"{local} copy {index} {part} reads {what}")

        for cell, (mask, owners) in users.items():
            if mask & (mask - 1) == 0:
                continue
            found = self.taint(cell)
            copied = any(kind != "single" for kind, name, other in found)
            voted = set()
            for kind, name, other in found:
                if kind == "single":
                    voted |= self.vote_owners[name]
            for block in owners:
                if copied or block in voted:
                    blocks[block]["shared"].add(cell)
        return blocks


def failures(blocks):
    """failing block -> reasons"""
    found = {}
    for block, record in sorted(blocks.items()):
        reasons = []
        cross = record["cross"]
        if cross:
            first = sorted(cross)[0]
            reasons.append(f"{len(cross)} copy inputs read another copy's state "
                           f"(first: {first} reads {', '.join(sorted(cross[first])[:2])})")
        if record["single"]:
            reasons.append(f"{len(record['single'])} copy inputs read a single vote of the block or a voted reset "
                           f"(first: {sorted(record['single'])[0]})")
        if record["shared"]:
            reasons.append(f"{len(record['shared'])} next-state cells shared between copies")
        if reasons:
            found[block] = reasons
    return found


def summary(blocks, failed):
    lines = ["block                                                        module            regs copies  cells  "
             "cross single shared  result"]
    for block, record in sorted(blocks.items()):
        lines.append(f"{block:60s} {record['module']:17s} {len(record['registers']):4d} {record['copies']:6d} "
                     f"{len(record['cells']):6d} {len(record['cross']):6d} {len(record['single']):6d} "
                     f"{len(record['shared']):6d}  {'FAIL' if block in failed else 'pass'}")
    return "\n".join(lines)


def judge(blocks, known):
    """problems that fail the check, and the known modules seen failing"""
    failed = failures(blocks)
    problems = []
    seen = set()
    for block, reasons in failed.items():
        module = blocks[block]["module"]
        if module in known:
            seen.add(module)
            continue
        for reason in reasons:
            problems.append(f"{module} {block}: {reason}")
    for module in sorted(set(known) - seen):
        problems.append(f"{module} is listed as sharing next-state logic but no block of it does")
    return failed, problems


# planted faults

def drop_copy(netlist):
    """the same netlist with one tmr_cell instance removed"""
    bad = copy.deepcopy(netlist)
    for module in bad["modules"].values():
        for cell_name, cell in module.get("cells", {}).items():
            if cell["type"].startswith(CELL_PREFIX):
                del module["cells"][cell_name]
                return bad, cell["type"]
    raise CheckError("no tmr_cell instance to remove")


def strip_flops(netlist):
    """the same netlist with the flip-flops of one copy removed"""
    bad = copy.deepcopy(netlist)
    for name, module in bad["modules"].items():
        if name.startswith(CELL_PREFIX) and flip_flops(module):
            module["cells"] = {n: c for n, c in module["cells"].items() if not c["type"].startswith(FLIP_FLOPS)}
            return bad, name
    raise CheckError("no tmr_cell module with flip-flops")


def copy_instances(netlist):
    """register -> copy -> (module, tmr_cell instance) in the top module"""
    top = netlist["modules"][top_module(netlist)]
    found = defaultdict(dict)
    for cell_name, cell in top["cells"].items():
        if cell["type"].startswith(CELL_PREFIX):
            full = cell["type"].split("$", 1)[1]
            match = COPY.search(full)
            if match:
                found[COPY.sub("", full)][int(match.group(1))] = cell
    return top, found


def plant(netlist, elab, passing, fault):
    """one rewired d input of a register, in a passing block where there is
    one, as the fault asks: 'cell' feeds copy 1 from the logic that drives
    copy 0, 'voter' feeds copy 1 from copy 0's voter and 'single' feeds copy 2
    from a single vote of the block"""
    bad = copy.deepcopy(netlist)
    modules = bad["modules"]
    top, registers = copy_instances(bad)
    drivers = {}
    for cell_name, cell in top["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = cell
    votes = defaultdict(list)
    for cell_name, cell in top["cells"].items():
        if cell["type"].startswith(VOTE_PREFIX):
            votes[enclosing(cell["type"].split("$", 1)[1], elab)].append(cell)

    def logic(cell):
        kind = cell["type"]
        if kind in COMBINATIONAL:
            return True
        return kind in modules and modules[kind].get("cells") and not kind.startswith(
            (CELL_PREFIX, VOTE_PREFIX, CHAIN_PREFIX))

    order = sorted(registers, key=lambda r: (enclosing(r, elab) not in passing, r))
    for register in order:
        copies = registers[register]
        block = enclosing(register, elab)
        if sorted(copies) != [0, 1, 2]:
            continue
        if fault == "cell":
            for bit, source in enumerate(copies[0]["connections"]["d"]):
                driver = drivers.get(source)
                if driver is not None and logic(driver) and source not in copies[1]["connections"]["d"]:
                    copies[1]["connections"]["d"][bit] = source
                    return bad, block, f"{register} copy 1 bit {bit} from the {driver['type'].split('$')[0]} of copy 0"
        elif fault == "voter":
            copies[1]["connections"]["d"][0] = copies[0]["connections"]["v"][0]
            return bad, block, f"{register} copy 1 bit 0 from the voter of copy 0"
        elif fault == "single" and votes.get(block):
            copies[2]["connections"]["d"][0] = votes[block][0]["connections"]["y"][0]
            return bad, block, f"{register} copy 2 bit 0 from {votes[block][0]['type'].split('$', 1)[1]}"
    raise CheckError(f"no register to plant a '{fault}' fault in")


def signature(record):
    """what a block's faults consist of, to see a planted one among them"""
    found = {("cross", key, value) for key, values in record["cross"].items() for value in values}
    found |= {("single", entry) for entry in record["single"]}
    return found, len(record["shared"])


def independence(netlist, elab):
    return Independence(Design(netlist), elab).run()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", type=Path, help="JSON netlist from synthesis")
    parser.add_argument("--elab", type=Path, required=True, help="module list written after elaboration")
    parser.add_argument("--self-test", action="store_true",
                        help="also require failure on planted faults: a copy dropped, a copy emptied, and a copy "
                             "fed from another copy's next-state cell, from another copy's voter and from a "
                             "single vote of its block")
    parser.add_argument("--known-shared", default="",
                        help="modules known to share next-state logic between copies, separated by spaces")
    parser.add_argument("--summary", action="store_true", help="print a line for every block")
    args = parser.parse_args()

    try:
        start = time.monotonic()
        with open(args.netlist) as f:
            netlist = json.load(f)
        expected = copy_modules(args.elab)
        elab = elaborated_instances(args.elab)
        registers, flops = check(netlist, expected)
        print(f"check_tmr: {registers} triplicated registers, {3 * registers} copies, {flops} flip-flops, all present")

        known = set(args.known_shared.split())
        blocks = independence(netlist, elab)
        failed, problems = judge(blocks, known)
        if args.summary:
            print(summary(blocks, failed))
        for block, reasons in failed.items():
            listed = " (listed)" if blocks[block]["module"] in known else ""
            print(f"check_tmr: {blocks[block]['module']} {block} shares state between copies{listed}")
            for reason in reasons:
                print(f"check_tmr:   {reason}")
        modules = sorted({blocks[b]["module"] for b in failed})
        print(f"check_tmr: {len(blocks)} blocks walked in {time.monotonic() - start:.0f} s, "
              f"{len(failed)} share state between copies, modules: {' '.join(modules) or 'none'}")

        if args.self_test:
            for mutate in (drop_copy, strip_flops):
                bad, victim = mutate(netlist)
                try:
                    check(bad, expected)
                except CheckError as err:
                    print(f"check_tmr: {mutate.__name__} on {victim} caught: {str(err).splitlines()[0]}")
                    continue
                raise CheckError(f"{mutate.__name__} on {victim} was not caught")
            passing = set(blocks) - set(failed)
            for fault in ("cell", "voter", "single"):
                bad, block, victim = plant(netlist, elab, passing, fault)
                bad_blocks = independence(bad, elab)
                before, before_shared = signature(blocks[block])
                after, after_shared = signature(bad_blocks[block])
                if after <= before and after_shared <= before_shared:
                    raise CheckError(f"shared {fault} fault on {victim} was not caught")
                print(f"check_tmr: shared {fault} fault on {victim} caught: {bad_blocks[block]['module']} {block}: "
                      f"{'; '.join(failures(bad_blocks)[block])}")
        if problems:
            raise CheckError("\n".join(problems))
        print(f"check_tmr: passed in {time.monotonic() - start:.0f} s")
    except (OSError, ValueError, KeyError, CheckError) as err:
        sys.exit(f"check_tmr: FAIL\n{err}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Fault sites of the elaborated design, from Verilator's JSON tree: a site table and the harness's flip task."""
import argparse
import json
import pathlib
import re
import sys
from collections import OrderedDict

# RAM word classes: (module, array) and what protects them
RAMS = {
    ("lane_store", "memory"): "lane FIFO, SEC-DED (72,64)",
    ("corner_bank", "memory"): "corner-turn bank, SEC-DED (72,64)",
    ("corner_slots", "memory"): "corner-turn slot table",
    ("plane_row", "memory"): "short-integration plane, SEC-DED (72,64)",
    ("array_cell", "store"): "cell sum store",
    ("async_fifo", "ram"): "clock-crossing FIFO, SEC-DED (72,64)",
    ("sram_ctrl", "count_ram"): "SRAM controller count RAM",
    ("sram_table", "memory"): "channel table, one of three copies",
}
# Datapath registers for the second campaign: every variable written in an
# always_ff outside the triplication construct and the RAMs. The device models
# and the harness's own sampler are not the design.
NOT_DESIGN = {"CLKDIVF", "DELAYF", "ECLKSYNCB", "EHXPLLL", "IDDRX2F", "MULT18X18D", "mult18x18d_stage", "ODDRX1F",
              "lane_sampler"}
# The plane's event outputs, which its parent joins into packed vectors.
# Verilator refuses a nonblocking write to them beside the blocking one of the
# port, so their upset stays blocking.
BLOCKING = {("plane_row", "corrected"), ("plane_row", "uncorrectable"), ("plane", "corrected"),
            ("plane", "uncorrectable")}
# the testbench's SRAM models, words up to the last address of the memory map
SRAM_WORDS = 69636
DESIGN = "u_tb.u_dut"


def dtypes_of(tree):
    table = {}
    stack = [tree]
    while stack:
        node = stack.pop()
        if isinstance(node, dict):
            if node.get("type", "").endswith("DTYPE") and "addr" in node:
                table[node["addr"]] = node
            stack.extend(value for value in node.values() if isinstance(value, (list, dict)))
        elif isinstance(node, list):
            stack.extend(node)
    return table


def width(table, address):
    node = table.get(address)
    if node is None:
        raise ValueError(f"unknown data type {address}")
    kind = node["type"]
    if kind == "BASICDTYPE":
        found = re.fullmatch(r"(\d+):(\d+)", node.get("range") or "0:0")
        return abs(int(found.group(1)) - int(found.group(2))) + 1
    if kind in ("REFDTYPE", "MEMBERDTYPE", "ENUMDTYPE"):
        return width(table, node.get("refDTypep") or node.get("subDTypep") or node["dtypep"])
    if kind in ("STRUCTDTYPE", "PACKARRAYDTYPE"):
        if kind == "STRUCTDTYPE":
            return sum(width(table, member["addr"]) for member in node.get("membersp", []))
        found = re.fullmatch(r"\[(\d+):(\d+)\]", node.get("declRange", ""))
        return (abs(int(found.group(1)) - int(found.group(2))) + 1) * width(table, node["refDTypep"])
    raise ValueError(f"no width for a {kind}")


def depth(node):
    found = re.fullmatch(r"\[(\d+):(\d+)\]", node.get("declRange", ""))
    return abs(int(found.group(1)) - int(found.group(2))) + 1


def parameter(module, name):
    for statement in module.get("stmtsp", []):
        if statement.get("type") == "VAR" and statement.get("name") == name:
            value = statement["valuep"][0]["name"] if statement.get("valuep") else None
            if value is None:
                break
            found = re.fullmatch(r"\d+'s?h([0-9a-fA-F]+)", value)
            return int(found.group(1), 16)
    raise ValueError(f"{module['name']}: no parameter {name}")


def registers_of(module):
    """Names written by a nonblocking assignment in an always_ff of the module."""
    names = set()

    def written(node):
        if isinstance(node, dict):
            if node.get("type") == "VARREF" and node.get("access") == "WR":
                names.add(node["name"])
            for value in node.values():
                if isinstance(value, (list, dict)):
                    written(value)
        elif isinstance(node, list):
            for value in node:
                written(value)

    def assignments(node):
        if isinstance(node, dict):
            if node.get("type") == "ASSIGNDLY":
                written(node.get("lhsp", []))
                return
            for value in node.values():
                if isinstance(value, (list, dict)):
                    assignments(value)
        elif isinstance(node, list):
            for value in node:
                assignments(value)

    def visit(node):
        if isinstance(node, dict):
            if node.get("type") == "ALWAYS" and node.get("keyword") == "always_ff":
                assignments(node.get("stmtsp", []))
                return
            for value in node.values():
                if isinstance(value, (list, dict)):
                    visit(value)
        elif isinstance(node, list):
            for value in node:
                visit(value)

    visit(module.get("stmtsp", []))
    return names


def sites(tree):
    """(class, name, hierarchical path, variable, words, bits) for every site, and the sites flipped by a blocking
    write."""
    modules = {module["addr"]: module for module in tree["modulesp"]}
    top = next(module for module in tree["modulesp"] if module["name"] == "xcorr_top")
    table = dtypes_of(tree)
    found = []
    registers = {}
    blocking = set()

    def visit(module, path):
        name = module["origName"]
        if name == "tmr_cell":
            found.append(("tmr", "triplicated register copy", path, "q", 1, parameter(module, "W")))
            return
        if name == "reset_sync_chain":
            found.append(("tmr", "reset synchronizer chain copy", path, "stage", 1, parameter(module, "STAGES")))
            return
        if name in NOT_DESIGN:
            return
        if module["addr"] not in registers:
            registers[module["addr"]] = registers_of(module)
        walk(module.get("stmtsp", []), module, path)

    def walk(nodes, module, path):
        for node in nodes:
            kind = node.get("type")
            if kind == "CELL":
                visit(modules[node["modp"]], f"{path}.{node['name']}")
            elif kind in ("GENBLOCK", "BEGIN"):
                inner = path if node.get("implied") or node.get("unnamed") or not node.get("name") \
                    else f"{path}.{node['name']}"
                walk(node.get("itemsp", []) + node.get("stmtsp", []), module, inner)
            elif kind == "VAR":
                key = (module["origName"], node["name"])
                datapath = node["name"] in registers[module["addr"]] and node.get("varType") not in \
                    ("GENVAR", "PARAM", "LPARAM") and node.get("lifetime") != "VAUTOM"
                if key in RAMS or key in BLOCKING:
                    blocking.add(f"{path}.{node['name']}")
                if key in RAMS or datapath:
                    kind_of = table[node["dtypep"]]
                    if kind_of["type"] == "UNPACKARRAYDTYPE":
                        words, bits = depth(kind_of), width(table, kind_of["refDTypep"])
                    else:
                        words, bits = 1, width(table, node["dtypep"])
                    found.append(("ram", RAMS[key], path, node["name"], words, bits) if key in RAMS else
                                 ("datapath", f"{unit_of(path)} register", path, node["name"], words, bits))

    visit(top, DESIGN)
    for number in range(2):
        found.append(("ram", f"external SRAM {number}, SEC-DED", f"u_tb.u_sram{number}", "memory", SRAM_WORDS, 36))
        blocking.add(f"u_tb.u_sram{number}.memory")
    return found, blocking


def unit_of(path):
    """First instance below the design, without its generate index."""
    parts = path[len(DESIGN) + 1:].split(".")
    if path == DESIGN:
        return "top"
    return re.sub(r"\[\d+\]$", "", parts[0]) if parts[0].startswith("u_") or len(parts) == 1 else \
        re.sub(r"\[\d+\]$", "", parts[0]) + "." + parts[1]


def summary(found):
    classes = OrderedDict()
    for kind, name, _, _, words, bits in found:
        entry = classes.setdefault((kind, name), [0, 0, set()])
        entry[0] += 1
        entry[1] += words * bits
        entry[2].add((words, bits))
    return classes


def target_of(where, variable, words, bits, word="word", position="position"):
    return f"{where}.{variable}" + (f"[{word}]" if words > 1 else "") + (f"[{position}]" if bits > 1 else "")


def write_task(found, blocking, path, keep=None):
    lines = ["// Generated by tests/fault/sites.py from the elaborated design, not edited by hand",
             f"localparam int SITES = {len(found)};", ""]
    lines.append("function automatic void site_shape(input int site, output int words, output int bits, "
                 "output string name);")
    lines.append("  case (site)")
    for index, (kind, _, where, variable, words, bits) in enumerate(found):
        if keep is not None and f"{where}.{variable}" not in keep:
            continue
        lines.append(f'    {index}: begin words = {words}; bits = {bits}; name = "{kind} {where}.{variable}"; end')
    lines.append('    default: begin words = 0; bits = 0; name = ""; end')
    lines += ["  endcase", "endfunction", ""]
    lines.append("function automatic int site_repaired(input int site);")
    lines.append("  case (site)")
    for index, (kind, name, where, variable, _, _) in enumerate(found):
        if keep is not None and f"{where}.{variable}" not in keep:
            continue
        if kind == "tmr" and variable == "q":
            lines.append(f"    {index}: return {where}.q === {where}.v;")
        elif kind == "tmr":
            lines.append(f"    {index}: return &{where}.{variable};")
    lines.append("    default: return -1;")
    lines += ["  endcase", "endfunction", ""]
    lines.append("function automatic logic site_bit(input int site, input int word, input int position);")
    lines.append("  case (site)")
    for index, (_, _, where, variable, words, bits) in enumerate(found):
        if keep is not None and f"{where}.{variable}" not in keep:
            continue
        lines.append(f"    {index}: return {target_of(where, variable, words, bits)};")
    lines.append("    default: return 1'bx;")
    lines += ["  endcase", "endfunction", ""]
    # A register upset is a nonblocking write from a process of its own, as
    # from the design's always_ff. The blocking write of the plan's process
    # made the harness four times slower than one without upsets, and this one
    # costs nothing measurable. RAMs keep the blocking write, since the SRAM
    # models write their arrays with blocking assignments.
    lines += ["int flip_number;", "int flip_word;", "int flip_position;", "int flip_count = 0;", ""]
    lines.append("always @(flip_count)")
    lines.append("  if (flip_count > 0) case (flip_number)")
    for index, (kind, _, where, variable, words, bits) in enumerate(found):
        if keep is not None and f"{where}.{variable}" not in keep:
            continue
        target = target_of(where, variable, words, bits, "flip_word", "flip_position")
        lines.append(f"    {index}: {target} {'=' if f'{where}.{variable}' in blocking else '<='} !{target};")
    lines.append('    default: $fatal(1, "no fault site %0d", flip_number);')
    lines += ["  endcase", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="Verilator --json-only tree of xcorr_top")
    parser.add_argument("--task", help="SystemVerilog include to write for the harness")
    parser.add_argument("--list", help="site table to write, one site a line")
    parser.add_argument("--keep", nargs="+", help="plans whose sites alone the flip task reaches")
    args = parser.parse_args(argv)

    try:
        found, blocking = sites(json.loads(pathlib.Path(args.tree).read_text()))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"sites: FAIL, cannot read the design tree: {error}")
        return 1
    if not any(kind == "tmr" for kind, *_ in found) or not any(kind == "ram" for kind, *_ in found):
        print("sites: FAIL, no triplicated register or RAM found")
        return 1
    keep = None
    if args.keep:
        keep = {line.split()[1] for plan in args.keep for line in pathlib.Path(plan).read_text().splitlines()
                if line.strip() and not line.startswith("#")}
    if args.task:
        write_task(found, blocking, args.task, keep)
    if args.list:
        with open(args.list, "w") as handle:
            for index, (kind, name, where, variable, words, bits) in enumerate(found):
                handle.write(f"{index} {kind} {where}.{variable} {words} {bits} {name}\n")
    print(f"{'class':9} {'kind':44} {'sites':>6} {'bits':>10}  shapes")
    totals = {}
    for (kind, name), (count, bits, shapes) in summary(found).items():
        totals[kind] = totals.get(kind, 0) + bits
        shapes = sorted(shapes)
        if len(shapes) > 3:
            shape = f"{len(shapes)} shapes, {shapes[0][1]} to {max(bits for _, bits in shapes)} bits"
        else:
            shape = " ".join(f"{words}x{bits}" for words, bits in shapes)
        print(f"{kind:9} {name:44} {count:6} {bits:10}  {shape}")
    for kind, bits in totals.items():
        print(f"total {kind}: {bits} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())

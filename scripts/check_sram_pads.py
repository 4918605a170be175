#!/usr/bin/env python3
"""Routed pad paths of the SRAM pins against the specification's SRAM budget.

Every output and enable of an SRAM must leave from a register in its pad's I/O
cell, the forwarded clock from the ODDRX1F there, and every data pad must reach
its capture flip-flop within the budget's pad to capture range. The figures
come from nextpnr's report (--detailed-timing-report) and placed netlist.
"""
import argparse
import copy
import json
import re
import sys

PINS = ["clk", "ce_n", "we_n", "oe_n", "adv_n"] + [f"a[{i}]" for i in range(17)] + [f"dq[{i}]" for i in range(36)]
IO_CELLS = ("SIOLOGIC", "IOLOGIC")


class CheckError(Exception):
    pass


def budget_of(spec_text):
    """Pad to capture range (ns) from the SRAM table of the external timing section."""
    section = re.search(r"\nExternal timing\n-+\n(.*?)\n[^\n]+\n-{3,}\n", spec_text, re.S)
    if section is None:
        raise CheckError("specification: no external timing section")
    sram = re.search(r"\nSRAM\n~+\n(.*?)(\n[^\n]+\n~{3,}\n|$)", section.group(1), re.S)
    if sram is None:
        raise CheckError("specification: no SRAM budget in the external timing section")
    row = re.search(r"^Pad to capture flop\s+([0-9.]+) to ([0-9.]+) ns", sram.group(1), re.M)
    if row is None:
        raise CheckError("specification: SRAM budget has no pad to capture flop row")
    low, high = float(row.group(1)), float(row.group(2))
    if not 0 <= low <= high:
        raise CheckError(f"specification: pad to capture range {low} to {high} ns not understood")
    return low, high


def check(report, placed, spec_text, controllers):
    low, high = budget_of(spec_text)
    if "detailed_net_timings" not in report:
        raise CheckError("report: no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
    routed = {}
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            delay = end["delay"]
            routed[(net["driver"], net["port"], end["cell"], end["port"])] = max(delay) if isinstance(delay, list) else delay

    modules = [m for m in placed["modules"].values() if m.get("cells")]
    if len(modules) != 1:
        raise CheckError(f"placed netlist: {len(modules)} modules with cells, one expected")
    top = modules[0]
    cells = top["cells"]
    port_of_bit = {}
    for name, port in top["ports"].items():
        bits = port["bits"]
        for index, bit in enumerate(bits):
            port_of_bit[bit] = name if len(bits) == 1 else f"{name}[{index}]"
    drivers, users = {}, {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(port, "input")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    drivers[bit] = (name, port)
                else:
                    users.setdefault(bit, []).append((name, port))

    pads = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO" and cell["connections"].get("B"):
            pads[port_of_bit.get(cell["connections"]["B"][0])] = name

    lines, faults = [], []
    captures = []
    for k in controllers:
        for pin in PINS:
            port = f"sram{k}_{pin}"
            pad = pads.get(port)
            if pad is None:
                faults.append(f"{port}: no pad in the placed netlist")
                continue
            connections = cells[pad]["connections"]
            site = cells[pad]["attributes"].get("NEXTPNR_BEL", "?")
            kinds = [("data", "IOLDO", "I")]
            if pin.startswith("dq"):
                kinds.append(("enable", "IOLTO", "T"))
            for kind, io_port, fabric_port in kinds:
                via_io = connections.get(io_port) or []
                via_fabric = connections.get(fabric_port) or []
                if via_io:
                    source = drivers.get(via_io[0])
                    cell = cells[source[0]] if source else None
                    params = cell["parameters"] if cell else {}
                    mode = str(params.get("MODE", ""))
                    if cell is None or cell["type"] not in IO_CELLS:
                        faults.append(f"{port} {kind}: driven through {io_port} by no I/O cell")
                    elif pin == "clk" and "ODDRX1" in mode:
                        lines.append(f"{port} {kind}: ODDRX1F in the I/O cell at {site}, no routed delay")
                    elif pin != "clk" and kind == "data" and str(params.get("OUTREG.OUTREGMODE", "")) == "FF":
                        lines.append(f"{port} {kind}: register in the I/O cell at {site}, no routed delay")
                    elif pin != "clk" and kind == "enable" and str(params.get("TSREG.OUTREGMODE", "")) == "FF":
                        lines.append(f"{port} {kind}: register in the I/O cell at {site}, no routed delay")
                    else:
                        faults.append(f"{port} {kind}: I/O cell at {site} holds no register for it (MODE {mode})")
                elif via_fabric and isinstance(via_fabric[0], str):
                    if pin == "adv_n" and kind == "data":
                        lines.append(f"{port} {kind}: constant {via_fabric[0]}")
                    else:
                        faults.append(f"{port} {kind}: tied to constant {via_fabric[0]}")
                elif via_fabric:
                    source = drivers.get(via_fabric[0])
                    if source is None:
                        faults.append(f"{port} {kind}: undriven")
                        continue
                    if pin == "adv_n" and kind == "data" and source[0].startswith("$PACKER_"):
                        lines.append(f"{port} {kind}: constant from {source[0]}")
                        continue
                    delay = routed.get((source[0], source[1], pad, fabric_port))
                    if delay is None:
                        faults.append(f"{port} {kind}: no routed delay from {source[0]} in the report")
                        continue
                    if pin == "adv_n" and cells[source[0]]["type"] == "TRELLIS_COMB":
                        lines.append(f"{port} {kind}: constant from {source[0]}, {delay:.3f} ns routed")
                        continue
                    faults.append(f"{port} {kind}: driven from a logic tile ({source[0]}), {delay:.3f} ns routed "
                                  f"to the pad, which the forwarded clock does not see")
                else:
                    faults.append(f"{port} {kind}: pad input unconnected")

            if pin.startswith("dq"):
                out_bits = connections.get("O") or []
                if not out_bits:
                    faults.append(f"{port} capture: pad output unconnected")
                    continue
                flops = [(name, p) for name, p in users.get(out_bits[0], []) if cells[name]["type"] == "TRELLIS_FF"]
                if len(flops) != 1:
                    faults.append(f"{port} capture: {len(flops)} flip-flops on the pad output, one expected")
                    continue
                delay = routed.get((pad, "O", flops[0][0], flops[0][1]))
                if delay is None:
                    faults.append(f"{port} capture: no routed delay to {flops[0][0]} in the report")
                    continue
                captures.append(delay)
                where = cells[flops[0][0]]["attributes"].get("NEXTPNR_BEL", "?")
                text = f"{port} capture: {delay:.3f} ns to the flip-flop at {where}"
                if low <= delay <= high:
                    lines.append(text)
                else:
                    faults.append(f"{text}, outside the budget's {low} to {high} ns")
    return lines, faults, captures, (low, high)


def run(report, placed, spec_text, controllers, quiet=False):
    try:
        lines, faults, captures, budget = check(report, placed, spec_text, controllers)
    except (CheckError, KeyError, TypeError, ValueError, IndexError) as error:
        if not quiet:
            print(f"check_sram_pads: FAIL: {error}")
        return False
    if not quiet:
        for line in lines:
            print(f"check_sram_pads: {line}")
        for fault in faults:
            print(f"check_sram_pads: FAIL: {fault}")
        if captures:
            print(f"check_sram_pads: pad to capture {min(captures):.3f} to {max(captures):.3f} ns over "
                  f"{len(captures)} pads, budget {budget[0]} to {budget[1]} ns")
        verdict = "FAIL" if faults else "PASS"
        print(f"check_sram_pads: {verdict}: {len(lines)} paths within the budget, {len(faults)} faults, "
              f"SRAM {', '.join(str(k) for k in controllers)}")
    return not faults


def self_test(report, placed, spec_text, controllers):
    """Each planted fault must fail a copy that passes as given."""
    if not run(report, placed, spec_text, controllers, quiet=True):
        print("check_sram_pads: self-test needs inputs that pass, they do not")
        return False
    top = next(m for m in placed["modules"].values() if m.get("cells"))
    pads = [n for n, c in top["cells"].items() if c["type"] == "TRELLIS_IO" and c["connections"].get("IOLDO")]
    if not pads:
        print("check_sram_pads: self-test found no pad fed from an I/O cell")
        return False

    def no_section(r, p, s):
        del r["detailed_net_timings"]

    def register_in_logic(r, p, s):
        cell = next(m for m in p["modules"].values() if m.get("cells"))["cells"][pads[0]]
        bit = cell["connections"]["IOLDO"][0]
        cell["connections"]["I"] = [bit]
        cell["connections"]["IOLDO"] = []

    def slow_capture(r, p, s):
        for net in r["detailed_net_timings"]:
            if net["port"] == "O":
                net["endpoints"][0]["delay"] = [9.0, 9.0]
                return

    def no_budget_row(r, p, s):
        s[0] = s[0].replace("Pad to capture flop", "Pad to capture")

    plants = [("report section missing", no_section), ("output register in a logic tile", register_in_logic),
              ("capture outside the budget", slow_capture), ("budget row missing", no_budget_row)]
    caught = 0
    for label, plant in plants:
        r, p, s = copy.deepcopy(report), copy.deepcopy(placed), [spec_text]
        plant(r, p, s)
        if run(r, p, s[0], controllers, quiet=True):
            print(f"check_sram_pads: self-test: planted fault not caught: {label}")
        else:
            caught += 1
    print(f"check_sram_pads: self-test caught {caught} of {len(plants)} planted faults")
    return caught == len(plants)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("placed")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--controllers", default="0,1", help="SRAM indices whose pins the design has")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        report = json.load(open(args.report))
        placed = json.load(open(args.placed))
        spec_text = open(args.spec).read()
    except (OSError, ValueError) as error:
        print(f"check_sram_pads: FAIL: {error}")
        return 1
    controllers = [int(k) for k in args.controllers.split(",")]
    if args.self_test and not self_test(report, placed, spec_text, controllers):
        run(report, placed, spec_text, controllers)
        return 1
    return 0 if run(report, placed, spec_text, controllers) else 1


if __name__ == "__main__":
    sys.exit(main())

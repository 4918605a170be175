#!/usr/bin/env python3
"""Checks that the SRAM controllers' held count store is listed where the crossing check, the fault campaign and the
specification's scrubbing table look for it."""
import argparse
import importlib.util
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SPEC = ROOT / "doc" / "specification.rst"


def load(path, name):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# Names as the synthesized netlist of the held count store gives them. The
# readout level leaves the framer's voted state and lands in each controller's
# synchronizer, and the store is written on clk_sram and read on clk_ctrl.
def held_crossings(crossings):
    found = []
    for k in range(2):
        found.append(crossings.Crossing("clk_ctrl", "clk_sram", f"g_sram[{k}].u_sram.u_readout_sync.meta_TRELLIS_FF_Q",
                                        ["u_framer.u_state.g_copy[0].u_cell.q_TRELLIS_FF_Q"], 2.0, True))
        found.append(crossings.Crossing("clk_sram", "clk_ctrl", f"g_sram[{k}].u_sram.u_held.store", [], 6.0, True,
                                        memory=True))
    return found


def check_crossings():
    crossings = load(ROOT / "scripts" / "check_crossings.py", "check_crossings")
    table, periods = crossings.read_table(SPEC)
    problems = crossings.assign(held_crossings(crossings), table, periods, lambda clock: crossings.CLOCKS[clock])

    # every register a rule names inside the SRAM controller is still there
    source = (ROOT / "rtl" / "sram" / "sram_ctrl.sv").read_text()
    for rows, lands, leaves in crossings.RULES:
        for pattern in (lands, leaves):
            found = re.fullmatch(r"g_sram\[\*\]\.u_sram\.([A-Za-z0-9_]+)\*", pattern or "")
            if found and not re.search(rf"\b{found.group(1)}\w*\b", source):
                problems.append(f"rule for '{rows[0]}' names {pattern}, which the controller no longer has")
    return problems


def check_fault_sites():
    sites = load(ROOT / "tests" / "fault" / "sites.py", "sites")
    if ("held_counts", "store") not in sites.RAMS:
        return ["the fault campaign takes held_counts.store for a datapath register, not a RAM word class"]
    return []


def check_scrub_table():
    lines = SPEC.read_text().splitlines()
    start = next((i for i, line in enumerate(lines) if line.strip() == "Memories and scrubbing"), None)
    if start is None:
        return ["specification: no section 'Memories and scrubbing'"]
    borders = [i for i in range(start, min(start + 80, len(lines))) if re.fullmatch(r"=+( +=+)+", lines[i].strip())]
    if len(borders) < 3:
        return ["specification: no scrubbing table"]
    width = len(lines[borders[0]].split(" ")[0])
    # a memory's name may run over two lines of the first column
    names = [line[:width].strip() for line in lines[borders[1] + 1:borders[2]]]
    memories = [name for name in names if name] + [f"{a} {b}" for a, b in zip(names, names[1:]) if a and b]
    if not any(re.search(r"held count", memory, re.I) and re.search(r"SRAM|controller", memory) for memory in memories):
        return ["specification: the scrubbing table has no row for the SRAM controllers' held count store "
                f"(names in its first column: {'; '.join(name for name in names if name)})"]
    return []


CHECKS = {"crossings": check_crossings, "fault_sites": check_fault_sites, "scrub_table": check_scrub_table}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=sorted(CHECKS))
    args = parser.parse_args()
    try:
        problems = CHECKS[args.check]()
    except Exception as error:  # a check that cannot run fails
        problems = [f"check could not run: {type(error).__name__}: {error}"]
    for problem in problems:
        print(f"FAIL held_review_{args.check}: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS held_review_{args.check}")


if __name__ == "__main__":
    main()

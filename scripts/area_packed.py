#!/usr/bin/env python3
"""Cells of a packed or placed nextpnr netlist by module instance."""

import argparse
import collections
import json
import re
import sys

COLUMNS = ("lut", "carry", "dpram", "ramw_comb", "comb", "ff", "ramw", "ebr", "mult", "iol", "other")
HEADINGS = {"lut": "LUT", "carry": "carry", "dpram": "DPRAM", "ramw_comb": "RAMW slot", "comb": "COMB",
            "ff": "FF", "ramw": "RAMW", "ebr": "DP16KD", "mult": "MULT", "iol": "IOL", "other": "other"}

# TRELLIS_COMB by the packer's MODE, which it leaves out for a plain LUT
COMB_MODES = {None: "lut", "CCU2": "carry", "DPRAM": "dpram", "RAMW_BLOCK": "ramw_comb"}
KINDS = {"TRELLIS_FF": "ff", "TRELLIS_RAMW": "ramw", "DP16KD": "ebr", "MULT18X18D": "mult",
         "IOLOGIC": "iol", "SIOLOGIC": "iol"}
OTHER_TYPES = {"TRELLIS_IO", "DCCA", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF"}

# bel of a placement map against the cell type it may hold
BEL_TYPES = ((re.compile(r"/SLICE[ABCD]\.K[01]$"), "TRELLIS_COMB"),
             (re.compile(r"/SLICE[ABCD]\.FF[01]$"), "TRELLIS_FF"),
             (re.compile(r"/SLICEC\.RAMW$"), "TRELLIS_RAMW"),
             (re.compile(r"/EBR\d*$"), "DP16KD"),
             (re.compile(r"/MULT18_\d+$"), "MULT18X18D"))

# the constant drivers and global buffers nextpnr adds, and the buffers of
# scripts/reset_globals.py
ADDED_CELLS = re.compile(r"^(\$PACKER_(GND|VCC)|\$gbuf\$.+|reset_global_\d+)$")
CONSTANT_NETS = {"$PACKER_GND_NET", "$PACKER_VCC_NET"}
ADDED = "(nextpnr and flow)"
TOP = "(top)"

# generate blocks, and the unnamed blocks that Slang numbers
GENERATE = re.compile(r"^(g_\w+(\[\d+\])*|\$\d+)$")
LEAF = re.compile(r"^[A-Za-z_]\w*(\[\d+\])*(\.\d+)*([_$\[][^.]*)?$")
LEADING = re.compile(r"^[A-Za-z_]\w*")

# Level-1 instances of each unit of the requirements' estimate table. The
# sequencer has no estimate of its own.
UNITS = (
    ("Lane receivers, alignment, deskew", (r"g_lane\[\*\]\.u_group",)),
    ("Corner turn", (r"u_corner",)),
    ("Cross-multiply cells", (r"u_array",)),
    ("Short-integration planes, drain", (r"u_plane",)),
    ("Dump sequencer", (r"u_sequencer",)),
    ("SRAM accumulator controllers", (r"g_sram\[\*\]\.u_sram",)),
    ("Dump framer and link", (r"u_framer", r"u_link")),
    ("Control, register port, clocks", (r"u_regs", r"u_clocks", r"u_enable_[lr]", r"u_core_settings", r"u_scrub0",
                                        r"u_locked_core", r"u_locked_ctrl", r"u_lane_flagged", r"u_timebase_state",
                                        r"u_timebase_snapshot", r"u_sram_abort", re.escape(TOP),
                                        re.escape(ADDED))),
    ("Scrubbers, error log, event counters", (r"u_error_log", r"\w+_(corrected|uncorrectable)",
                                              r"g_sram_count\[\*\]\.u_(corrected|uncorrectable)",
                                              r"u_framer_mismatch", r"u_add_(mismatch|failed)", r"u_loss_count",
                                              r"g_reject_count\[\*\]\.u_reject")),
)


class AttributionError(Exception):
    pass


def read_instances(path):
    """instance paths of the listing 'ls' writes after elaboration with --keep-hierarchy"""
    lines = [line.strip() for line in open(path) if line.strip()]
    header = re.match(r"^(\d+) modules:$", lines[0]) if lines else None
    if not header:
        raise AttributionError(f"{path}: no module count on the first line")
    entries = lines[1:]
    if len(entries) != int(header[1]):
        raise AttributionError(f"{path}: {len(entries)} modules listed, {header[1]} announced")
    top = None
    instances = set()
    for entry in entries:
        if "$" not in entry:
            if top is not None:
                raise AttributionError(f"{path}: two top modules, {top} and {entry}")
            top = entry
            continue
        instances.add(entry.partition("$")[2])
    if top is None:
        raise AttributionError(f"{path}: no top module")
    prefix = top + "."
    result = set()
    for path_name in instances:
        if not path_name.startswith(prefix):
            raise AttributionError(f"{path}: instance {path_name} not under {top}")
        result.add(path_name[len(prefix):])
    return result


def split_name(name):
    """dot-separated components, dots inside brackets kept"""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            parts.append(name[start:index])
            start = index + 1
    parts.append(name[start:])
    return parts


class Hierarchy:
    def __init__(self, instances, top_names):
        self.instances = instances
        self.top_names = top_names
        self.top_scopes = {".".join(split_name(name)[:-1]) for name in top_names if "." in name}

    def attribute(self, name):
        """instance path of a packed cell or net name, TOP for the top module's own"""
        parts = split_name(name)
        cut = 0
        for index in range(len(parts) - 1, 0, -1):
            if ".".join(parts[:index]) in self.instances:
                cut = index
                break
        rest = parts[cut:]
        leaf_at = 0
        while leaf_at < len(rest) - 1 and GENERATE.match(rest[leaf_at]):
            leaf_at += 1
        leaf = ".".join(rest[leaf_at:])
        for part in rest[:leaf_at] + rest[leaf_at:-1]:
            if part.startswith("u_"):
                raise AttributionError(f"cell {name}: instance {part} is not in the elaboration")
        if not LEAF.match(leaf):
            raise AttributionError(f"cell {name}: cannot parse '{leaf}' after the instance path")
        if cut:
            return ".".join(parts[:cut])
        # a primitive's own instance name, such as an I/O pad of a generate loop
        if leaf.startswith("u_"):
            return TOP
        scope = ".".join(rest[:leaf_at])
        if scope:
            if scope not in self.top_scopes:
                raise AttributionError(f"cell {name}: no net of the top module lies in {scope}")
        else:
            signal = LEADING.match(leaf)[0]
            stems = [signal[:index] for index, char in enumerate(signal) if char == "_"] + [signal]
            if not any(stem in self.top_names for stem in stems):
                raise AttributionError(f"cell {name}: no instance or net of the top module named so")
        return TOP

    def levels(self, path):
        """prefixes of an instance path that end at an instance"""
        if path in (TOP, ADDED):
            return [path]
        parts = split_name(path)
        return [".".join(parts[:index]) for index in range(1, len(parts) + 1)
                if ".".join(parts[:index]) in self.instances]


def cell_kind(name, cell):
    kind = cell["type"]
    if kind == "TRELLIS_COMB":
        mode = cell.get("parameters", {}).get("MODE")
        if mode not in COMB_MODES:
            raise AttributionError(f"cell {name}: TRELLIS_COMB of unknown mode {mode}")
        return COMB_MODES[mode]
    if kind in KINDS:
        return KINDS[kind]
    if kind in OTHER_TYPES:
        return "other"
    raise AttributionError(f"cell {name}: unknown cell type {kind}")


def attribute_netlist(cells, netnames, instances, only=None):
    """Owner and kind of every cell, and how many owners came from tracing
    (and of those, how many had neighbours in more than one instance)"""
    top_names = {re.sub(r"(\[\d+\])+$", "", name) for name in netnames if not name.startswith("$")}
    hierarchy = Hierarchy(instances, top_names)
    constant_bits = {bit for name in CONSTANT_NETS if name in netnames for bit in netnames[name]["bits"]}

    owners, kinds, hidden = {}, {}, []
    for name, cell in cells.items():
        if only is not None and name not in only:
            continue
        kinds[name] = cell_kind(name, cell)
        if ADDED_CELLS.match(name):
            owners[name] = ADDED
        elif name.startswith("$"):
            hidden.append(name)
        else:
            owners[name] = hierarchy.attribute(name)

    traced = split = 0
    if hidden:
        bit_cells = collections.defaultdict(list)
        for name, cell in cells.items():
            for bits in cell.get("connections", {}).values():
                for bit in bits:
                    if isinstance(bit, int) and bit not in constant_bits:
                        bit_cells[bit].append(name)
        for name in hidden:
            seen, frontier, found = {name}, [name], collections.Counter()
            while frontier and not found:
                reached = []
                for current in frontier:
                    for bits in cells[current].get("connections", {}).values():
                        for bit in bits:
                            for neighbour in bit_cells.get(bit, ()):
                                if neighbour not in seen:
                                    seen.add(neighbour)
                                    reached.append(neighbour)
                for neighbour in reached:
                    if not neighbour.startswith("$") and not ADDED_CELLS.match(neighbour):
                        found[hierarchy.attribute(neighbour)] += 1
                frontier = [neighbour for neighbour in reached if neighbour.startswith("$")
                            and not ADDED_CELLS.match(neighbour)]
            if not found:
                raise AttributionError(f"cell {name}: generated name and no named cell connected to it")
            owners[name] = found.most_common(1)[0][0]
            traced += 1
            split += len(found) > 1
    return hierarchy, owners, kinds, (traced, split)


def group_key(hierarchy, owner, depth, roll):
    levels = hierarchy.levels(owner)
    key = levels[min(depth, len(levels)) - 1]
    return re.sub(r"\[\d+\]", "[*]", key) if roll else key


def tabulate(hierarchy, owners, kinds, depth, roll):
    rows = collections.defaultdict(collections.Counter)
    members = collections.defaultdict(set)
    for name, owner in owners.items():
        key = group_key(hierarchy, owner, depth, roll)
        kind = kinds[name]
        rows[key][kind] += 1
        if kind in ("lut", "carry", "dpram", "ramw_comb"):
            rows[key]["comb"] += 1
        levels = hierarchy.levels(owner)
        members[key].add(levels[min(depth, len(levels)) - 1])
    return rows, {key: len(value) for key, value in members.items()}


def units_table(hierarchy, owners, kinds):
    rows, _ = tabulate(hierarchy, owners, kinds, 1, True)
    totals = collections.OrderedDict((unit, collections.Counter()) for unit, _ in UNITS)
    for key, counts in rows.items():
        matched = [unit for unit, patterns in UNITS if any(re.fullmatch(pattern, key) for pattern in patterns)]
        if len(matched) != 1:
            raise AttributionError(f"instance {key} belongs to {len(matched)} units")
        totals[matched[0]].update(counts)
    return totals


def format_rows(rows, instances, markdown, sort, limit):
    keys = list(rows) if sort is None else sorted(rows)
    if sort not in (None, "name"):
        keys.sort(key=lambda key: -rows[key][sort])
    if limit:
        keys = keys[:limit]
    width = max([len(key) for key in keys] + [8])
    total = collections.Counter()
    for counts in rows.values():
        total.update(counts)
    lines = []
    if markdown:
        lines.append("| Instance | n | " + " | ".join(HEADINGS[column] for column in COLUMNS) + " |")
        lines.append("|---|" + "---|" * (len(COLUMNS) + 1))
        for key in keys:
            count = instances.get(key, "") if instances else ""
            lines.append(f"| `{key}` | {count} | " + " | ".join(f"{rows[key][column]:,}" for column in COLUMNS) + " |")
        lines.append("| Total | | " + " | ".join(f"{total[column]:,}" for column in COLUMNS) + " |")
    else:
        lines.append(f"{'Instance':<{width}} {'n':>4} " + " ".join(f"{HEADINGS[column]:>9}" for column in COLUMNS))
        for key in keys:
            count = instances.get(key, "") if instances else ""
            lines.append(f"{key:<{width}} {count:>4} " + " ".join(f"{rows[key][column]:>9}" for column in COLUMNS))
        lines.append(f"{'Total':<{width}} {'':>4} " + " ".join(f"{total[column]:>9}" for column in COLUMNS))
    return "\n".join(lines)


def load(netlist_path, packed_path):
    """cells and net names of a nextpnr netlist, or of a placement map with its packed netlist"""
    data = json.load(open(netlist_path))
    if "modules" in data:
        modules = data["modules"]
        if len(modules) != 1:
            raise AttributionError(f"{netlist_path}: {len(modules)} modules, a flattened netlist has one")
        module = next(iter(modules.values()))
        return module["cells"], module.get("netnames", {}), None
    if packed_path is None:
        raise AttributionError(f"{netlist_path} is a placement map, and --packed is needed for its cells")
    cells, netnames, _ = load(packed_path, None)
    for name, bel in data.items():
        if name not in cells:
            raise AttributionError(f"placed cell {name} is not in {packed_path}")
        expected = [kind for pattern, kind in BEL_TYPES if pattern.search(bel)]
        if expected != [cells[name]["type"]]:
            raise AttributionError(f"placed cell {name} of type {cells[name]['type']} on bel {bel}")
    return cells, netnames, set(data)


def run(cells, netnames, instances, only, args):
    hierarchy, owners, kinds, (traced, split) = attribute_netlist(cells, netnames, instances, only)
    output = []
    if args.units:
        totals = units_table(hierarchy, owners, kinds)
        output.append(format_rows(totals, None, args.markdown, None if args.sort == "name" else args.sort, 0))
        output.append("")
    rows, counts = tabulate(hierarchy, owners, kinds, args.depth, args.roll)
    output.append(format_rows(rows, counts, args.markdown, args.sort, args.limit))
    kind_total = collections.Counter(kinds.values())
    output.append("")
    output.append(f"area_packed: {len(owners)} cells attributed, {traced} of them through their nets "
                  f"({split} to the instance of most of their neighbours); "
                  f"{kind_total['lut'] + kind_total['carry'] + kind_total['dpram'] + kind_total['ramw_comb']} "
                  f"TRELLIS_COMB, {kind_total['ff']} TRELLIS_FF")
    if only is not None:
        unplaced = collections.Counter(cells[name]["type"] for name in cells if name not in only)
        output.append("area_packed: not in the placement map: "
                      + (", ".join(f"{count} {kind}" for kind, count in sorted(unplaced.items())) or "none"))
    return "\n".join(output)


def self_test():
    """the attribution on a small netlist with one planted fault at a time"""
    instances = {"u_array", "u_array.g_row[0].u_row", "u_array.g_row[1].u_row", "u_framer",
                 "u_framer.u_state.g_copy[0].u_cell"}
    netnames = {"status": {"bits": [9]}, "$PACKER_GND_NET": {"bits": [1]},
                "g_dq[0].pad_out": {"bits": [8]},
                "u_framer.count": {"bits": [5], "attributes": {"hdlname": "u_framer count"}}}

    def comb(mode=None, **connections):
        return {"type": "TRELLIS_COMB", "parameters": {"MODE": mode} if mode else {}, "connections": connections}

    good = {
        "u_array.g_row[0].u_row.sum_LUT4_Z_3": comb(),
        "u_array.g_row[1].u_row.g_half[1].acc_TRELLIS_FF_Q_2": {"type": "TRELLIS_FF"},
        "u_array.g_row[1].u_row.store.0.1$RAMW_SLICE": {"type": "TRELLIS_RAMW"},
        "u_framer.u_state.g_copy[0].u_cell.v_LUT4_Z": comb(),
        "u_framer.count_CCU2C_S0$CCU2_COMB0": comb("CCU2", FCO=[4]),
        "$nextpnr_CCU2C_0$CCU2_COMB1": comb("CCU2", FCI=[4], A=[1]),
        "status_TRELLIS_FF_Q_1": {"type": "TRELLIS_FF"},
        "g_dq[0].u_pad0$IOL": {"type": "IOLOGIC"},
        "$PACKER_GND": comb(F=[1]),
    }
    expected = {"u_array.g_row[0].u_row": 1, "u_array.g_row[1].u_row": 2, "u_framer": 2,
                "u_framer.u_state.g_copy[0].u_cell": 1, TOP: 2, ADDED: 1}
    faults = [
        ("unparsable name", {"u_array.g_row[0].u_row.sum LUT.x!": comb()}),
        ("instance missing from the elaboration", {"u_array.g_row[2].u_row.sum_LUT4_Z": comb()}),
        ("top-level name of no net", {"stray_LUT4_Z": comb()}),
        ("generated name with no named neighbour", {"$nextpnr_CCU2C_1$CCU2_COMB0": comb("CCU2", A=[1])}),
        ("unknown logic cell mode", {"u_framer.count_LUT4_Z": comb("LOGIC")}),
        ("unknown cell type", {"u_framer.count_ALU54B": {"type": "ALU54B"}}),
        ("instance in no unit", {"u_spare.g_x[0].v_LUT4_Z": comb()}),
    ]
    _, owners, _, traced = attribute_netlist(good, netnames, instances)
    found = collections.Counter(owners.values())
    if found != collections.Counter(expected) or traced != (1, 0):
        sys.exit(f"area_packed: self-test FAIL, clean netlist attributed as {dict(found)}")
    caught = 0
    for label, planted in faults:
        cells = dict(good, **planted)
        known = instances | {"u_spare"} if label == "instance in no unit" else instances
        try:
            units_table(*attribute_netlist(cells, netnames, known)[:3])
        except AttributionError as err:
            print(f"area_packed: self-test caught {label}: {err}")
            caught += 1
            continue
        sys.exit(f"area_packed: self-test FAIL, {label} passed")
    print(f"area_packed: self-test caught {caught} of {len(faults)} planted faults")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="nextpnr JSON (--write after packing or placement), "
                        "or a placement map of cell names to bels")
    parser.add_argument("--instances", help="the elaboration's module listing (build/synth/tmr_elab.txt)")
    parser.add_argument("--packed", help="packed netlist that a placement map's cells come from")
    parser.add_argument("--depth", type=int, default=2, help="instance levels to keep")
    parser.add_argument("--roll", action="store_true", help="roll up instances that differ only in their indices")
    parser.add_argument("--units", action="store_true", help="print the units of the requirements' table first")
    parser.add_argument("--sort", choices=("name", "comb", "ff", "lut", "carry", "ebr"), default="name")
    parser.add_argument("--limit", type=int, default=0, help="rows to print, 0 for all")
    parser.add_argument("--markdown", action="store_true")
    parser.add_argument("--self-test", action="store_true", help="check the attribution on planted faults first")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        if args.netlist is None:
            return
    if args.netlist is None or args.instances is None:
        parser.error("a netlist and --instances are needed")
    if args.depth < 1:
        parser.error("--depth must be at least 1")
    try:
        instances = read_instances(args.instances)
        cells, netnames, only = load(args.netlist, args.packed)
        print(run(cells, netnames, instances, only, args))
    except (OSError, ValueError, KeyError, AttributionError) as err:
        sys.exit(f"area_packed: FAIL\n{err}")


if __name__ == "__main__":
    main()

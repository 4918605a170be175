#!/usr/bin/env python3
"""Check every clock-domain crossing of a routed design against the specification's crossing table."""

import argparse
import copy
import json
import re
import sys
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

SPEC = Path(__file__).resolve().parent.parent / "doc" / "specification.rst"

# nextpnr names a clock by its net, and a clock promoted to a global buffer
# gets "$glbnet$" in front (posedge $glbnet$clk_core). Both the prefix and any
# "$" suffix are taken off, and the last part of a hierarchical name is looked
# up here, so u_clocks.clk_core is clk_core too. Anything else must be named on
# the command line with --clock, as out-of-context runs do.
CLOCKS = {
    "clk_lane_l": "lane L",
    "clk_lane_r": "lane R",
    "clk_core": "core",
    "clk_sram": "SRAM",
    "clk_cap0": "clk_cap0/1",
    "clk_cap1": "clk_cap0/1",
    "clk_ctrl": "control",
    "clk_eclk_l": "clk_eclk",
    "clk_eclk_r": "clk_eclk",
    "clk_fwd": "clk_fwd",
}

# Crossings by the register they land in and, where that is not enough, the
# register they leave, each to rows of the crossing table named by their
# signals. Names are those of the top level, and * matches any text. The
# first rule that fits a source wins.
RULES = [
    # lanes
    (["frame store commit counts (8 per side)"], "g_lane[*].u_group.u_store.g_lane[*].u_commit_sync.u_meta.*", None),
    (["locked"], "u_corner.u_timebase.u_lane_sync.u_meta.*", None),
    (["locked"], "u_locked_ctrl.*", None),
    (["CRC, antenna-number and relock counts"], "u_error_log.*", "g_lane[*].u_group.*"),
    (["lane enable"], "u_enable_l.*", None),
    (["lane enable"], "u_enable_r.*", None),

    # drain FIFO of each SRAM controller
    (["drain FIFO write pointers (2)"], "g_sram[*].u_sram.u_drain.u_wr_sync.u_meta.*", None),
    (["drain FIFO read pointers"], "g_sram[*].u_sram.u_drain.u_rd_sync.u_meta.*", None),

    # The readout crosses in registers with toggle handshakes. The synchronizer
    # into the SRAM clock also carries the shadow toggle and is held to the
    # tighter of the two rows.
    (["readout request toggle and address, response acknowledge", "shadow record and write strobe"],
     "g_sram[*].u_sram.u_readout.u_to_sram.u_meta.*", None),
    (["readout response toggle and sum, request acknowledge"],
     "g_sram[*].u_sram.u_readout.u_to_ctrl.u_meta.*", None),
    (["readout request toggle and address, response acknowledge"], "g_sram[*].u_sram.u_readout.request*", None),
    (["readout response toggle and sum, request acknowledge"], "*", "g_sram[*].u_sram.u_readout.resp_*"),

    # SRAM controller to and from the register file and framer
    (["dump_ready toggle"], "*", "g_sram[*].u_sram.u_toggle.*"),
    (["readout running, held count write hold-off"], "g_sram[*].u_sram.u_readout_sync.meta*", None),
    (["shadow record and write strobe"], "g_sram[*].u_sram.*", "u_regs.*"),
    (["restore record, done and pass"], "g_sram[*].u_sram.u_restore.*", None),
    (["restore record, done and pass"], "*", "g_sram[*].u_sram.restore_*"),
    (["SRAM read data"], "*", "g_sram[*].u_sram.captured*"),

    # settings and status
    (["RUN, PASSES, TEST, M, lane enable"], "u_core_settings.*", None),
    (["RUN, SCRUB_OFF"], "u_scrub0.*", None),
    (["timebase number and state, dump number, lane flags"], "u_timebase_state.*", None),
    (["timebase number and state, dump number, lane flags"], "u_lane_flagged.*", None),
    (["timebase number and state, dump number, lane flags"], "u_timebase_snapshot.*", None),
    (["timebase number and state, dump number, lane flags"], "*", "u_timebase_snapshot.held*"),
    (["dump record at each boundary (window starts, M, flags, flagged counts)"], "*", "u_sequencer.*"),
    (["readout running, its count set and quiet"], "u_sequencer.u_reading*.u_meta.*", None),

    # error counts
    (["memory error events"], "u_error_log.*", "u_lane_corrected.*"),
    (["memory error events"], "u_error_log.*", "u_lane_uncorrectable.*"),
    (["memory error events"], "u_error_log.*", "u_corner_corrected.*"),
    (["memory error events"], "u_error_log.*", "u_corner_uncorrectable.*"),
    (["memory error events"], "u_error_log.*", "corner_corrected_late*"),
    (["memory error events"], "u_error_log.*", "corner_uncorrectable_late*"),
    (["memory error events"], "u_error_log.*", "u_plane_corrected.*"),
    (["memory error events"], "u_error_log.*", "u_plane_uncorrectable.*"),
    (["memory error events"], "u_error_log.*", "plane_corrected_late*"),
    (["memory error events"], "u_error_log.*", "plane_uncorrectable_late*"),
    (["memory error events"], "u_error_log.*", "g_sram_count[*].*"),
    (["memory error events"], "u_error_log.*", "u_drain_fifo_corrected.*"),
    (["memory error events"], "u_error_log.*", "u_drain_fifo_uncorrectable.*"),
    (["memory error events"], "u_error_log.*", "u_add_mismatch.*"),
    (["memory error events"], "u_error_log.*", "u_add_failed.*"),
    (["frame reject and drain loss counts"], "u_error_log.*", "g_reject_count[*].*"),
    (["frame reject and drain loss counts"], "u_error_log.*", "u_loss_count.*"),
    (["sram_abort"], "u_sram_abort.*", None),
    (["core reset state for STATUS"], "u_clocks.u_core_held.u_meta.*", None),

    # domain resets
    (["SRAM soft reset request and control domain start"], "u_clocks.u_sram_hold.u_meta.*", None),
    (["SOFT_RESET requests"], "u_clocks.u_rst_*", None),
    (["reset of the other side of a FIFO, store or readout crossing"], "*_chain.*", None),
    (["gearbox reset"], "lane_rx[*]$tr_io$IOL", None),
]

# memories written in one domain and read in another
MEMORIES = [
    (["frame store memory"], "g_lane[*].u_group.u_store.memory"),
    (["drain FIFO storage"], "g_sram[*].u_sram.u_drain.ram"),
    (["held count store"], "g_sram[*].u_sram.u_held.store"),
    (["dump record at each boundary (window starts, M, flags, flagged counts)"], "u_sequencer.counts_record"),
]

# The gearing is inside the IOLOGIC, where nextpnr times no path.
UNTIMED_KINDS = {"primitive"}

REGISTERS = {"TRELLIS_FF": "CLK", "IOLOGIC": "CLK", "SIOLOGIC": "CLK"}
COMBINATIONAL = {
    "TRELLIS_COMB": ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB", "F1"),
    "TRELLIS_RAMW": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"),
}
UNCLOCKED = {"TRELLIS_IO", "EHXPLLL", "DCCA", "DCSC", "ECLKSYNCB", "TRELLIS_ECLKBUF", "CLKDIVF", "DELAYF", "DELAYG", "GSR",
             "VCC", "GND"}
MULTIPLIERS = {"MULT18X18D", "ALU54B"}

EVENT = re.compile(r"^(posedge|negedge) (\S+)$")
ASYNC = "<async>"


class CheckError(Exception):
    pass


def glob(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def clock_name(net):
    return net.removeprefix("$glbnet$").split("$")[0]


# Specification

@dataclass
class Row:
    number: int
    sources: list
    destinations: list
    signals: str
    kind: str
    bound: str


def read_table(path):
    """rows of the crossing table and the domain periods"""
    lines = Path(path).read_text().splitlines() + [""]
    heading = re.compile(r"^([=~^-])\1{2,}$")
    start = next((i for i, line in enumerate(lines[:-1])
                  if line.strip() == "Clock crossings" and heading.match(lines[i + 1])), None)
    if start is None:
        raise CheckError(f"{path}: no section 'Clock crossings'")
    end = next((i for i in range(start + 2, len(lines)) if heading.match(lines[i]) and lines[i - 1].strip()),
               len(lines))
    section = lines[start:end - 1]

    text = " ".join(section)
    periods = {name: float(value) for value, name in
               re.findall(r"([0-9.]+) ns \(([A-Za-z]+)\)", text[text.find("The periods are"):])}
    if len(periods) < 4:
        raise CheckError(f"{path}: periods of the clock crossings section unreadable")

    borders = [i for i, line in enumerate(section) if line.startswith("=") and set(line) <= set("= ")]
    for first in range(len(borders) - 2):
        header = section[borders[first] + 1]
        if header.split()[:3] == ["From", "To", "Signals"]:
            break
    else:
        raise CheckError(f"{path}: no table with From, To and Signals in the clock crossings section")
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", section[borders[first]])]
    if len(spans) != 5:
        raise CheckError(f"{path}: crossing table has {len(spans)} columns, not 5")
    spans[-1] = (spans[-1][0], None)

    rows = []
    for line in section[borders[first + 1] + 1:borders[first + 2]]:
        cells = [line[a:b].strip() if b else line[a:].strip() for a, b in spans]
        if not any(cells):
            continue
        if not cells[0] and rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
        else:
            rows.append(cells)

    table = []
    for number, cells in enumerate(rows, 1):
        source, destination, signals, kind, bound = (cell.replace("``", "") for cell in cells)
        if not re.fullmatch(r"[0-9.]+|source|none", bound):
            raise CheckError(f"{path}: crossing table row {number} ({signals}) has bound '{bound}'")
        table.append(Row(number, [d.strip() for d in source.split(",")], [d.strip() for d in destination.split(",")],
                         signals, kind, bound))
    if not table:
        raise CheckError(f"{path}: crossing table is empty")
    return table, periods


def within(domain, listed):
    """domain named by a From or To cell of the table"""
    return any(item == "every domain" or item == domain or domain.startswith(item + " ") for item in listed)


def bound_of(row, source, periods):
    if row.bound == "none" or row.kind in UNTIMED_KINDS:
        return None
    if row.bound == "source":
        period = periods.get(source.split()[0])
        if period is None:
            raise CheckError(f"row {row.number} ({row.signals}) needs the period of {source}, which has none")
        return period
    return float(row.bound)


# nextpnr report

@dataclass
class Endpoint:
    cell: str
    port: str
    clock: str
    launches: list = field(default_factory=list)
    delays: list = field(default_factory=list)


def read_event(text, where):
    if text == ASYNC:
        return None
    match = EVENT.match(text) if isinstance(text, str) else None
    if not match:
        raise CheckError(f"{where}: clock event '{text}' unreadable")
    return clock_name(match[2])


def read_report(report):
    """endpoints of the detailed net timings, each with its launch clocks and [min, max] arrivals"""
    if not isinstance(report, dict) or "detailed_net_timings" not in report:
        raise CheckError("report has no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
    nets = report["detailed_net_timings"]
    if not isinstance(nets, list) or not nets:
        raise CheckError("detailed_net_timings section is empty")

    endpoints = {}
    for index, net in enumerate(nets):
        where = f"detailed_net_timings[{index}]"
        try:
            name, driver, port = net["net"], net["driver"], net["port"]
            launch = read_event(net["event"], f"{where} ({name})")
            sinks = net["endpoints"]
            if not all(isinstance(value, str) for value in (name, driver, port)) or not isinstance(sinks, list):
                raise TypeError
        except (KeyError, TypeError):
            raise CheckError(f"{where}: net entry unreadable")
        if not sinks:
            raise CheckError(f"{where} ({name}): no endpoints")
        # The delay is the earliest and latest arrival at the pin after the
        # launching edge, clock-to-out, logic and routing included and setup
        # not, and the check takes the latest.
        for number, sink in enumerate(sinks):
            place = f"{where} ({name}) endpoint {number}"
            try:
                cell, cell_port, delay = sink["cell"], sink["port"], sink["delay"]
                if not isinstance(cell, str) or not isinstance(cell_port, str) or not isinstance(delay, list):
                    raise TypeError
                low, high = (float(value) for value in delay)
                capture = read_event(sink["event"], place)
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"{place}: entry unreadable")
            if not 0.0 <= low <= high:
                raise CheckError(f"{place}: delay [{low}, {high}] out of order")
            key = (cell, cell_port, capture)
            endpoint = endpoints.setdefault(key, Endpoint(cell, cell_port, capture))
            endpoint.launches.append(launch)
            endpoint.delays.append(high)
    return list(endpoints.values())


def pair_delays(report):
    """worst path of each pair of clocks from the critical paths"""
    worst = {}
    for path in report.get("critical_paths", []):
        try:
            source, destination = read_event(path["from"], "critical path"), read_event(path["to"], "critical path")
            delay = sum(float(step["delay"]) for step in path["path"])
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"critical path {path.get('from')} -> {path.get('to')} unreadable")
        if source and destination and source != destination:
            worst[(source, destination)] = max(delay, worst.get((source, destination), 0.0))
    return worst


# routed netlist

class Netlist:
    def __init__(self, data):
        modules = data.get("modules", {}) if isinstance(data, dict) else {}
        if len(modules) != 1:
            raise CheckError(f"placed netlist has {len(modules)} modules, expected the flat top only")
        top = next(iter(modules.values()))
        self.cells = top.get("cells", {})
        self.names = {}
        for name, net in top.get("netnames", {}).items():
            for bit in net.get("bits", []):
                if not net.get("hide_name") or bit not in self.names:
                    self.names[bit] = name
        self.driver = {}
        self.users = defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell.get("connections", {}).items():
                direction = cell.get("port_directions", {}).get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    elif direction == "input":
                        self.users[bit].append((name, port))
        self.memo = {}

    def cell(self, name):
        if name not in self.cells:
            raise CheckError(f"cell {name} of the report is not in the placed netlist")
        return self.cells[name]

    def net(self, name, port):
        bits = self.cell(name).get("connections", {}).get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock(self, name, port):
        bit = self.net(name, port)
        return clock_name(self.names.get(bit, f"net {bit}")) if bit is not None else None

    def register_clock(self, name, port):
        """clock of a register output, or None for an unclocked one"""
        cell = self.cell(name)
        kind = cell["type"]
        if kind in REGISTERS:
            return self.clock(name, REGISTERS[kind])
        if kind == "DP16KD":
            # a 36-bit read puts both output halves on port B
            wide = str(cell.get("parameters", {}).get("DATA_WIDTH_A", "")).lstrip("0") in ("100100", "36")
            return self.clock(name, "CLKA" if port.startswith("DOA") and not wide else "CLKB")
        if kind in MULTIPLIERS:
            return self.clock(name, "CLK0")
        return None

    def inputs(self, name, kind):
        """inputs of a cell that reach its outputs without a register"""
        if kind in COMBINATIONAL:
            return COMBINATIONAL[kind]
        if kind in MULTIPLIERS and self.clock(name, "CLK0") is None:
            directions = self.cells[name].get("port_directions", {})
            return tuple(port for port, way in directions.items() if way == "input")
        return ()

    def sources(self, bit):
        """registers that reach a net without a register between, as {cell: clock}"""
        if bit in self.memo:
            return self.memo[bit]
        stack = [(bit, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.memo[current] = {}
                continue
            name, port = driver
            kind = self.cells[name]["type"]
            upstream = [b for p in self.inputs(name, kind) for b in self.cells[name]["connections"].get(p, [])
                        if isinstance(b, int)]
            if expanded:
                found = {}
                for b in upstream:
                    found.update(self.memo.get(b, {}))
                self.memo[current] = found
                active.discard(current)
                continue
            if kind in REGISTERS or kind == "DP16KD" or (kind in MULTIPLIERS and not upstream):
                clock = self.register_clock(name, port)
                self.memo[current] = {name: clock} if clock else {}
                continue
            if kind in UNCLOCKED:
                self.memo[current] = {}
                continue
            if kind not in COMBINATIONAL and kind not in MULTIPLIERS:
                raise CheckError(f"cannot trace through cell {name} of type {kind}")
            if current in active:
                self.memo[current] = {}
                continue
            active.add(current)
            stack.append((current, True))
            stack.extend((b, False) for b in upstream if b not in self.memo)
        return self.memo[bit]

    def sinks(self, bits):
        """register inputs reached from nets without a register between"""
        found = set()
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for name, port in self.users.get(bit, []):
                kind = self.cells[name]["type"]
                if port in self.inputs(name, kind):
                    for out, way in self.cells[name].get("port_directions", {}).items():
                        if way == "output":
                            stack.extend(b for b in self.cells[name]["connections"].get(out, []) if isinstance(b, int))
                else:
                    found.add((name, port))
        return found

    def writes(self, name, side):
        """whether a block RAM port can write"""
        # nextpnr ties an input to zero by leaving it open and inverting it,
        # because an open input of the block reads one.
        cell = self.cells[name]
        tied_low = (not cell.get("connections", {}).get(f"WE{side}")
                    and cell.get("parameters", {}).get(f"WE{side}MUX", "").strip() == "INV")
        return not tied_low

    def memories(self):
        """RAM cells grouped by the memory they were mapped from: {name: (cells, write clocks, read bits)}"""
        groups = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind == "DP16KD":
                clocks = {self.clock(name, f"CLK{side}") for side in "AB" if self.writes(name, side)} - {None}
                outputs = [p for p in cell.get("connections", {}) if p.startswith("DO")]
            elif kind == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM":
                clocks = {self.clock(name, "WCK")} - {None}
                outputs = ["F"]
            else:
                continue
            stem = re.sub(r"(\.\d+)+$", "", name.split("$")[0])
            group = groups.setdefault(stem, (set(), set(), set()))
            group[0].add(name)
            group[1].update(clocks)
            group[2].update(b for p in outputs for b in cell["connections"].get(p, []) if isinstance(b, int))
        return groups


# crossings

@dataclass
class Crossing:
    source: str
    destination: str
    lands: str
    sources: list
    delay: float
    exact: bool
    memory: bool = False
    rows: list = field(default_factory=list)
    bound: float = None


def find_crossings(endpoints, netlist, worst, scope):
    prefix = f"{scope}." if scope else ""
    crossings = []
    by_cell = {}
    for endpoint in endpoints:
        by_cell.setdefault((endpoint.cell, endpoint.port), []).append(endpoint)
        if endpoint.clock is None:
            continue
        known = set(endpoint.launches) - {None}
        if len(endpoint.launches) == 1 and known <= {endpoint.clock}:
            continue
        bit = netlist.net(endpoint.cell, endpoint.port)
        traced = netlist.sources(bit) if bit is not None else {}
        # Every sink of a net sees the same launch clocks, one entry each, and
        # the report gives the clock of the first only. With more than one
        # the clocks come from the netlist and the delay is the smaller of
        # two upper bounds: the largest path into the pin, and the worst path
        # between the two clocks.
        if len(endpoint.launches) == 1:
            launches = known
        else:
            launches = set(traced.values())
            if not known <= launches or len(launches) > len(endpoint.launches):
                raise CheckError(f"{endpoint.cell}.{endpoint.port}: launch clocks {sorted(launches)} of the netlist "
                                 f"do not fit the {len(endpoint.launches)} paths of the report")
        for launch in sorted(launches - {endpoint.clock}):
            if len(endpoint.launches) == 1:
                delay, exact = endpoint.delays[0], True
            else:
                delay = max(endpoint.delays)
                delay, exact = min(delay, worst.get((launch, endpoint.clock), delay)), False
            sources = sorted(prefix + name for name, clock in traced.items() if clock == launch)
            crossings.append(Crossing(launch, endpoint.clock, prefix + endpoint.cell, sources, delay, exact))

    ram_cells = {}
    for stem, (cells, clocks, bits) in netlist.memories().items():
        for name in cells:
            ram_cells[prefix + name] = stem
        reads = defaultdict(list)
        for name, port in netlist.sinks(bits):
            for endpoint in by_cell.get((name, port), []):
                if endpoint.clock is not None:
                    reads[endpoint.clock].extend(endpoint.delays)
        for read, delays in sorted(reads.items()):
            for write in sorted(clocks - {read}):
                crossings.append(Crossing(write, read, prefix + stem, [], max(delays), True, memory=True))

    # a read port clocked as its write port shows up twice, and the memory is kept
    memory_pairs = {(c.source, c.destination, c.lands) for c in crossings if c.memory}
    kept = []
    for crossing in crossings:
        stems = {ram_cells.get(name) for name in crossing.sources}
        if (not crossing.memory and crossing.sources and None not in stems
                and all((crossing.source, crossing.destination, prefix + stem) in memory_pairs for stem in stems)):
            continue
        kept.append(crossing)
    return kept


def assign(crossings, table, periods, domains, rules=RULES, memories=MEMORIES):
    """rows and bound of each crossing; the problems found"""
    problems = []
    signals = {row.signals for row in table}
    for rows, *_ in rules + memories:
        for name in rows:
            if name not in signals:
                raise CheckError(f"mapping names row '{name}', which the crossing table does not have")

    memories = [(rows, glob(name)) for rows, name in memories]
    rules = [(rows, glob(lands), glob(leaves) if leaves else None) for rows, lands, leaves in rules]
    for crossing in crossings:
        source = domains(crossing.source)
        destination = domains(crossing.destination)
        names = []
        if crossing.memory:
            names = next((rows for rows, pattern in memories if pattern.match(crossing.lands)), [])
        else:
            for leaving in crossing.sources or [None]:
                match = next((rows for rows, lands, leaves in rules if lands.match(crossing.lands)
                              and (leaves is None or (leaving is not None and leaves.match(leaving)))), None)
                if match is None:
                    names = []
                    break
                names += [name for name in match if name not in names]
        if not names:
            problems.append(f"unmapped: {source} -> {destination} into {crossing.lands}"
                            + (f" from {crossing.sources[0]}" if crossing.sources else ""))
            continue
        bounds = []
        for name in names:
            row = next((row for row in table if row.signals == name and within(source, row.sources)
                        and within(destination, row.destinations)), None)
            if row is None:
                problems.append(f"{crossing.lands}: {source} -> {destination} is not a crossing of row '{name}'")
                continue
            crossing.rows.append(row)
            bound = bound_of(row, source, periods)
            if bound is not None:
                bounds.append(bound)
        crossing.bound = min(bounds) if bounds else None
        if crossing.bound is not None and crossing.delay > crossing.bound:
            problems.append(f"over bound: {crossing.lands} {crossing.delay:.2f} ns against {crossing.bound:.2f} ns "
                            f"({', '.join(row.signals for row in crossing.rows)})")
    return problems


def completeness(crossings, table, domains):
    """rows of the table with a clocked source that the design never crosses"""
    problems = []
    known = set(CLOCKS.values())
    seen = defaultdict(set)
    for crossing in crossings:
        for row in crossing.rows:
            seen[row.number].add(domains(crossing.source))
    for row in table:
        if row.kind in UNTIMED_KINDS or not all(source in known for source in row.sources):
            continue
        for source in row.sources:
            if source not in seen[row.number]:
                problems.append(f"missing: row {row.number} ({row.signals}) has no crossing from {source}")
    return problems


def check(report, netlist, table, periods, domains, scope, complete, rules=RULES):
    endpoints = read_report(report)
    crossings = find_crossings(endpoints, netlist, pair_delays(report), scope)
    problems = assign(crossings, table, periods, domains, rules)
    if complete:
        problems += completeness(crossings, table, domains)
    return crossings, problems


def listing(crossings, domains):
    lines = [f"{'From':<11} {'To':<11} {'Delay':>7} {'Bound':>7}  {'Row':<7} Lands in"]
    for crossing in sorted(crossings, key=lambda c: (c.rows[0].number if c.rows else 0, c.lands)):
        delay = f"{'' if crossing.exact else '<='}{crossing.delay:.2f}"
        bound = "none" if crossing.bound is None else f"{crossing.bound:.2f}"
        rows = ",".join(str(row.number) for row in crossing.rows) or "-"
        lands = crossing.lands + (" (memory)" if crossing.memory else "")
        lines.append(f"{domains(crossing.source):<11} {domains(crossing.destination):<11} {delay:>7} {bound:>7}  "
                     f"{rows:<7} {lands}")
    if any(not crossing.exact for crossing in crossings):
        lines += ["", "<= marks a pin with paths from more than one clock, where the delay is an upper bound."]
    return lines


# self-test: each planted fault must be caught

def drop_section(report, crossings, scope):
    bad = dict(report)
    del bad["detailed_net_timings"]
    return bad, RULES, "report without detailed_net_timings"


def truncate_entry(report, crossings, scope):
    bad = copy.deepcopy(report)
    del bad["detailed_net_timings"][0]["endpoints"][0]["delay"]
    return bad, RULES, "first endpoint without its delay"


def over_bound(report, crossings, scope):
    """one bounded crossing routed a step longer than its bound"""
    victim = next((c for c in crossings if c.bound is not None and c.exact and not c.memory), None)
    if victim is None:
        raise CheckError("self-test: no bounded crossing to plant a late path in")
    prefix = f"{scope}." if scope else ""
    bad = copy.deepcopy(report)
    for net in bad["detailed_net_timings"]:
        for sink in net["endpoints"]:
            if prefix + sink["cell"] == victim.lands:
                sink["delay"] = [sink["delay"][0], victim.bound + 0.01]
    return bad, RULES, f"{victim.lands} at {victim.bound + 0.01:.2f} ns"


def drop_rule(report, crossings, scope):
    """the rule of one crossing taken out of the mapping"""
    victim = next((c for c in crossings if not c.memory and c.rows), None)
    if victim is None:
        raise CheckError("self-test: no mapped crossing to take the rule from")
    rules = [rule for rule in RULES if not glob(rule[1]).match(victim.lands)]
    return report, rules, f"no rule for {victim.lands}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("netlist", type=Path, help="routed netlist of the same run (nextpnr --write)")
    parser.add_argument("--spec", type=Path, default=SPEC, help="specification holding the crossing table")
    parser.add_argument("--scope", default="", help="instance the run stands for, for a unit out of context "
                        "(g_sram[0].u_sram)")
    parser.add_argument("--clock", action="append", default=[], metavar="NET=DOMAIN",
                        help="domain of a clock net the names do not give (wr_clk=core)")
    parser.add_argument("--complete", action="store_true",
                        help="also fail when a row of the table has no crossing from one of its domains")
    parser.add_argument("--self-test", action="store_true",
                        help="also require failure on copies of the report with planted faults")
    args = parser.parse_args()

    try:
        overrides = {}
        for item in args.clock:
            net, _, domain = item.partition("=")
            if not net or not domain:
                raise CheckError(f"--clock {item}: give NET=DOMAIN")
            overrides[net] = domain

        def domains(clock):
            name = clock_name(clock)
            found = overrides.get(name) or CLOCKS.get(name.rsplit(".", 1)[-1])
            if found is None:
                raise CheckError(f"clock {clock} is in no domain; name it with --clock {name}=DOMAIN")
            return found

        table, periods = read_table(args.spec)
        with open(args.report) as f:
            report = json.load(f)
        with open(args.netlist) as f:
            netlist = Netlist(json.load(f))
        crossings, problems = check(report, netlist, table, periods, domains, args.scope, args.complete)
        print(f"Crossings of {args.report}" + (f" as {args.scope}" if args.scope else "") + "\n")
        print("\n".join(listing(crossings, domains)))
        if problems:
            print()
            print("\n".join(problems))

        if args.self_test:
            print()
            if not crossings:
                raise CheckError("self-test needs at least one crossing")
            for plant in (drop_section, truncate_entry, over_bound, drop_rule):
                bad, rules, what = plant(report, crossings, args.scope)
                try:
                    _, found = check(bad, netlist, table, periods, domains, args.scope, args.complete, rules)
                    found = [problem for problem in found if problem not in problems]
                except CheckError as err:
                    found = [str(err)]
                if not found:
                    raise CheckError(f"self-test: {plant.__name__} ({what}) was not caught")
                print(f"self-test: {plant.__name__} ({what}) caught: {found[0]}")
    except (OSError, ValueError, CheckError) as err:
        sys.exit(f"check_crossings: FAIL, {err}")
    except (KeyError, TypeError, AttributeError) as err:
        sys.exit(f"check_crossings: FAIL, unreadable entry ({type(err).__name__}: {err})")

    if problems:
        sys.exit(f"check_crossings: FAIL, {len(problems)} problems in {len(crossings)} crossings")
    worst = max(crossings, key=lambda c: c.delay / c.bound if c.bound else 0.0, default=None)
    closest = f", closest {worst.delay:.2f} ns against {worst.bound:.2f} ns" if worst and worst.bound else ""
    print(f"\ncheck_crossings: PASS, {len(crossings)} crossings in "
          f"{len({row.number for c in crossings for row in c.rows})} rows{closest}")


if __name__ == "__main__":
    main()

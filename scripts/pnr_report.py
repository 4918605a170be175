#!/usr/bin/env python3
"""Summary of a nextpnr-ecp5 run: utilization, Fmax per clock against its target, hold, worst paths."""

import argparse
import json
import re
import sys
import tempfile
from pathlib import Path

RESOURCES = [("LUT", "TRELLIS_COMB"), ("FF", "TRELLIS_FF"), ("EBR", "DP16KD"),
             ("MULT", "MULT18X18D"), ("I/O", "TRELLIS_IO")]
FMAX_LINE = re.compile(r"^(Info|Warning|ERROR): Max frequency for clock +'(?P<clock>[^']+)': "
                       r"(?P<achieved>[0-9.]+) MHz \((?P<verdict>PASS|FAIL) at (?P<target>[0-9.]+) MHz\)$")
DELAY_LINE = re.compile(r"^Info: Max delay (?P<source>.+) -> (?P<sink>.+): (?P<delay>-?[0-9.]+) ns$")
HOLD_COUNT = re.compile(r"^Info: (?P<count>[0-9]+) Hold/min time violations \(showing [0-9]+ worst paths\):?$")
HOLD_PATH = re.compile(r"^(Warning|ERROR|Error): Hold/min time violation for (clock '(?P<clock>[^']+)'|"
                       r"path '(?P<source>[^']+)' -> '(?P<sink>[^']+)'):?$")
ROUTED = "Info: Routing complete."


class ReportError(Exception):
    pass


def read_log(path):
    """final Fmax, cross-domain and hold lines of the log; an unreadable line is an error

    nextpnr prints a timing report's hold violations ahead of its Fmax lines, and
    only when there are some, so the count that belongs to the last report is the
    one seen since the Fmax block before it."""
    fmax = {}
    crossings = {}
    block = None
    pending = (0, [])
    hold = (0, [])
    routed = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.strip() == ROUTED:
            routed = True
        if "Hold/min time violation" in line:
            count = HOLD_COUNT.match(line)
            named = HOLD_PATH.match(line)
            if count:
                pending = (int(count["count"]), pending[1])
            elif named:
                pending[1].append(named["clock"] or f"{named['source']} -> {named['sink']}")
            else:
                raise ReportError(f"{path}:{number}: cannot parse '{line}'")
            continue
        if "Max frequency for clock" in line:
            match = FMAX_LINE.match(line)
            if not match:
                raise ReportError(f"{path}:{number}: cannot parse '{line}'")
            if block is None:
                block = {}
                hold = pending
                pending = (0, [])
            block[match["clock"]] = (float(match["achieved"]), float(match["target"]), match["verdict"])
            continue
        if block is not None:
            fmax = block
            block = None
        if line.startswith("Info: Max delay"):
            match = DELAY_LINE.match(line)
            if not match:
                raise ReportError(f"{path}:{number}: cannot parse '{line}'")
            crossings[(match["source"], match["sink"])] = float(match["delay"])
    if block is not None:
        fmax = block
    if not fmax:
        raise ReportError(f"{path}: no Max frequency lines")
    if hold[0] < len(hold[1]):
        raise ReportError(f"{path}: {len(hold[1])} hold violations named against a count of {hold[0]}")
    return fmax, crossings, (hold if routed else None)


def summarize(report_path, log_path, paths):
    with open(report_path) as f:
        report = json.load(f)
    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            raise ReportError(f"{report_path}: section '{section}' missing")
    if not report["fmax"]:
        raise ReportError(f"{report_path}: no clock in the fmax section")
    log_fmax, crossings, hold = read_log(log_path)

    lines = ["Utilization", ""]
    lines.append(f"{'Resource':<10} {'Used':>8} {'Available':>10} {'Share':>7}")
    for label, kind in RESOURCES:
        entry = report["utilization"].get(kind)
        if entry is None or "used" not in entry or "available" not in entry:
            raise ReportError(f"{report_path}: utilization of {kind} missing")
        share = 100.0 * entry["used"] / entry["available"]
        lines.append(f"{label:<10} {entry['used']:>8} {entry['available']:>10} {share:>6.1f}%")

    lines += ["", "Clocks", ""]
    lines.append(f"{'Clock':<28} {'Fmax MHz':>9} {'Target':>8} {'Margin':>8}  Verdict")
    failed = []
    for clock, entry in sorted(report["fmax"].items()):
        try:
            achieved = float(entry["achieved"])
            target = float(entry["constraint"])
        except (KeyError, TypeError, ValueError):
            raise ReportError(f"{report_path}: fmax entry of {clock} unreadable")
        if clock not in log_fmax:
            raise ReportError(f"{log_path}: clock {clock} missing from the final Fmax lines")
        logged, logged_target, verdict = log_fmax[clock]
        if abs(logged - achieved) > 0.05 or abs(logged_target - target) > 0.05:
            raise ReportError(f"{clock}: report gives {achieved:.2f}/{target:.2f} MHz, log {logged:.2f}/{logged_target:.2f}")
        ok = achieved >= target
        if ok != (verdict == "PASS"):
            raise ReportError(f"{clock}: log verdict {verdict} disagrees with {achieved:.2f} against {target:.2f} MHz")
        if not ok:
            failed.append(clock)
        lines.append(f"{clock:<28} {achieved:>9.2f} {target:>8.2f} {100.0 * (achieved / target - 1.0):>+7.1f}%  "
                     f"{'met' if ok else 'FAILED'}")
    extra = set(log_fmax) - set(report["fmax"])
    if extra:
        raise ReportError(f"{log_path}: clocks {sorted(extra)} missing from the report")

    lines += ["", "Hold", ""]
    if hold is None:
        lines.append("not analysed, the run did not finish routing")
    else:
        count, named = hold
        lines.append(f"{count} violations in nextpnr's hold analysis of the routed design")
        lines += [f"  {name}" for name in named]
        if count:
            failed.append(f"hold ({count} violations)")

    if crossings:
        lines += ["", "Crossings (routed delay, not checked here)", ""]
        for (source, sink), delay in sorted(crossings.items()):
            lines.append(f"{source} -> {sink}: {delay:.2f} ns")

    lines += ["", "Worst paths", ""]
    ranked = []
    for path in report["critical_paths"]:
        try:
            delay = sum(float(step["delay"]) for step in path["path"])
            levels = sum(1 for step in path["path"] if step["type"] == "logic")
            start = path["path"][0]["from"]["cell"]
            end = path["path"][-1]["to"]["cell"]
            ranked.append((delay, path["from"], path["to"], levels, start, end))
        except (KeyError, TypeError, ValueError, IndexError):
            raise ReportError(f"{report_path}: critical path from {path.get('from')} unreadable")
    if not ranked:
        raise ReportError(f"{report_path}: no critical path")
    for delay, source, sink, levels, start, end in sorted(ranked, reverse=True)[:paths]:
        lines.append(f"{delay:6.2f} ns, {levels:2d} logic levels, {source} -> {sink}: {start} -> {end}")
    return "\n".join(lines), failed


def self_test():
    """planted hold and log faults must fail the summary"""
    report = {"utilization": {kind: {"used": 1, "available": 2} for _, kind in RESOURCES},
              "fmax": {"clk": {"achieved": 100.0, "constraint": 90.0}},
              "critical_paths": [{"from": "clk", "to": "clk", "path": [
                  {"type": "logic", "delay": 1.0, "from": {"cell": "a"}, "to": {"cell": "b"}}]}]}
    fmax = "Info: Max frequency for clock 'clk': 100.00 MHz (PASS at 90.00 MHz)"
    placed_hold = ["Info: 2 Hold/min time violations (showing 10 worst paths):",
                   "Warning: Hold/min time violation for clock 'clk':"]
    routed_hold = ["Info: 1 Hold/min time violations (showing 10 worst paths):",
                   "ERROR: Hold/min time violation for path 'posedge a' -> 'posedge b':"]
    cases = [
        ("clean", placed_hold + [fmax, "", ROUTED, fmax, ""], True),
        ("hold after routing", [fmax, ROUTED] + routed_hold + [fmax, ""], False),
        ("unparsed hold line", [fmax, ROUTED, "Info: some Hold/min time violations", fmax], False),
        ("hold named beyond the count", [fmax, ROUTED, "Info: 0 Hold/min time violations (showing 10 worst paths):",
                                          routed_hold[1], fmax], False),
        ("no Fmax", [ROUTED], False),
    ]
    caught = 0
    with tempfile.TemporaryDirectory() as folder:
        report_path = Path(folder) / "report.json"
        report_path.write_text(json.dumps(report))
        for label, lines, passes in cases:
            log_path = Path(folder) / "pnr.log"
            log_path.write_text("\n".join(lines) + "\n")
            try:
                _, failed = summarize(report_path, log_path, 1)
                result = not failed
            except ReportError:
                result = False
            if result != passes:
                sys.exit(f"pnr_report: self-test FAIL, case '{label}' {'failed' if passes else 'passed'}")
            caught += not passes
    print(f"pnr_report: self-test caught {caught} of {len(cases) - 1} planted faults")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, nargs="?", help="JSON report written by nextpnr --report")
    parser.add_argument("log", type=Path, nargs="?", help="nextpnr log of the same run")
    parser.add_argument("--paths", type=int, default=8, help="worst paths to list")
    parser.add_argument("--self-test", action="store_true", help="check the summary on planted faults first")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        if args.report is None:
            return
    if args.report is None or args.log is None:
        parser.error("a report and a log are needed")
    try:
        text, failed = summarize(args.report, args.log, args.paths)
    except (OSError, ValueError, ReportError) as err:
        sys.exit(f"pnr_report: FAIL\n{err}")
    print(text)
    if failed:
        sys.exit(f"pnr_report: FAIL, below target: {', '.join(failed)}")
    print("\npnr_report: every clock meets its target and no hold violation remains")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Summary of a nextpnr-ecp5 run: utilization, Fmax per clock against its target, worst paths."""

import argparse
import json
import re
import sys
from pathlib import Path

RESOURCES = [("LUT", "TRELLIS_COMB"), ("FF", "TRELLIS_FF"), ("EBR", "DP16KD"),
             ("MULT", "MULT18X18D"), ("I/O", "TRELLIS_IO")]
FMAX_LINE = re.compile(r"^(Info|Warning|ERROR): Max frequency for clock +'(?P<clock>[^']+)': "
                       r"(?P<achieved>[0-9.]+) MHz \((?P<verdict>PASS|FAIL) at (?P<target>[0-9.]+) MHz\)$")
DELAY_LINE = re.compile(r"^Info: Max delay (?P<source>.+) -> (?P<sink>.+): (?P<delay>-?[0-9.]+) ns$")


class ReportError(Exception):
    pass


def read_log(path):
    """final Fmax and cross-domain lines of the log; an unreadable line is an error"""
    fmax = {}
    crossings = {}
    block = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if "Max frequency for clock" in line:
            match = FMAX_LINE.match(line)
            if not match:
                raise ReportError(f"{path}:{number}: cannot parse '{line}'")
            if block is None:
                block = {}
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
    return fmax, crossings


def summarize(report_path, log_path, paths):
    with open(report_path) as f:
        report = json.load(f)
    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            raise ReportError(f"{report_path}: section '{section}' missing")
    if not report["fmax"]:
        raise ReportError(f"{report_path}: no clock in the fmax section")
    log_fmax, crossings = read_log(log_path)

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="JSON report written by nextpnr --report")
    parser.add_argument("log", type=Path, help="nextpnr log of the same run")
    parser.add_argument("--paths", type=int, default=8, help="worst paths to list")
    args = parser.parse_args()
    try:
        text, failed = summarize(args.report, args.log, args.paths)
    except (OSError, ValueError, ReportError) as err:
        sys.exit(f"pnr_report: FAIL\n{err}")
    print(text)
    if failed:
        sys.exit(f"pnr_report: FAIL, clocks below target: {', '.join(failed)}")
    print("\npnr_report: every clock meets its target")


if __name__ == "__main__":
    main()

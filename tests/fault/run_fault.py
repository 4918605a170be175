#!/usr/bin/env python3
"""Run one scenario in the fault harness with one upset and judge its dumps against the model."""
import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("test", help="scenario tests/cases/<test>.txt")
    parser.add_argument("--sim", required=True, help="fault harness binary")
    parser.add_argument("--out", required=True, help="directory for the run")
    parser.add_argument("--sites", help="site table written by sites.py")
    parser.add_argument("--site", help="site path or number from the site table, none for a clean run")
    parser.add_argument("--word", type=int, default=0, help="word of a RAM site")
    parser.add_argument("--bit", type=int, default=0, help="bit of the word or register")
    parser.add_argument("--us", type=float, default=0.0, help="simulated time of the upset in microseconds")
    parser.add_argument("--plan", help="plan of many upsets from plan.py, lines of time, site path, word and bit")
    parser.add_argument("--repair-us", type=float, default=5.0,
                        help="time after an upset at which its register copy must agree with its vote again")
    parser.add_argument("--expect", choices=("masked", "escape", "any"), default="masked",
                        help="outcome the run must have to pass, escape for a planted datapath upset, any to record")
    parser.add_argument("--packets", type=int, default=0, help="stop after this many packets and judge only them")
    parser.add_argument("--timeout-ms", type=float, default=0, help="simulated time limit, 0 for the scenario's")
    parser.add_argument("--wall-limit", type=float, default=0, help="wall-clock limit in minutes, 0 for none")
    args = parser.parse_args(argv)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    site = None
    numbers = {}
    if args.site is not None or args.plan:
        if not args.sites:
            print(f"{args.test}: FAIL, --site and --plan need --sites")
            return 1
        for line in pathlib.Path(args.sites).read_text().splitlines():
            number, _, path = line.split()[:3]
            numbers[path] = int(number)
            numbers[number] = int(number)
    if args.site is not None:
        site = numbers.get(args.site)
        if site is None:
            print(f"{args.test}: FAIL, no site {args.site} in {args.sites}")
            return 1
    planned = 0
    if args.plan:
        lines = []
        for line in pathlib.Path(args.plan).read_text().splitlines():
            drawn = re.match(r"# scenario (\w+)", line)
            if drawn and drawn.group(1) != args.test:
                print(f"{args.test}: FAIL, the plan is drawn for {drawn.group(1)}")
                return 1
            stop = re.match(r"# packets (\d+)(, timeout ([0-9.]+) ms)?", line)
            if stop and not args.packets:
                args.packets = int(stop.group(1))
            if stop and stop.group(3) and not args.timeout_ms:
                args.timeout_ms = float(stop.group(3))
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or fields[1] not in numbers:
                print(f"{args.test}: FAIL, plan line not in the site table: {line}")
                return 1
            lines.append(f"{fields[0]} {numbers[fields[1]]} {fields[2]} {fields[3]}")
        (out / "plan.txt").write_text("\n".join(lines) + "\n")
        planned = len(lines)
    command = [sys.executable, str(ROOT / "tests" / "top" / "run_top.py"), args.test, "--sim", args.sim,
               "--out", str(out), "--wall-limit", str(args.wall_limit)]
    if args.packets:
        command += ["--packets", str(args.packets)]
    if args.timeout_ms:
        command += ["--timeout-ms", str(args.timeout_ms)]
    if site is not None:
        command += [f"+fault_site={site}", f"+fault_word={args.word}", f"+fault_bit={args.bit}",
                    f"+fault_us={args.us}"]
    if planned:
        command += [f"+fault_plan={(out / 'plan.txt').resolve()}"]
    command += [f"+fault_repair_us={args.repair_us}"]
    run = subprocess.run(command, capture_output=True, text=True)
    text = run.stdout + run.stderr
    (out / "run_top.log").write_text(text)
    print(text.rstrip())

    log = (out / "sim.log").read_text(errors="replace") if (out / "sim.log").exists() else ""
    upset = re.search(r"^FAULT site .*$", log, re.M)
    if site is not None and not upset:
        print(f"{args.test}: FAIL, the upset was not applied")
        return 1
    if upset:
        print(upset.group(0))
    applied = len(re.findall(r"^FAULT site ", log, re.M))
    short = planned and applied != planned
    if short:
        print(f"{args.test}: {applied} of {planned} planned upsets applied")
    held = re.findall(r"^HELD site (\d+) at ([0-9.]+) us", log, re.M)
    repaired = len(re.findall(r"^REPAIRED site ", log, re.M))
    lost = len(re.findall(r"^LOST site ", log, re.M))
    print(f"upsets applied {applied}, copies repaired {repaired}, copies still holding the upset {len(held)}, "
          f"upsets overwritten by their own clock edge and applied again 1 ns later {lost}")

    # Corrected words are counted in the status packets, so a masked upset in a
    # RAM may change those counts and nothing else.
    faults = re.search(r"FAIL, (.*)$", run.stdout, re.M)
    if run.returncode == 0:
        outcome = "masked"
    elif faults and faults.group(1) == "check.py exit code 1":
        check = subprocess.run([sys.executable, str(ROOT / "model" / "xcorr_model" / "check.py"),
                                str(ROOT / "tests" / "cases" / f"{args.test}.txt"), str(out / "received.txt"),
                                "--allow-corrected"] + (["--packets", str(args.packets)] if args.packets else []),
                               capture_output=True, text=True)
        (out / "check_corrected.log").write_text(check.stdout + check.stderr)
        for line in (check.stdout + check.stderr).splitlines()[-6:]:
            print(f"  check --allow-corrected: {line}")
        outcome = "masked, corrected words counted" if check.returncode == 0 else "escape"
    else:
        outcome = "escape"
    print(f"OUTCOME {outcome}")
    if short:
        print(f"{args.test}: FAIL, {outcome}, and the run ended before {planned - applied} of its upsets")
        return 1
    if args.expect == "any" or outcome.startswith(args.expect):
        print(f"{args.test}: PASS, {outcome}" + ("" if args.expect == "any" else " as expected"))
        return 0
    print(f"{args.test}: FAIL, {outcome} where {args.expect} was expected")
    return 1


if __name__ == "__main__":
    sys.exit(main())

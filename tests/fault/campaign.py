#!/usr/bin/env python3
"""Tables of a fault campaign: sites hit of the site table, and each run's outcome, held copies and differences."""
import argparse
import pathlib
import re
import sys
from collections import OrderedDict

ROOT = pathlib.Path(__file__).resolve().parents[2]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sites", help="site table of sites.py")
    parser.add_argument("runs", help="folder holding one folder a run")
    parser.add_argument("plans", nargs="+", help="plan names, tests/cases/<name>.plan")
    args = parser.parse_args(argv)

    table = {}
    for line in pathlib.Path(args.sites).read_text().splitlines():
        number, kind, path, words, bits, name = line.split(maxsplit=5)
        table[path] = (int(number), kind, int(words) * int(bits), re.sub(r"[,(].*", "", name).strip())

    # sites and bits hit, by class
    hit_sites = set()
    hit_bits = set()
    failed = False
    for plan in args.plans:
        for line in (ROOT / "tests" / "cases" / f"{plan}.plan").read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            _, path, word, position = line.split()
            if path not in table:
                print(f"campaign: FAIL, {plan} names {path}, which the site table does not hold")
                return 1
            hit_sites.add(path)
            hit_bits.add((path, int(word), int(position)))
    # upsets the runs applied before they ended
    numbers = {number: path for path, (number, *_) in table.items()}
    applied_bits = set()
    for plan in args.plans:
        sim = pathlib.Path(args.runs) / plan / "sim.log"
        if sim.exists():
            for number, word, position in re.findall(r"^FAULT site (\d+) word (\d+) bit (\d+) ", sim.read_text(
                    errors="replace"), re.M):
                applied_bits.add((numbers[int(number)], int(word), int(position)))
    applied_sites = {path for path, _, _ in applied_bits}
    classes = OrderedDict()
    by_path = OrderedDict()
    for hit in hit_bits:
        by_path.setdefault(hit[0], [0, 0])[0] += 1
    for hit in applied_bits:
        by_path.setdefault(hit[0], [0, 0])[1] += 1
    for path, (_, kind, bits, name) in table.items():
        entry = classes.setdefault((kind, name), [0, 0, 0, 0, 0, 0])
        planned, applied = by_path.get(path, (0, 0))
        entry[0] += path in hit_sites
        entry[1] += path in applied_sites
        entry[2] += 1
        entry[3] += planned
        entry[4] += applied
        entry[5] += bits
    print("| Class | Site kind | Sites planned | Sites hit | Bits planned | Bits hit | Bits in all |")
    print("|---|---|---|---|---|---|---|")
    for (kind, name), (sites, applied, total, bits, applied_count, all_bits) in classes.items():
        if sites:
            print(f"| {kind} | {name} | {sites} of {total} | {applied} | {bits} | {applied_count} | {all_bits} |")

    # outcome of each run
    print()
    print("| Run | Upsets | Copies holding the upset | Outcome | Wall |")
    print("|---|---|---|---|---|")
    details = []
    for plan in args.plans:
        out = pathlib.Path(args.runs) / plan
        log = out / "run_top.log"
        sim = out / "sim.log"
        if not log.exists() or not sim.exists():
            print(f"| {plan} | | | not run | |")
            failed = True
            continue
        text = log.read_text(errors="replace")
        simulation = sim.read_text(errors="replace")
        applied = len(re.findall(r"^FAULT site ", simulation, re.M))
        held = re.findall(r"^HELD site (\d+) at ([0-9.]+) us", simulation, re.M)
        outcome = "masked" if re.search(r"^fault_\w+: PASS$", text, re.M) else None
        corrected = out / "check_corrected.log"
        if outcome is None:
            if corrected.exists() and "PASS" in corrected.read_text().splitlines()[-1]:
                outcome = "masked, corrected words counted"
            else:
                outcome = "escape"
        wall = re.search(r"simulated in ([0-9.]+) min", text)
        if not re.search(r"RESULT dumps", simulation):
            outcome += ", no result"
        print(f"| {plan} | {applied} | {len(held)} | {outcome} | {wall.group(1) + ' min' if wall else 'none'} |")
        for number, at_us in held:
            details.append(f"{plan}: copy still holding its upset 5 us after it, at {at_us} us: "
                           f"{numbers.get(int(number), number)}")
        check = out / "check.log"
        if outcome.startswith("escape") and check.exists():
            details += [f"{plan}: {line}" for line in check.read_text().splitlines() if "differ" in line][:40]
    print()
    for line in details:
        print(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

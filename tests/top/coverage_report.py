#!/usr/bin/env python3
"""Line coverage of the RTL from a Verilator coverage info file, by unit, by file and in total."""
import argparse
import collections
import pathlib
import sys

TARGET = 90.0

# record keys that lcov writes besides the line counts we read
OTHER_KEYS = ("FN", "FNDA", "FNF", "FNH", "BRDA", "BRF", "BRH", "LH")


class InfoError(ValueError):
    """The coverage file is missing, empty or holds a line we cannot read."""


def read_info(path):
    """{file: {line: hits}} from an lcov info file."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise InfoError(f"{path}: no such file")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise InfoError(f"{path}: empty")

    lines = collections.defaultdict(dict)
    current = None
    found = 0
    for number, line in enumerate(text.splitlines(), 1):
        key, _, value = line.partition(":")
        try:
            if line == "end_of_record":
                if current is None:
                    raise InfoError("end_of_record outside a record")
                current = None
            elif key == "SF":
                current = value
            elif key == "TN":
                pass
            elif current is None and line.strip():
                raise InfoError("a line outside a record")
            elif key == "DA":
                line_number, hits = (int(field) for field in value.split(",")[:2])
                lines[current][line_number] = max(lines[current].get(line_number, 0), hits)
                found += 1
            elif key == "LF":
                int(value)
            elif key not in OTHER_KEYS and line.strip():
                raise InfoError(f"unknown key {key!r}")
        except ValueError as error:
            raise InfoError(f"{path} line {number}: cannot read {line!r}: {error}") from None
    if current is not None:
        raise InfoError(f"{path}: the last record has no end_of_record")
    if found == 0:
        raise InfoError(f"{path}: no line counts")
    return lines


def source_line(name, number):
    try:
        return pathlib.Path(name).read_text(errors="replace").splitlines()[number - 1].strip()
    except (OSError, IndexError):
        return ""


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info")
    parser.add_argument("--target", type=float, default=TARGET)
    parser.add_argument("--uncovered", type=pathlib.Path,
                        help="write every uncovered line, by unit, file and line, with its source text")
    parser.add_argument("--unit-info", help="coverage of the unit tests, to mark the uncovered lines they reach")
    parser.add_argument("--each", nargs="*", default=[], metavar="TEST=INFO",
                        help="coverage of each test, for the lines that only one test covers")
    args = parser.parse_args(argv)

    try:
        read = read_info(args.info)
        unit_tests = read_info(args.unit_info) if args.unit_info else {}
        each = {}
        for item in args.each:
            test, _, path = item.partition("=")
            each[test] = read_info(path)
    except InfoError as error:
        print(f"FAIL, {error}")
        return 1
    files = {name: hits for name, hits in read.items() if "/rtl/" in f"/{name}"}
    if not files:
        print("FAIL, no RTL lines in the coverage data")
        return 1

    units = collections.defaultdict(lambda: [0, 0])
    missing = []
    print(f"{'File':44s} {'Lines':>6s} {'Covered':>8s} {'%':>6s}")
    for name, hits in sorted(files.items()):
        relative = name[name.index("rtl/"):]
        covered = sum(1 for count in hits.values() if count > 0)
        unit = pathlib.Path(relative).parent.name if pathlib.Path(relative).parent.name != "rtl" else "top"
        units[unit][0] += len(hits)
        units[unit][1] += covered
        print(f"{relative:44s} {len(hits):6d} {covered:8d} {100.0 * covered / len(hits):6.1f}")
        missing += [(unit, relative, line, name) for line, count in sorted(hits.items()) if count == 0]

    print()
    print(f"{'Unit':12s} {'Lines':>6s} {'Covered':>8s} {'%':>6s}")
    for unit, (total, covered) in sorted(units.items()):
        print(f"{unit:12s} {total:6d} {covered:8d} {100.0 * covered / total:6.1f}")
    total = sum(value[0] for value in units.values())
    covered = sum(value[1] for value in units.values())
    share = 100.0 * covered / total
    print(f"{'RTL':12s} {total:6d} {covered:8d} {share:6.1f}")
    print(f"RTL line coverage {share:.1f}%, target {args.target:.0f}%: {'PASS' if share >= args.target else 'FAIL'}")

    # uncovered lines that the unit tests reach
    reached = set()
    for name, hits in unit_tests.items():
        if "/rtl/" in f"/{name}":
            reached |= {(name[name.index("rtl/"):], line) for line, count in hits.items() if count > 0}
    if unit_tests:
        by_unit = collections.Counter(unit for unit, relative, line, name in missing if (relative, line) in reached)
        print(f"{sum(by_unit.values())} of the {len(missing)} uncovered lines are reached by the unit tests: "
              + ", ".join(f"{unit} {count}" for unit, count in sorted(by_unit.items())))

    if args.uncovered:
        with args.uncovered.open("w") as handle:
            handle.write(f"# Uncovered RTL lines of {pathlib.Path(args.info).name}, written by "
                         "tests/top/coverage_report.py: unit, file and line, reached by the unit tests, source\n")
            for unit, relative, line, name in sorted(missing):
                note = "unit tests" if (relative, line) in reached else ""
                handle.write(f"{unit}\t{relative}:{line}\t{note}\t{source_line(name, line)}\n")
        print(f"{len(missing)} uncovered lines in {args.uncovered}")

    # lines each test covers, and those no other test covers
    if each:
        covered_by = {}
        for test, data in each.items():
            covered_by[test] = {(name[name.index("rtl/"):], line) for name, hits in data.items()
                                if "/rtl/" in f"/{name}" for line, count in hits.items() if count > 0}
        print()
        print(f"{'Test':24s} {'Covered':>8s} {'Only it':>8s}")
        for test, lines in sorted(covered_by.items(), key=lambda item: -len(item[1])):
            others = set().union(*(value for key, value in covered_by.items() if key != test))
            print(f"{test:24s} {len(lines):8d} {len(lines - others):8d}")
    return 0 if share >= args.target else 1


if __name__ == "__main__":
    sys.exit(main())

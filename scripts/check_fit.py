#!/usr/bin/env python3
"""Fail when the packed design needs more of a device resource than exists, or
when nextpnr was not asked for the specification's part."""
import argparse
import re
import shlex
import sys

# LFE5U-85F, speed grade 8, 554-ball package
DEVICE_OPTIONS = (("--85k",), ("--package", "CABGA554"), ("--speed", "8"))


def check_options(command):
    words = shlex.split(command)
    missing = []
    for option in DEVICE_OPTIONS:
        found = any(tuple(words[i:i + len(option)]) == option for i in range(len(words)))
        if not found:
            missing.append(" ".join(option))
    if missing:
        print("fit: the nextpnr options do not name the device, missing " + ", ".join(missing))
        return 1
    print("fit: nextpnr runs for the LFE5U-85F-8BG554")
    return 0


def main(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"fit: cannot read {path}: {error}")
        return 1
    if "Device utilisation:" not in text:
        print(f"fit: no utilisation section in {path}")
        return 1
    section = text.split("Device utilisation:", 1)[1].split("\n\n", 1)[0]
    rows = re.findall(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", section, re.M)
    if len(rows) < 5:
        print(f"fit: utilisation section of {path} could not be parsed")
        return 1
    over = []
    for name, used, total, _ in rows:
        used, total = int(used), int(total)
        if used > total:
            over.append(f"{name} {used}/{total} ({100 * used / total:.0f}%)")
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO"):
        row = [r for r in rows if r[0] == name]
        if not row:
            print(f"fit: no {name} row in {path}")
            return 1
        print(f"fit: {name} {row[0][1]}/{row[0][2]} ({row[0][3]}%)")
    if over:
        print("fit: the design does not fit the device: " + ", ".join(over))
        return 1
    print("fit: every resource fits the device")
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pack_log")
    parser.add_argument("--nextpnr", required=True, help="the nextpnr command line of the flow")
    arguments = parser.parse_args()
    status = check_options(arguments.nextpnr)
    sys.exit(main(arguments.pack_log) or status)

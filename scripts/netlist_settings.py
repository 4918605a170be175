#!/usr/bin/env python3
"""Copy a Yosys JSON netlist with nextpnr settings added to its top module.

nextpnr reads the settings of the top module before its own options, and some
of its settings (router2's bounding-box margin and congestion weights) have no
command-line option.
"""
import argparse
import json
import sys


def is_set(value):
    # Yosys writes attribute values as binary strings
    if isinstance(value, str):
        return int(value, 2) != 0 if value and set(value) <= {"0", "1"} else value != ""
    return value != 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("settings", nargs="+", help="NAME=VALUE")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    tops = [name for name, module in design["modules"].items()
            if is_set(module.get("attributes", {}).get("top", 0))]
    if len(tops) != 1:
        sys.exit(f"netlist_settings: {len(tops)} top modules in {args.netlist}")
    settings = design["modules"][tops[0]].setdefault("settings", {})
    for item in args.settings:
        name, sep, value = item.partition("=")
        if not sep or not name or not value:
            sys.exit(f"netlist_settings: '{item}' is not NAME=VALUE")
        settings[name] = value
    json.dump(design, open(args.output, "w"))
    print(f"netlist_settings: {', '.join(args.settings)} on {tops[0]}")


if __name__ == "__main__":
    main()

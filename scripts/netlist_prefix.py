#!/usr/bin/env python3
"""Give every module of a synthesized netlist a prefix, so that a unit's netlist simulates beside the RTL."""
import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("output", help="JSON netlist to write")
    parser.add_argument("--prefix", default="netlist_")
    args = parser.parse_args()

    with open(args.netlist) as file:
        design = json.load(file)
    modules = design["modules"]

    # cell models stay as they are
    own = {name for name, module in modules.items() if not module.get("attributes", {}).get("blackbox")}
    renamed = {name: args.prefix + name for name in own}
    if not renamed:
        raise SystemExit(f"{args.netlist}: no module to rename")

    design["modules"] = {renamed.get(name, name): module for name, module in modules.items()}
    for module in design["modules"].values():
        for cell in module.get("cells", {}).values():
            cell["type"] = renamed.get(cell["type"], cell["type"])

    with open(args.output, "w") as file:
        json.dump(design, file)
    print(f"{len(renamed)} modules renamed with prefix {args.prefix}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Check that every cell of a synthesized netlist has a simulation model that is not a black box."""
import argparse
import json
import pathlib
import re
import sys

MODULE = re.compile(r"((?:\(\*[^*]*\*\)\s*)*)\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)")
INCLUDE = re.compile(r'^\s*`include\s+"([^"]+)"', re.MULTILINE)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)

# cells that write_verilog leaves out of the netlist
NOT_WRITTEN = {"$scopeinfo"}


def read_models(paths, include_dirs):
    """Module name -> (file, black box) over the files and what they include."""
    models = {}
    seen = set()
    pending = [pathlib.Path(p) for p in paths]
    while pending:
        path = pending.pop(0)
        if path.resolve() in seen:
            continue
        seen.add(path.resolve())
        text = COMMENT.sub("", path.read_text())
        for name in INCLUDE.findall(text):
            found = [d / name for d in [path.parent, *include_dirs] if (d / name).is_file()]
            if not found:
                raise SystemExit(f"{path}: include {name} not found")
            pending.append(found[0])
        for attributes, name in MODULE.findall(text):
            models.setdefault(name.lstrip("\\"), (str(path), "blackbox" in attributes))
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("models", nargs="+", help="simulation model sources")
    parser.add_argument("-I", dest="include_dirs", action="append", default=[], type=pathlib.Path)
    args = parser.parse_args()

    with open(args.netlist) as file:
        modules = json.load(file)["modules"]
    own = {name for name, module in modules.items() if not module.get("attributes", {}).get("blackbox")}
    used = {}
    for name in own:
        for cell in modules[name].get("cells", {}).values():
            if cell["type"] not in own and cell["type"] not in NOT_WRITTEN:
                used[cell["type"]] = used.get(cell["type"], 0) + 1
    if not used:
        raise SystemExit(f"{args.netlist}: no cells found")

    models = read_models(args.models, args.include_dirs)
    failures = 0
    for cell_type in sorted(used):
        model = models.get(cell_type)
        if model is None:
            status = "no model"
        elif model[1]:
            status = f"black box in {model[0]}"
        else:
            print(f"{cell_type:18} {used[cell_type]:7}  {model[0]}")
            continue
        failures += 1
        print(f"{cell_type:18} {used[cell_type]:7}  FAIL: {status}")
    if failures:
        print(f"netlist models: {failures} cell types without a model")
        sys.exit(1)
    print(f"netlist models: all {len(used)} cell types modelled")


if __name__ == "__main__":
    main()

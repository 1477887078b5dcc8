#!/usr/bin/env python3
# ----------------------------------------------------------------------
# metal_design.py    design.json of the patched copy of a change
# ----------------------------------------------------------------------

import argparse
import json
import os
import sys


def moved(names, folder, prefixes):
    return [f"{folder}/{name}" if name.startswith(prefixes) else name for name in names]


def main():
    parser = argparse.ArgumentParser(description="design.json of a patched copy")
    parser.add_argument("source")
    parser.add_argument("folder")
    parser.add_argument("output")
    parser.add_argument("swaps", nargs="*", metavar="OLD:NEW")
    parser.add_argument("--macros", nargs="+", metavar="MACRO")
    args = parser.parse_args()
    design = json.load(open(args.source))
    design["files"] = moved(design["files"], args.folder, ("rtl/",))
    if args.macros:
        design["macros"] = args.macros

    # runs replaced, given as OLD:NEW
    runs = design["bench"]["plusargs"]
    for swap in args.swaps:
        old, _, new = swap.partition(":")
        if old not in runs:
            sys.exit(f"metal_design: no run {old}")
        runs[runs.index(old)] = new
    design["bench"]["files"] = moved(design["bench"]["files"], args.folder, ("tb/",))
    design["model"] = moved([design["model"]], args.folder, ("model/",))[0]
    missing = [name for name in design["files"] + design["bench"]["files"] + [design["model"]]
               if not os.path.isfile(name)]
    if missing:
        sys.exit("metal_design: missing " + " ".join(missing))
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()

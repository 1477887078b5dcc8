#!/usr/bin/env python3
# ----------------------------------------------------------------------
# metal_design.py    design.json of the patched copy of a change
# ----------------------------------------------------------------------

import json
import os
import sys


def moved(names, folder, prefixes):
    return [f"{folder}/{name}" if name.startswith(prefixes) else name for name in names]


def main():
    source, folder, output = sys.argv[1:4]
    design = json.load(open(source))
    design["files"] = moved(design["files"], folder, ("rtl/",))

    # runs replaced, given as OLD:NEW
    runs = design["bench"]["plusargs"]
    for swap in sys.argv[4:]:
        old, _, new = swap.partition(":")
        if old not in runs:
            sys.exit(f"metal_design: no run {old}")
        runs[runs.index(old)] = new
    design["bench"]["files"] = moved(design["bench"]["files"], folder, ("tb/",))
    design["model"] = moved([design["model"]], folder, ("model/",))[0]
    missing = [name for name in design["files"] + design["bench"]["files"] + [design["model"]]
               if not os.path.isfile(name)]
    if missing:
        sys.exit("metal_design: missing " + " ".join(missing))
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()

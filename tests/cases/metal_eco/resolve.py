#!/usr/bin/env python3
# ----------------------------------------------------------------------
# resolve.py    Net names of @INSTANCE:PIN in a trial edit list
# ----------------------------------------------------------------------

import re
import sys


def pin_nets(def_path):
    nets = {}
    inside = False
    name = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                name = start.group(1)
            if name is None or "+ ROUTED" in line or line.lstrip().startswith("NEW "):
                continue
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                nets[(instance, pin)] = name
            if line.rstrip().endswith(";"):
                name = None
    return nets


def main():
    template, def_path, output = sys.argv[1:4]
    nets = pin_nets(def_path)
    lines = []
    for line in open(template):
        for reference in re.findall(r"@(\S+):(\S+)", line.split("#")[0]):
            if reference not in nets:
                sys.exit(f"resolve: no net on {reference[0]} {reference[1]}")
            line = line.replace(f"@{reference[0]}:{reference[1]}", nets[reference])
        lines.append(line)
    with open(output, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()

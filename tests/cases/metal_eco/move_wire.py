#!/usr/bin/env python3
# ----------------------------------------------------------------------
# move_wire.py    A wire moved by a track, for the failing checks
# ----------------------------------------------------------------------
# move_wire.py def TOUCHED IN OUT    one wire of the first untouched net
# move_wire.py route IN OUT          every point of the first routed net

import re
import sys

TRACK = 36


def move_def(touched_path, source_path, output):
    touched = {line.split()[0] for line in open(touched_path) if line.strip() and not line.startswith("#")}
    inside = False
    net = None
    moved = None
    with open(source_path) as source, open(output, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            start = re.match(r"    - (\S+)", line)
            if inside and start:
                net = start.group(1)
            wire = re.match(r"(      \+ ROUTED M\d \( )(\d+)", line)
            if inside and wire and moved is None and net not in touched:
                line = wire.group(1) + str(int(wire.group(2)) + TRACK) + line[wire.end():]
                moved = net
            target.write(line)
    return moved


def move_route(source_path, output):
    moved = None
    with open(source_path) as source, open(output, "w") as target:
        for line in source:
            if moved is None:
                moved = line.split()[3]
                line = re.sub(r"\{point (\d+) (\d+)", lambda m: f"{{point {m.group(1)} {int(m.group(2)) + TRACK}", line)
            target.write(line)
    return moved


def main():
    if sys.argv[1] == "def":
        moved = move_def(*sys.argv[2:5])
    else:
        moved = move_route(*sys.argv[2:4])
    if moved is None:
        sys.exit("move_wire: nothing moved")
    print(moved)


if __name__ == "__main__":
    main()

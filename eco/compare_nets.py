#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_nets.py    Untouched wiring of a metal change, byte for byte
# ----------------------------------------------------------------------

import argparse
import re
import sys

KEPT_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS")


def sections(path):
    found = {}
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if name is None:
                start = re.match(r"([A-Z]+) \d+ ;", line)
                if start and start.group(1) in KEPT_SECTIONS + ("NETS",):
                    name = start.group(1)
                    lines = []
                continue
            if line.startswith("END " + name):
                found[name] = lines
                name = None
                continue
            lines.append(line)
    return found


def nets(lines):
    blocks = {}
    name = None
    for line in lines:
        start = re.match(r"    - (\S+)", line)
        if start:
            name = start.group(1)
            if name in blocks:
                sys.exit(f"compare_nets: net {name} twice")
            blocks[name] = []
        if name is None:
            sys.exit("compare_nets: text before the first net")
        blocks[name].append(line)
    return {name: "".join(block) for name, block in blocks.items()}


def touched_nets(path):
    states = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, _before, _after, state = line.split()
        states[name] = state
    return states


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF of the released layout")
    parser.add_argument("after", help="DEF of the changed layout")
    parser.add_argument("touched", help="nets of the change (metal_edit.tcl)")
    parser.add_argument("--routed", help="DEF of the scratch session, whose nets are the touched ones")
    arguments = parser.parse_args()

    before = sections(arguments.before)
    after = sections(arguments.after)
    states = touched_nets(arguments.touched)
    faults = []

    for name in KEPT_SECTIONS + ("NETS",):
        for side, found in (("released", before), ("changed", after)):
            if name not in found:
                faults.append(f"no {name} section in the {side} DEF")
    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        sys.exit(1)

    for name in KEPT_SECTIONS:
        if before[name] != after[name]:
            first = next(i for i, (a, b) in enumerate(zip(before[name] + [""], after[name] + [""])) if a != b)
            faults.append(f"{name} differs from its line {first + 1}: {after[name][first:first + 1]}")

    old = nets(before["NETS"])
    new = nets(after["NETS"])
    equal = 0
    changed = []
    for name in sorted(set(old) | set(new)):
        state = states.get(name)
        if name not in new:
            if state != "removed":
                faults.append(f"net {name} is gone")
            continue
        if name not in old:
            if state != "new":
                faults.append(f"net {name} is new")
            continue
        if old[name] == new[name]:
            equal += 1
            if state is not None:
                print(f"note: touched net {name} is unchanged")
            continue
        if state is None:
            faults.append(f"untouched net {name} differs")
        else:
            changed.append(name)

    for name, state in states.items():
        if state == "removed" and name in new:
            faults.append(f"net {name} should be removed")
        if state != "removed" and name not in new:
            faults.append(f"touched net {name} is missing")

    # The splice must carry each routed net over exactly.
    if arguments.routed:
        routed = nets(sections(arguments.routed)["NETS"])
        for name in changed + [name for name, state in states.items() if state == "new"]:
            if routed.get(name) != new.get(name):
                faults.append(f"touched net {name} differs from its scratch route")

    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"compare_nets: {len(old)} nets before, {len(new)} after; {equal} untouched nets byte-equal, "
          f"{len(changed)} touched nets rewired, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

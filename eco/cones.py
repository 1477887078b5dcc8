#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cones.py    Netlist patch of the release 1.1 ECO
# ----------------------------------------------------------------------
"""usage: cones.py BASE_NETLIST NEW_NETLIST LEF... --plan PLAN.tcl --report REPORT.txt

Finds the registers that the new netlist adds, and the base registers
that those feed through logic, and writes the fan-in cones of all of
them, taken from the new netlist, as a plan of cells and connections for
the layout's ECO script. Cone inputs are tied to the base's registers,
macros and port buffers of the same names. Base cells that are left
without a load once the changed registers take their new cones are
listed for removal.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

PREFIX = "eco11_"
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
REGISTER = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^BUF")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    sys.exit(f"cones.py: {message}")


# ======================================================================
# Netlists
# ======================================================================

def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    statement = []
    for token in TOKEN.findall(re.sub(r"//[^\n]*", " ", text)):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bits(tokens):
    """Net names of a connection: a net, a bit, or a concatenation."""
    text = " ".join(tokens)
    if text.startswith("{"):
        parts = [part.strip() for part in text.strip("{} ").split(",")]
    else:
        parts = [text]
    names = []
    for part in parts:
        if not part:
            continue
        if re.search(r"\d+'[bBoOdDhH]", part):
            fail(f"constant {part} in a connection")
        match = re.match(r"^(\S+)\s*\[\s*(\d+)\s*\]$", part)
        names.append(f"{plain(match.group(1))}[{match.group(2)}]" if match else plain(part))
    return names


class Netlist:
    def __init__(self, path, pins):
        data = Path(path).read_bytes()
        self.path = path
        self.digest = hashlib.sha256(data).hexdigest()
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        for tokens in statements(data.decode()):
            if not tokens:
                continue
            if tokens[0] in ("input", "output"):
                self.port(tokens)
            elif tokens[0] in ("module", "endmodule", "wire", "assign"):
                if tokens[0] == "assign":
                    fail(f"{path}: assign statements are not handled")
                continue
            elif len(tokens) > 2 and tokens[2] == "(":
                self.cell(plain(tokens[1]), tokens[0], tokens[3:], pins)

    def port(self, tokens):
        side = self.inputs if tokens[0] == "input" else self.outputs
        if tokens[1] == "[":
            high, low = int(tokens[2]), int(tokens[4])
            for name in tokens[6:]:
                if name != ",":
                    side.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            side.update(name for name in tokens[1:] if name != ",")

    def cell(self, name, master, tokens, pins):
        if master not in pins:
            fail(f"{self.path}: no LEF for {master}")
        connections = {}
        index = 0
        while index < len(tokens):
            if tokens[index] == "." and tokens[index + 2] == "(":
                pin, depth, net = tokens[index + 1], 1, []
                index += 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                    if depth:
                        net.append(tokens[index])
                    index += 1
                names = bits(net)
                if not names:
                    continue
                if len(names) == 1 and pin in pins[master]:
                    connections[pin] = names[0]
                else:
                    width = len(names)
                    for offset, net_name in enumerate(names):
                        connections[f"{pin}[{width - 1 - offset}]"] = net_name
            else:
                index += 1
        self.cells[name] = (master, connections)
        for pin, net in connections.items():
            direction = pins[master].get(pin, pins[master].get(pin.split("[")[0]))
            if direction is None:
                fail(f"{self.path}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in self.driver:
                    fail(f"{self.path}: net {net} has two drivers")
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if REGISTER.match(master)}


def lef_pins(paths):
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


# ======================================================================
# Cones
# ======================================================================

def fan_in(netlist, net, cone, leaves):
    """Cells of the logic that drives a net, up to registers, macros and ports."""
    stack = [net]
    while stack:
        net = stack.pop()
        if net in netlist.inputs:
            leaves.add(net)
            continue
        if net not in netlist.driver:
            fail(f"{netlist.path}: net {net} has no driver")
        cell, _ = netlist.driver[net]
        if netlist.sequential(cell):
            leaves.add(net)
            continue
        if cell in cone:
            continue
        cone.add(cell)
        master, connections = netlist.cells[cell]
        for pin, input_net in connections.items():
            if netlist.driver.get(input_net) != (cell, pin):
                stack.append(input_net)


def fan_out_registers(netlist, nets):
    """Registers that the logic behind these nets reaches."""
    reached, seen, stack = set(), set(), list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in netlist.loads[net]:
            if netlist.sequential(cell):
                if REGISTER.match(netlist.cells[cell][0]):
                    reached.add(cell)
                continue
            master, connections = netlist.cells[cell]
            for out_pin, out_net in connections.items():
                if netlist.driver.get(out_net) == (cell, out_pin):
                    stack.append(out_net)
    return reached


def removable(base, changed):
    """Base cells whose every load is a removed cell or a changed register's D."""
    cone, leaves = set(), set()
    ends = set()
    for register in changed:
        net = base.cells[register][1]["D"]
        ends.add((register, "D"))
        fan_in(base, net, cone, leaves)
    removed = set()
    grown = True
    while grown:
        grown = False
        for cell in sorted(cone - removed):
            outputs = [net for pin, net in base.cells[cell][1].items() if base.driver.get(net) == (cell, pin)]
            loads = [load for net in outputs for load in base.loads[net]]
            if any(net in base.outputs for net in outputs):
                continue
            if all(load[0] in removed or load in ends for load in loads):
                removed.add(cell)
                grown = True
    return removed


def port_buffer(base, port):
    """The base's buffer behind an input port, where it has exactly one."""
    loads = base.loads.get(port, [])
    if len(loads) == 1 and BUFFER.match(base.cells[loads[0][0]][0]):
        return loads[0][0], base.cells[loads[0][0]][1]
    return None, None


# ======================================================================
# Plan
# ======================================================================

def tcl(word):
    return "{" + word + "}"


def db_name(name):
    """An instance name as the layout database holds it, brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    pins = lef_pins(args.lefs)
    base = Netlist(args.base, pins)
    new = Netlist(args.new, pins)

    added = sorted(new.registers() - base.registers())
    if not added:
        fail("the new netlist adds no register")
    added_outputs = [net for register in added for pin, net in new.cells[register][1].items()
                     if new.driver.get(net) == (register, pin)]
    changed = sorted(fan_out_registers(new, added_outputs) - set(added))
    missing = [register for register in changed if register not in base.cells]
    if missing:
        fail(f"changed registers not in the base: {missing}")

    # Cones of the new netlist
    cone, leaves = set(), set()
    for register in added + changed:
        fan_in(new, new.cells[register][1]["D"], cone, leaves)

    # Cone inputs in the base
    sources = {}
    for net in sorted(leaves):
        if net in new.inputs:
            buffer, connections = port_buffer(base, net)
            if buffer is None:
                sources[net] = ("port", net)
            else:
                output = [pin for pin, name in connections.items() if base.driver.get(name) == (buffer, pin)]
                sources[net] = ("pin", buffer, output[0])
            continue
        cell, pin = new.driver[net]
        if cell in added:
            sources[net] = ("new", cell, pin)
        elif cell in base.cells:
            if pin not in base.cells[cell][1]:
                fail(f"base {cell} has no pin {pin}")
            sources[net] = ("pin", cell, pin)
        else:
            fail(f"cone input {net} comes from {cell}, which the base lacks")

    # New nets: every output net of a cone cell or an added register
    names = {}
    for cell in sorted(cone) + added:
        for pin, net in new.cells[cell][1].items():
            if new.driver.get(net) == (cell, pin) and net not in names:
                names[net] = f"{PREFIX}n{len(names)}"
    cells = {cell: f"{PREFIX}{index}" for index, cell in enumerate(sorted(cone))}

    def reference(net):
        if net in names:
            return f"net {tcl(names[net])}"
        source = sources[net]
        if source[0] == "port":
            return f"port {tcl(source[1])}"
        return f"pin {tcl(db_name(source[1]))} {source[2]}"

    removed = removable(base, changed)

    lines = [
        "# Generated by eco/cones.py, do not edit",
        f"# base {base.digest}",
        f"# new  {new.digest}",
        "",
        "set eco_removed {",
        *[f"    {tcl(db_name(cell))}" for cell in sorted(removed)],
        "}",
        "",
        "set eco_nets {",
        *[f"    {tcl(name)}" for name in names.values()],
        "}",
        "",
        "# name master: cone cells, then added registers",
        "set eco_cells {",
        *[f"    {{{tcl(cells[cell])} {new.cells[cell][0]}}}" for cell in sorted(cone)],
        *[f"    {{{tcl(db_name(register))} {new.cells[register][0]}}}" for register in added],
        "}",
        "set eco_registers {",
        *[f"    {tcl(db_name(register))}" for register in added],
        "}",
        "",
        "# instance pin source",
        "set eco_pins {",
    ]
    for cell in sorted(cone) + added:
        instance = cells.get(cell, db_name(cell))
        for pin, net in sorted(new.cells[cell][1].items()):
            if pin == "CLK":
                continue
            lines.append(f"    {{{tcl(instance)} {pin} {reference(net)}}}")
    for register in changed:
        lines.append(f"    {{{tcl(db_name(register))} D {reference(new.cells[register][1]['D'])}}}")
    lines += ["}", ""]
    Path(args.plan).write_text("\n".join(lines))

    report = [
        f"base netlist {args.base} sha256 {base.digest}",
        f"new netlist  {args.new} sha256 {new.digest}",
        f"registers added    {len(added)}",
        *[f"  {register}" for register in added],
        f"registers changed  {len(changed)}",
        *[f"  {register}" for register in changed],
        f"cone cells added   {len(cone)}",
        f"cone inputs        {len(leaves)}",
        *[f"  {net:40s} {' '.join(sources[net])}" for net in sorted(leaves)],
        f"base cells removed {len(removed)}",
        *[f"  {cell} {base.cells[cell][0]}" for cell in sorted(removed)],
    ]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:6 + len(added) + len(changed)]))


if __name__ == "__main__":
    main()

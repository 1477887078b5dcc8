#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cones.py    Changed registers and their new fan-in cones
# ----------------------------------------------------------------------
"""usage: cones.py BASE NEW --liberty LIB... --cones CONES.json --report REPORT.txt [--keep PORT:REGISTER]...

BASE is the release's final or synthesized netlist and NEW the
synthesized patched RTL. Every net of both is simulated on the same
random patterns, with each register, macro and input port of one name
driven alike in both. A register or port of NEW whose input differs
from BASE is changed; a register that BASE lacks is added. The fan-in
cone of each changed or added register and port is taken from NEW and
cut at the first nets that BASE already holds (the same or the inverted
function), so that only logic that BASE lacks is listed. A changed
register keeps its old cone where one input pin of it, given a net of
NEW, yields the new next state with fewer new cells, or where several
pins do so for the changed registers together. --keep names a path from
an input port to a register (a prefix of its cell name) that takes no
new cell: a pin whose net the port drives is left alone where its cell
reaches that register. The cone's inputs that such a port drives are
marked late, so that the cone's synthesis keeps them near its outputs.
"""

import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 8192
BLOCK = 512
SEED = "ccal-eco"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01]+|\d+|\S")
SCAN_PINS = {"SE", "SI"}

# Where fewer than this share of the patterns differ from a constant,
# a match is taken as chance and the cone goes on past the net.
ACTIVE = 1 / 256

# A match whose joint support has at most this many leaves is tried on
# every combination of them, and taken only if it holds on all.
PROOF_LEAVES = 24

# Past this many leaves a support is not compared.
SUPPORT_LIMIT = 400


def fail(message):
    sys.exit(f"cones.py: {message}")


# ======================================================================
# Liberty
# ======================================================================

class Function:
    """A Liberty function, read into a tree of operators."""

    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()01]", text)
        self.position = 0
        self.inputs = []
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            fail(f"cannot read function {text!r}")
        python = self.render(self.tree, lambda name: name, "M", "0", lambda term: f"(M ^ {term})")
        self.code = eval(f"lambda M, {', '.join(self.inputs) or '_'}: {python}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("|", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("^", terms)

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() not in (None, "+", "|", "^", ")", "'"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else ("&", terms)

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("!", self.parse_not())
        term = self.parse_primary()
        while self.peek() == "'":
            self.take()
            term = ("!", term)
        return term

    def parse_primary(self):
        token = self.take()
        if token == "(":
            term = self.parse_or()
            if self.take() != ")":
                fail(f"unbalanced function {self.text!r}")
            return term
        if token in ("0", "1"):
            return ("const", token == "1")
        if token not in self.inputs:
            self.inputs.append(token)
        return ("pin", token)

    def render(self, tree, name, one, zero, invert):
        kind, body = tree
        if kind == "pin":
            return name(body)
        if kind == "const":
            return one if body else zero
        if kind == "!":
            return invert(self.render(body, name, one, zero, invert))
        return "(" + f" {kind} ".join(self.render(term, name, one, zero, invert) for term in body) + ")"

    def verilog(self, names):
        """The function as a Verilog expression of the nets on its pins."""
        return self.render(self.tree, lambda pin: names[pin], "1'b1", "1'b0", lambda term: f"~{term}")

    def __call__(self, mask, values):
        return self.code(mask, *[values[name] for name in self.inputs]) if self.inputs else self.code(mask, 0)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False

    def direction(self, pin):
        return self.directions.get(pin, self.directions.get(pin.split("[")[0]))


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            if name in cells:
                continue
            body = text[start:end]
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable|memory)\s*\(", body))
            marks = [(match.start(), match.group(1)) for match in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", body)]
            for (mark, pin), (next_mark, _) in zip(marks, marks[1:] + [(len(body), None)]):
                part = body[mark:next_mark]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", part)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", part)
                if direction and direction.group(1) in ("input", "output", "inout"):
                    cell.directions.setdefault(pin, direction.group(1))
                if function and direction and direction.group(1) == "output":
                    cell.functions[pin] = function.group(1)
            cells[name] = cell
    assign = Cell("assign")
    assign.directions = {"A": "input", "Y": "output"}
    assign.functions = {"Y": "A"}
    cells["assign"] = assign
    return cells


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
    """Net names of a connection, most significant first."""
    names, index = [], 0
    tokens = [token for token in tokens if token not in ("{", "}", ",")]
    while index < len(tokens):
        name = tokens[index]
        if re.match(r"\d+'[bB]", name):
            names.extend(f"1'b{bit}" for bit in name.split("'")[1][1:])
            index += 1
        elif index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            names.append(f"{plain(name)}[{tokens[index + 2]}]")
            index += 4
        else:
            names.append(plain(name))
            index += 1
    return names


class Netlist:
    def __init__(self, path, library):
        data = Path(path).read_bytes()
        self.path = str(path)
        self.digest = hashlib.sha256(data).hexdigest()
        self.library = library
        self.cells = {}
        self.inputs, self.outputs = [], []
        self.driver = {}
        self.loads = defaultdict(list)
        for tokens in statements(data.decode()):
            if not tokens:
                continue
            if tokens[0] in ("input", "output"):
                self.port(tokens)
            elif tokens[0] == "assign":
                target, source = bits(tokens[1:tokens.index("=")]), bits(tokens[tokens.index("=") + 1:])
                for number, (left, right) in enumerate(zip(target, source)):
                    self.cell(f"assign:{left}", "assign", {"A": right, "Y": left})
            elif tokens[0] in ("module", "endmodule", "wire"):
                continue
            elif len(tokens) > 2 and tokens[2] == "(":
                self.instance(plain(tokens[1]), tokens[0], tokens[3:])

    def port(self, tokens):
        side = self.inputs if tokens[0] == "input" else self.outputs
        names = [token for token in tokens[1:] if token != ","]
        if names[0] == "[":
            high, low = int(names[1]), int(names[3])
            for name in names[5:]:
                side.extend(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            side.extend(names)

    def instance(self, name, master, tokens):
        if master not in self.library:
            if "." in tokens:
                fail(f"{self.path}: no Liberty view of {master} ({name})")
            return
        connections, index = {}, 0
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
                if len(names) == 1 and self.library[master].direction(pin) and pin in self.library[master].directions:
                    connections[pin] = names[0]
                else:
                    for offset, net_name in enumerate(names):
                        connections[f"{pin}[{len(names) - 1 - offset}]"] = net_name
            else:
                index += 1
        self.cell(name, master, connections)

    def cell(self, name, master, connections):
        self.cells[name] = (master, connections)
        for pin, net in connections.items():
            direction = self.library[master].direction(pin)
            if direction is None:
                fail(f"{self.path}: {master} has no pin {pin}")
            if direction == "output":
                if net in self.driver:
                    fail(f"{self.path}: net {net} has two drivers")
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def sequential(self, name):
        return self.library[self.cells[name][0]].sequential

    def outputs_of(self, name):
        return {pin: net for pin, net in self.cells[name][1].items() if self.driver.get(net) == (name, pin)}


# ======================================================================
# Simulation
# ======================================================================

MASK = (1 << WIDTH) - 1


def pattern(key, seed=SEED):
    """Random bits of one leaf, drawn alike in both netlists. Each block
    of patterns leans the leaf towards 0 or 1 by its own draw, so that
    wide ANDs and ORs also switch."""
    draw = random.Random(f"{seed}:{key}")
    value = 0
    for block in range(WIDTH // BLOCK):
        lean = draw.choice((0, 0, 0, 1, 2, 3, -1, -2, -3))
        word = draw.getrandbits(BLOCK)
        for _ in range(abs(lean)):
            word = word & draw.getrandbits(BLOCK) if lean > 0 else word | draw.getrandbits(BLOCK)
        value |= word << (block * BLOCK)
    return value


class Simulator:
    """Values of nets on the random patterns, or over all combinations of
    the leaves given (keys to values, mask of the combinations)."""

    def __init__(self, netlist, leaves=None, mask=MASK, seed=SEED):
        self.netlist = netlist
        self.leaves = leaves
        self.mask = mask
        self.seed = seed
        self.values = {"1'b0": 0, "1'b1": mask}
        self.functions = {}

    def leaf(self, net):
        """The key of a net that no logic drives, or None."""
        if net in self.netlist.inputs:
            return f"port:{net}"
        if net not in self.netlist.driver:
            return f"undriven:{net}"
        cell, pin = self.netlist.driver[net]
        if self.netlist.sequential(cell):
            return f"cell:{cell}/{pin}"
        return None

    def over(self, leaves, mask):
        """The same netlist simulated over other leaf values."""
        return Simulator(self.netlist, leaves, mask)

    def leaf_value(self, key):
        if key == "port:scan_en":
            return 0
        return pattern(key, self.seed) if self.leaves is None else self.leaves[key]

    def function(self, master, pin):
        if (master, pin) not in self.functions:
            text = self.netlist.library[master].functions.get(pin)
            if text is None:
                fail(f"{master}/{pin} has no function")
            self.functions[(master, pin)] = Function(text)
        return self.functions[(master, pin)]

    def value(self, net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            key = self.leaf(net)
            if key:
                self.values[net] = self.leaf_value(key)
                stack.pop()
                continue
            cell, pin = self.netlist.driver[net]
            master, connections = self.netlist.cells[cell]
            function = self.function(master, pin)
            missing = [connections[name] for name in function.inputs
                       if connections.get(name) is not None and connections[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values[connections[name]] if name in connections else 0 for name in function.inputs}
            self.values[net] = function(self.mask, inputs) & self.mask
            stack.pop()
        return self.values[net]

    def support(self, net, limit):
        """Keys of the leaves behind a net, or None past limit of them."""
        keys, seen, stack = set(), set(), [net]
        while stack:
            net = stack.pop()
            if net in seen or net in ("1'b0", "1'b1"):
                continue
            seen.add(net)
            key = self.leaf(net)
            if key:
                if key != "port:scan_en":
                    keys.add(key)
                if len(keys) > limit:
                    return None
                continue
            cell, pin = self.netlist.driver[net]
            master, connections = self.netlist.cells[cell]
            stack.extend(connections[name] for name in self.function(master, pin).inputs if name in connections)
        return keys


def forced(sim, net, cell, pin, value):
    """A net's value with one input pin of a cell in its fan-in forced."""
    netlist = sim.netlist
    values = {}
    stack = [net]
    while stack:
        top = stack[-1]
        if top in values:
            stack.pop()
            continue
        driver = netlist.driver.get(top)
        if driver is None or netlist.sequential(driver[0]) or not reaches(netlist, cell, top):
            values[top] = sim.value(top)
            stack.pop()
            continue
        master, connections = netlist.cells[driver[0]]
        function = sim.function(master, driver[1])
        missing = [connections[name] for name in function.inputs if name in connections and
                   not (driver[0] == cell and name == pin) and connections[name] not in values]
        if missing:
            stack.extend(missing)
            continue
        inputs = {name: value if (driver[0] == cell and name == pin) else
                  values[connections[name]] if name in connections else 0 for name in function.inputs}
        values[top] = function(sim.mask, inputs) & sim.mask
        stack.pop()
    return values[net]


def forced_multi(sim, net, values):
    """A net's value with several input pins of cells in its fan-in
    forced: values maps (cell, pin) to the value of each."""
    netlist = sim.netlist
    cells = {cell for cell, _ in values}
    result = {}
    stack = [net]
    while stack:
        top = stack[-1]
        if top in result:
            stack.pop()
            continue
        driver = netlist.driver.get(top)
        if driver is None or netlist.sequential(driver[0]) or not any(reaches(netlist, cell, top) for cell in cells):
            result[top] = sim.value(top)
            stack.pop()
            continue
        master, connections = netlist.cells[driver[0]]
        function = sim.function(master, driver[1])
        missing = [connections[name] for name in function.inputs if name in connections and
                   (driver[0], name) not in values and connections[name] not in result]
        if missing:
            stack.extend(missing)
            continue
        inputs = {name: values[(driver[0], name)] if (driver[0], name) in values else
                  result[connections[name]] if name in connections else 0 for name in function.inputs}
        result[top] = function(sim.mask, inputs) & sim.mask
        stack.pop()
    return result[net]


FANOUT = {}


def reaches(netlist, cell, net):
    """Whether a net lies in the combinational fan-out of a cell."""
    key = (id(netlist), cell)
    if key not in FANOUT:
        found, stack = set(), list(netlist.outputs_of(cell).values())
        while stack:
            top = stack.pop()
            if top in found:
                continue
            found.add(top)
            for load, _ in netlist.loads[top]:
                if not netlist.sequential(load):
                    stack.extend(netlist.outputs_of(load).values())
        FANOUT[key] = found
    return net in FANOUT[key]


def active(value):
    ones = bin(value).count("1")
    return min(ones, WIDTH - ones) >= WIDTH * ACTIVE


def combinations(keys):
    """Each key's column of the full truth table over the keys."""
    keys = sorted(keys)
    size = 1 << len(keys)
    columns = {}
    for index, key in enumerate(keys):
        column, width = ((1 << (1 << index)) - 1) << (1 << index), 2 << index
        while width < size:
            column |= column << width
            width *= 2
        columns[key] = column
    return columns, (1 << size) - 1


def proved_equal(first, first_net, second, second_net, invert=False):
    """False where the two nets depend on other leaves, True or False
    where their support is small enough to try every combination, and
    None otherwise. first and second simulate their netlists."""
    keys = first.support(first_net, SUPPORT_LIMIT)
    other = second.support(second_net, SUPPORT_LIMIT)
    if keys is not None and other is not None and keys != other:
        return False
    if keys is None or other is None or len(keys) > PROOF_LEAVES:
        return None
    columns, mask = combinations(keys)
    left = first.over(columns, mask).value(first_net)
    right = second.over(columns, mask).value(second_net)
    return left == (right ^ mask if invert else right)


# ======================================================================
# Changes and cones
# ======================================================================

def compared_pins(base, new, cell):
    """Data inputs of a sequential cell that both netlists hold."""
    library = new.library
    pins = []
    for pin, net in sorted(new.cells[cell][1].items()):
        if pin in SCAN_PINS or library[new.cells[cell][0]].direction(pin) != "input":
            continue
        if pin == "CLK" or pin.lower().startswith("clk") or pin not in base.cells[cell][1]:
            continue
        pins.append(pin)
    return pins


def reading(netlist, nets):
    """Pins of sequential cells that the logic behind these nets reaches."""
    reached, seen, stack = set(), set(), list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in netlist.loads[net]:
            if netlist.sequential(cell):
                reached.add((cell, pin))
            else:
                stack.extend(netlist.outputs_of(cell).values())
    return reached


def find_changes(base, new, base_sim, new_sim):
    base_registers = {name for name in base.cells if base.sequential(name)}
    new_registers = {name for name in new.cells if new.sequential(name)}
    added = sorted(new_registers - base_registers)
    dropped = sorted(name for name in base_registers - new_registers if not name.startswith("u_spare["))
    if dropped:
        fail(f"registers of the base that the new netlist lacks: {' '.join(dropped[:10])}")
    for name in added:
        if "D" not in new.cells[name][1]:
            fail(f"added sequential cell {name} ({new.cells[name][0]}) is not a flop with D")

    # A register input changes where its patterns differ, or where it
    # reads an added register at all, since the patterns may miss a rare
    # difference there.
    reached = reading(new, [net for name in added for net in new.outputs_of(name).values()])
    endpoints = [{"kind": "register", "name": name, "pin": "D", "net": new.cells[name][1]["D"]} for name in added]
    changed = []
    for name in sorted(new_registers & base_registers):
        for pin in compared_pins(base, new, name):
            if (name, pin) in reached or \
                    new_sim.value(new.cells[name][1][pin]) != base_sim.value(base.cells[name][1][pin]):
                changed.append(f"{name}/{pin}")
                endpoints.append({"kind": "register", "name": name, "pin": pin, "net": new.cells[name][1][pin]})
    ports = []
    for port in new.outputs:
        if port.startswith("scan_out"):
            continue
        if port not in base.outputs:
            fail(f"output port {port} is new")
        if new_sim.value(port) != base_sim.value(port):
            ports.append(port)
            endpoints.append({"kind": "port", "name": port, "pin": "", "net": port})
    return added, changed, ports, endpoints


def base_index(base, base_sim):
    """Base nets by their patterns; clock and scan nets left out."""
    index = defaultdict(list)
    for net in sorted(set(base.driver) | set(base.inputs)):
        if net in base.inputs and net.startswith(("scan_", "clk")):
            continue
        if net in base.driver and base.cells[base.driver[net][0]][0].startswith(("ICG", "TIE")):
            continue
        if net.startswith("clknet"):
            continue
        index[base_sim.value(net)].append(net)
    return index


def matches(index, base_sim, new_sim, net):
    """Base nets that carry a net of the new netlist, and those that
    carry its inverse: proved on every combination of a small support,
    else taken on the patterns where the net switches often enough."""
    value = new_sim.value(net)
    found, proved = [], True
    for invert, nets in ((False, index.get(value, [])), (True, index.get(value ^ MASK, []))):
        kept = []
        for base_net in nets:
            proof = proved_equal(new_sim, net, base_sim, base_net, invert)
            if proof or (proof is None and active(value)):
                kept.append(base_net)
                proved = proved and bool(proof)
        found.append(kept)
    return found[0], found[1], proved


def cut_cones(base, new, base_sim, new_sim, index, endpoints, added):
    cone, inputs = {}, {}
    stack = [endpoint["net"] for endpoint in endpoints]
    while stack:
        net = stack.pop()
        if net in inputs or (net in new.driver and new.driver[net][0] in cone):
            continue
        value = new_sim.value(net)
        key = new_sim.leaf(net)
        if key is not None and new.driver.get(net, (None,))[0] in added:
            inputs[net] = {"kind": "register", "name": new.driver[net][0], "pin": new.driver[net][1]}
            continue
        if key is not None and key.startswith("undriven"):
            fail(f"new netlist: net {net} has no driver")
        if key is None and value in (0, MASK) and new.cells[new.driver[net][0]][0].startswith("TIE"):
            inputs[net] = {"kind": "constant", "value": int(value == MASK)}
            continue
        same, inverse, proved = matches(index, base_sim, new_sim, net)
        if same or inverse:
            inputs[net] = {"kind": "base", "nets": same, "inverse": inverse, "invert": not same, "proved": proved}
            continue
        if key is not None:
            fail(f"cone input {net} ({key}) is not in the base")
        cell, _ = new.driver[net]
        cone[cell] = new.cells[cell]
        master, connections = new.cells[cell]
        for pin, input_net in connections.items():
            if new.library[master].direction(pin) == "input":
                stack.append(input_net)
    return cone, inputs


def exclusive(netlist, cell, register, pin):
    """Whether every path from a cell ends at one pin of one register."""
    reaches(netlist, cell, None)
    for net in FANOUT[(id(netlist), cell)]:
        if net in netlist.outputs:
            return False
        for load in netlist.loads[net]:
            if netlist.sequential(load[0]) and load != (register, pin):
                return False
    return True


def rectify(base, new, base_sim, new_sim, index, endpoint, added, checks):
    """The pin of the base cone of a changed register at which one net of
    the new netlist, put in place of the old one, gives the new next
    state with the fewest new cells: the rest of the cone, such as the
    clear's path into the status registers, stays as it is. None where
    no pin does better than the whole new cone."""
    register, register_pin = endpoint["name"], endpoint["pin"]
    target = base.cells[register][1][register_pin]
    goal = new_sim.value(endpoint["net"])
    best = (len(cut_cones(base, new, base_sim, new_sim, index, [endpoint], added)[0]), None)
    candidates = {}
    stack = [endpoint["net"]]
    while stack:
        net = stack.pop()
        if net in candidates:
            continue
        candidates[net] = new_sim.value(net)
        if net in new.driver and not new.sequential(new.driver[net][0]):
            master, connections = new.cells[new.driver[net][0]]
            stack.extend(connections[pin] for pin in connections if new.library[master].direction(pin) == "input")
    costs = {}

    for cell in sorted(base_cone(base, target)):
        if not exclusive(base, cell, register, register_pin):
            continue
        master, connections = base.cells[cell]
        for pin in sorted(connections):
            if base.library[master].direction(pin) != "input" or kept_path(base, cell, pin):
                continue
            low, high = forced(base_sim, target, cell, pin, 0), forced(base_sim, target, cell, pin, MASK)
            care = low ^ high
            if (goal ^ low) & (goal ^ high) or bin(care).count("1") < WIDTH * ACTIVE:
                continue
            want = ~(goal ^ high) & care & MASK
            for net, value in candidates.items():
                if kept_net(base, new, cell, net):
                    continue
                for invert in (False, True):
                    if ((value ^ MASK if invert else value) & care) != want:
                        continue
                    if net not in costs:
                        costs[net] = len(cut_cones(base, new, base_sim, new_sim, index,
                                                   [{"net": net}], added)[0])
                    cost = costs[net] + invert
                    if cost >= best[0]:
                        continue
                    base_check, new_check = checks
                    value_check = new_check.value(net) ^ (MASK if invert else 0)
                    if forced(base_check, target, cell, pin, value_check) != new_check.value(endpoint["net"]):
                        continue
                    best = (cost, {"kind": "pin", "name": cell, "pin": pin, "net": net, "invert": invert,
                                   "register": f"{register}/{register_pin}", "target": target,
                                   "goal": endpoint["net"]})
    return best[1]


KEPT = []


def kept_path(netlist, cell, pin):
    """Whether a new net at this pin would lie on a kept path."""
    net = netlist.cells[cell][1][pin]
    for port, register in KEPT:
        if port not in netlist.inputs or not (net == port or reaches_from_port(netlist, port, net)):
            continue
        reaches(netlist, cell, None)
        for out in FANOUT[(id(netlist), cell)]:
            if any(netlist.sequential(load) and load.replace("\\", "").startswith(register)
                   for load, _ in netlist.loads[out]):
                return True
    return False


def kept_net(base, new, cell, net):
    """Whether a net of NEW that a kept port drives would enter a kept
    register through this base cell."""
    for port, register in KEPT:
        if port not in new.inputs or not (net == port or reaches_from_port(new, port, net)):
            continue
        reaches(base, cell, None)
        for out in FANOUT[(id(base), cell)]:
            if any(base.sequential(load) and load.replace("\\", "").startswith(register)
                   for load, _ in base.loads[out]):
                return True
    return False


def port_depths(netlist, ports):
    """Cells between the ports given and each net that they drive."""
    depth = {port: 0 for port in ports if port in netlist.inputs}
    level = list(depth)
    while level:
        following = []
        for net in level:
            for load, _ in netlist.loads[net]:
                if netlist.sequential(load):
                    continue
                for out in netlist.outputs_of(load).values():
                    if out not in depth:
                        depth[out] = depth[net] + 1
                        following.append(out)
        level = following
    return depth


PORT_FANOUT = {}


def reaches_from_port(netlist, port, net):
    key = (id(netlist), port)
    if key not in PORT_FANOUT:
        found, stack = set(), [port]
        while stack:
            top = stack.pop()
            if top in found:
                continue
            found.add(top)
            for load, _ in netlist.loads[top]:
                if not netlist.sequential(load):
                    stack.extend(netlist.outputs_of(load).values())
        PORT_FANOUT[key] = found
    return net in PORT_FANOUT[key]


def confined(netlist, cell, ends):
    """Whether every path from a cell ends at one of the register pins
    given, and none at a port."""
    reaches(netlist, cell, None)
    for net in FANOUT[(id(netlist), cell)]:
        if net in netlist.outputs:
            return False
        for load in netlist.loads[net]:
            if netlist.sequential(load[0]) and load not in ends:
                return False
    return True


def ones(value):
    return bin(value).count("1")


def joint_rectify(base, new, base_sim, new_sim, index, endpoints, added, checks, steps=20):
    """Pins of the base cones of the changed registers at which nets of
    the new netlist, put in place of the old ones, give every new next
    state together. Where one base cell feeds several changed registers
    (a flag's kept value feeds the flag and the interrupt), no pin is
    exclusive to one register, so one pin cannot take the change.

    Only a net of NEW that equals a base net while the added registers
    hold 0 (their reset value) may take the place of that base net: the
    change then leaves the old function wherever the new registers are
    idle. A move puts such a net on every load of the base net inside the
    changed cones, so that a case that the patterns seldom reach (an event
    of flag 1 at a clearing edge) changes with the rest, or any net of
    the new cones on one pin of a cell that feeds one changed register
    alone. Moves are taken one at a time, each
    the one that leaves the fewest patterns wrong (on both draws) for the
    new cells that it costs. None where the mismatches do not reach zero."""
    ends = {(end["name"], end["pin"]) for end in endpoints}
    base_check, new_check = checks
    draws = ((base_sim, new_sim), (base_check, new_check))
    registers = []
    for end in endpoints:
        target = base.cells[end["name"]][1][end["pin"]]
        registers.append({"register": f"{end['name']}/{end['pin']}", "target": target, "goal": end["net"],
                          "values": [draw[1].value(end["net"]) for draw in draws],
                          "cone": base_cone(base, target)})
    cells = set().union(*(entry["cone"] for entry in registers))

    # Nets of the new cones, and what each equals with the added
    # registers idle
    idle = Simulator(new)
    for name in added:
        for pin, net in new.outputs_of(name).items():
            idle.values[net] = MASK if pin == "QN" else 0
    candidates = set()
    stack = [end["net"] for end in endpoints]
    while stack:
        net = stack.pop()
        if net in candidates:
            continue
        candidates.add(net)
        if net in new.driver and not new.sequential(new.driver[net][0]):
            master, connections = new.cells[new.driver[net][0]]
            stack.extend(connections[pin] for pin in connections if new.library[master].direction(pin) == "input")

    moves = []
    for net in sorted(candidates):
        if idle.value(net) == new_sim.value(net):
            continue
        for base_net in index.get(idle.value(net), []):
            loads = [(cell, pin) for cell, pin in base.loads[base_net]
                     if cell in cells and confined(base, cell, ends) and not kept_path(base, cell, pin)
                     and not kept_net(base, new, cell, net)]
            if not loads:
                continue
            moves.append((net, tuple(loads)))

    # Where a register has cells of its own, any net of the new cones may
    # take one of their pins, as for a register alone. These moves come
    # after the others.
    groups = len(moves)
    for entry, end in zip(registers, endpoints):
        for cell in sorted(entry["cone"]):
            if not exclusive(base, cell, end["name"], end["pin"]):
                continue
            master, connections = base.cells[cell]
            for pin in sorted(connections):
                if base.library[master].direction(pin) != "input" or kept_path(base, cell, pin):
                    continue
                moves += [(net, ((cell, pin),)) for net in sorted(candidates) if not kept_net(base, new, cell, net)]

    costs = {}

    def cost(net):
        if net not in costs:
            costs[net] = len(cut_cones(base, new, base_sim, new_sim, index, [{"net": net}], added)[0])
        return costs[net]

    def wrong_of(entry, chosen):
        total = 0
        for number, (base_draw, new_draw) in enumerate(draws):
            values = {key: new_draw.value(net) for key, net in chosen.items() if key[0] in entry["cone"]}
            got = forced_multi(base_draw, entry["target"], values) if values else base_draw.value(entry["target"])
            total += ones(got ^ entry["values"][number])
        return total

    chosen = {}
    wrong = [wrong_of(entry, chosen) for entry in registers]
    phase = moves[:groups]
    for _ in range(steps):
        if not sum(wrong):
            break
        best = None
        for net, loads in phase:
            if any(load in chosen for load in loads):
                continue
            trial = {**chosen, **{load: net for load in loads}}
            left = [wrong_of(entry, trial) if any(load[0] in entry["cone"] for load in loads) else wrong[number]
                    for number, entry in enumerate(registers)]
            if sum(left) >= sum(wrong):
                continue
            score = (sum(wrong) - sum(left)) / (cost(net) + 1)
            if best is None or score > best[0] or (score == best[0] and sum(left) < sum(best[1])):
                best = (score, left, trial)
        if best is None and len(phase) < len(moves):
            phase = moves
            continue
        if best is None:
            break
        wrong, chosen = best[1], best[2]
    if sum(wrong):
        return None

    # A net of NEW that the change already builds, and that equals a base
    # net while the added registers are idle, also takes that base net's
    # other loads where every register stays right: the patterns may
    # never reach the case that needs it (on the compact outline, an
    # event of flag 1 at its clearing edge, which the interrupt then
    # missed).
    built, stack = set(), list(chosen.values())
    while stack:
        net = stack.pop()
        if net in built:
            continue
        built.add(net)
        if net in new.driver and not new.sequential(new.driver[net][0]):
            master, connections = new.cells[new.driver[net][0]]
            stack.extend(connections[pin] for pin in connections if new.library[master].direction(pin) == "input")
    for net, loads in moves[:groups]:
        if net not in built or any(load in chosen for load in loads):
            continue
        trial = {**chosen, **{load: net for load in loads}}
        if all(wrong_of(entry, trial) == 0 for entry in registers):
            chosen = trial

    served = {key: [entry["register"] for entry in registers if key[0] in entry["cone"]] for key in chosen}
    pin_ends = [{"kind": "pin", "name": cell, "pin": pin, "net": net, "invert": False,
                 "register": " ".join(served[(cell, pin)])} for (cell, pin), net in sorted(chosen.items())]
    rectified = [{"register": entry["register"], "target": entry["target"], "goal": entry["goal"]} for entry in registers]
    return pin_ends, rectified


def base_cone(netlist, net):
    """Combinational cells behind a net, up to sequential cells."""
    cells, stack = set(), [net]
    while stack:
        top = stack.pop()
        driver = netlist.driver.get(top)
        if driver is None or driver[0] in cells or netlist.sequential(driver[0]):
            continue
        cells.add(driver[0])
        master, connections = netlist.cells[driver[0]]
        stack.extend(connections[pin] for pin in connections if netlist.library[master].direction(pin) == "input")
    return cells


def unloaded(base, endpoints, kept):
    """Base cells that are left without a load once the changed
    registers and ports take their new inputs, but for those whose
    output a new cone may read (kept)."""
    ends = {(end["name"], end["pin"]) for end in endpoints if end["kind"] in ("register", "pin") and end["name"] in base.cells}
    nets = [base.cells[name][1][pin] for name, pin in ends]
    nets += [end["name"] for end in endpoints if end["kind"] == "port"]
    left, stack = set(), list(nets)
    while stack:
        net = stack.pop()
        if net not in base.driver:
            continue
        cell = base.driver[net][0]
        if cell in left or base.sequential(cell):
            continue
        outputs = base.outputs_of(cell).values()
        if any(net in base.outputs or net in kept for net in outputs):
            continue
        loads = [load for net in outputs for load in base.loads[net]]
        if all(load[0] in left or load in ends for load in loads):
            left.add(cell)
            stack.extend(net for pin, net in base.cells[cell][1].items()
                         if base.library[base.cells[cell][0]].direction(pin) == "input")
    return sorted(left)


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cones", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--keep", action="append", default=[], metavar="PORT:REGISTER")
    args = parser.parse_args()
    for path in args.keep:
        port, _, register = path.partition(":")
        if not port or not register:
            fail(f"--keep {path}: not PORT:REGISTER")
        KEPT.append((port, register))

    library = read_liberty(args.liberty)
    base = Netlist(args.base, library)
    new = Netlist(args.new, library)
    base_sim, new_sim = Simulator(base), Simulator(new)

    for port, register in KEPT:
        if port not in base.inputs:
            fail(f"--keep: no input port {port} in the base")
        if not any(base.sequential(name) and name.replace("\\", "").startswith(register) for name in base.cells):
            fail(f"--keep: no register {register}* in the base")

    added, changed, ports, endpoints = find_changes(base, new, base_sim, new_sim)
    if not endpoints:
        fail("the new netlist changes no register or port")
    index = base_index(base, base_sim)

    # Changed registers keep what they can of their old cone; a second
    # draw of patterns checks each pin taken.
    checks = (Simulator(base, seed=f"{SEED}-check"), Simulator(new, seed=f"{SEED}-check"))
    alone = list(endpoints)
    for number, endpoint in enumerate(alone):
        if endpoint["kind"] == "register" and endpoint["name"] not in added:
            alone[number] = rectify(base, new, base_sim, new_sim, index, endpoint, set(added), checks) or endpoint
    rectified = [{"register": end["register"], "target": end["target"], "goal": end["goal"]}
                 for end in alone if end["kind"] == "pin"]
    for end in alone:
        if end["kind"] == "pin":
            end.pop("target")
            end.pop("goal")

    # The changed registers together, where that takes fewer new cells
    changed_ends = [end for end in endpoints if end["kind"] == "register" and end["name"] not in added]
    joint = joint_rectify(base, new, base_sim, new_sim, index, changed_ends, set(added), checks) if changed_ends else None
    endpoints = alone
    if joint:
        together = [end for end in alone if end not in changed_ends and end["kind"] != "pin"] + joint[0]
        size = len(cut_cones(base, new, base_sim, new_sim, index, together, set(added))[0])
        if size < len(cut_cones(base, new, base_sim, new_sim, index, alone, set(added))[0]):
            endpoints, rectified = together, joint[1]
    cone, inputs = cut_cones(base, new, base_sim, new_sim, index, endpoints, set(added))
    depth = port_depths(base, [port for port, _ in KEPT])
    for entry in inputs.values():
        if entry["kind"] == "base":
            entry["late"] = any(net in depth for net in entry["nets"] + entry["inverse"])
            if entry["late"]:
                entry["depth"] = {net: depth.get(net, len(base.cells)) for net in entry["nets"] + entry["inverse"]}
    left = unloaded(base, endpoints, {net for entry in inputs.values()
                                      for net in entry.get("nets", []) + entry.get("inverse", [])})

    functions = {}
    for cell, (master, connections) in cone.items():
        functions[cell] = {pin: library[master].functions[pin] for pin in connections
                           if library[master].direction(pin) == "output" and pin in library[master].functions}

    result = {
        "base": {"path": args.base, "sha256": base.digest},
        "new": {"path": args.new, "sha256": new.digest},
        "registers_added": {name: {"master": new.cells[name][0], "pins": new.cells[name][1]} for name in added},
        "registers_changed": changed,
        "ports_changed": ports,
        "endpoints": endpoints,
        "rectified": rectified,
        "cells": {cell: {"master": master, "pins": connections, "functions": functions[cell]}
                  for cell, (master, connections) in sorted(cone.items())},
        "inputs": dict(sorted(inputs.items())),
        "unloaded": {cell: base.cells[cell][0] for cell in left},
    }
    Path(args.cones).write_text(json.dumps(result, indent=1) + "\n")

    def source(net):
        entry = inputs[net]
        if entry["kind"] == "base":
            nets = entry["inverse"] if entry["invert"] else entry["nets"]
            shown = " ".join(nets[:3]) + (f" (+{len(nets) - 3})" if len(nets) > 3 else "")
            return ("inverse of " if entry["invert"] else "") + shown + ("" if entry["proved"] else "  (patterns)")
        if entry["kind"] == "register":
            return f"added register {entry['name']}/{entry['pin']}"
        return f"constant {entry['value']}"

    report = [
        f"base  {args.base} sha256 {base.digest}",
        f"new   {args.new} sha256 {new.digest}",
        f"patterns {WIDTH}; a match marked (patterns) rests on them, every other on all combinations "
        f"of at most {PROOF_LEAVES} leaves",
        f"registers added    {len(added)}",
        *[f"  {name} {new.cells[name][0]}" for name in added],
        f"registers changed  {len(changed)}",
        *[f"  {name}" for name in changed],
        f"ports changed      {len(ports)}",
        *[f"  {port}" for port in ports],
        *[f"  {end['register']} takes its new next state at {end['name']}/{end['pin']} "
          f"({base.cells[end['name']][0]}) from {'the inverse of ' if end['invert'] else ''}{end['net']}"
          for end in endpoints if end["kind"] == "pin"],
        f"registers that keep their cones but for the pins above {len(rectified)}",
        f"cone cells         {len(cone)}",
        *[f"  {cell} {master}" for cell, (master, _) in sorted(cone.items())],
        f"cone inputs        {len(inputs)}",
        *[f"  {net:24s} {source(net)}" for net in sorted(inputs)],
        f"base cells left without a load {len(left)}",
        *[f"  {cell} {base.cells[cell][0]}" for cell in left],
    ]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[3:]) if len(report) < 60 else "\n".join(report[3:8 + len(added) + len(changed) + len(ports)]))


if __name__ == "__main__":
    main()

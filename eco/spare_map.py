#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_map.py    New cones mapped onto the spare cells
# ----------------------------------------------------------------------
"""usage: spare_map.py cone CONES.json --def DEF --spares SPARES.txt --module CONE.v --cells CELLS.txt
       spare_map.py map CONES.json MAPPED.v --def DEF --spares SPARES.txt --liberty LIB...
                    --base BASE.v --new NEW.v --rtl CCAL.v --edits EDITS.tsv --report REPORT.txt
                    [--rejected EDITS.tsv]

cone writes the cut cones of cones.py as one module, and the masters of
the layout's spare gates, for synthesis with those cells alone. map
takes the synthesized module, gives each of its gates and each added
register the free spare of its kind in the nearest island, and writes
the layout's edit list and the spare_used entries of the RTL patch.
Before the list is written, the next state of every register and port
that the edits reach is proved equal to the new netlist's on a SAT
miter, with registers, macros and ports as its inputs. It stops where
that proof fails, writing the list only to --rejected if given, and
where the patch's entries differ from those chosen.
"""

import argparse
import copy
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import cones

SPARE = re.compile(r"^u_spare\[(\d+)\]\.u_island\.g_([a-z]+)(?:_(\d+))?\.")
KIND = re.compile(r"^([A-Z]+\d*?)(?:x|xp)\d")
LOGIC_KINDS = ("NAND2", "NOR2", "INV", "AOI22", "OAI22", "XOR2", "XNOR2", "BUF")
DUAL = {"NAND2": "NOR2x1_ASAP7_75t_L", "NOR2": "NAND2x1_ASAP7_75t_L",
        "AOI22": "OAI22xp5_ASAP7_75t_L", "OAI22": "AOI22xp5_ASAP7_75t_L"}
FLOP = "flop"
ROUNDS = 20

# Bits of the island's USED parameter, by the cell's generate block
USED_BITS = {"flop": 0, "nand": 2, "nor": 6, "inv": 10, "aoi": 12, "oai": 14,
             "xor": 16, "xnor": 17, "repair": 18, "hold": 19}


def fail(message):
    sys.exit(f"spare_map.py: {message}")


def kind_of(master):
    if master.startswith(("DFF", "SDF")):
        return FLOP
    match = KIND.match(master)
    return match.group(1) if match else master


def drive_of(master):
    match = re.search(r"x(p?)(\d+)_", master)
    return float(f"0.{match.group(2)}") if match and match.group(1) else float(match.group(2)) if match else 0.0


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(spots):
    spots = [spot for spot in spots if spot]
    if not spots:
        return None
    return (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))


# ======================================================================
# Layout
# ======================================================================

class Layout:
    """Masters, places and connections of the final DEF, by its names."""

    def __init__(self, path):
        data = Path(path).read_bytes()
        self.digest = hashlib.sha256(data).hexdigest()
        self.masters, self.places, self.nets = {}, {}, {}
        self.names, self.outputs = {}, set()
        section = pin = None
        pins, wiring = [], False
        for line in data.decode().splitlines():
            words = line.split()
            if not words:
                continue
            if len(words) == 3 and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                self.masters[words[1]] = words[2]
                self.names[words[1].replace("\\", "")] = words[1]
                if "(" in words:
                    at = words.index("(")
                    self.places[words[1]] = (int(words[at + 1]) / 1000, int(words[at + 2]) / 1000)
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    if "OUTPUT" in words:
                        self.outputs.add(pin)
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("(", words.index("PLACED" if "PLACED" in words else "FIXED"))
                    self.places[f"PIN {pin}"] = (int(words[at + 1]) / 1000, int(words[at + 2]) / 1000)
            elif section == "NETS":
                if words[0] == "-":
                    pins, wiring = [], False
                    self.nets[words[1]] = pins
                    self.names.setdefault(words[1].replace("\\", ""), words[1])
                    words = words[2:]
                # Connections come first; the wires after the first + are left out.
                for index, word in enumerate(words):
                    wiring = wiring or word == "+"
                    if word == "(" and not wiring and index + 2 < len(words):
                        pins.append((words[index + 1], words[index + 2]))
        self.net_of = {pin: net for net, pins in self.nets.items() for pin in pins}

    def name(self, plain):
        if plain not in self.names:
            fail(f"{plain} is not in the final DEF")
        return self.names[plain]

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN" and pin not in self.outputs:
                return ("PIN", pin)
            if instance != "PIN" and (pin in ("Y", "QN", "CON", "SN", "H", "L", "GCLK") or pin.startswith("rd_out")):
                return (instance, pin)
        return None

    def driver_place(self, net):
        driver = self.driver(net)
        if driver is None:
            return None
        return self.places.get(f"PIN {driver[1]}" if driver[0] == "PIN" else driver[0])


def read_spares(path, layout):
    """Island centres, and the free spare cells with their kinds."""
    islands, cells = {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "island":
            islands[int(words[1])] = (float(words[4]), float(words[5]))
            continue
        if ".u_tie_" in words[0]:
            continue
        match = SPARE.match(words[0].replace("\\", ""))
        if not match or words[0] not in layout.masters:
            fail(f"spare {words[0]} of {path} is not in the final DEF")
        master = layout.masters[words[0]]
        cells[words[0]] = {"island": int(match.group(1)), "block": match.group(2), "index": int(match.group(3) or 0),
                           "master": master, "kind": kind_of(master), "drive": drive_of(master),
                           "free": free(layout, words[0], master)}
    if not islands or not cells:
        fail(f"{path} lists no islands or no spare cells")
    return islands, cells


def free(layout, name, master):
    """A spare gate whose output loads nothing, or a flop whose D is tied."""
    if kind_of(master) == FLOP:
        driver = layout.driver(layout.net_of.get((name, "D"), ""))
        return bool(driver) and layout.masters.get(driver[0], "").startswith("TIELO")
    output = layout.net_of.get((name, "Y"))
    return output is None or len(layout.nets[output]) == 1


# ======================================================================
# Cone module
# ======================================================================

def identifiers(data):
    """Verilog names of the cone's nets and ports, and its cells in the
    order of their outputs. Names follow the base nets and the cone's
    structure, not the new netlist's own names, so that synthesis of the
    cone draws alike each time the RTL patch changes only spare_used."""
    def key(entry):
        if entry["kind"] == "base":
            return ("base", min(entry["nets"] + entry["inverse"]), entry["invert"])
        return (entry["kind"], str(entry.get("name", entry.get("value"))))

    names, ports, order = {}, [], []
    for index, (net, _) in enumerate(sorted(data["inputs"].items(), key=lambda item: key(item[1]))):
        names[net] = f"in_{index}"
        ports.append(("input", f"in_{index}", net))
    for index, endpoint in enumerate(data["endpoints"]):
        ports.append(("output", f"out_{index}", endpoint["net"]))

    drivers = {body["pins"][pin]: cell for cell, body in data["cells"].items() for pin in body["functions"]}
    for endpoint in data["endpoints"]:
        stack = [(endpoint["net"], False)]
        while stack:
            net, done = stack.pop()
            if net in names or net not in drivers:
                continue
            body = data["cells"][drivers[net]]
            if done:
                for pin in sorted(body["functions"]):
                    names[body["pins"][pin]] = f"w_{sum(name.startswith('w_') for name in names.values())}"
                order.append(drivers[net])
                continue
            stack.append((net, True))
            stack.extend((body["pins"][pin], False) for pin in sorted(body["pins"], reverse=True)
                         if pin not in body["functions"])
    return names, ports, order


def term(data, names, net):
    entry = data["inputs"].get(net)
    if entry is None:
        return names[net]
    if entry["kind"] == "constant":
        return f"1'b{entry['value']}"
    return f"~{names[net]}" if entry.get("invert") else names[net]


def write_cone(data, path):
    names, ports, order = identifiers(data)
    lines = ["// Generated by eco/spare_map.py from the cut cones, do not edit",
             f"module eco_cone ({', '.join(port for _, port, _ in ports)});"]
    lines += [f"  {side} {port};" for side, port, _ in ports]
    lines += [f"  wire {name};" for name in names.values() if name.startswith("w_")]
    lines.append("")
    for cell in order:
        body = data["cells"][cell]
        for pin, function in body["functions"].items():
            pins = {name: term(data, names, net) for name, net in body["pins"].items()}
            lines.append(f"  assign {names[body['pins'][pin]]} = {cones.Function(function).verilog(pins)};")
    for (side, port, net), endpoint in zip([port for port in ports if port[0] == "output"], data["endpoints"]):
        invert = "~" if endpoint.get("invert") else ""
        lines.append(f"  assign {port} = {invert}{term(data, names, net)};")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def check_mapped(data, mapped):
    """The synthesized module against the cut cones, on random patterns."""
    _, ports, _ = identifiers(data)
    simulator = cones.Simulator(mapped)
    values = {"1'b0": 0, "1'b1": cones.MASK}
    drivers = {net: (body, pin) for body in data["cells"].values() for pin, net in body["pins"].items()
               if pin in body["functions"]}
    for side, port, net in ports:
        if side == "input":
            entry = data["inputs"][net]
            values[net] = (cones.MASK if entry["value"] else 0) if entry["kind"] == "constant" else \
                simulator.value(port) ^ (cones.MASK if entry.get("invert") else 0)

    def value(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            body, pin = drivers[top]
            function = cones.Function(body["functions"][pin])
            missing = [body["pins"][name] for name in function.inputs if body["pins"][name] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[top] = function(cones.MASK, {name: values[body["pins"][name]] for name in function.inputs})
            stack.pop()
        return values[net] & cones.MASK

    for (side, port, net), endpoint in zip([port for port in ports if port[0] == "output"], data["endpoints"]):
        if simulator.value(port) != value(net) ^ (cones.MASK if endpoint.get("invert") else 0):
            fail(f"the synthesized cone differs from the cut cone at {port} ({net})")


class Composed(cones.Simulator):
    """The synthesized module with its inputs driven from the new
    netlist, so that its nets compare with those of the base."""

    def __init__(self, data, mapped, inner):
        super().__init__(mapped, inner.leaves, inner.mask)
        self.data = data
        self.inner = inner
        self.port_net = {port: net for _, port, net in identifiers(data)[1]}

    def over(self, leaves, mask):
        return Composed(self.data, self.netlist, self.inner.over(leaves, mask))

    def leaf_value(self, key):
        net = self.port_net[key.split(":", 1)[1]]
        entry = self.data["inputs"][net]
        if entry["kind"] == "constant":
            return self.mask if entry["value"] else 0
        return self.inner.value(net) ^ (self.mask if entry.get("invert") else 0)

    def support(self, net, limit):
        keys = set()
        for key in super().support(net, 1 << 20):
            inner = self.inner.support(self.port_net[key.split(":", 1)[1]], limit)
            if inner is None:
                return None
            keys |= inner
            if len(keys) > limit:
                return None
        return keys


def carried(entry):
    """Base nets that carry a cone input, and those that carry its inverse."""
    if entry["invert"]:
        return entry["inverse"], entry["nets"]
    return entry["nets"], entry["inverse"]


# ======================================================================
# Change
# ======================================================================

class Change:
    """The synthesized cone as it goes onto the layout: gates by mapped
    name, and inputs by mapped net (base nets, added registers)."""

    def __init__(self, data, mapped):
        self.data = data
        self.library = mapped.library
        self.inputs = {}
        for side, port, net in identifiers(data)[1]:
            if side == "input":
                entry = data["inputs"][net]
                if entry["kind"] == "base":
                    nets, inverse = carried(entry)
                    entry = {"kind": "base", "nets": nets, "inverse": inverse, "proved": entry["proved"],
                             "late": entry.get("late", False), "depth": entry.get("depth", {})}
                self.inputs[port] = entry
        self.alias = {body["Y"]: body["A"] for master, body in mapped.cells.values() if master == "assign"}
        self.gates = {cell: [master, dict(pins)] for cell, (master, pins) in mapped.cells.items() if master != "assign"}
        for cell, (master, pins) in self.gates.items():
            if kind_of(master) not in LOGIC_KINDS or "Y" not in pins:
                fail(f"synthesis of the cone used {master} ({cell}), which is no spare gate")

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def drivers(self):
        return {pins["Y"]: cell for cell, (_, pins) in self.gates.items()}

    def loads(self):
        loads = defaultdict(list)
        for cell, (master, pins) in self.gates.items():
            for pin, net in pins.items():
                if pin != "Y":
                    loads[self.root(net)].append((cell, pin))
        for index in range(len(self.data["endpoints"])):
            loads[self.root(f"out_{index}")].append((None, f"out_{index}"))
        return loads

    def sweep(self):
        while True:
            loads = self.loads()
            idle = [cell for cell, (_, pins) in self.gates.items() if not loads.get(pins["Y"])]
            if not idle:
                return
            for cell in idle:
                del self.gates[cell]

    def replace(self, old, new):
        for _, pins in self.gates.values():
            for pin, net in pins.items():
                if pin != "Y" and self.root(net) == old:
                    pins[pin] = new
        for alias, target in list(self.alias.items()):
            if self.root(target) == old:
                self.alias[alias] = new

    # Nets of the cone that the base already carries, the nearest to the
    # outputs first: each becomes an input, and the gates behind it drop out.
    def reuse(self, base_sim, composed):
        index = cones.base_index(base_sim.netlist, base_sim)
        drivers = self.drivers()
        stack = [self.root(f"out_{index}") for index in range(len(self.data["endpoints"]))]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            if not net.startswith("out_"):
                same, inverse, proved = cones.matches(index, base_sim, composed, net)
                if same:
                    self.inputs[f"base:{net}"] = {"kind": "base", "nets": same, "inverse": inverse, "proved": proved}
                    self.replace(net, f"base:{net}")
                    continue
            stack.extend(self.root(input_net) for pin, input_net in self.gates[drivers[net]][1].items() if pin != "Y")
        self.sweep()

    # An inverter after an inverting gate goes where every input of that
    # gate has its inverse at hand, from an inverter, a base net or one
    # dual gate built for it: the gate turns into its dual on the inverses
    # (De Morgan). The spares hold no AND, OR, AO22 or OA22.
    def push_inverters(self):
        while True:
            drivers, loads = self.drivers(), self.loads()
            inverse = {}
            for cell, (master, pins) in self.gates.items():
                if kind_of(master) == "INV":
                    inverse[self.root(pins["A"])] = pins["Y"]
                    inverse[pins["Y"]] = self.root(pins["A"])
            for net, entry in self.inputs.items():
                if net.endswith("~"):
                    inverse[net] = net[:-1]
                elif entry["kind"] == "base" and entry["inverse"]:
                    inverse.setdefault(net, f"{net}~")

            def dual_of(net):
                """The inputs of a dual gate that would give the inverse."""
                cell = drivers.get(net)
                if cell is None or kind_of(self.gates[cell][0]) not in DUAL:
                    return None
                pins = {pin: self.root(other) for pin, other in self.gates[cell][1].items() if pin != "Y"}
                return (cell, pins) if all(other in inverse for other in pins.values()) else None

            done = False
            for cell, (master, pins) in sorted(self.gates.items()):
                inner = drivers.get(self.root(pins["A"])) if kind_of(master) == "INV" else None
                if inner is None or kind_of(self.gates[inner][0]) not in DUAL or len(loads[self.gates[inner][1]["Y"]]) != 1:
                    continue
                inputs = {pin: self.root(net) for pin, net in self.gates[inner][1].items() if pin != "Y"}
                missing = [net for net in set(inputs.values()) if net not in inverse]
                if len(missing) > 1 or (missing and not dual_of(missing[0])):
                    continue
                for net in missing:
                    source, source_pins = dual_of(net)
                    self.gates[f"{source}~"] = [DUAL[kind_of(self.gates[source][0])],
                                                dict({pin: inverse[other] for pin, other in source_pins.items()},
                                                     Y=f"{net}~")]
                    inverse[net] = f"{net}~"
                for net in set(inputs.values()) | {inverse[net] for net in inputs.values()}:
                    if net.endswith("~") and net[:-1] in self.inputs and net not in self.inputs:
                        entry = self.inputs[net[:-1]]
                        self.inputs[net] = dict(entry, nets=entry["inverse"], inverse=entry["nets"])
                self.gates[inner] = [DUAL[kind_of(self.gates[inner][0])],
                                     dict({pin: inverse[net] for pin, net in inputs.items()}, Y=pins["Y"])]
                del self.gates[cell]
                done = True
                break
            self.sweep()
            if not done:
                return

    # Signals: driver item -> [(sink item, pin)]. An item is ("gate",
    # cell), ("flop", added register), ("input", cone input) or ("base",
    # base cell that takes a new input).
    def connect(self):
        self.signals = defaultdict(list)
        for cell, (master, pins) in sorted(self.gates.items()):
            for pin, net in sorted(pins.items()):
                if pin != "Y":
                    self.signals[self.source(net)].append((("gate", cell), pin))
        for index, endpoint in enumerate(self.data["endpoints"]):
            if endpoint["kind"] == "port":
                fail(f"output {endpoint['name']} changes without a register; only register inputs are patched")
            kind = "flop" if endpoint["name"] in self.data["registers_added"] else "base"
            self.signals[self.source(f"out_{index}")].append(((kind, endpoint["name"]), endpoint["pin"]))
        self.flops = sorted(self.data["registers_added"])
        self.neighbours = defaultdict(list)
        for driver, sinks in self.signals.items():
            for sink, _ in sinks:
                self.neighbours[driver].append(sink)
                self.neighbours[sink].append(driver)

    def source(self, net):
        net = self.root(net)
        if net in self.inputs:
            entry = self.inputs[net]
            if entry["kind"] == "register":
                return ("flop", entry["name"])
            if entry["kind"] == "constant":
                fail(f"a new pin would take the constant {entry['value']}, which only a spare's own tie may give")
            return ("input", net)
        drivers = self.drivers()
        if net in drivers:
            return ("gate", drivers[net])
        fail(f"net {net} of the synthesized cone has no driver")

    def levels(self):
        """Gates by their distance in gates from the changed registers."""
        level = {}
        for driver, sinks in self.signals.items():
            if driver[0] == "gate" and any(sink[0] in ("flop", "base") for sink, _ in sinks):
                level[driver] = 0
        grown = True
        while grown:
            grown = False
            for driver, sinks in self.signals.items():
                for sink, _ in sinks:
                    if driver[0] == "gate" and sink in level and level.get(driver, 1 << 20) > level[sink] + 1:
                        level[driver] = level[sink] + 1
                        grown = True
        return level


# ======================================================================
# Choice of spares
# ======================================================================

def candidates(layout, change, net):
    """Base nets of a cut input, output ports and hold cells' nets only
    where nothing else carries it. Of a late input, those fewest cells
    from its port, since a hold buffer on the way costs the path it
    delays (39 ps on sts_irq_clear)."""
    entry = change.inputs[net]
    names = entry["nets"]
    if entry.get("late"):
        fewest = min(entry["depth"].get(name, 1 << 30) for name in names)
        names = [name for name in names if entry["depth"].get(name, 1 << 30) == fewest]
    nets = [layout.name(name) for name in names]
    plain = [name for name in nets if name not in layout.outputs and layout.driver(name) and
             not layout.masters.get(layout.driver(name)[0], "").startswith("HB")]
    return plain or nets


def choose(change, layout, islands, spares):
    position = {}
    chosen = {}

    def where(item):
        if item in position:
            return position[item]
        kind, name = item
        if kind == "input":
            if name in chosen:
                return layout.driver_place(chosen[name])
            return mean(layout.driver_place(net) for net in candidates(layout, change, name))
        if kind == "base":
            return layout.places[layout.name(name)]
        return None

    # Each round moves every free item to the mean of its neighbours at
    # once, so that the order of the items plays no part.
    def settle(items):
        for _ in range(ROUNDS):
            moved = {}
            for item in items:
                spot = mean(where(other) for other in change.neighbours[item])
                if spot:
                    moved[item] = (round(spot[0], 4), round(spot[1], 4))
            position.update(moved)

    level = change.levels()
    gates = [("gate", cell) for cell in change.gates]
    settle([("flop", flop) for flop in change.flops] + gates)
    order = [("flop", flop) for flop in change.flops]
    order += sorted(gates, key=lambda item: (level.get(item, 1 << 20), position.get(item, (0, 0)), item[1]))
    waiting = list(order)

    # Flops first, then gates from the changed registers back: each takes
    # the nearest island with its kind free, the larger drive first.
    taken = {}
    used = set()
    for item in order:
        kind = FLOP if item[0] == "flop" else kind_of(change.gates[item[1]][0])
        spot = position.get(item)
        if spot is None:
            fail(f"{item[1]} connects to nothing placed")
        options = [(distance(islands[spare["island"]], spot), -spare["drive"], spare["index"], name)
                   for name, spare in spares.items()
                   if spare["kind"] == kind and spare["free"] and name not in used]
        if not options:
            fail(f"no free spare of kind {kind} is left for {item[1]}")
        name = min(options)[3]
        used.add(name)
        taken[item] = name
        position[item] = layout.places[name]
        waiting.remove(item)
        settle(waiting)

    # Each cut input from the base net whose driver is nearest its loads
    for driver, sinks in change.signals.items():
        if driver[0] == "input":
            spot = mean(where(sink) for sink, _ in sinks)
            chosen[driver[1]] = min(candidates(layout, change, driver[1]),
                                    key=lambda net: (distance(layout.driver_place(net) or (1e9, 1e9), spot), net))
    return taken, chosen


def verify(change, taken, chosen, library, spares, base_sim, new_sim):
    """The change as chosen, on the base nets that it reads, against the
    new netlist at every changed and added register."""
    inputs = defaultdict(dict)
    for driver, sinks in change.signals.items():
        for sink, pin in sinks:
            inputs[sink][pin] = driver
    values = {}

    def value(item):
        if item not in values:
            kind, name = item
            if kind == "input":
                values[item] = base_sim.value(chosen[name].replace("\\", ""))
            elif kind == "flop":
                values[item] = new_sim.leaf_value(f"cell:{name}/QN")
            else:
                master = spares[taken[item]]["master"]
                function = cones.Function(library[master].functions["Y"])
                values[item] = function(cones.MASK, {pin: value(inputs[item][pin]) for pin in function.inputs})
        return values[item] & cones.MASK

    # Base cells that take new nets are forced together, since one cell
    # may feed several changed registers.
    pins = {}
    for endpoint in change.data["endpoints"]:
        kind = "flop" if endpoint["name"] in change.data["registers_added"] else "base"
        driver = inputs[(kind, endpoint["name"])][endpoint["pin"]]
        if endpoint["kind"] == "pin":
            pins[(endpoint["name"], endpoint["pin"])] = value(driver)
        elif value(driver) != new_sim.value(endpoint["net"]):
            fail(f"the change as mapped differs from the new netlist at {endpoint['name']}/{endpoint['pin']}")
    for entry in change.data["rectified"]:
        if cones.forced_multi(base_sim, entry["target"], pins) != new_sim.value(entry["goal"]):
            fail(f"the change as mapped differs from the new netlist at {entry['register']}")


# ======================================================================
# Proof of the edit list
# ======================================================================

def edited_netlist(base, lines):
    """The base netlist with the edit list applied, and the pins that
    take a net."""
    netlist = copy.copy(base)
    netlist.path = f"{base.path} with the edits"
    netlist.cells = dict(base.cells)
    netlist.driver = dict(base.driver)
    netlist.loads = defaultdict(list, base.loads)
    connected = []
    for line in lines:
        if not line or line.startswith("#"):
            continue
        words = [word.replace("\\", "") for word in line.split("\t")]
        if words[0] == "net":
            continue
        kind, cell, pin = words[:3]
        if cell not in netlist.cells:
            fail(f"edit '{line}': no cell {cell} in {base.path}")
        master, connections = netlist.cells[cell]
        connections = dict(connections)
        netlist.cells[cell] = (master, connections)
        output = base.library[master].direction(pin) == "output"
        if kind == "disconnect":
            net = connections.pop(pin, None)
            if net is None:
                fail(f"edit '{line}': {cell}/{pin} is not connected")
            if output:
                del netlist.driver[net]
            else:
                netlist.loads[net] = [load for load in netlist.loads[net] if load != (cell, pin)]
        elif kind == "connect":
            net = words[3]
            if pin in connections:
                fail(f"edit '{line}': {cell}/{pin} is still connected")
            connections[pin] = net
            if output:
                if net in netlist.driver:
                    fail(f"edit '{line}': net {net} has a driver already")
                netlist.driver[net] = (cell, pin)
            else:
                netlist.loads[net] = netlist.loads[net] + [(cell, pin)]
            connected.append((cell, pin))
        else:
            fail(f"edit '{line}': unknown entry {kind}")
    return netlist, connected


def proof_points(edited, connected):
    """Register pins and output ports whose function the edits can
    change: those that a connected pin reaches without passing a
    register."""
    points, stack, seen = set(), [], set()
    for cell, pin in connected:
        if edited.sequential(cell):
            points.add((cell, pin))
        else:
            stack.extend(edited.outputs_of(cell).values())
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in edited.outputs:
            points.add(("port", net))
        for load, pin in edited.loads[net]:
            if edited.sequential(load):
                points.add((load, pin))
            else:
                stack.extend(edited.outputs_of(load).values())
    return sorted(points)


def smallest_case(edited, edited_net, new, new_net, names, leaves):
    """The case of a difference with as few registers and inputs at 1 as
    keep it. A leaf on a QN pin holds the inverse of its register."""
    def state(key, value):
        return value ^ key.endswith("/QN")

    def values(case):
        keys = dict(case)
        for spare, register in names.items():
            for key, value in case.items():
                if key.startswith(f"cell:{register}/"):
                    keys[f"cell:{spare}/{key.split('/')[-1]}"] = value
        return (cones.Simulator(edited, keys, 1).value(edited_net), cones.Simulator(new, case, 1).value(new_net))

    case = dict(leaves)
    first, second = values(case)
    if first == second:
        fail("proof: the solver's case does not show the difference it claims")
    for key in sorted(case):
        if state(key, case[key]):
            case[key] ^= 1
            trial = values(case)
            if trial[0] == trial[1]:
                case[key] ^= 1
            else:
                first, second = trial
    high = [key.split(":", 1)[1].rsplit("/", 1)[0] if key.startswith("cell:") else key.split(":", 1)[1]
            for key in sorted(case) if state(key, case[key])]
    return high, len(case), first, second


def prove(base, new, data, lines, taken):
    """Every register pin and output port that the edits reach, in the
    edited netlist against the new netlist, as a function of registers,
    macros and input ports (scan_en at 0). The spare flops stand for the
    added registers that they carry. Returns the report's lines, and
    the failures."""
    edited, connected = edited_netlist(base, lines)
    names = {taken[item].replace("\\", ""): item[1] for item in taken if item[0] == "flop"}
    points = proof_points(edited, connected)
    report, failures = [], []
    wanted = set(data["registers_changed"]) | {f"{name}/D" for name in data["registers_added"]}
    for cell, pin in points:
        if cell == "port":
            name, edited_net, new_net = pin, pin, pin
            if pin not in new.outputs:
                failures.append(f"the edits reach output {pin}, which the new netlist lacks")
                continue
        else:
            name = f"{names.get(cell, cell)}/{pin}"
            master = edited.cells[cell][0]
            if pin in cones.SCAN_PINS or pin == "CLK" or pin.lower().startswith("clk"):
                failures.append(f"the edits reach {cell}/{pin} ({master}), a clock or scan pin")
                continue
            register = names.get(cell, cell)
            if register not in new.cells or pin not in new.cells[register][1]:
                failures.append(f"the edits reach {cell}/{pin}, which has no counterpart in the new netlist")
                continue
            edited_net, new_net = edited.cells[cell][1][pin], new.cells[register][1][pin]
        wanted.discard(name)
        verdict, leaves = cones.prove_same(edited, edited_net, new, new_net, names)
        if verdict == "equal":
            report.append(f"  {name}")
        elif verdict == "undecided":
            failures.append(f"the next state of {name} was neither proved nor disproved within "
                            f"{cones.CONFLICT_LIMIT} conflicts")
        else:
            high, count, first, second = smallest_case(edited, edited_net, new, new_net, names, leaves)
            failures.append(f"the next state of {name} is {first} in the edited netlist and {second} in the new "
                            f"netlist with {', '.join(high) or 'nothing'} at 1 and the other {count - len(high)} "
                            f"registers and inputs of both cones at 0")
    failures += [f"{name} takes no edit, so it keeps its old next state" for name in sorted(wanted)]
    return report, failures


# ======================================================================
# Edit list and spare_used entries
# ======================================================================

def edit_list(change, layout, taken, chosen):
    level = change.levels()
    gates = sorted((item for item in taken if item[0] == "gate"), key=lambda item: (level.get(item, 0), taken[item]))
    nets = {item: f"eco_n{index}" for index, item in enumerate(gates)}
    for item in taken:
        if item[0] == "flop":
            nets[item] = layout.net_of.get((taken[item], "QN")) or fail(f"spare flop {taken[item]} has no net on QN")

    inputs = defaultdict(list)
    for driver, sinks in change.signals.items():
        net = layout.name(chosen[driver[1]]) if driver[0] == "input" else nets[driver]
        for sink, pin in sinks:
            inputs[sink].append((pin, net))

    def rewire(instance, pin, net):
        return [f"disconnect\t{instance}\t{pin}", f"connect\t{instance}\t{pin}\t{net}"]

    lines = ["# New nets"] + [f"net\t{nets[item]}" for item in gates]
    lines += ["", "# Spare gates: output to its new net, inputs from the island's ties to their signals"]
    for item in gates:
        lines += rewire(taken[item], "Y", nets[item])
        for pin, net in sorted(inputs[item]):
            lines += rewire(taken[item], pin, net)
    lines += ["", "# Spare flops: D from the new logic; CLK, SE and SI stay, and QN keeps its net"]
    for item in sorted(item for item in taken if item[0] == "flop"):
        for pin, net in sorted(inputs[item]):
            lines += rewire(taken[item], pin, net)
    lines += ["", "# Base cells that take the new next state of a changed register"]
    for item in sorted(item for item in inputs if item[0] == "base"):
        for pin, net in sorted(inputs[item]):
            lines += rewire(layout.name(item[1]), pin, net)
    return lines


def used_entries(taken, spares):
    used = defaultdict(int)
    for name in taken.values():
        spare = spares[name]
        used[spare["island"]] |= 1 << (USED_BITS[spare["block"]] + spare["index"])
    return dict(sorted(used.items()))


def entry_text(island, bits):
    digits = f"{bits:020b}"
    return f"{str(island) + ':':9s}spare_used = 20'b{'_'.join(digits[index:index + 4] for index in range(0, 20, 4))};"


def patch_entries(path):
    text = Path(path).read_text()
    function = re.search(r"function\s*\[19:0\]\s*spare_used\b(.*?)endfunction", text, re.S)
    if not function:
        fail(f"{path} has no function spare_used")
    entries = {}
    for island, base, digits in re.findall(r"\b(\d+)\s*:\s*spare_used\s*=\s*20'([bhd])([0-9a-fA-F_]+)", function.group(1)):
        entries[int(island)] = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
    return entries


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("cone", "map"))
    parser.add_argument("cones")
    parser.add_argument("mapped", nargs="?")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--module")
    parser.add_argument("--cells")
    parser.add_argument("--late")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--base")
    parser.add_argument("--new")
    parser.add_argument("--rtl")
    parser.add_argument("--edits")
    parser.add_argument("--report")
    parser.add_argument("--rejected")
    args = parser.parse_args()

    data = json.loads(Path(args.cones).read_text())
    layout = Layout(args.def_file)
    islands, spares = read_spares(args.spares, layout)

    if args.step == "cone":
        write_cone(data, args.module)
        masters = sorted({spare["master"] for spare in spares.values() if spare["kind"] in LOGIC_KINDS})
        Path(args.cells).write_text(" ".join(masters) + "\n")
        if args.late:
            names = identifiers(data)[0]
            late = sorted((names[net] for net, entry in data["inputs"].items() if entry.get("late")),
                          key=lambda name: int(name[3:]))
            Path(args.late).write_text(" ".join(late) + "\n")
        print(f"spare_map.py: {len(data['cells'])} cone cells in {args.module}, spare gates {' '.join(masters)}")
        return

    if not (args.mapped and args.liberty and args.base and args.new and args.rtl and args.edits and args.report):
        fail("map needs MAPPED.v, --liberty, --base, --new, --rtl, --edits and --report")
    library = cones.read_liberty(args.liberty)
    base, new = cones.Netlist(args.base, library), cones.Netlist(args.new, library)
    if new.digest != data["new"]["sha256"] or base.digest != data["base"]["sha256"]:
        fail(f"{args.cones} was found on other netlists than {args.base} and {args.new}")
    base_sim, new_sim = cones.Simulator(base), cones.Simulator(new)
    mapped = cones.Netlist(args.mapped, library)
    check_mapped(data, mapped)
    change = Change(data, mapped)
    synthesized = len(change.gates)
    change.reuse(base_sim, Composed(data, mapped, new_sim))
    reused = len(change.gates)
    change.push_inverters()
    change.connect()
    taken, chosen = choose(change, layout, islands, spares)
    for item, name in taken.items():
        if item[0] == "gate" and set(library[change.gates[item[1]][0]].directions) != \
                set(library[spares[name]["master"]].directions):
            fail(f"{name} has other pins than {change.gates[item[1]][0]}")
    verify(change, taken, chosen, library, spares, base_sim, new_sim)

    lines = edit_list(change, layout, taken, chosen)
    header = ["# Generated by eco/spare_map.py, do not edit",
              f"# final DEF sha256 {layout.digest}",
              f"# cones of {data['new']['path']} sha256 {data['new']['sha256']}", ""]

    proved, failures = prove(base, new, data, lines, taken)

    used = used_entries(taken, spares)
    kinds = defaultdict(int)
    for item, name in taken.items():
        kinds[spares[name]["kind"]] += 1
    report = [f"spares used {len(taken)}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))]
    for item in sorted(taken):
        spare = spares[taken[item]]
        report.append(f"  {item[1]:44s} {spare['master']:22s} {taken[item]}")
    for endpoint in data["endpoints"]:
        if endpoint["kind"] == "pin":
            report.append(f"{layout.name(endpoint['name'])} {endpoint['pin']} takes the new logic, "
                          f"for {endpoint['register']}")
    report.append(f"gates of the synthesized cone {synthesized}, {reused} after reuse of base nets, "
                  f"{len(change.gates)} after inverters pushed into gates")
    report.append("base nets read, (patterns) where the match rests on the random patterns alone")
    report += sorted({f"  {chosen[driver[1]]}" + ("" if change.inputs[driver[1]].get("proved", True) else "  (patterns)")
                      for driver in change.signals if driver[0] == "input"})
    report.append("next state proved equal to the new netlist's, registers cut, spare flops as their registers")
    report += proved
    report += [f"proof: {failure}" for failure in failures]
    report.append("spare_used entries")
    report += [f"  {entry_text(island, bits)}" for island, bits in used.items()]

    # New nets by the half perimeter of their pins
    spans = []
    for driver, sinks in change.signals.items():
        spots = [layout.driver_place(chosen[driver[1]]) if driver[0] == "input"
                 else layout.places[taken[driver]]]
        spots += [layout.places[taken[sink]] if sink in taken else layout.places[layout.name(sink[1])]
                  for sink, _ in sinks]
        spots = [spot for spot in spots if spot]
        xs, ys = [x for x, _ in spots], [y for _, y in spots]
        spans.append((max(xs) - min(xs) + max(ys) - min(ys), driver[1]))
    longest = max(spans)
    report.append(f"longest new connection {longest[0]:.1f} um half perimeter (from {longest[1]})")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))

    # No edit list goes out before the proof holds. A fault case may
    # still take the list that failed, from --rejected.
    if failures:
        if args.rejected:
            Path(args.rejected).write_text("\n".join(header + lines) + "\n")
        print("\n".join(f"spare_map.py: proof: {failure}" for failure in failures))
        fail(f"the edited netlist is not proved equal to {args.new} at {len(failures)} of "
             f"{len(proved) + len(failures)} points; no edit list written")
    Path(args.edits).write_text("\n".join(header + lines) + "\n")

    committed = patch_entries(args.rtl)
    if committed != used:
        print(f"spare_map.py: the spare_used entries of {args.rtl} differ from the spares chosen; they must read:")
        print("\n".join(f"      {entry_text(island, bits)}" for island, bits in used.items()))
        sys.exit(1)
    print(f"spare_map.py: spare_used entries of {args.rtl} match the {len(taken)} spares chosen")


if __name__ == "__main__":
    main()

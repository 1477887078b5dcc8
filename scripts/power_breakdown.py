#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py    Sign-off power by kind and by unit
# ----------------------------------------------------------------------
"""usage: power_breakdown.py --power TSV --figures JSON --def DEF --lef LEF...
                          --limits TOML --report REPORT [--units-by-kind]
"""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict, deque
from pathlib import Path

TOLERANCE_MW = 0.01
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Cell families of the kit
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
VT = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}

# Cells that the flow inserts are known by the names it gives them. The
# hold repair names its buffers holdN and the routed repair round
# eco_hold_N. The other repairs name theirs rebufferN, splitN, wireN,
# max_lengthN and load_slewN, and the port buffers inputN and outputN.
# Logic that a repair rebuilt (remapN) and the cells of the release ECO
# (eco11_N) are logic, not buffers.
HOLD = re.compile(r"^(hold|eco_hold_)\d+$")
REPAIR = re.compile(r"^(rebuffer|split|wire|max_length|load_slew|input|output)\d+$")

PORT = "PIN"


class Power:
    """Internal, switching, leakage and total power in W, and a count."""

    def __init__(self):
        self.parts = [0.0, 0.0, 0.0, 0.0]
        self.count = 0

    def add(self, parts):
        for index, value in enumerate(parts):
            self.parts[index] += value
        self.count += 1

    def merge(self, other):
        for index, value in enumerate(other.parts):
            self.parts[index] += value
        self.count += other.count

    @property
    def total_mw(self):
        return self.parts[3] * 1e3


def plain(name):
    return name.replace("\\", "")


def mw(value_w):
    return f"{value_w * 1e3:.3f}"


# ======================================================================
# Inputs
# ======================================================================

def read_power(path, faults):
    """Cell and power parts of every instance of the power file."""
    rows = {}
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        faults.append(f"{path}: {error.strerror}")
        return rows
    label = Path(path).name
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            faults.append(f"{label} line 1: header is not {' '.join(COLUMNS)}")
            return rows
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                faults.append(f"{label} line {number}: {len(fields)} columns, not {len(COLUMNS)}")
                continue
            try:
                parts = [float(field) for field in fields[2:]]
            except ValueError:
                faults.append(f"{label} line {number}: a power is not a number: {' '.join(fields[2:])}")
                continue
            if not all(math.isfinite(value) for value in parts):
                faults.append(f"{label} line {number}: a power is not finite")
                continue
            internal, switching, leakage, total = parts
            if abs(total - internal - switching - leakage) > 1e-9 + 1e-6 * abs(total):
                faults.append(f"{label} line {number}: total_w is not the sum of the parts")
                continue
            name = plain(fields[0])
            if name in rows:
                faults.append(f"{label} line {number}: {name} is listed twice")
                continue
            rows[name] = (fields[1], parts)
    if not rows and not faults:
        faults.append(f"{label}: no instances")
    return rows


def read_figures(path, names, faults):
    try:
        figures = json.loads(Path(path).read_text(encoding="utf-8"))["figures"]
    except OSError as error:
        faults.append(f"{path}: {error.strerror}")
        return {}
    except (ValueError, KeyError, TypeError):
        faults.append(f"{path}: no figures")
        return {}
    found = {}
    for name in names:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            faults.append(f"{Path(path).name}: figure {name} is missing")
        else:
            found[name] = float(value)
    return found


def read_limits(path, faults):
    """Power that sign-off adds for each macro, in mW, by cell."""
    try:
        limits = tomllib.loads(Path(path).read_text(encoding="utf-8"))
    except OSError as error:
        faults.append(f"{path}: {error.strerror}")
        return {}
    except tomllib.TOMLDecodeError as error:
        faults.append(f"{path}: {error}")
        return {}
    try:
        return {cell: float(value) for cell, value in limits.get("power", {}).get("macro_mw", {}).items()}
    except (AttributeError, TypeError, ValueError):
        faults.append(f"{Path(path).name}: power.macro_mw does not hold a figure per cell")
        return {}


# The kit's abstracts mark the clock pin of every register and clock
# gate with USE CLOCK, and of no other cell. The SRAMs are blocks, with a
# plain signal pin for their clock.
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.pins = {}

    def finish(self):
        signal = {pin: (direction, use) for pin, (direction, use) in self.pins.items()
                  if use not in ("POWER", "GROUND")}
        self.outputs = [pin for pin, (direction, _) in signal.items() if direction in ("OUTPUT", "INOUT")]
        self.clock_pins = {pin for pin, (_, use) in signal.items() if use == "CLOCK"}
        self.block = self.kind == "BLOCK"
        self.physical = not signal
        self.clock_gate = bool(self.clock_pins) and bool(CLOCK_GATE.match(self.name))
        self.register = bool(self.clock_pins) and not self.clock_gate and not self.block
        self.buffer = bool(BUFFER.match(self.name)) and not self.clock_pins


def read_lefs(paths, faults):
    masters = {}
    for path in paths:
        try:
            lines = Path(path).read_text(encoding="utf-8").splitlines()
        except OSError as error:
            faults.append(f"{path}: {error.strerror}")
            continue
        master = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                master, pin = Master(words[1]), None
                masters[master.name] = master
            elif master is None:
                continue
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master.finish()
                    master = None
            elif key == "PIN":
                pin = words[1]
                master.pins[plain(pin)] = ["INPUT", "SIGNAL"]
            elif pin is None and key == "CLASS":
                master.kind = words[1]
            elif pin is not None and key in ("DIRECTION", "USE"):
                master.pins[plain(pin)][key == "USE"] = words[1]
        if master is not None:
            faults.append(f"{path}: macro {master.name} has no END")
    return masters


class Layout:
    """Components and net pins of a DEF."""

    def __init__(self, path, faults):
        self.master = {}
        self.nets = []
        counts = {}
        section = None
        pins = None
        ended = False
        text = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        try:
            handle = open(path, encoding="utf-8")
        except OSError as error:
            faults.append(f"{path}: {error.strerror}")
            return
        with handle:
            for line in handle:
                stripped = line.lstrip()
                if section is None:
                    words = stripped.split()
                    if words and words[0] in ("COMPONENTS", "NETS"):
                        section = words[0]
                        counts[section] = int(words[1]) if words[1:2] and words[1].isdigit() else None
                    elif words[:2] == ["END", "DESIGN"]:
                        ended = True
                    continue
                if stripped.startswith("END "):
                    if stripped.split()[1] == section:
                        section, pins = None, None
                    continue
                if section == "COMPONENTS":
                    if stripped.startswith("- "):
                        words = stripped.split()
                        self.master[plain(words[1])] = words[2]
                    continue
                if stripped.startswith("- "):
                    stripped = stripped[2:].partition(" ")[2]
                    pins = []
                    self.nets.append(pins)
                if pins is None:
                    continue
                cut = len(stripped)
                for mark in ("+", ";"):
                    index = stripped.find(mark)
                    if index >= 0:
                        cut = min(cut, index)
                for instance, pin in text.findall(stripped[:cut]):
                    pins.append((plain(instance), plain(pin)))
                if cut < len(stripped):
                    pins = None
        label = Path(path).name
        if not ended:
            faults.append(f"{label}: no END DESIGN, the file is cut short")
        if counts.get("COMPONENTS") != len(self.master):
            faults.append(f"{label}: {len(self.master)} components read, "
                          f"{counts.get('COMPONENTS', 'none')} declared")
        if counts.get("NETS") != len(self.nets):
            faults.append(f"{label}: {len(self.nets)} nets read, {counts.get('NETS', 'none')} declared")


# ======================================================================
# Clock network
# ======================================================================

class Design:
    def __init__(self, layout, masters, clock_port):
        self.cell = {name: masters[master] for name, master in layout.master.items()}
        self.loads = []
        self.drivers = []
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.clock_net = None
        for index, pins in enumerate(layout.nets):
            loads, drivers = [], []
            for instance, pin in pins:
                if instance == PORT:
                    # ports of either direction end every cone
                    if pin == clock_port:
                        self.clock_net = index
                    drivers.append((instance, pin))
                    continue
                if pin in self.cell[instance].outputs:
                    drivers.append((instance, pin))
                    self.outputs[instance].append(index)
                else:
                    loads.append((instance, pin))
                    self.inputs[instance].append((pin, index))
            self.loads.append(loads)
            self.drivers.append(drivers)

    def trace_clock(self):
        """Nets that carry the clock, each marked when a clock gate lies
        on its way from the port, and the registers' clock pins reached.
        As in the timer, the clock passes every cell but registers and
        SRAMs, and a clock gate from its clock pin only."""
        self.clock_nets = {}
        self.register_gated = {}
        self.clock_on_data = set()
        self.clock_through_logic = set()
        queue = deque([(self.clock_net, False)])
        while queue:
            net, gated = queue.popleft()
            if net in self.clock_nets:
                continue
            self.clock_nets[net] = gated
            for instance, pin in self.loads[net]:
                master = self.cell[instance]
                if master.block:
                    continue
                if master.register:
                    if pin in master.clock_pins:
                        self.register_gated[instance] = gated
                    else:
                        self.clock_on_data.add(instance)
                    continue
                if master.clock_gate:
                    if pin in master.clock_pins:
                        queue.extend((output, True) for output in self.outputs[instance])
                    else:
                        self.clock_on_data.add(instance)
                    continue
                if not master.buffer:
                    self.clock_through_logic.add(instance)
                queue.extend((output, gated) for output in self.outputs[instance])

        # Sign-off puts a cell in the clock group when any of its outputs
        # carries a clock.
        self.clock_cells = {instance for instance, nets in self.outputs.items()
                            if any(net in self.clock_nets for net in nets)}

    def signoff_group(self, instance):
        master = self.cell[instance]
        if master.block:
            return "macro"
        if instance in self.clock_cells:
            return "clock"
        if master.register:
            return "sequential"
        return "combinational"

    def drives_only_sram(self, instance):
        loads = [load for net in self.outputs[instance] for load in self.loads[net]]
        return bool(loads) and all(self.cell[name].block for name, _ in loads)

    def kind(self, instance):
        master = self.cell[instance]
        if instance in self.clock_cells:
            if master.clock_gate:
                return "clock gates"
            if not master.buffer:
                return "clock, other cells"
            if self.drives_only_sram(instance):
                return "SRAM clock buffers"
            if any(self.clock_nets[net] for net in self.outputs[instance] if net in self.clock_nets):
                return "trees below gates"
            return "clock trunk"
        if master.register:
            if instance not in self.register_gated:
                return "registers off the clock"
            return "gated registers" if self.register_gated[instance] else "registers, every edge"
        if master.physical:
            return "fill, tap and decap"
        if HOLD.match(instance):
            return "hold buffers"
        if REPAIR.match(instance):
            return "repair buffers"
        return "other combinational logic"


KINDS = ["registers, every edge", "gated registers", "registers off the clock", "clock trunk",
         "trees below gates", "SRAM clock buffers", "clock gates", "clock, other cells",
         "repair buffers", "hold buffers", "other combinational logic", "fill, tap and decap"]

# rows shown only when they hold cells
RARE_KINDS = {"registers off the clock", "clock, other cells", "fill, tap and decap"}


# ======================================================================
# Units
# ======================================================================

def unit_of_name(name):
    """RTL instance of the top level that a hierarchical name lies in:
    the path up to its first u_ instance (gen_lane[0].u_lane), else its
    first part. Flat names have none."""
    parts = name.split(".")
    if len(parts) == 1:
        return None
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return parts[0]


def assign_units(design, logic):
    """Unit of every logic cell. Registers and other named cells go by
    their name and clock cells to the clock tree. A synthesized or
    inserted cell goes to the unit of the named cells that its fan-out
    reaches through other such cells, when that is one unit. Failing
    that (it drives none, or several units), it goes to the unit of the
    named cells in its fan-in, when that is one unit. Ports and SRAMs
    belong to no unit. The rest is left unassigned."""
    units = {}
    free = []
    for instance in logic:
        master = design.cell[instance]
        if instance in design.clock_cells:
            units[instance] = "clock tree"
        elif master.physical:
            units[instance] = "fill, tap and decap"
        elif unit_of_name(instance):
            units[instance] = unit_of_name(instance)
        else:
            free.append(instance)

    named = sorted({unit for name in design.cell if not design.cell[name].block
                    for unit in [unit_of_name(name)] if unit})
    bit = {unit: 1 << index for index, unit in enumerate(named)}
    free_set = set(free)

    def mark(instance):
        if instance == PORT or design.cell[instance].block:
            return 0
        unit = unit_of_name(instance)
        return bit.get(unit, 0)

    # free cells in order from their inputs
    fanout = defaultdict(set)
    fanin = defaultdict(set)
    for instance in free:
        for net in design.outputs[instance]:
            for load, _ in design.loads[net]:
                if load in free_set:
                    fanout[instance].add(load)
                    fanin[load].add(instance)
    waiting = {instance: len(fanin[instance]) for instance in free}
    order = deque(instance for instance in free if not waiting[instance])
    ordered = []
    while order:
        instance = order.popleft()
        ordered.append(instance)
        for load in fanout[instance]:
            waiting[load] -= 1
            if not waiting[load]:
                order.append(load)
    looped = len(free) - len(ordered)

    driven = {}
    for instance in ordered:
        mask = 0
        for _, net in design.inputs[instance]:
            for driver, _ in design.drivers[net]:
                mask |= driven.get(driver, 0) if driver in free_set else mark(driver)
        driven[instance] = mask
    drives = {}
    for instance in reversed(ordered):
        mask = 0
        for net in design.outputs[instance]:
            for load, _ in design.loads[net]:
                mask |= drives.get(load, 0) if load in free_set else mark(load)
        drives[instance] = mask

    by_rule = defaultdict(int)
    for instance in free:
        forward, backward = drives.get(instance, 0), driven.get(instance, 0)
        if forward and not forward & (forward - 1):
            units[instance] = named[forward.bit_length() - 1]
            by_rule["drives one unit"] += 1
        elif backward and not backward & (backward - 1):
            units[instance] = named[backward.bit_length() - 1]
            by_rule["driven by one unit"] += 1
        else:
            units[instance] = "unassigned"
            reason = ("in a loop" if instance not in drives else
                      "drives several units" if forward else "drives no unit")
            by_rule[f"unassigned, {reason}"] += 1
    return units, by_rule, looped


# ======================================================================
# Report
# ======================================================================

class Report:
    def __init__(self):
        self.lines = []
        self.faults = 0

    def line(self, text=""):
        self.lines.append(text)
        print(text)

    def fail(self, text):
        self.faults += 1
        self.line(f"FAIL  {text}")

    def title(self, text):
        self.line()
        self.line(text)
        self.line("=" * len(text))

    def table(self, headers, rows, rule_before_last=False):
        widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]

        def render(row):
            cells = [str(row[0]).ljust(widths[0])]
            cells += [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
            return "  ".join(cells).rstrip()

        self.line(render(headers))
        self.line(render(["-" * width for width in widths]))
        for index, row in enumerate(rows):
            if rule_before_last and index == len(rows) - 1:
                self.line(render(["-" * width for width in widths]))
            self.line(render(row))


def power_row(label, power):
    return [label, power.count] + [mw(value) for value in power.parts]


POWER_HEADERS = ["", "cells", "internal", "switching", "leakage", "total mW"]


def compare(report, rows):
    """Own sums against the sign-off figures."""
    table = []
    failed = []
    for label, own, theirs in rows:
        difference = round(own - theirs, 3) + 0.0
        verdict = "ok" if abs(difference) <= TOLERANCE_MW else "FAIL"
        table.append([label, f"{own:.3f}", f"{theirs:.3f}", f"{difference:+.3f}", verdict])
        if verdict == "FAIL":
            failed.append((label, own, theirs, difference))
    report.table(["figure", "own mW", "sign-off mW", "difference", ""], table)
    for label, own, theirs, difference in failed:
        report.fail(f"{label} {own:.3f} mW, sign-off {theirs:.3f} mW, "
                    f"{difference:+.3f} mW apart (limit {TOLERANCE_MW} mW)")
    return len(failed)


def finish(report, path, verdict):
    report.line(verdict)
    if path:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text("\n".join(report.lines) + "\n", encoding="utf-8")
    sys.exit(0 if verdict.startswith("power_breakdown: PASS") else 1)


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by kind and by unit")
    parser.add_argument("--power", required=True, help="per-instance power of sign-off (TSV)")
    parser.add_argument("--figures", required=True, help="sign-off report (JSON)")
    parser.add_argument("--def", dest="layout", required=True, help="final layout (DEF)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro abstracts")
    parser.add_argument("--limits", required=True, help="sign-off limits with power.macro_mw (TOML)")
    parser.add_argument("--report", help="report file to write")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--units-by-kind", action="store_true", help="registers per unit, gated and not")
    args = parser.parse_args()

    report = Report()
    report.line("power_breakdown")
    report.line(f"  power    {args.power}")
    report.line(f"  figures  {args.figures}")
    report.line(f"  layout   {args.layout}")
    report.line(f"  limits   {args.limits}")

    # inputs
    faults = []
    names = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
             "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    rows = read_power(args.power, faults)
    figures = read_figures(args.figures, names, faults)
    macro_mw = read_limits(args.limits, faults)
    masters = read_lefs(args.lef, faults)
    layout = Layout(args.layout, faults)

    unknown = sorted({master for master in layout.master.values() if master not in masters})
    for master in unknown:
        faults.append(f"master {master} of the layout is in none of the LEF files")
    strays = sorted({instance for pins in layout.nets for instance, _ in pins
                     if instance != PORT and instance not in layout.master})
    for instance in strays[:5]:
        faults.append(f"a net of the layout connects {instance}, which is not a component")
    if rows and layout.master and not unknown:
        missing = [name for name in layout.master if name not in rows]
        extra = [name for name in rows if name not in layout.master]
        changed = [name for name, (cell, _) in rows.items()
                   if name in layout.master and layout.master[name] != cell]
        for names_found, text in ((missing, "in the layout, not in the power file"),
                                  (extra, "in the power file, not in the layout"),
                                  (changed, "another cell in the power file than in the layout")):
            for name in names_found[:5]:
                faults.append(f"instance {name}: {text}")
            if len(names_found) > 5:
                faults.append(f"{len(names_found) - 5} more instances: {text}")
    if faults:
        for fault in faults[:20]:
            report.fail(fault)
        if len(faults) > 20:
            report.line(f"and {len(faults) - 20} more faults")
        finish(report, args.report, f"power_breakdown: FAIL  {len(faults)} inputs")

    design = Design(layout, masters, args.clock_port)
    if design.clock_net is None:
        report.fail(f"no net on the port {args.clock_port}")
        finish(report, args.report, "power_breakdown: FAIL  1 inputs")
    design.trace_clock()

    # sign-off groups
    groups = defaultdict(Power)
    whole = Power()
    for name, (_, parts) in rows.items():
        groups[design.signoff_group(name)].add(parts)
        whole.add(parts)
    added = defaultdict(float)
    for name, master in layout.master.items():
        if design.cell[name].block:
            added[master] += macro_mw.get(master, 0.0)
    added_mw = sum(added.values())
    logic = Power()
    for group in ("clock", "sequential", "combinational"):
        logic.merge(groups[group])

    report.title("1 Reproduction of the sign-off figures")
    report.line(f"{len(rows)} instances, {len(design.clock_nets)} clock nets from the port "
                f"{args.clock_port}, {len(design.clock_cells)} cells driving them.")
    report.line(f"Macro and total hold {added_mw:.3f} mW that sign-off adds for the macros "
                f"(power.macro_mw), beside {groups['macro'].total_mw:.3f} mW of their instances.")
    report.line()
    figure_faults = compare(report, [
        ("clock", groups["clock"].total_mw, figures["clock_power_mw"]),
        ("sequential", groups["sequential"].total_mw, figures["sequential_power_mw"]),
        ("combinational", groups["combinational"].total_mw, figures["combinational_power_mw"]),
        ("macro", groups["macro"].total_mw + added_mw, figures["macro_power_mw"]),
        ("total", whole.total_mw + added_mw, figures["power_mw"]),
        ("logic", logic.total_mw, figures["power_mw"] - figures["macro_power_mw"]),
        ("internal", whole.parts[0] * 1e3, figures["internal_power_mw"]),
        ("switching", whole.parts[1] * 1e3, figures["switching_power_mw"]),
        ("leakage", whole.parts[2] * 1e3, figures["leakage_power_mw"]),
    ])
    for text, cells in (("registers take the clock on a data pin", design.clock_on_data),
                        ("logic cells pass the clock", design.clock_through_logic)):
        if cells:
            report.line(f"Note: {len(cells)} {text}, for example {sorted(cells)[0]}.")

    # kinds
    logic_cells = [name for name in rows if not design.cell[name].block]
    logic_mw = figures["power_mw"] - figures["macro_power_mw"]
    kind_of = {name: design.kind(name) for name in logic_cells}
    kinds = defaultdict(Power)
    for name in logic_cells:
        kinds[kind_of[name]].add(rows[name][1])
    kind_sum = Power()
    table = []
    for kind in KINDS:
        if kinds[kind].count or kind not in RARE_KINDS:
            table.append(power_row(kind, kinds[kind]))
            kind_sum.merge(kinds[kind])
    table.append(power_row("logic, sum of kinds", kind_sum))
    report.title("2 Logic power by kind")
    report.table(POWER_HEADERS, table, rule_before_last=True)
    macros = Power()
    for name in rows:
        if design.cell[name].block:
            macros.add(rows[name][1])
    report.line()
    report.line(f"The sign-off logic figure (total less macro) is {logic_mw:.3f} mW.")
    report.line(f"Macros apart: {macros.count} instances, {macros.total_mw:.3f} mW "
                f"(internal {mw(macros.parts[0])}, switching {mw(macros.parts[1])}, "
                f"leakage {mw(macros.parts[2])}), and {added_mw:.3f} mW added by sign-off:")
    for master in sorted(added):
        count = sum(1 for value in layout.master.values() if value == master)
        report.line(f"  {master:<18} {count} x {macro_mw.get(master, 0.0):.3f} mW")
    if abs(kind_sum.total_mw - logic_mw) > TOLERANCE_MW:
        report.fail(f"kinds add up to {kind_sum.total_mw:.3f} mW, sign-off logic {logic_mw:.3f} mW")
        figure_faults += 1

    # threshold voltage
    vts = defaultdict(Power)
    for name in logic_cells:
        if design.cell[name].physical:
            continue
        match = VT.search(rows[name][0])
        vts[VT_NAMES[match.group(1)] if match else "other"].add(rows[name][1])
    leakage = sum(power.parts[2] for power in vts.values())
    table = [[vt, vts[vt].count, mw(vts[vt].parts[2]),
              f"{100 * vts[vt].parts[2] / leakage:.1f}" if leakage else "-"]
             for vt in ("LVT", "SLVT", "RVT", "SRAM", "other") if vts[vt].count or vt in ("LVT", "SLVT", "RVT")]
    table.append(["logic", sum(power.count for power in vts.values()), mw(leakage), "100.0"])
    report.line()
    report.line("Leakage of the logic cells by threshold voltage (fill, tap and decap left out):")
    report.line()
    report.table(["", "cells", "leakage mW", "%"], table, rule_before_last=True)

    # units
    units, by_rule, looped = assign_units(design, logic_cells)
    unit_power = defaultdict(Power)
    for name in logic_cells:
        unit_power[units[name]].add(rows[name][1])
    ending = ["clock tree", "fill, tap and decap", "unassigned"]
    named = sorted((unit for unit in unit_power if unit not in ending),
                   key=lambda unit: -unit_power[unit].parts[3])
    unit_sum = Power()
    table = []
    for unit in named + ending:
        table.append(power_row(unit, unit_power[unit]))
        unit_sum.merge(unit_power[unit])
    table.append(power_row("logic, sum of units", unit_sum))
    report.title("3 Logic power by unit")
    report.table(POWER_HEADERS, table, rule_before_last=True)
    report.line()
    unnamed = sum(by_rule.values())
    report.line(f"{unnamed} synthesized and inserted cells placed by their connections:")
    for rule in sorted(by_rule):
        report.line(f"  {rule:<34} {by_rule[rule]:>6}")
    unassigned = unit_power["unassigned"]
    share = 100 * unassigned.total_mw / logic.total_mw if logic.total_mw else 0.0
    report.line(f"Unassigned: {unassigned.count} cells, {unassigned.total_mw:.3f} mW "
                f"({share:.1f}% of the logic).")
    if looped:
        report.line(f"Note: {looped} cells lie on combinational loops and were left unassigned.")
    if abs(unit_sum.total_mw - logic_mw) > TOLERANCE_MW:
        report.fail(f"units add up to {unit_sum.total_mw:.3f} mW, sign-off logic {logic_mw:.3f} mW")
        figure_faults += 1

    if args.units_by_kind:
        registers = defaultdict(Power)
        for name in logic_cells:
            if kind_of[name] in KINDS[:3]:
                registers[units[name], kind_of[name]].add(rows[name][1])
        table = []
        for unit in named:
            every, gated = registers[unit, KINDS[0]], registers[unit, KINDS[1]]
            if every.count or gated.count:
                table.append([unit, every.count, f"{every.total_mw:.3f}", gated.count, f"{gated.total_mw:.3f}"])
        report.title("4 Registers of each unit")
        report.table(["", "every edge", "mW", "gated", "mW"], table)

    report.line()
    if figure_faults:
        finish(report, args.report, f"power_breakdown: FAIL  {figure_faults} figures")
    finish(report, args.report, f"power_breakdown: PASS  logic {logic.total_mw:.3f} mW")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_models.py    Simulation models of kit cells from Liberty
# ----------------------------------------------------------------------
"""Writes a Verilog model for every kit cell that the sources name.

usage: cell_models.py OUTPUT --liberty LIB... --sources FILE...
"""

import argparse
import gzip
import re
import sys

CELL_NAME = re.compile(r"\b\w+_ASAP7_75t_(?:L|SL|R)\b")
UNCONNECTED = re.compile(r"\b(\w+_ASAP7_75t_(?:L|SL|R))\s+\S+\s*\(\s*\)\s*;")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def attribute(text, name):
    match = re.search(r"(?<![\w])" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def expression(function):
    if "'" in function:
        raise ValueError(f"postfix negation in {function!r}")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return {"0": "1'b0", "1": "1'b1"}.get(text.strip(), text)


# ======================================================================
# Liberty cells
# ======================================================================

def cells_of(text, wanted):
    starts = [(m.start(), m.group(1)) for m in re.finditer(r"\n\s*cell \((\w+)\)", text)]
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        if name in wanted:
            yield name, text[start:end]


def pins_of(body):
    marks = [(m.start(), m.group(1)) for m in re.finditer(r"(?<![\w])pin \((\w+)\)", body)]
    pins = []
    for (start, name), (end, _) in zip(marks, marks[1:] + [(len(body), None)]):
        part = body[start:end]
        pins.append({
            "name": name,
            "direction": attribute(part, "direction"),
            "function": attribute(part, "function"),
            "state": attribute(part, "state_function"),
            "gate": next((role for role in ("clock", "enable", "test", "out")
                          if attribute(part, f"clock_gate_{role}_pin") == "true"), None),
        })
    return pins


def model(name, body):
    pins = [pin for pin in pins_of(body) if pin["direction"] in ("input", "output")]
    outputs = [pin["name"] for pin in pins if pin["direction"] == "output"]
    inputs = [pin["name"] for pin in pins if pin["direction"] == "input"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    if outputs:
        lines.append(f"  output {', '.join(outputs)};")
    if inputs:
        lines.append(f"  input  {', '.join(inputs)};")

    # Flip-flop
    ff = re.search(r"(?<![\w])ff \((\w+),\s*(\w+)\)\s*\{([^}]*)\}", body)
    if ff:
        state, _, group = ff.groups()
        clear, preset = attribute(group, "clear"), attribute(group, "preset")
        both = {"L": "1'b0", "H": "1'b1"}.get(attribute(group, "clear_preset_var1"), "1'bx")
        events = [f"posedge ({expression(attribute(group, 'clocked_on'))})"]
        lines.append(f"  reg {state};")
        steps = []
        if clear and preset:
            steps.append(f"if (({expression(clear)}) & ({expression(preset)})) {state} <= {both};")
        if clear:
            lines.append(f"  wire clear = {expression(clear)};")
            events.append("posedge clear")
            steps.append(f"if (clear) {state} <= 1'b0;")
        if preset:
            lines.append(f"  wire preset = {expression(preset)};")
            events.append("posedge preset")
            steps.append(f"if (preset) {state} <= 1'b1;")
        steps.append(f"{state} <= {expression(attribute(group, 'next_state'))};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(steps))

    # Integrated clock gate, its latch open while the clock is low
    elif attribute(body, "clock_gating_integrated_cell") == "latch_posedge_precontrol":
        role = {pin["gate"]: pin["name"] for pin in pins_of(body) if pin["gate"]}
        lines += [
            "  reg IQ;",
            f"  always @* if (!{role['clock']}) IQ = {role['enable']} | {role['test']};",
            f"  assign {role['out']} = {role['clock']} & IQ;",
        ]
        outputs = [pin for pin in outputs if pin != role["out"]]

    elif re.search(r"(?<![\w])(latch|statetable)\s*\(", body):
        raise ValueError(f"{name}: no model for this kind of cell")

    for pin in pins:
        if pin["name"] in outputs:
            lines.append(f"  assign {pin['name']} = {expression(pin['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ======================================================================
# Main
# ======================================================================

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--sources", nargs="+", required=True)
arguments = parser.parse_args()

wanted = set()
physical = set()
for source in arguments.sources:
    text = read_text(source)
    wanted |= set(CELL_NAME.findall(text))
    physical |= set(UNCONNECTED.findall(text))

models = {}
for library in arguments.liberty:
    for name, body in cells_of(read_text(library), wanted - set(models)):
        models[name] = model(name, body)

# Taps and fill have no Liberty view and no connections.
for name in physical - set(models):
    models[name] = f"module {name} ();\nendmodule\n"

missing = sorted(wanted - set(models))
if missing:
    sys.exit(f"cells not in the libraries: {' '.join(missing)}")

with open(arguments.output, "w") as handle:
    handle.write("// Generated by tests/scan/cell_models.py from the kit's Liberty files\n")
    handle.write("`timescale 1ps/1ps\n\n")
    for name in sorted(models):
        handle.write(models[name] + "\n")
print(f"{len(models)} cell models in {arguments.output}")

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# trace_chains.py    Scan chain lengths and polarity from a netlist
# ----------------------------------------------------------------------
"""Follows each chain from scan_in[i] through scan flops, buffers and
inverters, and writes the plusargs of the shift testbench.

usage: trace_chains.py NETLIST PLUSARGS
"""

import re
import sys
from collections import defaultdict

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule"}

netlist, plusargs = sys.argv[1:3]

# ======================================================================
# Netlist
# ======================================================================

with open(netlist) as handle:
    text = re.sub(r"//.*", "", handle.read())

cells = {}
loads = defaultdict(list)
flops = 0
for statement in text.split(";"):
    words = statement.split(None, 2)
    if len(words) < 3 or words[0] in KEYWORDS:
        continue
    if words[0] == "assign":
        target, source = (side.strip() for side in statement.split(None, 1)[1].split("="))
        cells[target] = ("assign", {"A": source, "Y": target})
        loads[source].append((target, "A"))
        continue
    master, name, body = words
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if net:
            loads[net].append((name, pin))
    flops += bool(SCAN_FLOP.match(master))


def next_stops(net):
    """Scan flops and scan outputs that the net reaches through buffers
    and inverters, each with the parity of the inverters on the way."""
    stops, queue, seen = [], [(net, 0)], set()
    while queue:
        net, invert = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            stops.append(("port", int(port.group(1)), invert))
        for name, pin in loads[net]:
            master, pins = cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                stops.append(("flop", name, invert))
            elif (master == "assign" or BUFFER.match(master)) and pin == "A":
                queue.append((pins.get("Y", ""), invert))
            elif INVERTER.match(master) and pin == "A":
                queue.append((pins.get("Y", ""), invert ^ 1))
    return stops


# ======================================================================
# Chains
# ======================================================================

lines = [f"+scan_flops={flops}"]
for chain in range(CHAINS):
    length, invert, end = 0, 0, "breaks"
    stops = next_stops(f"scan_in[{chain}]")
    while len(stops) == 1:
        kind, item, parity = stops[0]
        invert ^= parity
        if kind == "port":
            end = f"scan_out[{item}]"
            break
        length += 1
        invert ^= 1
        if length > flops:
            end = "loops"
            break
        stops = next_stops(cells[item][1].get("QN", ""))
    if len(stops) > 1:
        end = "forks"
    print(f"chain {chain}: {length} flops, {'inverting' if invert else 'non-inverting'}, "
          f"scan_in[{chain}] to {end}")
    lines += [f"+length{chain}={length}", f"+invert{chain}={invert}"]

with open(plusargs, "w") as handle:
    handle.write("\n".join(lines) + "\n")

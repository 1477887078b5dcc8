#!/usr/bin/env python3
# ----------------------------------------------------------------------
# write_chains.py    Scan chain description from a netlist
# ----------------------------------------------------------------------
"""usage: write_chains.py NETLIST DESCRIPTION [--shift-sdc SDC]
       write_chains.py --compare DESCRIPTION SIM_LOG
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SHIFT_SDC = Path(__file__).resolve().parent.parent / "constraints" / "ccal_shift.sdc"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
SIM_LINE = re.compile(r"chain (\d+)\s+(\d+) flops\s+(\d+) bits\s+(\d+) wrong\s+(inverting|non-inverting)")


def fail(message):
    sys.exit(f"write_chains.py: {message}")


def polarity(invert):
    return "inverting" if invert else "non-inverting"


# ======================================================================
# Netlist
# ======================================================================

def statements(text):
    """Token lists of the netlist's statements, escaped names kept whole."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    statement = []
    for token in TOKEN.findall(re.sub(r"//[^\n]*", " ", text)):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def net_name(text):
    return text.strip().replace(" [ ", "[").replace(" ]", "]")


def connections(tokens):
    """Pin to net of an instance's port list (.PIN(net), ...)."""
    pins, index = {}, 0
    while index < len(tokens):
        if tokens[index] == "." and index + 2 < len(tokens) and tokens[index + 2] == "(":
            pin, depth, net = tokens[index + 1], 1, []
            index += 3
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                if depth:
                    net.append(tokens[index])
                index += 1
            pins[pin] = net_name(" ".join(net))
        else:
            index += 1
    return pins


class Netlist:
    def __init__(self, path):
        data = Path(path).read_bytes()
        self.digest = hashlib.sha256(data).hexdigest()
        self.modules = []
        self.cells = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for tokens in statements(data.decode()):
            if not tokens:
                continue
            head = tokens[0]
            if head == "endmodule":
                tokens = tokens[1:]
                if not tokens:
                    continue
                head = tokens[0]
            if head == "module":
                self.modules.append(tokens[1])
            elif head == "assign":
                if tokens.count("=") != 1:
                    fail(f"unparsed assignment: {' '.join(tokens)}")
                target, source = (net_name(side) for side in " ".join(tokens[1:]).split(" = "))
                self.add(f"assign {target}", "assign", {"A": source, "Y": target})
            elif head not in ("input", "output", "inout", "wire"):
                if len(tokens) < 3 or tokens[2] != "(":
                    fail(f"unparsed statement: {' '.join(tokens[:6])}")
                self.add(tokens[1], head, connections(tokens[3:]))
        if len(self.modules) != 1:
            fail(f"expected one module, found {len(self.modules)}")
        self.flops = sorted(name for name, (master, _) in self.cells.items() if SCAN_FLOP.match(master))

    def add(self, name, master, pins):
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin == "Y" and (master == "assign" or BUFFER.match(master) or INVERTER.match(master)):
                self.driver[net] = name
            else:
                self.loads[net].append((name, pin))

    def next_stops(self, net):
        """Scan flops and scan outputs that the net reaches through
        buffers and inverters, each with the parity on the way."""
        stops, queue, seen = [], [(net, 0)], set()
        while queue:
            net, invert = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                stops.append(("port", int(port.group(1)), invert))
            for name, pin in self.loads[net]:
                master, pins = self.cells[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", name, invert))
                elif pin == "A" and (master == "assign" or BUFFER.match(master)):
                    queue.append((pins.get("Y", ""), invert))
                elif pin == "A" and INVERTER.match(master):
                    queue.append((pins.get("Y", ""), invert ^ 1))
        return sorted(stops, key=str)

    def source(self, net):
        """Net and parity at the start of the buffer and inverter path
        that drives the net."""
        invert, seen = 0, set()
        while net in self.driver and net not in seen:
            seen.add(net)
            master, pins = self.cells[self.driver[net]]
            invert ^= bool(INVERTER.match(master))
            net = pins.get("A", "")
        return net, invert


# ======================================================================
# Chains
# ======================================================================

def trace(netlist, chain):
    """Flops of one chain from scan_in to scan_out, each with the parity
    of the bit it holds relative to scan_in."""
    flops, invert = [], 0
    stops = netlist.next_stops(f"scan_in[{chain}]")
    while True:
        if len(stops) != 1:
            where = flops[-1][0] if flops else f"scan_in[{chain}]"
            fail(f"chain {chain} {'forks' if stops else 'breaks'} after {where}")
        kind, item, parity = stops[0]
        invert ^= parity
        if kind == "port":
            if item != chain:
                fail(f"chain {chain} ends at scan_out[{item}]")
            return flops, invert
        flops.append((item, invert))
        if len(flops) > len(netlist.flops):
            fail(f"chain {chain} loops")
        invert ^= 1
        stops = netlist.next_stops(netlist.cells[item][1].get("QN", ""))


def shift_mode(sdc):
    text = Path(sdc).read_text()
    period = re.search(r"^set period\s+([\d.]+)", text, re.M)
    clock = re.search(r"^create_clock\b.*\[get_ports (\w+)\]", text, re.M)
    enable = re.search(r"^set_case_analysis\s+([01])\s+\[get_ports scan_en\]", text, re.M)
    if not (period and clock and enable):
        fail(f"no shift period, clock or scan_en case in {sdc}")
    return clock.group(1), float(period.group(1)) / 1000, int(enable.group(1))


def write(netlist_path, output, sdc):
    netlist = Netlist(netlist_path)
    clock, period_ns, enable = shift_mode(sdc)

    # scan_en polarity at every flop
    for name in netlist.flops:
        net, invert = netlist.source(netlist.cells[name][1].get("SE", ""))
        if net != "scan_en" or invert:
            fail(f"SE of {name} is not driven by scan_en through buffers")

    chains = [trace(netlist, chain) for chain in range(CHAINS)]
    chained = sum(len(flops) for flops, _ in chains)
    if chained != len(netlist.flops):
        fail(f"{chained} of {len(netlist.flops)} scan flops are on the chains")

    lines = [
        "# Generated by scripts/write_chains.py from the final netlist; do not edit",
        f"block           {netlist.modules[0]}",
        f"netlist         sha256 {netlist.digest}",
        f"shift_clock     {clock}, period {period_ns:g} ns",
        f"scan_enable     scan_en, active {'high' if enable else 'low'}",
        f"chains          {CHAINS}",
        f"scan_flops      {chained}",
        "",
        "# Flops are listed from scan_in to scan_out. A flop is inverted when",
        "# the bit it holds is the complement of the bit taken at scan_in.",
    ]
    for chain, (flops, invert) in enumerate(chains):
        lines += [
            "",
            f"chain {chain}",
            f"  scan_in       scan_in[{chain}]",
            f"  scan_out      scan_out[{chain}]",
            f"  length        {len(flops)}",
            f"  parity        {polarity(invert)}",
            " #  bit  inverted  instance",
        ]
        for bit, (name, inverted) in enumerate(flops, 1):
            instance = name.removeprefix("\\")
            lines.append(f"  {bit:>5}  {'yes' if inverted else 'no':8}  {instance}")
        print(f"chain {chain}: {len(flops)} flops, {polarity(invert)}")

    Path(output).write_text("\n".join(lines) + "\n")


# ======================================================================
# Comparison with the shift simulation
# ======================================================================

def described(path):
    chains, chain = {}, None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "chain":
            chain = int(words[1])
            chains[chain] = {}
        elif chain is not None and len(words) == 2 and words[0] in ("length", "parity"):
            chains[chain][words[0]] = words[1]
    return chains


def simulated(path):
    chains, passed = {}, False
    for line in Path(path).read_text().splitlines():
        if line.strip() == "SCAN PASS":
            passed = True
        if not line.startswith("chain"):
            continue
        match = SIM_LINE.fullmatch(line.strip())
        if not match:
            fail(f"unparsed line in {path}: {line}")
        chain, length, bits, wrong, parity = match.groups()
        if int(chain) in chains:
            fail(f"chain {chain} twice in {path}")
        chains[int(chain)] = {"length": length, "parity": parity, "bits": int(bits), "wrong": int(wrong)}
    if not passed:
        fail(f"no SCAN PASS in {path}")
    return chains


def compare(description, log):
    for path in (description, log):
        if not Path(path).is_file():
            fail(f"no file {path}")
    expected, found = described(description), simulated(log)
    errors = []
    for chain in range(CHAINS):
        entry, result = expected.get(chain), found.get(chain)
        if entry is None or set(entry) != {"length", "parity"}:
            errors.append(f"chain {chain}: missing from the description")
            continue
        if result is None:
            errors.append(f"chain {chain}: missing from the simulation log")
            continue
        if result["bits"] == 0 or result["wrong"]:
            errors.append(f"chain {chain}: {result['wrong']} of {result['bits']} bits wrong in the simulation")
        for key in ("length", "parity"):
            if entry[key] != result[key]:
                errors.append(f"chain {chain}: {key} {entry[key]} described, {result[key]} simulated")
    for chain in sorted((set(expected) | set(found)) - set(range(CHAINS))):
        errors.append(f"chain {chain}: not one of the {CHAINS} chains")
    for error in errors:
        print(error)
    if errors:
        fail(f"{description} disagrees with {log}")
    print(f"chains agree: {CHAINS} lengths and parities")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--compare", action="store_true")
    parser.add_argument("--shift-sdc", default=str(SHIFT_SDC))
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    if args.compare:
        compare(args.first, args.second)
    else:
        write(args.first, args.second, args.shift_sdc)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_estimate.py    Static drop bound with the SRAMs' power raised
# ----------------------------------------------------------------------

"""usage: ir_estimate.py REPORT_JSON --sram-raise PERCENT --limit PERCENT

Sign-off's static drop counts the SRAMs at the specification's figures
for 1,228.8 MHz. At a faster clock they draw more. The drop of a
resistive grid is linear in the currents drawn from it and every current
adds to the drop at every node, so raising some currents by a share
raises each node's drop by at most that share of its whole drop. The
bound printed is sign-off's drop of each rail times (1 + share), an
estimate that needs no second analysis."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--sram-raise", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.report, encoding="utf-8") as handle:
            report = json.load(handle)
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"ir_estimate: no drop figures in {arguments.report}: {error}")

    rails = {}
    for item in items:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        figure = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not figure:
            sys.exit(f"ir_estimate: cannot read the drop of {match.group(1)}: {item.get('text')!r}")
        rails[match.group(1)] = float(figure.group(1))
    if sorted(rails) != ["VDD", "VSS"]:
        sys.exit(f"ir_estimate: drops of VDD and VSS expected, found {sorted(rails)}")

    share = arguments.sram_raise / 100.0
    failed = False
    print(f"{'rail':6s} {'sign-off %':>10s} {'bound %':>8s} {'limit %':>8s}")
    for rail, drop in sorted(rails.items()):
        bound = drop * (1.0 + share)
        print(f"{rail:6s} {drop:10.3f} {bound:8.3f} {arguments.limit:8.2f}")
        if bound > arguments.limit:
            failed = True
            print(f"FAIL  {rail}: bound {bound:.3f} % over {arguments.limit} %")
    print(f"Estimate: SRAM power raised by {arguments.sram_raise:g} %, drop scaled by the whole share")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

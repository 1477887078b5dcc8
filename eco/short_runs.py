#!/usr/bin/env python3
# ----------------------------------------------------------------------
# short_runs.py    Short parallel runs that a metal change adds
# ----------------------------------------------------------------------
"""usage: short_runs.py --deck DECK --lef LEF... --touched TOUCHED --release DEF --changed DEF
                     [--blockages FILE] [--rule RULE...]

The deck's parallel-run rules on the M4 and M5 wiring of both final DEFs,
run by the deck's own engine. A marker of the changed layout that the
release lacks at the same place is new, and lies on a shape of a routed
net of the change or faces one. With --blockages, each new marker appends
a box on that net's track to FILE, which the next route keeps free.
Exits 1 while a new marker remains, and 2 on a new marker that no routed
net carries."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from drc_new_markers import SCALE, lef_widths, read_def, read_lefs, read_touched  # noqa: E402
from drc_rules import code_lines, deck_text  # noqa: E402

RULES = ("M4.S.5", "M5.S.5")


def fail(text):
    print(f"short_runs: {text}", file=sys.stderr)
    sys.exit(2)


# ======================================================================
# Rules
# ======================================================================

def deck_rules(path, names):
    """Distance, edge angle and length range of each rule, as the deck states them."""
    pattern = re.compile(r"^\s*(\w+)\.space\((\d+)\.nm, projection\)\.edges\.with_angle\((\d+)\)"
                         r"\.with_length\((\d+)\.\.(\d+)\.nm\)\.output\(\"([^\"]+)\"")
    found = {}
    for line in code_lines(deck_text(path)):
        match = pattern.match(line)
        if match and match.group(6) in names:
            layer, distance, angle, shortest, longest, name = match.groups()
            if layer.upper() != name.split(".")[0]:
                fail(f"rule {name} of the deck checks the layer {layer}")
            found[name] = (name.split(".")[0], int(distance), int(angle), int(shortest), int(longest))
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"the deck has no parallel-run rule {missing[0]} of the form this script runs")
    return found


def markers(path, lefs, rules):
    """Marker edges of each rule on a DEF, read as the GDS step reads it."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    for switch in ("obstructions", "blockages", "labels", "pins", "lef_pins", "cell_outlines",
                   "placement_blockages", "regions"):
        setattr(config, f"produce_{switch}", False)
    layout = db.Layout()
    layout.read(path, options)
    if round(layout.dbu * SCALE, 9) != 1:
        fail(f"{path}: database unit {layout.dbu} um, where the deck's rules are read in nm")
    top = layout.top_cell()
    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    found = {}
    for name, (layer, distance, angle, shortest, longest) in rules.items():
        if layer not in layers:
            fail(f"{path}: no shape on {layer}")
        region = db.Region(top.begin_shapes_rec(layers[layer]))
        edges = region.space_check(distance, False, db.Metrics.Projection).edges()
        edges = edges.with_angle(angle, False).with_length(shortest, longest, False)
        found[name] = {(edge.x1, edge.y1, edge.x2, edge.y2) if (edge.x1, edge.y1) <= (edge.x2, edge.y2)
                       else (edge.x2, edge.y2, edge.x1, edge.y1) for edge in edges.each()}
    return found


# ======================================================================
# Blockages
# ======================================================================

def track_boxes(shapes, layer, edge, reach, width, nets):
    """Each routed net's shape at a marker edge, cut to the edge's extent and its track."""
    x0, y0, x1, y1 = edge
    along_x = y0 == y1
    search = (x0, y0 - reach, x1, y1 + reach) if along_x else (x0 - reach, y0, x1 + reach, y1)
    boxes = []
    for shape, owner in shapes.near(layer, search):
        if owner not in nets:
            continue
        if along_x:
            if shape[0] > x1 or shape[2] < x0:
                continue
            low, high = (shape[3] - width, shape[3]) if shape[3] <= y0 else (shape[1], shape[1] + width)
            boxes.append((owner, (x0 - width, max(low, shape[1]), x1 + width, min(high, shape[3]))))
        else:
            if shape[1] > y1 or shape[3] < y0:
                continue
            low, high = (shape[2] - width, shape[2]) if shape[2] <= x0 else (shape[0], shape[0] + width)
            boxes.append((owner, (max(low, shape[0]), y0 - width, min(high, shape[2]), y1 + width)))
    return boxes


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(usage=__doc__.removeprefix("usage: "))
    parser.add_argument("--deck", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--blockages")
    parser.add_argument("--rule", action="append")
    arguments = parser.parse_args()

    rules = deck_rules(arguments.deck, arguments.rule or RULES)
    layers = {layer for layer, *_ in rules.values()}
    routed = {name for name, state in read_touched(arguments.touched).items() if state != "removed"}
    before = markers(arguments.release, arguments.lef, rules)
    after = markers(arguments.changed, arguments.lef, rules)

    vias, masters = read_lefs(arguments.lef, layers)
    widths = lef_widths(arguments.lef, layers)
    shapes = read_def(arguments.changed, layers, vias, masters, widths)

    # New markers and the boxes on their routed nets
    print(f"{'rule':<8} {'release':>8} {'change':>8} {'new':>5} {'on_routed':>10}")
    rows = []
    blockages = []
    elsewhere = 0
    for name, (layer, distance, *_) in rules.items():
        new = sorted(after[name] - before[name])
        hits = 0
        for edge in new:
            boxes = track_boxes(shapes, layer, edge, distance, widths[layer], routed)
            if boxes:
                hits += 1
            else:
                elsewhere += 1
            where = " ".join(f"{value / SCALE:.3f}" for value in edge)
            rows.append(f"{name:<8} {where:<32} {', '.join(sorted({owner for owner, _ in boxes})) or '-'}")
            blockages += [f"{layer} {' '.join(str(value) for value in box)} {owner}" for owner, box in boxes]
        print(f"{name:<8} {len(before[name]):>8} {len(after[name]):>8} {len(new):>5} {hits:>10}")
    if rows:
        print("\nNew markers (x0 y0 x1 y1 um) and the routed nets at them")
        print("\n".join(rows))

    if arguments.blockages and blockages:
        with open(arguments.blockages, "a") as handle:
            handle.write("\n".join(sorted(set(blockages))) + "\n")
    print(f"\nshort_runs: {len(rows) - elsewhere} new markers on routed nets, {elsewhere} elsewhere")

    # Frozen wiring is the release's, so a new marker away from the routed
    # nets means the splice moved it, and no route can clear it.
    if elsewhere:
        fail(f"{elsewhere} new markers lie on no routed net")
    sys.exit(1 if rows else 0)


if __name__ == "__main__":
    main()

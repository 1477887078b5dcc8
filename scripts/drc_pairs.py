#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_pairs.py    Cells and neighbours at the markers of DRC rules
# ----------------------------------------------------------------------
"""usage: drc_pairs.py --def DEF --lef LEF... --spares SPARES --rule RULE... REPORT..."""

import argparse
import bisect
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drc_rules import NUMBER, SHAPE, rule_name  # noqa: E402

SITE = 0.054
ROW = 0.270
WIDE_GAP = 5
EPSILON = 0.0005

# Fill and decoupling cells close the gaps after routing and are not
# counted as neighbours; tap cells and macros stay cells of their own.
FILL = re.compile(r"^(FILLER|DECAP)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ISLAND = re.compile(r"^u_spare\[(\d+)\]\.u_island\.")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
ROTATED = {"E", "W", "FE", "FW"}
FIGURE = re.compile(r"[\d.]+\+?|-")


def fail(text):
    print(f"drc_pairs: {text}", file=sys.stderr)
    sys.exit(2)


def read_text(path, what):
    try:
        return Path(path).read_text(encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the {what} {path}: {error}")


def short(master):
    return master.replace("_ASAP7_75t", "")


class Cell:
    __slots__ = ("name", "master", "orient", "x0", "y0", "x1", "y1", "island", "logic")

    def __init__(self, name, master, orient, x0, y0, width, height):
        self.name, self.master, self.orient = name, master, orient
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x0 + width, y0 + height
        self.island = None
        self.logic = not PHYSICAL.match(master)

    def touches(self, box):
        return (self.x0 <= box[2] + EPSILON and box[0] <= self.x1 + EPSILON and
                self.y0 <= box[3] + EPSILON and box[1] <= self.y1 + EPSILON)

    def holds(self, box):
        return (self.x0 <= box[0] + EPSILON and box[2] <= self.x1 + EPSILON and
                self.y0 <= box[1] + EPSILON and box[3] <= self.y1 + EPSILON)

    def overlap(self, box):
        return (max(0.0, min(self.x1, box[2]) - max(self.x0, box[0])) *
                max(0.0, min(self.y1, box[3]) - max(self.y0, box[1])))


# ======================================================================
# Inputs
# ======================================================================

def read_lefs(paths):
    sizes = {}
    for path in paths:
        master = None
        found = 0
        for line in read_text(path, "LEF").splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
            elif words[0] == "SIZE" and master is not None:
                try:
                    sizes[master] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    fail(f"{path}: unreadable SIZE of {master}: {line.strip()}")
                found += 1
            elif words[0] == "END" and words[1:2] == [master]:
                master = None
        if not found:
            fail(f"{path}: no MACRO with a SIZE")
    return sizes


def read_def(path, sizes):
    text = read_text(path, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.M | re.S)
    if not units or not section:
        fail(f"{path}: no UNITS DISTANCE MICRONS or no COMPONENTS section")
    scale = float(units.group(1))

    cells = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            fail(f"{path}: unplaced or unreadable component: {statement[:100]}")
        name, master, _, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"{path}: master {master} of {name} is in no LEF")
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        cells.append(Cell(name.replace("\\", ""), master, orient, int(x) / scale, int(y) / scale, width, height))
    if len(cells) != int(section.group(1)):
        fail(f"{path}: {len(cells)} components read, {section.group(1)} declared")
    return cells


def read_spares(path, cells):
    islands = set()
    recorded = set()
    for number, line in enumerate(read_text(path, "spares record").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "island" and len(words) == 6 and words[1].isdigit():
            islands.add(int(words[1]))
        elif len(words) == 4 and ISLAND.match(words[0].replace("\\", "")):
            recorded.add(words[0].replace("\\", ""))
        else:
            fail(f"{path}:{number}: unreadable line: {line.strip()[:80]}")
    if not islands or not recorded:
        fail(f"{path}: no island or no spare cell recorded")

    boxes = {}
    placed = set()
    for cell in cells:
        match = ISLAND.match(cell.name)
        if not match:
            continue
        index = int(match.group(1))
        if cell.name not in recorded or index not in islands:
            fail(f"{path}: island cell {cell.name} of the DEF is not recorded")
        cell.island = index
        placed.add(cell.name)
        box = boxes.get(index, (cell.x0, cell.y0, cell.x1, cell.y1))
        boxes[index] = (min(box[0], cell.x0), min(box[1], cell.y0), max(box[2], cell.x1), max(box[3], cell.y1))
    if recorded - placed:
        fail(f"{path}: {len(recorded - placed)} recorded cells are not in the DEF, "
             f"among them {sorted(recorded - placed)[0]}")
    return boxes


def read_markers(paths, rules):
    markers = []
    run = set()
    for path in paths:
        try:
            root = ElementTree.fromstring(read_text(path, "report"))
        except ElementTree.ParseError as error:
            fail(f"cannot parse the report {path}: {error}")
        top = root.findtext("top-cell")
        names = {}
        for category in root.iterfind("categories/category"):
            name = category.findtext("name")
            if name is None:
                fail(f"{path}: a category without a name")
            names[name] = rule_name(name, category.findtext("description") or "")
        run.update(names.values())

        for item in root.iterfind("items/item"):
            category = (item.findtext("category") or "").strip()
            if category[:1] == category[-1:] == "'":
                category = category[1:-1]
            if category not in names:
                fail(f"{path}: a marker of unknown category {category[:60]!r}")
            rule = names[category]
            if rule not in rules:
                continue
            cell = item.findtext("cell")
            if cell != top:
                fail(f"{path}: a marker of {rule} in cell {cell}, not in the top cell {top}")
            values = [value.text or "" for value in item.iterfind("values/value")]
            shape = SHAPE.fullmatch(values[0]) if len(values) == 1 else None
            words = [word for word in re.split(r"[;,/()|\s]+", shape.group(2)) if word] if shape else []
            points = [float(word) for word in words if NUMBER.fullmatch(word)]
            if len(points) < 2 or len(points) % 2 or len(points) != len(words):
                fail(f"{path}: a marker of {rule} with an unreadable shape {values[:1]}")
            xs, ys = points[0::2], points[1::2]
            markers.append((rule, (min(xs), min(ys), max(xs), max(ys))))
    missing = [rule for rule in rules if rule not in run]
    if missing:
        fail(f"no report ran the rule {missing[0]}")
    return markers


# ======================================================================
# Placement of the markers
# ======================================================================

class Rows:
    """Cells by row, and the logic neighbours to each side."""

    def __init__(self, cells):
        self.tall = [cell for cell in cells if cell.y1 - cell.y0 > ROW + EPSILON]
        self.rows = collections.defaultdict(list)
        for cell in cells:
            if cell.y1 - cell.y0 <= ROW + EPSILON:
                self.rows[round(cell.y0, 3)].append(cell)
        self.heights = sorted(self.rows)
        self.widest = max((cell.x1 - cell.x0 for row in self.rows.values() for cell in row), default=0.0)
        self.starts = {}
        self.left = {}
        self.right = {}
        for y, row in self.rows.items():
            row.sort(key=lambda cell: cell.x0)
            self.starts[y] = [cell.x0 for cell in row]
            solid = [cell for cell in row if not FILL.match(cell.master)]
            for first, second in zip(solid, solid[1:]):
                self.right[first.name] = second
                self.left[second.name] = first

    def touching(self, box):
        found = [cell for cell in self.tall if cell.touches(box)]
        first = bisect.bisect_left(self.heights, box[1] - ROW - EPSILON)
        last = bisect.bisect_right(self.heights, box[3] + EPSILON)
        for y in self.heights[first:last]:
            row = self.rows[y]
            start = bisect.bisect_left(self.starts[y], box[0] - self.widest - EPSILON)
            for cell in row[start:]:
                if cell.x0 > box[2] + EPSILON:
                    break
                if cell.touches(box):
                    found.append(cell)
        return found


def gap(left, right):
    if abs(left.y0 - right.y0) > EPSILON:
        return "row"
    sites = round((right.x0 - left.x1) / SITE)
    return str(sites) if sites < WIDE_GAP else f"{WIDE_GAP}+"


def pair_key(left, right):
    if right.y0 < left.y0 - EPSILON or (abs(right.y0 - left.y0) <= EPSILON and right.x0 < left.x0):
        left, right = right, left
    return short(left.master), short(right.master), gap(left, right), f"{left.orient}/{right.orient}"


def place(markers, rows, boxes):
    """Each marker as (rule, kind, cells, inside)."""
    placed = []
    for rule, box in markers:
        touched = rows.touching(box)
        holder = [cell for cell in touched if cell.holds(box)]
        if holder:
            kind, members = "within", holder[:1]
        elif len(touched) >= 2:
            kind = "between"
            members = sorted(touched, key=lambda cell: -cell.overlap(box))[:2]
        else:
            kind, members = "none", touched
        inside = any(cell.island is not None for cell in members) or any(
            box[0] <= island[2] and island[0] <= box[2] and box[1] <= island[3] and island[1] <= box[3]
            for island in boxes.values())
        placed.append((rule, kind, members, inside))
    return placed


# ======================================================================
# Tables
# ======================================================================

def table(title, header, lines):
    widths = [max(len(str(row[i])) for row in [header] + lines) for i in range(len(header))]
    text = [title, ""]
    for row in [header] + lines:
        text.append("  ".join(f"{value:>{width}}" if FIGURE.fullmatch(str(value)) else f"{value:<{width}}"
                              for value, width in zip(row, widths)).rstrip())
    return text + [""]


def rate(markers, count):
    return f"{markers / count:.4f}" if count else "-"


def report(arguments, cells, rows, boxes, placed):
    logic_in = sum(1 for cell in cells if cell.logic and cell.island is not None)
    logic_out = sum(1 for cell in cells if cell.logic and cell.island is None)
    text = [f"# drc_pairs: {arguments.def_file}",
            f"# {len(arguments.reports)} reports; {len(boxes)} spare islands holding {logic_in} logic cells, "
            f"{logic_out} logic cells outside",
            f"# gaps in sites of {SITE} um between neighbours, fill and decoupling cells not counted", ""]

    # markers per cell
    lines = []
    for rule in arguments.rule:
        mine = [entry for entry in placed if entry[0] == rule]
        masters = {entry[2][0].master for entry in mine if entry[1] == "within"}
        for side, inside in (("islands", True), ("outside", False)):
            found = [entry for entry in mine if entry[3] == inside]
            kinds = collections.Counter(entry[1] for entry in found)
            logic = logic_in if inside else logic_out
            master_cells = sum(1 for cell in cells if cell.master in masters and (cell.island is not None) == inside)
            lines.append((rule, side, logic, len(found), rate(len(found), logic), master_cells,
                          rate(kinds["within"], master_cells), kinds["within"], kinds["between"], kinds["none"]))
    text += table("Markers per logic cell, and per cell of the masters that hold them",
                  ("rule", "side", "cells", "markers", "per_cell", "master_cells", "per_master_cell",
                   "within", "between", "no_cell"), lines)

    # markers within one cell
    count = collections.Counter()
    for cell in cells:
        count[(cell.master, cell.orient, cell.island is not None)] += 1
    lines = []
    for rule in arguments.rule:
        held = collections.Counter()
        for entry in placed:
            if entry[0] == rule and entry[1] == "within":
                held[entry[2][0].name] += 1
        by_key = collections.defaultdict(lambda: [0, 0, 0, 0])
        for cell in cells:
            if cell.name in held:
                side = 0 if cell.island is not None else 2
                by_key[(cell.master, cell.orient)][side] += 1
                by_key[(cell.master, cell.orient)][side + 1] += held[cell.name]
        for (master, orient), (marked_in, markers_in, marked_out, markers_out) in sorted(by_key.items()):
            cells_in, cells_out = count[(master, orient, True)], count[(master, orient, False)]
            lines.append((rule, short(master), orient, cells_in, marked_in, markers_in, cells_out, marked_out,
                          markers_out, rate(markers_in + markers_out, cells_in + cells_out)))
    text += table("Markers within one cell, by master and orientation",
                  ("rule", "master", "orient", "cells_in", "marked_in", "markers_in", "cells_out",
                   "marked_out", "markers_out", "per_cell"), lines)

    # markers between two cells
    pairs = collections.Counter()
    for row in rows.rows.values():
        for cell in row:
            if cell.name in rows.right:
                neighbour = rows.right[cell.name]
                pairs[(pair_key(cell, neighbour), cell.island is not None or neighbour.island is not None)] += 1
    lines = []
    for rule in arguments.rule:
        between = collections.Counter()
        for entry in placed:
            if entry[0] == rule and entry[1] == "between":
                between[(pair_key(*entry[2]), entry[3])] += 1
        for key in sorted({key for key, _ in between}, key=lambda key: -between[(key, True)] - between[(key, False)]):
            lines.append((rule, *key, between[(key, True)], pairs[(key, True)], between[(key, False)],
                          pairs[(key, False)]))
    text += table("Markers between two cells, by pair, against the pair's count in the rows",
                  ("rule", "left", "right", "gap", "orient", "markers_in", "pairs_in", "markers_out",
                   "pairs_out"), lines)

    # neighbours of the marked cells
    lines = []
    for rule in arguments.rule:
        marks = collections.Counter(entry[2][0].name for entry in placed
                                    if entry[0] == rule and entry[1] == "within")
        masters = {cell.master for cell in cells if cell.name in marks}
        seen = collections.defaultdict(lambda: [0, 0, 0, 0, 0])
        for cell in cells:
            if cell.master not in masters:
                continue
            for left, right in ((rows.left.get(cell.name), cell), (cell, rows.right.get(cell.name))):
                if left is None or right is None:
                    continue
                other = left if right is cell else right
                if other.master in masters and other.name < cell.name:
                    continue
                key = pair_key(left, right)
                side = 0 if cell.island is not None or other.island is not None else 2
                marked = marks[cell.name] + marks[other.name]
                seen[key][side] += 1
                seen[key][side + 1] += 1 if marked else 0
                seen[key][4] += marked
        for key, (pairs_in, marked_in, pairs_out, marked_out, total) in sorted(
                seen.items(), key=lambda item: (-item[1][0] - item[1][2], item[0])):
            lines.append((rule, *key, pairs_in, marked_in, pairs_out, marked_out,
                          rate(total, pairs_in + pairs_out)))
    text += table("Row neighbours of every cell of a master that holds markers; a pair is marked when "
                  "either cell holds one, and each marker counts for both pairs of its cell",
                  ("rule", "left", "right", "gap", "orient", "pairs_in", "marked_in", "pairs_out",
                   "marked_out", "markers_per_pair"), lines)
    return text


# ======================================================================
# Main
# ======================================================================

parser = argparse.ArgumentParser(usage=__doc__.removeprefix("usage: "))
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--rule", action="append", required=True)
parser.add_argument("reports", nargs="+")
arguments = parser.parse_args()

sizes = read_lefs(arguments.lef)
cells = read_def(arguments.def_file, sizes)
boxes = read_spares(arguments.spares, cells)
markers = read_markers(arguments.reports, set(arguments.rule))
rows = Rows(cells)
placed = place(markers, rows, boxes)
print("\n".join(report(arguments, cells, rows, boxes, placed)))

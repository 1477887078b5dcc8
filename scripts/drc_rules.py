#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_rules.py    Marker count per rule of a KLayout DRC report
# ----------------------------------------------------------------------
"""usage: drc_rules.py DECK REPORT COUNTS

Exits 0 only when the report holds every rule of the deck and no marker.
"""

import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

SHAPE = re.compile(r"(polygon|edge|edge-pair|box|path|text): \((.*)\)")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def fail(text):
    print(f"drc_rules: {text}", file=sys.stderr)
    sys.exit(2)


def rule_name(category, description):
    """The deck leaves one category blank and runs several names into their description."""
    name = category.strip() or description.split(" : ")[0].strip()
    name = name.split(" : ")[0].strip()
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] == name[half:] else name


def deck_categories(path):
    """The names of the deck's outputs, less those of a section switched off."""
    text = open(path, encoding="utf-8").read()
    if text.lstrip().startswith("<?xml"):
        text = ElementTree.fromstring(text).findtext("text")
    text = re.sub(r"^\s*#.*$", "", text, flags=re.M)
    for switch in re.findall(r"^(\w+) *= *false\b", text, flags=re.M):
        text = re.sub(rf"^if {switch}\b.*?^end\b", "", text, flags=re.M | re.S)
    names = set()
    for first, second in re.findall(r'\.output\(\s*"([^"]*)"(?:\s*"([^"]*)")?', text):
        if "#{" not in first:
            names.add(first + second)
    if not names:
        fail(f"no output found in the deck {path}")
    return names


deck, report, counts = sys.argv[1:4]

# ======================================================================
# Report
# ======================================================================

try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the report {report}: {error}")

categories = {}
for category in root.iterfind("categories/category"):
    name = category.findtext("name")
    if name is None:
        fail("a category without a name")
    categories[name] = rule_name(name, category.findtext("description") or "")

missing = deck_categories(deck) - set(categories)
if missing:
    fail(f"the deck did not run {len(missing)} rules, among them {sorted(missing)[:5]}")

top = root.findtext("top-cell")
markers = collections.defaultdict(list)
for item in root.iterfind("items/item"):
    category = (item.findtext("category") or "").strip()
    if category[:1] == category[-1:] == "'":
        category = category[1:-1]
    if category not in categories:
        fail(f"a marker of unknown category {category!r}")
    values = [value.text or "" for value in item.iterfind("values/value")]
    shape = SHAPE.fullmatch(values[0]) if len(values) == 1 else None
    if not shape:
        fail(f"a marker of {category} with an unreadable shape {values[:2]}")
    points = [float(number) for number in NUMBER.findall(shape.group(2))]
    if len(points) < 2:
        fail(f"a marker of {category} without coordinates: {values[0]}")
    xs, ys = points[0::2], points[1::2]
    cell = item.findtext("cell") or top
    markers[categories[category]].append((cell, min(xs), min(ys), max(xs), max(ys)))

# ======================================================================
# Counts
# ======================================================================

rules = set(categories.values())
total = sum(len(found) for found in markers.values())
lines = [f"# {report}",
         f"# {len(rules)} rules run; markers as the deck reports them, each in the cell that holds it",
         f"# {'rule':<22} {'markers':>8} {'cells':>6}  first marker (cell: x0 y0 x1 y1 um)"]
for rule in sorted(markers, key=lambda name: (-len(markers[name]), name)):
    found = markers[rule]
    cell, *box = found[0]
    where = f"{cell}: " + " ".join(f"{value:.3f}" for value in box)
    lines.append(f"{rule:<24} {len(found):>8} {len({each[0] for each in found}):>6}  {where}")

plural = "rule" if len(markers) == 1 else "rules"
if total:
    lines.append(f"DRC FAIL: {total} markers in {len(markers)} {plural}")
else:
    lines.append(f"DRC PASS: no marker in {len(rules)} rules")

with open(counts, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[3:]))
sys.exit(1 if total else 0)

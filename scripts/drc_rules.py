#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_rules.py    Sections of the KLayout deck and their markers
# ----------------------------------------------------------------------
"""usage: drc_rules.py section DECK MODE THREADS GROUP... > COPY
       drc_rules.py cover DECK COPY...
       drc_rules.py count DECK REPORT COUNTS

section writes a copy of the deck with its header, layer set-up and the
named rule groups only (MODE deep, flat or tiles:SIZE:BORDER in um).
cover exits 0 only when every output of the deck is in exactly one copy.
count exits 0 only when the report holds every rule of the deck and no
marker.
"""

import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

SHAPE = re.compile(r"(polygon|edge|edge-pair|box|path|text): \((.*)\)")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
OUTPUT = re.compile(r"\.output\((.*)$")

# The latch-up copy owns this rule.
LATCHUP = "ACTIVE.LUP.1"


def fail(text):
    print(f"drc_rules: {text}", file=sys.stderr)
    sys.exit(2)


def deck_text(path):
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        fail(f"cannot read the deck {path}: {error}")
    if text.lstrip().startswith("<?xml"):
        text = ElementTree.fromstring(text).findtext("text") or ""
    return text.replace("\r\n", "\n").replace("\r", "\n")


def code_lines(text):
    return [line for line in text.split("\n") if not line.lstrip().startswith("#")]


def rule_name(category, description):
    """The deck leaves one category blank and runs several names into their description."""
    name = category.strip() or description.split(" : ")[0].strip()
    name = name.split(" : ")[0].strip()
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] == name[half:] else name


def deck_categories(path):
    """The names of the deck's outputs, less those of a section switched off."""
    text = "\n".join(code_lines(deck_text(path)))
    for switch in re.findall(r"^(\w+) *= *false\b", text, flags=re.M):
        text = re.sub(rf"^if {switch}\b.*?^end\b", "", text, flags=re.M | re.S)
    names = set()
    for first, second in re.findall(r'\.output\(\s*"([^"]*)"(?:\s*"([^"]*)")?', text):
        if "#{" not in first:
            names.add(first + second)
    return names


# ======================================================================
# Sections
# ======================================================================

def split_deck(text):
    """Header, set-up of derived layers, and the rule groups in deck order."""
    lines = text.split("\n")
    start = next((i for i, line in enumerate(lines) if line.startswith('info("DRC section")')), None)
    if start is None:
        fail('the deck has no line info("DRC section")')
    heads = [i for i in range(start + 1, len(lines)) if re.match(r"###\s*\w", lines[i])]
    if not heads:
        fail("the deck has no rule group")

    # The switched-off grid checks close the deck under a ruled comment.
    tail = next((i for i in range(heads[-1], len(lines)) if re.match(r"#{10}", lines[i])), len(lines))
    while tail > heads[-1] and lines[tail - 1].startswith("#"):
        tail -= 1

    groups = collections.OrderedDict()
    for head, end in zip(heads, heads[1:] + [tail]):
        name = lines[head].lstrip("#").split()[0]
        if name in groups:
            fail(f"the deck has two rule groups named {name}")
        groups[name] = lines[head:end]
    if tail < len(lines):
        groups["GRID"] = lines[tail:]
    return lines[:start + 1], lines[start + 1:heads[0]], groups


def set_mode(header, mode, threads):
    text = "\n".join(header)
    text, count = re.subn(r"^threads\(\d+\)$", f"threads({threads})", text, flags=re.M)
    if count != 1:
        fail("the deck's header has no single threads() line")
    if mode == "deep":
        if not re.search(r"^deep$", text, flags=re.M):
            fail("the deck's header does not select deep mode")
        return text
    if mode == "flat":
        text, count = re.subn(r"^deep$", "flat", text, flags=re.M)
        if count != 1:
            fail("the deck's header does not select deep mode")
        return text
    text, count = re.subn(r"^deep$", "", text, flags=re.M)
    if count != 1:
        fail("the deck's header does not select deep mode")
    tiled = re.fullmatch(r"tiles:(\d+(?:\.\d+)?):(\d+(?:\.\d+)?)", mode)
    if not tiled:
        fail(f"unknown mode {mode}")
    text, tiles = re.subn(r"^tiles\([^)]*\)$", f"tiles({tiled.group(1)}.um)", text, flags=re.M)
    text, borders = re.subn(r"^tile_borders\([^)]*\)$", f"tile_borders({tiled.group(2)}.um)",
                            text, flags=re.M)
    if tiles != 1 or borders != 1:
        fail("the deck's header has no single tiles() and tile_borders() line")
    return text


def write_section(deck, mode, threads, names):
    header, setup, groups = split_deck(deck_text(deck))
    unknown = [name for name in names if name not in groups]
    if unknown:
        fail(f"no rule group {unknown[0]} in the deck, which has {' '.join(groups)}")
    body = [line for name in groups if name in names for line in groups[name]
            if LATCHUP not in line]

    # Derived layers go only to a section that reads them, since each costs a pass over the die.
    derived = set()
    for line in code_lines("\n".join(setup)):
        target = re.match(r"\s*\(?([\w ,]+?)\)?\s*=[^=]", line)
        if target:
            derived.update(name.strip() for name in target.group(1).split(","))
    used = set(re.findall(r"\w+", "\n".join(code_lines("\n".join(body)))))
    if derived & used:
        body = setup + body
    print(set_mode(header, mode, threads) + "\n" + "\n".join(body))


def outputs(path):
    return collections.Counter(match.group(1).strip() for line in code_lines(deck_text(path))
                               for match in [OUTPUT.search(line)] if match)


def cover(deck, copies):
    wanted = outputs(deck)
    found = collections.Counter()
    for copy in copies:
        found.update(outputs(copy))
    missing = wanted - found
    extra = found - wanted
    if missing:
        fail(f"{sum(missing.values())} outputs of the deck are in no copy, "
             f"among them {next(iter(missing))[:60]}")
    if extra:
        fail(f"{sum(extra.values())} outputs are in two copies or not in the deck, "
             f"among them {next(iter(extra))[:60]}")
    print(f"drc_rules: {sum(wanted.values())} outputs of the deck, each in exactly one of "
          f"{len(copies)} copies")


# ======================================================================
# Markers
# ======================================================================

def count(deck, report, counts):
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

    expected = deck_categories(deck)
    if not expected:
        fail(f"no output found in the deck {deck}")
    missing = expected - set(categories)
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


if __name__ == "__main__":
    command, arguments = (sys.argv[1], sys.argv[2:]) if len(sys.argv) > 1 else ("", [])
    if command == "section" and len(arguments) >= 4 and arguments[2].isdigit():
        write_section(arguments[0], arguments[1], int(arguments[2]), arguments[3:])
    elif command == "cover" and len(arguments) >= 2:
        cover(arguments[0], arguments[1:])
    elif command == "count" and len(arguments) == 3:
        count(*arguments)
    else:
        fail(__doc__)

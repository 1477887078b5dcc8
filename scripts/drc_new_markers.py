#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_new_markers.py    Nets at the DRC markers a layout change moved
# ----------------------------------------------------------------------
"""usage: drc_new_markers.py --rule RULE... --lef LEF... --touched TOUCHED
                          --before-def DEF (--before REPORT... | --by-wiring)
                          --after-def DEF --after REPORT..."""

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drc_rules import NUMBER, SHAPE, rule_name  # noqa: E402

# The parallel-run rules flag two wires on adjacent tracks 24 nm apart,
# measured below the deck's 25 nm. A marker depends only on the shapes
# near it, so a marker whose layer is the same within WINDOW nm in both
# layouts comes from wiring that the change did not move.
SCALE = 1000
REACH = 25
WINDOW = 100
GRID = 2000
LAYER_RULE = re.compile(r"^(M\d+)\.")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def fail(text):
    print(f"drc_new_markers: {text}", file=sys.stderr)
    sys.exit(2)


def read_lines(path, what):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the {what} {path}: {error}")


def plain(name):
    return name.replace("\\", "")


# ======================================================================
# Geometry
# ======================================================================

def orient(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orientation]


def placed_box(box, orientation, x, y):
    """A box relative to an origin, turned and moved there."""
    corners = [orient(box[0], box[1], orientation), orient(box[2], box[3], orientation)]
    xs, ys = [corner[0] for corner in corners], [corner[1] for corner in corners]
    return (x + min(xs), y + min(ys), x + max(xs), y + max(ys))


def cell_box(box, orientation, x, y, width, height):
    """A box of a master, turned and moved so the outline starts at the placement."""
    turned = placed_box(box, orientation, 0, 0)
    outline = placed_box((0, 0, width, height), orientation, 0, 0)
    return (turned[0] - outline[0] + x, turned[1] - outline[1] + y,
            turned[2] - outline[0] + x, turned[3] - outline[1] + y)


class Shapes:
    """Boxes of the checked layers by grid tile, each with its owner."""

    def __init__(self, layers):
        self.layers = layers
        self.tiles = collections.defaultdict(list)
        self.count = 0

    def add(self, layer, box, owner):
        if layer not in self.layers:
            return
        entry = (box, owner)
        for tile_x in range(box[0] // GRID, box[2] // GRID + 1):
            for tile_y in range(box[1] // GRID, box[3] // GRID + 1):
                self.tiles[(layer, tile_x, tile_y)].append(entry)
        self.count += 1

    def near(self, layer, box):
        found = {}
        for tile_x in range(box[0] // GRID, box[2] // GRID + 1):
            for tile_y in range(box[1] // GRID, box[3] // GRID + 1):
                for entry in self.tiles.get((layer, tile_x, tile_y), ()):
                    shape = entry[0]
                    if shape[0] <= box[2] and box[0] <= shape[2] and shape[1] <= box[3] and box[1] <= shape[3]:
                        found[id(entry)] = entry
        return list(found.values())


# ======================================================================
# LEF
# ======================================================================

def read_lefs(paths, layers):
    """Via shapes and the pin and obstruction shapes of every master."""
    vias = {}
    masters = {}
    for path in paths:
        block = None
        layer = None
        for line in read_lines(path, "LEF"):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) > 1 and block is None:
                block = ("via", words[1])
                vias[words[1]] = []
            elif words[0] == "MACRO" and len(words) > 1:
                block = ("macro", words[1])
                masters[words[1]] = {"size": None, "pins": collections.defaultdict(list), "obs": []}
                pin = None
            elif block and block[0] == "macro" and words[0] == "SIZE":
                masters[block[1]]["size"] = (round(float(words[1]) * SCALE), round(float(words[3]) * SCALE))
            elif block and block[0] == "macro" and words[0] == "PIN":
                pin = words[1]
            elif block and block[0] == "macro" and words[0] == "OBS":
                pin = None
                layer = None
            elif words[0] == "LAYER" and block:
                layer = words[1]
            elif words[0] == "RECT" and block and layer in layers:
                numbers = [word for word in words[1:] if word != ";" and word != "MASK"]
                try:
                    box = tuple(round(float(value) * SCALE) for value in numbers[-4:])
                except ValueError:
                    fail(f"{path}: unreadable RECT: {line.strip()}")
                box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                if block[0] == "via":
                    vias[block[1]].append((layer, box))
                elif pin is not None:
                    masters[block[1]]["pins"][pin].append((layer, box))
                else:
                    masters[block[1]]["obs"].append((layer, box))
            elif words[0] == "POLYGON" and block and layer in layers:
                fail(f"{path}: a POLYGON on {layer} in {block[1]}, which this script does not read")
            elif words[0] == "END" and block and words[1:2] == [block[1]]:
                block = None
                layer = None
            elif words[0] == "END" and block and block[0] == "macro" and words[1:2] == [pin]:
                pin = None
                layer = None
    if not masters:
        fail("no MACRO in the LEF files")
    return vias, masters


# ======================================================================
# DEF
# ======================================================================

def statements(lines, start, end):
    """The statements of a section, each joined from its lines."""
    text = []
    for line in lines[start:end]:
        stripped = line.strip()
        if stripped.startswith("- ") and text:
            yield " ".join(text)
            text = []
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        yield " ".join(text)


def generated_via(words, layers):
    """Shapes of a via that the DEF gives by its rule's parameters."""
    values = {}
    index = 0
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            key = words[index + 1]
            index += 2
            found = []
            while index < len(words) and words[index] != "+" and words[index] != ";":
                found.append(words[index])
                index += 1
            values[key] = found
        else:
            index += 1
    cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
    bottom, _, top = values["LAYERS"]
    space_x, space_y = (int(value) for value in values["CUTSPACING"])
    enclosure = [int(value) for value in values["ENCLOSURE"]]
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    origin = [int(value) for value in values.get("ORIGIN", ["0", "0"])]
    offset = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = []
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        if layer in layers:
            half_x, half_y = width // 2 + enclose_x, height // 2 + enclose_y
            x, y = origin[0] + shift_x, origin[1] + shift_y
            shapes.append((layer, (x - half_x, y - half_y, x + half_x, y + half_y)))
    return shapes


def read_vias(lines, start, end, layers, vias):
    for statement in statements(lines, start, end):
        words = statement.split()
        if words[:1] != ["-"]:
            continue
        name = words[1]
        if "VIARULE" in words:
            vias[name] = generated_via(words[2:], layers)
            continue
        shapes = []
        for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            layer = match.group(1)
            x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
            if layer in layers:
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        if "POLYGON" in words:
            fail(f"via {name} has a POLYGON, which this script does not read")
        vias[name] = shapes


def add_routing(shapes, layers, vias, widths, line, owner, special):
    """One ROUTED or NEW element of a net's wiring."""
    words = line.replace("(", " ( ").replace(")", " ) ").split()
    while words and words[0] in ("+", "ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
        words = words[1:]
    if not words:
        return
    layer = words[0]
    rest = words[1:]
    width = widths.get(layer)
    if special and rest and re.fullmatch(r"\d+", rest[0]):
        width = int(rest[0])
        rest = rest[1:]
    text = " ".join(rest)
    points = []
    last = [None, None]
    for match in POINT.finditer(text):
        x = last[0] if match.group(1) == "*" else int(match.group(1))
        y = last[1] if match.group(2) == "*" else int(match.group(2))
        extension = int(match.group(3)) if match.group(3) else None
        last = [x, y]
        points.append((x, y, extension))
    tail = POINT.sub(" ", text).split()
    tail = [word for word in tail if word not in (";",)]

    # a rectangle beside a point
    if "RECT" in tail:
        numbers = [int(word) for word in re.findall(r"-?\d+", text.split("RECT", 1)[1])][:4]
        x, y = points[0][:2]
        shapes.add(layer, (x + min(numbers[0], numbers[2]), y + min(numbers[1], numbers[3]),
                           x + max(numbers[0], numbers[2]), y + max(numbers[1], numbers[3])), owner)
        return

    # segments, then a via at the last point
    for first, second in zip(points, points[1:]):
        if width is None:
            fail(f"no width for {layer} in the wiring of {owner}")
        half = width // 2
        start_extension = first[2] if first[2] is not None else (0 if special else half)
        end_extension = second[2] if second[2] is not None else (0 if special else half)
        (x0, y0), (x1, y1) = sorted([first[:2], second[:2]])
        lower_extension, upper_extension = (start_extension, end_extension) if (x0, y0) == first[:2] \
            else (end_extension, start_extension)
        if y0 == y1:
            shapes.add(layer, (x0 - lower_extension, y0 - half, x1 + upper_extension, y0 + half), owner)
        elif x0 == x1:
            shapes.add(layer, (x0 - half, y0 - lower_extension, x0 + half, y1 + upper_extension), owner)
        else:
            fail(f"a diagonal wire on {layer} in the wiring of {owner}")
    keywords = {"TAPER", "TAPERRULE", "SHAPE", "STYLE", "MASK", "+", "VIRTUAL"}
    names = [word for word in tail if word not in keywords and not re.fullmatch(r"-?\d+", word)
             and word.upper() not in ("RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE",
                                       "COREWIRE", "BLOCKWIRE", "BLOCKAGEWIRE", "FILLWIRE",
                                       "FILLWIREOPC", "DRCFILL")]
    if "TAPERRULE" in tail:
        names = names[1:]
    for name in names:
        if name in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            fail(f"a turned via in the wiring of {owner}, which this script does not read")
        if name not in vias:
            fail(f"via {name} in the wiring of {owner} is in no LEF and not in the DEF")
        x, y = points[-1][:2]
        for via_layer, box in vias[name]:
            shapes.add(via_layer, (x + box[0], y + box[1], x + box[2], y + box[3]), owner)


def read_def(path, layers, lef_vias, masters, lef_widths):
    lines = read_lines(path, "DEF")
    units = next((int(match.group(1)) for line in lines[:50]
                  for match in [re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)] if match), None)
    if units != SCALE:
        fail(f"{path}: UNITS DISTANCE MICRONS {units}, where the LEF shapes are read at {SCALE}")
    sections = {}
    for number, line in enumerate(lines):
        head = re.match(r"^([A-Z]+) \d+ ;", line)
        if head:
            sections[head.group(1)] = [number + 1, None]
        tail = re.match(r"^END ([A-Z]+)$", line.strip())
        if tail and tail.group(1) in sections:
            sections[tail.group(1)][1] = number
    for name in ("COMPONENTS", "NETS"):
        if name not in sections or sections[name][1] is None:
            fail(f"{path}: no {name} section")

    vias = dict(lef_vias)
    if "VIAS" in sections:
        read_vias(lines, *sections["VIAS"], layers, vias)
    widths = dict(lef_widths)
    rule_widths = {}
    if "NONDEFAULTRULES" in sections:
        for statement in statements(lines, *sections["NONDEFAULTRULES"]):
            words = statement.split()
            if words[:1] == ["-"]:
                rule_widths[words[1]] = {match.group(1): int(match.group(2)) for match in
                                         re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)", statement)}
    wanted_vias = {name for name, found in vias.items() if found}
    shapes = Shapes(layers)

    # macros and their pins
    placed = {}
    for statement in statements(lines, *sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            if statement.startswith("-"):
                fail(f"{path}: unplaced or unreadable component: {statement[:80]}")
            continue
        name, master, x, y, orientation = match.groups()
        if master not in masters:
            fail(f"{path}: master {master} of {plain(name)} is in no LEF")
        geometry = masters[master]
        if geometry["obs"] or geometry["pins"]:
            if geometry["size"] is None:
                fail(f"master {master} has shapes on {' '.join(sorted(layers))} but no SIZE")
            placed[plain(name)] = (geometry, orientation, int(x), int(y))
    pin_nets = {}

    # wiring of the nets, and the nets on the macros' pins
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        if section not in sections:
            continue
        start, end = sections[section]
        owner = None
        rule = None
        for line in lines[start:end]:
            stripped = line.strip()
            if stripped.startswith("- "):
                owner = plain(stripped.split()[1])
                rule = None
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", stripped):
                    if plain(inst) in placed:
                        pin_nets[(plain(inst), plain(pin))] = owner
                stripped = "+ " + stripped.split(" + ", 1)[1] if " + " in stripped else ""
            elif stripped.startswith("( ") and owner and not special:
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", stripped):
                    if plain(inst) in placed:
                        pin_nets[(plain(inst), plain(pin))] = owner
            ndr = re.search(r"\+ NONDEFAULTRULE (\S+)", stripped)
            if ndr:
                if ndr.group(1) not in rule_widths:
                    fail(f"{path}: net {owner} names an unknown rule {ndr.group(1)}")
                rule = ndr.group(1)
            element = re.search(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|^NEW)\s.*", stripped)
            if not element:
                continue
            words = element.group(0).replace("+", " ").replace(";", " ").split()
            if words[1] not in layers and words[-1] not in wanted_vias:
                continue
            layer_widths = widths if rule is None or "TAPER" in element.group(0) else \
                dict(widths, **rule_widths[rule])
            add_routing(shapes, layers, vias, layer_widths, element.group(0), owner, special)

    for name, (geometry, orientation, x, y) in placed.items():
        width, height = geometry["size"]
        for pin, boxes in geometry["pins"].items():
            owner = pin_nets.get((name, pin), f"{name}/{pin} (open)")
            for layer, box in boxes:
                shapes.add(layer, cell_box(box, orientation, x, y, width, height), owner)
        for layer, box in geometry["obs"]:
            shapes.add(layer, cell_box(box, orientation, x, y, width, height), f"{name} (obstruction)")

    # the block's own pins
    if "PINS" in sections:
        for statement in statements(lines, *sections["PINS"]):
            net = re.search(r"\+ NET (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not net or not place:
                continue
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for match in re.finditer(r"\+ LAYER (\S+) (?:\S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                     statement):
                box = tuple(int(value) for value in match.groups()[1:])
                shapes.add(match.group(1), placed_box(box, orientation, x, y), plain(net.group(1)))
    if not shapes.count:
        fail(f"{path}: no shape on {' '.join(sorted(layers))}")
    return shapes


# ======================================================================
# Markers
# ======================================================================

def read_markers(paths, rules, side):
    markers = collections.Counter()
    run = set()
    for path in paths:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            fail(f"cannot read the report {path}: {error}")
        names = {}
        for category in root.iterfind("categories/category"):
            name = category.findtext("name")
            if name is None:
                fail(f"{path}: a category without a name")
            names[name] = rule_name(name, category.findtext("description") or "")
        run.update(names.values())
        top = root.findtext("top-cell")
        for item in root.iterfind("items/item"):
            category = (item.findtext("category") or "").strip()
            if category[:1] == category[-1:] == "'":
                category = category[1:-1]
            if category not in names:
                fail(f"{path}: a marker of unknown category {category[:60]!r}")
            rule = names[category]
            if rule not in rules:
                continue
            if item.findtext("cell") != top:
                fail(f"{path}: a marker of {rule} in cell {item.findtext('cell')}, not in the top cell {top}")
            values = [value.text or "" for value in item.iterfind("values/value")]
            shape = SHAPE.fullmatch(values[0]) if len(values) == 1 else None
            points = [float(number) for number in NUMBER.findall(shape.group(2))] if shape else []
            if len(points) < 2 or len(points) % 2:
                fail(f"{path}: a marker of {rule} with an unreadable shape {values[:1]}")
            xs, ys = points[0::2], points[1::2]
            box = tuple(round(value * SCALE) for value in (min(xs), min(ys), max(xs), max(ys)))
            markers[(rule, box)] += 1
    missing = sorted(rule for rule in rules if rule not in run)
    if missing:
        fail(f"no report of the {side} layout ran the rule {missing[0]}")
    return markers


def attribute(shapes, layer, box):
    """Owners of the shape that carries a marker's edge, and of the shapes facing it."""
    x0, y0, x1, y1 = box
    along_x = y0 == y1 and x1 > x0
    along_y = x0 == x1 and y1 > y0
    if along_x:
        search = (x0, y0 - REACH, x1, y0 + REACH)
    elif along_y:
        search = (x0 - REACH, y0, x0 + REACH, y1)
    else:
        search = (x0 - REACH, y0 - REACH, x1 + REACH, y1 + REACH)
    own, facing = set(), set()
    for shape, owner in shapes.near(layer, search):
        if along_x:
            if not (shape[0] < x1 and x0 < shape[2]):
                continue
            if y0 in (shape[1], shape[3]):
                own.add(owner)
            elif shape[1] > y0 or shape[3] < y0:
                facing.add(owner)
        elif along_y:
            if not (shape[1] < y1 and y0 < shape[3]):
                continue
            if x0 in (shape[0], shape[2]):
                own.add(owner)
            elif shape[0] > x0 or shape[2] < x0:
                facing.add(owner)
        else:
            inside = shape[0] <= x0 and x1 <= shape[2] and shape[1] <= y0 and y1 <= shape[3]
            (own if inside else facing).add(owner)
    return sorted(own), sorted(facing)


def read_touched(path):
    states = {}
    for number, line in enumerate(read_lines(path, "touched net list"), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            fail(f"{path}:{number}: unreadable line: {line.strip()[:80]}")
        states[plain(words[0])] = words[3]
    if not states:
        fail(f"{path}: no touched net")
    return states


def window(shapes, layer, box):
    """The shapes of a layer within WINDOW of a marker, cut to that window."""
    area = (box[0] - WINDOW, box[1] - WINDOW, box[2] + WINDOW, box[3] + WINDOW)
    found = set()
    for shape, _ in shapes.near(layer, area):
        found.add((max(shape[0], area[0]), max(shape[1], area[1]), min(shape[2], area[2]), min(shape[3], area[3])))
    return found


def lef_widths(paths, layers):
    widths = {}
    for path in paths:
        layer = None
        for line in read_lines(path, "LEF"):
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["WIDTH"] and layer in layers and layer not in widths:
                widths[layer] = round(float(words[1]) * SCALE)
            elif words[:1] == ["END"]:
                layer = None
    missing = sorted(layers - set(widths))
    if missing:
        fail(f"no LEF gives the width of {missing[0]}")
    return widths


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(usage=__doc__.removeprefix("usage: "))
    parser.add_argument("--rule", action="append", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--before-def", required=True)
    first = parser.add_mutually_exclusive_group(required=True)
    first.add_argument("--before", nargs="+")
    first.add_argument("--by-wiring", action="store_true")
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--after", nargs="+", required=True)
    arguments = parser.parse_args()

    layer_of = {}
    for rule in arguments.rule:
        match = LAYER_RULE.match(rule)
        if not match:
            fail(f"rule {rule} is not a rule of one metal layer")
        layer_of[rule] = match.group(1)
    layers = set(layer_of.values())

    states = read_touched(arguments.touched)
    after = read_markers(arguments.after, set(arguments.rule), "changed")
    before = None if arguments.by_wiring else read_markers(arguments.before, set(arguments.rule), "first")

    vias, masters = read_lefs(arguments.lef, layers)
    widths = lef_widths(arguments.lef, layers)
    layouts = {"before": read_def(arguments.before_def, layers, vias, masters, widths),
               "after": read_def(arguments.after_def, layers, vias, masters, widths)}

    def describe(side, rule, box, layout):
        """The row of one marker, and a failure when its nets cannot be found."""
        layer = layer_of[rule]
        own, facing = attribute(layouts[layout], layer, box)
        nets = own + [net for net in facing if net not in own]
        changed = [net for net in nets if net in states and (layout == "before" or states[net] != "removed")]
        other = "before" if layout == "after" else "after"
        pair = attribute(layouts[other], layer, box)
        if window(layouts["before"], layer, box) == window(layouts["after"], layer, box):
            wiring = "same"
        elif pair[0] and pair[1]:
            wiring = "moved"
        else:
            wiring = f"moved, no pair {other}"
        where = " ".join(f"{value / SCALE:.3f}" for value in box)
        problem = None
        if not own or not facing:
            problem = (f"FAIL  {side} {rule} marker at {where} cannot be attributed: "
                       f"edge on {', '.join(own) or 'no shape'}, facing {', '.join(facing) or 'no shape'}")
        row = (side, rule, where, " | ".join([", ".join(own) or "-", ", ".join(facing) or "-"]),
               ", ".join(changed) or "no", wiring)
        return row, problem

    # By location against the first layout's report, or, without one, every
    # marker of the changed layout that lies on a changed net: new where the
    # first layout lacks one of its two wires, kept where the wiring is the
    # same, and undecided otherwise.
    rows = []
    failures = []
    if before is not None:
        markers = (("new", after - before, "after"), ("gone", before - after, "before"))
    else:
        markers = (("on changed net", after, "after"),)
    for side, found, layout in markers:
        for (rule, box), count in sorted(found.items()):
            row, problem = describe(side, rule, box, layout)
            if before is None:
                if row[4] == "no":
                    continue
                side = {"same": "kept", "moved": "undecided"}.get(row[5], "new")
                row = (side,) + row[1:]
                if side == "undecided":
                    problem = problem or f"FAIL  {rule} marker at {row[2]} on moved wiring cannot be dated"
            if problem:
                failures.append(problem)
            rows += [row] * count

    lines = [f"# drc_new_markers: {arguments.before_def} -> {arguments.after_def}",
             f"# touched nets: {arguments.touched} ({sum(1 for state in states.values() if state != 'removed')} "
             f"routed, {sum(1 for state in states.values() if state == 'removed')} removed)",
             f"# a marker's nets: the one whose shape carries the marker edge, then those facing it within "
             f"{REACH} nm; wiring: the layer's shapes within {WINDOW} nm of the marker in the two layouts",
             "# " + ("markers of the two reports compared by location" if before is not None else
                     "no report of the first layout: markers of the changed layout on changed nets, dated by "
                     "the wiring"), ""]
    if before is not None:
        lines.append(f"{'rule':<10} {'before':>8} {'after':>8} {'new':>6} {'gone':>6} {'new_on_changed':>15} "
                     f"{'gone_on_changed':>16}")
    else:
        lines.append(f"{'rule':<10} {'after':>8} {'on_changed':>11} {'new':>6} {'kept':>6} {'undecided':>10}")
    for rule in arguments.rule:
        def count(found):
            return sum(number for (name, _), number in found.items() if name == rule)

        def rows_of(side, changed_only=False):
            return sum(1 for row in rows if row[0] == side and row[1] == rule and (row[4] != "no" or not changed_only))

        if before is not None:
            lines.append(f"{rule:<10} {count(before):>8} {count(after):>8} {rows_of('new'):>6} {rows_of('gone'):>6} "
                         f"{rows_of('new', True):>15} {rows_of('gone', True):>16}")
        else:
            lines.append(f"{rule:<10} {count(after):>8} {sum(rows_of(side) for side in ('new', 'kept', 'undecided')):>11} "
                         f"{rows_of('new'):>6} {rows_of('kept'):>6} {rows_of('undecided'):>10}")
    lines += ["", "Markers by location (x0 y0 x1 y1 um)", ""]
    header = ("side", "rule", "location", "edge net | facing nets", "changed nets", "wiring")
    sizes = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(f"{value:<{size}}" for value, size in zip(row, sizes)).rstrip())
    print("\n".join(lines + [""] + failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

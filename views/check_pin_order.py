#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_pin_order.py  Abstract and routed pins against the pin order
# ---------------------------------------------------------------------------

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser(description="Hold the pins of a LEF abstract and a DEF to the pin order.")
parser.add_argument("--order", default="views/pin_order.csv")
parser.add_argument("--lef")
parser.add_argument("--def", dest="def_path")
parser.add_argument("--macro", default="olearia_warp")
arguments = parser.parse_args()
if not arguments.lef and not arguments.def_path:
    sys.exit("check_pin_order: give --lef, --def or both")


def read_order(path):
    with open(path) as source:
        rows = list(csv.DictReader(line for line in source if not line.startswith("#")))
    order = {}
    for row in rows:
        order.setdefault(row["edge"], []).append(row["pin"])
    for edge, pins in order.items():
        indices = [int(row["index"]) for row in rows if row["edge"] == edge]
        if indices != list(range(len(pins))):
            sys.exit("check_pin_order: %s lists edge %s out of sequence" % (path, edge))
    layers = {row["pin"]: row["layer"] for row in rows}
    return order, layers


# ---------------------------------------------------------------------------
# Outline edges
# ---------------------------------------------------------------------------

def l_edges(width, height, notch_x, notch_y):
    """Edges of the L as (name, axis, fixed coordinate, low, high). A
    vertical edge has axis x and runs along y."""
    return [
        ("west", "x", 0, 0, height),
        ("south", "y", 0, 0, width),
        ("east", "x", width, 0, notch_y),
        ("north", "y", height, 0, notch_x),
        ("notch_west", "x", notch_x, notch_y, height),
        ("notch_south", "y", notch_y, notch_x, width),
    ]


def edge_of(box, edges):
    x0, y0, x1, y1 = box
    found = []
    for name, axis, fixed, low, high in edges:
        if axis == "x":
            touches = x0 <= fixed <= x1 and y1 > low and y0 < high
        else:
            touches = y0 <= fixed <= y1 and x1 > low and x0 < high
        if touches:
            found.append(name)
    return found[0] if len(found) == 1 else None


def along(box, edge):
    x0, y0, x1, y1 = box
    return (y0 + y1) / 2 if edge in ("west", "east", "notch_west") else (x0 + x1) / 2


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_lef(path, macro):
    with open(path) as source:
        text = source.read()
    body = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (macro, macro), text, re.M | re.S)
    if not body:
        sys.exit("check_pin_order: no macro %s in %s" % (macro, path))
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    width, height = float(size.group(1)), float(size.group(2))

    # The notch's corner is the inner vertex of the L that the
    # obstructions draw on met1
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    polygon = None
    if obstruction:
        met1 = re.search(r"LAYER met1 ;\s*POLYGON ([^;]+);", obstruction.group(1))
        if met1:
            values = [float(value) for value in met1.group(1).split()]
            polygon = list(zip(values[0::2], values[1::2]))
    inner = [point for point in polygon or [] if 0 < point[0] < width and 0 < point[1] < height]
    if len(inner) != 1:
        sys.exit("check_pin_order: %s draws no L outline on met1" % path)
    notch_x, notch_y = inner[0]

    pins = {}
    listed = []
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, block = match.groups()
        if re.search(r"USE (POWER|GROUND)", block):
            continue
        listed.append(name)
        shapes = []
        for layer_match in re.finditer(r"LAYER (\S+) ;((?:\s*RECT[^;]*;)+)", block):
            for rect in re.finditer(r"RECT\s+([-\d.\s]+);", layer_match.group(2)):
                shapes.append((layer_match.group(1), tuple(float(v) for v in rect.group(1).split())))
        pins[name] = shapes
    return (width, height, notch_x, notch_y), pins, listed


def transform(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    width, height = die[2] / units, die[3] / units

    # The notch is the hard placement blockage that reaches the die's
    # northeast corner
    notch = None
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for match in re.finditer(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages.group(1) if blockages else ""):
        x0, y0, x1, y1 = (int(value) for value in match.groups())
        if (x1, y1) == (die[2], die[3]):
            notch = (x0 / units, y0 / units)
    if notch is None:
        sys.exit("check_pin_order: %s has no placement blockage at the northeast corner" % path)

    pins_text = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in re.split(r"\n\s*- ", "\n" + pins_text)[1:]:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not placed:
                continue
            px, py, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (int(value) for value in corners)
                ax, ay = transform(x0, y0, orient)
                bx, by = transform(x1, y1, orient)
                box = (min(ax, bx) + px, min(ay, by) + py, max(ax, bx) + px, max(ay, by) + py)
                shapes.append((layer, tuple(value / units for value in box)))
        pins[name] = shapes
    return (width, height) + notch, pins


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def check(label, outline, pins, order, layers):
    failures = []
    edges = l_edges(*outline)
    expected = {pin for pins_on_edge in order.values() for pin in pins_on_edge}
    for pin in sorted(expected - set(pins)):
        failures.append("%s: pin %s is missing" % (label, pin))
    for pin in sorted(set(pins) - expected):
        failures.append("%s: pin %s is not in the pin order" % (label, pin))

    found = {}
    for pin in sorted(set(pins) & expected):
        if not pins[pin]:
            failures.append("%s: pin %s has no shape" % (label, pin))
            continue
        layer, box = pins[pin][0]
        edge = edge_of(box, edges)
        if edge is None:
            failures.append("%s: pin %s at (%.2f %.2f) lies on no single edge of the L" % (label, pin, box[0], box[1]))
            continue
        if layer != layers[pin]:
            failures.append("%s: pin %s is on %s, not %s" % (label, pin, layer, layers[pin]))
        found.setdefault(edge, []).append((along(box, edge), pin))

    for edge in sorted(set(order) | set(found)):
        placed = [pin for position, pin in sorted(found.get(edge, []))]
        wanted = [pin for pin in order.get(edge, []) if pin in pins]
        stray = [pin for pin in placed if pin not in order.get(edge, [])]
        for pin in stray:
            failures.append("%s: pin %s is on edge %s, the order puts it elsewhere" % (label, pin, edge))
        placed = [pin for pin in placed if pin not in stray]
        wanted = [pin for pin in wanted if pin in placed]
        for index, (have, want) in enumerate(zip(placed, wanted)):
            if have != want:
                failures.append("%s: edge %s position %d holds %s where the order has %s"
                                % (label, edge, index, have, want))
    return failures


order, layers = read_order(arguments.order)
failures = []
if arguments.lef:
    outline, pins, listed = read_lef(arguments.lef, arguments.macro)
    failures += check("lef", outline, pins, order, layers)
    sequence = [pin for edge in ("west", "south", "notch_west", "notch_south") for pin in order.get(edge, [])]
    if listed != [pin for pin in sequence if pin in listed]:
        failures.append("lef: the PIN statements are not listed in the pin order")
    print("lef: %d signal pins, notch corner at (%.2f %.2f)" % (len(pins), outline[2], outline[3]))
if arguments.def_path:
    outline, pins = read_def(arguments.def_path)
    failures += check("def", outline, pins, order, layers)
    print("def: %d signal pins, notch corner at (%.2f %.2f)" % (len(pins), outline[2], outline[3]))

for failure in failures[:40]:
    print(failure)
if len(failures) > 40:
    print("... %d more" % (len(failures) - 40))
if failures:
    print("FAIL pin-order %d faults" % len(failures))
    sys.exit(1)
print("PASS pin-order %d pins on %d edges" % (sum(len(pins) for pins in order.values()), len(order)))

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_gds.py  Hand-off GDS read back against the abstract
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Read the hand-off GDS back and hold it to the abstract.")
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--sram", default="sky130_sram_2kbyte_1rw1r_32x512_8")
parser.add_argument("--banks", type=int, default=12)
arguments = parser.parse_args()

failures = 0


def report(passed, detail):
    global failures
    print("%s views gds      %s" % ("PASS" if passed else "FAIL", detail))
    failures += 0 if passed else 1


if not os.path.isfile(arguments.gds) or os.path.getsize(arguments.gds) == 0:
    report(False, "%s is missing or empty" % arguments.gds)
    sys.exit(1)

with open(arguments.lef) as source:
    lef = source.read()
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef)
width, height = float(size.group(1)), float(size.group(2))
signal_pins = len(re.findall(r"USE SIGNAL ;", lef))

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    report(False, "%s does not read: %s" % (arguments.gds, error))
    sys.exit(1)

# ---------------------------------------------------------------------------
# Top cell and outline
# ---------------------------------------------------------------------------

tops = [cell.name for cell in layout.top_cells()]
report(tops == [arguments.top], "top cells %s" % " ".join(tops))
top = layout.cell(arguments.top)
if top is None:
    sys.exit(1)
box = top.dbbox()
report(box.left >= -0.001 and box.bottom >= -0.001 and box.right <= width + 0.001 and box.top <= height + 0.001,
       "drawn extent (%.2f %.2f) to (%.2f %.2f) within the abstract's %.2f x %.2f um"
       % (box.left, box.bottom, box.right, box.top, width, height))

# Nothing is drawn inside the notch, the northeast quarter of the bounding box
notch = db.DBox(width / 2 + 0.5, height / 2 + 0.5, width, height)
inside = []
for number in (66, 67, 68, 69, 70, 71, 72):
    layer = layout.find_layer(number, 20)
    if layer is not None and not top.begin_shapes_rec_touching(layer, notch).at_end():
        inside.append(str(number))
report(not inside, "notch free of drawn shapes on poly to met5%s" % (": " + " ".join(inside) if inside else ""))

# ---------------------------------------------------------------------------
# SRAM layouts
# ---------------------------------------------------------------------------

sram = layout.cell(arguments.sram)
if sram is None:
    report(False, "no cell %s" % arguments.sram)
else:
    shapes = sum(sram.begin_shapes_rec(layer).at_end() is False for layer in layout.layer_indexes())
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == arguments.sram)
    report(shapes > 0 and placed == arguments.banks,
           "%s drawn on %d layers, placed %d times" % (arguments.sram, shapes, placed))

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Signal pins lie on met2 (69) and met3 (70), as pin shapes (datatype 16)
# and as drawn metal (datatype 20) under them
for number in (69, 70):
    pin_layer = layout.find_layer(number, 16)
    drawn_layer = layout.find_layer(number, 20)
    if pin_layer is None or drawn_layer is None:
        report(False, "no layer %d/16 or %d/20" % (number, number))
        continue
    pins = list(top.shapes(pin_layer).each())
    uncovered = 0
    for pin in pins:
        drawn = db.Region()
        for shape in top.shapes(drawn_layer).each_touching(pin.bbox()):
            drawn.insert(shape.polygon)
        uncovered += 0 if (db.Region(pin.polygon) - drawn).is_empty() else 1
    report(uncovered == 0, "%d pin shapes on %d/16, %d without drawn metal" % (len(pins), number, uncovered))
    signal_pins -= len(pins)
report(signal_pins == 0, "pin shapes on met2 and met3 match the abstract's signal pins (%+d)" % -signal_pins)

sys.exit(1 if failures else 0)

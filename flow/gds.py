#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds.py  Final DEF streamed to GDS with the cell and SRAM layouts
# ---------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS and merge the cell layouts.")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--pin-layers", nargs="+", type=int, default=[67, 68, 69, 70, 71, 72])
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

# The reader looks for the LEF files from the DEF's own folder, and a path
# that it cannot find costs the signal vias with no more than a warning
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
def_folder = os.path.dirname(os.path.abspath(arguments.def_path))
options.lefdef_config.lef_files = [os.path.relpath(os.path.abspath(lef), def_folder) for lef in arguments.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_path, options)
top = layout.top_cell()
print(f"gds: {arguments.def_path} read, top cell {top.name}, {layout.cells()} cells")

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------

# Each abstract that the DEF made is emptied and filled with the cell of the
# same name from the first GDS file that has it
wanted = {layout.cell(index).name for index in top.each_child_cell()}
found = set()
for path in arguments.gds:
    library = db.Layout()
    library.read(path)
    for library_cell in library.each_cell():
        name = library_cell.name
        if name not in wanted or name in found:
            continue
        cell = layout.cell(name)
        cell.clear()
        cell.copy_tree(library_cell)
        found.add(name)
    print(f"gds: {path} gave {len(found)} of {len(wanted)} cells so far")

missing = sorted(name for name in wanted - found if not name.startswith("VIA_"))
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}", file=sys.stderr)
    sys.exit(1)

# ---------------------------------------------------------------------------
# Port shapes
# ---------------------------------------------------------------------------

# Ports come only as pin shapes (datatype 16), which a parent's wires would
# not join, so the top cell gets drawn metal (datatype 20) under each
copied = 0
for layer_number in arguments.pin_layers:
    pin = layout.find_layer(layer_number, 16)
    if pin is None:
        continue
    drawing = layout.layer(layer_number, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1
print(f"gds: {copied} pin shapes copied to drawn metal")

layout.write(arguments.output)
print(f"gds: wrote {arguments.output}")

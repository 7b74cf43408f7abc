#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_views.py  Sets of hand-off views with one view damaged
# ---------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: bad_views.py VIEWS_FOLDER OUTPUT_FOLDER")
views, output = (os.path.abspath(path) for path in sys.argv[1:])
top = "olearia_warp"
names = [top + suffix for suffix in (
    ".gds", ".lef", ".v", ".pg.v", ".max.spef", ".nom.spef", ".min.spef", ".func.sdc", ".shift.sdc",
    "__ss_100C_1v60.lib", "__tt_025C_1v80.lib", "__ff_n40C_1v95.lib", ".scan_chains.txt")]


def read(name):
    with open(os.path.join(views, name)) as source:
        return source.read()


def make_set(case, damaged, text):
    folder = os.path.join(output, case)
    os.makedirs(folder, exist_ok=True)
    for name in names:
        path = os.path.join(folder, name)
        if name == damaged:
            with open(path, "w") as target:
                target.write(text)
        else:
            os.symlink(os.path.join(views, name), path)


# The met3 obstruction covers the whole bounding box, notch included
abstract = read(top + ".lef")
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", abstract)
covered = re.sub(r"(LAYER met3 ;\n\s*)POLYGON [^;]*;",
                 r"\1RECT 0 0 %s %s ;" % size.groups(), abstract)
make_set("notch_covered", top + ".lef", covered)

# The slow model cut off half way
model = read(top + "__ss_100C_1v60.lib")
make_set("truncated_model", top + "__ss_100C_1v60.lib", model[:len(model) // 2])

# The func constraints source the installed helper again
constraints = read(top + ".func.sdc")
make_set("sourced_sdc", top + ".func.sdc",
         constraints.replace("current_design", "source /opt/signoff/sdc.tcl\ncurrent_design", 1))

# The fast parasitics without the first net that they list
parasitics = read(top + ".min.spef")
first = re.search(r"\n\*D_NET .*?\n\*END\n", parasitics, re.S)
make_set("dropped_net", top + ".min.spef", parasitics[:first.start() + 1] + parasitics[first.end():])

# A met4 rectangle drawn in the middle of the notch
layout = db.Layout()
layout.read(os.path.join(views, top + ".gds"))
cell = layout.cell(top)
box = cell.dbbox()
middle = db.DPoint(box.right * 0.75, box.top * 0.75)
cell.shapes(layout.layer(71, 20)).insert(db.DBox(middle.x - 5, middle.y - 5, middle.x + 5, middle.y + 5))
make_set("notch_drawn", top + ".gds", "")
layout.write(os.path.join(output, "notch_drawn", top + ".gds"))

# One flop of chain 3 under a name that the netlist does not have
chains = read(top + ".scan_chains.txt")
renamed = re.sub(r"^(chain 3 flop 100 \S+)", r"\1_renamed", chains, count=1, flags=re.M)
make_set("renamed_flop", top + ".scan_chains.txt", renamed)

print("bad_views: six damaged sets written to %s" % output)

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# banned_views.py  Damaged views for the banned-cell check
# ---------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as kdb

if len(sys.argv) != 6:
    sys.exit("usage: banned_views.py NETLIST GDS FROZEN_DEF BANNED_FILE OUTPUT_FOLDER")
netlist_file, gds_file, frozen_def, banned_file, output = sys.argv[1:]
os.makedirs(output, exist_ok=True)

with open(banned_file) as source:
    banned = sorted(line.strip() for line in source if line.strip())
with open(netlist_file) as source:
    netlist = source.read()
layout = kdb.Layout()
layout.read(gds_file)

# The planted cell is one that neither view holds yet, so that the failure
# can only come from it
masters = set(re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s", netlist, re.M))
planted = next((name for name in banned if name not in masters and layout.cell(name) is None), None)
if planted is None:
    sys.exit("banned_views: every banned cell is already in the netlist or the GDS")

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# The first buffer of the netlist takes the banned master
match = re.search(r"^(\s*)(sky130_fd_sc_hd__buf_\d+)(\s+)(\\\S+|\w+)(\s*\()", netlist, re.M)
if match is None:
    sys.exit("banned_views: no buffer in the netlist")
instance = match.group(4)
netlist = netlist[:match.start(2)] + planted + netlist[match.end(2):]
with open(os.path.join(output, "banned.v"), "w") as target:
    target.write(netlist)
with open(os.path.join(output, "netlist.expect"), "w") as target:
    target.write(f"FAIL netlist: instance {instance} is a {planted}\n")
print(f"banned_views: instance {instance} is a {planted} in {output}/banned.v")

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# An empty structure of the banned name, placed once in the top cell
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"banned_views: {len(tops)} top cells in {gds_file}")
cell = layout.create_cell(planted)
tops[0].insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans()))
layout.write(os.path.join(output, "banned.gds"))
with open(os.path.join(output, "gds.expect"), "w") as target:
    target.write(f"FAIL gds: {planted} is defined and placed 1 times\n")
print(f"banned_views: one {planted} placed in {tops[0].name} in {output}/banned.gds")

# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

# Of the first three placed logic cells of the frozen DEF, one moves by a
# site, one changes master and one is removed, and a new cell is added
PHYSICAL = re.compile(r"sky130_(fd|ef)_sc_hd__(fill|tap|decap|lpflow_decapkapwr)")
COMPONENT = re.compile(r"^(\s*- \S+ )(sky130_fd_sc_hd__\w+)(.*\+ PLACED \( )(-?\d+)( -?\d+ \) \S+ ;\s*)$")
changed = []
with open(frozen_def) as source, open(os.path.join(output, "changed.def"), "w") as target:
    inside = False
    for line in source:
        if re.match(r"\s*COMPONENTS\s+\d+\s*;", line):
            inside = True
        elif re.match(r"\s*END\s+COMPONENTS", line):
            inside = False
        match = COMPONENT.match(line) if inside and len(changed) < 3 else None
        if match is None or PHYSICAL.match(match.group(2)):
            target.write(line)
            continue
        changed.append(line)
        head, master, middle, x, tail = match.groups()
        if len(changed) == 1:
            target.write(f"{head}{master}{middle}{int(x) + 460}{tail}")
            target.write(f"    - eco_added_cell {master}{middle}{x}{tail}")
        elif len(changed) == 2:
            other = "sky130_fd_sc_hd__buf_1" if master != "sky130_fd_sc_hd__buf_1" else "sky130_fd_sc_hd__buf_2"
            target.write(f"{head}{other}{middle}{x}{tail}")
if len(changed) < 3:
    sys.exit(f"banned_views: fewer than three placed logic cells in {frozen_def}")
with open(os.path.join(output, "changes.expect"), "w") as target:
    for change in ("added", "removed", "resized", "moved"):
        target.write(f"{change:<8} {1:10d} {0:17d}\n")
print(f"banned_views: one cell each added, removed, resized and moved in {output}/changed.def")

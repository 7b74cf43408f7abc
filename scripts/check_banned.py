#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_banned.py  Banned cells and instance changes of the ECO
# ---------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Banned cells in the ECO's netlist and GDS, "
                                             "and the instances changed against the frozen layout.")
parser.add_argument("--banned", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--frozen-def", required=True)
parser.add_argument("--eco-def", required=True)
arguments = parser.parse_args()

# Fill, tap and decap cells carry no signal, and the layout may lay them
# again around an ECO, so they are counted apart
PHYSICAL = re.compile(r"^sky130_(fd|ef)_sc_hd__(fill|tap|decap|lpflow_decapkapwr)")

failures = []

with open(arguments.banned) as source:
    banned = {line.strip() for line in source if line.strip()}
if not banned:
    sys.exit(f"FAIL check-banned: no cell listed in {arguments.banned}")

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\(", re.S)

with open(arguments.netlist) as source:
    text = source.read()
text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
text = re.sub(r"//[^\n]*", " ", text)
text = re.sub(r"\bendmodule\b", ";", text)

netlist = {}
for statement in text.split(";"):
    match = INSTANCE.match(statement)
    if match and match.group(1) not in KEYWORDS:
        netlist[match.group(2)] = match.group(1)
if not netlist:
    failures.append(f"netlist {arguments.netlist}: no instance found")
netlist_banned = sorted((name, master) for name, master in netlist.items() if master in banned)

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

layout = kdb.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1:
    failures.append(f"gds {arguments.gds}: {len(tops)} top cells")

# Each banned structure with the number of times that it is placed in any
# structure. One that is defined and never placed fails as well.
gds_banned = []
for name in sorted(banned):
    cell = layout.cell(name)
    if cell is None:
        continue
    placed = sum(1 for _ in cell.each_parent_inst())
    gds_banned.append((name, placed))

# ---------------------------------------------------------------------------
# DEF components
# ---------------------------------------------------------------------------

PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def components(path):
    """{name: (master, x, y, orientation)} of a DEF's COMPONENTS."""
    found = {}
    statement = ""
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                inside = re.match(r"\s*COMPONENTS\s+\d+\s*;", line) is not None
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                failures.append(f"def {path}: unread component: {statement.strip()}")
            else:
                placement = PLACEMENT.search(statement)
                location = placement.groups() if placement else (None, None, None)
                found[words[1]] = (words[2],) + location
            statement = ""
    if not found:
        failures.append(f"def {path}: no COMPONENTS section")
    return found


frozen = components(arguments.frozen_def)
eco = components(arguments.eco_def)
def_banned = sorted((name, entry[0]) for name, entry in eco.items() if entry[0] in banned)

# Cells and macros placed in the GDS's top structure, which also places the
# routing's vias
masters = {entry[0] for entry in eco.values()}
references = sum(instance.size() if instance.is_regular_array() else 1
                 for top in tops for instance in top.each_inst() if instance.cell.name in masters)
if references == 0:
    failures.append(f"gds {arguments.gds}: no cell of the DEF placed")

# A change of orientation alone counts as a move, since the pins then change
# place. A resized instance that also moved counts in both rows.
changes = {"added": [], "removed": [], "resized": [], "moved": []}
for name in eco.keys() - frozen.keys():
    changes["added"].append(eco[name][0])
for name in frozen.keys() - eco.keys():
    changes["removed"].append(frozen[name][0])
for name in frozen.keys() & eco.keys():
    if frozen[name][0] != eco[name][0]:
        changes["resized"].append(eco[name][0])
    if frozen[name][1:] != eco[name][1:]:
        changes["moved"].append(eco[name][0])

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

print(f"banned cells listed  {len(banned):8d}   {arguments.banned}")
print()
print(f"{'view':<8} {'instances':>10} {'banned':>7}   file")
print(f"{'netlist':<8} {len(netlist):10d} {len(netlist_banned):7d}   {arguments.netlist}")
print(f"{'gds':<8} {references:10d} {sum(count for _, count in gds_banned):7d}   {arguments.gds}")
print(f"{'def':<8} {len(eco):10d} {len(def_banned):7d}   {arguments.eco_def}")
print()

for name, master in netlist_banned[:20]:
    failures.append(f"netlist: instance {name} is a {master}")
for name, placed in gds_banned:
    failures.append(f"gds: {name} is defined and placed {placed} times")
for name, master in def_banned[:20]:
    failures.append(f"def: component {name} is a {master}")
if len(netlist_banned) > 20 or len(def_banned) > 20:
    failures.append(f"{len(netlist_banned)} banned netlist instances and {len(def_banned)} DEF components in all")

print(f"{'change':<8} {'cells':>10} {'fill, tap, decap':>17}")
for change, masters in changes.items():
    physical = sum(1 for master in masters if PHYSICAL.match(master))
    print(f"{change:<8} {len(masters) - physical:10d} {physical:17d}")
signal_frozen = sum(1 for entry in frozen.values() if not PHYSICAL.match(entry[0]))
signal_moved = sum(1 for master in changes["moved"] + changes["removed"] if not PHYSICAL.match(master))
if signal_frozen:
    print(f"{'in place':<8} {signal_frozen - signal_moved:10d}   of {signal_frozen} frozen cells "
          f"({100.0 * (signal_frozen - signal_moved) / signal_frozen:.2f} %), neither moved nor removed")
# Clock delay buffers stay in the kit, and the ECO's own repair keeps them
# out, so they are only counted here
delay = re.compile(r"^sky130_fd_sc_hd__clkdlybuf")
delay_total = sum(1 for entry in eco.values() if delay.match(entry[0]))
delay_new = sum(1 for master in changes["added"] + changes["resized"] if delay.match(master))
print(f"{'delay':<8} {delay_total:10d}   clock delay buffers in the ECO DEF, {delay_new} of them added or resized into")
print(f"frozen   {arguments.frozen_def}")
print()

moved = len(changes["moved"])
moved_physical = sum(1 for master in changes["moved"] if PHYSICAL.match(master))
summary = f"instances moved: {moved} ({moved_physical} of them fill, tap or decap)"
if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"FAIL check-banned: {len(failures)} findings, {summary}")
    sys.exit(1)
print(f"PASS check-banned: no banned cell in the netlist, GDS or DEF, {summary}")

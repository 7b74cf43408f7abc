#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_floorplans.py  Floorplan check on damaged copies of a placed DEF
# ---------------------------------------------------------------------------

import os
import re
import subprocess
import sys

if len(sys.argv) != 4:
    sys.exit("usage: bad_floorplans.py FLOORPLAN_DEF PLACED_DEF OUTPUT_FOLDER")
floorplan_def, placed_def, output = sys.argv[1:]
with open(placed_def) as source:
    placed = source.read()
die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", placed)
die_x, die_y = int(die.group(1)), int(die.group(2))


def moved_macro(text):
    # Bank 3 moves 40 um toward bank 2 and turns R0, so its dout1 faces north
    pattern = re.compile(r"(- u_bank\\\[3\\\]\S* sky130_sram\S+ \+ \w+ \( )(\d+)( \d+ \) )\w+")
    match = pattern.search(text)
    moved = "%s%d%sN" % (match.group(1), int(match.group(2)) - 40000, match.group(3))
    return text[:match.start()] + moved + text[match.end():]


def wire_in_notch(text):
    # One signal net runs on met5 across the middle of the notch
    pattern = re.compile(r"(\n    - (n\d+|net\d+) [^;]*?)( \+ USE SIGNAL ;)")
    match = pattern.search(text, text.index("\nNETS "))
    route = " + ROUTED met5 ( %d %d ) ( %d * )" % (die_x // 2 + 1000, die_y * 3 // 4, die_x - 1000)
    return text[:match.end(1)] + route + text[match.start(3):]


def pin_off_edge(text):
    # axi_rdata[0] leaves the west edge for the south edge
    pattern = re.compile(r"(- axi_rdata\[0\] \+ NET axi_rdata\[0\][^;]*?\+ FIXED \( )(\d+) (\d+)( \))")
    match = pattern.search(text)
    moved = "%s%d %d%s" % (match.group(1), die_x // 8, 500, match.group(4))
    return text[:match.start()] + moved + text[match.end():]


#   case             damage          failures that must appear
cases = [
    ("moved_macro",   moved_macro,    ["FAIL macros", "two macros stand", "turned R0", "away from the corner"]),
    ("wire_in_notch", wire_in_notch,  ["FAIL notch-wires", "FAIL layers"]),
    ("pin_off_edge",  pin_off_edge,   ["FAIL pins", "axi_rdata[0]"]),
]

os.makedirs(output, exist_ok=True)
wrong = []
for name, damage, expected in cases:
    damaged = os.path.join(output, name + ".def")
    with open(damaged, "w") as target:
        target.write(damage(placed))
    environment = dict(os.environ, CHECK_FLOORPLAN_DEF=floorplan_def, CHECK_PLACED_DEF=damaged)
    result = subprocess.run(["openroad", "-no_init", "-exit", "scripts/check_floorplan.tcl"],
                            env=environment, capture_output=True, text=True)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    missing = [phrase for phrase in expected if not any(phrase in line for line in failures)]
    print("%s: exit %d" % (name, result.returncode))
    for line in failures:
        print("    " + line[:200])
    if result.returncode != 1 or missing:
        wrong.append("%s (missing %s)" % (name, missing))

if wrong:
    sys.exit("bad_floorplans: the check passed a damaged layout: " + ", ".join(wrong))
print("bad_floorplans: the check failed on every damaged layout")

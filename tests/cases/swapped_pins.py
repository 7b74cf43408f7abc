#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# swapped_pins.py  Abstract and routed DEF with pins swapped
# ---------------------------------------------------------------------------

import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: swapped_pins.py LEF DEF OUTPUT_FOLDER")
lef_path, def_path, output = sys.argv[1:]
os.makedirs(output, exist_ok=True)


def swap_def_ports(text, first, second):
    # Each pin's port (layer, shape and location) goes to the other pin
    ports = {}
    for name in (first, second):
        match = re.search(r"\n    - %s \+ NET [^\n]*\n(      \+ PORT.*?;)" % re.escape(name), text, re.S)
        ports[name] = match
    low, high = sorted(ports.values(), key=lambda match: match.start(1))
    return (text[:low.start(1)] + high.group(1) + text[low.end(1):high.start(1)]
            + low.group(1) + text[high.end(1):])


def swap_lef_ports(text, first, second):
    ports = {}
    for name in (first, second):
        match = re.search(r"\n  PIN %s\n.*?\n(    PORT\n.*?\n    END)\n  END %s\n"
                          % (re.escape(name), re.escape(name)), text, re.S)
        ports[name] = match
    low, high = sorted(ports.values(), key=lambda match: match.start(1))
    return (text[:low.start(1)] + high.group(1) + text[low.end(1):high.start(1)]
            + low.group(1) + text[high.end(1):])


with open(def_path) as source:
    routed = source.read()
with open(lef_path) as source:
    abstract = source.read()

# Two neighbours of one bus on the west edge
with open(os.path.join(output, "swapped.def"), "w") as target:
    target.write(swap_def_ports(routed, "axi_araddr[4]", "axi_araddr[5]"))

# The two syncs, each onto the other inner edge of the notch
with open(os.path.join(output, "crossed.def"), "w") as target:
    target.write(swap_def_ports(routed, "sync_frame", "sync_line"))

# Two neighbours of the pixel bus on the south edge
with open(os.path.join(output, "swapped.lef"), "w") as target:
    target.write(swap_lef_ports(abstract, "pix_data[17]", "pix_data[18]"))

print("swapped_pins: swapped.def, crossed.def and swapped.lef written to %s" % output)

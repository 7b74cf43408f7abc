#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_heavy.py  Layout DEF with hold buffers over the limit
# ---------------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: hold_heavy.py LAYOUT_DEF OUTPUT_DEF")
layout_def, output_def = sys.argv[1:]
with open(layout_def) as source:
    text = source.read()

# 4,000 delay buffers of 10 um2 are about 3.5 % of a 1.1 mm2 block. They
# stand on the first placed cell, which a reader of the DEF accepts.
count = 4000
master = "sky130_fd_sc_hd__clkdlybuf4s50_1"

header = re.search(r"\nCOMPONENTS (\d+) ;", text)
placed = re.compile(r"\+ PLACED \( (\d+) (\d+) \) (\w+) ;").search(text, header.end())
end = text.index("\nEND COMPONENTS", header.end())
added = "".join("\n    - hold%d %s + PLACED ( %s %s ) %s ;" % (900000 + index, master, placed.group(1),
                                                              placed.group(2), placed.group(3))
                for index in range(count))
total = int(header.group(1)) + count
text = (text[:header.start()] + "\nCOMPONENTS %d ;" % total + text[header.end():end]
        + added + text[end:])

with open(output_def, "w") as target:
    target.write(text)
print("hold_heavy: %d %s added as hold%d to hold%d" % (count, master, 900000, 900000 + count - 1))

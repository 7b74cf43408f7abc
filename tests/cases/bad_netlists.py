#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_netlists.py  Damaged copies of a layout netlist
# ---------------------------------------------------------------------------

import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: bad_netlists.py NETLIST CHAIN_FILE OUTPUT_FOLDER")
netlist_file, chain_file, output = sys.argv[1:]
with open(netlist_file) as source:
    netlist = source.read()

chains = {}
with open(chain_file) as source:
    for line in source:
        words = line.split()
        if len(words) >= 5 and words[0] == "chain" and words[2] == "flop":
            chains.setdefault(int(words[1]), []).append(words[4].replace("\\", ""))


def instance(text, name):
    # An escaped name ends in a space of its own
    written = " \\%s  (" % name if re.search(r"[^\w]", name) else " %s (" % name
    start = text.find(written)
    if start < 0:
        sys.exit("bad_netlists: no instance %s" % name)
    return start, text.index(";", start)


def pin_net(text, name, pin):
    start, end = instance(text, name)
    match = re.compile(r"\.%s\(([^()]*)\)" % pin).search(text, start, end)
    return match


def reconnect(text, name, pin, net):
    match = pin_net(text, name, pin)
    return text[:match.start(1)] + net + text[match.end(1):]


def scan_bypass(text):
    # Flop 700 of chain 5 takes the scan input of flop 699, which drops out
    # of the chain, so the chain is one flop short of its file
    before = chains[5][699]
    after = chains[5][700]
    net = pin_net(text, before, "SCD").group(1)
    return reconnect(text, after, "SCD", net)


def scan_swap(text):
    # Chains 0 and 1 take each other's scan_in
    first = chains[0][0]
    second = chains[1][0]
    net_first = pin_net(text, first, "SCD").group(1)
    net_second = pin_net(text, second, "SCD").group(1)
    text = reconnect(text, first, "SCD", net_second)
    return reconnect(text, second, "SCD", net_first)


def reset_open(text):
    # The flop behind pix_valid loses its reset
    match = re.search(r"sky130_fd_sc_hd__\w+ \\(u_out\.output_valid\S*)  \(", text)
    return reconnect(text, match.group(1), "RESET_B", "1'b1")


#   case          damage
cases = [
    ("scan_bypass", scan_bypass),
    ("scan_swap",   scan_swap),
    ("reset_open",  reset_open),
]

os.makedirs(output, exist_ok=True)
for name, damage in cases:
    damaged = damage(netlist)
    if damaged == netlist:
        sys.exit("bad_netlists: %s changed nothing" % name)
    with open(os.path.join(output, name + ".v"), "w") as target:
        target.write(damaged)
    print("bad_netlists: wrote %s" % os.path.join(output, name + ".v"))

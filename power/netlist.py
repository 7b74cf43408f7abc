# ---------------------------------------------------------------------------
# netlist.py  Flat netlist reader and register groups
# ---------------------------------------------------------------------------

import re
from collections import defaultdict

# Output pins of the kit's cells and of the SRAM macro
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
REGISTER = re.compile(r"^(.*)\$_\w+$")
BIT = re.compile(r"\[(\d+)\]")


def plain(name):
    """Name without Verilog escapes"""
    return name.replace("\\", "").strip()


def nets_of(text):
    """Net names of a connection, one a bit of a concatenation"""
    text = text.strip()
    if text.startswith("{"):
        return [plain(part) for part in text[1:-1].split(",") if part.strip()]
    return [plain(text)] if text else []


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            text = handle.read()
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            name = plain(name)
            self.cells[name] = master
            connections = []
            for pin, connected in CONNECTION.findall(body):
                for net in nets_of(connected):
                    connections.append((pin, net))
                    if pin in OUTPUT_PINS:
                        self.drivers[net] = name
                    else:
                        self.loads[net].append(name)
            self.pins[name] = connections

    def inputs(self, name):
        return [net for pin, net in self.pins[name] if pin not in OUTPUT_PINS]

    def outputs(self, name):
        return [net for pin, net in self.pins[name] if pin in OUTPUT_PINS]


def register_group(name):
    """Group, bit indices and path of a register instance, or None

    u_lane[0].u_step.u_axis[1].pixel_acc[7]$_DFFE_PP_ gives the group
    u_lane[0].u_step.u_axis[1].pixel_acc and the indices (7,).
    """
    match = REGISTER.match(name)
    if not match:
        return None
    stem = match.group(1)
    scope, _, leaf = stem.rpartition(".")
    base = leaf.split("[", 1)[0]
    indices = tuple(int(index) for index in BIT.findall(leaf[len(base):]))
    group = f"{scope}.{base}" if scope else base
    return group, indices


def register_groups(cells):
    """Register instances by group, in netlist order of first appearance"""
    groups = {}
    for name, master in cells.items():
        if not re.search(r"__s?e?df", master):
            continue
        found = register_group(name)
        if found is None:
            raise SystemExit(f"register {name} does not carry an RTL name")
        group, indices = found
        groups.setdefault(group, []).append((name, indices))
    return groups


def unit_of(name):
    """Top-level RTL instance that a cell name begins with, or None"""
    match = re.match(r"^(u_\w+(?:\[\d+\])?)\.", name)
    return match.group(1) if match else None

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# report.py  Power tables by unit, kind, bank and register group
# ---------------------------------------------------------------------------

import argparse
import os
import re
from collections import Counter, defaultdict

from netlist import Netlist, register_group, unit_of

KINDS = ["sram", "clock_tree", "clock_gates", "register_clock", "other_sequential", "logic", "leakage"]
SUPPLY_V = 1.80


def read_table(path):
    with open(path) as handle:
        header = next(handle).rstrip("\n").split("\t")
        for line in handle:
            yield dict(zip(header, line.rstrip("\n").split("\t")))


def plain(name):
    return name.replace("\\", "")


def macro_mw(limits):
    """Power that the limits add to each SRAM macro, in mW"""
    with open(limits) as handle:
        for line in handle:
            match = re.match(r"^macro_mw\.(\S+)\s*=\s*([0-9.]+)", line)
            if match:
                return match.group(1), float(match.group(2))
    raise SystemExit(f"no macro_mw in {limits}")


def attribute_units(netlist, named):
    """Unit of every cell: its own name's prefix, else that of its neighbours

    Cells that the layout added (repair buffers, remapped gates) carry no
    unit in their names. Each takes the unit most common among the drivers
    of its inputs, else among the loads of its outputs, repeated until no
    cell changes.
    """
    units = dict(named)
    pending = [name for name in netlist.cells if name not in units]
    for _ in range(50):
        changed = 0
        left = []
        for name in pending:
            votes = Counter(units[netlist.drivers[net]] for net in netlist.inputs(name)
                            if net in netlist.drivers and netlist.drivers[net] in units)
            if not votes:
                votes = Counter(units[load] for net in netlist.outputs(name)
                                for load in netlist.loads.get(net, []) if load in units)
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed += 1
            else:
                left.append(name)
        pending = left
        if not changed:
            break
    return units, pending


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", help="folder of the power run")
    parser.add_argument("netlist")
    parser.add_argument("limits")
    parser.add_argument("output")
    parser.add_argument("--signoff-mw", type=float, help="sign-off's total, for the sum check")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    instances = {plain(row["instance"]): row for row in read_table(os.path.join(arguments.power, "instances.tsv"))}
    clock_internal = {plain(row["instance"]): float(row["clock_internal_w"])
                      for row in read_table(os.path.join(arguments.power, "register_clock.tsv"))}
    network = list(read_table(os.path.join(arguments.power, "network.tsv")))
    macro_name, added_mw = macro_mw(arguments.limits)

    # Clock network: tree cells, gates, and the clock pins at its ends
    kind_of = {}
    for row in network:
        if row["kind"] in ("tree", "gate"):
            kind_of[plain(row["instance"])] = "clock_tree" if row["kind"] == "tree" else "clock_gates"

    netlist = Netlist(arguments.netlist)
    named = {}
    for name in netlist.cells:
        unit = unit_of(name)
        if unit and not unit.startswith("u_bank"):
            named[name] = unit
        elif unit:
            named[name] = "u_bank"
    for name in kind_of:
        if kind_of[name] == "clock_tree":
            named[name] = "clock tree"
    units, unplaced = attribute_units(netlist, named)

    # Split of every instance's power by kind
    table = defaultdict(lambda: defaultdict(float))
    banks = defaultdict(lambda: defaultdict(float))
    groups = defaultdict(lambda: defaultdict(float))
    total = 0.0
    for name, row in instances.items():
        cell = row["cell"]
        internal = float(row["internal_w"])
        switching = float(row["switching_w"])
        leakage = float(row["leakage_w"])
        total += internal + switching + leakage
        unit = units.get(name, "physical" if re.search(r"__(fill|tap|decap|diode)", cell) else "top level")
        table[unit]["leakage"] += leakage
        if "sram" in cell:
            table[unit]["sram"] += internal + switching
            bank = int(re.search(r"u_bank\[(\d+)\]", name).group(1))
            banks[bank]["internal"] += internal
            banks[bank]["switching"] += switching
            banks[bank]["leakage"] += leakage
        elif name in kind_of:
            table[unit][kind_of[name]] += internal + switching
        elif name in clock_internal:
            clock = clock_internal[name]
            table[unit]["register_clock"] += clock
            table[unit]["other_sequential"] += internal - clock + switching
            found = register_group(name)
            if found:
                groups[found[0]]["clock"] += clock
                groups[found[0]]["other"] += internal - clock + switching
                groups[found[0]]["registers"] += 1
        else:
            table[unit]["logic"] += internal + switching

    # Clock pin capacitance switched at the rate of the net's driver, moved
    # from the driver's switching power to the register or macro
    for row in network:
        if row["kind"] not in ("register", "macro"):
            continue
        cell = plain(row["instance"])
        driver = plain(row["driver"])
        if driver not in instances:
            continue
        power = 0.5 * float(row["pin_cap_f"]) * SUPPLY_V * SUPPLY_V * float(row["driver_rate"])
        table[units.get(driver, "clock tree")][kind_of.get(driver, "logic")] -= power
        if row["kind"] == "register":
            table[units.get(cell, "top level")]["register_clock"] += power
            found = register_group(cell)
            if found:
                groups[found[0]]["clock"] += power
                groups[found[0]]["pin"] += power
        else:
            table[units.get(cell, "top level")]["sram"] += power
            bank = int(re.search(r"u_bank\[(\d+)\]", cell).group(1))
            banks[bank]["clock_pins"] += power

    # The limits add a figure to every macro on top of its Liberty power
    for bank in banks:
        banks[bank]["added"] = added_mw * 1e-3
        table["u_bank"]["sram"] += added_mw * 1e-3
    total += added_mw * 1e-3 * len(banks)

    write_reports(arguments, table, banks, groups, total, unplaced, macro_name, added_mw)


def write_reports(arguments, table, banks, groups, total, unplaced, macro_name, added_mw):
    out = arguments.output

    def mw(value):
        return f"{value * 1e3:.2f}"

    with open(os.path.join(out, "units.tsv"), "w") as handle:
        handle.write("unit\t" + "\t".join(KINDS) + "\ttotal_mw\n")
        columns = defaultdict(float)
        for unit in sorted(table, key=lambda unit: -sum(table[unit].values())):
            row = table[unit]
            handle.write(unit + "\t" + "\t".join(mw(row[kind]) for kind in KINDS)
                         + f"\t{mw(sum(row.values()))}\n")
            for kind in KINDS:
                columns[kind] += row[kind]
        handle.write("total\t" + "\t".join(mw(columns[kind]) for kind in KINDS)
                     + f"\t{mw(sum(columns.values()))}\n")

    with open(os.path.join(out, "banks.tsv"), "w") as handle:
        handle.write("bank\tinternal_mw\tswitching_mw\tclock_pins_mw\tadded_mw\tleakage_mw\ttotal_mw\n")
        for bank in sorted(banks):
            row = banks[bank]
            parts = [row["internal"], row["switching"], row["clock_pins"], row["added"], row["leakage"]]
            handle.write(f"{bank}\t" + "\t".join(f"{1e3 * part:.3f}" for part in parts) + f"\t{1e3 * sum(parts):.3f}\n")

    with open(os.path.join(out, "groups.tsv"), "w") as handle:
        handle.write("group\tregisters\tclock_mw\tpin_mw\tother_mw\n")
        for group in sorted(groups, key=lambda group: -groups[group]["clock"]):
            row = groups[group]
            handle.write(f"{group}\t{int(row['registers'])}\t{row['clock'] * 1e3:.4f}"
                         f"\t{row['pin'] * 1e3:.4f}\t{row['other'] * 1e3:.4f}\n")

    columns = defaultdict(float)
    for unit in table:
        for kind in KINDS:
            columns[kind] += table[unit][kind]
    parts = sum(columns.values())
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write(f"instances and added macro power: {total * 1e3:.3f} mW\n")
        handle.write(f"sum of the parts:                {parts * 1e3:.3f} mW\n")
        handle.write(f"added to each {macro_name}: {added_mw} mW\n")
        handle.write(f"cells placed in no unit: {len(unplaced)}\n")
        if arguments.signoff_mw is not None:
            difference = parts * 1e3 - arguments.signoff_mw
            handle.write(f"sign-off total: {arguments.signoff_mw:.3f} mW, difference {difference:+.3f} mW\n")
        for kind in KINDS:
            handle.write(f"{kind:18s} {columns[kind] * 1e3:9.2f} mW\n")
    with open(os.path.join(out, "summary.txt")) as handle:
        print(handle.read(), end="")
    if abs(parts - total) > 1e-6:
        raise SystemExit(f"the parts ({parts * 1e3:.3f} mW) do not add up to the total ({total * 1e3:.3f} mW)")
    if arguments.signoff_mw is not None and abs(parts * 1e3 - arguments.signoff_mw) > 0.01 * arguments.signoff_mw:
        raise SystemExit("the total is more than 1% from sign-off's")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# map.py  Register toggle rates of a trace span onto the netlist
# ---------------------------------------------------------------------------

import argparse
import re

from netlist import Netlist, register_group

CORE_PERIOD_S = 9.52e-9
FABRIC_PERIOD_S = 20.0e-9

ENTRY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_rows(path):
    with open(path) as handle:
        header = next(handle).rstrip("\n").split("\t")
        for line in handle:
            yield dict(zip(header, line.rstrip("\n").split("\t")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rates", help="rates_SPAN.tsv of count.py")
    parser.add_argument("netlist")
    parser.add_argument("network", help="network.tsv of a power run")
    parser.add_argument("activity", help="sign-off's activity, for the ports")
    parser.add_argument("output")
    parser.add_argument("--workload-ports", action="store_true",
                        help="ports and SRAM outputs at the workload's activity, else held")
    arguments = parser.parse_args()

    rates = {}
    changed = {}
    cycles = None
    for row in read_rows(arguments.rates):
        rates[row["group"]] = float(row["transitions_per_s"])
        changed[row["group"]] = int(row["cycles_changed"])
        cycles = int(row["cycles"])

    signoff = {}
    with open(arguments.activity) as handle:
        for line in handle:
            match = ENTRY.match(line)
            if match:
                signoff[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))

    lines = []

    # Ports: clocks at their rate, the rest at the workload's or held at
    # the workload's duty
    for name, (rate, duty) in signoff.items():
        if "." in name:
            continue
        if name == "clk_core":
            lines.append((name, 2.0 / CORE_PERIOD_S, 0.5))
        elif name == "clk_fabric":
            lines.append((name, 2.0 / FABRIC_PERIOD_S, 0.5))
        elif arguments.workload_ports:
            lines.append((name, rate, duty))
        else:
            lines.append((name, 0.0, round(duty)))

    # SRAM outputs change only on a read
    for name, (rate, duty) in signoff.items():
        if re.match(r"^u_bank\[\d+\]\.u_sram\.u_macro\.dout[01]\[\d+\]$", name):
            lines.append((name, rate if arguments.workload_ports else 0.0, duty))

    # Register outputs at their group's toggle rate
    netlist = Netlist(arguments.netlist)
    mapped = 0
    for cell, master in netlist.cells.items():
        if not re.search(r"__s?e?df", master):
            continue
        group = register_group(cell)[0]
        if group not in rates:
            raise SystemExit(f"register {cell} is in no traced group")
        duty = signoff.get(f"{cell}.Q", (0.0, 0.5))[1]
        lines.append((f"{cell}.Q", rates[group], duty))
        mapped += 1

    # A gated clock pulses in each cycle in which a register behind it
    # changed, which is as seldom as its enable can be
    driver = {}
    kind = {}
    for row in read_rows(arguments.network):
        cell = row["instance"].replace("\\", "")
        driver[cell] = row["driver"].replace("\\", "")
        kind[cell] = row["kind"]
    behind = {}
    for cell, sink_kind in kind.items():
        if sink_kind != "register" or not register_group(cell):
            continue
        above = driver[cell]
        while above in driver and kind.get(above) != "gate":
            above = driver[above]
        if kind.get(above) == "gate":
            behind.setdefault(above, set()).add(register_group(cell)[0])
    for gate in (cell for cell, cell_kind in kind.items() if cell_kind == "gate"):
        pulses = max((changed.get(group, 0) for group in behind.get(gate, ())), default=0)
        lines.append((f"{gate}.GCLK", 2.0 * pulses / (cycles * CORE_PERIOD_S), 0.5 * pulses / cycles))

    with open(arguments.output, "w") as handle:
        for name, rate, duty in lines:
            handle.write(f"{name}\t{rate:.6g}\t{duty:.6g}\n")
    print(f"{mapped} registers mapped over {cycles} cycles, {len(lines)} figures")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# candidates.py  Clock gates, SRAM and idle figures for power recovery
# ---------------------------------------------------------------------------

import argparse
import os
import re
from collections import defaultdict

from netlist import Netlist, register_group

CORE_PERIOD_S = 9.52e-9
SUPPLY_V = 1.80
ENTRY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')

# Units that run only for a frame; the register interface, sequencer and
# the fabric side must stay awake to take a sync_frame or a bus access
ENGINE = re.compile(r"^u_(lane|tags|fill|prefetch|bank|xbar|blend|out)\b")


def rows(path):
    with open(path) as handle:
        header = next(handle).rstrip("\n").split("\t")
        for line in handle:
            yield dict(zip(header, line.rstrip("\n").split("\t")))


def plain(name):
    return name.replace("\\", "")


class Tree:
    """Clock network of a power run: sinks, drivers and power per cell"""

    def __init__(self, folder):
        self.kind = {}
        self.driver = {}
        self.rate = {}
        self.capacitance = {}
        self.children = defaultdict(list)
        for row in rows(os.path.join(folder, "network.tsv")):
            cell = plain(row["instance"])
            self.kind[cell] = row["kind"]
            self.driver[cell] = plain(row["driver"])
            self.rate[cell] = float(row["driver_rate"])
            self.capacitance[cell] = float(row["pin_cap_f"])
            self.children[plain(row["driver"])].append(cell)
        self.power = {}
        for row in rows(os.path.join(folder, "instances.tsv")):
            name = plain(row["instance"])
            if name in self.kind or name in self.children:
                self.power[name] = (float(row["internal_w"]), float(row["switching_w"]))

    def pin_power(self, cell):
        return 0.5 * self.capacitance[cell] * SUPPLY_V * SUPPLY_V * self.rate[cell]

    def wire_power(self, driver):
        """Switching power of a clock net less that of its sinks' pins"""
        switching = self.power.get(driver, (0.0, 0.0))[1]
        return switching - sum(self.pin_power(sink) for sink in self.children[driver])

    def root(self, cell):
        while cell in self.driver:
            cell = self.driver[cell]
        return cell

    def gate_above(self, cell):
        while cell in self.driver:
            cell = self.driver[cell]
            if self.kind.get(cell) == "gate":
                return cell
        return None

    def sinks_below(self, cell):
        found = []
        stack = [cell]
        while stack:
            for child in self.children[stack.pop()]:
                if self.kind[child] in ("tree", "gate"):
                    stack.append(child)
                else:
                    found.append(child)
        return found


def units_table(path):
    table = {}
    for row in rows(path):
        table[row["unit"]] = {key: float(value) for key, value in row.items() if key != "unit"}
    return table


def section(title):
    print()
    print(title)
    print("-" * len(title))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="power study folder")
    parser.add_argument("activity", help="sign-off's workload activity")
    parser.add_argument("netlist")
    parser.add_argument("--rows", type=int, default=30)
    arguments = parser.parse_args()
    folder = arguments.folder
    reports = os.path.join(folder, "reports")

    tree = Tree(os.path.join(folder, "workload"))
    duty = {}
    with open(arguments.activity) as handle:
        for line in handle:
            match = ENTRY.match(line)
            if match and match.group(1).endswith((".DE", ".GATE")):
                duty[plain(match.group(1))] = float(match.group(3))

    trace = {row["group"]: row for row in rows(os.path.join(folder, "trace", "registers.tsv"))}
    power = {row["group"]: row for row in rows(os.path.join(reports, "workload", "groups.tsv"))}
    timing = {row["instance"]: row for row in rows(os.path.join(folder, "timing", "registers_ss.tsv"))}

    # ------------------------------------------------------------------
    # Clock gates of the release and the registers behind them
    # ------------------------------------------------------------------
    registers = [cell for cell, kind in tree.kind.items() if kind == "register" and register_group(cell)]
    behind = defaultdict(list)
    domain = {}
    for cell in registers:
        gate = tree.gate_above(cell)
        if gate:
            behind[gate].append(cell)
        domain[cell] = tree.root(cell)

    section("Clock gates of the release")
    print(f"{'gate':44s} {'cell':26s} {'registers':>9s}  groups")
    gates = sorted(cell for cell, kind in tree.kind.items() if kind == "gate")
    netlist = Netlist(arguments.netlist)
    cells = {name: master for name, master in netlist.cells.items() if "__sdlclkp_" in master}
    for gate in gates:
        groups = sorted({register_group(cell)[0] for cell in behind[gate]})
        print(f"{gate:44s} {cells.get(gate, '?'):26s} {len(behind[gate]):9d}  {', '.join(groups)}")
    print(f"{len(gates)} gates in the clock network, {len(cells)} clock-gate cells in the netlist, "
          f"{sum(len(value) for value in behind.values())} registers behind them")
    gated = {cell for value in behind.values() for cell in value}

    # ------------------------------------------------------------------
    # Clock gates by register group
    # ------------------------------------------------------------------
    gate_power = [sum(tree.power[gate]) for gate in gates if gate in tree.power]
    idle_gate_w = sum(gate_power) / len(gate_power) if gate_power else 0.0
    leaf_internal = [tree.power[cell][0] for cell in tree.power
                     if tree.kind.get(cell) == "tree" and any(tree.kind[child] == "register"
                                                              for child in tree.children[cell])]
    leaf_internal_w = sum(leaf_internal) / len(leaf_internal)

    members = defaultdict(list)
    for cell in registers:
        members[register_group(cell)[0]].append(cell)
    clock_internal = {plain(row["instance"]): float(row["clock_internal_w"])
                      for row in rows(os.path.join(folder, "workload", "register_clock.tsv"))}

    # Registers of a group that share an enable (through its buffers) go
    # behind gates of their own, as many as the tree's mean leaf fanout
    # asks for. A register without an enable pin takes the group's share of
    # cycles with a new value, the least that any enable can open.
    leaves = defaultdict(int)
    for cell in registers:
        leaves[tree.driver[cell]] += 1
    leaf_fanout = sum(leaves.values()) / len(leaves)

    def enable_root(net):
        while net in netlist.drivers and re.search(r"__(clk)?buf_\d+$", netlist.cells[netlist.drivers[net]]):
            net = netlist.inputs(netlist.drivers[net])[0]
        return net

    # Synchronizer and reset-release stages keep a free-running clock, so
    # that a crossing keeps its full cycles
    candidates = []
    by_source = defaultdict(lambda: [0.0, 0, 0])
    for group, cells_of_group in members.items():
        if re.search(r"(_sync|_reset)\.stage\d$", group):
            continue
        if any(cell in gated for cell in cells_of_group):
            continue
        if any(domain[cell] != "clk_core" for cell in cells_of_group):
            continue
        change_share = float(trace[group]["share_pct"]) / 100.0
        buckets = defaultdict(list)
        for cell in cells_of_group:
            enable = dict(netlist.pins[cell]).get("DE")
            buckets[enable_root(enable) if enable else None].append(cell)
        saving_w = 0.0
        cost_w = 0.0
        clock_w = 0.0
        opened = 0.0
        gates_added = 0
        sources = set()
        worst = None
        for enable, cells_of_gate in buckets.items():
            if enable:
                open_share = duty[f"{cells_of_gate[0]}.DE"]
                sources.add("DE")
            else:
                open_share = change_share
                sources.add("change")
            count = -(-len(cells_of_gate) // int(round(leaf_fanout)))
            gate_clock_w = sum(clock_internal[cell] + tree.pin_power(cell)
                               + tree.wire_power(tree.driver[cell]) / len(tree.children[tree.driver[cell]])
                               for cell in cells_of_gate)
            gate_cost_w = count * (idle_gate_w + open_share * leaf_internal_w)
            gate_saving_w = (1.0 - open_share) * gate_clock_w - gate_cost_w
            clock_w += gate_clock_w
            opened += open_share * len(cells_of_gate)
            if gate_saving_w <= 0:
                continue
            saving_w += gate_saving_w
            cost_w += gate_cost_w
            gates_added += count
            by_source["DE" if enable else "change"][0] += gate_saving_w
            by_source["DE" if enable else "change"][1] += count
            by_source["DE" if enable else "change"][2] += len(cells_of_gate)
            for cell in cells_of_gate:
                row = timing.get(cell)
                if not enable or not row or "NA" in (row["enable_slack_ns"], row["leaf_arrival_ns"]):
                    continue
                earlier = float(row["clock_arrival_ns"]) - float(row["leaf_arrival_ns"])
                at_gate = float(row["enable_slack_ns"]) - earlier
                if worst is None or at_gate < worst[0]:
                    worst = (at_gate, float(row["enable_slack_ns"]), earlier)
        candidates.append((saving_w, group, len(cells_of_group), change_share, opened / len(cells_of_group),
                           "+".join(sorted(sources)), clock_w, gates_added, cost_w, worst))

    candidates.sort(reverse=True)
    section("Clock gates by register group (clk_core, not yet gated)")
    print(f"{'group':44s} {'regs':>5s} {'new %':>6s} {'open %':>6s} {'from':>9s} {'clock mW':>8s} "
          f"{'gates':>5s} {'cost mW':>7s} {'saves mW':>8s} {'EN ns':>6s} {'earlier':>7s} {'at gate':>7s}")
    for saving_w, group, count, change, open_share, source, clock_w, leaves, cost_w, worst in candidates[:arguments.rows]:
        if worst:
            timing_text = f"{worst[1]:6.2f} {worst[2]:7.3f} {worst[0]:7.2f}"
        else:
            timing_text = f"{'--':>6s} {'--':>7s} {'--':>7s}"
        print(f"{group:44s} {count:5d} {100 * change:6.1f} {100 * open_share:6.1f} {source:>9s} "
              f"{1e3 * clock_w:8.3f} {leaves:5d} {1e3 * cost_w:7.3f} {1e3 * saving_w:8.3f} {timing_text}")
    positive = [candidate for candidate in candidates if candidate[0] > 0]
    print(f"{len(candidates)} groups, {len(positive)} with a saving: "
          f"{1e3 * sum(candidate[0] for candidate in positive):.2f} mW with "
          f"{sum(candidate[7] for candidate in positive)} gates")
    for threshold in (0.5, 0.2, 0.1):
        chosen = [candidate for candidate in positive if candidate[0] >= threshold * 1e-3]
        slacks = [candidate[9][0] for candidate in chosen if candidate[9]]
        print(f"groups saving at least {threshold} mW: {len(chosen)}, "
              f"{1e3 * sum(candidate[0] for candidate in chosen):.2f} mW with "
              f"{sum(candidate[7] for candidate in chosen)} gates, "
              f"worst enable at the gate {min(slacks) if slacks else float('nan'):.2f} ns")
    negative = [candidate for candidate in positive if candidate[9] and candidate[9][0] < 0]
    print(f"groups whose enable would miss the gate's earlier clock: {len(negative)}")
    print(f"gates per enable: one per {int(round(leaf_fanout))} registers (mean registers per leaf clock net)")
    for source, (saving_w, count, gated_registers) in sorted(by_source.items()):
        print(f"open share from {source}: {1e3 * saving_w:.2f} mW with {count} gates "
              f"before {gated_registers} registers")

    by_unit = defaultdict(lambda: [0.0, 0])
    for candidate in positive:
        unit = re.match(r"^(u_\w+)", candidate[1]).group(1)
        by_unit[unit][0] += candidate[0]
        by_unit[unit][1] += candidate[7]
    section("Savings of the group gates by unit")
    for unit, (saving_w, count) in sorted(by_unit.items(), key=lambda item: -item[1][0]):
        print(f"{unit:14s} {1e3 * saving_w:8.2f} mW {count:5d} gates")

    # ------------------------------------------------------------------
    # SRAM ports
    # ------------------------------------------------------------------
    section("SRAM ports: selected and used cycles, and clock power by port")
    banks = {int(row["bank"]): row for row in rows(os.path.join(folder, "trace", "banks.tsv"))}
    macro_power = {int(row["bank"]): row for row in rows(os.path.join(reports, "workload", "banks.tsv"))}
    ports = {}
    for row in rows(os.path.join(folder, "timing", "macros_ss.tsv")):
        bank = int(re.search(r"u_bank\[(\d+)\]", row["instance"]).group(1))
        earlier = float(row["clock_arrival_ns"]) - float(row["leaf_arrival_ns"])
        ports[(bank, int(row["port"]))] = (float(row["select_slack_ns"]) - earlier, earlier)
    total_saving = 0.0
    print(f"{'bank':>4s} {'read sel':>8s} {'read used':>9s} {'write sel':>9s} {'cycles':>7s} "
          f"{'Liberty mW':>10s} {'gates save mW':>13s} {'earlier ns':>10s} {'csb0 at gate':>12s} {'csb1 at gate':>12s}")
    for bank in sorted(banks):
        row = banks[bank]
        cycles = int(row["cycles"])
        read = int(row["read_enabled"]) / cycles
        write = int(row["write_enabled"]) / cycles
        internal = float(macro_power[bank]["internal_mw"])
        # The view gives one energy per clock edge at each port, whatever
        # the select, so each port's clock carries half the internal power
        saving = internal / 2 * ((1 - read) + (1 - write)) - 2 * 1e3 * idle_gate_w
        total_saving += saving
        earlier = max(ports[(bank, 0)][1], ports[(bank, 1)][1])
        print(f"{bank:4d} {row['read_enabled']:>8s} {row['read_used']:>9s} {row['write_enabled']:>9s} "
              f"{cycles:7d} {internal:10.2f} {saving:13.2f} {earlier:10.3f} "
              f"{ports[(bank, 0)][0]:12.2f} {ports[(bank, 1)][0]:12.2f}")
    print(f"port clocks gated by their selects: {total_saving:.2f} mW on the Liberty view, 24 gates")

    # ------------------------------------------------------------------
    # Idle power
    # ------------------------------------------------------------------
    section("Block power with no frame: gate-level spans and RTL trace mapped onto the netlist")
    spans = {row["span"]: row for row in rows(os.path.join(folder, "trace", "spans.tsv"))}
    for run, span in (("gate", "enable_clear"), ("gate", "enable_idle"), ("mapped", "enable_clear"),
                      ("mapped", "enable_idle"), ("mapped", "workload")):
        with open(os.path.join(reports, f"{run}_{span}", "summary.txt")) as handle:
            text = handle.read()
        total = float(re.search(r"sum of the parts:\s+([0-9.]+)", text).group(1))
        print(f"{run:6s} {span:14s} {spans[span]['cycles']:>6s} cycles  {total:8.2f} mW")
        for line in text.splitlines():
            if re.match(r"^(sram|clock_tree|clock_gates|register_clock|other_sequential|logic|leakage)\s", line):
                print("    " + line)

    section("Engine gate while no frame is active (gate-level span enable_idle)")
    idle = Tree(os.path.join(folder, "gate_enable_idle"))
    units = units_table(os.path.join(reports, "gate_enable_idle", "units.tsv"))
    engine_registers = sum(row["register_clock"] for unit, row in units.items() if ENGINE.match(unit))
    engine_other = sum(row["other_sequential"] + row["logic"] for unit, row in units.items() if ENGINE.match(unit))
    sram = units.get("u_bank", {}).get("sram", 0.0)

    # Tree cells whose every sink is an engine register stop with them, and
    # with the SRAM clocks stopped too, those that feed macros as well
    def engine_only(cell, macros):
        sinks = idle.sinks_below(cell)
        return sinks and all(ENGINE.match(sink) and (macros or idle.kind[sink] != "macro") for sink in sinks)

    liberty_sram = sum(float(row["internal_mw"]) + float(row["switching_mw"]) + float(row["clock_pins_mw"])
                       for row in macro_power.values())
    with open(os.path.join(reports, "gate_enable_idle", "summary.txt")) as handle:
        idle_mw = float(re.search(r"sum of the parts:\s+([0-9.]+)", handle.read()).group(1))
    print(f"idle power {idle_mw:.2f} mW; engine register clock pins {engine_registers:.2f} mW, "
          f"engine data and logic {engine_other:.2f} mW, SRAM {sram:.2f} mW of which "
          f"{sram - liberty_sram:.2f} mW is the limits' figure")
    for macros in (False, True):
        stopped = [cell for cell, kind in idle.kind.items() if kind == "tree" and engine_only(cell, macros)]
        # The registers' and macros' pin power is counted with them
        tree_w = sum(sum(idle.power.get(cell, (0.0, 0.0)))
                     - sum(idle.pin_power(child) for child in idle.children[cell]
                           if idle.kind[child] in ("register", "macro"))
                     for cell in stopped)
        tops = [cell for cell in stopped if idle.driver[cell] not in stopped]
        saving = engine_registers + 1e3 * tree_w + (liberty_sram if macros else 0.0)
        label = "registers, tree and SRAM clocks" if macros else "registers and tree"
        print(f"{label}: {len(stopped)} tree cells stop, {len(tops)} gates at their inputs, "
              f"tree {1e3 * tree_w:.2f} mW, saves {saving:.2f} mW, {idle_mw - saving:.2f} mW left")

    # The workload keeps a frame active almost throughout
    frame = spans["frame_active"]
    share = 1 - int(frame["cycles"]) / int(spans["workload"]["cycles"])
    print(f"cycles of the workload with no frame active: {100 * share:.2f}%")


if __name__ == "__main__":
    main()

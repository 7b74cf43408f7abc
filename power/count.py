#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# count.py  Register changes, bank use and idle windows from a trace
# ---------------------------------------------------------------------------

import argparse
import os

BANKS = 12
LANES = 4
CORE_PERIOD_S = 9.52e-9


def parse(line):
    """Fields of one trace line and its changes as {group: bits}"""
    head, _, tail = line.partition(":")
    fields = head.split()
    if len(fields) != 13:
        raise SystemExit(f"trace line with {len(fields)} fields: {line[:80]}")
    changes = {}
    for item in tail.split():
        group, bits = item.split(":")
        changes[int(group)] = int(bits)
    return fields, changes


def number(text):
    """A traced value, or None while it is unknown"""
    return None if any(digit in text for digit in "xXzZ") else int(text, 16)


def banks_used(fields):
    """Banks whose words a lane of the issued group takes at the crossbar"""
    valid, lanes, border, x0, x1, parity, yclamp = (number(field) for field in fields[6:13])
    used = 0
    if not valid or lanes is None or border is None:
        return used
    for lane in range(LANES):
        if not (lanes >> lane) & 1 or (border >> lane) & 1:
            continue
        columns = {(x0 >> (3 * lane)) & 7, (x1 >> (3 * lane)) & 7}
        top = (parity >> lane) & 1
        bottom = top ^ (1 - ((yclamp >> lane) & 1))
        for column in columns:
            for odd in {top, bottom}:
                used |= 1 << (column + 6 * odd)
    return used


def longest(flags):
    """First and last cycle of the longest run of true flags"""
    best = (0, -1)
    start = None
    for cycle, flag in enumerate(flags + [False]):
        if flag and start is None:
            start = cycle
        elif not flag and start is not None:
            if cycle - start > best[1] - best[0] + 1:
                best = (start, cycle - 1)
            start = None
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("groups")
    parser.add_argument("trace")
    parser.add_argument("output")
    parser.add_argument("--settle", type=int, default=64,
                        help="cycles after reset release left out of the counts")
    parser.add_argument("--table", help="also write every group as an aligned text table")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    groups = []
    with open(arguments.groups) as handle:
        next(handle)
        for line in handle:
            index, name, registers, width = line.rstrip("\n").split("\t")
            groups.append((name, int(registers)))

    # One pass: states per cycle, and changes per group and cycle
    states = []
    changes = []
    read_enabled = [0] * BANKS
    read_used = [0] * BANKS
    read_unused = [0] * BANKS
    write_enabled = [0] * BANKS
    with open(arguments.trace) as handle:
        for line in handle:
            fields, changed = parse(line)
            enable, busy, pending = (field == "1" for field in fields[1:4])
            states.append((enable, busy, pending))
            changes.append(changed)
            read_select = number(fields[4])
            write_select = number(fields[5])
            used = banks_used(fields)
            for bank in range(BANKS):
                if read_select is not None and not (read_select >> bank) & 1:
                    read_enabled[bank] += 1
                    if (used >> bank) & 1:
                        read_used[bank] += 1
                    else:
                        read_unused[bank] += 1
                if write_select is not None and not (write_select >> bank) & 1:
                    write_enabled[bank] += 1

    # Cycles after the start-up settle: every register starts unknown
    start = arguments.settle
    cycles = len(states) - start
    if cycles <= 0:
        raise SystemExit("trace shorter than the settle time")

    def count(first, last):
        """Cycles with a change and bits toggled per group over a span"""
        cycles_changed = [0] * len(groups)
        bits_toggled = [0] * len(groups)
        for changed in changes[first:last + 1]:
            for group, bits in changed.items():
                cycles_changed[group] += 1
                bits_toggled[group] += bits
        return cycles_changed, bits_toggled

    frame = [busy or pending for enable, busy, pending in states]
    spans = {
        "workload": (start, len(states) - 1),
        "enable_clear": longest([not enable for enable, busy, pending in states[start:]]),
        "enable_idle": longest([enable and not active for (enable, busy, pending), active
                                in zip(states[start:], frame[start:])]),
    }
    spans["enable_clear"] = tuple(cycle + start for cycle in spans["enable_clear"])
    spans["enable_idle"] = tuple(cycle + start for cycle in spans["enable_idle"])
    frame_cycles = sum(frame[start:])

    with open(os.path.join(arguments.output, "spans.tsv"), "w") as handle:
        handle.write("span\tfirst\tlast\tcycles\n")
        for name, (first, last) in spans.items():
            handle.write(f"{name}\t{first}\t{last}\t{last - first + 1}\n")
        handle.write(f"frame_active\t{start}\t{len(states) - 1}\t{frame_cycles}\n")

    # Register groups: share of cycles with a new value, whole run and in frames
    changed_all, toggled_all = count(*spans["workload"])
    changed_frame = [0] * len(groups)
    for cycle in range(start, len(states)):
        if frame[cycle]:
            for group in changes[cycle]:
                changed_frame[group] += 1
    with open(os.path.join(arguments.output, "registers.tsv"), "w") as handle:
        handle.write("group\tregisters\tcycles_changed\tshare_pct\tframe_share_pct\ttoggles_per_bit_cycle\n")
        for index, (name, registers) in enumerate(groups):
            share = 100.0 * changed_all[index] / cycles
            frame_share = 100.0 * changed_frame[index] / frame_cycles if frame_cycles else 0.0
            toggles = toggled_all[index] / (registers * cycles)
            handle.write(f"{name}\t{registers}\t{changed_all[index]}\t{share:.2f}\t{frame_share:.2f}\t{toggles:.5f}\n")

    if arguments.table:
        width = max(len(name) for name, registers in groups)
        with open(arguments.table, "w") as handle:
            handle.write("Register groups of the released netlist, workload case: cycles in which\n"
                         "the group took a new value, over all counted cycles and over those with a\n"
                         "frame active, and bit toggles per register and cycle. Generated by\n"
                         f"power/count.py (make power-table) from {cycles} traced core cycles.\n\n")
            handle.write(f"{'group':{width}s}  {'registers':>9s}  {'cycles':>6s}  {'share %':>7s}"
                         f"  {'frame %':>7s}  {'toggles':>8s}\n")
            for index, (name, registers) in enumerate(groups):
                share = 100.0 * changed_all[index] / cycles
                frame_share = 100.0 * changed_frame[index] / frame_cycles if frame_cycles else 0.0
                toggles = toggled_all[index] / (registers * cycles)
                handle.write(f"{name:{width}s}  {registers:9d}  {changed_all[index]:6d}  {share:7.2f}"
                             f"  {frame_share:7.2f}  {toggles:8.5f}\n")

    with open(os.path.join(arguments.output, "banks.tsv"), "w") as handle:
        handle.write("bank\tread_enabled\tread_used\tread_unused\twrite_enabled\tcycles\n")
        for bank in range(BANKS):
            handle.write(f"{bank}\t{read_enabled[bank]}\t{read_used[bank]}\t{read_unused[bank]}"
                         f"\t{write_enabled[bank]}\t{len(states)}\n")

    # Per-span register toggle rates, for mapping onto the netlist
    for name, (first, last) in spans.items():
        length = last - first + 1
        changed, toggled = count(first, last)
        with open(os.path.join(arguments.output, f"rates_{name}.tsv"), "w") as handle:
            handle.write("group\tregisters\tcycles\tcycles_changed\ttransitions_per_s\n")
            for index, (group, registers) in enumerate(groups):
                rate = toggled[index] / (registers * length * CORE_PERIOD_S)
                handle.write(f"{group}\t{registers}\t{length}\t{changed[index]}\t{rate:.6g}\n")

    print(f"{len(states)} cycles traced, {cycles} counted, {frame_cycles} with a frame active")
    for name, (first, last) in spans.items():
        print(f"span {name}: cycles {first} to {last} ({last - first + 1})")


if __name__ == "__main__":
    main()

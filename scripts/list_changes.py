#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# list_changes.py  Instances and nets of a layout against an earlier one
# ---------------------------------------------------------------------------

import argparse
import re
import sys

COMPONENT = re.compile(r'-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?', re.S)


def sections(path):
    """Components (master, place) and nets (pins, wiring) of a DEF, by name"""
    components = {}
    nets = {}
    section = None
    statement = []
    for line in open(path):
        if section is None:
            if line.startswith('COMPONENTS '):
                section = 'components'
            elif line.startswith('NETS '):
                section = 'nets'
            continue
        if line.startswith('END '):
            section = None
            continue
        statement.append(line)
        if not line.rstrip().endswith(';'):
            continue
        text = ''.join(statement)
        statement = []
        if section == 'components':
            match = COMPONENT.search(text)
            if match:
                name = match.group(1).replace('\\', '')
                components[name] = (match.group(2), match.group(4), match.group(5), match.group(6))
        else:
            name = text.split()[1].replace('\\', '')
            head, _, wiring = text.partition('+ ROUTED')
            pins = tuple(sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head.split('+')[0])))
            nets[name] = (pins, wiring)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description='Changes of a layout against an earlier one')
    parser.add_argument('--before', required=True, help='DEF of the earlier layout')
    parser.add_argument('--after', required=True, help='DEF of the changed layout')
    parser.add_argument('--edits', help='edit list, whose instances and nets are the intended change')
    parser.add_argument('--fill', default='sky130_fd_sc_hd__fill_', help='master prefix of fill cells')
    arguments = parser.parse_args()

    before_cells, before_nets = sections(arguments.before)
    after_cells, after_nets = sections(arguments.after)
    if not before_cells or not after_cells or not before_nets or not after_nets:
        sys.exit('a DEF without components or nets')

    intended_cells = set()
    intended_nets = set()
    if arguments.edits:
        for line in open(arguments.edits):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ('connect', 'remove_instance', 'add_instance'):
                intended_cells.add(fields[1])
            if fields[0] == 'connect':
                intended_nets.add(fields[3])
            if fields[0] == 'add_net':
                intended_nets.add(fields[1])

    def fill(master):
        return master.startswith(arguments.fill)

    rows = []
    for name in sorted(set(before_cells) | set(after_cells)):
        before = before_cells.get(name)
        after = after_cells.get(name)
        master = (after or before)[0]
        if before == after:
            continue
        if before is None:
            kind = 'added'
        elif after is None:
            kind = 'removed'
        elif before[0] != after[0]:
            kind = 'resized'
        else:
            kind = 'moved'
        rows.append(('cell', kind, name, master, fill(master)))

    for name in sorted(set(before_nets) | set(after_nets)):
        before = before_nets.get(name)
        after = after_nets.get(name)
        if before == after:
            continue
        if before is None:
            kind = 'added'
        elif after is None:
            kind = 'removed'
        elif before[0] != after[0]:
            kind = 'pins changed, rerouted' if before[1] != after[1] else 'pins changed'
        else:
            kind = 'rerouted'
        rows.append(('net', kind, name, '', False))

    pin_nets = set()
    for name in set(before_nets) & set(after_nets):
        if before_nets[name][0] != after_nets[name][0]:
            pin_nets.add(name)

    print('Changes of %s against %s' % (arguments.after, arguments.before))
    print()
    print('%-5s %-24s %-44s %-28s %s' % ('Kind', 'Change', 'Name', 'Cell', 'Patch'))
    outside = {'cell': 0, 'net': 0}
    fills = 0
    for kind, change, name, master, is_fill in rows:
        if is_fill:
            fills += 1
            continue
        inside = name in intended_cells or name in intended_nets or name in pin_nets
        if not inside:
            outside[kind] += 1
        print('%-5s %-24s %-44s %-28s %s' % (kind, change, name, master, 'yes' if inside else 'no'))
    print()
    counts = {}
    for kind, change, name, master, is_fill in rows:
        if not is_fill:
            counts[(kind, change)] = counts.get((kind, change), 0) + 1
    for (kind, change), count in sorted(counts.items()):
        print('%-5s %-24s %6d' % (kind, change, count))
    print('%-30s %6d' % ('fill cells changed', fills))
    print('%-30s %6d' % ('cells outside the patch', outside['cell']))
    print('%-30s %6d' % ('nets outside the patch', outside['net']))
    print('%-30s %6d of %d' % ('cells compared', len(after_cells), len(before_cells)))
    print('%-30s %6d of %d' % ('nets compared', len(after_nets), len(before_nets)))


if __name__ == '__main__':
    main()

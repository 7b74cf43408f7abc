#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# patch.py  Functional patch of a routed netlist from a new synthesis
# ---------------------------------------------------------------------------

import argparse
import random
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

def read_liberty(path):
    """Cells with their pins: direction and function, and whether they hold state"""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    cells = {}
    stack = []
    cell = None
    pin = None
    for match in re.finditer(r'([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;]*);', text):
        if match.group(1):
            group = match.group(1)
            argument = match.group(2).strip().strip('"')
            stack.append(group)
            if group == 'cell':
                cell = {'name': argument, 'pins': {}, 'state': False}
                cells[argument] = cell
            elif group == 'pin' and cell is not None and len(stack) == 3:
                pin = {'direction': None, 'function': None, 'clock': False}
                cell['pins'][argument] = pin
            elif group in ('ff', 'latch', 'statetable', 'clock_gating_integrated_cell') and cell is not None:
                cell['state'] = True
        elif match.group(0) == '}':
            group = stack.pop()
            if group == 'pin' and len(stack) == 2:
                pin = None
            elif group == 'cell':
                cell = None
        else:
            key = match.group(3)
            value = match.group(4).strip().strip('"')
            if cell is not None and key == 'clock_gating_integrated_cell':
                cell['state'] = True
            if pin is not None and len(stack) == 3:
                if key == 'direction':
                    pin['direction'] = value
                elif key == 'function':
                    pin['function'] = value
                elif key == 'clock' and value == 'true':
                    pin['clock'] = True
    return cells


def compile_function(expression, inputs):
    """Python expression over integer bit vectors for a Liberty function"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|^+*()']|\d", expression)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == '!':
            return '(M ^ %s)' % primary()
        if token == '(':
            value = disjunction()
            position += 1
        elif token in ('0', '1'):
            value = 'M' if token == '1' else '0'
        else:
            value = 'v[%d]' % inputs.index(token)
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = '(M ^ %s)' % value
        return value

    def conjunction():
        nonlocal position
        value = primary()
        while position < len(tokens):
            if tokens[position] in ('&', '*'):
                position += 1
                value = '(%s & %s)' % (value, primary())
            elif tokens[position] not in ('|', '+', '^', ')'):
                value = '(%s & %s)' % (value, primary())
            else:
                break
        return value

    def exclusive():
        nonlocal position
        value = conjunction()
        while position < len(tokens) and tokens[position] == '^':
            position += 1
            value = '(%s ^ %s)' % (value, conjunction())
        return value

    def disjunction():
        nonlocal position
        value = exclusive()
        while position < len(tokens) and tokens[position] in ('|', '+'):
            position += 1
            value = '(%s | %s)' % (value, exclusive())
        return value

    body = disjunction()
    return eval('lambda v, M: ' + body)


class Library:
    def __init__(self, path):
        self.cells = read_liberty(path)
        self.compiled = {}

    def outputs(self, master):
        cell = self.cells[master]
        return [name for name, pin in cell['pins'].items() if pin['direction'] == 'output']

    def is_state(self, master):
        return master not in self.cells or self.cells[master]['state']

    def function(self, master, output):
        key = (master, output)
        if key not in self.compiled:
            cell = self.cells[master]
            inputs = sorted(name for name, pin in cell['pins'].items() if pin['direction'] == 'input')
            function = cell['pins'][output]['function']
            self.compiled[key] = (inputs, compile_function(function, inputs) if function else None)
        return self.compiled[key]

    def family(self, master):
        """Cell name less its drive, for like-for-like reuse"""
        return re.sub(r'_\d+$', '', master)


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Netlist:
    """Flat gate-level netlist: instances with pin-to-net maps, ports, and aliases"""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        identifier = r'(\\\S+|[A-Za-z_][\w$]*)'
        for statement in self.statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ('input', 'output'):
                for name in self.declared(words[1]):
                    (self.inputs if keyword == 'input' else self.outputs).append(name)
            elif keyword in ('wire', 'module', 'endmodule', 'inout', 'reg', 'supply0', 'supply1'):
                continue
            elif keyword == 'assign':
                left, right = words[1].split('=', 1)
                self.assigns.append((self.bit(left.strip()), self.bit(right.strip())))
            else:
                match = re.match(r'\s*' + identifier + r'\s+' + identifier + r'\s*\((.*)\)\s*$', statement, re.S)
                if not match:
                    raise ValueError('unparsed statement: %s' % statement[:200])
                master, name, body = match.groups()
                name = self.clean(name)
                pins = {}
                for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(?:,|$)', body.strip(), re.S):
                    if net:
                        pins[pin] = self.bit(net)
                self.instances[name] = (master, pins)

    @staticmethod
    def statements(text):
        text = re.sub(r'^\s*module\b.*?;', '', text, count=1, flags=re.S)
        buffer = []
        for character in text:
            buffer.append(character)
            if character == ';':
                yield ''.join(buffer)[:-1].strip()
                buffer = []

    @staticmethod
    def clean(name):
        name = name.strip()
        if name.startswith('\\'):
            name = name[1:]
        return name

    def bit(self, text):
        text = text.strip()
        if text.startswith('\\'):
            parts = text.split()
            name = parts[0][1:]
            if len(parts) > 1:
                name += parts[1]
            return name
        if re.fullmatch(r"1'b[01]", text):
            return 'CONST' + text[-1]
        if re.fullmatch(r"1'b[xz]", text, re.I):
            return 'CONST0'
        return text.replace(' ', '')

    def declared(self, text):
        match = re.match(r'\s*\[(\d+):(\d+)\]\s*(.*)', text, re.S)
        if match:
            high, low, rest = int(match.group(1)), int(match.group(2)), match.group(3)
            names = [self.clean(name) for name in rest.split(',')]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, index) for name in names for index in range(high, low + step, step)]
        return [self.clean(name) for name in text.split(',')]


# ---------------------------------------------------------------------------
# Signatures
# ---------------------------------------------------------------------------

# One word of patterns for each bias, so that wide conjunctions such as a
# counter's carry are also seen true. Each word is 64 bits.
BIASES = [0.5, 0.5, 0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.01, 0.99, 0.003, 0.997, 0.5, 0.5]
WORD = 64
WIDTH = WORD * len(BIASES)
MASK = (1 << WIDTH) - 1


def source_value(name, seed):
    """Random patterns of a cut point, fixed by its name"""
    generator = random.Random('%s/%s' % (seed, name))
    value = 0
    for index, bias in enumerate(BIASES):
        word = 0
        for bit in range(WORD):
            if generator.random() < bias:
                word |= 1 << bit
        value |= word << (index * WORD)
    return value


class Graph:
    """Combinational view: drivers of nets, cut points and endpoints"""

    def __init__(self, netlist, library, held, seed):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        self.sources = {}
        self.endpoints = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        for name in netlist.inputs:
            value = held.get(name)
            if value is None:
                self.sources[name] = source_value('port:' + name, seed)
            else:
                self.sources[name] = MASK if value else 0
        self.sources['CONST0'] = 0
        self.sources['CONST1'] = MASK
        for name, (master, pins) in netlist.instances.items():
            if master not in library.cells:
                self.add_cut(name, master, pins, seed)
                continue
            cell = library.cells[master]
            outputs = [pin for pin in pins if cell['pins'].get(pin, {}).get('direction') == 'output']
            if not outputs:
                continue
            if cell['state']:
                self.add_cut(name, master, pins, seed)
                continue
            for pin in pins:
                net = self.resolve(pins[pin])
                direction = cell['pins'].get(pin, {}).get('direction')
                if direction == 'output':
                    self.driver[net] = (name, pin)
                elif direction == 'input':
                    self.loads[net].append((name, pin))
        for name in netlist.outputs:
            self.endpoints['port:' + name] = self.resolve(name)

    def add_cut(self, name, master, pins, seed):
        """A register, latch, clock gate or macro: outputs are sources, inputs endpoints"""
        cell = self.library.cells.get(master)
        for pin, net in pins.items():
            net = self.resolve(net)
            if cell is not None:
                direction = cell['pins'].get(pin, {}).get('direction')
                is_clock = cell['pins'].get(pin, {}).get('clock', False)
            else:
                direction = 'output' if re.match(r'dout', pin) else 'input'
                is_clock = pin.startswith('clk')
            if direction == 'output':
                self.sources[net] = source_value('%s/%s' % (name, pin), seed)
                self.driver[net] = (name, pin)
            elif direction == 'input' and not is_clock:
                self.endpoints['%s/%s' % (name, pin)] = net
                self.loads[net].append((name, pin))
            elif direction == 'input':
                self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def evaluate(self, overrides=None, only=None):
        """Signatures of every net reached from the endpoints (or from 'only')"""
        values = dict(self.sources)
        if overrides:
            values.update(overrides)
        library = self.library
        instances = self.netlist.instances
        roots = only if only is not None else list(self.endpoints.values())
        for root in roots:
            if root in values:
                continue
            stack = [root]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                if net not in self.driver:
                    values[net] = 0
                    stack.pop()
                    continue
                name, pin = self.driver[net]
                master, pins = instances[name]
                inputs, function = library.function(master, pin)
                pending = [self.resolve(pins[i]) for i in inputs if self.resolve(pins[i]) not in values]
                if pending:
                    stack.extend(pending)
                    continue
                arguments = [values[self.resolve(pins[i])] if i in pins else 0 for i in inputs]
                values[net] = function(arguments, MASK) & MASK if function else 0
                stack.pop()
        return values


# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------

def fanin_nets(graph, roots):
    """Nets of the combinational fan-in of the roots, cut points included"""
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in graph.sources or net not in graph.driver:
            continue
        name, pin = graph.driver[net]
        master, pins = graph.netlist.instances[name]
        inputs, _ = graph.library.function(master, pin)
        stack.extend(graph.resolve(pins[i]) for i in inputs if i in pins)
    return seen


def output_nets(graph, instance):
    master, pins = graph.netlist.instances[instance]
    cell = graph.library.cells[master]
    return [graph.resolve(net) for pin, net in pins.items() if cell['pins'][pin]['direction'] == 'output']


def output_nets_pin(graph, instance):
    master, pins = graph.netlist.instances[instance]
    cell = graph.library.cells[master]
    return [pin for pin in pins if cell['pins'][pin]['direction'] == 'output'][0]


def endpoint_names(graph):
    names = defaultdict(list)
    for endpoint, net in graph.endpoints.items():
        names[net].append(endpoint)
    return names


def reach(graph, nets, endpoint_of):
    """Endpoints that each net reaches through combinational gates"""
    memo = {}

    def visit(root):
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            children = []
            for instance, pin in graph.loads.get(net, []):
                master, _ = graph.netlist.instances[instance]
                if graph.library.is_state(master):
                    continue
                children.extend(output_nets(graph, instance))
            if not expanded:
                stack.append((net, True))
                stack.extend((child, False) for child in children if child not in memo)
            else:
                found = set(endpoint_of.get(net, []))
                for child in children:
                    found |= memo[child]
                memo[net] = frozenset(found)
        return memo[root]

    return {net: visit(net) for net in nets}


def downstream_order(graph, starts):
    """Nets driven through combinational gates from the starts, in evaluation order"""
    order = []
    seen = set()
    for root in ([starts] if isinstance(starts, str) else starts):
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            stack.append((net, True))
            for instance, pin in graph.loads.get(net, []):
                master, _ = graph.netlist.instances[instance]
                if graph.library.is_state(master):
                    continue
                for child in output_nets(graph, instance):
                    if child not in seen:
                        stack.append((child, False))
    order.reverse()
    return order


def substitute(graph, values, net, value):
    """Signatures after the net takes a new value"""
    changed = dict()
    changed[net] = value
    order = downstream_order(graph, net)
    for child in order[1:]:
        name, pin = graph.driver[child]
        master, pins = graph.netlist.instances[name]
        inputs, function = graph.library.function(master, pin)
        arguments = []
        for i in inputs:
            source = graph.resolve(pins[i]) if i in pins else None
            arguments.append(changed.get(source, values.get(source, 0)))
        changed[child] = function(arguments, MASK) & MASK if function else 0
    return changed


def substitute_pins(graph, values, overrides):
    """Signatures after some gate inputs see other values: {(instance, pin): value}"""
    changed = {}
    starts = []
    for (instance, pin), value in overrides.items():
        starts.extend(output_nets(graph, instance))
    for net in downstream_order(graph, starts):
        name, pin = graph.driver[net]
        master, pins = graph.netlist.instances[name]
        inputs, function = graph.library.function(master, pin)
        arguments = []
        for i in inputs:
            if (name, i) in overrides:
                arguments.append(overrides[(name, i)])
                continue
            source = graph.resolve(pins[i]) if i in pins else None
            arguments.append(changed.get(source, values.get(source, 0)))
        changed[net] = function(arguments, MASK) & MASK if function else 0
    return changed

def build_cost(new, new_values, net, index, forbidden):
    """Gates of the new netlist needed to build a net from nets the old one has"""
    gates = []
    mapped = {}
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        value = new_values[current]
        candidates = [old_net for old_net in index.get(value, []) if old_net not in forbidden]
        if candidates:
            mapped[current] = candidates
            continue
        if current in new.sources or current not in new.driver:
            if candidates:
                mapped[current] = candidates
                continue
            return None, None
        name, pin = new.driver[current]
        gates.append(name)
        master, pins = new.netlist.instances[name]
        inputs, _ = new.library.function(master, pin)
        stack.extend(new.resolve(pins[i]) for i in inputs if i in pins)
    return gates, mapped


# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

def read_places(path):
    """Lower-left corner of each placed instance of a DEF, in its units"""
    places = {}
    inside = False
    pattern = re.compile(r'-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    statement = ''
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if not inside:
            continue
        statement += line
        if not line.rstrip().endswith(';'):
            continue
        match = pattern.search(statement)
        if match:
            name = match.group(1).replace('\\', '')
            places[name] = (int(match.group(2)), int(match.group(3)))
        statement = ''
    return places


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

def nearest(candidates, graph, places, anchor):
    """The candidate net whose driver stands nearest the anchor point"""
    def distance(net):
        if net not in graph.driver or anchor is None:
            return 0
        instance = graph.driver[net][0]
        if instance not in places:
            return 0
        x, y = places[instance]
        return abs(x - anchor[0]) + abs(y - anchor[1])
    return min(candidates, key=lambda net: (distance(net), net))


def dead_gates(graph, start_nets, kept_nets, moved_loads):
    """Gates whose outputs nothing reads once the given loads have moved"""
    dead = set()
    endpoint_nets = set(graph.endpoints.values())
    stack = list(start_nets)
    while stack:
        net = stack.pop()
        if net in kept_nets or net not in graph.driver or net in graph.sources:
            continue
        remaining = set(graph.loads.get(net, [])) - moved_loads
        remaining = {load for load in remaining if load[0] not in dead}
        if remaining or net in endpoint_nets:
            continue
        instance, pin = graph.driver[net]
        master, pins = graph.netlist.instances[instance]
        others = [n for n in output_nets(graph, instance) if n != net]
        if any(set(graph.loads.get(n, [])) - moved_loads for n in others):
            continue
        if instance in dead:
            continue
        dead.add(instance)
        for input_pin, input_net in pins.items():
            if graph.library.cells[master]['pins'][input_pin]['direction'] == 'input':
                moved_loads = moved_loads | {(instance, input_pin)}
                stack.append(graph.resolve(input_net))
    return dead


# A rewire reaches at most this far from the gate, in DEF units (200 um)
MAX_REWIRE_DBU = 200000


def write_edits(path, edits):
    with open(path, 'w') as file:
        for edit in edits:
            file.write('\t'.join(edit) + '\n')
    for edit in edits:
        print('  ' + ' '.join(edit))


def main():
    parser = argparse.ArgumentParser(description='Functional patch of a routed netlist')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--routed', required=True, help='netlist of the routed layout')
    parser.add_argument('--def', dest='def_file', help='DEF of the routed layout, for distances')
    parser.add_argument('--synthesized', required=True, help='netlist of the new RTL')
    parser.add_argument('--hold', action='append', default=[], help='PORT=VALUE held in both')
    parser.add_argument('--skip-pin', action='append', default=[], help='endpoint pins left out (scan)')
    parser.add_argument('--skip-port', action='append', default=[], help='output ports left out (scan)')
    parser.add_argument('--prefix', default='eco_patch')
    parser.add_argument('--no-rewire', action='store_true', help='build new gates even where a rewire serves')
    parser.add_argument('--seed', default='1')
    parser.add_argument('--output', required=True, help='edit list')
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    held = {}
    for item in arguments.hold:
        name, value = item.split('=')
        held[name] = int(value)
    old = Graph(Netlist(arguments.routed), library, held, arguments.seed)
    new = Graph(Netlist(arguments.synthesized), library, held, arguments.seed)
    old_values = old.evaluate()
    new_values = new.evaluate()
    places = read_places(arguments.def_file) if arguments.def_file else {}

    def skipped(endpoint):
        if endpoint.startswith('port:'):
            return any(re.fullmatch(pattern.replace('*', '.*'), endpoint[5:]) for pattern in arguments.skip_port)
        return endpoint.split('/')[-1] in arguments.skip_pin

    # Changed endpoints
    changed = []
    for endpoint, net in sorted(new.endpoints.items()):
        if skipped(endpoint):
            continue
        if endpoint not in old.endpoints:
            sys.exit('endpoint %s of the new netlist is missing in the routed one' % endpoint)
        if old_values[old.endpoints[endpoint]] != new_values[net]:
            changed.append(endpoint)
    print('Endpoints compared: %d, changed: %d' % (len(new.endpoints), len(changed)))
    for endpoint in changed:
        print('  changed %s' % endpoint)
    if not changed:
        open(arguments.output, 'w').write('')
        return

    # Points where one new signal mends every changed endpoint
    target = set(changed)
    old_endpoint_of = endpoint_names(old)
    new_endpoint_of = endpoint_names(new)
    old_cone = fanin_nets(old, [old.endpoints[e] for e in changed]) - set(old.sources)
    new_cone = fanin_nets(new, [new.endpoints[e] for e in changed]) - set(new.sources)
    old_reach = reach(old, old_cone, old_endpoint_of)
    new_reach = reach(new, new_cone, new_endpoint_of)
    old_points = sorted((n for n in old_cone if target <= old_reach[n]), key=lambda n: (len(old_reach[n]), n))
    new_points = sorted((n for n in new_cone if target <= new_reach[n]), key=lambda n: (len(new_reach[n]), n))
    print('Candidate points: %d in the routed netlist, %d in the new one' % (len(old_points), len(new_points)))
    index = defaultdict(list)
    for net, value in old_values.items():
        if net.startswith('CONST'):
            continue
        index[value].append(net)

    # Rewires first: one input of a gate that serves only changed endpoints
    # takes a net that the layout already has, a change in metal only
    exclusive = set()
    for net in old_cone:
        if net in old.driver and net not in old.sources:
            reached = {e for e in old_reach[net] if not skipped(e)}
            if reached and reached <= target:
                exclusive.add(old.driver[net][0])
    wanted = {new_values[n] for n in fanin_nets(new, [new.endpoints[e] for e in changed])}
    constants = set()
    for net, (instance, pin) in old.driver.items():
        master = old.netlist.instances[instance][0]
        if master in library.cells and not library.is_state(master):
            inputs, function = library.function(master, pin)
            if not inputs and function is not None:
                constants.add(net)
    pool = sorted({net for net, value in old_values.items()
                   if (value in wanted and not net.startswith('CONST')) or net in constants})

    def place_of(instance):
        return places.get(instance)

    def distance(instance, net):
        here = place_of(instance)
        if here is None:
            return 0
        points = []
        if net in old.driver:
            points.append(place_of(old.driver[net][0]))
        points.extend(place_of(load) for load, _ in old.loads.get(net, []))
        points = [point for point in points if point is not None]
        if not points:
            return 0
        return min(abs(x - here[0]) + abs(y - here[1]) for x, y in points)

    trials = []
    for instance in sorted(exclusive):
        master, pins = old.netlist.instances[instance]
        inputs, _ = library.function(master, output_nets_pin(old, instance))
        downstream = set(downstream_order(old, output_nets(old, instance)))
        for pin in inputs:
            present = old.resolve(pins[pin])
            for net in pool:
                if net == present or net in downstream:
                    continue
                if old_values[net] == old_values.get(present):
                    continue
                trials.append((distance(instance, net), instance, pin, net))
    trials.sort()
    if arguments.no_rewire:
        trials = []
    print('Rewire trials: %d on %d gates' % (len(trials), len(exclusive)))
    rewire = None
    for far, instance, pin, net in trials:
        if places and far > MAX_REWIRE_DBU:
            break
        after = substitute_pins(old, old_values, {(instance, pin): old_values[net]})
        reached = set()
        for out in output_nets(old, instance):
            reached |= old_reach.get(out, set())
        good = True
        for endpoint in reached:
            if skipped(endpoint):
                continue
            value = after.get(old.endpoints[endpoint], old_values[old.endpoints[endpoint]])
            if value != new_values[new.endpoints[endpoint]]:
                good = False
                break
        if good and target <= reached:
            rewire = (far, instance, pin, net)
            break
    if rewire is not None:
        far, instance, pin, net = rewire
        present = old.resolve(old.netlist.instances[instance][1][pin])
        print('Rewire: %s/%s from %s to %s (%.1f um away)' % (instance, pin, present, net, far / 1000.0))
        dead = dead_gates(old, [present], {net}, {(instance, pin)})
        edits = [('connect', instance, pin, net)] + [('remove_instance', name) for name in sorted(dead)]
        write_edits(arguments.output, edits)
        return

    best = None
    for old_point in old_points:
        for new_point in new_points:
            after = substitute(old, old_values, old_point, new_values[new_point])
            good = True
            for endpoint in old_reach[old_point]:
                if skipped(endpoint):
                    continue
                value = after.get(old.endpoints[endpoint], old_values[old.endpoints[endpoint]])
                if value != new_values[new.endpoints[endpoint]]:
                    good = False
                    break
            if not good:
                continue
            gates, mapped = build_cost(new, new_values, new_point, index, set(after))
            if gates is None:
                continue
            key = (len(gates), len(old_reach[old_point]), old_point, new_point)
            if best is None or key < best[0]:
                best = (key, old_point, new_point, gates, mapped)
    if best is None:
        sys.exit('no single point mends every changed endpoint')
    _, old_point, new_point, gates, mapped = best
    print('Point: %s of the routed netlist takes %s of the new one, %d gates to build'
          % (old_point, new_point, len(gates)))

    # Edits
    edits = []
    point_driver = old.driver[old_point][0]
    anchor = places.get(point_driver)
    mapped_net = {net: nearest(candidates, old, places, anchor) for net, candidates in mapped.items()}
    point_loads = set(old.loads.get(old_point, []))
    kept = set(mapped_net.values())
    if not gates:
        # A rewire: the point's loads move to a net that already holds the function
        root = mapped_net[new_point]
        for instance, pin in sorted(point_loads):
            edits.append(('connect', instance, pin, root))
        dead = dead_gates(old, [old_point], kept, point_loads)
    else:
        # Each gate of the new cone is built, on a gate that the edit leaves
        # unread where one of its kind is there, else on a new instance
        dead = dead_gates(old, [old_point], kept, point_loads)
        spare = defaultdict(list)
        for instance in sorted(dead):
            spare[library.family(old.netlist.instances[instance][0])].append(instance)
        root_master = new.netlist.instances[new.driver[new_point][0]][0]
        net_name = {}
        counter = 0
        for gate in gates:
            master, pins = new.netlist.instances[gate]
            output_pin = [p for p in pins if library.cells[master]['pins'][p]['direction'] == 'output'][0]
            output = new.resolve(pins[output_pin])
            family = library.family(master)
            if output == new_point and library.family(old.netlist.instances[point_driver][0]) == family \
                    and point_driver in dead:
                host = point_driver
            elif spare[family]:
                host = spare[family][0]
            else:
                host = None
            if host is not None:
                dead.discard(host)
                if host in spare[family]:
                    spare[family].remove(host)
                host_master, host_pins = old.netlist.instances[host]
                net_name[output] = old.resolve(host_pins[output_pin])
                net_name[(gate, 'host')] = host
            else:
                name = '%s_%d' % (arguments.prefix, counter)
                net_name[output] = '%s_net_%d' % (arguments.prefix, counter)
                net_name[(gate, 'host')] = name
                counter += 1
                edits.append(('add_net', net_name[output]))
                edits.append(('add_instance', name, master))
        for gate in gates:
            master, pins = new.netlist.instances[gate]
            host = net_name[(gate, 'host')]
            for pin, net in sorted(pins.items()):
                net = new.resolve(net)
                direction = library.cells[master]['pins'][pin]['direction']
                wanted = net_name.get(net) or mapped_net.get(net)
                if wanted is None:
                    sys.exit('net %s of the new cone has no counterpart' % net)
                if host in old.netlist.instances and old.resolve(old.netlist.instances[host][1].get(pin, '')) == wanted:
                    continue
                edits.append(('connect', host, pin, wanted))
        root = net_name[new_point]
        if root != old_point:
            for instance, pin in sorted(point_loads):
                edits.append(('connect', instance, pin, root))
    for instance in sorted(dead):
        edits.append(('remove_instance', instance))

    write_edits(arguments.output, edits)


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Spare-gate patch for a metal-only change of the routed start layout.

The old and new synthesized netlists are compared at every register, macro
and output endpoint. For each endpoint whose function changed, spare gates
are found that rebuild the new function from nets of the routed start
layout, and the patch is written as Tcl for the layout's ECO stage.
"""

import argparse
import hashlib
import itertools
import random
import re
import sys


# liberty: pin directions, output functions, sequential and clock pins

def liberty_groups(text):
    """Yields (kind, name, body) for each cell group of a Liberty file."""
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        depth = 1
        index = match.end()
        while depth:
            brace = text.find('}', index)
            opening = text.find('{', index, brace)
            if opening != -1:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = brace + 1
        yield match.group(1), text[match.end():index - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in liberty_groups(text):
            pins = {}
            functions = {}
            clocks = set()
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
                segment = body[pin.end():pin.end() + 4000]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?\s*;', segment)
                if direction and pin.group(2) not in pins:
                    pins[pin.group(2)] = direction.group(1)
                head = segment.split('timing')[0].split('internal_power')[0]
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', head)
                if function and direction and direction.group(1) == 'output':
                    functions[pin.group(2)] = function.group(1)
                if re.search(r'\bclock\s*:\s*"?true"?\s*;', head):
                    clocks.add(pin.group(2))
            sequential = bool(re.search(r'\b(ff|latch|ff_bank|statetable)\s*\(', body)) or \
                'clock_gating_integrated_cell' in body or \
                any(direction == 'output' and pin not in functions for pin, direction in pins.items())
            cells[name] = {'pins': pins, 'functions': functions, 'clocks': clocks,
                           'sequential': sequential}
    return cells


def drive_slopes(paths):
    """Output transition per load near 50 fF, in ns/pF, the larger of rise
    and fall, for each cell of the given Liberty files."""
    slopes = {}
    for path in paths:
        text = open(path).read()
        for name, body in liberty_groups(text):
            found = []
            for table in re.finditer(r'(?:rise|fall)_transition\s*\(\s*"?\w+"?\s*\)\s*\{(.*?)\}', body, re.S):
                loads = re.search(r'index_2\s*\(\s*"([^"]*)"', table.group(1))
                values = re.search(r'values\s*\((.*?)\)\s*;', table.group(1), re.S)
                if not loads or not values:
                    continue
                caps = [float(x) for x in loads.group(1).split(',')]
                row = [float(x) for x in re.findall(r'"([^"]*)"', values.group(1))[0].split(',')]
                k = min(range(1, len(caps)), key=lambda j: abs(caps[j] - 0.05))
                found.append((row[k] - row[k - 1]) / (caps[k] - caps[k - 1]))
            if found:
                slopes[name] = max(found)
    return slopes


def compile_function(expression, mask):
    """Liberty function to a Python function of a dict of input values."""
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)), key=lambda name: (-len(name), name))
    body = expression.replace('!', ' ~').replace('+', '|').replace('*', '&')
    body = re.sub(r'([A-Za-z_]\w*)', r'v["\1"]', body)
    body = re.sub(r'\b1\b', 'mask', body)
    code = eval('lambda v: (%s) & mask' % body, {'mask': mask})
    return code, names


# structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self, path, cells):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        tokens = tokens_of(open(path).read())
        position = 0

        def name_at(index):
            token = tokens[index]
            return token[1:] if token.startswith('\\') else token

        def expression(index):
            """Returns (list of bit nets, msb first, next index)."""
            if tokens[index] == '{':
                bits = []
                index += 1
                while tokens[index] != '}':
                    part, index = expression(index)
                    bits.extend(part)
                    if tokens[index] == ',':
                        index += 1
                return bits, index + 1
            if tokens[index] == ')':
                return [], index
            if re.match(r"\d+'", tokens[index]):
                size, value = tokens[index].split("'")
                base = {'b': 2, 'h': 16, 'd': 10}[value[0]]
                number = int(value[1:], base)
                return ['1\'b%d' % ((number >> bit) & 1) for bit in reversed(range(int(size)))], index + 1
            name = name_at(index)
            index += 1
            if index < len(tokens) and tokens[index] == '[':
                bit = tokens[index + 1]
                if tokens[index + 2] == ':':
                    high, low = int(bit), int(tokens[index + 3])
                    step = -1 if high >= low else 1
                    return ['%s[%d]' % (name, b) for b in range(high, low + step, step)], index + 5
                return ['%s[%s]' % (name, bit)], index + 3
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return ['%s[%d]' % (name, b) for b in range(high, low + step, step)], index
            return [name], index

        while position < len(tokens):
            token = tokens[position]
            if token in ('input', 'output', 'inout', 'wire'):
                position += 1
                width = None
                if tokens[position] == '[':
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ';':
                    if tokens[position] != ',':
                        name = name_at(position)
                        if width:
                            self.widths[name] = width
                        if token != 'wire':
                            self.ports[name] = (token, width)
                    position += 1
                position += 1
            elif token == 'assign':
                left, position = expression(position + 1)
                right, position = expression(position + 1)
                self.assigns.extend(zip(left, right))
                position += 1
            elif token in ('module', 'endmodule'):
                while token == 'module' and tokens[position] != ';':
                    position += 1
                position += 1
            elif tokens[position + 1] != '(' and tokens[position + 2] == '(':
                cell = token
                instance = name_at(position + 1)
                position += 3
                connections = {}
                while tokens[position] != ')':
                    if tokens[position] == '.':
                        pin = tokens[position + 1]
                        bits, position = expression(position + 3)
                        position += 1
                        if len(bits) == 1:
                            connections[pin] = bits[0]
                        else:
                            for offset, net in enumerate(reversed(bits)):
                                connections['%s[%d]' % (pin, offset)] = net
                    else:
                        position += 1
                position += 2
                self.instances[instance] = (cell, connections)
            else:
                position += 1

        # drivers and loads
        self.driver = {}
        self.loads = {}
        for name, (direction, width) in self.ports.items():
            for bit in self.port_bits(name):
                if direction == 'input':
                    self.driver[bit] = ('port', bit)
                else:
                    self.loads.setdefault(bit, []).append(('port', bit))
        for instance, (cell, connections) in self.instances.items():
            pins = cells.get(cell, {}).get('pins', {})
            for pin, net in connections.items():
                base = pin.split('[')[0]
                direction = pins.get(base)
                if direction is None:
                    sys.exit('eco_patch: no direction for %s/%s (%s)' % (instance, pin, cell))
                if direction == 'output':
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for left, right in self.assigns:
            self.driver[left] = ('assign', right)

    def port_bits(self, name):
        direction, width = self.ports[name]
        if not width:
            return [name]
        high, low = width
        return ['%s[%d]' % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]


class Simulator:
    """Bit-parallel values of nets, from values of the leaves."""

    def __init__(self, netlist, cells, width, leaf_value, held):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << width) - 1
        self.leaf_value = leaf_value
        self.held = held
        self.values = {}
        self.supports = {}
        self.leaf_index = {}
        self.compiled = {}

    def leaf_key(self, net):
        driver = self.netlist.driver.get(net)
        if net in ("1'b0", "1'b1"):
            return None
        if driver is None:
            return 'undriven:' + net
        if driver[0] == 'port':
            return 'port:' + driver[1]
        if driver[0] == 'assign':
            return None
        cell = self.netlist.instances[driver[0]][0]
        if cell not in self.cells or self.cells[cell]['sequential']:
            return driver[0] + '/' + driver[1]
        return None

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.cells[cell]['functions'][pin], self.mask)
        return self.compiled[key]

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = self.mask if current == "1'b1" else 0
                self.supports[current] = 0
                stack.pop()
                continue
            leaf = self.leaf_key(current)
            if leaf is not None:
                if leaf.startswith('port:') and leaf[5:] in self.held:
                    self.values[current] = self.mask if self.held[leaf[5:]] else 0
                    self.supports[current] = 0
                else:
                    self.values[current] = self.leaf_value(leaf) & self.mask
                    if leaf not in self.leaf_index:
                        self.leaf_index[leaf] = len(self.leaf_index)
                    self.supports[current] = 1 << self.leaf_index[leaf]
                stack.pop()
                continue
            driver = self.netlist.driver[current]
            if driver[0] == 'assign':
                inputs = [driver[1]]
            else:
                cell, connections = self.netlist.instances[driver[0]]
                function, names = self.function(cell, driver[1])
                inputs = [connections.get(name, "1'b0") for name in names]
            missing = [each for each in inputs if each not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if driver[0] == 'assign':
                self.values[current] = self.values[inputs[0]]
            else:
                self.values[current] = function(dict(zip(names, (self.values[n] for n in inputs))))
            support = 0
            for each in inputs:
                support |= self.supports[each]
            self.supports[current] = support
            stack.pop()
        return self.values[net]


def endpoints(netlist, cells):
    """Register, latch and macro inputs but clocks, and output ports."""
    points = {}
    for instance, (cell, connections) in netlist.instances.items():
        library = cells.get(cell)
        if library is not None and not library['sequential']:
            continue
        for pin, net in connections.items():
            base = pin.split('[')[0]
            if library is not None and (base in library['clocks'] or library['pins'].get(base) != 'input'):
                continue
            if library is None and (cells_direction(cells, cell, base) != 'input' or 'clk' in base):
                continue
            points[instance + '/' + pin] = net
    for name, (direction, width) in netlist.ports.items():
        if direction == 'output':
            for bit in netlist.port_bits(name):
                points['port:' + bit] = bit
    return points


def cells_direction(cells, cell, pin):
    return cells.get(cell, {}).get('pins', {}).get(pin)


GATES = {
    'and2': lambda a, b, m: a & b,
    'or2': lambda a, b, m: a | b,
    'nand2': lambda a, b, m: ~(a & b) & m,
    'nor2': lambda a, b, m: ~(a | b) & m,
    'xor2': lambda a, b, m: a ^ b,
}


def required_input(gate, a, target, mask):
    """Care mask and value that the second input of gate(a, x) must have."""
    if gate == 'and2':
        if target & ~a & mask:
            return None
        return a, target
    if gate == 'or2':
        if ~target & a & mask:
            return None
        return ~a & mask, target
    if gate == 'nand2':
        if ~target & ~a & mask:
            return None
        return a, ~target & mask
    if gate == 'nor2':
        if target & a:
            return None
        return ~a & mask, ~target & mask
    return mask, target ^ a


class Decomposer:
    """Gates for a target function from candidate nets. Up to two gates are
    searched in full, and among the fewest the one whose inputs lie nearest
    wins. Past that, where every combination of the support is known, the
    target is split into an AND or an OR of two functions of disjoint halves
    of its support, each built the same way."""

    def __init__(self, candidates, mask, gates, cost, leaves, reserve=(), budget=None):
        self.by_value = {}
        for net, value in candidates:
            self.by_value.setdefault(value, net)
        # weak nets serve only as themselves, where no other net has their value
        self.reserve = {}
        for net, value in reserve:
            self.reserve.setdefault(value, net)
        self.mask = mask
        self.gates = [g for g in GATES if g in gates]
        self.inverter = 'inv' in gates
        self.cost = cost
        self.leaves = leaves
        self.count = 0
        # gates of each kind that one spare cluster holds, where given
        self.budget = budget
        self.usage = {}

    def allowed(self, kinds):
        return all(self.budget is None or self.usage.get(kind, 0) + number <= self.budget.get(kind, 0)
                   for kind, number in kinds.items())

    def spend(self, gates):
        for gate, inputs, output in gates:
            self.usage[gate] = self.usage.get(gate, 0) + 1

    def fresh(self):
        self.count += 1
        return 'x%d' % (self.count - 1)

    def total(self, solution):
        return sum(self.cost(net) for gate, inputs, output in solution for net in inputs if not re.fullmatch(r'x\d+', net))

    def small(self, target, two=True):
        """Fewest gates up to two (or one), as (gates, output), or None."""
        mask = self.mask
        by_value = self.by_value
        if target in by_value:
            return [], by_value[target]
        if target in self.reserve:
            return [], self.reserve[target]
        found = []
        if self.inverter and (~target & mask) in by_value:
            found.append([('inv', [by_value[~target & mask]], 'x0')])
        pairs = list(itertools.combinations(by_value.items(), 2))
        for gate in self.gates:
            for (a, net_a), (b, net_b) in pairs:
                if GATES[gate](a, b, mask) == target:
                    found.append([(gate, [net_a, net_b], 'x0')])
        if not found and two:
            for gate in self.gates:
                for a, net_a in by_value.items():
                    required = required_input(gate, a, target, mask)
                    if required is None:
                        continue
                    care, value = required
                    for single, net in by_value.items():
                        if self.inverter and ((~single & mask) ^ value) & care == 0:
                            found.append([('inv', [net], 'x0'), (gate, [net_a, 'x0'], 'x1')])
                    for inner in self.gates:
                        for (b, net_b), (c, net_c) in pairs:
                            if (GATES[inner](b, c, mask) ^ value) & care == 0:
                                found.append([(inner, [net_b, net_c], 'x0'), (gate, [net_a, 'x0'], 'x1')])
        found = [solution for solution in found
                 if self.allowed({kind: sum(1 for g in solution if g[0] == kind) for kind in set(g[0] for g in solution)})]
        if not found:
            return None
        best = min(found, key=lambda solution: (len(solution), self.total(solution), str(solution)))
        self.spend(best)
        renamed = {}
        gates = []
        for gate, inputs, output in best:
            renamed[output] = self.fresh()
            gates.append((gate, [renamed.get(net, net) for net in inputs], renamed[output]))
        return gates, gates[-1][2]

    # functions of the support, each leaf i being bit i of the vector number
    def exists(self, target, variables):
        for i in variables:
            pattern, shift = self.leaves[i]
            target = (target | ((target >> shift) & ~pattern) | ((target << shift) & pattern)) & self.mask
        return target

    def forall(self, target, variables):
        return ~self.exists(~target & self.mask, variables) & self.mask

    def support(self, target):
        used = []
        for i, (pattern, shift) in enumerate(self.leaves):
            if ((target >> shift) & ~pattern & self.mask) != (target & ~pattern & self.mask):
                used.append(i)
        return used

    def build(self, target, depth=0):
        found = self.small(target, two=depth == 0)
        if found is not None:
            return found
        support = self.support(target) if self.leaves else []
        inverse = ~target & self.mask
        # every split of a small support, halves first; one variable at a
        # time from a larger one
        sizes = range(len(support) // 2, 0, -1) if len(support) <= 8 else []
        for size in sizes:
            for first in itertools.combinations(support, size):
                second = [i for i in support if i not in first]
                # the top gate: nor2 of an OR, nand2 of an AND, then and2, or2
                for function, gate, split in ((inverse, 'nor2', 'or'), (inverse, 'nand2', 'and'),
                                              (target, 'and2', 'and'), (target, 'or2', 'or')):
                    if gate not in self.gates or not self.allowed({gate: 1}):
                        continue
                    if split == 'and':
                        left, right = self.exists(function, second), self.exists(function, first)
                        valid = left & right == function
                    else:
                        left, right = self.forall(function, second), self.forall(function, first)
                        valid = left | right == function
                    if not valid:
                        continue
                    saved = dict(self.usage)
                    self.usage[gate] = self.usage.get(gate, 0) + 1
                    try:
                        left_gates, left_net = self.build(left, depth + 1)
                        right_gates, right_net = self.build(right, depth + 1)
                    except ValueError:
                        self.usage = saved
                        continue
                    output = self.fresh()
                    return left_gates + right_gates + [(gate, [left_net, right_net], output)], output

        # a correction of a near net: target = gate(net, rest), with the rest
        # at its smallest or largest value where the gate leaves it free
        if depth == 0 and self.leaves and len(support) <= 8:
            nets = sorted(self.by_value.items(), key=lambda item: self.cost(item[1]))[:12]
            best = None
            for value_a, net_a in nets:
                for gate in ('or2', 'and2', 'nor2', 'nand2'):
                    required = required_input(gate, value_a, target, self.mask)
                    if gate not in self.gates or required is None:
                        continue
                    care, value = required
                    if not self.allowed({gate: 1}):
                        continue
                    for rest in (value & care, (value | ~care) & self.mask):
                        saved = dict(self.usage)
                        self.usage[gate] = self.usage.get(gate, 0) + 1
                        count = self.count
                        try:
                            rest_gates, rest_net = self.build(rest, depth + 1)
                        except ValueError:
                            self.usage = saved
                            continue
                        if best is None or len(rest_gates) < len(best[0]):
                            best = (rest_gates, rest_net, gate, net_a, dict(self.usage))
                        self.usage = saved
                        self.count = count
            if best is not None:
                rest_gates, rest_net, gate, net_a, self.usage = best
                # number the chosen gates afresh after the trials
                renamed = {}
                gates = []
                for kind, inputs, output in rest_gates:
                    renamed[output] = self.fresh()
                    gates.append((kind, [renamed.get(n, n) for n in inputs], renamed[output]))
                output = self.fresh()
                return gates + [(gate, [net_a, renamed.get(rest_net, rest_net)], output)], output
        raise ValueError('no decomposition')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--layout')
    parser.add_argument('--def', dest='def_file')
    parser.add_argument('--drive-liberty', action='append')
    parser.add_argument('--slews')
    parser.add_argument('--list', action='store_true', help='list the changed endpoints and stop')
    parser.add_argument('--endpoints', help='patch only the changed endpoints that match this expression')
    parser.add_argument('--slew-limit', type=float, default=0.75)
    parser.add_argument('--slew-share', type=float, default=0.9)
    parser.add_argument('--buffer-slope', type=float, default=7.4)
    parser.add_argument('--cluster', default='nand2=2,nor2=2,and2=1,or2=1,inv=2,xor2=1')
    parser.add_argument('--spares', default='inv,nand2,nor2,and2,or2,xor2')
    parser.add_argument('--hold', action='append', default=[])
    parser.add_argument('--exclude', default='spare_')
    parser.add_argument('--out')
    parser.add_argument('--report', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--width-log2', type=int, default=16)
    arguments = parser.parse_args()
    if not arguments.list and not all((arguments.out, arguments.layout, arguments.def_file,
                                       arguments.drive_liberty, arguments.slews)):
        parser.error('a patch needs --out, --layout, --def, --drive-liberty and --slews')

    cells = read_liberty(arguments.liberty)
    held = {}
    for item in arguments.hold:
        port, value = item.split('=')
        held[port] = int(value)
    gates = arguments.spares.split(',')
    report = open(arguments.report, 'w')

    def say(line):
        print(line, flush=True)
        report.write(line + '\n')
        report.flush()

    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    say('netlists: old %d, new %d instances' % (len(old.instances), len(new.instances)))

    # changed endpoints, from random values of the leaves
    width = 1 << arguments.width_log2

    def random_value(leaf):
        seed = int(hashlib.sha256(('%d:%s' % (arguments.seed, leaf)).encode()).hexdigest()[:16], 16)
        return random.Random(seed).getrandbits(width)

    old_sim = Simulator(old, cells, width, random_value, held)
    new_sim = Simulator(new, cells, width, random_value, held)
    old_points = endpoints(old, cells)
    new_points = endpoints(new, cells)
    only = sorted(set(old_points) ^ set(new_points))
    if only:
        say('endpoints in one netlist only: %s' % ', '.join(only[:20]))
        say('ECO FAIL: registers, macros or ports differ, which a metal-only change cannot follow')
        return 1
    changed = [point for point in sorted(new_points)
               if old_sim.evaluate(old_points[point]) != new_sim.evaluate(new_points[point])]
    say('endpoints: %d, changed: %d' % (len(new_points), len(changed)))
    for point in changed:
        say('  changed %s' % point)
    if not changed:
        say('ECO FAIL: no endpoint changed')
        return 1
    if arguments.list:
        say('ECO ENDPOINTS LISTED')
        return 0
    if arguments.endpoints:
        left = [point for point in changed if not re.search(arguments.endpoints, point)]
        changed = [point for point in changed if re.search(arguments.endpoints, point)]
        say('patched here: %d; left to another edit: %s' % (len(changed), ', '.join(left) or 'none'))
        if not changed:
            say('ECO FAIL: no changed endpoint matches %s' % arguments.endpoints)
            return 1
    layout = Netlist(arguments.layout, cells)
    say('layout netlist: %d instances' % len(layout.instances))

    # cell places of the routed layout, to prefer nets near the endpoint
    places = {}
    with open(arguments.def_file) as def_file:
        inside = False
        for line in def_file:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = re.match(r'\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    places[match.group(1).replace('\\', '')] = (int(match.group(2)), int(match.group(3)))

    # A net of the design may take a branch to a spare cluster only where its
    # slew stays within the share of the limit that the ECO stage holds
    # touched nets to: its slew in the start layout, and its driver's
    # transition per load times the branch (0.3 fF/um from its pin nearest to
    # the cluster, and a pin), a little above what the ECO stage's extraction
    # gave for such branches. A net that the start's report leaves out has its
    # load estimated at 3 fF a pin and 0.25 fF/um of half perimeter.
    clusters = {name[:-4]: place for name, place in places.items() if re.fullmatch(r'spare_\d+_tie', name)}
    slopes = drive_slopes(arguments.drive_liberty)

    def members_of(net):
        driver = layout.driver.get(net)
        return [m[0] for m in [driver] + layout.loads.get(net, []) if m and m[0] in places]

    def branch(net, point):
        return min(abs(point[0] - places[m][0]) + abs(point[1] - places[m][1]) for m in members_of(net)) / 1000.0

    def slope_of(net):
        driver = layout.driver.get(net)
        if driver is None or driver[0] in ('port', 'assign') or driver[0] not in places:
            return 0.0
        return slopes.get(layout.instances[driver[0]][0], 15.0)

    start_slews = {}
    for line in open(arguments.slews):
        net, slew = line.split()
        start_slews[net] = float(slew)

    def predicted_slew(net, point):
        members = members_of(net)
        if not members or slope_of(net) == 0.0:
            return 0.0
        added = slope_of(net) * (0.3 * branch(net, point) + 3.0) / 1000.0
        if net in start_slews:
            return start_slews[net] + added
        xs = [places[m][0] for m in members]
        ys = [places[m][1] for m in members]
        existing = 3.0 * (len(members) - 1) + 0.25 * (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0
        return slope_of(net) * existing / 1000.0 + added

    # The cluster: the least excess of any input's slew over the share, then
    # the least sum of branch lengths, each weighted by the driver's transition
    # per load, and of the way to the endpoint, weighted by a spare buffer's.
    def choose_cluster(inputs, origin, needs):
        limit = arguments.slew_limit * arguments.slew_share
        fitting = [name for name in sorted(clusters)
                   if all(cluster_free[name].get(kind, 0) >= number for kind, number in needs.items())]

        def score(name):
            point = clusters[name]
            excess = max([predicted_slew(net, point) - limit for net in inputs] + [0.0])
            total = arguments.buffer_slope * (abs(point[0] - origin[0]) + abs(point[1] - origin[1])) / 1000.0
            return round(excess, 3), total + sum(max(slope_of(net), 1.0) * branch(net, point) for net in inputs)
        return min(fitting or sorted(clusters), key=score)

    def distance(net, origin):
        members = [layout.driver.get(net)] + layout.loads.get(net, [])
        spans = [abs(places[m[0]][0] - origin[0]) + abs(places[m[0]][1] - origin[1])
                 for m in members if m and m[0] in places]
        return min(spans) if spans else float('inf')

    layout_points = endpoints(layout, cells)
    content = {kind: int(number) for kind, number in (item.split('=') for item in arguments.cluster.split(','))}
    cluster_free = {name: dict(content) for name in clusters}
    patch = open(arguments.out, 'w')
    patch.write('# generated by scripts/eco_patch.py from %s and %s on %s\n' %
                (arguments.old, arguments.new, arguments.layout))
    used = 0
    failed = []
    for point in changed:
        if point not in layout_points:
            failed.append(point + ' (not in the layout)')
            continue
        # values over the new function's support, every combination where
        # that support is small, random values elsewhere
        support_sim = Simulator(new, cells, width, random_value, held)
        support_sim.evaluate(new_points[point])
        support = sorted(leaf for leaf, index in support_sim.leaf_index.items()
                         if support_sim.supports[new_points[point]] >> index & 1)
        exhaustive = len(support) <= 16
        size = 1 << len(support) if exhaustive else width

        def value_of(leaf, support=support, size=size, exhaustive=exhaustive):
            if exhaustive and leaf in support:
                bit = support.index(leaf)
                return sum(1 << vector for vector in range(size) if vector >> bit & 1)
            return random_value(leaf) & ((1 << size) - 1)

        target_sim = Simulator(new, cells, size, value_of, held)
        target = target_sim.evaluate(new_points[point])
        layout_sim = Simulator(layout, cells, size, value_of, held)
        old_value = layout_sim.evaluate(layout_points[point])
        reference = Simulator(old, cells, size, value_of, held).evaluate(old_points[point])
        if old_value != reference:
            failed.append(point + ' (the layout does not match the old netlist here)')
            continue

        # candidate nets: functions of the new support alone
        allowed = 0
        for leaf in support:
            layout_sim.leaf_index.setdefault(leaf, len(layout_sim.leaf_index))
            allowed |= 1 << layout_sim.leaf_index[leaf]
        for net in list(layout.driver):
            layout_sim.evaluate(net)
        pool = []
        for net, value in layout_sim.values.items():
            driver = layout.driver.get(net)
            if net in ("1'b0", "1'b1") or driver is None or layout_sim.supports[net] & ~allowed:
                continue
            if layout_sim.supports[net] == 0:
                continue
            if driver[0] not in ('port', 'assign') and driver[0].startswith(arguments.exclude):
                continue
            pool.append((net, value))
        origin = places[point.rsplit('/', 1)[0]]
        pool.sort(key=lambda item: (distance(item[0], origin), item[0]))
        say('%s: support %d leaves (%s), %d candidate nets' %
            (point, len(support), 'every combination' if exhaustive else 'random values', len(pool)))
        leaves = [(value_of(leaf), 1 << index) for index, leaf in enumerate(support)] if exhaustive else []
        budget = {kind: int(number) for kind, number in (item.split('=') for item in arguments.cluster.split(','))}

        # Solve, choose the cluster as the ECO stage does, and leave out the
        # net whose driver would pass the slew share with its branch to that
        # cluster, until none does.
        excluded = []
        forced = set()
        solution = None
        cluster = None
        while solution is None:
            candidates = [item for item in pool if item[0] not in excluded]
            for limit in (budget, None):
                decomposer = Decomposer(candidates, (1 << size) - 1, gates, lambda net: distance(net, origin),
                                        leaves, (), limit)
                try:
                    solution, output = decomposer.build(target)
                    break
                except ValueError:
                    solution = None
            if solution is None:
                # the net left out last is needed: it is taken, and the ECO
                # stage's own check on the routed wires decides
                if not excluded:
                    break
                net = excluded.pop()
                forced.add(net)
                say('  %s taken all the same, since no patch is found without it' % net)
                continue
            inputs = sorted(set(net for gate, nets, result in solution for net in nets
                                if not re.fullmatch(r'x\d+', net)))
            needs = {}
            for gate, nets, result in solution:
                needs[gate] = needs.get(gate, 0) + 1
            cluster = choose_cluster(inputs, origin, needs)
            # a net too weak for the branch to the cluster is left out; where
            # it reaches its own nearest cluster within the share, a spare
            # buffer there carries it on
            isolated = set()
            for net in sorted(inputs, key=lambda net: -predicted_slew(net, clusters[cluster])):
                slew = predicted_slew(net, clusters[cluster])
                if slew <= arguments.slew_limit * arguments.slew_share:
                    break
                if net in forced:
                    continue
                near = min(sorted(clusters), key=lambda name: branch(net, clusters[name]))
                if predicted_slew(net, clusters[near]) <= arguments.slew_limit * arguments.slew_share \
                        and not any(other[1] == dict(pool)[net] for other in pool
                                    if other[0] not in excluded and other[0] != net
                                    and predicted_slew(other[0], clusters[cluster]) <= arguments.slew_limit * arguments.slew_share):
                    say('  %s through a spare buffer of %s: %.2f ns with its branch to %s' % (net, near, slew, cluster))
                    isolated.add(net)
                    continue
                say('  %s left out: %.2f ns with its branch to %s' % (net, slew, cluster))
                excluded.append(net)
                solution = None
                break
            if len(excluded) > 40:
                break
        if solution is None:
            failed.append(point + ' (no patch found)')
            continue
        for gate, nets, result in solution:
            cluster_free[cluster][gate] = cluster_free[cluster].get(gate, 0) - 1
        instance, pin = point.rsplit('/', 1)
        patch.write('eco_endpoint %s {%s} {%s} %s {\n' % ('{' + instance + '}', pin, output, cluster))
        say('  cluster %s' % cluster)
        for gate, inputs, result in solution:
            weights = ['%.1f' % (0.0 if re.fullmatch(r'x\d+', net) else
                                 slopes.get(layout.instances[layout.driver[net][0]][0], 15.0)
                                 if layout.driver.get(net, ('port',))[0] not in ('port', 'assign') else 0.0)
                       for net in inputs]
            flags = ['1' if net in isolated else '0' for net in inputs]
            patch.write('  {%s {%s} %s {%s} {%s}}\n' % (gate, ' '.join('{%s}' % net for net in inputs), result,
                                                        ' '.join(weights), ' '.join(flags)))
            say('  %s = %s(%s)' % (result, gate, ', '.join(inputs)))
        patch.write('}\n')
        say('  %s/%s <- %s%s' % (instance, pin, output, '' if solution else ' (existing net)'))
        say('  input nets %s um from the endpoint' % ', '.join(
            '%.0f' % (distance(net, origin) / 1000.0) for gate, inputs, result in solution
            for net in inputs if not re.fullmatch(r'x\d+', net)))
        used += len(solution)
    patch.close()
    say('spare gates needed: %d' % used)
    if failed:
        for item in failed:
            say('  no patch: %s' % item)
        say('ECO FAIL')
        return 1
    say('ECO PATCH FOUND')
    return 0


if __name__ == '__main__':
    sys.exit(main())

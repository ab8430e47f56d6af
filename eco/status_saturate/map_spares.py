#!/usr/bin/env python3
"""Maps the change between two netlists' register cones onto spare cells."""

import argparse
import gzip
import itertools
import math
import re
import sys

# NETLISTS
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}


def bare(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as channel:
            text = channel.read()
        for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text, re.M):
            start = match.end()
            end = text.find('\n  cell (', start)
            body = text[start:end if end > 0 else len(text)]
            inputs, outputs = [], {}
            for pin in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.M | re.S):
                name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == 'input':
                    inputs.append(name)
                elif direction and direction.group(1) == 'output':
                    outputs[name] = function.group(1) if function else None
            sequential = bool(re.search(r'^\s*(ff|latch|statetable)\s*\(', body, re.M))
            cells[match.group(1)] = {'inputs': inputs, 'outputs': outputs, 'sequential': sequential}
    return cells


def read_netlist(path, library):
    with open(path) as channel:
        text = channel.read()
    instances = {}
    driver = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), bare(match.group(2)), match.group(3)
        if master in KEYWORDS or master not in library:
            continue
        pins = {pin: bare(net) for pin, net in PIN.findall(body) if net.strip()}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in library[master]['outputs']:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for match in ASSIGN.finditer(text):
        left, right = bare(match.group(1)), bare(match.group(2))
        name = 'assign:' + left
        instances[name] = ('assign', {'A': right, 'Y': left})
        driver[left] = (name, 'Y')
        loads.setdefault(right, []).append((name, 'A'))
    return instances, driver, loads


# CONES
class Cone:
    """The combinational fan-in of some register pins, cut at registers and ports."""

    def __init__(self, instances, driver, library, roots):
        self.instances = instances
        self.driver = driver
        self.library = library
        self.gates = []           # in evaluation order
        self.boundary = {}        # net -> variable name
        self.nets = set()
        seen = set()
        for net in roots:
            self.visit(net, seen)

    def variable(self, net):
        if net not in self.driver:
            return 'port:' + net
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if master != 'assign' and self.library[master]['sequential']:
            return 'register:' + name + '/' + pin
        return None

    def visit(self, net, seen):
        if net in seen:
            return
        seen.add(net)
        self.nets.add(net)
        variable = self.variable(net)
        if variable is not None:
            self.boundary[net] = variable
            return
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        for input_pin, input_net in pins.items():
            if input_pin != pin and input_pin not in self.output_pins(master):
                self.visit(input_net, seen)
        self.gates.append((name, pin))

    def fanout(self, net):
        """Nets of the cone that depend on this one through its gates."""
        reached = {net}
        for name, pin in self.gates:
            master, pins = self.instances[name]
            inputs = [value for input_pin, value in pins.items()
                      if input_pin != pin and input_pin not in self.output_pins(master)]
            if any(value in reached for value in inputs):
                reached.add(pins[pin])
        return reached

    def output_pins(self, master):
        if master == 'assign':
            return {'Y'}
        return set(self.library[master]['outputs'])

    def evaluate(self, inputs, override=None):
        """Net values as bit vectors, given a vector for each boundary variable."""
        values = {net: inputs[variable] for net, variable in self.boundary.items()}
        full = inputs['__full__']
        for name, pin in self.gates:
            master, pins = self.instances[name]
            if master == 'assign':
                values[pins['Y']] = pick(values, override, name, 'A', pins['A'])
                continue
            arguments = {input_pin: pick(values, override, name, input_pin, pins.get(input_pin))
                         for input_pin in self.library[master]['inputs']}
            values[pins[pin]] = evaluate(self.library[master]['outputs'][pin], arguments, full)
            if override is not None and override[0] == ('net', pins[pin]):
                values[pins[pin]] = override[1]
        return values


def pick(values, override, name, pin, net):
    if override is not None and override[0] == (name, pin):
        return override[1]
    if net is None or net not in values:
        raise SystemExit(f'map spares: pin {name}/{pin} on net {net} is outside the cone')
    return values[net]


COMPILED = {}


def evaluate(function, arguments, full):
    code = COMPILED.get(function)
    if code is None:
        text = function
        for name in sorted(arguments, key=len, reverse=True):
            text = re.sub(r'\b%s\b' % name, f'_{name}_', text)
        text = text.replace('!', '~').replace('*', '&').replace('+', '|')
        code = COMPILED[function] = compile(text, function, 'eval')
    result = eval(code, {}, {f'_{name}_': value for name, value in arguments.items()})
    return result & full


def patterns(variables):
    count = len(variables)
    if count > 16:
        raise SystemExit(f'map spares: {count} cone inputs, too many to enumerate: {sorted(variables)}')
    size = 1 << count
    full = (1 << size) - 1
    vectors = {'__full__': full}
    for index, variable in enumerate(sorted(variables)):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        vector = 0
        for offset in range(0, size, 2 * block):
            vector |= unit << offset
        vectors[variable] = vector
    return vectors, full


# SPARE LOGIC
# Each spare kind and the functions that it gives with inputs joined. An AO22
# gives an OR or an AND when its inputs are paired.
KINDS = {
    'inv': ('INV', ['A']),
    'nand': ('NAND2', ['A', 'B']),
    'nor': ('NOR2', ['A', 'B']),
    'mux_or': ('AO22', ['A1', 'A2', 'B1', 'B2']),
    'mux_and': ('AO22', ['A1', 'A2', 'B1', 'B2']),
    'mux_gate': ('AO22', ['A1', 'A2', 'B1', 'B2']),
}
SPARE_KIND = {'inv': 'inv', 'nand': 'nand', 'nor': 'nor', 'mux_or': 'mux', 'mux_and': 'mux', 'mux_gate': 'mux'}


class Expr:
    def __init__(self, kind, inputs, net=None):
        self.kind = kind          # None for an existing net
        self.inputs = inputs
        self.net = net

    def cost(self):
        return 0 if self.kind is None else 1 + sum(child.cost() for child in self.inputs)

    def kinds(self, counts=None):
        counts = {} if counts is None else counts
        if self.kind is not None:
            spare = SPARE_KIND[self.kind]
            counts[spare] = counts.get(spare, 0) + 1
            for child in self.inputs:
                child.kinds(counts)
        return counts

    def text(self):
        if self.kind is None:
            return self.net
        return f"{self.kind}({', '.join(child.text() for child in self.inputs)})"


def decompose(on, off, bases, inverted, budget, memo, kinds=tuple(KINDS)):
    """Cheapest tree of spare gates, with existing nets at its leaves, that is 1 on
    every pattern of on and 0 on every pattern of off. Each binary gate takes an
    existing net, or its inverse through a spare inverter, on one input."""
    key = (on, off, budget)
    if key in memo:
        return memo[key]
    for net, value in bases:
        if on & ~value == 0 and off & value == 0:
            memo[key] = Expr(None, [], net)
            return memo[key]
    best = None
    if budget > 0:
        child = decompose(off, on, bases, inverted, budget - 1, memo, kinds) if 'inv' in kinds else None
        if child is not None:
            best = Expr('inv', [child])
        leaves = [(Expr(None, [], net), value) for net, value in bases]
        if budget > 1 and 'inv' in kinds:
            leaves += [(Expr('inv', [Expr(None, [], net)]), value) for net, value in inverted]
        for leaf, value in leaves:
            room = budget - 1 - leaf.cost()
            if room < 0 or (best is not None and best.cost() <= 1 + leaf.cost()):
                continue
            for kind in ('nand', 'nor', 'mux_or', 'mux_and'):
                if kind not in kinds:
                    continue
                if kind == 'nand':
                    if off & ~value:
                        continue
                    child_on, child_off = off & value, on & value
                elif kind == 'nor':
                    if on & value:
                        continue
                    child_on, child_off = off & ~value, on & ~value
                elif kind == 'mux_or':
                    if off & value:
                        continue
                    child_on, child_off = on & ~value, off & ~value
                else:
                    if on & ~value:
                        continue
                    child_on, child_off = on & value, off & value
                child = decompose(child_on, child_off, bases, inverted, room, memo, kinds)
                if child is None:
                    continue
                candidate = Expr(kind, [leaf, child])
                if best is None or candidate.cost() < best.cost():
                    best = candidate

        # An AO22 with one input on both halves gates an OR: p & (a | h)
        if 'mux_gate' in kinds and (best is None or best.cost() > 1):
            for gate_net, gate in bases:
                if on & ~gate:
                    continue
                for other_net, other in bases:
                    if off & gate & other or other_net == gate_net:
                        continue
                    child_on, child_off = on & gate & ~other, off & gate & ~other
                    child = decompose(child_on, child_off, bases, inverted, budget - 1, memo, kinds)
                    if child is None:
                        continue
                    candidate = Expr('mux_gate', [Expr(None, [], gate_net), Expr(None, [], other_net), child])
                    if best is None or candidate.cost() < best.cost():
                        best = candidate
    memo[key] = best
    return best


def cheapest(on, off, bases, inverted, budget, free):
    """The cheapest tree whose spare kinds the cluster still has, over every set of
    gate kinds that the cluster offers."""
    offered = [kind for kind in KINDS if free.get(SPARE_KIND[kind], 0) > 0]
    best = None
    for size in range(len(offered), 0, -1):
        for kinds in itertools.combinations(offered, size):
            tree = decompose(on, off, bases, inverted, budget, {}, kinds)
            if tree is None:
                continue
            if any(count > free.get(kind, 0) for kind, count in tree.kinds().items()):
                continue
            if best is None or tree.cost() < best.cost():
                best = tree
    return best


# PLACES
def read_places(path):
    places = {}
    units = 1000.0
    with open(path) as channel:
        for line in channel:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            match = re.match(r'^\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
            if match:
                name = match.group(1).replace('\\', '')
                places[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
            if line.startswith('END COMPONENTS'):
                break
    return places


def high_nets(path, names, held):
    """The nets among names that have wires or vias on a held layer."""
    high = set()
    current = None
    inside = False
    with open(path) as channel:
        for line in channel:
            if line.startswith('NETS '):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith('END NETS'):
                break
            match = re.match(r'^    - (\S+)', line)
            if match:
                current = match.group(1).replace('\\', '')
            if current not in names:
                continue
            for layer in re.findall(r'(?:ROUTED|NEW)\s+(\S+)', line):
                if layer in held:
                    high.add(current)
            for lower, upper in re.findall(r'\bVIA(\d)(\d)', line):
                if f'M{upper}' in held:
                    high.add(current)
    return high


def spare_clusters(places):
    clusters = {}
    for name, (x, y, master) in places.items():
        match = re.match(r'spare_(\d+)_(inv|nand|nor|mux|buf|flop)_(\d+)$', name)
        if match:
            clusters.setdefault(match.group(1), {}).setdefault(match.group(2), []).append((name, x, y))
    for kinds in clusters.values():
        for spares in kinds.values():
            spares.sort()
    return clusters


def centre(names, places):
    points = [places[name][:2] for name in names]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='routed netlist of the frozen layout')
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the frozen layout')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--registers', action='append', required=True, help='name prefix of a changed register group')
    parser.add_argument('--used', action='append', default=[], help='spare already taken')
    parser.add_argument('--budget', type=int, default=6)
    parser.add_argument('--held', default='M5,M6,M7,M8,M9', help='layers whose wires the edit must keep')
    parser.add_argument('--tcl', required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    old = read_netlist(arguments.old, library)
    new = read_netlist(arguments.new, library)
    places = read_places(arguments.def_file)
    clusters = spare_clusters(places)
    if not clusters:
        raise SystemExit('map spares: the layout has no spare cells')
    used = set(arguments.used)
    held = set(arguments.held.split(','))

    edits = []
    table = []
    held_touched = set()
    for group_index, prefix in enumerate(arguments.registers):
        registers = sorted(name for name, (master, _) in old[0].items()
                           if name.startswith(prefix) and master != 'assign' and library[master]['sequential'])
        if not registers:
            raise SystemExit(f'map spares: no register matches {prefix}')
        missing = [name for name in registers if name not in new[0]]
        if missing:
            raise SystemExit(f'map spares: the new netlist lacks {missing}')

        old_roots = [old[0][name][1]['D'] for name in registers]
        new_roots = [new[0][name][1]['D'] for name in registers]
        old_cone = Cone(old[0], old[1], library, old_roots)
        new_cone = Cone(new[0], new[1], library, new_roots)
        variables = set(old_cone.boundary.values()) | set(new_cone.boundary.values())
        vectors, full = patterns(variables)
        old_values = old_cone.evaluate(vectors)
        new_values = new_cone.evaluate(vectors)
        changed = [index for index, (old_net, new_net) in enumerate(zip(old_roots, new_roots))
                   if old_values[old_net] != new_values[new_net]]
        print(f'map spares: {prefix}: {len(registers)} registers, {len(old_cone.gates)} gates in the old cone, '
              f'{len(new_cone.gates)} in the new, {len(variables)} inputs, next state changed in {len(changed)}')
        if not changed:
            raise SystemExit(f'map spares: {prefix} has the same next state in both netlists')

        # Rewiring points: the pin's required function on every input pattern
        targets = [new_values[net] for net in new_roots]
        # Nearer drivers come first, so that of equal choices the shorter wire is taken
        registers_centre = centre(registers, places)

        def reach(net):
            name = old[1].get(net, (None,))[0]
            if name not in places:
                return math.inf, net
            return math.dist(places[name][:2], registers_centre), net

        bases = sorted(old_values.items(), key=lambda item: reach(item[0]))
        inverted = [(net, full & ~value) for net, value in bases]
        order = sorted(clusters, key=lambda cluster: math.dist(
            centre([name for spares in clusters[cluster].values() for name, _, _ in spares], places),
            registers_centre))

        # Each net that the edit touches is routed again, so nets with wires on the
        # held layers are used only where no mapping avoids them.
        high = high_nets(arguments.def_file, old_cone.nets, held)
        label = "eco_" + prefix.split(".")[-1].removesuffix("_q")

        # Edit points: a gate's input pin takes a new net, or a net takes a new driver.
        # Every net whose value the edit changes must end in the cone or at the
        # changed registers, so that nothing else sees the change.
        inside = {name for name, _ in old_cone.gates} | set(registers)
        points = []
        for name, output_pin in old_cone.gates:
            master, pins = old[0][name]
            if master == 'assign':
                continue
            behind = old_cone.fanout(pins[output_pin])
            if any(load not in inside for net in behind for load, _ in old[2].get(net, [])):
                continue
            for pin in library[master]['inputs']:
                points.append((('pin', name, pin), (name, pin), pins[pin], behind))
            points.append((('net', name, output_pin), ('net', pins[output_pin]), pins[output_pin], behind))

        # Tiers: no net with held wires touched; such nets only gaining a pin; any
        split = f'{label}_old'
        best = None
        for tier in ('low', 'gain', 'any'):
            for point, override, loser, behind in points:
                if tier != 'any' and loser in high:
                    continue
                zero = old_cone.evaluate(vectors, (override, 0))
                one = old_cone.evaluate(vectors, (override, full))
                on = off = 0
                feasible = True
                for net, target in zip(old_roots, targets):
                    fits_zero = full & ~(zero[net] ^ target)
                    fits_one = full & ~(one[net] ^ target)
                    if fits_zero | fits_one != full:
                        feasible = False
                        break
                    on |= full & ~fits_zero
                    off |= full & ~fits_one
                if not feasible or on & off:
                    continue

                # Nets behind the edit point would close a loop. A net that takes a new
                # driver keeps its old one on a net of its own, which the tree may use.
                if tier == 'low':
                    behind = behind | high
                point_bases = [(net, value) for net, value in bases if net not in behind]
                point_inverted = [(net, value) for net, value in inverted if net not in behind]
                if point[0] == 'net':
                    point_bases.insert(0, (split, old_values[loser]))
                    point_inverted.insert(0, (split, full & ~old_values[loser]))
                for distance_rank, cluster in enumerate(order):
                    if best is not None and best[0][0] < distance_rank:
                        break
                    free = {kind: sum(1 for spare in spares if spare[0] not in used)
                            for kind, spares in clusters[cluster].items()}
                    tree = cheapest(on, off, point_bases, point_inverted, arguments.budget, free)
                    if tree is not None:
                        score = (distance_rank, tree.cost())
                        if best is None or score < best[0]:
                            best = (score, point, loser, tree, cluster)
                        break
            if best is not None:
                break
        if best is None:
            raise SystemExit(f'map spares: no single pin or net of the {prefix} cone can be changed with '
                             f'at most {arguments.budget} spare cells, leaving other loads as they are')
        if tier == 'gain':
            print(f'map spares: {prefix}: every mapping adds a pin to a net with wires on {sorted(held)}')
        held_touched.update(net for net in tree.text().replace('(', ' ').replace(')', ' ').replace(',', ' ').split()
                            if net in high)
        if loser in high:
            held_touched.add(loser)
        if tier == 'any':
            print(f'map spares: {prefix}: every mapping reroutes a net with wires on {sorted(held)}')

        (_, cost), point, loser, tree, cluster = best
        where = f'pin {point[1]}/{point[2]}' if point[0] == 'pin' else f'net {loser}'
        print(f'map spares: {prefix}: {where} takes {tree.text()}, {cost} spare cells of cluster {cluster}')

        # Spare instances for the tree, bottom up. A new driver's last cell drives
        # the net itself, once the old driver has let go of it.
        free = {kind: [spare for spare in spares if spare[0] not in used]
                for kind, spares in clusters[cluster].items()}
        counter = itertools.count()
        if point[0] == 'net' and split in tree.text().replace('(', ' ').replace(')', ' ').replace(',', ' ').split():
            edits.append(('split', point[1], point[2], loser, split))
            table.append((point[1], '-', 'moved', f'{point[2]}: {loser} -> {split}', '-', 0.0))
        elif point[0] == 'net':
            edits.append(('release', point[1], point[2], loser))
            table.append((point[1], '-', 'released', f'{point[2]}: {loser} -> none', '-', 0.0))

        def build(node, output=None):
            if node.kind is None:
                return node.net
            inputs = [build(child) for child in node.inputs]
            spare, x, y = free[SPARE_KIND[node.kind]].pop(0)
            used.add(spare)
            net = output or f'{label}_{next(counter)}'
            if node.kind == 'inv':
                connections = {'A': inputs[0]}
            elif node.kind in ('nand', 'nor'):
                connections = {'A': inputs[0], 'B': inputs[1]}
            elif node.kind == 'mux_or':
                connections = {'A1': inputs[0], 'A2': inputs[0], 'B1': inputs[1], 'B2': inputs[1]}
            elif node.kind == 'mux_gate':
                connections = {'A1': inputs[0], 'A2': inputs[1], 'B1': inputs[0], 'B2': inputs[2]}
            else:
                connections = {'A1': inputs[0], 'A2': inputs[1], 'B1': inputs[0], 'B2': inputs[1]}
            edits.append(('spare', spare, connections, net))
            table.append((spare, cluster, node.kind, ' '.join(f'{p}={n}' for p, n in connections.items()), net,
                          math.dist((x, y), registers_centre)))
            return net

        if point[0] == 'pin':
            top = build(tree)
            edits.append(('rewire', point[1], point[2], loser, top))
            table.append((point[1], '-', 'rewired', f'{point[2]}: {loser} -> {top}', '-', 0.0))
        else:
            build(tree, loser)

        # The edited cone must give the new next state on every input pattern
        instances = dict(old[0])
        drivers = dict(old[1])
        for edit in edits:
            if edit[0] == 'spare':
                _, spare, connections, net = edit
                instances[spare] = (places[spare][2], dict(connections, Y=net))
                drivers[net] = (spare, 'Y')
            elif edit[0] == 'release':
                _, gate, gate_pin, net = edit
                master, gate_pins = instances[gate]
                instances[gate] = (master, {pin: value for pin, value in gate_pins.items() if pin != gate_pin})
            elif edit[0] == 'split':
                _, gate, gate_pin, net, split_net = edit
                master, gate_pins = instances[gate]
                instances[gate] = (master, dict(gate_pins, **{gate_pin: split_net}))
                drivers[split_net] = (gate, gate_pin)
            else:
                _, gate, gate_pin, _, new_net = edit
                master, gate_pins = instances[gate]
                instances[gate] = (master, dict(gate_pins, **{gate_pin: new_net}))
        edited = Cone(instances, drivers, library, old_roots).evaluate(vectors)
        wrong = [registers[index] for index, (net, target) in enumerate(zip(old_roots, targets))
                 if edited[net] != target]
        if wrong:
            raise SystemExit(f'map spares: the edited cone differs from the new netlist at {wrong}')
        print(f'map spares: {prefix}: the edited cone gives the new next state of all {len(registers)} registers')

    # Tcl for the layout script
    with open(arguments.tcl, 'w') as channel:
        channel.write('# Written by eco/status_saturate/map_spares.py\n')
        channel.write('set eco_edits {\n')
        for edit in edits:
            if edit[0] == 'spare':
                _, spare, connections, net = edit
                pairs = ' '.join(f'{pin} {{{value}}}' for pin, value in connections.items())
                channel.write(f'  {{spare {{{spare}}} {{{pairs}}} {{{net}}}}}\n')
            elif edit[0] == 'release':
                _, name, pin, net = edit
                channel.write(f'  {{release {{{name}}} {pin} {{{net}}}}}\n')
            elif edit[0] == 'split':
                _, name, pin, net, split_net = edit
                channel.write(f'  {{split {{{name}}} {pin} {{{net}}} {{{split_net}}}}}\n')
            else:
                _, name, pin, old_net, new_net = edit
                channel.write(f'  {{rewire {{{name}}} {pin} {{{old_net}}} {{{new_net}}}}}\n')
        channel.write('}\n')
        channel.write('# Touched nets that have wires on the held layers\n')
        channel.write('set eco_held_nets {' + ' '.join(f'{{{net}}}' for net in sorted(held_touched)) + '}\n')

    print(f'{"instance":24} {"cluster":>7} {"function":9} {"to um":>6}  nets')
    for spare, cluster, kind, nets, output, distance in table:
        if cluster == '-':
            print(f'{spare:24} {"":>7} {kind:9} {"":>6}  {nets}')
        else:
            print(f'{spare:24} {cluster:>7} {kind:9} {distance:6.1f}  {nets} -> {output}')
    kinds = sorted({kind for cluster in clusters.values() for kind in cluster})
    print()
    print('cluster  ' + ' '.join(f'{kind:>5}' for kind in kinds) + '   spares left')
    left = dict.fromkeys(kinds, 0)
    taken = dict.fromkeys(kinds, 0)
    for cluster, cluster_kinds in sorted(clusters.items()):
        counts = []
        for kind in kinds:
            spares = cluster_kinds.get(kind, [])
            free = sum(1 for spare in spares if spare[0] not in used)
            left[kind] += free
            taken[kind] += len(spares) - free
            counts.append(free)
        print(f'{cluster:>7}  ' + ' '.join(f'{count:5d}' for count in counts))
    print('spares used: ' + ', '.join(f'{kind} {count}' for kind, count in taken.items() if count))
    print('spares left: ' + ', '.join(f'{kind} {count}' for kind, count in left.items()))
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
"""Compares the synthesized netlists of the base and of the patched RTL and
writes the functional change as gates, net drivers and pin connections on
the base netlist.

Registers, macros, pads and clock gates match by instance name, ports by
name. Both netlists are simulated from the same random values on those
cells' outputs and on the inputs, so that each net gets a signature of its
function. Synthesis restructures logic far from a change, so nets match by
signature and not by name or structure. The change is traced from the
matched cells' input pins backwards: a base net keeps its driver while the
patched netlist drives the same function with a gate of the same kind, and
becomes a point of change where the two parts. Each point gets the patched
netlist's gates back to nets whose function the base already has. Random
signatures can take two functions for one, so the result is proved
afterwards by the equivalence of the patched layout with the patched RTL.
"""
import argparse
import json
import random
import re
import sys
from collections import defaultdict

BOUNDARY = re.compile(r'^(sg13g2_(s?df|dl(?!ygate)|s?lgcp|IOPad)|RM_)')
TRANSPARENT = re.compile(r'^sg13g2_buf_\d+$')
WIDTH = 8192
MASK = (1 << WIDTH) - 1


def liberty_cells(paths):
    outputs = defaultdict(set)
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin and match.group(1) in ('output', 'inout'):
                    outputs[cell].add(pin)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                    # a constant holds in every one of a signature's bits
                    if text.strip() == '1':
                        text = str(MASK)
                    functions[(cell, pin)] = compile(text, cell, 'eval')
    return outputs, functions


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    ports = {}
    for kind, width, names in re.findall(r'\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);', text):
        for name in names.split(','):
            name = name.strip()
            if not name:
                continue
            if width:
                high, low = [int(v) for v in width[1:-1].split(':')]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports['%s[%d]' % (name, bit)] = kind
            else:
                ports[name] = kind
    assigns = [(a.lstrip('\\'), b.lstrip('\\')) for a, b in re.findall(r'\bassign\s+(\S+)\s*=\s*(\S+)\s*;', text)]
    cells = {}
    body = re.sub(r'\bmodule\b[^;]*;', '', text)
    for match in re.finditer(r'(?m)^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', body, flags=re.S):
        master, name, pins = match.groups()
        if master in ('input', 'output', 'inout', 'wire', 'assign', 'module', 'endmodule'):
            continue
        name = name[1:] if name.startswith('\\') else name
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)', pins):
            net = net.strip()
            if net.startswith('{'):
                bits = [b.strip().lstrip('\\') for b in net[1:-1].split(',')]
                for index, bit in enumerate(reversed(bits)):
                    connections['%s[%d]' % (pin, index)] = bit
                continue
            net = net.lstrip('\\')
            if net:
                connections[pin] = net
        cells[name] = (master, connections)
    return ports, assigns, cells


class Netlist:
    def __init__(self, path, outputs, functions, values):
        self.ports, assigns, self.cells = parse_netlist(path)
        self.outputs = outputs
        self.functions = functions
        self.values = values
        self.alias = dict(assigns)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                net = self.resolve(net)
                if re.sub(r'\[\d+\]$', '', pin) in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.signature = {}

    def resolve(self, net):
        for _ in range(100):
            if net not in self.alias:
                break
            net = self.alias[net]
        return net

    def is_boundary(self, name):
        return bool(BOUNDARY.match(self.cells[name][0]))

    def kind(self, name):
        return re.sub(r'_\d+$', '', self.cells[name][0])

    def inputs(self, name):
        master, connections = self.cells[name]
        return sorted((pin, self.resolve(net)) for pin, net in connections.items()
                      if re.sub(r'\[\d+\]$', '', pin) not in self.outputs.get(master, ()))

    def through(self, net):
        while True:
            source = self.driver.get(net)
            if source is None or not TRANSPARENT.match(self.cells[source[0]][0]):
                return net
            net = self.resolve(self.cells[source[0]][1]['A'])

    def leaf(self, key):
        if key not in self.values:
            self.values[key] = random.getrandbits(WIDTH)
        return self.values[key]

    def sig(self, net):
        net = self.resolve(net)
        if net in self.signature:
            return self.signature[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.signature:
                stack.pop()
                continue
            if re.match(r"^1'b[01]$", top):
                self.signature[top] = MASK if top.endswith('1') else 0
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                key = ('port:' + top) if top in self.ports else ('open:%d:' % id(self) + top)
                self.signature[top] = self.leaf(key)
                stack.pop()
                continue
            name, pin = source
            master = self.cells[name][0]
            if self.is_boundary(name):
                self.signature[top] = self.leaf('cell:%s/%s' % (name, pin))
                stack.pop()
                continue
            pending = [n for _, n in self.inputs(name) if n not in self.signature]
            if pending:
                stack.extend(pending)
                continue
            scope = {p: self.signature[n] for p, n in self.inputs(name)}
            self.signature[top] = eval(self.functions[(master, pin)], {}, scope) & MASK
            stack.pop()
        return self.signature[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)
    sys.setrecursionlimit(100000)

    outputs, functions = liberty_cells(args.liberty)
    values = {}
    base = Netlist(args.base, outputs, functions, values)
    patched = Netlist(args.patched, outputs, functions, values)

    # every function of the base by its signature, the driven net first
    base_by_sig = {}
    for net in sorted(base.driver) + sorted(base.ports):
        signature = base.sig(net)
        if signature not in base_by_sig or base_by_sig[signature] in base.ports:
            base_by_sig[signature] = base.through(net)
    inverted_by_sig = {MASK ^ s: n for s, n in base_by_sig.items()}

    base_cells = {n for n in base.cells if base.is_boundary(n)}
    patched_cells = {n for n in patched.cells if patched.is_boundary(n)}
    added = sorted(patched_cells - base_cells)
    removed = sorted(base_cells - patched_cells)

    # every function of the patched netlist by its signature, a gate's output first
    patched_by_sig = {}
    for net in sorted(patched.driver):
        patched_by_sig.setdefault(patched.sig(net), patched.through(net))

    # changed input pins of the matched cells and outputs, by the function
    # that each must receive
    required = {}
    for name in sorted(base_cells & patched_cells):
        patched_pins = dict(patched.inputs(name))
        for pin, net in base.inputs(name):
            if pin in patched_pins and base.sig(net) != patched.sig(patched_pins[pin]):
                required[(name, pin)] = patched.sig(patched_pins[pin])
    for port, kind in sorted(base.ports.items()):
        if kind == 'output' and base.sig(port) != patched.sig(port):
            required[('port', port)] = patched.sig(port)
    changed = sorted('%s/%s' % key for key in required)

    def pin_net(load):
        cell, pin = load
        return base.resolve(pin) if cell == 'port' else base.resolve(base.cells[cell][1][pin])

    rewires = {}

    # the rest is explained by putting new functions of the patched netlist
    # in place of base nets: a greedy search that takes, each round, the
    # substitution that mends the most changed pins and breaks none
    fanout = defaultdict(set)
    for net, (name, _) in base.driver.items():
        if base.is_boundary(name):
            continue
        for _, input_net in base.inputs(name):
            fanout[input_net].add(net)

    def cone_nets(nets, step):
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            stack.extend(step(net))
        return found

    def fanin(net):
        source = base.driver.get(net)
        if source is None or base.is_boundary(source[0]):
            return []
        return [n for _, n in base.inputs(source[0])]

    candidates = set()
    for load in required:
        candidates |= cone_nets([pin_net(load)], fanin)
    # copies of one function through inverters and buffers stand for it by
    # the first of them
    def root(net):
        while True:
            name, _ = base.driver[net]
            if base.kind(name) not in ('sg13g2_inv', 'sg13g2_buf'):
                return net
            above = base.inputs(name)[0][1]
            if above not in base.driver or base.is_boundary(base.driver[above][0]):
                return net
            net = above

    candidates = sorted({root(n) for n in candidates
                         if n in base.driver and not base.is_boundary(base.driver[n][0])})
    fresh = sorted({s for s in patched_by_sig if s not in base_by_sig and s not in inverted_by_sig})

    def resimulate(net, value):
        # signatures of the base with one net replaced, over its fan-out
        values = {net: value}
        order = []
        seen = set()

        def visit(node):
            stack = [(node, False)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    order.append(current)
                    continue
                if current in seen:
                    continue
                seen.add(current)
                stack.append((current, True))
                for nxt in fanout.get(current, ()):
                    stack.append((nxt, False))
        visit(net)
        order.reverse()
        for node in order:
            if node == net:
                continue
            name, pin = base.driver[node]
            scope = {p: values.get(n, base.sig(n)) for p, n in base.inputs(name)}
            values[node] = eval(base.functions[(base.cells[name][0], pin)], {}, scope) & MASK
        return values

    loads_by_net = defaultdict(list)
    for load in required:
        loads_by_net[pin_net(load)].append(load)
    watched = defaultdict(list)
    for cell in base_cells:
        for pin, net in base.inputs(cell):
            watched[net].append((cell, pin))
    for port, kind in base.ports.items():
        if kind == 'output':
            watched[base.resolve(port)].append(('port', port))

    # base nets that the patched netlist's new gates read
    readers = set()
    for signature in fresh:
        name, _ = patched.driver[patched_by_sig[signature]]
        if patched.is_boundary(name):
            continue
        for _, input_net in patched.inputs(name):
            if patched.sig(input_net) in base_by_sig:
                readers.add(base_by_sig[patched.sig(input_net)])
    readers = sorted(readers)

    def evaluate(net, value):
        values = resimulate(net, value)
        mended = 0
        broken = 0
        for node, signature in values.items():
            for load in watched.get(node, ()):
                if load in required:
                    mended += signature == required[load]
                elif load[0] != 'port' and load not in rewires:
                    broken += signature != base.sig(node)
        return mended, broken, values

    # each round takes the first changed pin still open and the substitution
    # in its fan-in that mends the most pins, breaks none and changes the net
    # wherever the pin must change: a patched function, or the net combined
    # with one that the new gates read
    original = {net: base.sig(net) for net in base.driver}
    substitutions = {}
    while required:
        target = sorted(required)[0]
        needed = base.sig(pin_net(target)) ^ required[target]
        roots = sorted({root(n) for n in cone_nets([pin_net(target)], fanin)
                        if n in base.driver and not base.is_boundary(base.driver[n][0])})
        options = []
        for net in roots:
            current = base.sig(net)
            for other in readers:
                operand = base.sig(other)
                for operation, value in (('and', current & operand), ('and_not', current & ~operand & MASK),
                                         ('or', current | operand), ('or_not', (current | ~operand) & MASK)):
                    change = current ^ value
                    if change and not needed & ~change:
                        options.append((net, value, {'combine': operation, 'other': other}))

        # one gate on a base net goes ahead of a copied cone that mends as much
        for net in roots:
            current = base.sig(net)
            for wanted in fresh:
                for value in (wanted, MASK ^ wanted):
                    change = current ^ value
                    if change and not needed & ~change:
                        options.append((net, value, {'patched': value}))
        best = None
        for net, value, how in options:
            mended, broken, values = evaluate(net, value)
            if broken == 0 and values.get(pin_net(target), base.sig(pin_net(target))) == required[target] \
                    and (best is None or mended > best[0]):
                best = (mended, net, value, how, values)
        if best is None:
            rewires[target] = required.pop(target)
            continue
        mended, net, value, how, values = best
        substitutions[net] = (value, how)
        base.signature.update(values)
        for node, signature in values.items():
            for load in watched.get(node, ()):
                if load in required and required[load] == signature:
                    del required[load]
        print('netlist diff: %s takes a new function, %d pins mended' % (net, mended))

    # the patched gates behind each point of change, back to base functions
    # as they stand after the substitutions
    base_by_sig = {}
    for net in sorted(base.driver) + sorted(base.ports):
        signature = base.sig(net)
        if net in original and original[net] != signature:
            continue
        if net in original and original[net] != signature:
            continue
        if signature not in base_by_sig or base_by_sig[signature] in base.ports:
            base_by_sig[signature] = base.through(net)
    inverted_by_sig = {MASK ^ s: n for s, n in base_by_sig.items()}
    gates = {}
    new_cells = set(added)

    def cone(wanted):
        if wanted in base_by_sig:
            return {'base': base_by_sig[wanted]}
        if wanted in inverted_by_sig:
            return {'invert': {'base': inverted_by_sig[wanted]}}
        if wanted not in patched_by_sig:
            if (MASK ^ wanted) in patched_by_sig:
                return {'invert': cone(MASK ^ wanted)}
            raise SystemExit('netlist diff: a wanted function is in neither netlist')
        net = patched_by_sig[wanted]
        name, pin = patched.driver[net]
        if name in new_cells:
            return {'new_cell': name, 'pin': pin}
        if patched.is_boundary(name):
            raise SystemExit('netlist diff: %s is a cell of the patched netlist that the base lacks' % name)
        if name not in gates:
            gates[name] = {}
            gates[name].update({
                'kind': patched.kind(name),
                'output': pin,
                'inputs': {p: cone(patched.sig(n)) for p, n in patched.inputs(name)},
            })
        return {'gate': name}

    result = {
        'changed_pins': changed,
        'removed_cells': removed,
        'added_cells': [],
        'drivers': [],
        'pins': [],
        'gates': gates,
    }
    for name in added:
        result['added_cells'].append({
            'name': name,
            'kind': patched.kind(name),
            'inputs': {p: cone(patched.sig(n)) for p, n in patched.inputs(name)},
        })
    for net, (value, how) in sorted(substitutions.items()):
        if 'patched' in how:
            source = cone(value)
        else:
            source = {'combine': how['combine'], 'inputs': {'old': net, 'other': how['other']}}
        result['drivers'].append({'net': net, 'base_driver': '%s/%s' % base.driver[net], 'source': source})
    for (cell, pin), wanted in sorted(rewires.items()):
        result['pins'].append({'pin': '%s/%s' % (cell, pin), 'source': cone(wanted)})

    with open(args.out, 'w') as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    print('netlist diff: %d cells added, %d removed, %d register pins changed, %d nets redriven, '
          '%d pins reconnected, %d gates' % (len(added), len(removed), len(changed), len(result['drivers']),
                                             len(result['pins']), len(gates)))
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
"""Plans the metal-only change on the final database: maps the gates of the
netlist comparison onto the spare cells' kinds, picks each cell from the
nearest spare group that still has one, and writes the connections that the
layout stage makes."""
import argparse
import json
import math
import random
import re
import sys
from collections import defaultdict

from netlist_diff import MASK, Netlist, liberty_cells

# spare kinds of flow/settings.tcl, and their output pins
SPARE_OUTPUT = {
    'inv_2': 'Y', 'buf_2': 'X', 'buf_4': 'X', 'nand2_1': 'Y', 'nand3_1': 'Y', 'nor2_1': 'Y', 'nor3_1': 'Y',
    'a21oi_1': 'Y', 'a22oi_1': 'Y', 'o21ai_1': 'Y', 'xor2_1': 'X', 'xnor2_1': 'Y', 'mux2_1': 'X',
}
MAX_FANOUT = 8
DIRECT = {
    'sg13g2_inv': 'inv_2', 'sg13g2_nand2': 'nand2_1', 'sg13g2_nand3': 'nand3_1', 'sg13g2_nor2': 'nor2_1',
    'sg13g2_nor3': 'nor3_1', 'sg13g2_a21oi': 'a21oi_1', 'sg13g2_a22oi': 'a22oi_1', 'sg13g2_o21ai': 'o21ai_1',
    'sg13g2_xor2': 'xor2_1', 'sg13g2_xnor2': 'xnor2_1', 'sg13g2_mux2': 'mux2_1',
}


def read_def(path):
    places = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                name = match.group(1).replace('\\', '')
                places[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'(?m)^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', text, flags=re.S):
        master, name, pins = match.groups()
        if master in ('input', 'output', 'inout', 'wire', 'assign', 'module'):
            continue
        name = name.lstrip('\\')
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]*)\s*\)', pins):
            net = net.strip().lstrip('\\')
            if net:
                connections[pin] = net
        cells[name] = (master, connections)
    nets = defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            nets[net].append((name, pin))
    return cells, nets


class Plan:
    def __init__(self, diff, synth, layout, places, base, layout_netlist):
        self.diff = diff
        self.base = base
        self.layout = layout_netlist
        self.layout_by_sig = defaultdict(list)
        for net in sorted(layout_netlist.driver):
            source = layout_netlist.driver[net][0]
            if layout_netlist.cells[source][0] in ('sg13g2_tielo', 'sg13g2_tiehi'):
                continue
            self.layout_by_sig[layout_netlist.sig(net)].append(net)
        self.synth_cells, self.synth_nets = synth
        self.layout_cells, self.layout_nets = layout
        self.places = places
        self.cells = []
        self.serial = 0
        self.memo = {}
        self.taken = defaultdict(int)
        self.layout_driver = {}
        for name, (master, connections) in self.layout_cells.items():
            for pin, net in connections.items():
                if pin in ('X', 'Y', 'Q', 'p2c', 'L_HI', 'L_LO'):
                    self.layout_driver[net] = name
        self.spares = defaultdict(list)
        for name, (master, _) in self.layout_cells.items():
            match = re.match(r'^(spare_\d+)_(.+)_(\d+)$', name)
            if match and name in places and not name.startswith(match.group(1) + '_tie') \
                    and not name.startswith(match.group(1) + '_antennanp'):
                kind = master.replace('sg13g2_', '')
                self.spares[kind].append(name)

    def new_net(self):
        self.serial += 1
        return 'eco_net_%d' % self.serial

    def copies(self, net):
        # every net of the final database with the function of this one
        return self.layout_by_sig.get(self.layout.sig(net), [net])

    def loads(self, net):
        return sum(1 for name, pin in self.layout_nets.get(net, []) if pin not in ('X', 'Y', 'Q', 'p2c'))

    def room(self, net):
        # loads that the net and its copies can still take under the kit's
        # fanout limit of 8, less those the plan has taken
        free = sum(max(0, MAX_FANOUT - self.loads(copy)) for copy in self.copies(net))
        return free - self.taken[self.layout.sig(net)]

    def reserve(self, net):
        # a function without room is read through a spare inverter from its
        # complement
        if self.room(net) > 0:
            self.taken[self.layout.sig(net)] += 1
            return ('net', net)
        for complement in self.layout_by_sig.get(MASK ^ self.layout.sig(net), []):
            key = ('inv_2', (('A', ('net', complement)),), None)
            if key in self.memo:
                return self.memo[key]
            if self.room(complement) > 0:
                self.taken[self.layout.sig(complement)] += 1
                return self.gate('inv_2', {'A': ('net', complement)})
        raise SystemExit('eco plan: %s and its complements have no room for another load' % net)

    def layout_net(self, net):
        return self.reserve_result(self.find_net(net))

    def reserve_result(self, reference):
        if reference[0] == 'net':
            return self.reserve(reference[1])
        return reference

    def find_net(self, net):
        # a function of the synthesized base, found in the final database by
        # its signature: the layout flow buffers, clones and renames nets, and
        # one name was seen on the complement of its synthesized function
        wanted = self.base.sig(net)
        found = self.layout_by_sig.get(wanted)
        if found:
            return ('net', net if net in found else found[0])
        inverted = self.layout_by_sig.get(MASK ^ wanted)
        if inverted:
            return self.gate('inv_2', {'A': self.reserve(inverted[0])})
        raise SystemExit('eco plan: the function of base net %s is not in the final database' % net)

    def gate(self, kind, inputs, output=None):
        key = (kind, tuple(sorted(inputs.items())), output)
        if output is None and key in self.memo:
            return self.memo[key]
        if kind == 'inv_2' and inputs['A'][0] == 'cell' and self.cells[inputs['A'][1]]['kind'] == 'inv_2' \
                and output is None:
            return self.cells[inputs['A'][1]]['inputs']['A']
        index = len(self.cells)
        self.cells.append({'kind': kind, 'inputs': inputs, 'output': output})
        reference = ('cell', index)
        if output is None:
            self.memo[key] = reference
        return reference

    def source(self, item):
        if 'base' in item:
            return self.layout_net(item['base'])
        if 'invert' in item:
            return self.gate('inv_2', {'A': self.source(item['invert'])})
        if 'new_cell' in item:
            return ('flop', item['new_cell'])
        if 'gate' in item:
            return self.patched_gate(item['gate'])
        raise SystemExit('eco plan: unknown source %s' % item)

    def patched_gate(self, name, output=None):
        gate = self.diff['gates'][name]
        kind = gate['kind']
        pins = {pin: self.source(value) for pin, value in gate['inputs'].items()}
        if kind in DIRECT:
            return self.gate(DIRECT[kind], pins, output)
        if kind == 'sg13g2_buf':
            return pins['A'] if output is None else self.gate('buf_2', pins, output)
        if kind == 'sg13g2_a21o':
            return self.gate('inv_2', {'A': self.gate('a21oi_1', pins)}, output)
        if kind == 'sg13g2_and2':
            return self.gate('inv_2', {'A': self.gate('nand2_1', pins)}, output)
        if kind == 'sg13g2_or2':
            return self.gate('inv_2', {'A': self.gate('nor2_1', pins)}, output)
        if kind == 'sg13g2_and3':
            return self.gate('inv_2', {'A': self.gate('nand3_1', pins)}, output)
        if kind == 'sg13g2_or3':
            return self.gate('inv_2', {'A': self.gate('nor3_1', pins)}, output)
        if kind == 'sg13g2_o21a':
            return self.gate('inv_2', {'A': self.gate('o21ai_1', pins)}, output)
        if kind == 'sg13g2_nand2b':
            return self.gate('nand2_1', {'A': self.gate('inv_2', {'A': pins['A_N']}), 'B': pins['B']}, output)
        if kind == 'sg13g2_nor2b':
            return self.gate('nor2_1', {'A': pins['A'], 'B': self.gate('inv_2', {'A': pins['B_N']})}, output)
        if kind == 'sg13g2_nand3b':
            return self.gate('nand3_1', {'A': self.gate('inv_2', {'A': pins['A_N']}), 'B': pins['B'],
                                         'C': pins['C']}, output)
        if kind == 'sg13g2_nand4':
            pair = self.gate('inv_2', {'A': self.gate('nand2_1', {'A': pins['C'], 'B': pins['D']})})
            return self.gate('nand3_1', {'A': pins['A'], 'B': pins['B'], 'C': pair}, output)
        if kind == 'sg13g2_or4':
            low = self.gate('nor2_1', {'A': pins['A'], 'B': pins['B']})
            high = self.gate('nor2_1', {'A': pins['C'], 'B': pins['D']})
            return self.gate('nand2_1', {'A': low, 'B': high}, output)
        if kind == 'sg13g2_and4':
            low = self.gate('nand2_1', {'A': pins['A'], 'B': pins['B']})
            high = self.gate('nand2_1', {'A': pins['C'], 'B': pins['D']})
            return self.gate('nor2_1', {'A': low, 'B': high}, output)
        raise SystemExit('eco plan: no spare mapping for %s' % kind)

    def combine(self, operation, old, other, output):
        if operation == 'and':
            return self.gate('inv_2', {'A': self.gate('nand2_1', {'A': old, 'B': other})}, output)
        if operation == 'and_not':
            return self.gate('nor2_1', {'A': self.gate('inv_2', {'A': old}), 'B': other}, output)
        if operation == 'or':
            return self.gate('inv_2', {'A': self.gate('nor2_1', {'A': old, 'B': other})}, output)
        if operation == 'or_not':
            return self.gate('nand2_1', {'A': self.gate('inv_2', {'A': old}), 'B': other}, output)
        raise SystemExit('eco plan: unknown combination %s' % operation)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--diff', required=True)
    parser.add_argument('--synth', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--flop-region', default='north')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    diff = json.load(open(args.diff))
    if diff['removed_cells']:
        raise SystemExit('eco plan: the patched netlist removes cells %s' % diff['removed_cells'])
    places = read_def(args.def_path)
    random.seed(1)
    outputs, functions = liberty_cells(args.liberty)
    values = {}
    base = Netlist(args.synth, outputs, functions, values)
    layout = Netlist(args.netlist, outputs, functions, values)
    plan = Plan(diff, read_netlist(args.synth), read_netlist(args.netlist), places, base, layout)

    # the new drivers, each with the old function where it is combined
    actions = []
    touched = set()
    old_nets = {}
    for driver in diff['drivers']:
        net = driver['net']
        layout = plan.find_net(net)
        if layout[0] != 'net':
            raise SystemExit('eco plan: redriven net %s has no net in the final database' % net)
        net = layout[1]
        instance, pin = driver['base_driver'].split('/')
        if instance not in plan.layout_cells or plan.layout_cells[instance][1].get(pin) != net:
            raise SystemExit('eco plan: %s no longer drives %s' % (driver['base_driver'], net))

        # a clone made by the layout flow would keep the old function for its
        # loads: the final database must compute the function, or its
        # complement, at no more gates than the synthesized base
        def sources(netlist, function):
            count = 0
            for candidate, (name, _) in netlist.driver.items():
                if re.match(r'sg13g2_(buf|inv)_\d+$', netlist.cells[name][0]):
                    continue
                if netlist.sig(candidate) in (function, MASK ^ function):
                    count += 1
            return count

        old_function = plan.layout.sig(net)
        if plan.base.sig(driver['net']) != old_function:
            raise SystemExit('eco plan: %s differs in function from the base net %s' % (net, driver['net']))
        if sources(plan.layout, old_function) > sources(plan.base, old_function):
            raise SystemExit('eco plan: the final database computes the function of %s at more gates than the base'
                             % net)

        source = driver['source']
        if 'combine' in source:
            old = plan.new_net()
            old_nets[net] = old
            actions.append(('move', instance, pin, old))
            plan.combine(source['combine'], ('net', old), plan.layout_net(source['inputs']['other']), ('net', net))
        else:
            actions.append(('open', instance, pin, net))
            output = plan.source(source)
            plan.gate('buf_2', {'A': output}, ('net', net)) if output[0] != 'cell' else None
            if output[0] == 'cell':
                plan.cells[output[1]]['output'] = ('net', net)
        touched.add(net)

    # pins reconnected to functions that exist or are built
    for item in diff['pins']:
        instance, pin = item['pin'].split('/')
        if instance not in plan.layout_cells:
            raise SystemExit('eco plan: %s is not in the final database' % instance)
        actions.append(('pin', instance, pin, plan.source(item['source'])))

    # new registers from spare flops of the named clock band
    flops = []
    for cell in diff['added_cells']:
        if cell['kind'] not in ('sg13g2_dfrbpq',):
            raise SystemExit('eco plan: no spare for register kind %s' % cell['kind'])
        flops.append((cell['name'], {pin: plan.source(value) for pin, value in cell['inputs'].items() if pin != 'CLK'}))

    # place every cell: the spare of its kind nearest to the cells it joins
    # a net that a spare reads counts at its driver, a net that it drives
    # at its loads
    def location(reference, driven=False):
        kind, value = reference
        if kind != 'net':
            return []
        points = []
        for name, pin in plan.layout_nets.get(value, []):
            if name not in places:
                continue
            is_output = pin in ('X', 'Y', 'Q', 'p2c')
            if is_output != driven:
                points.append(places[name][1:])
        return points

    assigned = {}
    used = set()

    def owner_points(name):
        owner = re.sub(r'\.[^.]*$', '', name)
        return [places[n][1:] for n in plan.layout_cells if n.startswith(owner + '.') and n in places]

    def anchor(index, depth=0):
        cell = plan.cells[index]
        points = []
        if cell['output'] and cell['output'][0] == 'net':
            points.extend(location(cell['output'], driven=True))
        for reference in cell['inputs'].values():
            if reference[0] == 'net':
                points.extend(location(reference))
            elif reference[0] == 'cell' and depth < 3:
                points.extend(anchor(reference[1], depth + 1))
            elif reference[0] == 'flop':
                points.extend(owner_points(reference[1]))
        if not points and depth < 3:
            for other, user in enumerate(plan.cells):
                if ('cell', index) in user['inputs'].values():
                    points.extend(anchor(other, depth + 1))
            for name, pins in flops:
                if ('cell', index) in pins.values():
                    points.extend(owner_points(name))
        return points

    for index, cell in enumerate(plan.cells):
        points = anchor(index)
        if not points:
            raise SystemExit('eco plan: cell %d has nothing placed around it' % index)
        x = sorted(p[0] for p in points)[len(points) // 2]
        y = sorted(p[1] for p in points)[len(points) // 2]
        choices = [name for name in plan.spares[cell['kind']] if name not in used]
        if not choices:
            raise SystemExit('eco plan: no spare %s left' % cell['kind'])
        best = min(choices, key=lambda name: (math.hypot(places[name][1] - x, places[name][2] - y), name))
        used.add(best)
        assigned[index] = best

    flop_cells = {}
    for name, pins in flops:
        points = []
        for reference in pins.values():
            if reference[0] == 'net':
                points.extend(location(reference))
        for reference in plan.cells:
            pass
        points.extend(owner_points(name))
        x = sorted(p[0] for p in points)[len(points) // 2]
        y = sorted(p[1] for p in points)[len(points) // 2]
        choices = [n for n in plan.spares['sdfrbpq_1'] if '_flop_core_' in n and n not in used]
        best = min(choices, key=lambda n: (math.hypot(places[n][1] - x, places[n][2] - y), n))
        used.add(best)
        flop_cells[name] = best

    def reference_net(reference):
        kind, value = reference
        if kind == 'net':
            return value
        if kind == 'cell':
            cell = plan.cells[value]
            if cell['output'] is None:
                cell['output'] = ('net', plan.new_net())
            return cell['output'][1]
        if kind == 'flop':
            return plan.layout_cells[flop_cells[value]][1]['Q']
        raise SystemExit('eco plan: bad reference %s' % (reference,))

    # a pin joins the buffered copy of its net that passes nearest
    def copies(net, depth=0):
        found = [net]
        for name, pin in plan.layout_nets.get(net, []):
            master, connections = plan.layout_cells[name]
            if depth < 8 and pin == 'A' and re.match(r'sg13g2_buf_\d+$', master) and 'X' in connections:
                found.extend(copies(connections['X'], depth + 1))
        return found

    # that has room for one more load under the kit's fanout limit of 8
    added_loads = defaultdict(int)

    def load_count(net):
        return plan.loads(net) + added_loads[net]

    def nearest_copy(net, spare):
        if net.startswith('eco_net_') or net not in plan.layout_nets:
            return net
        x, y = places[spare][1:]
        best = None
        best_distance = 1e30
        for copy in plan.copies(net):
            if load_count(copy) >= MAX_FANOUT:
                continue
            for name, _ in plan.layout_nets.get(copy, []):
                if name in places:
                    distance = math.hypot(places[name][1] - x, places[name][2] - y)
                    if distance < best_distance:
                        best, best_distance = copy, distance
        if best is None:
            raise SystemExit('eco plan: every copy of %s has %d loads already' % (net, MAX_FANOUT))
        added_loads[best] += 1
        return best

    lines = []
    for action in actions:
        if action[0] == 'move':
            lines.append('eco_connect %s %s %s' % (action[1], action[2], action[3]))
        elif action[0] == 'open':
            lines.append('eco_disconnect %s %s' % (action[1], action[2]))
    for index, cell in enumerate(plan.cells):
        spare = assigned[index]
        output_pin = SPARE_OUTPUT[cell['kind']]
        for pin, reference in sorted(cell['inputs'].items()):
            lines.append('eco_connect %s %s %s' % (spare, pin, nearest_copy(reference_net(reference), spare)))
        lines.append('eco_connect %s %s %s' % (spare, output_pin, reference_net(('cell', index))))
    for name, pins in flops:
        spare = flop_cells[name]
        lines.append('eco_connect %s Q %s' % (spare, reference_net(('flop', name))))
        for pin, reference in sorted(pins.items()):
            lines.append('eco_connect %s %s %s' % (spare, pin, nearest_copy(reference_net(reference), spare)))
    for action in actions:
        if action[0] == 'pin':
            lines.append('eco_connect %s %s %s' % (action[1], action[2],
                                                   nearest_copy(reference_net(action[3]), action[1])))

    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    groups = defaultdict(list)
    for index, spare in sorted(assigned.items()):
        groups[spare.split('_')[1]].append(spare)
    for spare in flop_cells.values():
        groups[spare.split('_')[1]].append(spare)
    with open(args.report, 'w') as handle:
        for group, members in sorted(groups.items()):
            handle.write('group %s: %s\n' % (group, ' '.join(sorted(members))))
        for name, spare in sorted(flop_cells.items()):
            handle.write('register %s: %s\n' % (name, spare))
    print('eco plan: %d spare gates and %d spare flops in %d groups, %d nets redriven, %d pins reconnected'
          % (len(assigned), len(flop_cells), len(groups), len(diff['drivers']), len(diff['pins'])))
    return 0


if __name__ == '__main__':
    sys.exit(main())

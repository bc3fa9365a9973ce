#!/usr/bin/env python3
"""Compares the routed netlist of the change with the patched RTL's
synthesized netlist by simulation signatures, at every input pin of the
registers, memories, pads, clock gates and metal option buffers that both
have. It runs in
seconds after the layout stage, ahead of the equivalence proof, which it
does not replace."""
import argparse
import random
import re
import sys

from netlist_diff import Netlist, liberty_cells

# scan pins exist only in the routed netlist
SKIPPED = {'SCD', 'SCE'}

# a metal option's strap reaches a register only through the read of one
# address, which random signatures seldom select, so its buffer is compared too
METAL_OPTION = re.compile(r'\.u_metal_\d+\.u_buffer$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--synth', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--spares', help='the plan report, which names the spare flop of each new register')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)
    sys.setrecursionlimit(100000)

    outputs, functions = liberty_cells(args.liberty)
    values = {}
    synth = Netlist(args.synth, outputs, functions, values)
    routed = Netlist(args.routed, outputs, functions, values)

    # a new register is a spare flop of the routed netlist
    if args.spares:
        for line in open(args.spares):
            if line.startswith('register '):
                name, spare = line[len('register '):].strip().split(': ')
                routed.cells[name] = routed.cells.pop(spare)
                for net, (cell, pin) in list(routed.driver.items()):
                    if cell == spare:
                        routed.driver[net] = (name, pin)
                for net, loads in routed.loads.items():
                    routed.loads[net] = [(name if cell == spare else cell, pin) for cell, pin in loads]

    # scan enable and test mode held low, as in the equivalence proof
    for port in ('scan_en', 'test_mode'):
        values['port:' + port] = 0
        values['cell:u_pad_%s/p2c' % port] = 0

    cells = sorted(n for n in synth.cells if synth.is_boundary(n) or METAL_OPTION.search(n))
    missing = [n for n in cells if n not in routed.cells]
    compared = 0
    differ = []
    for name in cells:
        if name in missing:
            continue
        routed_pins = dict(routed.inputs(name))
        for pin, net in synth.inputs(name):
            if pin in SKIPPED or pin not in routed_pins:
                continue
            compared += 1
            if synth.sig(net) != routed.sig(routed_pins[pin]):
                differ.append('%s/%s' % (name, pin))
    for port, kind in sorted(synth.ports.items()):
        if kind == 'output' and port in routed.ports:
            compared += 1
            if synth.sig(port) != routed.sig(port):
                differ.append(port)

    for item in differ[:20]:
        print('routed compare: differs %s' % item)
    verdict = 'FAIL' if differ or missing else 'PASS'
    print('routed compare: %s, %d pins compared, %d differ, %d cells missing from the routed netlist'
          % (verdict, compared, len(differ), len(missing)))
    return 1 if verdict == 'FAIL' else 0


if __name__ == '__main__':
    sys.exit(main())

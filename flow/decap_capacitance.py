#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile


def cell_netlist(cdl, names):
    """the cells' subcircuits, with the kit's MOS devices called as the subcircuits that its models are"""
    text = open(cdl).read()
    out = []
    for name in names:
        match = re.search(r"^\.SUBCKT %s .*?^\.ENDS" % name, text, re.M | re.S | re.I)
        if not match:
            sys.exit("decap: no subcircuit %s in %s" % (name, cdl))
        for line in match.group(0).splitlines():
            if re.match(r"^M\w+ ", line):
                line = "X" + re.sub(r"\s+ng=\d+", "", line)
            out.append(line)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="small-signal capacitance of decap cells at the supply voltage")
    parser.add_argument("--cdl", required=True)
    parser.add_argument("--corner", default="mos_tt")
    parser.add_argument("--voltage", type=float, default=1.2)
    parser.add_argument("cells", nargs="+")
    args = parser.parse_args()

    pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    frequency = 1e6
    with tempfile.TemporaryDirectory() as work:
        open(os.path.join(work, "cells.sp"), "w").write(cell_netlist(args.cdl, args.cells))
        open(os.path.join(work, ".spiceinit"), "w").write(open(os.path.join(pdk, "libs.tech/ngspice/.spiceinit")).read())
        deck = ["decap capacitance", ".lib cornerMOSlv.lib %s" % args.corner, ".include cells.sp"]
        for index, name in enumerate(args.cells):
            deck.append("x%d supply%d 0 %s" % (index, index, name))
            deck.append("v%d supply%d 0 dc %g ac 1" % (index, index, args.voltage))
        deck += [".control", "ac lin 1 %g %g" % (frequency, frequency)]
        for index in range(len(args.cells)):
            deck.append("print imag(-i(v%d))" % index)
        deck += [".endc", ".end"]
        open(os.path.join(work, "deck.sp"), "w").write("\n".join(deck) + "\n")
        environment = dict(os.environ, PDK="ihp-sg13g2")
        result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=work, env=environment,
                                capture_output=True, text=True, timeout=300)
    values = re.findall(r"^imag\(-i\(v(\d+)\)\) = (\S+)", result.stdout, re.M)
    if result.returncode != 0 or len(values) != len(args.cells):
        sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit("decap: ngspice gave %d of %d values" % (len(values), len(args.cells)))
    for index, value in values:
        farads = float(value) / (2 * math.pi * frequency)
        print("decap: %s %.1f fF at %.2f V, %s" % (args.cells[int(index)], farads * 1e15, args.voltage, args.corner))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, help="chain list written by the stitcher")
parser.add_argument("--netlist", required=True)
parser.add_argument("--count", type=int, default=8, help="number of chains")
parser.add_argument("--plusargs", required=True, help="file to write the bench's +latencyK arguments to")
args = parser.parse_args()


def plain(name):
    return name.replace("\\", "")


def fail(text):
    print(f"scan: FAIL, {text}")
    sys.exit(1)


# chain list
chains = {}
chain = None
with open(args.chains) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chain = int(words[1])
            chains[chain] = {"declared": int(words[words.index("length") + 1]), "elements": []}
        elif words[0] == "lockup":
            chains[chain]["elements"].append((plain(words[1]), "latch"))
        elif len(words) == 3 and words[2] in ("rising", "falling"):
            chains[chain]["elements"].append((plain(words[0]), words[2]))
        else:
            fail(f"{args.chains}: line not understood: {line.strip()}")

if sorted(chains) != list(range(args.count)):
    fail(f"chains {sorted(chains)} listed, {args.count} expected")

# scan flops and lockup latches of the netlist
cells = {}
instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(")
with open(args.netlist) as stream:
    for line in stream:
        match = instance.match(line)
        if match:
            cells[plain(match.group(2))] = match.group(1)
scan_flops = {name for name, cell in cells.items() if cell.startswith("sg13g2_sdf")}

listed = set()
for number, entry in sorted(chains.items()):
    flops = [name for name, kind in entry["elements"] if kind != "latch"]
    if len(flops) != entry["declared"]:
        fail(f"chain {number} lists {len(flops)} flops under a header of {entry['declared']}")
    for name, kind in entry["elements"]:
        if name not in cells:
            fail(f"chain {number}: {name} is not in {args.netlist}")
        if kind != "latch" and name not in scan_flops:
            fail(f"chain {number}: {name} is a {cells[name]}, not a scan flop")
        if name in listed:
            fail(f"chain {number}: {name} is listed twice")
        listed.add(name)
missing = scan_flops - listed
if missing:
    fail(f"{len(missing)} scan flops are on no chain, {sorted(missing)[0]} first")

# Shift length in cycles, in half-cycle steps: the scan input changes just after
# a rising edge, each flop captures at the next edge of its own kind and a lockup
# latch opens at the next falling edge. A falling-edge flop behind a rising one
# therefore takes no cycle of its own.
latencies = []
for number, entry in sorted(chains.items()):
    time = 0.1
    for name, kind in entry["elements"]:
        if kind == "rising":
            time = math.floor(time) + 1
        else:
            time = math.floor(time + 0.5) + 0.5
    latencies.append(math.floor(time))
    flops = entry["declared"]
    latches = sum(1 for _, kind in entry["elements"] if kind == "latch")
    print(f"scan: chain {number} {flops} flops, {latches} lockup latches, {latencies[-1]} shift cycles")

with open(args.plusargs, "w") as stream:
    for number, latency in enumerate(latencies):
        stream.write(f"+latency{number}={latency}\n")
print(f"scan: {len(scan_flops)} scan flops of the netlist, each on one chain")

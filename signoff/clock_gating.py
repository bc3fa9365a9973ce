#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="synthesized netlist")
parser.add_argument("--spec", required=True, help="specification holding the table of registers without a clock gate")
parser.add_argument("--table", default="Registers without a clock gate", help="title of that table")
parser.add_argument("--report", required=True)
args = parser.parse_args()

CLASSES = ("every cycle", "most cycles", "synchronizer", "narrow", "other")
FLOP = re.compile(r"sg13g2_s?df\w*")
GATE = re.compile(r"sg13g2_s?lgcp\w*")
PASSING = {"X": "A", "Y": "A"}


def fail(text):
    print(f"clock gating: FAIL, {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


# instances with their pins
instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
try:
    text = open(args.netlist).read()
except OSError as error:
    fail(f"cannot read {args.netlist}: {error}")
cells = {}
for match in instance.finditer(text):
    pins = {name: plain(net) for name, net in pin.findall(match.group(3))}
    cells[plain(match.group(2))] = (match.group(1), pins)
if not cells:
    fail(f"no cell instances read from {args.netlist}")

# driver of each net: a clock gate's output, or a buffer or inverter passing on its input
drivers = {}
for name, (cell, pins) in cells.items():
    if GATE.fullmatch(cell):
        drivers[pins.get("GCLK")] = ("gate", name)
    elif re.fullmatch(r"sg13g2_(buf|inv|clkbuf|clkinv)_\w+", cell):
        out = "X" if "X" in pins else "Y"
        drivers[pins.get(out)] = ("pass", pins.get(PASSING[out]))


def gate_of(net):
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        kind, value = drivers[net]
        if kind == "gate":
            return value
        net = value
    return None


def bank_of(name):
    name = re.sub(r"\$_\w+$", "", name)
    while re.search(r"\[\d+\]$", name):
        name = re.sub(r"\[\d+\]$", "", name)
    return name


def unit_of(bank):
    parts = bank.split(".")
    return ".".join(parts[:3] if len(parts) > 3 else parts[:-1])


flops = {name: pins for name, (cell, pins) in cells.items() if FLOP.fullmatch(cell)}
if not flops:
    fail(f"no flops in {args.netlist}")
gates = {name for name, (cell, pins) in cells.items() if GATE.fullmatch(cell)}
banks = collections.defaultdict(lambda: [0, 0])
units = collections.defaultdict(lambda: [0, 0])
for name, pins in flops.items():
    if "CLK" not in pins:
        fail(f"flop {name} has no clock pin")
    gated = gate_of(pins["CLK"]) is not None
    bank = bank_of(name)
    banks[bank][gated] += 1
    units[unit_of(bank)][gated] += 1

# the specification's table: bank pattern, flops, class, reason
try:
    spec = open(args.spec).read().split("\n")
except OSError as error:
    fail(f"cannot read {args.spec}: {error}")
starts = [index for index, line in enumerate(spec) if line.strip() == f".. list-table:: {args.table}"]
if len(starts) != 1:
    fail(f"{args.spec} holds {len(starts)} tables titled '{args.table}', one expected")
rows = []
row = None
for line in spec[starts[0] + 1:]:
    if line.strip() == "" or line.lstrip().startswith(":"):
        continue
    if not line.startswith("   "):
        break
    cell = re.match(r"^   (\*| ) - (.*)$", line)
    if cell is None:
        if row is not None and line.startswith("       "):
            row[-1] += " " + line.strip()
            continue
        fail(f"{args.spec}: table line not understood: {line.strip()}")
    if cell.group(1) == "*":
        row = [cell.group(2).strip()]
        rows.append(row)
    else:
        row.append(cell.group(2).strip())
if not rows or [cell.lower() for cell in rows[0]] != ["bank", "flops", "class", "reason"]:
    fail(f"{args.spec}: table '{args.table}' needs the columns Bank, Flops, Class and Reason")
listed = []
for row in rows[1:]:
    if len(row) != 4:
        fail(f"{args.spec}: row with {len(row)} cells in '{args.table}': {row}")
    pattern = re.fullmatch(r"``([^`]+)``", row[0])
    if pattern is None or not row[1].replace(",", "").isdigit() or row[2] not in CLASSES or not row[3]:
        fail(f"{args.spec}: row not understood in '{args.table}': {row}")
    listed.append((pattern.group(1), int(row[1].replace(",", "")), row[2], row[3]))

# each ungated bank must match exactly one row, and each row's flops must add up
ungated = {bank: counts[0] for bank, counts in banks.items() if counts[0]}
matched = collections.defaultdict(list)
unlisted = []
for bank, count in sorted(ungated.items()):
    hits = [index for index, entry in enumerate(listed) if fnmatch.fnmatchcase(bank, entry[0])]
    if len(hits) != 1:
        unlisted.append((bank, count, len(hits)))
    for index in hits:
        matched[index].append(bank)

problems = []
for bank, count, hits in unlisted:
    problems.append(f"{bank}: {count} flops without a gate, " + ("not listed" if hits == 0 else f"matched by {hits} rows"))
for index, (pattern, count, kind, reason) in enumerate(listed):
    found = sum(ungated[bank] for bank in matched[index])
    if found != count:
        problems.append(f"row {pattern}: {count} flops listed, {found} found without a gate")

total = len(flops)
gated = sum(counts[1] for counts in banks.values())
with open(args.report, "w") as report:
    report.write(f"clock gating of {args.netlist}\n")
    report.write(f"{total} flops, {gated} behind {len(gates)} clock gates ({100.0 * gated / total:.1f}%), "
                 f"{total - gated} without\n\n")
    report.write(f"{'unit':<40} {'flops':>7} {'gated':>7} {'without':>7}\n")
    for unit, (without, behind) in sorted(units.items()):
        report.write(f"{unit:<40} {without + behind:>7} {behind:>7} {without:>7}\n")
    report.write(f"\nbanks without a gate\n{'flops':>7}  {'class':<13} bank\n")
    for bank, count in sorted(ungated.items(), key=lambda item: (-item[1], item[0])):
        hits = [entry for entry in listed if fnmatch.fnmatchcase(bank, entry[0])]
        kind = hits[0][2] if len(hits) == 1 else "NOT LISTED"
        report.write(f"{count:>7}  {kind:<13} {bank}\n")
    for line in problems:
        report.write(f"FAIL {line}\n")

print(f"clock gating: {total} flops, {gated} behind {len(gates)} gates ({100.0 * gated / total:.1f}%), "
      f"{total - gated} without, in {len(ungated)} banks; {len(listed)} rows listed (report {args.report})")
if problems:
    for line in problems[:10]:
        print(f"clock gating: {line}")
    fail(f"{len(problems)} problems against the table '{args.table}' of {args.spec}")
print("clock gating: PASS")

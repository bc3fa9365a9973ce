#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import statistics
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, type=Path, help="sign-off run folder")
parser.add_argument("--def", dest="def_file", required=True, type=Path, help="layout DEF")
parser.add_argument("--lef", nargs="+", required=True, type=Path, help="LEFs with the cells' and macros' sizes")
parser.add_argument("--settings", required=True, type=Path, help="flow settings with decap_cells")
parser.add_argument("--tiles", type=int, default=8, help="tiles along each side of the core")
parser.add_argument("--budget", type=float, default=5.0, help="droop allowed in any tile, in %% of VDD")
parser.add_argument("--group", type=int, default=16, help="instances taken to switch together")
parser.add_argument("--enable-pin", default="A_MEN", help="a macro's access enable pin")
parser.add_argument("--periphery", type=float, default=20.0, help="depth in um before a macro's pin edge that carries its charge")
parser.add_argument("--charge-scale", type=float, default=1.0, help="factor on the switched charge")
parser.add_argument("--no-decap", action="store_true", help="leave the decap cells out")
parser.add_argument("--fill-prefix", default="sg13g2_fill_", help="name prefix of the fill cells, whose sites decap could take")
parser.add_argument("--report", required=True, type=Path)
args = parser.parse_args()


def fail(text):
    sys.exit(f"droop: FAIL, {text}")


# supply, clock period and window of the workload
ir_script = args.signoff / "ir" / "VDD.tcl"
match = re.search(r'^set ::so::volts "([0-9.]+)"', ir_script.read_text()[:4000], re.M) if ir_script.exists() else None
if not match:
    fail(f"no supply voltage in {ir_script}")
vdd = float(match.group(1))

clocks_log = args.signoff / "power" / "clocks.log"
periods = {}
for line in clocks_log.read_text().splitlines():
    words = line.split()
    if words[:1] == ["CLOCK"] and len(words) >= 3:
        periods[words[1]] = float(words[2])
if "core_clk" not in periods:
    fail(f"no core_clk period in {clocks_log}")
period = periods["core_clk"]

figures = json.loads((args.signoff / "report.json").read_text()).get("figures", {})
if "bench_burst_start_ns" not in figures or "bench_burst_end_ns" not in figures:
    fail("the sign-off report names no flash-burst window")
window_ns = figures["bench_burst_end_ns"] - figures["bench_burst_start_ns"]
cycles = window_ns * 1e-9 / period
tail = statistics.NormalDist().inv_cdf(1.0 - 1.0 / cycles)

# decap capacitance in fF per cell
decap_match = re.search(r"^set decap_cells \{([^}]*)\}", args.settings.read_text(), re.M)
if not decap_match:
    fail(f"no decap_cells in {args.settings}")
decap_words = decap_match.group(1).split()
decap_farads = {name: float(value) * 1e-15 for name, value in zip(decap_words[::2], decap_words[1::2])}

# sizes of cells and macros
# sizes of cells and macros, and the edge that holds a macro's pins
sizes = {}
sites = {}
blocks = set()
pin_heights = collections.defaultdict(list)
for lef in args.lef:
    macro = site = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) == 2:
            macro, site = words[1], None
        elif words[:1] == ["SITE"] and len(words) == 2 and macro is None:
            site = words[1]
        elif words[:1] == ["SIZE"] and (macro or site):
            if macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            else:
                sites[site] = float(words[3])
        elif macro and words[:2] == ["CLASS", "BLOCK"]:
            blocks.add(macro)
        elif macro in blocks and words[:1] == ["RECT"] and len(words) >= 5:
            pin_heights[macro].append((float(words[2]) + float(words[4])) / 2)
pins_low = {macro: statistics.mean(pin_heights[macro]) < sizes[macro][1] / 2 for macro in blocks if pin_heights[macro]}

# pin directions from the sign-off's own Liberty files
power_script = (args.signoff / "power" / "power.tcl").read_text()
libraries = re.findall(r'"([^"]+\.lib)"', re.search(r"^set ::so::libs \[list (.*)\]$", power_script, re.M).group(1))
outputs = collections.defaultdict(list)
clocked = set()
for library in libraries:
    cell = pin = None
    for line in open(library):
        found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if found:
            cell, pin = found.group(1), None
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        if cell and pin and re.match(r"\s*direction\s*:\s*\"?output\"?\s*;", line):
            outputs[cell].append(pin)
        if cell and pin and re.match(r"\s*clock\s*:\s*\"?true\"?\s*;", line):
            clocked.add(cell)

# toggle density and share of time high of every pin in the workload's window
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
with open(args.signoff / "activity" / "activity.tcl") as stream:
    for line in stream:
        found = pattern.match(line)
        if found:
            name = found.group(1).replace("\\", "")
            activity[name] = (float(found.group(2)), float(found.group(3)))
if not activity:
    fail("the sign-off run holds no pin activity")

# power of each instance at the typical corner over the window
power = {}
with open(args.signoff / "power" / "instances.tsv") as stream:
    header = stream.readline().rstrip("\n").split("\t")
    for line in stream:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]))
if not power:
    fail("the sign-off run holds no instance power")

# placed instances and the core's rows
placed = []
rows = []
site_height = None
with open(args.def_file) as stream:
    section = None
    statement = ""
    for line in stream:
        if line.startswith("ROW "):
            words = line.split()
            rows.append((words[2], float(words[3]), float(words[4]), int(words[7]) * float(words[11])))
            continue
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
            continue
        if line.startswith("COMPONENTS "):
            section = "components"
            continue
        if line.startswith("END COMPONENTS"):
            break
        if section != "components":
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        statement = ""
        if found:
            name, master, x, y, orient = found.groups()
            placed.append((name.replace("\\", ""), master, float(x) / dbu, float(y) / dbu, orient))
if not rows or not placed:
    fail(f"no rows or no placed instances in {args.def_file}")
if any(site not in sites for site, *_ in rows):
    fail("no size for the rows' site in the LEFs")
core = (min(x for _, x, _, _ in rows) / dbu, min(y for _, _, y, _ in rows) / dbu,
        max(x + width for _, x, _, width in rows) / dbu, max(y / dbu + sites[site] for site, _, y, _ in rows))
tile_width = (core[2] - core[0]) / args.tiles
tile_height = (core[3] - core[1]) / args.tiles


def shares(x, y, width, height):
    """tiles under a box, with the share of its area in each"""
    result = []
    for i in range(max(0, int((x - core[0]) // tile_width)), min(args.tiles, int((x + width - core[0]) // tile_width) + 1)):
        for j in range(max(0, int((y - core[1]) // tile_height)), min(args.tiles, int((y + height - core[1]) // tile_height) + 1)):
            overlap_x = min(x + width, core[0] + (i + 1) * tile_width) - max(x, core[0] + i * tile_width)
            overlap_y = min(y + height, core[1] + (j + 1) * tile_height) - max(y, core[1] + j * tile_height)
            if overlap_x > 0 and overlap_y > 0:
                result.append(((i, j), overlap_x * overlap_y / (width * height)))
    return result


# switched load of each toggling instance, from its switching power: P = C V^2 D / 2
loads = {}
by_master = collections.defaultdict(list)
for name, (master, internal, switching) in power.items():
    density = sum(activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for pin in outputs.get(master, ()))
    if density > 0 and switching > 0:
        loads[name] = 2.0 * switching / (vdd * vdd * density)
        by_master[master].append(loads[name])
typical_load = {master: statistics.median(values) for master, values in by_master.items()}
fallback_load = statistics.median(loads.values())

# per tile: mean charge of a cycle, its variance, decap and the quiet nodes held high
mean = collections.Counter()
variance = collections.Counter()
decap = collections.Counter()
quiet = collections.Counter()
cells = collections.Counter()
decap_count = collections.Counter()
outside_watts = 0.0
missing = []
macros = []
cell_area = 0.0
cell_quiet = 0.0
fill_area = 0.0
for name, master, x, y, orient in placed:
    inside = core[0] <= x < core[2] and core[1] <= y < core[3]
    if master not in sizes:
        if inside:
            missing.append(master)
        elif name in power:
            outside_watts += power[name][1] + power[name][2]
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    parts = shares(x, y, width, height)
    if master.startswith(args.fill_prefix) and inside:
        fill_area += width * height

    # A macro's column periphery along its pin edge draws the access current, and the
    # nearest capacitance on the grid is in the rows before that edge.
    if master in pins_low:
        low = pins_low[master] != (orient in ("S", "FS", "FN"))
        parts = shares(x, y - args.periphery if low else y + height, width, args.periphery)
    if master in decap_farads:
        if not args.no_decap:
            for tile, share in parts:
                decap[tile] += decap_farads[master] * share
                decap_count[tile] += share
        continue
    if name not in power:
        continue
    _, internal, switching = power[name]
    charge = (internal + switching) * period / vdd * args.charge_scale
    if not parts:
        outside_watts += internal + switching
        continue

    # chance that the instance switches in a given cycle: a macro when its enable is
    # high, a cell when an output toggles; one that toggles every cycle or has no
    # output activity is taken to draw its mean charge in every cycle
    pins = outputs.get(master, ())
    states = [activity.get(f"{name}.{pin}", (0.0, 0.0)) for pin in pins]
    enable = activity.get(f"{name}.{args.enable_pin}")
    if enable is not None:
        chance = enable[1]
    else:
        chance = min(1.0, sum(density for density, _ in states) * period)
    # a register's clock pin draws its internal charge in every cycle
    random = (switching * period / vdd * args.charge_scale) if master in clocked else charge
    spread = random * random * (1.0 - chance) / chance if 0.0 < chance < 1.0 else 0.0

    load = loads.get(name, typical_load.get(master, fallback_load)) if pins else 0.0
    high = sum(duty for _, duty in states) / len(states) if states else 0.0
    held = load * (1.0 - min(1.0, chance)) * high
    if master in pins_low:
        macros.append((parts, width * height))
    else:
        cell_area += width * height
        cell_quiet += held
    for tile, share in parts:
        mean[tile] += charge * share
        variance[tile] += spread * share
        quiet[tile] += held * share
        cells[tile] += share
if missing:
    fail(f"no size for {len(set(missing))} masters, {sorted(set(missing))[:5]}")

# The macros' views give no supply capacitance, so a macro is given the quiet-node
# capacitance per area of the standard cells, where its charge is drawn.
per_area = cell_quiet / cell_area if cell_area else 0.0
for parts, area in macros:
    for tile, share in parts:
        quiet[tile] += per_area * area * share

# busiest cycle: the mean plus the tail of a window's cycles, with instances
# switching in groups that move together
tiles = [(i, j) for j in range(args.tiles) for i in range(args.tiles)]
results = []
for tile in tiles:
    busiest = mean[tile] + tail * math.sqrt(args.group * variance[tile])
    capacitance = decap[tile] + quiet[tile]
    droop = busiest / capacitance / vdd * 100.0 if capacitance > 0 else (math.inf if busiest > 0 else 0.0)
    results.append((droop, tile, busiest, mean[tile], decap[tile], quiet[tile], int(round(decap_count[tile])), int(round(cells[tile]))))

total_mean = sum(mean.values())
total_busiest = sum(result[2] for result in results)
total_capacitance = sum(decap.values()) + sum(quiet.values())

# The whole core as one tile, as if the grid shared every tile's charge: no
# spread of decap over the tiles does better. Then every fill site taken by
# decap of the densest kind, and what the budget would need.
core_busiest = total_mean + tail * math.sqrt(args.group * sum(variance.values()))
core_droop = core_busiest / total_capacitance / vdd * 100.0 if total_capacitance > 0 else math.inf
densest = max((decap_farads[name] / (sizes[name][0] * sizes[name][1]) for name in decap_farads if name in sizes), default=0.0)
full_capacitance = total_capacitance + fill_area * densest
full_droop = core_busiest / full_capacitance / vdd * 100.0 if full_capacitance > 0 else math.inf
row_area = sum(width / dbu * sites[site] for site, _, _, width in rows)
rows_droop = core_busiest / (row_area * densest) / vdd * 100.0 if densest > 0 else math.inf
needed = core_busiest / (args.budget / 100.0 * vdd)
pad_share = max(0.0, 1.0 - total_capacitance / needed) * 100.0
lines = [
    f"written by signoff/droop.py from {args.signoff} and {args.def_file}",
    f"supply {vdd:g} V, core_clk {period * 1e9:.3f} ns, window {window_ns / 1e3:.1f} us = {cycles:.0f} cycles, tail {tail:.2f} sigma, groups of {args.group}",
    f"core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}) in {args.tiles} x {args.tiles} tiles of {tile_width:.1f} x {tile_height:.1f} um",
    f"charge scale {args.charge_scale:g}, decap {'left out' if args.no_decap else 'counted'}, power outside the core {outside_watts * 1e3:.2f} mW left out",
    f"chip: mean {total_mean * 1e9:.3f} nC a cycle, busiest tiles together {total_busiest * 1e9:.3f} nC, "
    f"decap {sum(decap.values()) * 1e9:.3f} nF, quiet nodes {sum(quiet.values()) * 1e9:.3f} nF "
    f"({per_area * 1e15:.3f} fF/um2 of cell area, given to the macros too)",
    f"{'tile':<7} {'x0 um':>8} {'y0 um':>8} {'cells':>7} {'decap':>6} {'mean pC':>8} {'peak pC':>8} {'decap pF':>9} {'quiet pF':>9} {'droop %':>8}",
]
for droop, (i, j), busiest, average, decap_farads_tile, quiet_farads, decaps, count in results:
    lines.append(f"{i},{j:<5} {core[0] + i * tile_width:>8.1f} {core[1] + j * tile_height:>8.1f} {count:>7} {decaps:>6} "
                 f"{average * 1e12:>8.2f} {busiest * 1e12:>8.2f} {decap_farads_tile * 1e12:>9.1f} {quiet_farads * 1e12:>9.1f} {droop:>8.2f}")
lines.append(f"whole core as one tile: busiest cycle {core_busiest * 1e9:.3f} nC against {total_capacitance * 1e9:.3f} nF, "
             f"droop {core_droop:.2f}% of VDD")
lines.append(f"every fill site decap ({fill_area / 1e6:.3f} mm2 at {densest * 1e15:.2f} fF/um2): "
             f"{full_capacitance * 1e9:.3f} nF, droop {full_droop:.2f}% of VDD")
lines.append(f"every row site decap and no logic ({row_area / 1e6:.3f} mm2): {row_area * densest * 1e9:.3f} nF, "
             f"droop {rows_droop:.2f}% of VDD")
lines.append(f"the budget needs {needed * 1e9:.3f} nF on the chip, or the pads to deliver {pad_share:.0f}% "
             f"of the busiest cycle's charge within the cycle")
ranked = sorted(results, reverse=True)
lines.append("worst ten: " + ", ".join(f"{i},{j} {droop:.2f}%" for droop, (i, j), *_ in ranked[:10]))
over = [result for result in results if result[0] > args.budget]
worst = ranked[0]
if over:
    verdict = f"droop: FAIL, {len(over)} tiles over {args.budget:g}% of VDD, worst {worst[0]:.2f}% in tile {worst[1][0]},{worst[1][1]}"
else:
    verdict = f"droop: pass, worst {worst[0]:.2f}% of VDD in tile {worst[1][0]},{worst[1][1]} against {args.budget:g}%"
lines.append(verdict)
args.report.parent.mkdir(parents=True, exist_ok=True)
args.report.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if over else 0)

#!/usr/bin/env python3
"""Flash-burst power of the sign-off run by unit and kind, and the SRAMs' power
from the access states that the workload run counted at their pins."""

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

import gate_netlist
import liberty

SRAM_PINS = ("MEN", "WEN", "REN")
CORE_CLOCK = "core_clk"

# kinds in the order in which they are tried
PHYSICAL_KINDS = (
    ("decap", re.compile(r"sg13g2_decap_")),
    ("fill", re.compile(r"sg13g2_fill_")),
    ("antenna", re.compile(r"sg13g2_antenna")),
    ("tie", re.compile(r"sg13g2_tie")),
    ("pads", re.compile(r"sg13g2_IOPad")),
    ("pad ring", re.compile(r"sg13g2_(Corner|Filler)|bondpad_")),
)
KINDS = ("ungated registers", "gated registers", "clock tree", "clock gates", "latches", "other logic",
         "SRAMs", "spare cells", "pads", "pad ring", "decap", "fill", "antenna", "tie")
# instances that no RTL unit owns
PAD_RING_KINDS = ("pads", "pad ring")
UNOWNED_KINDS = ("decap", "fill", "antenna")
NO_RTL_UNITS = ("pads and pad ring", "no unit (decap, fill, antenna)", "spare cells")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_table(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: header {header} is not the power table's")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed number in {line.strip()[:100]}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: a value is not finite")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                fail(f"{path}:{number}: total {values[3]} is not the sum of its parts")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_def_components(path):
    components = {}
    expected = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                expected = int(line.split()[1])
                break
        if expected is None:
            fail(f"{path}: no COMPONENTS section")
        statement = ""
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                fail(f"{path}: unparsed component {' '.join(words)[:100]}")
            components[words[1].replace("\\", "")] = words[2]
        else:
            fail(f"{path}: COMPONENTS has no end")
    if len(components) != expected:
        fail(f"{path}: {len(components)} components where the section declares {expected}")
    return components


def read_counts(path):
    counts = {"clocks": {}, "banks": {}, "gates": {}, "srams": collections.defaultdict(dict), "unknown": {}}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        fail(f"{path}: no end line, so the run did not finish its counts")
    for number, line in enumerate(lines[:-1], start=1):
        fields = line.split("\t")
        try:
            if fields[0] == "window" and len(fields) == 3:
                counts["window"] = (float(fields[1]), float(fields[2]))
            elif fields[0] == "clock" and len(fields) == 4:
                counts["clocks"][(fields[1], fields[2])] = int(fields[3])
            elif fields[0] == "bank" and len(fields) == 8:
                counts["banks"][fields[1]] = {"flops": int(fields[2]), "root": (fields[3], fields[4]),
                                              "gate": None if fields[5] == "-" else fields[5],
                                              "changes": int(fields[6]), "edges": int(fields[7])}
            elif fields[0] == "gate" and len(fields) == 5:
                counts["gates"][fields[1]] = {"root": fields[2], "enabled": int(fields[3]), "edges": int(fields[4])}
            elif fields[0] == "sram" and len(fields) == 12:
                counts["srams"][fields[1]][(fields[2], fields[3])] = [int(field) for field in fields[4:]]
            elif fields[0] == "unknown" and len(fields) == 3:
                counts["unknown"][fields[1]] = int(fields[2])
            else:
                fail(f"{path}:{number}: unparsed line {line[:100]}")
        except ValueError:
            fail(f"{path}:{number}: unparsed number in {line[:100]}")
    if "window" not in counts:
        fail(f"{path}: no window line")
    start, end = counts["window"]
    if start < 0 or end <= start:
        fail(f"{path}: the testbench gave no flash-burst window ({start} to {end} ns)")
    return counts


def read_activity(path, wanted):
    """Toggle rate (per second) and duty of the pins in wanted, from the sign-off's annotation."""
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            # the file ends with the Tcl that applies the values
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}: unparsed line {line.strip()[:100]}")
            name = match.group(1).replace("\\", "")
            if name in wanted:
                found[name] = (float(match.group(2)), float(match.group(3)))
    missing = sorted(wanted - set(found))
    if missing:
        fail(f"{path}: no activity for {missing[0]} and {len(missing) - 1} more pins")
    return found


def energy_unit_pj(library):
    load = library.get("capacitive_load_unit")
    volts = library.get("voltage_unit")
    if load is None or volts != "1V":
        fail(f"library {library.name()}: capacitive_load_unit {load}, voltage_unit {volts}")
    scale = {"pf": 1.0, "ff": 1e-3}.get(load[1].lower())
    if scale is None:
        fail(f"library {library.name()}: capacitive_load_unit {load}")
    return float(load[0]) * scale


def clock_pin_energies(cell, pin_name, prefix, unit_pj):
    """Rise and fall energy (pJ) of a clock pin in each {MEN, WEN, REN} state, from its internal_power groups."""
    pin = liberty.pins(cell).get(pin_name)
    if pin is None:
        fail(f"{cell.name()} has no pin {pin_name}")
    groups = pin.children("internal_power")
    if not groups:
        fail(f"{cell.name()}.{pin_name} has no internal_power group")
    energies = []
    for state in range(8):
        values = {f"{prefix}_{name}": (state >> (2 - position)) & 1 for position, name in enumerate(SRAM_PINS)}
        rise = fall = 0.0
        matched = 0
        for group in groups:
            when = group.get("when")
            try:
                holds = True if when is None else liberty.when_holds(when, values)
            except ValueError as error:
                fail(f"{cell.name()}.{pin_name}: {error}")
            if not holds:
                continue
            matched += 1
            for kind in ("rise_power", "fall_power"):
                tables = group.children(kind)
                if len(tables) != 1 or tables[0].name() != "scalar":
                    fail(f"{cell.name()}.{pin_name}: {kind} of 'when {when}' is not one scalar")
                value = float(tables[0].get("values")[0]) * unit_pj
                if kind == "rise_power":
                    rise += value
                else:
                    fall += value
        if matched != 1:
            fail(f"{cell.name()}.{pin_name}: {matched} internal_power groups hold in state {values}")
        energies.append((rise, fall))
    return energies


def unit_of(name):
    parts = name.split(".")
    if parts[0] != "u_core" or len(parts) < 2:
        return None
    if re.fullmatch(r"u_ch\d+", parts[1]):
        return ".".join(parts[:3]) if len(parts) >= 4 else ".".join(parts[:2])
    return ".".join(parts[:2]) if len(parts) >= 3 else "u_core"


def fold(unit):
    return re.sub(r"^u_core\.u_ch\d+", "u_core.u_ch*", unit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the cells without logic")
    parser.add_argument("--lib", nargs="+", required=True, help="typical Liberty of every cell, SRAM last")
    parser.add_argument("--counts", required=True, help="counts of the power probe")
    parser.add_argument("--report", required=True)
    parser.add_argument("--powers", nargs=2, required=True, metavar=("SIGNOFF", "CORRECTED"),
                        help="per-instance core power for the grid, as signed off and with the SRAMs corrected")
    parser.add_argument("--banks", required=True, help="table of the register banks")
    parser.add_argument("--instances", required=True, help="unit, kind and power of every instance")
    args = parser.parse_args()

    signoff = Path(args.signoff)
    table = read_table(signoff / "power" / "instances.tsv")
    try:
        figures = json.loads((signoff / "report.json").read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{signoff / 'report.json'}: no figures ({error})")
    if "power_mw" not in figures:
        fail(f"{signoff / 'report.json'}: no power_mw figure")

    cells = {}
    directions = {}
    libraries = []
    for path in args.lib:
        try:
            library = liberty.read(path)
        except (OSError, ValueError) as error:
            fail(f"{path}: {error}")
        libraries.append(library)
        cells.update(liberty.cells(library))
        directions.update(liberty.directions(library))
    sram_library = libraries[-1]
    sram_cells = liberty.cells(sram_library)
    if len(sram_cells) != 1:
        fail(f"{args.lib[-1]}: {len(sram_cells)} cells where the SRAM's one is expected")
    sram_cell_name, sram_cell = next(iter(sram_cells.items()))
    functions = gate_netlist.functions(cells)

    try:
        netlist = gate_netlist.Netlist(args.netlist)
    except (OSError, ValueError) as error:
        fail(str(error))
    components = read_def_components(args.def_file)

    # every instance in exactly one place
    for name, (cell, _) in netlist.instances.items():
        if name not in table:
            fail(f"netlist instance {name} ({cell}) is not in the power table")
        if table[name][0] != cell:
            fail(f"{name} is {cell} in the netlist and {table[name][0]} in the power table")
    for name, row in table.items():
        if name not in netlist.instances:
            if components.get(name) != row[0]:
                fail(f"power table instance {name} ({row[0]}) is in neither the netlist nor the DEF")
            if row[0] in cells and any(direction == "output" for direction in directions[row[0]].values()):
                fail(f"power table instance {name} ({row[0]}) drives a net but is missing from the netlist")
    for name, cell in components.items():
        if name not in table:
            fail(f"DEF component {name} ({cell}) is not in the power table")

    # clock pins and their trees
    driven = netlist.drivers(directions)
    clock_pins = {}
    for name, cell in cells.items():
        pins = [pin for pin, group in liberty.pins(cell).items() if group.get("clock") == "true"]
        for latch in cell.children("latch"):
            if latch.get("enable"):
                pins.append(latch.get("enable").strip("!() "))
        clock_pins[name] = sorted(set(pins))
    kind = {}
    gate_of = {}
    clock_tree = set()
    stops = set()
    for name, (cell, pins) in netlist.instances.items():
        for pin in clock_pins.get(cell, []):
            if pin not in pins:
                continue
            stages, inverted, source, source_pin = gate_netlist.trace_clock(netlist, driven, functions, name, pin)
            clock_tree.update(stages)
            if source is not None:
                stops.add(source)
                if netlist.instances[source][0] in cells and \
                        cells[netlist.instances[source][0]].get("clock_gating_integrated_cell"):
                    gate_of[name] = source
    # the clock muxes where traces stopped, and the trees above them
    for source in sorted(stops):
        cell, pins = netlist.instances[source]
        if cells.get(cell) is not None and cells[cell].get("clock_gating_integrated_cell"):
            continue
        if re.match(r"sg13g2_mux2", cell):
            clock_tree.add(source)
            for pin in ("A0", "A1"):
                stages, _, _, _ = gate_netlist.trace_clock(netlist, driven, functions, source, pin)
                clock_tree.update(stages)

    counts = read_counts(args.counts)
    flop_name = re.compile(r"^(.*?)(?:\[(\d+)\])?\$_[A-Za-z0-9_]*_$")

    # a register that the probe split by clock is counted as banks REGISTER[HIGH:LOW]
    split_banks = collections.defaultdict(list)
    for counted in counts["banks"]:
        match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", counted)
        if match and match.group(1) not in counts["banks"]:
            split_banks[match.group(1)].append((int(match.group(3)), int(match.group(2)), counted))

    def split_bank(register, bit):
        for low, high, counted in split_banks.get(register, []):
            if low <= bit <= high:
                return counted
        return register

    bank_of = {}
    for name, row in table.items():
        cell = row[0]
        found = None
        for label, pattern in PHYSICAL_KINDS:
            if pattern.match(cell):
                found = label
                break
        if found:
            kind[name] = found
        elif cell == sram_cell_name:
            kind[name] = "SRAMs"
        elif name.startswith("spare_"):
            kind[name] = "spare cells"
        elif cell in cells and cells[cell].get("clock_gating_integrated_cell"):
            kind[name] = "clock gates"
        elif cell in cells and cells[cell].children("ff"):
            match = flop_name.match(name)
            if not match:
                fail(f"register {name} has no register name")
            bank_of[name] = split_bank(match.group(1), int(match.group(2) or 0))
            kind[name] = "gated registers" if name in gate_of else "ungated registers"
        elif cell in cells and cells[cell].children("latch"):
            kind[name] = "latches"
        elif name in clock_tree:
            kind[name] = "clock tree"
        elif cell in cells:
            kind[name] = "other logic"
        else:
            fail(f"{name}: cell {cell} has no Liberty and no kind")

    # units: by name where the name is hierarchical, otherwise the unit whose
    # cells the instance feeds, nearest first, and failing that the one feeding it
    unit = {}
    for name, label in kind.items():
        if label in PAD_RING_KINDS:
            unit[name] = NO_RTL_UNITS[0]
        elif label in UNOWNED_KINDS:
            unit[name] = NO_RTL_UNITS[1]
        elif label == "spare cells" or name.startswith("spare_"):
            unit[name] = NO_RTL_UNITS[2]
        else:
            owner = unit_of(name)
            if owner:
                unit[name] = owner
    loads = netlist.loads(directions)
    fanout = {}
    fanin = {}
    for name, (cell, pins) in netlist.instances.items():
        outputs = set()
        inputs = set()
        for pin, nets in pins.items():
            direction = directions.get(cell, {}).get(pin)
            for net in nets:
                if direction == "output":
                    outputs.update(load for load, _ in loads.get(net, []))
                elif direction == "input" and net in driven:
                    inputs.add(driven[net][0])
        fanout[name] = outputs
        fanin[name] = inputs
    for neighbours in (fanout, fanin):
        while True:
            settled = {}
            for name in netlist.instances:
                if name in unit:
                    continue
                votes = collections.Counter(unit[other] for other in neighbours[name]
                                            if other in unit and unit[other] not in NO_RTL_UNITS)
                if votes:
                    settled[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            if not settled:
                break
            unit.update(settled)
    for name in table:
        unit.setdefault(name, "unattributed")

    # the SRAMs from their counted states
    window_s = (counts["window"][1] - counts["window"][0]) * 1e-9
    unit_pj = energy_unit_pj(sram_library)
    energies = {side: clock_pin_energies(sram_cell, pin, side, unit_pj)
                for side, pin in (("A", "A_CLK"), ("A_BIST", "A_BIST_CLK"))}
    srams = sorted(name for name, label in kind.items() if label == "SRAMs")
    for name in srams:
        if name not in counts["srams"] or len(counts["srams"][name]) != 4:
            fail(f"SRAM {name} has no counts in {args.counts}")
        if counts["unknown"].get(name, 0):
            fail(f"SRAM {name}: {counts['unknown'][name]} edges with an unknown MEN, WEN or REN")
    extra = sorted(set(counts["srams"]) - set(srams))
    if extra:
        fail(f"{args.counts} counts SRAM {extra[0]}, which the netlist lacks")
    wanted = set()
    for name in srams:
        for side in energies:
            wanted.add(f"{name}.{side}_CLK")
            wanted.update(f"{name}.{side}_{pin}" for pin in SRAM_PINS)
    activity = read_activity(signoff / "activity" / "activity.tcl", wanted)

    sram_rows = []
    for name in srams:
        joint = independent = 0.0
        for side in energies:
            rises = counts["srams"][name][(side, "rise")]
            falls = counts["srams"][name][(side, "fall")]
            joint += sum(rises[state] * energies[side][state][0] + falls[state] * energies[side][state][1]
                         for state in range(8)) * 1e-12 / window_s
            # the sign-off's reading: each pin's duty taken alone, at the clock's toggle rate
            rate = activity[f"{name}.{side}_CLK"][0]
            for state in range(8):
                chance = 1.0
                for position, pin in enumerate(SRAM_PINS):
                    duty = activity[f"{name}.{side}_{pin}"][1]
                    chance *= duty if (state >> (2 - position)) & 1 else 1.0 - duty
                independent += rate * chance * sum(energies[side][state]) / 2 * 1e-12
        functional = counts["srams"][name][("A", "rise")]
        cycles = sum(functional)
        row = table[name]
        corrected = row[4] - independent + joint
        sram_rows.append({"name": name, "cycles": cycles,
                          "write": functional[6] + functional[7], "read": functional[5] + functional[7],
                          "idle": functional[4], "off": sum(functional[:4]),
                          "signoff": row[4], "independent": independent, "joint": joint, "corrected": corrected})

    # register banks
    banks = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "gated": 0})
    for name, bank in bank_of.items():
        banks[bank]["flops"] += 1
        banks[bank]["power"] += table[name][4]
        banks[bank]["gated"] += name in gate_of
    for bank, entry in banks.items():
        if bank not in counts["banks"]:
            fail(f"register bank {bank} of the netlist has no counts in {args.counts}")
        counted = counts["banks"][bank]
        root_edges = counts["clocks"].get(counted["root"])
        if not root_edges:
            fail(f"bank {bank}: its clock {counted['root']} has no edges in the window")
        entry["share"] = counted["changes"] / root_edges
        entry["clock"] = counted["root"][0] + (" fall" if counted["root"][1] == "fall" else "")
        entry["gate"] = counted["gate"]
        entry["enabled"] = None
        if counted["gate"] is not None:
            gate = counts["gates"].get(counted["gate"])
            if not gate or not gate["edges"]:
                fail(f"bank {bank}: its clock gate {counted['gate']} has no counts")
            entry["enabled"] = gate["enabled"] / gate["edges"]
        if entry["gated"] not in (0, entry["flops"]):
            fail(f"bank {bank}: {entry['gated']} of {entry['flops']} flops behind a clock gate")
        if (entry["gated"] > 0) != (counted["gate"] is not None):
            fail(f"bank {bank} is {'gated' if entry['gated'] else 'ungated'} in the netlist "
                 f"and not in the synthesized netlist")
    missing = sorted(set(counts["banks"]) - set(banks))
    if missing:
        fail(f"{args.counts} counts bank {missing[0]} and {len(missing) - 1} more, which the netlist lacks")

    # tables
    total = sum(row[4] for row in table.values())
    if abs(total * 1e3 - figures["power_mw"]) > 1e-4 * figures["power_mw"]:
        fail(f"the table adds up to {total * 1e3:.3f} mW and report.json gives {figures['power_mw']:.3f} mW")
    lines = [f"flash-burst power of {signoff}, typical corner, {len(table)} instances",
             f"power window of the sign-off {figures.get('bench_burst_start_ns', float('nan')):.1f} to "
             f"{figures.get('bench_burst_end_ns', float('nan')):.1f} ns, of the probe's run "
             f"{counts['window'][0]:.1f} to {counts['window'][1]:.1f} ns",
             ""]

    by_kind = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_folded = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, row in table.items():
        by_kind[kind[name]][0] += 1
        by_kind[kind[name]][1] += row[4]
        by_unit[unit[name]][kind[name]] += row[4]
        by_folded[fold(unit[name])][kind[name]] += row[4]
    lines.append("by kind")
    lines.append(f"{'kind':<20} {'instances':>9} {'mW':>9} {'share':>7}")
    for label in KINDS:
        if label in by_kind:
            count, watts = by_kind[label]
            lines.append(f"{label:<20} {count:>9} {watts * 1e3:>9.3f} {100 * watts / total:>6.2f}%")
    unknown_kinds = sorted(set(by_kind) - set(KINDS))
    if unknown_kinds:
        fail(f"kinds without a row: {unknown_kinds}")
    lines.append(f"{'total':<20} {len(table):>9} {total * 1e3:>9.3f}")
    lines.append("")

    columns = (("ungated", ("ungated registers",)), ("gated", ("gated registers",)), ("clk tree", ("clock tree",)),
               ("gates", ("clock gates",)), ("logic", ("other logic", "latches", "tie")), ("SRAM", ("SRAMs",)),
               ("other", ("spare cells", "pads", "pad ring", "decap", "fill", "antenna")))
    for title, source in (("by unit, mW", by_unit), ("by unit with the channels folded, mW", by_folded)):
        lines.append(title)
        lines.append(f"{'unit':<36} {'total':>8} " + " ".join(f"{label:>8}" for label, _ in columns))
        ordered = sorted(source.items(), key=lambda item: -sum(item[1].values()))
        for name, parts in ordered:
            lines.append(f"{name:<36} {sum(parts.values()) * 1e3:>8.3f} " +
                         " ".join(f"{sum(parts[label] for label in labels) * 1e3:>8.3f}" for _, labels in columns))
        lines.append(f"{'total':<36} {total * 1e3:>8.3f} " +
                     " ".join(f"{sum(by_kind[label][1] for label in labels) * 1e3:>8.3f}" for _, labels in columns))
        lines.append("")
    unattributed = sorted(name for name in table if unit[name] == "unattributed")
    lines.append(f"unattributed: {len(unattributed)} instances that feed and are fed by no unit's cells, "
                 f"{sum(table[name][4] for name in unattributed) * 1e3:.3f} mW, by cell: " +
                 ", ".join(f"{cell} {count}" for cell, count in
                           collections.Counter(table[name][0] for name in unattributed).most_common()))
    lines.append("")

    # flops
    flops = [name for name in bank_of]
    gated_flops = [name for name in flops if name in gate_of]
    ungated_flops = [name for name in flops if name not in gate_of]
    lines.append(f"register flops {len(flops)}, behind a clock gate {len(gated_flops)} "
                 f"({100 * len(gated_flops) / len(flops):.1f}%)")
    mean_ungated = sum(table[name][4] for name in ungated_flops) / max(len(ungated_flops), 1)
    lines.append(f"mean flop power: ungated {mean_ungated * 1e6:.2f} uW, "
                 f"gated {sum(table[name][4] for name in gated_flops) / max(len(gated_flops), 1) * 1e6:.2f} uW")
    # per-flop power of the gated banks against their load share, a straight line by least squares
    points = [(banks[bank]["share"], banks[bank]["power"] / banks[bank]["flops"], banks[bank]["flops"])
              for bank in banks if banks[bank]["gated"]]
    if points:
        weight = sum(count for _, _, count in points)
        mean_x = sum(x * count for x, _, count in points) / weight
        mean_y = sum(y * count for _, y, count in points) / weight
        spread = sum(count * (x - mean_x) ** 2 for x, _, count in points)
        slope = sum(count * (x - mean_x) * (y - mean_y) for x, y, count in points) / spread if spread else 0.0
        lines.append(f"gated flop power against load share, fitted over {len(points)} banks: "
                     f"{(mean_y - slope * mean_x) * 1e6:.2f} uW + {slope * 1e6:.2f} uW x share")
    lines.append("ungated register flops by the load share of their bank")
    lines.append(f"{'load share':<16} {'banks':>6} {'flops':>6} {'mW':>8}")
    bands = ((0.0, 0.01), (0.01, 0.1), (0.1, 0.5), (0.5, 1.01))
    for low, high in bands:
        members = [bank for bank in banks if not banks[bank]["gated"] and low <= banks[bank]["share"] < high]
        lines.append(f"{f'{low:g} to {min(high, 1.0):g}':<16} {len(members):>6} "
                     f"{sum(banks[bank]['flops'] for bank in members):>6} "
                     f"{sum(banks[bank]['power'] for bank in members) * 1e3:>8.3f}")
    lines.append("")

    # SRAMs
    lines.append("SRAMs: rising clock edges in the probe's window by state, and power")
    lines.append(f"{'SRAM':<42} {'edges':>6} {'MEN&WEN':>7} {'MEN&REN':>7} {'MEN only':>8} {'!MEN':>6} "
                 f"{'sign-off':>8} {'clk indep':>9} {'clk joint':>9} {'corrected':>9}")
    for row in sram_rows:
        lines.append(f"{row['name']:<42} {row['cycles']:>6} {row['write']:>7} {row['read']:>7} {row['idle']:>8} "
                     f"{row['off']:>6} {row['signoff'] * 1e3:>8.3f} {row['independent'] * 1e3:>9.3f} "
                     f"{row['joint'] * 1e3:>9.3f} {row['corrected'] * 1e3:>9.3f}")
    signoff_sram = sum(row["signoff"] for row in sram_rows)
    corrected_sram = sum(row["corrected"] for row in sram_rows)
    lines.append(f"{'total':<42} {'':>6} {'':>7} {'':>7} {'':>8} {'':>6} {signoff_sram * 1e3:>8.3f} "
                 f"{sum(row['independent'] for row in sram_rows) * 1e3:>9.3f} "
                 f"{sum(row['joint'] for row in sram_rows) * 1e3:>9.3f} {corrected_sram * 1e3:>9.3f}")
    for side, pin in (("A", "A_CLK"), ("A_BIST", "A_BIST_CLK")):
        lines.append(f"{pin} energy per rising edge, pJ, by {{MEN, WEN, REN}} 000 to 111: " +
                     " ".join(f"{rise:g}" for rise, _ in energies[side]) +
                     "; falling: " + " ".join(f"{fall:g}" for _, fall in energies[side]))
    lines.append("")
    corrected_total = total - signoff_sram + corrected_sram
    lines.append(f"flash-burst power: sign-off {total * 1e3:.3f} mW, with the SRAMs counted jointly "
                 f"{corrected_total * 1e3:.3f} mW ({100 * (corrected_total / total - 1):+.1f}%)")
    core = sum(row[4] for name, row in table.items() if kind[name] not in PAD_RING_KINDS)
    lines.append(f"core power (without the pad ring): sign-off {core * 1e3:.3f} mW, "
                 f"corrected {(core - signoff_sram + corrected_sram) * 1e3:.3f} mW")

    # grid powers: the core's instances, as signed off and with the SRAMs replaced
    corrected_by_name = {row["name"]: row["corrected"] for row in sram_rows}
    clamped = 0
    for path, replaced in zip(args.powers, ({}, corrected_by_name)):
        text = []
        for name, row in table.items():
            if kind[name] in PAD_RING_KINDS:
                continue
            watts = replaced.get(name, row[4])
            if watts < 0:
                clamped += 1
                watts = 0.0
            text.append(f"{name}\t{watts:.6e}\n")
        # an unchanged file keeps its date, so that the grid is not solved again
        text = "".join(text)
        if not Path(path).exists() or Path(path).read_text() != text:
            Path(path).write_text(text)
    lines.append(f"grid powers: {sum(1 for name in table if kind[name] not in PAD_RING_KINDS)} core instances "
                 f"in {' and '.join(args.powers)}, {clamped // 2} negative powers taken as 0")

    with open(args.instances, "w") as out:
        out.write("instance\tcell\tunit\tkind\tsignoff_w\tcorrected_w\n")
        for name, row in table.items():
            out.write(f"{name}\t{row[0]}\t{unit[name]}\t{kind[name]}\t{row[4]:.6e}\t"
                      f"{corrected_by_name.get(name, row[4]):.6e}\n")

    with open(args.banks, "w") as out:
        out.write(f"{'bank':<56} {'flops':>5} {'clock':<30} {'gated':>6} {'load':>6} {'uW':>9} {'uW/flop':>7}\n")
        for bank, entry in sorted(banks.items(), key=lambda item: -item[1]["power"]):
            # a gated bank shows the share of edges at which its gate is enabled
            gated = f"{entry['enabled']:.3f}" if entry["gated"] else "no"
            out.write(f"{bank:<56} {entry['flops']:>5} {entry['clock']:<30} {gated:>6} "
                      f"{entry['share']:>6.3f} {entry['power'] * 1e6:>9.2f} "
                      f"{entry['power'] / entry['flops'] * 1e6:>7.2f}\n")
    lines.append(f"banks: {len(banks)} in {args.banks}")
    lines.append("power report: pass")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"power report: FAIL {error}")
        sys.exit(1)

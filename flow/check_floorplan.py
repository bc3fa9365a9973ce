#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
PAD_ORIENT = {"west": "MXR90", "south": "R0", "east": "R90", "north": "MX"}
PAD_COUNTS = {"west": 21, "south": 20, "east": 22, "north": 22}
SUPPLY_COUNTS = {"west": (2, 2, 1, 1), "south": (2, 2, 1, 1), "east": (1, 1, 1, 1), "north": (1, 1, 1, 1)}
SCAN_CHAINS = 8
TM2_WIDE = 5.0
TM2_SPACE = 5.0
TM2_RUN = 50.0


def read_settings(path):
    """plain 'set name value' and 'set name { list }' lines of a Tcl settings file"""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
        name, value = match.groups()
        if value.startswith("{"):
            settings[name] = value.strip("{}").split()
        else:
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    return settings


def read_lef_masters(paths):
    """sizes, classes and pin directions of the cells, and the sizes of the sites under 'SITE name'"""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                name = "SITE " + words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": "SITE"}
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def section(text, name):
    start = re.search(r"^%s\b" % name, text, re.M)
    if not start:
        return ""
    end = text.index("END %s" % name, start.end())
    return text[start.end():end]


class Layout:
    def __init__(self, path, masters):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = [v / self.units for v in die]
        self.masters = masters
        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
            name, master, rest = match.groups()
            name = name.replace("\\", "")
            place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (\S+) (\S+) \) (\S+)", rest)
            component = {"master": master, "placed": bool(place)}
            if place:
                x, y = float(place.group(2)) / self.units, float(place.group(3)) / self.units
                orient = DEF_ORIENT[place.group(4)]
                width, height = masters[master]["size"]
                if orient in ("R90", "R270", "MXR90", "MYR90"):
                    width, height = height, width
                component.update(orient=orient, box=(x, y, x + width, y + height))
            self.components[name] = component
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+)", text, re.M):
            site, x, y, count_x, count_y = match.groups()
            x, y = float(x) / self.units, float(y) / self.units
            width, height = masters["SITE " + site]["size"]
            self.rows.append((x, y, x + int(count_x) * width, y + int(count_y) * height))
        self.blockages = []
        for match in re.finditer(r"- PLACEMENT([^;]*?)RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section(text, "BLOCKAGES")):
            soft = "SOFT" in match.group(1)
            box = tuple(float(v) / self.units for v in match.groups()[1:])
            self.blockages.append((soft, box))
        self.regions = {}
        for match in re.finditer(r"^\s*- (\S+)((?: \( \S+ \S+ \) \( \S+ \S+ \))+)(.*?);", section(text, "REGIONS"),
                                 re.M | re.S):
            name, corners, rest = match.groups()
            values = [float(v) / self.units for v in re.findall(r"-?\d+", corners)]
            boxes = [tuple(values[i:i + 4]) for i in range(0, len(values), 4)]
            fence = re.search(r"\+ TYPE (\w+)", rest)
            self.regions[name] = {"boxes": boxes, "type": fence.group(1) if fence else None}
        self.pins = {}
        for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.M | re.S):
            name, net, rest = match.groups()
            if re.search(r"\+ USE (POWER|GROUND)", rest):
                continue
            layer = re.search(r"\+ LAYER (\S+)", rest)
            self.pins[name.replace("\\", "")] = layer.group(1) if layer else None
        self.nets = {}
        self.wire_layers = set()
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
            name, rest = match.groups()
            pins = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
            self.nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", rest):
                self.wire_layers.add(layer)
        self.special = []
        for match in re.finditer(r"(?:ROUTED|NEW) (TopMetal2) (\d+)(?: \+ SHAPE \w+)? \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                                 section(text, "SPECIALNETS")):
            layer, width, x1, y1, x2, y2 = match.groups()
            width = float(width) / self.units
            x1, y1 = float(x1) / self.units, float(y1) / self.units
            x2 = x1 if x2 == "*" else float(x2) / self.units
            y2 = y1 if y2 == "*" else float(y2) / self.units
            if y1 == y2:
                box = (min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2)
            else:
                box = (x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2))
            self.special.append(box)

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def area_in(box, region):
    width = min(box[2], region[2]) - max(box[0], region[0])
    height = min(box[3], region[3]) - max(box[1], region[1])
    return max(width, 0.0) * max(height, 0.0)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, what, detail=""):
        if condition:
            self.passed += 1
            print("pass  %s" % what)
        else:
            self.failed += 1
            print("FAIL  %s%s" % (what, ": " + detail if detail else ""))


def sram_roles(layout, settings):
    roles = {}
    for name, component in layout.components.items():
        if component["master"] != settings["sram_master"]:
            continue
        match = re.search(r"u_ch([0-3])\W.*u_(deconv|residual)\W", name)
        if match:
            roles[name] = ("A" if match.group(2) == "deconv" else "B", int(match.group(1)))
        elif re.search(r"u_records\W.*u_fifo_ram\W", name):
            roles[name] = ("record", None)
        else:
            roles[name] = ("unknown", None)
    return roles


def check_utilization(checks, layout, settings, record):
    core = layout.core()
    side_x, side_y = core[2] - core[0], core[3] - core[1]
    checks.expect(abs(side_x - side_y) < 0.01, "core is square",
                  "%.2f x %.2f um" % (side_x, side_y))
    checks.expect(abs(side_x - record["core_side_um"]) < 0.01, "core side is the derived one",
                  "%.2f um in the layout, %.2f derived" % (side_x, record["core_side_um"]))
    derived = (record["cell_area_um2"] + record["sram_area_um2"]) / (side_x * side_y)
    target = settings["core_utilization"]
    slack = settings["core_utilization_slack"]
    checks.expect(abs(derived - target) <= slack, "starting utilization %.1f %% within %.1f points of %.0f %%"
                  % (100 * derived, 100 * slack, 100 * target))
    cells = sum(area_in(c["box"], core) for c in layout.components.values()
                if c["placed"] and layout.masters[c["master"]]["class"].startswith("CORE"))
    macros = sum(area_in(c["box"], core) for c in layout.components.values()
                 if c["placed"] and layout.masters[c["master"]]["class"].startswith("BLOCK"))
    print("info  placed utilization %.1f %% (cells %.0f um2, SRAMs %.0f um2)"
          % (100 * (cells + macros) / (side_x * side_y), cells, macros))


def tile_geometry(layout, settings, roles):
    boxes = {role: layout.components[name]["box"] for name, role in roles.items()}
    left = boxes[("A", 1)][0]
    right = boxes[("A", 2)][0]
    width = boxes[("A", 1)][2] - left
    middle = right - (left + width)
    bands = {}
    for channel in range(4):
        a, b = boxes[("A", channel)], boxes[("B", channel)]
        if channel in (0, 1):
            x0, x1 = a[0], a[2] + middle / 2
        else:
            x0, x1 = a[0] - middle / 2, a[2]
        bands[channel] = (x0, a[3], x1, b[1])
    channels = []
    for column in ((1, 0), (2, 3)):
        lower_b, upper_a = boxes[("B", column[0])], boxes[("A", column[1])]
        channels.append((lower_b[0], lower_b[3], lower_b[2], upper_a[1]))
    return boxes, bands, channels


def check_macros(checks, layout, settings, roles):
    names = sorted(roles)
    checks.expect(len(names) == 9, "nine SRAMs", "%d found" % len(names))
    expected = {("A", c) for c in range(4)} | {("B", c) for c in range(4)} | {("record", None)}
    checks.expect(set(roles.values()) == expected, "every SRAM has its role in the floorplan",
                  ", ".join("%s %s" % (n, r) for n, r in roles.items() if r not in expected))
    if set(roles.values()) != expected:
        return None
    core = layout.core()
    for name in names:
        component = layout.components[name]
        role = roles[name]
        orient = "MX" if role[0] == "A" else "R0"
        checks.expect(component["orient"] == orient, "%s is %s (pins toward its band)" % (name, orient),
                      component["orient"])
        box = component["box"]
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 \
            and box[3] <= core[3] + 1e-6
        checks.expect(inside, "%s lies inside the core" % name)
    boxes = {role: layout.components[name]["box"] for name, role in roles.items()}
    clashes = [(a, b) for a in names for b in names if a < b and
               overlap(layout.components[a]["box"], layout.components[b]["box"])]
    checks.expect(not clashes, "SRAMs do not overlap", str(clashes))
    mid_x = (core[0] + core[2]) / 2
    mid_y = (boxes[("B", 1)][3] + boxes[("A", 0)][1]) / 2
    quadrant = {0: (False, True), 1: (False, False), 2: (True, False), 3: (True, True)}
    for channel, (east, north) in quadrant.items():
        a, b = boxes[("A", channel)], boxes[("B", channel)]
        centre = ((a[0] + a[2]) / 2, (a[1] + b[3]) / 2)
        place_ok = ((centre[0] > mid_x) == east) and ((centre[1] > mid_y) == north)
        checks.expect(place_ok, "u_ch%d tile is %s-%s" % (channel, "top" if north else "bottom",
                                                         "right" if east else "left"))
        checks.expect(a[3] < b[1] and abs(a[0] - b[0]) < 1e-6, "u_ch%d SRAM A lies below SRAM B" % channel)
    columns = [boxes[("A", 1)][0], boxes[("A", 2)][0]]
    checks.expect(columns[1] - columns[0] >= settings["sram_column"] + 1e-6,
                  "SRAM columns at least %.0f um apart" % settings["sram_column"])
    record = boxes[("record", None)]
    top_tiles = max(boxes[("B", 0)][3], boxes[("B", 3)][3])
    checks.expect(record[1] >= top_tiles and abs(record[0] - boxes[("A", 0)][0]) < 1e-6,
                  "record SRAM at the west end of the north strip")
    return tile_geometry(layout, settings, roles)


def check_keepouts(checks, layout, settings, roles, geometry):
    boxes, bands, channels = geometry
    cells = [(name, c["box"]) for name, c in layout.components.items()
             if c["placed"] and layout.masters[c["master"]]["class"].startswith("CORE")]
    halo = settings["sram_halo"]
    intruders = []
    for name in roles:
        keepout = grow(layout.components[name]["box"], halo - 0.01)
        intruders += [cell for cell, box in cells if overlap(box, keepout)]
    checks.expect(not intruders, "no cell within %.0f um of an SRAM" % halo,
                  "%d cells, e.g. %s" % (len(intruders), intruders[:3]))
    in_channels = [cell for cell, box in cells for channel in channels if overlap(box, channel)]
    checks.expect(not in_channels, "channels between back-to-back SRAMs are empty",
                  "%d cells" % len(in_channels))
    for channel in channels:
        hard = any(not soft and area_in(box, channel) > 0.99 * area_in(channel, channel)
                   for soft, box in layout.blockages)
        checks.expect(hard, "channel at y %.1f to %.1f is blocked" % (channel[1], channel[3]))
        for side, x in (("west", channel[0] - halo), ("east", channel[2] + halo)):
            mouth = [box for soft, box in layout.blockages if soft and
                     box[1] <= channel[1] and box[3] >= channel[3] and
                     (abs(box[2] - x) < 0.5 if side == "west" else abs(box[0] - x) < 0.5)]
            checks.expect(bool(mouth), "soft blockage at the %s mouth of the channel at x %.1f"
                          % (side, channel[0]))
    limit = settings["max_band_density"]
    for channel, band in sorted(bands.items()):
        free = sum(area_in(row, band) for row in layout.rows)
        used = sum(area_in(box, band) for cell, box in cells)
        density = used / free if free else 1.0
        checks.expect(density <= limit, "u_ch%d band density %.1f %% at most %.0f %%"
                      % (channel, 100 * density, 100 * limit))


def side_of(box, die):
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    distances = {"west": centre[0] - die[0], "east": die[2] - centre[0],
                 "south": centre[1] - die[1], "north": die[3] - centre[1]}
    return min(distances, key=distances.get)


def expected_side(pad):
    name = pad[len("u_pad_"):]
    supply = re.match(r"(vdd|vss|iovdd|iovss)_([nesw])", name)
    if supply:
        return {"n": "north", "e": "east", "s": "south", "w": "west"}[supply.group(2)]
    if re.match(r"adc[01]_data_|adc_clk$", name):
        return "west"
    if re.match(r"adc[23]_data_", name):
        return "south"
    if name.startswith("link_out_"):
        return "east"
    return "north"


def check_pads(checks, layout, settings):
    pads = {name: c for name, c in layout.components.items() if name.startswith("u_pad_")}
    checks.expect(len(pads) == 85, "85 pads", "%d" % len(pads))
    corners = [c for c in layout.components.values() if c["master"] == settings["pad_corner"] and c["placed"]]
    checks.expect(len(corners) == 4, "four corner cells", "%d" % len(corners))
    unplaced = [name for name, c in pads.items() if not c["placed"]]
    checks.expect(not unplaced, "every pad is placed", str(unplaced[:5]))
    if unplaced:
        return
    by_side = {side: [] for side in PAD_COUNTS}
    for name, component in pads.items():
        by_side[side_of(component["box"], layout.die)].append(name)
    for side, names in by_side.items():
        vertical = side in ("west", "east")
        names.sort(key=lambda n: pads[n]["box"][1] if vertical else pads[n]["box"][0])
        checks.expect(names == settings["pads_" + side], "%s pads in the planned order" % side,
                      "layout %s" % " ".join(n[6:] for n in names))
        checks.expect(len(names) == PAD_COUNTS[side] and len(names) <= 22,
                      "%d pads on the %s side" % (PAD_COUNTS[side], side), "%d" % len(names))
        wrong = [n for n in names if expected_side(n) != side]
        checks.expect(not wrong, "%s pads serve that side's signals" % side, str(wrong))
        counts = tuple(sum(1 for n in names if re.match(r"u_pad_%s_[nesw]" % kind, n))
                       for kind in ("vdd", "vss", "iovdd", "iovss"))
        checks.expect(counts == SUPPLY_COUNTS[side], "%s supply pads %s" % (side, SUPPLY_COUNTS[side]),
                      str(counts))
        orients = {pads[n]["orient"] for n in names}
        checks.expect(orients == {PAD_ORIENT[side]}, "%s pads face out (%s)" % (side, PAD_ORIENT[side]),
                      str(orients))
        gaps = [pads[b]["box"][1 if vertical else 0] - pads[a]["box"][3 if vertical else 2]
                for a, b in zip(names, names[1:])]
        checks.expect(min(gaps) > 0, "%s pads do not abut" % side, "least gap %.1f um" % min(gaps))
    checks.expect(settings["pads_west"][0] == "u_pad_adc_clk", "adc_clk at the south end of the west side")
    checks.expect(settings["pads_north"][-1] == "u_pad_link_clk", "link_clk at the east end of the north side")
    core_clk = pads["u_pad_core_clk"]["box"]
    record = [c["box"] for n, c in layout.components.items()
              if c["master"] == settings["sram_master"] and re.search(r"u_records\W", n)]
    checks.expect(bool(record) and core_clk[0] > record[0][2], "core_clk pad lies east of the record SRAM")


def check_layers(checks, layout, settings, record):
    low, high = settings["signal_layer_min"], settings["signal_layer_max"]
    in_range = low in LAYER_ORDER and high in LAYER_ORDER and \
        LAYER_ORDER.index("Metal1") <= LAYER_ORDER.index(low) <= LAYER_ORDER.index(high) <= LAYER_ORDER.index("Metal5")
    checks.expect(in_range, "signal layers %s to %s within Metal1 to Metal5" % (low, high))
    checks.expect(record.get("signal_layers") == [low, high], "the floorplan used those layers",
                  str(record.get("signal_layers")))
    above = sorted(layer for layer in layout.wire_layers if layer in LAYER_ORDER[5:])
    checks.expect(not above, "no signal wire above Metal5", str(above))
    pins_above = sorted(name for name, layer in layout.pins.items() if layer in LAYER_ORDER[5:])
    checks.expect(not pins_above, "no signal port pin above Metal5", str(pins_above[:5]))


def check_top_metal2(checks, layout):
    wide = [box for box in layout.special if min(box[2] - box[0], box[3] - box[1]) > TM2_WIDE + 1e-6]
    faults = []
    for a in wide:
        for b in layout.special:
            if a is b:
                continue
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            if run_x > TM2_RUN and run_y < 0 and -run_y < TM2_SPACE - 1e-6:
                faults.append((a, b))
            elif run_y > TM2_RUN and run_x < 0 and -run_x < TM2_SPACE - 1e-6:
                faults.append((a, b))
    checks.expect(not faults, "TopMetal2 lines wider than %.0f um keep %.0f um over runs of %.0f um"
                  % (TM2_WIDE, TM2_SPACE, TM2_RUN), "%d pairs, e.g. %s" % (len(faults), faults[:2]))


def check_scan(checks, layout, settings):
    scan_map = dict(zip(settings["scan_map"][0::2], settings["scan_map"][1::2]))
    checks.expect(int(settings["scan_chains"]) == SCAN_CHAINS, "%d scan chains set" % SCAN_CHAINS)
    checks.expect(settings["scan_enable_pad"] == "u_pad_scan_en", "scan enable taken from u_pad_scan_en")
    twins_ok = all(twin in layout.masters and "SCE" in layout.masters[twin]["pins"] for twin in scan_map.values())
    checks.expect(twins_ok, "every scan twin exists with a scan enable")
    flops = {name: c["master"] for name, c in layout.components.items() if re.match(r"sg13g2_s?df", c["master"])}
    plain = [name for name, master in flops.items() if not master.startswith("sg13g2_sdf")]
    checks.expect(not plain, "every flop is a scan flop", "%d plain, e.g. %s" % (len(plain), plain[:3]))
    tails = [name for name in layout.components if re.search(r"u_scan_tail_[0-7]$", name)]
    checks.expect(len(tails) == SCAN_CHAINS, "%d scan chain tails" % SCAN_CHAINS, "%d" % len(tails))
    pin_net = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    drivers = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            component = layout.components.get(inst)
            if component and layout.masters[component["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)

    def reaches_scan_enable(net):
        inversions = 0
        for _ in range(len(layout.nets)):
            driver = drivers.get(net)
            if driver is None:
                return False
            inst, pin = driver
            if inst == settings["scan_enable_pad"] and pin == "p2c":
                return inversions % 2 == 0
            master = layout.components[inst]["master"]
            if re.match(r"sg13g2_inv_", master):
                inversions += 1
            elif not re.match(r"sg13g2_buf_", master):
                return False
            net = pin_net.get((inst, "A"))
        return False

    bad = []
    cache = {}
    for name, master in flops.items():
        net = pin_net.get((name, "SCE"))
        if net not in cache:
            cache[net] = net is not None and reaches_scan_enable(net)
        if not cache[net]:
            bad.append(name)
    checks.expect(not bad, "every scan enable comes from the scan_en pad", "%d, e.g. %s" % (len(bad), bad[:3]))
    open_inputs = sum(1 for name in flops if (name, "SCD") not in pin_net)
    print("info  %d flops, %d scan inputs still open for stitching" % (len(flops), open_inputs))


def check_spares(checks, layout, settings):
    groups = {}
    for name, component in layout.components.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            groups.setdefault(int(match.group(1)), []).append(name)
    checks.expect(bool(groups), "spare groups are placed")
    if not groups:
        return
    mix = settings["spare_mix"]
    expected = {mix[i]: int(mix[i + 1]) for i in range(0, len(mix), 2)}
    expected[settings["spare_flop_master"]] = expected.get(settings["spare_flop_master"], 0) + 2
    wrong_mix = []
    for group, names in sorted(groups.items()):
        counts = {}
        for name in names:
            master = layout.components[name]["master"]
            if master not in ("sg13g2_tielo", "sg13g2_tiehi"):
                counts[master] = counts.get(master, 0) + 1
        if counts != expected:
            wrong_mix.append(group)
    checks.expect(not wrong_mix, "every spare group holds the stated mix", "groups %s" % wrong_mix[:5])

    spares = {name for names in groups.values() for name in names}
    logic = [c for name, c in layout.components.items() if c["placed"] and name not in spares
             and layout.masters[c["master"]]["class"] == "CORE"]
    share = len(spares) / float(len(logic) + len(spares))
    checks.expect(0.01 <= share <= 0.02, "spare cells %d, %.2f %% of the placed cells, within 1 to 2 %%"
                  % (len(spares), 100 * share))

    centres = []
    for names in groups.values():
        boxes = [layout.components[name]["box"] for name in names if layout.components[name]["placed"]]
        centres.append((sum(b[0] + b[2] for b in boxes) / (2 * len(boxes)),
                        sum(b[1] + b[3] for b in boxes) / (2 * len(boxes))))
    reach = settings["spare_reach"]
    farthest = 0.0
    for component in logic:
        box = component["box"]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        farthest = max(farthest, min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres))
    checks.expect(farthest <= reach, "every placed cell within %.0f um of a spare group" % reach,
                  "farthest at %.1f um" % farthest)
    print("info  %d spare groups, farthest cell %.1f um from one" % (len(groups), farthest))

    blocked = [name for name in spares if layout.components[name]["placed"] and
               any(overlap(layout.components[name]["box"], box) for soft, box in layout.blockages)]
    checks.expect(not blocked, "no spare cell in a channel or its mouths", "%s" % blocked[:3])

    pin_net = {}
    drivers = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            component = layout.components.get(inst)
            if component and layout.masters[component["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)

    def clock_pad(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            inst, pin = driver
            master = layout.components[inst]["master"]
            if pin == "p2c":
                return inst
            if re.match(r"sg13g2_(buf|inv)_", master):
                net = pin_net.get((inst, "A"))
            elif re.match(r"sg13g2_mux2_", master):
                net = pin_net.get((inst, "A0"))
            else:
                return None
        return None

    wrong_clock = []
    wrong_ties = []
    for name in sorted(spares):
        master = layout.components[name]["master"]
        pins = layout.masters[master]["pins"]
        match = re.search(r"_flop_(core|adc|link)_", name)
        if match:
            if clock_pad(pin_net.get((name, "CLK"))) != "u_pad_%s_clk" % match.group(1):
                wrong_clock.append(name)
            tied = {"D": "sg13g2_tielo", "RESET_B": "sg13g2_tiehi"}
        elif master in ("sg13g2_tielo", "sg13g2_tiehi", "sg13g2_antennanp"):
            continue
        else:
            tied = {pin: "sg13g2_tielo" for pin, direction in pins.items() if direction == "INPUT"}
            outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT" and (name, pin) in pin_net]
            if outputs:
                wrong_ties.append(name)
        for pin, tie in tied.items():
            driver = drivers.get(pin_net.get((name, pin)))
            if driver is None or layout.components[driver[0]]["master"] != tie:
                wrong_ties.append(name)
    checks.expect(not wrong_clock, "every spare flop is on its clock's root net", "%s" % wrong_clock[:3])
    checks.expect(not wrong_ties, "spare inputs are tied and outputs open", "%s" % sorted(set(wrong_ties))[:3])


def check_capture_bands(checks, layout, settings):
    """every adc_clk register and tree cell inside the capture bands, which hold it at the band density limit"""
    region = layout.regions.get("capture_bands")
    checks.expect(region is not None, "capture_bands region in the layout")
    if region is None:
        boxes = []
    else:
        boxes = region["boxes"]
        checks.expect(region["type"] == "FENCE" and len(boxes) == 2,
                      "capture_bands is a fence of two boxes", "%s, %d boxes" % (region["type"], len(boxes)))

    loads = {}
    outputs = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            component = layout.components.get(inst)
            if component is None:
                continue
            if layout.masters[component["master"]]["pins"].get(pin) == "OUTPUT":
                outputs[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
    pad_net = outputs.get(("u_pad_adc_clk", "p2c"))
    checks.expect(pad_net is not None, "adc_clk pad drives a net")

    tree = set()
    sinks = set()
    frontier = [pad_net] if pad_net else []
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            master = layout.components[inst]["master"]
            follow = None
            if re.match(r"sg13g2_(buf|inv|dlygate)", master):
                follow = [p for p in layout.masters[master]["pins"] if layout.masters[master]["pins"][p] == "OUTPUT"]
            elif re.match(r"sg13g2_mux2_", master) and pin == "A0":
                follow = ["X"]
            elif re.match(r"sg13g2_s?lgcp_", master) and pin == "CLK":
                follow = ["GCLK"]
            if follow is not None:
                tree.add(inst)
                frontier += [outputs[(inst, p)] for p in follow if (inst, p) in outputs]
            elif pin in ("CLK", "GATE_N"):
                sinks.add(inst)
    checks.expect(len(sinks) > 0, "adc_clk registers traced from the pad", "%d registers" % len(sinks))

    def inside(name):
        box = layout.components[name].get("box")
        if box is None:
            return False
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        return any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes)

    excepted = set(settings.get("capture_band_exceptions", []))
    outside_sinks = sorted(name for name in sinks if name not in excepted and not inside(name))
    outside_tree = sorted(name for name in tree if name not in excepted and not inside(name))
    checks.expect(not outside_sinks, "every adc_clk register in the capture bands (%d registers, %d listed apart)"
                  % (len(sinks), len(excepted & sinks)), "%d outside, e.g. %s" % (len(outside_sinks), outside_sinks[:3]))
    checks.expect(not outside_tree, "every adc_clk tree cell in the capture bands (%d cells)" % len(tree),
                  "%d outside, e.g. %s" % (len(outside_tree), outside_tree[:3]))

    limit = settings["max_band_density"]
    for box in boxes:
        free = sum(area_in(row, box) for row in layout.rows)
        used = sum(area_in(c["box"], box) for c in layout.components.values()
                   if c["placed"] and layout.masters[c["master"]]["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW",
                                                                                "CORE ANTENNACELL"))
        density = used / free if free else 1.0
        checks.expect(density <= limit, "capture band (%.0f %.0f %.0f %.0f) density %.1f %% at most %.0f %%"
                      % (box + (100 * density, 100 * limit)))


def main():
    parser = argparse.ArgumentParser(description="holds a placed DEF and the flow settings to the floorplan and scan plan")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--bands-only", action="store_true",
                        help="only the capture bands, for a layout after the clock tree")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    record = json.load(open(args.record))
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    masters = read_lef_masters([
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", settings["sram_master"] + ".lef"),
        os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "bondpad_70x70.lef")])
    layout = Layout(args.def_path, masters)
    checks = Checks()

    if args.bands_only:
        check_capture_bands(checks, layout, settings)
        print("floorplan: %d passed, %d failed" % (checks.passed, checks.failed))
        return 1 if checks.failed else 0

    roles = sram_roles(layout, settings)
    check_utilization(checks, layout, settings, record)
    geometry = check_macros(checks, layout, settings, roles)
    if geometry:
        check_keepouts(checks, layout, settings, roles, geometry)
    check_pads(checks, layout, settings)
    check_layers(checks, layout, settings, record)
    check_top_metal2(checks, layout)
    check_scan(checks, layout, settings)
    check_spares(checks, layout, settings)
    check_capture_bands(checks, layout, settings)

    print("floorplan: %d passed, %d failed" % (checks.passed, checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())

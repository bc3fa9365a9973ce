#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="technology LEF")
parser.add_argument("--shapes", required=True, help="supply shapes written by supply_shapes.tcl")
parser.add_argument("--current", nargs="+", required=True, metavar="NET=CSV", help="grid solver's segment currents per net")
parser.add_argument("--scale", type=float, default=1.25, help="factor on the currents")
parser.add_argument("--share", type=float, default=0.5, help="allowed share of the LEF limit")
parser.add_argument("--cut-limit", choices=("cut", "area"), default="cut",
                    help="read a cut layer's value as mA per cut, or as mA/um2 of cut area")
parser.add_argument("--report", required=True)
args = parser.parse_args()

# limits in mA per um of width on routing layers. The kit's cut values (0.4 on Via1 to Via4, 1.4 on
# TopVia1, 10 on TopVia2) are taken per cut by default: read as mA/um2 they would allow a 0.19 um
# Via1 cut 14 uA, far less than a minimum Metal1 line beside it.
limits = {}
kinds = {}
layer = None
with open(args.lef) as stream:
    for line in stream:
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
        elif layer and words[:1] == ["TYPE"]:
            kinds[layer] = words[1]
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            if not re.fullmatch(r"[0-9.eE+-]+", words[2]):
                sys.exit(f"em: FAIL, {layer}: only a single DCCURRENTDENSITY value is read, not '{' '.join(words[2:])}'")
            limits[layer] = float(words[2])

# supply shapes, binned on a coarse grid per net and layer
BIN = 20.0
wires = collections.defaultdict(list)
vias = collections.defaultdict(list)


def bins(x0, y0, x1, y1):
    for i in range(int(x0 // BIN), int(x1 // BIN) + 1):
        for j in range(int(y0 // BIN), int(y1 // BIN) + 1):
            yield i, j


with open(args.shapes) as stream:
    for row in csv.reader(stream, delimiter="\t"):
        if row[0] in ("wire", "pin"):
            net, layer_name = row[1], row[2]
            box = tuple(map(float, row[3:7]))
            for key in bins(*box):
                wires[net, layer_name, key].append((box, row[0] == "pin"))
        else:
            net, bottom, top, cut, cuts, area = row[1:7]
            box = tuple(map(float, row[7:11]))
            via = {"cut": cut, "cuts": int(cuts), "area": float(area), "box": box, "current": 0.0}
            for key in bins(*box):
                vias[net, bottom, top, key].append(via)


def inside(x, y, box, slack=0.001):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def width(net, layer_name, x, y, horizontal):
    """Width of the metal across a segment at (x, y), overlapping shapes taken together, and
    whether only the supply pins of cells, macros or pads lie there."""
    found = [(box, pin) for box, pin in wires[net, layer_name, (int(x // BIN), int(y // BIN))] if inside(x, y, box)]
    if not found:
        return None, False
    spans = [(box[1], box[3]) if horizontal else (box[0], box[2]) for box, _ in found]
    return max(end for _, end in spans) - min(start for start, _ in spans), all(pin for _, pin in found)


def via_at(net, bottom, top, points, reach=5.0):
    """The via under one of the points, else the nearest to the last within reach: the solver
    may put a via's two nodes just outside its cuts' box."""
    for x, y in points:
        for via in vias[net, bottom, top, (int(x // BIN), int(y // BIN))]:
            if inside(x, y, via["box"]):
                return via
    x, y = points[-1]
    nearest, distance = None, reach
    for i in (-1, 0, 1):
        for j in (-1, 0, 1):
            for via in vias[net, bottom, top, (int(x // BIN) + i, int(y // BIN) + j)]:
                box = via["box"]
                gap = max(box[0] - x, x - box[2], 0.0) + max(box[1] - y, y - box[3], 0.0)
                if gap <= distance:
                    nearest, distance = via, gap
    return nearest


# wire segments are judged one by one, vias as whole arrays
worst = {}
over = collections.Counter()
counted = collections.Counter()
unmatched = []
in_pins = collections.Counter()


def judge(layer_name, ratio, where):
    counted[layer_name] += 1
    if ratio > 1.0:
        over[layer_name] += 1
    if layer_name not in worst or ratio > worst[layer_name][0]:
        worst[layer_name] = (ratio, where)


for item in args.current:
    net, path = item.split("=", 1)
    with open(path) as stream:
        for row in csv.DictReader(stream):
            layers = (row["Node0 Layer"], row["Node1 Layer"])
            x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
            x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
            milliamps = abs(float(row["Current"])) * 1e3 * args.scale
            if layers[0] == layers[1]:
                if x0 == x1 and y0 == y1:
                    continue
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                metal, in_pin = width(net, layers[0], x, y, horizontal=abs(x1 - x0) >= abs(y1 - y0))
                if metal is None:
                    unmatched.append(f"{net} {layers[0]} segment ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                elif in_pin:
                    in_pins[layers[0]] += 1
                else:
                    ratio = milliamps / (args.share * limits[layers[0]] * metal)
                    judge(layers[0], ratio, f"{net} ({x:.2f}, {y:.2f}) {metal:g} um wide, {milliamps:.3g} mA")
                continue
            bottom, top = sorted(layers, key=lambda name: list(kinds).index(name))
            found = via_at(net, bottom, top, [(x1, y1), (x0, y0), ((x0 + x1) / 2, (y0 + y1) / 2)])
            if not found:
                unmatched.append(f"{net} {bottom}-{top} via near ({x1:g}, {y1:g})")
                continue
            found["current"] += milliamps
            found["net"] = net

seen = set()
for via in (via for entries in vias.values() for via in entries):
    if id(via) in seen or via["current"] == 0.0:
        continue
    seen.add(id(via))
    box = via["box"]
    capacity = limits[via["cut"]] * (via["cuts"] if args.cut_limit == "cut" else via["area"])
    ratio = via["current"] / (args.share * capacity)
    judge(via["cut"], ratio, f"{via['net']} ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}) "
                             f"{via['cuts']} cuts, {via['current']:.3g} mA")

# report
cut_unit = "mA per cut" if args.cut_limit == "cut" else "mA/um2 of cut area"
lines = ["written by signoff/current_density.py from the sign-off run's ir/*.current.csv",
         f"currents x {args.scale:g} against {args.share:g} of the LEF's DCCURRENTDENSITY AVERAGE "
         f"(mA/um of width, {cut_unit} on cut layers)",
         f"{'layer':<10} {'limit':>6} {'items':>8} {'over':>6} {'worst':>7}  where"]
for name in kinds:
    if name in counted:
        ratio, where = worst[name]
        lines.append(f"{name:<10} {limits[name]:>6g} {counted[name]:>8} {over[name]:>6} {ratio:>7.3f}  {where}")
for name, count in in_pins.items():
    lines.append(f"{name}: {count} segments lie in the supply pins of cells, macros or pads alone and are left to their own ratings")
for text in unmatched[:20]:
    lines.append(f"no shape under {text}")
total = sum(over.values())
if unmatched:
    verdict = f"em: FAIL, {len(unmatched)} solver segments match no supply shape"
elif total:
    verdict = f"em: FAIL, {total} segments or vias over {args.share:g} of the limit"
else:
    verdict = f"em: pass, worst {max(ratio for ratio, _ in worst.values()):.3f} of {args.share:g} of the limit"
lines.append(verdict)
with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if total or unmatched else 0)

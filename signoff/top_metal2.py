#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from check_floorplan import Checks, Layout, check_top_metal2, read_lef_masters, read_settings, section  # noqa: E402

# DEF orientation as (x, y) -> (a x + b y, c x + d y)
ROTATION = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
            "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--settings", required=True)
args = parser.parse_args()

settings = read_settings(args.settings)
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
masters = read_lef_masters([
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", settings["sram_master"] + ".lef"),
    os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "bondpad_70x70.lef")])
layout = Layout(args.def_path, masters)
special = len(layout.special)

# the supply ports' pins over the pads are TopMetal2 shapes as well, outside SPECIALNETS
pins = 0
with open(args.def_path) as stream:
    text = section(stream.read(), "PINS")
for match in re.finditer(r"\+ LAYER TopMetal2 \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s*\+ (?:FIXED|PLACED|COVER) "
                         r"\( (\S+) (\S+) \) (\w+)", text):
    x0, y0, x1, y1, x, y = (float(value) / layout.units for value in match.groups()[:6])
    a, b, c, d = ROTATION[match.group(7)]
    xs = [x + a * px + b * py for px, py in ((x0, y0), (x1, y1))]
    ys = [y + c * px + d * py for px, py in ((x0, y0), (x1, y1))]
    layout.special.append((min(xs), min(ys), max(xs), max(ys)))
    pins += 1

print(f"info  {special} TopMetal2 wires of the supply nets (straps, rings, pad straps) and {pins} port pins")
checks = Checks()
check_top_metal2(checks, layout)
sys.exit(1 if checks.failed else 0)

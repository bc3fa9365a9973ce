#!/usr/bin/env python3
"""Lists the layers on which two GDS files of the chip differ, with the area
of the difference, to show which masks a change needs."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--top", default="atrium")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    store.threads = args.threads
    changed = 0
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            top = layout.top_cell() if args.top is None else layout.cell(args.top)
            if index is None or top is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu ** 2
        if not difference.is_empty():
            changed += 1
        print("mask compare: layer %d/%d %s, %.3f um2 differ" % (layer, datatype,
              "changed" if not difference.is_empty() else "same", area))
    print("mask compare: %d of %d layers changed" % (changed, len(keys)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

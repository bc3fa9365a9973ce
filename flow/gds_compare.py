#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="compares the shapes, cells and instances of two GDS files")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)

    # the files carry the time they were written, so their bytes differ even where the layouts agree
    same = db.LayoutDiff().compare(layouts[0], layouts[1], db.LayoutDiff.SmartCellMapping)
    print("gds compare: %s, %s and %s" % ("same layout" if same else "DIFFERENT", args.first, args.second))
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())

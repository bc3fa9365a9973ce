import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream the routed DEF with the cells' layouts and the seal ring.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True, help="layer map of the kit")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of every cell in the DEF")
parser.add_argument("--seal", help="seal ring, merged flat into the top cell")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# routed design, with absolute LEF paths so that the vias of the DEF resolve
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = args.map
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# The LEF abstracts are emptied and the cells' own layouts read over them.
# Vias that the DEF made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

design = db.Layout()
design.dbu = layout.dbu
design_top = design.create_cell(args.top)
design_top.copy_tree(top)

# every master of the DEF needs a layout; cells deeper down may be empty
masters = {design.cell(index) for index in design_top.each_child_cell()}
empty = [cell.name for cell in masters if cell.is_empty()]
if empty:
    sys.exit(f"gds: cells without a layout: {' '.join(sorted(empty))}")

# The seal ring goes into the top cell as plain shapes, so that the top
# holds only the database's instances.
if args.seal:
    seal = db.Layout()
    seal.read(args.seal)
    seal_top = seal.top_cell()
    seal_top.flatten(True)
    for index in seal.layer_indexes():
        shapes = seal_top.shapes(index)
        if not shapes.is_empty():
            design_top.shapes(design.layer(seal.get_info(index))).insert(shapes)
    print(f"gds: seal ring {seal_top.dbbox()}")

instances = sum(1 for _ in design_top.each_inst())
print(f"gds: {args.top} with {instances} instances of {design.cells() - 1} cells, box {design_top.dbbox()}")
design.write(args.out)

import argparse
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="Add density fill to the top cell of a sealed chip.")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--keep-out", help="boxes in um, one 'x0 y0 x1 y1' a line, that take no metal fill")
parser.add_argument("--out", required=True)
args = parser.parse_args()

FILL_DATATYPE = 22
EDGE_SEAL = (39, 0)
ACTIV = 1
GATPOLY = 5

# Metal fill: squares of 3.6 um, 1.0 um apart, on one grid over the die,
# which keep 800 um windows under 75 %. What they leave between the wires of
# the rows on Metal1 to Metal3 is filled with its own shape: every part at
# least 1.0 um wide (MnFil.a1), cut by 0.45 um slots every 4.5 um so that
# none spans 5 um (MnFil.a2). On Metal4 and Metal5 that would pass 60 % over
# the die (Mn.k), so they take bars along their direction and 1.0 um squares
# there, each polygon on its own grid. All fill stays 0.45 um from the
# layer's own shapes (MnFil.c asks 0.42). Metal2 alone is filled over the
# I/O cells, to reach 35 % over the die. Each entry: GDS layer, the boxes
# after the squares (width, height, space) or None for shaped fill, and
# fill over the I/O cells.
SQUARE = (3.6, 1.0)
MIN_WIDTH = 1.0
SLOT = (0.45, 4.5)
METALS = {
    "Metal1": (8, None, False),
    "Metal2": (10, None, True),
    "Metal3": (30, None, False),
    "Metal4": (50, [(1.0, 3.0, 0.5), (1.0, 1.0, 0.45)], False),
    "Metal5": (67, [(3.0, 1.0, 0.5), (1.0, 1.0, 0.45)], False),
}
METAL_KEEP_OUT = 0.45
FILL_SPACE = 0.42

# Activ and GatPoly fill in one tile of 5.0 x 8.6 um: a 4.55 x 4.0 um Activ
# box and a 4.2 x 2.4 um GatPoly bar, 1.1 um apart (GFil.d) and from the
# next tile's box; the tile gives 42 % Activ and 23 % GatPoly
DEVICE_TILE = (5.0, 8.6)
DEVICE_SHAPES = {ACTIV: (0.0, 0.0, 4.55, 4.0), GATPOLY: (0.0, 5.1, 4.2, 7.5)}

# Device layers stay off every cell. Cells' wells and implants reach 0.62 um
# past their outlines and fill keeps 1.1 um from them, so outlines grow by 2.
DEVICE_KEEP_OUT = 2.0

# distance from the seal ring's inner edge (Seal.b asks 4.9 um for Activ)
SEAL_KEEP_OUT = 6.0

start = time.time()
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes_of(*layer_datatypes):
    region = db.Region()
    for layer, datatype in layer_datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    return region


def area_um2(region):
    return region.merged().area() * dbu * dbu


def log(message):
    print(f"fill: {message} ({time.time() - start:.0f} s)", flush=True)


# the chip inside the seal ring
seal = shapes_of(EDGE_SEAL).merged()
inside = seal.holes().sized(-um(SEAL_KEEP_OUT))
die_area = top.bbox().area() * dbu * dbu
log(f"inside the seal ring {area_um2(inside) / 1e6:.3f} mm2 of {die_area / 1e6:.3f} mm2")

# Outlines of cells. The bond pads are solid metal and take no fill, and
# fill goes over the I/O cells, clear of their own shapes, only on the
# layers that need it.
outlines = db.Region()
bond_outlines = db.Region()
pad_outlines = db.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_"):
        continue
    box = instance.bbox()
    outlines.insert(box)
    if cell.name.startswith("bondpad"):
        bond_outlines.insert(box)
    elif cell.name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
        pad_outlines.insert(box)
outlines.merge()
bond_outlines.merge()
pad_outlines.merge()
log(f"cell outlines {area_um2(outlines) / 1e6:.3f} mm2, bond pads {area_um2(bond_outlines) / 1e6:.3f} mm2, "
    f"I/O cells {area_um2(pad_outlines) / 1e6:.3f} mm2")


def allowed_area(blocked_layers, keep_out, extra_blocked):
    """The fill area less the layers' shapes grown by keep_out, worked out in tiles."""
    iterator = db.RecursiveShapeIterator(layout, top, [layout.layer(layer, datatype)
                                                       for layer, datatype in blocked_layers])
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = args.threads
    processor.tile_size(250.0, 250.0)
    processor.tile_border(keep_out * 2, keep_out * 2)
    # the processor keeps no reference to its inputs
    area = inside - extra_blocked
    processor.input("shapes", iterator)
    processor.input("area", area)
    result = db.Region()
    processor.output("result", result)
    processor.var("keep_out", um(keep_out))
    processor.queue("_output(result, (area & _tile) - shapes.sized(keep_out), false)")
    processor.execute("fill area")
    return result.merged()


def fill_cell(name, layer, box):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(db.Box(*[um(value) for value in box]))
    return cell


def place_fill(region, cell, footprint, step, margin=0.0, aligned=True):
    """Fill region with cell; returns what is left and the placed shapes by layer.

    Aligned fill keeps one grid over the die; otherwise each polygon of the
    region gets the grid that fits the most boxes.
    """
    scratch = layout.create_cell(f"{cell.name}_place")
    left = db.Region()
    origin = db.Point(um(footprint[0]), um(footprint[1])) if aligned else None
    box = db.Box(*[um(value) for value in footprint])
    scratch.fill_region(region, cell.cell_index(), box, db.Vector(um(step[0]), 0), db.Vector(0, um(step[1])),
                        origin, left, db.Vector(um(margin), um(margin)), None)
    scratch.flatten(True)
    placed = {}
    for index in layout.layer_indexes():
        shapes = scratch.shapes(index)
        if not shapes.is_empty():
            placed[index] = db.Region(shapes)
    scratch.delete()
    return left, placed


def opened(region):
    """region without the parts narrower than MIN_WIDTH"""
    half = um(MIN_WIDTH / 2)
    return region.sized(-half).sized(half) & region


box = inside.bbox()
slots = db.Region()
for position in range(box.left, box.right, um(SLOT[1])):
    slots.insert(db.Box(position, box.bottom, position + um(SLOT[0]), box.top))
for position in range(box.bottom, box.top, um(SLOT[1])):
    slots.insert(db.Box(box.left, position, box.right, position + um(SLOT[0])))

# Boxes that take no metal fill: the metal options, whose straps may move
# between two paths in a metal-only change, so that the fill is drawn alike
# for either path.
keep_out = db.Region()
if args.keep_out:
    for line in open(args.keep_out):
        values = [float(value) for value in line.split()]
        if len(values) != 4:
            raise SystemExit(f"fill: unread keep-out line '{line.strip()}'")
        keep_out.insert(db.Box(*[um(value) for value in values]))
log(f"{keep_out.count()} keep-out boxes for metal fill")

# Metal fill, flat into the top cell. Two parts of the fill area that meet
# only at a corner can bring fill closer than MnFil.b allows; those parts
# are dropped.
for name, (layer, boxes, over_pads) in METALS.items():
    blocked = (bond_outlines if over_pads else bond_outlines + pad_outlines) + keep_out
    area = allowed_area([(layer, 0), (layer, 2)], METAL_KEEP_OUT, blocked)
    index = layout.layer(layer, FILL_DATATYPE)
    size, space = SQUARE
    cell = fill_cell(f"{name}_fill", layer, (0.0, 0.0, size, size))
    area, placed = place_fill(area, cell, (0.0, 0.0, size, size), (size + space, size + space), space)
    fill = placed.get(index, db.Region())
    if boxes is None:
        fill += opened(opened(area) - slots)
    else:
        for width, height, space in boxes:
            cell = fill_cell(f"{name}_fill_{width}x{height}", layer, (0.0, 0.0, width, height))
            area, placed = place_fill(area, cell, (0.0, 0.0, width, height), (width + space, height + space),
                                      space, aligned=False)
            fill += placed.get(index, db.Region())
    fill.merged_semantics = False
    close = fill.space_check(um(FILL_SPACE))
    dropped = fill.interacting(close.polygons(1))
    fill -= dropped
    # The opening keeps every part 1.0 um wide along x and y, but small steps
    # along a slanted edge of the fill area can still bring two edges of one
    # part closer than 1.0 um across the corner (MnFil.a1); those parts go.
    narrow = fill.width_check(um(MIN_WIDTH))
    thin = fill.interacting(narrow.polygons(1))
    fill -= thin
    top.shapes(index).insert(fill)
    total = area_um2(shapes_of((layer, 0), (layer, FILL_DATATYPE)))
    log(f"{name} {100 * total / die_area:.1f} %, {dropped.count()} parts dropped for spacing, "
        f"{thin.count()} for width")

# Activ and GatPoly fill off the cells and the seal ring's own devices
device_area = inside - outlines.sized(um(DEVICE_KEEP_OUT))
tile = layout.create_cell("device_fill")
for layer, box in DEVICE_SHAPES.items():
    tile.shapes(layout.layer(layer, FILL_DATATYPE)).insert(db.Box(*[um(value) for value in box]))
footprint = (0.0, 0.0, 4.55, 7.5)
placed = place_fill(device_area, tile, footprint, DEVICE_TILE)[1]
for index, shapes in placed.items():
    top.shapes(index).insert(shapes)
for name, layer in (("Activ", ACTIV), ("GatPoly", GATPOLY)):
    total = area_um2(shapes_of((layer, 0), (layer, FILL_DATATYPE)))
    log(f"{name} {100 * total / die_area:.1f} %")

# only the design's own cells stay below the top
for cell in list(layout.each_cell()):
    if cell.parent_cells() == 0 and cell.cell_index() != top.cell_index():
        cell.delete()
layout.write(args.out)
log(f"wrote {args.out}")

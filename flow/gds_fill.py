# ============================================================================
# gds_fill.py : metal, active and poly fill inside the seal ring
# ============================================================================

import os
import sys

import klayout.db as db

gds_in = os.environ["GDS_INPUT"]
gds_out = os.environ["GDS_FILE"]
threads = int(os.environ.get("THREADS", "4"))

layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
dbu = layout.dbu

# Hierarchical shape store, so that the cells' own shapes are worked on once
# per cell and not once per instance
store = db.DeepShapeStore()
store.threads = threads

FILL_DATATYPE = 22
NO_FILL_DATATYPE = 23

# ----------------------------------------------------------------------------
# Fill shapes
# ----------------------------------------------------------------------------

# Metal fill is cut from the free area of each layer: all that lies
# FILL_SPACE or more from the layer's drawn and pin shapes, inside the seal
# ring. Open ground first takes whole large squares, which keep the shape
# count down. A grid of small squares, FILL_SPACE apart, then splits what is
# left, and a piece stays where it is FILL_WIDTH wide or more, so that
# between routes every channel that a least-width shape fits is filled. The
# squares and their pitches bound the coverage of open ground: 51% for the
# large ones and 55% for the small, below the 60% global and 75% window
# limits (Mn.k, MnFil.k). FILL_SPACE and FILL_WIDTH are the kit's least
# filler space and width (MnFil.b, MnFil.a1).
FILL_SPACE = 0.42
FILL_WIDTH = 1.0
LARGE_SQUARE = 3.0
LARGE_PITCH = 4.2
SMALL_SQUARE = 1.2

# Layer name, layer, and whether the fill enters the I/O cells. The I/O
# cells hold almost no Metal2 (2 to 4% over a pad), and the pad ring is a
# third of the die, so Metal2 fill enters them; their Metal3 to Metal5 buses
# already cover 75 to 90%, so those layers stay out, and Metal1 reaches 41%
# of the die without them. Bond pads and macros keep their own metal on
# every layer.
METAL_FILL = [
    ("Metal1", 8,  False),
    ("Metal2", 10, True),
    ("Metal3", 30, False),
    ("Metal4", 50, False),
    ("Metal5", 67, False),
]
PIN_DATATYPE = 2

# Active and poly fill share one tile, an active square beside a poly
# square, 1.1 um apart, and stay out of every cell outline, so that no
# device layer lies over a cell. Poly needs the larger share, because the
# cells carry less of it.
ACTIVE_LAYER = 1
POLY_LAYER = 5
ACTIVE_SIZE = 3.4
POLY_SIZE = 4.0
DEVICE_SPACE = 1.1
TILE_X = ACTIVE_SIZE + DEVICE_SPACE + POLY_SIZE + DEVICE_SPACE
TILE_Y = 5.0

SEAL_DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0)]

IO_CELL_PREFIXES = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")
SEALED_CELL_PREFIXES = ("bondpad", "RM_IHPSG13")


def um(value):
    return int(round(value / dbu))


def drawn(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store).flatten()


def grid(box, width, height, pitch_x, pitch_y, offset_x=0.0):
    shapes = db.Region()
    for x in range(box.left + um(offset_x), box.right - um(width), um(pitch_x)):
        for y in range(box.bottom, box.top - um(height), um(pitch_y)):
            shapes.insert(db.Box(x, y, x + um(width), y + um(height)))
    return shapes


def place(name, layer, candidates, keep_out):
    shapes = candidates.not_interacting(keep_out)
    top.shapes(layout.layer(layer, FILL_DATATYPE)).insert(shapes)
    print(f"gds fill: {name} {shapes.count()} shapes, {shapes.area() * dbu * dbu:.0f} um2")
    return shapes.count()


# ----------------------------------------------------------------------------
# Frame and cell outlines
# ----------------------------------------------------------------------------

# The fill lies inside the seal ring's inner edge
seal = db.Region(top.begin_shapes_rec(layout.find_layer(39, 0))) if layout.find_layer(39, 0) is not None else db.Region()
if seal.is_empty():
    sys.exit("gds fill: no seal ring (EdgeSeal) in the layout")
frame = seal.holes().merged()
if frame.is_empty():
    sys.exit("gds fill: the seal ring encloses no area")
box = frame.bbox()
outside = db.Region(box) - frame

# Vias of the routing and the seal ring are no cells
all_cells = db.Region()
io_cells = db.Region()
sealed_cells = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith(("VIA", "sealring")) or instance.cell.is_pcell_variant():
        continue
    all_cells.insert(instance.bbox())
    if instance.cell.name.startswith(IO_CELL_PREFIXES):
        io_cells.insert(instance.bbox())
    if instance.cell.name.startswith(SEALED_CELL_PREFIXES):
        sealed_cells.insert(instance.bbox())
all_cells.merge()
io_cells.merge()
sealed_cells.merge()
print(f"gds fill: frame {box.width() * dbu:.1f} x {box.height() * dbu:.1f} um")

# ----------------------------------------------------------------------------
# Active and poly
# ----------------------------------------------------------------------------

# Every device shape of the design lies inside a cell, so the cell outlines
# keep the fill away from them. The seal ring's own active, poly, contact and
# implant rings reach inside its EdgeSeal hole, so they keep it away too.
keep_out = outside.sized(um(DEVICE_SPACE)) + all_cells.sized(um(DEVICE_SPACE))
for instance in top.each_inst():
    if not instance.cell.name.startswith("sealring"):
        continue
    for layer, datatype in SEAL_DEVICE_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            seal_shapes = db.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.trans)
            keep_out += seal_shapes.sized(um(DEVICE_SPACE))
keep_out.merge()

# Each tile is kept or dropped whole, so that its two squares keep their
# distance from each other
tiles = grid(box, TILE_X - DEVICE_SPACE, ACTIVE_SIZE + 0.6, TILE_X, TILE_Y)
tiles = tiles.not_interacting(keep_out)
active = db.Region()
poly = db.Region()
for polygon in tiles.each():
    tile = polygon.bbox()
    active.insert(db.Box(tile.left, tile.bottom, tile.left + um(ACTIVE_SIZE), tile.bottom + um(ACTIVE_SIZE)))
    poly_left = tile.left + um(ACTIVE_SIZE + DEVICE_SPACE)
    poly.insert(db.Box(poly_left, tile.bottom, poly_left + um(POLY_SIZE), tile.bottom + um(POLY_SIZE)))
total = place("Activ", ACTIVE_LAYER, active, db.Region())
total += place("GatPoly", POLY_LAYER, poly, db.Region())

# ----------------------------------------------------------------------------
# Metal
# ----------------------------------------------------------------------------

large_squares = grid(box, LARGE_SQUARE, LARGE_SQUARE, LARGE_PITCH, LARGE_PITCH)
small_squares = grid(box, SMALL_SQUARE, SMALL_SQUARE, SMALL_SQUARE + FILL_SPACE, SMALL_SQUARE + FILL_SPACE)


def metal_fill(name, layer, into_io):
    space = um(FILL_SPACE)
    blocked = drawn(layer, 0) + drawn(layer, PIN_DATATYPE) + drawn(layer, NO_FILL_DATATYPE)
    blocked += sealed_cells
    if not into_io:
        blocked += io_cells
    free = frame.sized(-space) - blocked.sized(space)
    # A large square lies wholly in the free area where its cut keeps its
    # whole area
    area = um(LARGE_SQUARE) * um(LARGE_SQUARE)
    large = (free & large_squares).with_area(area, area + 1, False)
    pieces = free & small_squares
    # An opening by half the least width drops every part narrower than it
    half = um(FILL_WIDTH / 2)
    pieces = pieces.sized(-half).sized(half) & pieces
    # Small pieces keep the filler space from the large squares
    pieces = pieces.not_interacting(large.sized(space))
    return place(name, layer, large + pieces, db.Region())


for name, layer, into_io in METAL_FILL:
    total += metal_fill(name, layer, into_io)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(gds_out, save)
print(f"gds fill: {total} fill shapes, wrote {gds_out}")

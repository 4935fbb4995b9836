# ============================================================================
# fill_metal.py  Fine Metal1 to Metal5 fill where the kit's leaves gaps
# ============================================================================

import math

import pya

# Given with -rd: input, output, row_origin, row_height

# The kit's filler places its tiles on a fixed grid and each tile needs a free
# square of tile plus spacing (2.5 um on Metal1 and Metal2, 3.0 um above), so
# the 3.34 um between the rails of a row and most routing channels stay
# empty. This pass cuts what is still free into pieces on a finer mesh.
# Where an obstacle cuts into a piece, the piece can fail the width rule
# across its inner corner, so every piece that fails width or space on its
# own is dropped.
METALS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
}
DRAWING  = 0
PIN      = 2
FILL     = 22
NOFILL   = 23
SLIT     = 24
TRANS    = (26, 0)
NO_FILL  = (160, 0)
EDGE_SEAL = (39, 0)

# Rules, in microns: MFil.c, MFil.b, MFil.a1, MFil.d
METAL_CLEARANCE = 0.42
FILL_SPACE      = 0.42
MIN_WIDTH       = 1.0
TRANS_CLEARANCE = 1.0

# The kit's tiles stand 1.5 um apart on Metal1 and Metal2 and 2.0 um above.
# Keeping 0.6 um from them leaves no room for a piece in those gaps, where
# the layer is already dense.
KIT_CLEARANCE = 0.6

# Mesh per layer: piece width and height, then pitch. Pieces run along the
# layer's routing direction, which fills the channels between wires best.
# Metal1 pieces sit on the row grid, centred between the rails, and are a
# multiple of the site wide. This fill never exceeds piece over pitch area,
# 34% on Metal1 and 67% above.
ROW_OFFSET = 1.09
MESH = {
    "Metal1": (3.84, 1.6, 4.8, float(row_height)),
    "Metal2": (2.0, 4.0, 2.6, 4.6),
    "Metal3": (4.0, 2.0, 4.6, 2.6),
    "Metal4": (2.0, 4.0, 2.6, 4.6),
    "Metal5": (4.0, 2.0, 4.6, 2.6),
}

# Macros and pads are larger than this, and none of them gets fill on a
# metal layer that it draws itself.
MACRO_SIZE = 20.0
THREADS    = 3

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def microns(value):
    return int(round(value / dbu))


def shapes(layer):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


# ----------------------------------------------------------------------------
# Region inside the seal ring
# ----------------------------------------------------------------------------
inside = pya.Region()
for polygon in shapes(EDGE_SEAL).merged().each():
    for hole in range(polygon.holes()):
        inside.insert(pya.Polygon(list(polygon.each_point_hole(hole))))
if inside.is_empty():
    raise RuntimeError("no seal ring in the layout")

die = top.bbox()
blocked = shapes(TRANS).sized(microns(TRANS_CLEARANCE)) + shapes(NO_FILL)

# ----------------------------------------------------------------------------
# Macro and pad keep-outs per layer
# ----------------------------------------------------------------------------
keepout = {name: pya.Region() for name in METALS}
for instance in top.each_inst():
    bounds = instance.bbox()
    cell = instance.cell
    if cell.name.startswith("VIA_") or bounds.width() >= die.width() / 2:
        continue
    if max(bounds.width(), bounds.height()) < microns(MACRO_SIZE):
        continue
    for name, number in METALS.items():
        index = layout.find_layer(number, DRAWING)
        if index is not None and not cell.bbox_per_layer(index).empty():
            keepout[name].insert(bounds)

# ----------------------------------------------------------------------------
# Fill per layer
# ----------------------------------------------------------------------------
class Collector(pya.TileOutputReceiver):
    def __init__(self, region):
        self.region = region

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.region.insert(obj)


mesh_layer = layout.layer(1023, 0)
summary = []
for name, number in METALS.items():
    width, height, pitch_x, pitch_y = MESH[name]
    origin_y = float(row_origin) + ROW_OFFSET if name == "Metal1" else 0.0
    origin_x = math.floor(die.left * dbu / pitch_x) * pitch_x
    origin_y += math.floor((die.bottom * dbu - origin_y) / pitch_y) * pitch_y
    columns = math.ceil((die.right * dbu - origin_x) / pitch_x) + 1
    rows = math.ceil((die.top * dbu - origin_y) / pitch_y) + 1

    # A helper layer holds one mesh square, arrayed over the die. Tiles are
    # whole multiples of the pitch, so no piece is cut at a tile edge.
    unit = layout.create_cell(f"fill_metal_{name}_unit")
    unit.shapes(mesh_layer).insert(pya.Box(0, 0, microns(width), microns(height)))
    mesh = layout.create_cell(f"fill_metal_{name}_mesh")
    mesh.insert(pya.CellInstArray(unit.cell_index(), pya.Trans(microns(origin_x), microns(origin_y)),
                                  pya.Vector(microns(pitch_x), 0), pya.Vector(0, microns(pitch_y)),
                                  columns, rows))

    closed = shapes((number, NOFILL)) + shapes((number, SLIT)) + blocked + keepout[name]

    pieces = pya.Region()
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = THREADS
    processor.tile_size(20 * pitch_x, 20 * pitch_y)
    processor.tile_origin(origin_x, origin_y)
    processor.tile_border(2.0, 2.0)
    processor.input("inside", inside)
    processor.input("drawn", top.begin_shapes_rec(layout.layer(number, DRAWING)))
    processor.input("pins", top.begin_shapes_rec(layout.layer(number, PIN)))
    processor.input("kit", top.begin_shapes_rec(layout.layer(number, FILL)))
    processor.input("closed", closed)
    processor.input("mesh", mesh.begin_shapes_rec(mesh_layer))
    processor.output("pieces", Collector(pieces))
    processor.var("clearance", microns(METAL_CLEARANCE))
    processor.var("kit_clearance", microns(KIT_CLEARANCE))
    processor.var("half", microns(MIN_WIDTH) // 2)
    processor.var("width", microns(MIN_WIDTH))
    processor.var("space", microns(FILL_SPACE))
    processor.queue("""
        var obstacles = drawn + pins;
        var free = inside - obstacles.sized(clearance) - kit.sized(kit_clearance) - closed;
        free = free.sized(-half).sized(half);
        var cut = (free & mesh & _tile).sized(-half).sized(half);
        var faults = cut.width_check(width).polygons(1) + cut.space_check(space).polygons(1);
        _output(pieces, cut - cut.interacting(faults))
    """)
    processor.execute(f"{name} fill")

    mesh.delete()
    unit.delete()
    top.shapes(layout.layer(number, FILL)).insert(pieces)
    summary.append(f"{name} {pieces.count()} pieces {pieces.area() * dbu * dbu / 1e6:.3f} mm2")

layout.delete_layer(mesh_layer)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
for line in summary:
    print(f"[INFO] {line}")

# ============================================================================
# fill_front.py  Activ and GatPoly fill outside every cell
# ============================================================================

import pya

# Given with -rd: input, output

# The kit's Activ and GatPoly fill script does not finish on a die this size,
# so these two layers are filled here, in tiles, wherever no cell lies: the
# notch, the ring between pads and core, and the macro halos. Inside the rows
# the fill cells carry both layers.
ACTIV_FILL   = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL    = (39, 0)

# One tile, in microns: an Activ square, then two GatPoly bars 1.1 um away
# (GFil.d), and 1.1 um again to the next tile's square. Rows are 1.0 um apart
# (AFil.b) and bars 0.8 um (GFil.c).
TILE         = (10.8, 5.0)
ACTIV_BOX    = (0.0, 0.0, 4.6, 4.0)
GATPOLY_BARS = [(5.7, 0.0, 9.7, 1.4), (5.7, 2.2, 9.7, 3.6)]

# Every rule from fill to a cell's own shapes is 1.5 um or less (AFil.c, d,
# i, GFil.d, e), and fill stays as far inside the seal ring.
CELL_CLEARANCE = 1.5
SEAL_CLEARANCE = 5.0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def microns(value):
    return int(round(value / dbu))


def box(coordinates):
    return pya.Box(*[microns(value) for value in coordinates])


# ----------------------------------------------------------------------------
# Region to fill
# ----------------------------------------------------------------------------
seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
inside = pya.Region()
for polygon in seal.merged().each():
    for hole in range(polygon.holes()):
        inside.insert(pya.Polygon(list(polygon.each_point_hole(hole))))
if inside.is_empty():
    raise RuntimeError("no seal ring in the layout")

die = top.bbox()
cells = pya.Region()
for instance in top.each_inst():
    bounds = instance.bbox()
    if bounds.width() < die.width() / 2:
        cells.insert(bounds)

region = inside.sized(-microns(SEAL_CLEARANCE)) - cells.merged().sized(microns(CELL_CLEARANCE))

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
tile = layout.create_cell("fill_front_tile")
tile.shapes(layout.layer(*ACTIV_FILL)).insert(box(ACTIV_BOX))
for bar in GATPOLY_BARS:
    tile.shapes(layout.layer(*GATPOLY_FILL)).insert(box(bar))

holder = layout.create_cell("fill_front_holder")
holder.fill_region(region, tile.cell_index(), box((0.0, 0.0) + TILE), pya.Point(0, 0))

# The fill goes into the top cell as plain shapes, and the flattened tile
# cell goes with its last instance.
holder.flatten(True)
tiles = holder.shapes(layout.layer(*ACTIV_FILL)).size()
for layer in (ACTIV_FILL, GATPOLY_FILL):
    index = layout.layer(*layer)
    top.shapes(index).insert(holder.shapes(index))
holder.delete()

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"[INFO] {tiles} fill tiles in {region.area() * dbu * dbu / 1e6:.3f} mm2 free of cells")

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

# Every tile is an Activ block crossed by a GatPoly bar, as in the kit's own
# fill pattern, with the bar 0.3 um past the block's edges (GFil.j 0.18).
# Blocks stand 1.0 um apart (AFil.b) and bars 0.9 um end to end (GFil.c
# 0.8). Without this fill the die holds about 28% Activ, so the large tile
# is dense (56% Activ, 23% GatPoly) to bring it above the 35% minimum. The
# free area lies mostly in the notch and the ring, where no 800 um window
# gets near the 65% maximum. The small tile takes what the large one leaves
# at edges and in narrow gaps.
LARGE_TILE = {
    "pitch":   (5.0, 5.0),
    "activ":   (0.5, 0.6, 4.5, 4.1),
    "gatpoly": (1.8, 0.3, 3.2, 4.4),
}
SMALL_TILE = {
    "pitch":   (3.0, 3.2),
    "activ":   (0.5, 0.8, 2.5, 2.4),
    "gatpoly": (1.1, 0.5, 1.9, 2.7),
}

# Every rule from fill to a cell's own shapes is 1.5 um or less (AFil.c, d,
# i, GFil.d, e), and fill stays as far inside the seal ring. Between the two
# tile sizes, 1.0 um keeps both layers' fill spacing.
CELL_CLEARANCE = 1.5
SEAL_CLEARANCE = 5.0
TILE_MARGIN    = 1.0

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

# Vias from the DEF carry no front-end layers, so they do not block fill.
die = top.bbox()
cells = pya.Region()
for instance in top.each_inst():
    bounds = instance.bbox()
    if bounds.width() < die.width() / 2 and not instance.cell.name.startswith("VIA_"):
        cells.insert(bounds)

region = inside.sized(-microns(SEAL_CLEARANCE)) - cells.merged().sized(microns(CELL_CLEARANCE))
region.merge()

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
holder = layout.create_cell("fill_front_holder")
for name, tile in (("large", LARGE_TILE), ("small", SMALL_TILE)):
    cell = layout.create_cell(f"fill_front_{name}")
    cell.shapes(layout.layer(*ACTIV_FILL)).insert(box(tile["activ"]))
    cell.shapes(layout.layer(*GATPOLY_FILL)).insert(box(tile["gatpoly"]))

    footprint = box((0.0, 0.0) + tile["pitch"])
    left = pya.Region()
    holder.fill_region(region, cell.cell_index(), footprint, pya.Point(0, 0), left,
                       pya.Vector(microns(TILE_MARGIN), microns(TILE_MARGIN)))
    region = left

# The fill goes into the top cell as plain shapes, and the flattened tile
# cells go with their last instances.
holder.flatten(True)
for layer in (ACTIV_FILL, GATPOLY_FILL):
    index = layout.layer(*layer)
    top.shapes(index).insert(holder.shapes(index))
activ = pya.Region(holder.shapes(layout.layer(*ACTIV_FILL)))
large = activ.with_bbox_width(box(LARGE_TILE["activ"]).width(), inverse=False).count()
holder.delete()

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"[INFO] {large} large and {activ.count() - large} small fill tiles, "
      f"{activ.area() * dbu * dbu / 1e6:.3f} mm2 of Activ")

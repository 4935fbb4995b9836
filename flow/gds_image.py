# ============================================================================
# gds_image.py  Picture of the routed chip from its GDS
# ============================================================================

import pya

# Drawing layers only, so that metal fill and the cells' inner layers stay out
layers = [
    ("Activ",     1, 0, 0xd0d0d0),
    ("Metal1",    8, 0, 0x6fa8dc),
    ("Metal2",   10, 0, 0xe06666),
    ("Metal3",   30, 0, 0x93c47d),
    ("Metal4",   50, 0, 0xf6b26b),
    ("Metal5",   67, 0, 0x8e7cc3),
    ("TopMetal1", 126, 0, 0xc9a000),
    ("TopMetal2", 134, 0, 0x7f6000),
    ("Seal ring", 39, 0, 0x404040),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, False)
view.clear_layers()

for name, layer, datatype, color in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (layer, datatype)
    properties.name = name
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.update_content()
view.save_image(png_file, int(size), int(size))

import pya

# LAYERS AND COLOURS
# ASAP7 GDS numbers of M3 to M7, upper layers drawn over lower ones. M2 and
# the M8 and M9 supply mesh would hide the rest.
LAYERS = [
    ("M3", 30, 0x606060, 9),
    ("M4", 40, 0x40c040, 5),
    ("M5", 50, 0x40a0ff, 5),
    ("M6", 60, 0xffc000, 0),
    ("M7", 70, 0xff4040, 0),
]

# IMAGE
# The names gds and png come from klayout's -rd options.
view = pya.LayoutView()
view.load_layout(gds, False)
view.clear_layers()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
for name, number, colour, pattern in LAYERS:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % number
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 584)

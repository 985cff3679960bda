# dpc_lane layout picture

import pya

# Colours of the routing layers, lowest first
# M1 and the device layers of 14,000 cells would cover the wires, so only
# M2 to M6 and the outline are drawn. The M6 straps are hatched so that the
# wires below them stay visible.
layers = [
    (20, 0x3b6fd4, 0),
    (30, 0x2ca25f, 0),
    (40, 0xd7301f, 0),
    (50, 0xf0a020, 0),
    (60, 0x8c6bb1, 5),
    (235, 0x000000, 1),
]

# Load the layout
view = pya.LayoutView()
view.load_layout(gds_file, False)  # noqa: F821
view.clear_layers()
for number, colour, pattern in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# Write the picture
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png_file, 1200, 620)  # noqa: F821
print(f"picture: wrote {png_file}")  # noqa: F821

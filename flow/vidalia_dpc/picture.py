# Vidalia-DPC placement picture

import os
import sys

import pya

# Styles of the boxes and cell categories
# Each entry is a layer, a colour, a dither pattern (0 solid, 1 hollow, 5
# and 9 light hatches) and a frame width in pixels. The cells get a 2-pixel
# frame because a standard cell is less than a pixel tall at this scale.
styles = {
    "tap_fill": (10, 0xe2e2e2, 0, 1),
    "prefix": (11, 0x1f5fbf, 0, 2),
    "pointer": (12, 0xe07000, 0, 2),
    "config": (13, 0x1a9a3a, 0, 2),
    "axi_slave": (14, 0xd0202a, 0, 2),
    "output_bank": (15, 0x8a3fbf, 0, 2),
    "memory_wrapper": (16, 0x8c5a2b, 0, 2),
    "repair": (17, 0xc8a800, 0, 2),
    "other": (18, 0x00a0b0, 0, 2),
    "clock": (19, 0xff00c0, 0, 2),
    "lane": (2, 0x304a80, 5, 2),
    "sram": (3, 0x606060, 9, 2),
    "block": (4, 0x000000, 9, 1),
    "fence": (5, 0xb00060, 1, 3),
    "core": (6, 0x909090, 1, 1),
    "die": (7, 0x000000, 1, 2),
    "label": (8, 0x000000, 1, 1),
    "fence_label": (9, 0xb00060, 1, 1),
}
legend_names = {
    "prefix": "u_prefix (T1, T2)",
    "pointer": "u_pointer",
    "config": "u_config",
    "axi_slave": "u_axi_slave",
    "output_bank": "u_output_bank (T3)",
    "memory_wrapper": "u_sram* wrapper",
    "clock": "clock cells (enlarged)",
    "repair": "repair buffers",
    "other": "other cells",
    "tap_fill": "taps, end caps, fill",
    "lane": "dpc_lane",
    "sram": "fakeram_256x128",
    "block": "other macros",
    "fence": "fence",
}
kinds = ("die", "core", "fence", "lane", "sram", "block", "cell")
categories = [key for key in legend_names if key not in kinds]


# KLayout ends with status 0 on sys.exit with a message, so every failure
# prints its message and exits with 1.
def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


# Check the inputs
boxes_file = globals().get("boxes_file")
png_file = globals().get("png_file")
if not boxes_file or not png_file:
    fail("give -rd boxes_file=... and -rd png_file=...")
if not os.path.isfile(boxes_file):
    fail(f"cannot read {boxes_file}")

# Read the boxes
boxes = []
with open(boxes_file) as channel:
    for number, line in enumerate(channel, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            kind, name = fields[0], fields[1]
            box = pya.DBox(*(float(value) for value in fields[2:6]))
        except (IndexError, ValueError):
            fail(f"{boxes_file}:{number}: cannot read '{line.strip()}'")
        if len(fields) != 6 or kind not in kinds or (kind == "cell" and name not in categories):
            fail(f"{boxes_file}:{number}: unknown box '{line.strip()}'")
        boxes.append((kind, name, box))

cell_count = sum(1 for kind, _, _ in boxes if kind == "cell")
dies = [box for kind, _, box in boxes if kind == "die"]
if cell_count == 0 or not dies:
    fail(f"{boxes_file} holds no die or no cells")
die = dies[0]
print(f"picture: read {len(boxes)} boxes, {cell_count} of them cells, from {boxes_file}")

# Build the layout
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vidalia_dpc_picture")
layers = {key: layout.layer(style[0], 0) for key, style in styles.items()}
text_size = 3.2
for kind, name, box in boxes:
    style = name if kind == "cell" else kind

    # Widen the clock cells
    # The few root cells of a placed top are a pixel wide at this scale,
    # so they are drawn at least 4 um square.
    if style == "clock":
        box = box.enlarged(max(0.0, (4.0 - box.width()) / 2), max(0.0, (4.0 - box.height()) / 2))
    top.shapes(layers[style]).insert(box)

    # Label the fences
    if kind == "fence":
        text = pya.DText(name, pya.DTrans(box.center().x, box.center().y))
        text.size = text_size
        text.halign = pya.HAlign.HAlignCenter
        text.valign = pya.VAlign.VAlignCenter
        top.shapes(layers["fence_label"]).insert(text)

    # Label the lanes and memories
    if kind in ("lane", "sram"):
        centre = box.center()
        rotation = 1 if box.height() > box.width() else 0
        text = pya.DText(name.split("/")[0], pya.DTrans(rotation, False, centre.x, centre.y))
        text.size = text_size * (1.6 if kind == "lane" else 1.0)
        text.halign = pya.HAlign.HAlignCenter
        text.valign = pya.VAlign.VAlignCenter
        top.shapes(layers["label"]).insert(text)

# Draw the legend beside the die
counts = {}
for kind, name, _ in boxes:
    key = name if kind == "cell" else kind
    counts[key] = counts.get(key, 0) + 1

legend_x = die.right + 12.0
legend_y = die.top - 6.0
for key, title in legend_names.items():
    if key not in counts:
        continue
    top.shapes(layers[key]).insert(pya.DBox(legend_x, legend_y - 5.0, legend_x + 9.0, legend_y))
    text = pya.DText(f"{title}  {counts[key]}", pya.DTrans(legend_x + 12.0, legend_y - 2.5))
    text.size = text_size
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(layers["label"]).insert(text)
    legend_y -= 10.0

# Set up the view
view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).set_cell_name(top.name)
view.clear_layers()
for number, colour, pattern, width in styles.values():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Write the picture
# Font 2 is a vector font, so the labels scale with their size in microns.
# The default font keeps a fixed pixel size.
width = 1400
frame = pya.DBox(die.left - 6.0, die.bottom - 6.0, die.right + 110.0, die.top + 6.0)
height = int(round(width * frame.height() / frame.width()))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.save_image_with_options(png_file, width, height, 0, 2, 0, frame, False)
print(f"picture: wrote {png_file}, {width} x {height} pixels")

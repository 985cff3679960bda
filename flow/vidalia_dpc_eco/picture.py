# Vidalia-DPC ECO picture

import os
import sys

import pya

# Set the styles of the boxes and cell categories
# Each entry is a layer, a colour, a dither pattern (0 solid, 1 hollow, 5
# and 9 light hatches) and a frame width in pixels, as in the top's picture.
# The new cells get a fill that no category uses, in a dark frame.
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
    "wire": (30, 0x303030, 0, 1),
    "new": (20, 0x66ff00, 0, 1),
    "label": (8, 0x000000, 1, 1),
    "fence_label": (9, 0xb00060, 1, 1),
}
frame_colours = {"new": 0x1a6b00}
legend_names = {
    "new": "ECO new cells (enlarged)",
    "wire": "ECO rerouted wires",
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

# Set the styles of the close view
# Every cell that the ECO left is drawn pale under the rerouted wires,
# which get a colour for each metal layer, and the new cells on top.
close_styles = {
    "pale": (10, 0xc9c9c9, 0, 0),
    "tap_fill": (11, 0xefefef, 0, 0),
    "lane": (2, 0x304a80, 5, 2),
    "sram": (3, 0x606060, 9, 2),
    "block": (4, 0x000000, 9, 1),
    "core": (6, 0x909090, 1, 1),
    "die": (7, 0x000000, 1, 2),
    "M1": (31, 0x7f7f7f, 0, 1),
    "M2": (32, 0x0050ff, 0, 1),
    "M3": (33, 0xe00000, 0, 1),
    "M4": (34, 0xff8c00, 0, 1),
    "M5": (35, 0x9a00d0, 0, 1),
    "M6": (36, 0x00a8b8, 0, 1),
    "M7": (37, 0x8b4513, 0, 1),
    "new": (20, 0x66ff00, 0, 1),
    "fence": (5, 0xb00060, 1, 3),
    "label": (8, 0x000000, 1, 1),
    "fence_label": (9, 0xb00060, 1, 1),
}
close_frame_colours = {"new": 0x000000}
close_legend_names = {
    "new": "ECO new cells (enlarged)",
    "M1": "rerouted wires, M1",
    "M2": "rerouted wires, M2",
    "M3": "rerouted wires, M3",
    "M4": "rerouted wires, M4",
    "M5": "rerouted wires, M5",
    "M6": "rerouted wires, M6",
    "M7": "rerouted wires, M7",
    "pale": "other cells",
    "tap_fill": "taps, end caps, fill",
    "lane": "dpc_lane",
    "sram": "fakeram_256x128",
    "block": "other macros",
    "fence": "fence",
}
kinds = ("die", "core", "fence", "lane", "sram", "block", "cell", "new", "wire")
categories = [key for key in legend_names if key not in kinds]


# KLayout ends with status 0 on sys.exit with a message, so every failure
# prints its message and exits with 1.
def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


# Check the inputs
boxes_file = globals().get("boxes_file")
png_file = globals().get("png_file")
view_name = globals().get("view")
if not boxes_file or not png_file:
    fail("give -rd boxes_file=... and -rd png_file=...")
if not os.path.isfile(boxes_file):
    fail(f"cannot read {boxes_file}")

# Read the boxes
# A wire segment carries its net name as a seventh field.
boxes = []
nets = set()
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
        size = 7 if kind == "wire" else 6
        if len(fields) != size or kind not in kinds or (kind == "cell" and name not in categories):
            fail(f"{boxes_file}:{number}: unknown box '{line.strip()}'")
        if kind == "wire":
            nets.add(fields[6])
        boxes.append((kind, name, box))

counts = {}
for kind, name, _ in boxes:
    counts[kind] = counts.get(kind, 0) + 1
dies = [box for kind, _, box in boxes if kind == "die"]
if not counts.get("cell") or not counts.get("new") or not counts.get("wire") or not dies:
    fail(f"{boxes_file} holds no die, no cells, no new cells or no wires")
die = dies[0]
print(f"picture: read {len(boxes)} boxes from {boxes_file}: {counts.get('cell')} cells, "
      f"{counts.get('new')} new cells, {counts.get('wire')} wire segments of {len(nets)} nets")

# Choose the frame
# A close view is a fence by name or a box in microns, with a margin
# round it and the legend to its right.
fences = {}
for kind, name, box in boxes:
    if kind == "fence":
        fences[name] = fences[name] + box if name in fences else box
close = view_name is not None
if not close:
    area = die
elif view_name in fences:
    area = fences[view_name]
else:
    try:
        area = pya.DBox(*(float(value) for value in view_name.split(",")))
    except (TypeError, ValueError):
        fail(f"view '{view_name}' is neither a fence ({', '.join(sorted(fences))}) nor x0,y0,x1,y1")
    if len(view_name.split(",")) != 4 or area.empty() or area.width() <= 0 or area.height() <= 0:
        fail(f"view '{view_name}' is not a box x0,y0,x1,y1")
    if not area.overlaps(die):
        fail(f"view '{view_name}' lies outside the die {die}")

# Size the text, margins and legend from the frame
# The whole view has the 3.2 um text and 6 um margin of the top's picture,
# and a close view keeps their ratio to the frame's height.
text_size = 3.2 * (area.height() + 12.0) / (die.height() + 12.0)
margin = 1.875 * text_size
inside = pya.DBox(area.left - margin, area.bottom - margin, area.right + margin, area.top + margin)
frame = pya.DBox(inside.left, inside.bottom, inside.right + 32.5 * text_size, inside.top)
print(f"picture: frame {frame.left:.1f} {frame.bottom:.1f} {frame.right:.1f} {frame.top:.1f} um")

# Build the layout
active = close_styles if close else styles
legend = close_legend_names if close else legend_names
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vidalia_dpc_eco_picture")
layers = {key: layout.layer(style[0], 0) for key, style in active.items()}
shown = {}
for kind, name, box in boxes:
    if kind == "cell":
        style = name
    elif kind == "wire" and close:
        style = name
    else:
        style = kind
    if close and kind == "cell" and name != "tap_fill":
        style = "pale"
    if style not in layers:
        fail(f"no style for {kind} {name}")

    # Clip the close view
    # Shapes that reach past the fence margin would run under the legend.
    if not box.touches(inside):
        continue
    shown[style] = shown.get(style, 0) + 1
    whole = box
    if close:
        box = box & inside

    # Widen the clock and new cells
    # A standard cell is less than a pixel tall in the whole view, so the
    # few clock roots are drawn at least 4 um square and the new cells 3 um.
    # In a close view the new cells are drawn at least 0.8 um square, or
    # the rerouted wires over them hide them.
    if close:
        minimum = 0.8 if style == "new" else 0.0
    else:
        minimum = {"clock": 4.0, "new": 3.0}.get(style, 0.0)
    if minimum:
        box = box.enlarged(max(0.0, (minimum - box.width()) / 2), max(0.0, (minimum - box.height()) / 2))
    top.shapes(layers[style]).insert(box)

    # Label the fences
    # A close view puts the label near the bottom of the fence, clear of
    # the lane names and of the logic in its upper half.
    if kind == "fence":
        if close:
            position = pya.DPoint(whole.center().x, whole.bottom + 2.0 * text_size)
        else:
            position = whole.center()
        if inside.contains(position):
            text = pya.DText(f"{name} fence" if close else name, pya.DTrans(position.x, position.y))
            text.size = text_size * (1.5 if close else 1.0)
            text.halign = pya.HAlign.HAlignCenter
            text.valign = pya.VAlign.VAlignCenter
            top.shapes(layers["fence_label"]).insert(text)

    # Label the lanes and memories
    # A close view names only those that lie wholly in its frame.
    if kind in ("lane", "sram") and whole.inside(inside):
        centre = box.center()
        rotation = 1 if box.height() > box.width() else 0
        text = pya.DText(name.split("/")[0], pya.DTrans(rotation, False, centre.x, centre.y))
        text.size = text_size * (1.6 if kind == "lane" else 1.0)
        text.halign = pya.HAlign.HAlignCenter
        text.valign = pya.VAlign.VAlignCenter
        top.shapes(layers["label"]).insert(text)

# Draw the legend beside the frame
legend_x = area.right + 3.75 * text_size
legend_y = inside.top - 2.0 * margin
for key, title in legend.items():
    if key not in shown:
        continue
    top.shapes(layers[key]).insert(pya.DBox(legend_x, legend_y - 1.6 * text_size,
                                            legend_x + 2.8 * text_size, legend_y))
    text = pya.DText(f"{title}  {shown[key]}", pya.DTrans(legend_x + 3.8 * text_size, legend_y - 0.8 * text_size))
    text.size = text_size
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(layers["label"]).insert(text)
    print(f"picture: legend {title}: {shown[key]}")
    legend_y -= 3.1 * text_size

# Note the rerouted nets under the legend
legend_y -= 0.5 * text_size
text = pya.DText(f"{len(nets)} rerouted nets, {counts['wire']} segments",
                 pya.DTrans(legend_x, legend_y - 0.8 * text_size))
text.size = text_size
text.valign = pya.VAlign.VAlignCenter
top.shapes(layers["label"]).insert(text)

# Set up the view
# KLayout paints each entry of its layer list over the ones before it.
view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).set_cell_name(top.name)
view.clear_layers()
for key, (number, colour, pattern, width) in active.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = (close_frame_colours if close else frame_colours).get(key, colour)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Write the picture
# Font 2 is a vector font, so the labels scale with their size in microns.
# The default font keeps a fixed pixel size.
if close:
    height = 1400
    width = int(round(height * frame.width() / frame.height()))
else:
    width = 1400
    height = int(round(width * frame.height() / frame.width()))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.save_image_with_options(png_file, width, height, 0, 2, 0, frame, False)
print(f"picture: wrote {png_file}, {width} x {height} pixels")

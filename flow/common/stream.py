# GDS stream of a routed level, shared by the lane and the top

# Run as: klayout -zz -rd design_name=... -rd def_file=... -rd gds_file=...
#   [-rd lane_gds=... -rd lane_lef=...] -r flow/common/stream.py
# Every cell read from the LEF is emptied and filled again from the kit's
# GDS, so the standard cells stay instances. With lane_gds given (the top),
# the table memories' and the lane's LEF are read as well, and the lane's
# own routed GDS is merged into the lane cell. With wire_boxes given, the
# wire boxes listed there (layer and corners in um, as
# flow/vidalia_dpc/wire_shapes.py writes them from the database) are added
# to the design's own cell.

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ("L", "R", "SL")
lane_name = "dpc_lane"
merge_lane = "lane_gds" in globals()

# Load the layer map and the LEF views
# The platform's technology file names its LEF relative to the DEF, so the
# LEF paths are given here in full.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours
]
if merge_lane:
    lef_files += [os.path.join(platform, "lef", "fakeram_256x128.lef"), os.path.abspath(lane_lef)]  # noqa: F821
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

# Read the routed design
print(f"stream: reading {def_file}")  # noqa: F821
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design_name)  # noqa: F821
if top is None:
    print(f"stream: no cell {design_name} in the DEF")  # noqa: F821
    sys.exit(1)

# Replace the LEF cells by the cells' own layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for flavour in flavours:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

# Merge the lane
# Its shapes and instances are copied into the lane cell. Standard cells
# map to the top's own, and the lane's via cells are kept under names of
# their own, because the top may use the same via names for other cuts.
if merge_lane:
    lane_layout = pya.Layout()
    lane_layout.read(lane_gds)  # noqa: F821
    lane_source = lane_layout.cell(lane_name)
    lane_target = layout.cell(lane_name)
    if lane_source is None or lane_target is None:
        print(f"stream: {lane_name} missing in {lane_gds} or in the DEF")  # noqa: F821
        sys.exit(1)
    for layer in lane_layout.layer_indexes():
        target_layer = layout.layer(lane_layout.get_info(layer))
        lane_target.shapes(target_layer).insert(lane_source.shapes(layer))
    copied = {}
    for instance in lane_source.each_inst():
        child = lane_layout.cell(instance.cell_index)
        existing = layout.cell(child.name)
        if existing is not None and not child.name.startswith("VIA") and not existing.is_empty():
            target_index = existing.cell_index()
        else:
            if child.name not in copied:
                copy = layout.create_cell(f"{lane_name}_{child.name}")
                copy.copy_tree(child)
                copied[child.name] = copy.cell_index()
            target_index = copied[child.name]
        array = instance.cell_inst.dup()
        array.cell_index = target_index
        lane_target.insert(array)
    print(f"stream: merged {lane_gds}, {len(copied)} lane cells copied")  # noqa: F821

# Add the database's own wire boxes
# The DEF gives a wire's end extension to the whole path, the database to
# each segment, so a segment that the DEF ends short is drawn again here.
if "wire_boxes" in globals():
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 0 and info.name:
            layers.setdefault(info.name, index)
    added = 0
    with open(wire_boxes) as boxes:  # noqa: F821
        for line in boxes:
            name, x0, y0, x1, y1 = line.split()
            if name not in layers:
                print(f"stream: no layer {name} for the wire boxes")
                sys.exit(1)
            top.shapes(layers[name]).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))
            added += 1
    print(f"stream: added {added} wire boxes from {wire_boxes}")  # noqa: F821

# Keep the design's own tree only
# The table memories have no layout in the kit and stay empty, as in the
# platform's own stream.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design_name).copy_tree(top)  # noqa: F821
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
orphans = [
    cell.name
    for cell in result.each_cell()
    if cell.name != design_name and cell.parent_cells() == 0  # noqa: F821
]
for name in empty:
    print(f"stream: cell {name} has no layout")
for name in orphans:
    print(f"stream: cell {name} is not placed")
if empty or orphans:
    sys.exit(1)

# Write without time stamps, so that an unchanged layout streams to the
# same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(gds_file, save_options)  # noqa: F821
print(f"stream: wrote {gds_file} with {result.cells()} cells")  # noqa: F821

# dpc_lane GDS stream

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ("L", "R", "SL")

# Load the layer map and the LEF views
# The platform's technology file names its LEF relative to the DEF, so the
# LEF paths are given here in full.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
    for flavour in flavours
]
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
# Every cell read from the LEF is emptied and filled again from the kit's
# GDS, so the standard cells stay instances.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in flavours:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

# Keep the design's own tree only
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design_name).copy_tree(top)  # noqa: F821
empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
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

#!/usr/bin/env python3
# DRC windows against the ECO area

import argparse
import glob
import math
import os
import re
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY = (235, 0)


def fail(message):
    print(f"drc_windows: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# Read the arguments
parser = argparse.ArgumentParser(description="which sampled drc windows meet the ECO area")
parser.add_argument("drc", help="sign-off's drc folder (window*.gds)")
parser.add_argument("area", help="boxes from scripts/eco_area.tcl")
parser.add_argument("--out", help="report file")
args = parser.parse_args()

# Read the boxes
boxes = {}
try:
    with open(args.area) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                fail(f"{args.area}:{number}: cannot read '{line.strip()}'")
            boxes[fields[0]] = tuple(float(value) for value in fields[1:])
except (OSError, ValueError) as error:
    fail(f"{args.area}: {error}")
for name in ("die", "middle_fence", "new_cells", "eco"):
    if name not in boxes:
        fail(f"{args.area} has no {name} box")
die = boxes["die"]

# Lay the die's window grid
# Sign-off cuts the die into windows of about 10 um, so the grid is the die
# split evenly into whole columns and rows.
columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
rows = math.ceil((die[3] - die[1]) / WINDOW_UM)
pitch_x = (die[2] - die[0]) / columns
pitch_y = (die[3] - die[1]) / rows
print(f"drc_windows: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
      f"{columns} x {rows} = {columns * rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um")

# Place each checked window
# A window's stream holds the shapes that touch the window, cut at a small
# halo round it, so the window is the grid cell whose halo holds the most
# shapes whole. Long straps and wires are not cut, so the best cell must
# hold half of them and more than any other. Only the cells next to the
# shapes' median are tried.
files = glob.glob(os.path.join(args.drc, "window*.gds"))
if not files:
    fail(f"no window*.gds in {args.drc}")
windows = {}
HALO_UM = 0.8
for path in sorted(files, key=lambda name: int(re.sub(r"\D", "", os.path.basename(name)) or -1)):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    top = layout.top_cell()
    boxes_in_window = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        for shape in db.Region(top.begin_shapes_rec(index)).each():
            boxes_in_window.append(shape.bbox().to_dtype(layout.dbu))
    if not boxes_in_window:
        fail(f"{path} holds no shape")
    middle_x = statistics.median(box.center().x for box in boxes_in_window)
    middle_y = statistics.median(box.center().y for box in boxes_in_window)
    near_column = int((middle_x - die[0]) / pitch_x)
    near_row = int((middle_y - die[1]) / pitch_y)
    ranked = []
    for column in range(max(0, near_column - 1), min(columns, near_column + 2)):
        for row in range(max(0, near_row - 1), min(rows, near_row + 2)):
            cell = db.DBox(die[0] + column * pitch_x, die[1] + row * pitch_y,
                           die[0] + (column + 1) * pitch_x, die[1] + (row + 1) * pitch_y).enlarged(HALO_UM, HALO_UM)
            ranked.append((sum(1 for box in boxes_in_window if cell.contains(box.p1) and cell.contains(box.p2)), column, row))
    ranked.sort(reverse=True)
    best, column, row = ranked[0]
    if best < 0.5 * len(boxes_in_window) or ranked[1][0] >= best:
        fail(f"{path}: no single window holds its shapes (best {best} of {len(boxes_in_window)})")
    if (column, row) in windows:
        fail(f"{path} and {windows[(column, row)]} fall on the same window ({column}, {row})")
    windows[(column, row)] = os.path.basename(path)
print(f"drc_windows: {len(windows)} windows checked in {args.drc}")


# Count the windows that meet each box
def grid_span(box):
    first_column = max(0, int((box[0] - die[0]) / pitch_x))
    last_column = min(columns - 1, int((box[2] - die[0]) / pitch_x))
    first_row = max(0, int((box[1] - die[1]) / pitch_y))
    last_row = min(rows - 1, int((box[3] - die[1]) / pitch_y))
    return [(column, row) for column in range(first_column, last_column + 1)
            for row in range(first_row, last_row + 1)]


lines = [f"die grid {columns} x {rows} = {columns * rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um, "
         f"{len(windows)} checked by sign-off's drc"]
for name in ("middle_fence", "new_cells", "rerouted_wires", "eco"):
    if name not in boxes:
        continue
    box = boxes[name]
    span = grid_span(box)
    checked = sorted(tile for tile in span if tile in windows)
    lines.append(f"{name} ({box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f} um): "
                 f"{len(checked)} of {len(span)} windows checked")
    for column, row in checked:
        x0, y0 = die[0] + column * pitch_x, die[1] + row * pitch_y
        lines.append(f"  {windows[(column, row)]:<16} column {column:2d} row {row:2d} "
                     f"({x0:.1f} {y0:.1f} {x0 + pitch_x:.1f} {y0 + pitch_y:.1f} um)")
for line in lines:
    print(f"drc_windows: {line}")
if args.out:
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"drc_windows: wrote {args.out}")

# Hand-off layout read-back
#
# klayout -b -r scripts/handoff_gds.py -rd handoff_dir=build/handoff

import re
import sys

import klayout.db as db

check = "handoff_gds"
misses = 0


def judge(name, ok, text):
    global misses
    if not ok:
        misses += 1
    print(f"{check}: {'PASS' if ok else 'FAIL'} {name} {text}", flush=True)


def abandon(reason):
    print(f"{check}: FAIL {reason}")
    print(f"{check}: SUMMARY FAIL, the read-back could not run")
    sys.exit(1)


def lef_size(path, macro):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        abandon(f"cannot read {path}: {error}")
    match = re.search(rf"MACRO {macro}\b.*?\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.S)
    if not match:
        abandon(f"{path} gives no SIZE for {macro}")
    return float(match.group(1)), float(match.group(2))


folder = globals().get("handoff_dir", "build/handoff")

# Read each layout and judge its top cell against the abstract
for design, children in (("dpc_lane", {}), ("vidalia_dpc", {"dpc_lane": 8, "fakeram_256x128": 8})):
    path = f"{folder}/{design}.gds"
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        judge(f"{design}.gds/read", False, f"stopped: {error}")
        continue
    print(f"{check}: read {path}, {layout.cells()} cells, database unit {layout.dbu} um", flush=True)
    tops = [cell.name for cell in layout.top_cells()]
    judge(f"{design}.gds/top", tops == [design], f"top cells {tops}")
    top = layout.cell(design)
    if top is None:
        continue

    # Compare the outline with the abstract
    width, height = lef_size(f"{folder}/{design}.lef", design)
    box = top.dbbox()
    inside = box.left >= -0.0005 and box.bottom >= -0.0005 and box.right <= width + 0.0005 and box.top <= height + 0.0005
    judge(f"{design}.gds/outline", inside and abs(box.width() - width) < 0.0005 and abs(box.height() - height) < 0.0005,
          f"shapes span ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, abstract {width:.3f} x {height:.3f} um")

    # Count the placed blocks and check that each holds a layout
    for child, expected in children.items():
        cell = layout.cell(child)
        count = 0
        if cell is not None:
            for instance in top.each_inst():
                if instance.cell_index == cell.cell_index():
                    count += instance.size()
        empty = cell is None or cell.bbox().empty()
        text = f"{count} placed (expected {expected})"
        if child.startswith("fakeram"):
            text += ", " + ("no layout" if empty else "with layout") + " (the memory has an abstract layout only)"
            judge(f"{design}.gds/{child}", count == expected, text)
        else:
            text += ", " + ("empty" if empty else "merged with its layout")
            judge(f"{design}.gds/{child}", count == expected and not empty, text)

print(f"{check}: SUMMARY {'FAIL' if misses else 'PASS'}, {misses} misses")
sys.exit(1 if misses else 0)

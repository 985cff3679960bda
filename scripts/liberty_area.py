#!/usr/bin/env python3
"""Cell area of a timing view"""

import math
import os
import re
import sys

CHECK = "liberty_area"
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{")
AREA = re.compile(r"^(\s*area\s*:\s*)([-+0-9.eE]+)\s*;?\s*$")


def abandon(reason):
    print(f"{CHECK}: FAIL {reason}", flush=True)
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        abandon("usage: python3 scripts/liberty_area.py LIBERTY CELL AREA_UM2")
    path, cell, text = sys.argv[1:]
    try:
        area = float(text)
    except ValueError:
        abandon(f"area {text!r} is not a number")
    if not math.isfinite(area) or area <= 0:
        abandon(f"area {text!r} is not a positive number")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        abandon(f"{path} is missing or empty")
    with open(path) as stream:
        lines = stream.read().split("\n")

    # Find the cell's own area attribute
    # Only the line directly inside the cell group counts, one level
    # below it, so that no pin or table attribute is taken for it.
    depth = 0
    cell_depth = None
    cells = 0
    found = []
    for index, line in enumerate(lines):
        match = CELL.match(line)
        if match and match.group(1) == cell:
            cells += 1
            cell_depth = depth
        elif cell_depth is not None and depth == cell_depth + 1:
            area_match = AREA.match(line)
            if area_match:
                found.append((index, area_match))
        depth += line.count("{") - line.count("}")
        if depth < 0:
            abandon(f"{path}:{index + 1} closes a group that was never opened")
        if cell_depth is not None and depth <= cell_depth:
            cell_depth = None
    if depth != 0:
        abandon(f"{path} ends inside a group (depth {depth})")
    if cells != 1:
        abandon(f"{path} holds {cells} cells named {cell}, expected one")
    if len(found) != 1:
        abandon(f"cell {cell} in {path} has {len(found)} area attributes, expected one")

    # Write through a temporary file, so that a failed run leaves the view whole
    index, match = found[0]
    old = match.group(2)
    new = f"{area:.6f}".rstrip("0").rstrip(".")
    lines[index] = f"{match.group(1)}{new};"
    temporary = path + ".partial"
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines))
    os.replace(temporary, path)
    print(f"{CHECK}: {path} cell {cell} area {new} um2 (was {old})", flush=True)


if __name__ == "__main__":
    main()

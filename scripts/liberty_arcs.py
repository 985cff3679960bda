#!/usr/bin/env python3
"""Kit cells whose timing arcs differ between corners."""

import collections
import gzip
import os
import re
import sys

TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);')
CORNERS = ("SS", "TT", "FF")


def read_arcs(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    library = re.search(r'library\s*\(\s*"?([^")]+)', text).group(1)
    cells = {}
    stack = []
    cell = pin = timing = None
    for token in TOKEN.finditer(text):
        if token.group(1):
            kind, name = token.group(1), token.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = name
                cells[cell] = collections.Counter()
            elif kind == "pin":
                pin = name
            elif kind == "timing":
                timing = {"pin": pin, "related_pin": "", "timing_type": "combinational",
                          "timing_sense": "", "when": ""}
        elif token.group(0) == "}":
            kind = stack.pop() if stack else None
            if kind == "timing" and timing is not None:
                key = (timing["pin"], timing["related_pin"], timing["timing_type"],
                       timing["timing_sense"], timing["when"])
                cells[cell][key] += 1
                timing = None
        elif timing is not None and stack and stack[-1] == "timing" and \
                token.group(3) in ("related_pin", "timing_type", "timing_sense", "when"):
            timing[token.group(3)] = token.group(4).strip().strip('"')
    return library, cells


def main():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    output = sys.argv[1] if len(sys.argv) > 1 else "build/own-checks/fast_arcs.txt"
    differing = []
    for flavour in ("LVT", "RVT", "SLVT"):
        views = {}
        for corner in CORNERS:
            path = os.path.join(kit, f"asap7sc7p5t_SIMPLE_{flavour}_{corner}_nldm_211120.lib.gz")
            if not os.path.exists(path):
                sys.exit(f"liberty_arcs: FAIL {path} is missing")
            views[corner] = read_arcs(path)
            print(f"liberty_arcs: {flavour} {corner} is library {views[corner][0]}, "
                  f"{len(views[corner][1])} cells", flush=True)
            if not views[corner][1]:
                sys.exit(f"liberty_arcs: FAIL no cell read from {path}")
        names = set().union(*(set(views[corner][1]) for corner in CORNERS))
        for name in sorted(names):
            arcs = {corner: views[corner][1].get(name, collections.Counter()) for corner in CORNERS}
            if all(arcs[corner] == arcs["SS"] for corner in CORNERS):
                continue
            for corner in CORNERS:
                others = [arcs[other] for other in CORNERS if other != corner]
                for key, count in sorted(arcs[corner].items()):
                    if any(other.get(key) != count for other in others):
                        pin, related, kind, sense, when = key
                        print(f"liberty_arcs: {name} at {corner} only: {related} -> {pin}, {kind} "
                              f"{sense or 'no sense'}, when {when or 'always'}")
            differing.append(name)
    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as handle:
        handle.write("".join(f"{name}\n" for name in differing))
    print(f"liberty_arcs: {len(differing)} cells differ between corners, listed in {output}")


if __name__ == "__main__":
    main()

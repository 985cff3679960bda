#!/usr/bin/env python3
"""Static IR drop of lane and top added per rail"""

import json
import os
import re
import sys

LIMIT_PCT = 3.0
CHECK = "ir_total"
DROP = re.compile(r"^([-+\d.eE]+) % \(at most ([\d.eE+-]+)\), ([-+\d.eE]+) mV at (\S+)")


def abandon(reason):
    print(f"{CHECK}: FAIL {reason}")
    print(f"{CHECK}: SUMMARY FAIL, the check could not run")
    sys.exit(1)


def level_drops(path):
    """{supply net: (percent, millivolts, instance)} from one level's sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        abandon(f"{path} cannot be read: {error}")
    print(f"{CHECK}: read {path} ({report.get('name')}, verdict {report.get('verdict')})")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        abandon(f"{path} has no ir check; run sign-off on the routed level first")
    if ir.get("status") not in ("pass", "fail"):
        abandon(f"the ir check in {path} did not run: {ir.get('status')}, "
                + "; ".join(item.get("text", "") for item in ir.get("items", [])))
    drops = {}
    for item in ir.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        # Parse the item text, for example '0.42 % (at most 1), 2.6 mV at u_x (10, 20)'
        match = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            abandon(f"cannot read the drop of {net} in {path}: {item.get('text')!r}")
        drops[net] = (float(match[1]), float(match[3]), match[4])
        print(f"{CHECK}: {report.get('name')} {net} {match[1]} % ({match[3]} mV at {match[4]}), level limit {match[2]} %")
    if not drops:
        abandon(f"the ir check in {path} lists no supply net")
    return drops


def main():
    lane_path = os.environ.get("LANE_REPORT") or "build/signoff/dpc_lane/report.json"
    top_path = os.environ.get("TOP_REPORT") or "build/signoff/vidalia_dpc/report.json"
    lane = level_drops(lane_path)
    top = level_drops(top_path)
    if lane.keys() != top.keys():
        abandon(f"the levels name different supply nets: lane {sorted(lane)}, top {sorted(top)}")

    # Add the levels on each rail
    misses = 0
    worst = 0.0
    for net in sorted(lane):
        total = lane[net][0] + top[net][0]
        worst = max(worst, total)
        ok = total <= LIMIT_PCT
        misses += not ok
        print(f"{CHECK}: {'PASS' if ok else 'FAIL'} drop/{net} {total:.3f} % (at most {LIMIT_PCT:g}), "
              f"lane {lane[net][0]:.3f} + top {top[net][0]:.3f}, {lane[net][1] + top[net][1]:.3g} mV")
        print(f"FIGURE ir_drop_total_{net}_pct {total:.3f}")
    print(f"FIGURE ir_drop_total_pct {worst:.3f}")
    print(f"{CHECK}: SUMMARY {'FAIL' if misses else 'PASS'}, {misses} misses over {len(lane)} rails")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

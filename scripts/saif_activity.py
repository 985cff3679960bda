#!/usr/bin/env python3
"""Pin activity of one window from Verilator SAIF"""

import collections
import re
import sys

# Liberty pin names of the kit's cells; the models' own nets are left out
PIN = re.compile(r"^[A-Z][A-Z0-9]*$")
INTERNAL = {"IQ", "IQN", "IQNN"}
LANE = re.compile(r"^u_lane\d+$")
ENTRY = re.compile(r"^\s*\((INSTANCE|NET)\b\s*(\S*)|^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(TZ \d+\))?(?: \(TX \d+\))?(?: \(TB \d+\))? \(TC (\d+)\)\)|^\s*\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read(path, scope):
    """{pin or net path below scope: (T1, TC)} and the time unit in seconds."""
    pins = {}
    unit = None
    stack = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("(TIMESCALE"):
                unit = {"1ps": 1e-12, "1ns": 1e-9, "1fs": 1e-15}[line.split()[1].rstrip(")")]
                continue
            match = ENTRY.match(line)
            if not match:
                continue
            if match[1]:
                stack.append(unescape(match[2]) if match[1] == "INSTANCE" else None)
            elif match[3]:
                names = [name for name in stack if name is not None]
                if names[:len(scope)] != scope or len(names) == len(scope):
                    continue
                name = unescape(match[3])
                # Keep every net of the top and of a lane, and the pins of cells
                module = len(names) == len(scope) or (len(names) == len(scope) + 1 and LANE.match(names[-1]))
                if module or (PIN.match(name) and name not in INTERNAL):
                    pins["/".join(names[len(scope):] + [name])] = (int(match[5]), int(match[6]))
            elif stack:
                stack.pop()
    if unit is None or not pins:
        sys.exit(f"saif_activity: {path} has no TIMESCALE or no net under {'/'.join(scope)}")
    return pins, unit


def main():
    window_file, opening_file, length_ns, scope, output = sys.argv[1:6]
    scope = scope.split("/")
    window, unit = read(window_file, scope)
    opening, _ = read(opening_file, scope)
    seconds = float(length_ns) * 1e-9

    # Take off what the opening of the trace counts
    # Verilator counts a net that is high when the trace opens as one
    # transition, so the same count from a trace that closes right after
    # opening is subtracted.
    groups = collections.defaultdict(list)
    for pin, (high, toggles) in window.items():
        high_at_open, toggles_at_open = opening.get(pin, (0, 0))
        toggles -= toggles_at_open
        if toggles < 0:
            sys.exit(f"saif_activity: {pin} has fewer transitions than at the opening")
        density = float(f"{toggles / seconds:.4g}")
        duty = round(min(1.0, high * unit / seconds), 3)
        groups[(density, duty)].append(pin)

    with open(output, "w") as stream:
        for (density, duty), pins in sorted(groups.items()):
            stream.write(f"{density:g} {duty:g} {{{' '.join('{' + pin + '}' for pin in pins)}}}\n")
    print(f"saif_activity: {len(window)} pins over {float(length_ns):g} ns in {len(groups)} groups, written to {output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Clock network changes after the tree stage"""

import argparse
import os
import sys

CHECK = "clock_network_diff"


class Failure(Exception):
    pass


def read_dump(path):
    """(design, ports, {instance: (master, (x, y, orient), {pin: net})}) from a clock network dump."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"{path} is missing or empty")
    with open(path) as stream:
        lines = stream.read().splitlines()
    header = lines[0].split()
    if len(header) != 6 or header[:2] != ["clock_network", "1"] or header[2] != "design" or header[4] != "ports":
        raise Failure(f"{path}:1 is not a clock network dump header: {lines[0]!r}")
    design, ports = header[3], header[5]
    cells = {}
    end = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if end is not None:
            raise Failure(f"{path}:{number} follows the end line: {line!r}")
        if len(fields) == 3 and fields[0] == "end" and fields[2] == "cells" and fields[1].isdigit():
            end = int(fields[1])
            continue
        if len(fields) < 7 or fields[0] != "cell":
            raise Failure(f"{path}:{number} is not a cell line: {line!r}")
        name, master, x, y, orient = fields[1:6]
        try:
            float(x)
            float(y)
        except ValueError:
            raise Failure(f"{path}:{number} has no location: {line!r}")
        pins = {}
        for pair in fields[6:]:
            pin, equals, net = pair.partition("=")
            if not equals or not pin or not net or pin in pins:
                raise Failure(f"{path}:{number} has a bad pin {pair!r}")
            pins[pin] = net
        if name in cells:
            raise Failure(f"{path}:{number} lists {name} twice")
        cells[name] = (master, (x, y, orient), pins)
    if end is None:
        raise Failure(f"{path} has no end line, so it may be cut short")
    if end != len(cells):
        raise Failure(f"{path} ends with {end} cells but lists {len(cells)}")
    if not cells:
        raise Failure(f"{path} lists no clock-network cell")
    return design, ports, cells


def read_allowance(path):
    """[(instance, old master, new master, step)] from a step's list of its own changes."""
    if not os.path.isfile(path):
        raise Failure(f"allowance {path} is missing")
    entries = []
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4:
                raise Failure(f"{path}:{number} is not 'instance old_master new_master step_name': {line.rstrip()!r}")
            entries.append(tuple(fields))
    return entries


def describe(before, after):
    """The parts of one cell that differ, as text."""
    parts = []
    if before[0] != after[0]:
        parts.append(f"master {before[0]} -> {after[0]}")
    if before[1] != after[1]:
        parts.append(f"place {' '.join(before[1])} -> {' '.join(after[1])}")
    pins = sorted(set(before[2]) | set(after[2]))
    nets = [f"{pin} {before[2].get(pin, '(none)')} -> {after[2].get(pin, '(none)')}"
            for pin in pins if before[2].get(pin) != after[2].get(pin)]
    if nets:
        parts.append("net " + ", ".join(nets))
    return "; ".join(parts)


def compare(tree, final, entries):
    """Sorted (explained, unexplained, mismatched) lines."""
    listed = {}
    for entry in entries:
        listed.setdefault(entry[0], []).append(entry)
    explained, unexplained, mismatched = [], [], []

    for name in sorted(set(tree) | set(final) | set(listed)):
        before, after = tree.get(name), final.get(name)
        steps = listed.get(name, [])
        if before is None and after is None:
            for _, old, new, step in steps:
                mismatched.append(f"{name}: {step} lists {old} -> {new}, but the cell is in neither dump")
            continue

        # Follow the listed swaps from the tree stage master
        start = before[0] if before else "-"
        end = after[0] if after else "-"
        master = start
        chained = True
        for _, old, new, step in steps:
            if old != master:
                chained = False
            master = new
        chained = chained and master == end
        names = ", ".join(dict.fromkeys(step for *_, step in steps))
        listing = "; ".join(f"{step} lists {old} -> {new}" for _, old, new, step in steps)

        if before is None or after is None:
            text = f"{name}: {'added' if before is None else 'removed'} {start if after is None else end}"
            if steps and chained:
                explained.append(f"made by {names}: {text}")
            else:
                unexplained.append(text + (f" ({listing})" if steps else ""))
            continue

        change = describe(before, after)
        moved_or_rewired = before[1] != after[1] or before[2] != after[2]
        if not change:
            if steps and not chained:
                mismatched.append(f"{name}: {listing}, but its master stays {start}")
            continue
        if steps and chained and not moved_or_rewired:
            explained.append(f"made by {names}: {name}: {change}")
        else:
            unexplained.append(f"{name}: {change}" + (f" ({listing})" if steps else ""))
    return explained, unexplained, mismatched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="dump of the tree stage database")
    parser.add_argument("final", help="dump of the final database")
    parser.add_argument("--allow", action="append", default=[], metavar="FILE",
                        help="list of changes that a named step makes on purpose")
    parser.add_argument("--report", metavar="FILE", help="file that receives the report as well")
    arguments = parser.parse_args()
    lines = []

    def say(text):
        line = f"{CHECK}: {text}"
        lines.append(line)
        print(line, flush=True)

    try:
        tree_design, tree_ports, tree = read_dump(arguments.tree)
        say(f"tree stage {arguments.tree}, {tree_design}, {len(tree)} cells from {tree_ports}")
        final_design, final_ports, final = read_dump(arguments.final)
        say(f"final {arguments.final}, {final_design}, {len(final)} cells from {final_ports}")
        if (tree_design, tree_ports) != (final_design, final_ports):
            raise Failure(f"the dumps differ in design or clock ports: {tree_design} {tree_ports}, "
                          f"{final_design} {final_ports}")
        entries = []
        for path in arguments.allow:
            found = read_allowance(path)
            steps = ", ".join(sorted({entry[3] for entry in found})) or "no step"
            say(f"allowance {path}, {len(found)} changes by {steps}")
            entries.extend(found)
    except Failure as failure:
        say(f"FAIL {failure}")
        say("SUMMARY FAIL, the comparison could not run")
        write_report(arguments.report, lines)
        return 1

    explained, unexplained, mismatched = compare(tree, final, entries)
    for line in explained:
        say(line)
    for line in unexplained:
        say(f"unexplained {line}")
    for line in mismatched:
        say(f"allowance not seen {line}")
    failed = bool(unexplained or mismatched)
    say(f"SUMMARY {'FAIL' if failed else 'PASS'}, {len(unexplained)} unexplained changes, "
        f"{len(explained)} made by named steps, {len(mismatched)} allowances not seen, "
        f"{len(final)} clock-network cells")
    write_report(arguments.report, lines)
    return 1 if failed else 0


def write_report(path, lines):
    if not path:
        return
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""ECO source copy"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

CHECK = "eco_source"
FOLDERS = ("rtl", "model", "tb", "tests")
PATH_KEYS = ("files", "inc", "spec", "model")
BENCH_KEYS = ("files", "inc", "data")


def fail(reason):
    print(f"{CHECK}: FAIL {reason}", flush=True)
    sys.exit(1)


def ignored(folder, names):
    return [name for name in names if name == "__pycache__" or name.endswith(".pyc")]


def place(path, source, root):
    """Path of a design.json entry, in the copy when the copy holds it."""
    copied = os.path.join(source, path)
    if os.path.exists(copied):
        return os.path.relpath(copied, root)
    if os.path.exists(os.path.join(root, path)):
        return path
    fail(f"{path} is neither in {source} nor committed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", default="", help="patch for patch -p1, none for a plain copy")
    parser.add_argument("--out", required=True, help="build folder, for example build/eco")
    arguments = parser.parse_args()

    root = os.getcwd()
    source = os.path.join(arguments.out, "src")

    # Copy the design, its model, bench and cases
    target = os.path.join(arguments.out, "design.json")
    if os.path.exists(target):
        os.remove(target)
    if os.path.exists(source):
        shutil.rmtree(source)
    os.makedirs(source)
    for folder in FOLDERS:
        if not os.path.isdir(folder):
            fail(f"{folder}/ is missing; run from the project root")
        shutil.copytree(folder, os.path.join(source, folder), ignore=ignored)
    shutil.copy2("design.json", os.path.join(source, "design.json"))
    print(f"{CHECK}: copied {', '.join(FOLDERS)} and design.json to {source}", flush=True)

    # Apply the patch to the whole copy
    # A hunk that needs fuzz fails, so that the patch applies exactly as written.
    if arguments.patch:
        patch = os.path.abspath(arguments.patch)
        if not os.path.isfile(patch):
            fail(f"{arguments.patch} is missing")
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0",
                                 "--no-backup-if-mismatch", "-r", "-", "-i", patch],
                                cwd=source, capture_output=True, text=True)
        lines = result.stdout.splitlines() + result.stderr.splitlines()
        for line in lines:
            print(f"{CHECK}: patch: {line}", flush=True)
        files = sum(1 for line in lines if line.startswith("patching file "))
        applied = sum(1 for line in lines if "previously applied" in line)
        if result.returncode != 0 and files and applied == files:
            fail(f"{arguments.patch} is already applied in the design, in every file that it changes")
        if result.returncode != 0:
            fail(f"{arguments.patch} does not apply to the copy (patch exit {result.returncode})")
        print(f"{CHECK}: applied {arguments.patch}", flush=True)
    else:
        print(f"{CHECK}: no patch, the copy is the committed design", flush=True)

    # Regenerate the bench cases from the copy's model
    # The generator writes to tests/cases beside its own model folder.
    generator = os.path.join(source, "model", "make_cases.py")
    if os.path.isfile(generator):
        print(f"{CHECK}: regenerating {source}/tests/cases", flush=True)
        started = time.time() - 1
        result = subprocess.run([sys.executable, os.path.abspath(generator)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.stdout.write(result.stdout + result.stderr)
            fail(f"{generator} exited {result.returncode}")
        written = [os.path.join(folder, name)
                   for folder, _, names in os.walk(os.path.join(source, "tests", "cases"))
                   for name in names]
        fresh = [path for path in written if os.path.getmtime(path) >= started]
        if not fresh:
            fail(f"the generator wrote nothing into {source}/tests/cases")
        print(f"{CHECK}: {len(fresh)} case files written", flush=True)
    else:
        print(f"{CHECK}: the copy has no model/make_cases.py, cases kept as copied", flush=True)

    # Write design.json with paths from the project root
    with open(os.path.join(source, "design.json")) as stream:
        design = json.load(stream)
    for key in PATH_KEYS:
        if isinstance(design.get(key), list):
            design[key] = [place(path, source, root) for path in design[key]]
        elif isinstance(design.get(key), str):
            design[key] = place(design[key], source, root)
    bench = design.get("bench", {})
    for key in BENCH_KEYS:
        if key in bench:
            bench[key] = [place(path, source, root) for path in bench[key]]

    # Point the bench at the copy's cases
    # The bench opens its cases from the project root, as tests/cases
    # unless +cases= names another folder.
    cases = os.path.join(os.path.relpath(source, root), "tests", "cases") + "/"
    if "plusargs" in bench:
        bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
        print(f"{CHECK}: every bench run reads its cases from {cases}", flush=True)
    flow = design.get("flow", {})
    if "config" in flow:
        flow["config"] = place(flow["config"], source, root)
    if "sdc" in flow:
        flow["sdc"] = [place(path, source, root) for path in flow["sdc"]]
    with open(target, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"{CHECK}: wrote {target} ({len(design.get('files', []))} RTL files from the copy)", flush=True)


if __name__ == "__main__":
    main()

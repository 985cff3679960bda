#!/usr/bin/env bash
# Four-state reset check of vidalia_dpc in Icarus Verilog
set -euo pipefail

# Take the design from another tree if one is given
root=$(cd "${1:-$(dirname "$0")/..}" && pwd)
project=$(cd "$(dirname "$0")/.." && pwd)
build=$project/build/bench/xcheck
mkdir -p "$build"

# Compile the top with the cell and memory models
echo "xcheck: compiling $root"
iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb -I "$root/rtl" \
    "$root"/rtl/common/*.v "$root"/rtl/lane/*.v "$root"/rtl/top/*.v \
    "$project/tb/models/asap7_cells.v" "$root/tb/models/fakeram_256x128.v" "$project/tb/xcheck_tb.sv" \
    > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; echo "XCHECK FAIL: compilation"; exit 1; }

# Run and judge the last line
echo "xcheck: running"
vvp -n "$build/xcheck.vvp" | tee "$build/run.log"
verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$build/run.log" | tail -n 1 || true)
if [ "$verdict" != "XCHECK PASS" ]; then
    echo "xcheck: failed"
    exit 1
fi

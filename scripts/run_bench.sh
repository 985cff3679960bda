#!/usr/bin/env bash
# Vidalia-DPC bench runs on RTL
set -euo pipefail

cd "$(dirname "$0")/.."
build=build/bench/verilator
period_ns=0.8889
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=(workload mute tables terms axi resets_core resets_cfg resets_both sweep_core sweep_cfg tree_mixed tree_static)
fi

# Build the bench
sources=(rtl/common/*.v rtl/lane/*.v rtl/top/*.v tb/models/asap7_cells.v tb/models/fakeram_256x128.v tb/vidalia_dpc_tb.sv)
echo "building the bench in $build"
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --x-initial unique --x-assign unique \
    --top-module vidalia_dpc_tb -Irtl --Mdir "$build" -o vidalia_dpc_tb \
    "${sources[@]}" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# Run every case
failed=0
for run in "${runs[@]}"; do
    log="$build/$run.log"
    start=$(date +%s.%N)
    "$build/vidalia_dpc_tb" +verilator+quiet +verilator+rand+reset+2 "+verilator+seed+${BENCH_SEED:-1}" ${BENCH_OPTIONS:-} "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
    printf '%-14s %6.1f s  %s\n' "$run" "$seconds" "$verdict"
    grep -h '^FIGURE' "$log" | sed 's/^/    /' || true
    if [ "$verdict" != "BENCH PASS" ]; then
        grep -m 8 'BENCH FAIL' "$log" | sed 's/^/    /' || true
        failed=1
    fi
done
exit $failed

#!/usr/bin/env bash
# Workload activity of the final netlists
set -uo pipefail

check=workload_saif
here=$(cd "$(dirname "$0")" && pwd)
top_netlist=${TOP_NETLIST:-build/signoff/vidalia_dpc/layout/final.v}
lane_netlist=${LANE_NETLIST:-build/signoff/dpc_lane/layout/final.v}
work=${POWER_WORK:-build/own-checks/power}
period_ns=0.8889

abandon() {
    echo "$check: FAIL $1"
    exit 1
}

mkdir -p "$work"
for file in "$top_netlist" "$lane_netlist" tb/vidalia_dpc_tb.sv tb/models/fakeram_256x128.v; do
    [ -s "$file" ] || abandon "$file is missing or empty"
    echo "$check: read $file"
done
command -v verilator >/dev/null || abandon "verilator is not installed"

# Wrap the bench with a window of SAIF tracing
# The bench runs unchanged. A run with +saif_file opens the trace at
# +saif_start_ns and ends the simulation at +saif_end_ns.
cat > "$work/power_window.sv" <<'VERILOG'
`timescale 1ns / 1ps
module power_window;
    vidalia_dpc_tb bench ();
    real start_ns;
    real end_ns;
    string saif_file;
    initial begin
        if ($value$plusargs("saif_file=%s", saif_file)) begin
            if (!$value$plusargs("saif_start_ns=%f", start_ns) || !$value$plusargs("saif_end_ns=%f", end_ns)
                    || end_ns <= start_ns) begin
                $display("SAIF FAIL: the window is not given");
                $finish;
            end
            #(start_ns);
            $dumpfile(saif_file);
            $dumpvars(0, bench.dut);
            $display("SAIF window opened at %0t", $realtime);
            #(end_ns - start_ns);
            $dumpflush;
            $display("SAIF window closed at %0t", $realtime);
            $finish;
        end
    end
endmodule
VERILOG

# Build the gate-level workload
# Netlist names often begin with an underscore, which Verilator leaves out
# of a trace unless asked. The build takes about a quarter of an hour at
# full size, so a program that is newer than every input is used again.
program=$work/obj/power_window
inputs=("$top_netlist" "$lane_netlist" tb/vidalia_dpc_tb.sv tb/models/fakeram_256x128.v "$here/cell_models.sh" "$0")
stale=0
for file in "${inputs[@]}"; do
    [ -x "$program" ] && [ "$program" -nt "$file" ] || stale=1
done
if [ $stale -eq 0 ]; then
    echo "$check: using $program, which is newer than its inputs"
else
    rm -f "$program"
    "$here/cell_models.sh" "$work/asap7_cells.v" || abandon "the cell models could not be built"
    echo "$check: building the final netlists with Verilator (log $work/build.log)"
    verilator --binary --timing --trace-saif --trace-underscore -j 2 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
        --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --top-module power_window -Mdir "$work/obj" -o power_window \
        "$work/asap7_cells.v" tb/models/fakeram_256x128.v "$top_netlist" "$lane_netlist" \
        tb/vidalia_dpc_tb.sv "$work/power_window.sv" > "$work/build.log" 2>&1 \
        || { tail -n 30 "$work/build.log"; abandon "the build failed, see $work/build.log"; }
fi

# Run the whole workload for its windows
# Every run starts from the same random state, so that the windows of
# separate runs see the same activity.
echo "$check: running the workload on the final netlists"
"$program" +test=workload +period_ns=$period_ns +verilator+seed+1 > "$work/workload.log" 2>&1
grep -q '^BENCH PASS' "$work/workload.log" \
    || { tail -n 20 "$work/workload.log"; abandon "the workload does not pass on the final netlists"; }
figure() {
    awk -v name="$1" '$1 == "FIGURE" && $2 == name { value = $3 } END { if (value == "") exit 1; print value }' "$work/workload.log"
}
for name in load_start_ns load_end_ns mute_start_ns mute_end_ns; do
    value=$(figure $name) || abandon "the workload printed no FIGURE $name"
    eval "$name=$value"
    echo "FIGURE $name $value"
done

# Trace each window
# A second run closes its trace right after opening it, so that what the
# opening alone counts can be taken off.
rm -f "$work"/*.activity
for window in load mute; do
    start=${window}_start_ns
    end=${window}_end_ns
    for part in window opening; do
        close=${!end}
        [ $part = opening ] && close=$(python3 -c "print(${!start} + 0.001)")
        "$program" +test=workload +period_ns=$period_ns +verilator+seed+1 +saif_file="$work/$window.$part.saif" \
            +saif_start_ns=${!start} +saif_end_ns=$close > "$work/$window.$part.log" 2>&1
        grep -q 'SAIF window closed' "$work/$window.$part.log" && [ -s "$work/$window.$part.saif" ] \
            || { tail -n 20 "$work/$window.$part.log"; abandon "no SAIF was written for the $window window"; }
    done
    length=$(python3 -c "print(${!end} - ${!start})")
    python3 "$here/saif_activity.py" "$work/$window.window.saif" "$work/$window.opening.saif" "$length" \
        power_window/bench/dut "$work/$window.activity" || abandon "the $window SAIF cannot be read"
    echo "$check: wrote $work/$window.activity (${!start} to ${!end} ns)"
done

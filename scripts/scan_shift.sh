#!/usr/bin/env bash
# Scan shift simulation of one level
set -uo pipefail

level=${1:-}
check=scan_shift
here=$(cd "$(dirname "$0")" && pwd)

abandon() {
    echo "$check: FAIL $1"
    echo "$check: SUMMARY FAIL, the check could not run"
    exit 1
}

need() {
    [ -s "$2" ] || abandon "$1 $2 is missing or empty"
    echo "$check: read $1 $2"
}

# Pick the level's netlists and chain report
lane_netlist=${LANE_NETLIST:-build/signoff/dpc_lane/layout/final.v}
case $level in
    dpc_lane)
        netlists=("$lane_netlist")
        report=${SCAN_REPORT:-build/dpc_lane/reports/scan_chains.txt}
        chains=4
        defines=(-DSCAN_LANE)
        ;;
    vidalia_dpc)
        top_netlist=${TOP_NETLIST:-build/signoff/vidalia_dpc/layout/final.v}
        netlists=("$top_netlist" "$lane_netlist" tb/models/fakeram_256x128.v)
        report=${SCAN_REPORT:-build/vidalia_dpc/reports/scan_chains.txt}
        chains=32
        defines=()
        ;;
    *)
        abandon "usage: scan_shift.sh dpc_lane|vidalia_dpc"
        ;;
esac
work=${SCAN_WORK:-build/own-checks/scan/$level}
mkdir -p "$work"
for file in "${netlists[@]}"; do
    need netlist "$file"
done
need "chain report" "$report"
for tool in iverilog vvp yosys python3; do
    command -v $tool >/dev/null || abandon "$tool is not installed"
done

# Count the scan flops that the chains must hold
# The top's count adds every lane copy to its own flops.
count_flops() {
    grep -cE '^\s*SDF[A-Za-z0-9_]+\s' "$1"
}
flops=$(count_flops "$lane_netlist")
if [ "$level" = vidalia_dpc ]; then
    copies=$(grep -cE '^\s*dpc_lane\s' "$top_netlist")
    [ "$copies" -eq 8 ] || abandon "the top holds $copies lanes, not 8"
    flops=$(( $(count_flops "$top_netlist") + copies * flops ))
fi
echo "$check: $level holds $flops scan flops"

# Read the chain lengths from the report
# Each chain has a line 'chain INDEX SCAN_IN SCAN_OUT FLOPS INVERSIONS POLARITY WIRE_UM'.
longest=$(awk '$1 == "chain" && NF == 8 { if ($5 > longest) longest = $5 } END { print longest + 0 }' "$report")
listed=$(awk '$1 == "chain" && NF == 8' "$report" | wc -l)
[ "$listed" -eq "$chains" ] || abandon "$report lists $listed chains, not $chains"
[ "$longest" -gt 0 ] || abandon "$report gives no chain length"
cycles=$(( longest + 64 ))

# Build the cell models and the bench
"$here/cell_models.sh" "$work/asap7_cells.v" || abandon "the cell models could not be built"
echo "$check: compiling $level with Icarus"
iverilog -g2012 -o "$work/scan.vvp" -s scan_shift_tb "${defines[@]}" \
    "$work/asap7_cells.v" "${netlists[@]}" tb/scan_shift_tb.sv > "$work/compile.log" 2>&1 \
    || { tail -n 20 "$work/compile.log"; abandon "compilation failed, see $work/compile.log"; }

# Shift a random pattern through every chain
echo "$check: shifting $cycles cycles"
vvp -n "$work/scan.vvp" +cycles=$cycles +trace="$work/scan.trace" > "$work/run.log" 2>&1 \
    || { tail -n 20 "$work/run.log"; abandon "the simulation stopped, see $work/run.log"; }
grep -q "scan_shift_tb: done" "$work/run.log" || { tail -n 20 "$work/run.log"; abandon "the simulation did not finish"; }

# Find each chain's delay and polarity, and compare them with the report
python3 - "$work/scan.trace" "$report" "$flops" "$check" "$level" <<'PYTHON'
import sys

trace_file, report_file, flops, check, level = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4], sys.argv[5]
rows = [line.split() for line in open(trace_file) if line.strip()]
if not rows or any(len(row) != 2 or len(row[0]) != len(row[1]) for row in rows):
    print(f"{check}: FAIL the trace {trace_file} cannot be read")
    sys.exit(2)
width = len(rows[0][0])
expected = {}
for line in open(report_file):
    fields = line.split()
    if len(fields) == 8 and fields[0] == "chain":
        expected[int(fields[1])] = (int(fields[4]), fields[6], fields[2], fields[3])

misses, total = 0, 0
for chain in range(width):
    # The vectors are printed MSB first
    bits_in = "".join(row[0][width - 1 - chain] for row in rows)
    bits_out = "".join(row[1][width - 1 - chain] for row in rows)
    flipped = bits_in.translate(str.maketrans("01", "10"))
    found = None
    for delay in range(1, len(rows) - 32):
        tail = bits_out[delay:]
        if tail == bits_in[:len(tail)]:
            found = (delay, "true")
        elif tail == flipped[:len(tail)]:
            found = (delay, "inverted")
        if found:
            break
    length, polarity, port_in, port_out = expected.get(chain, (None, None, f"scan_in[{chain}]", f"scan_out[{chain}]"))
    if not found:
        unknown = bits_out.count("x") + bits_out.count("z")
        print(f"{check}: FAIL chain/{chain} {port_in} to {port_out}: no shifted copy of the pattern arrives "
              f"({unknown} of {len(rows)} samples unknown)")
        misses += 1
        continue
    delay, seen = found
    total += delay
    # Every SDFH stage inverts, so a chain is inverted when its length is odd
    parity = "inverted" if delay % 2 else "true"
    ok = delay == length and seen == polarity and seen == parity
    misses += not ok
    print(f"{check}: {'PASS' if ok else 'FAIL'} chain/{chain} {port_in} to {port_out}: {delay} flops, {seen} "
          f"(report {length} flops, {polarity})")

ok = total == flops
misses += not ok
print(f"{check}: {'PASS' if ok else 'FAIL'} flops: the chains hold {total} of {flops} scan flops")
print(f"FIGURE scan_shift_{level}_flops {total}")
print(f"FIGURE scan_shift_{level}_misses {misses}")
sys.exit(1 if misses else 0)
PYTHON
status=$?
[ $status -le 1 ] || abandon "the trace could not be judged"
if [ $status -eq 0 ]; then
    echo "$check: SUMMARY PASS, every chain of $level shifts"
else
    echo "$check: SUMMARY FAIL, chains of $level miss"
fi
exit $status

#!/usr/bin/env bash
# Lane timing views with their supplies wrong
#
# tests/cases/bad_handoff_lane_views/make_case.sh build/handoff build/dpc_lane/views build/handoff-bad-lane
set -euo pipefail
source_folder=$(realpath "$1")
flow_views=$(realpath "$2")
case_folder=$3

# Link every view of the good folder
rm -rf "$case_folder"
mkdir -p "$case_folder/source"
for path in "$source_folder"/*; do
    if [ -f "$path" ]; then
        ln -s "$path" "$case_folder/$(basename "$path")"
    fi
done

# Put back the top flow's slow view, whose supplies are plain inputs
rm "$case_folder/dpc_lane_slow.lib"
cp "$flow_views/dpc_lane_slow.lib" "$case_folder/dpc_lane_slow.lib"
grep -q 'pin("VDD")' "$case_folder/dpc_lane_slow.lib"

# Give the ground pin the power type in the fast view
rm "$case_folder/dpc_lane_fast.lib"
sed '/pg_pin("VSS")/,/}/s/pg_type : primary_ground/pg_type : primary_power/' \
    "$source_folder/dpc_lane_fast.lib" >"$case_folder/dpc_lane_fast.lib"
grep -A2 'pg_pin("VSS")' "$case_folder/dpc_lane_fast.lib" | grep -q primary_power

# Load the typical source view's VDD, for the writer to refuse
sed '/pin("VDD")/,/}/s/capacitance : 0.0000/capacitance : 0.5000/' \
    "$flow_views/dpc_lane_typical.lib" >"$case_folder/source/dpc_lane_typical.lib"
grep -A2 'pin("VDD")' "$case_folder/source/dpc_lane_typical.lib" | grep -q '0.5000'

echo "bad_handoff_lane_views: $case_folder has the flow's dpc_lane_slow.lib, VSS as primary_power in dpc_lane_fast.lib,"
echo "bad_handoff_lane_views: and source/dpc_lane_typical.lib with 0.5 fF on VDD"

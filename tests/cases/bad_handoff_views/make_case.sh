#!/usr/bin/env bash
# Hand-off folder with a wrong layout and a renamed lane pin
#
# tests/cases/bad_handoff_views/make_case.sh build/handoff build/handoff-bad
set -euo pipefail
source_folder=$(realpath "$1")
case_folder=$2

# Link every view of the good folder
rm -rf "$case_folder"
mkdir -p "$case_folder"
for path in "$source_folder"/*; do
    ln -s "$path" "$case_folder/$(basename "$path")"
done

# Give the top's name to the lane layout
rm "$case_folder/vidalia_dpc.gds"
ln -s "$source_folder/dpc_lane.gds" "$case_folder/vidalia_dpc.gds"

# Rename one pin in the lane's fast timing view
rm "$case_folder/dpc_lane_fast.lib"
sed 's/pin("run")/pin("run_moved")/' "$source_folder/dpc_lane_fast.lib" >"$case_folder/dpc_lane_fast.lib"
grep -q 'pin("run_moved")' "$case_folder/dpc_lane_fast.lib"
echo "bad_handoff_views: $case_folder has the lane layout as vidalia_dpc.gds and pin run renamed in dpc_lane_fast.lib"

#!/bin/sh
# Top without a table memory

# Rename lane 7's memory in copies of the top netlist and its SS parasitics,
# so that only seven clock pins match u_sram*/u_ram/clk.
set -e
source_netlist=${SOURCE_NETLIST:-build/signoff/vidalia_dpc/layout/final.v}
source_spef=${SOURCE_SPEF:-build/signoff/vidalia_dpc/parasitics/SS.spef}
folder=${BAD_FOLDER:?set BAD_FOLDER to the folder for the copies}
mkdir -p "$folder"

# Copy the netlist
sed 's|\\u_sram7/u_ram |\\u_sram7/u_ram_moved |' "$source_netlist" > "$folder/final.v"
count=$(grep -c 'u_sram7/u_ram_moved ' "$folder/final.v" || true)
if [ "$count" -ne 1 ]; then
    echo "rename_memory: FAIL, $count instances renamed in the netlist"
    exit 1
fi

# Copy the parasitics
sed 's|^\(\*[0-9]* u_sram7/u_ram\)$|\1_moved|' "$source_spef" > "$folder/SS.spef"
count=$(grep -c '^\*[0-9]* u_sram7/u_ram_moved$' "$folder/SS.spef" || true)
if [ "$count" -ne 1 ]; then
    echo "rename_memory: FAIL, $count names renamed in the parasitics"
    exit 1
fi
echo "rename_memory: wrote $folder/final.v and $folder/SS.spef with u_sram7/u_ram renamed to u_sram7/u_ram_moved"

#!/usr/bin/env bash
# ASAP7 cell models from Liberty
set -euo pipefail

# Usage: cell_models.sh OUTPUT.v
output=${1:?usage: cell_models.sh OUTPUT.v}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
work=$(dirname "$output")/liberty
mkdir -p "$work"

# Unpack the typical libraries of the three flavours
libraries=()
for vt in LVT RVT SLVT; do
    for part in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
            OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
        source_file=$kit/asap7sc7p5t_$part
        [ -r "$source_file" ] || { echo "cell_models: FAIL $source_file is missing"; exit 1; }
        target=$work/$(basename "$source_file" .gz)
        case $source_file in
            *.gz) zcat "$source_file" > "$target" ;;
            *) cp "$source_file" "$target" ;;
        esac
        libraries+=("$target")
    done
done

# Write every cell that has a Liberty function
TMPDIR=/tmp yosys -q -l "$work/yosys.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $output.cells"

# Write the clock gates by hand
# Yosys leaves out the integrated clock gate. Its latch is open while CLK
# is low and takes ENA or SE.
{
    cat "$output.cells"
    for cell in $(grep -ho 'cell *( *"\?ICG[A-Za-z0-9_]*' "${libraries[@]}" | sed 's/.*(\s*"\?//' | sort -u); do
        cat <<VERILOG

module $cell(CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always @*
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
VERILOG
    done
} > "$output"
rm -f "$output.cells"
echo "cell_models: wrote $(grep -c '^module' "$output") cell models to $output"

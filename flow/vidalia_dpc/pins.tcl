# Top pin placement

set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set lane_height [ord::dbu_to_microns [[[ord::get_db] findMaster dpc_lane] getHeight]]
set spine_low [expr {[ord::dbu_to_microns [$core yMin]] + $lane_height + 4}]
set spine_high [expr {[ord::dbu_to_microns [$core yMax]] - $lane_height - 4}]
set middle [expr {$die_width / 2}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# Samples on the west edge of the spine
set_io_pin_constraint -region left:$spine_low-$spine_high \
    -pin_names [port_names {smp_data[*] smp_valid}]

# DAC outputs on the east edge of the spine
set_io_pin_constraint -region right:$spine_low-$spine_high \
    -pin_names [port_names {dac_sel[*] dac_bin[*]}]

# AXI, clocks and resets near the middle of the north edge
# clk_scan and scan_mode go to the root clock muxes, which stand at the
# north edge. From the south edge, clk_scan crossed the die to them and
# took about 75 ps more insertion than clk_core, whose on-chip variation
# cost shift-mode hold at the sample inputs 17 ps against functional mode,
# and the scan_mode wire broke the slew limit at the muxes.
set_io_pin_constraint -region top:[expr {$middle - 60}]-[expr {$middle + 60}] \
    -pin_names [port_names {axi_* clk_core clk_cfg clk_scan scan_mode core_rst_n cfg_rst_n}]

# Scan enable and chain pins near the middle of the south edge
set_io_pin_constraint -region bottom:[expr {$middle - 40}]-[expr {$middle + 40}] \
    -pin_names [port_names {scan_en scan_in[*] scan_out[*]}]

# North and south pins are on M7, which crosses the lanes.
place_pins -hor_layers {M4 M6} -ver_layers {M7} -min_distance 2 -min_distance_in_tracks
puts "pins: [llength [get_ports *]] ports placed"

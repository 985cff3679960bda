# Vidalia-DPC top placement

set top_build build/vidalia_dpc
set report_dir $top_build/reports
file mkdir $report_dir
source flow/vidalia_dpc/libraries.tcl

# Load the floorplan
read_db $top_build/2_floorplan.odb
read_sdc constraints/vidalia_dpc.func.sdc
source flow/vidalia_dpc/stage_settings.tcl
design_slew_limit
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Place globally, then refine the pins against the placed cells
global_placement -skip_io -density 0.60
source flow/vidalia_dpc/pins.tcl
global_placement -timing_driven -density 0.60
puts "place: global placement done"

# Repair slew, capacitance and fanout
# Buffers on the north pins' nets can land over a lane, where no row lies
# within the default search, so the legalizer may move cells up to 110 um.
estimate_parasitics -placement
repair_design
legalize
puts "place: design repaired and legalized"

# Repair setup
# Gate cloning would also clone the root muxes and the bank gates,
# which splits their trees, so it is left out.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_gate_cloning
# No optimize_mirroring: on one input it mirrored 4,710 cells in one run
# and 4,708 in another, so two builds of one commit differed; without it
# two runs gave equal databases.
legalize
check_placement -verbose
puts "place: setup repaired and legalized"

write_db $top_build/3_place.odb
puts "place: wrote $top_build/3_place.odb"

# Report timing at the slow corner
estimate_parasitics -placement
set summary [open $report_dir/3_place_summary.txt w]
foreach {label side} {setup max hold min} {
    set line [format "%-6s WNS %8.1f ps  TNS %10.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    puts "place: $line"
    puts $summary $line
}
close $summary

# Report the worst paths by stage
set T1 [get_cells u_prefix/sample*]
set T2 [get_cells {u_prefix/word* u_prefix/prev_code* u_prefix/offset* u_prefix/sum* u_prefix/tag*}]
set T3 [get_cells u_output_bank/*]
set pointer [get_cells u_pointer/pointer*]
set stages [list \
    port_to_t1 [list -from [get_ports {smp_data[*] smp_valid}] -to $T1] \
    t1_to_t2 [list -from $T1 -to $T2] \
    t2_to_pointer [list -from $T2 -to $pointer] \
    t2_to_lanes [list -from $T2 -to [get_pins {u_lane*/smp_*}]] \
    pointer_to_lanes [list -from $pointer -to [get_pins {u_lane*/smp_ptr[*]}]] \
    lane_to_sram [list -through [get_pins {u_lane*/ram_addr[*]}]] \
    sram_to_lane [list -to [get_pins {u_lane*/ram_rdata[*]}]] \
    lanes_to_t3 [list -through [get_pins {u_lane*/dac_*}] -to $T3] \
    t3_to_port [list -to [get_ports {dac_sel[*] dac_bin[*]}]] \
    control_to_lanes [list -to [get_pins {u_lane*/run u_lane*/rst_n u_lane*/cfg_* u_lane*/ram_row[*] u_lane*/ram_load}]] \
    resets [list -from [get_cells u_*reset*sync/*]] \
    axi_inputs [list -from [get_ports -filter "direction == input" axi_*]] \
    axi_outputs [list -to [get_ports -filter "direction == output" axi_*]] \
    configuration [list -through [get_cells {u_config/* u_axi_slave/*}]]]

set stage_file $report_dir/3_place_stages.txt
set path_file $report_dir/3_place_paths.txt
file delete -force $stage_file $path_file
foreach {name selection} $stages {
    set channel [open $stage_file a]
    puts $channel "== $name"
    close $channel
    report_checks {*}$selection -path_delay max -format summary >> $stage_file
    report_checks {*}$selection -path_delay max -fields {slew cap fanout} -digits 1 >> $path_file
}
puts [exec cat $stage_file]
report_checks -path_delay min -digits 1 >> $path_file
report_design_area

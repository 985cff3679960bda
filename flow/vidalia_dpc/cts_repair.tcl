# Vidalia-DPC top repair after the tree

set top_build build/vidalia_dpc
set report_dir $top_build/reports

read_db $::env(CTS_INPUT)
source flow/vidalia_dpc/corners.tcl
source flow/vidalia_dpc/stage_settings.tcl
source flow/vidalia_dpc/tree_report.tcl
source $platform/setRC.tcl
set_routing_layers -signal $route(signal_layers) -clock $cts(clock_layers)
set_wire_rc -clock -layer $cts(wire_layer)
source flow/common/clock_freeze.tcl
keep_clock_gates

# Count the lane flops
set lane_flops 0
set input [open $scan(lane_report) r]
foreach line [split [read $input] "\n"] {
    if {[llength $line] == 8 && [lindex $line 0] eq "chain"} { incr lane_flops [lindex $line 4] }
}
close $input

# Time the port budgets against the tree
# The budgets follow the mean clock arrival, taken when the constraints
# are read, and the timer cannot replace them in one session. This stage
# therefore runs twice: once on the tree, and once more on its own
# repaired database, where the budgets are measured after repair.
set ::clock_tree_built 1
read_sdc constraints/vidalia_dpc.func.sdc
input_hold_margin
design_slew_limit
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner and hold at the fast corner
# The slew margin covers long nets that extraction found slower than the
# placement estimate. Clock cells are frozen and take no part.
repair_design -slew_margin $cts(slew_margin) -cap_margin $cts(cap_margin)
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100
hold_at_leaves {smp_*} $cts(hold_margin)
hold_repair_outside {smp_*} -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)

# Repair setup again
# Hold buffers on the sample inputs can break setup on the same paths,
# where sizing up the drivers ahead of them wins it back.
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100

# Legalize
# No optimize_mirroring: on one input it mirrored 4,710 cells in one run
# and 4,708 in another, so two builds of one commit differed; without it
# two runs gave equal databases.
legalize
check_placement -verbose
estimate_parasitics -placement

# Repair setup once more on the legal placement
# Legalizing the repair and hold buffers moves them off the places that
# repair timed. In the fourth pass that cost the sample paths up to 97 ps
# of setup at the slow corner, which this round on the legal placement
# wins back before the tree report.
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100
legalize
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Report and save
tree_report $::env(CTS_REPORT) $lane_views/dpc_lane_slow.latency $lane_flops $cts(sram_offset)
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $::env(CTS_PATHS)
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 >> $::env(CTS_PATHS)
write_db $::env(CTS_OUTPUT)
puts "cts: wrote $::env(CTS_OUTPUT)"

# dpc_lane repair after the tree

read_db $::env(CTS_INPUT)
source flow/dpc_lane/settings.tcl
source flow/dpc_lane/stage_settings.tcl
source flow/dpc_lane/views.tcl
source flow/dpc_lane/clock_report.tcl
set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)
set_wire_rc -clock -layer $cts(wire_layer)
source flow/common/clock_freeze.tcl
keep_clock_gates

# Time the port budgets against the tree
# The budgets follow the mean clock arrival at the lane's registers, taken
# when the constraints are read, and the timer cannot replace them in one
# session. This stage therefore runs twice: once on the tree, and once more
# on its own repaired database, where the budgets are measured after repair.
set ::clock_tree_built 1
read_sdc constraints/dpc_lane.func.sdc
unset_case_analysis [get_ports $floorplan(scan_enable)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner and hold at the fast corner
# The scan enable stays free, so that hold repair sees the shift path
# into each flop as well. Hold keeps 5 ps in hand, because flat timing of
# the top reads hold inside a lane a few picoseconds worse than the lane
# alone. Clock cells are frozen and take no part.
repair_design
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent 20

# Legalize
# No optimize_mirroring: on one input it mirrored 4,710 cells in one run
# and 4,708 in another, so two builds of one commit differed; without it
# two runs gave equal databases.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Report and save
clock_report $::env(CTS_REPORT)
write_db $::env(CTS_OUTPUT)
puts "cts: wrote $::env(CTS_OUTPUT)"

# Vidalia-DPC top routing

set top_build build/vidalia_dpc
set report_dir $top_build/reports
file mkdir $report_dir

read_db $top_build/4_cts.odb
source flow/vidalia_dpc/corners.tcl
source flow/vidalia_dpc/stage_settings.tcl
source flow/vidalia_dpc/tree_report.tcl
source $platform/setRC.tcl
source flow/common/clock_freeze.tcl
keep_clock_gates
read_sdc constraints/vidalia_dpc.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts(wire_layer)
set lane_flops [lindex [exec awk {$1 == "chain" && NF == 8 {sum += $5} END {print sum}} $scan(lane_report)] 0]

# Route globally on M2 to M7
# M1 holds the cell pins only, and M8 and M9 carry the supply mesh. Every
# layer keeps a quarter of its tracks for the detailed router.
set_routing_layers -signal $route(signal_layers) -clock $cts(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)
pin_access
global_route -congestion_report_file $report_dir/5_congestion.rpt -verbose
estimate_parasitics -global_routing

# Retime the port budgets on the routed estimate
# The port budgets follow the mean clock arrival at the port registers,
# measured when the constraints are read. Read before any parasitics, as
# this stage once did, they took another reference register than sign-off
# does (11 ps apart at the fast corner in the fourth pass). OpenSTA cannot
# replace a budget given against a reference pin, so the first reading
# above keeps ideal budgets, as at the clock stage.
set ::clock_tree_built 1
read_sdc constraints/vidalia_dpc.func.sdc
input_hold_margin
design_slew_limit
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Repair against the global routes
# Cells that repair adds or resizes are legalized and their nets routed
# again incrementally. Each hold buffer reroutes its nets, and with the
# default congestion iterations that took over half an hour for 66
# endpoints, so the incremental router gets one iteration here.
global_route -start_incremental -allow_congestion -congestion_iterations 1
repair_design -slew_margin $cts(slew_margin) -cap_margin $cts(cap_margin)
repair_timing -setup -setup_margin $route(setup_margin) -repair_tns $route(repair_tns)
hold_at_leaves {smp_*} $route(sample_hold_margin) global_routing
hold_repair_outside {smp_*} -hold_margin $route(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
repair_timing -setup -setup_margin $route(setup_margin) -repair_tns $route(repair_tns)
legalize
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_repair.rpt
estimate_parasitics -global_routing
tree_report $report_dir/5_global_route.rpt $lane_views/dpc_lane_slow.latency $lane_flops $cts(sram_offset)

# Check antennas
# The platform's technology LEF has no antenna rules, so this finds
# nothing and no diode is placed.
check_antennas -report_file $report_dir/5_antenna.rpt

# Record the setup slack of the registers fed from the data ports
# The shift session buffers one of these for hold only where it keeps the
# setup guard in functional mode.
set channel [open $top_build/5_port_setup.txt w]
foreach path [find_timing_paths -from [get_ports -filter "direction == input" {smp_* axi_*}] \
        -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    puts $channel [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $channel

# Save the global routes
# Shift-mode hold is repaired in a session of its own, with the shift
# constraints, before detailed routing.
write_db $top_build/5_global_route_func.odb
puts "route: wrote $top_build/5_global_route_func.odb"

# Vidalia-DPC top routing

set top_build build/vidalia_dpc
set report_dir $top_build/reports
file mkdir $report_dir

read_db $top_build/4_cts.odb
source flow/vidalia_dpc/corners.tcl
source flow/vidalia_dpc/stage_settings.tcl
source flow/vidalia_dpc/tree_report.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/vidalia_dpc.func.sdc
input_hold_margin
design_slew_limit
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

# Save the global routes
# Detailed routing runs with its own thread count, because its memory
# grows with each thread (17 GB at four), so it can restart from here.
write_db $top_build/5_global_route.odb
puts "route: wrote $top_build/5_global_route.odb"

# Route in detail
set_thread_count $route(threads)
detailed_route \
    -output_drc $report_dir/5_route_drc.rpt \
    -droute_end_iter $route(end_iteration) \
    -verbose 1
check_antennas -report_file $report_dir/5_antenna.rpt

write_db $top_build/5_route.odb
puts "route: wrote $top_build/5_route.odb"

# dpc_lane routing

read_db build/dpc_lane/4_cts.odb
source flow/dpc_lane/settings.tcl
source flow/dpc_lane/stage_settings.tcl
source flow/dpc_lane/views.tcl
source flow/dpc_lane/clock_report.tcl
source flow/common/clock_freeze.tcl
keep_clock_gates
set ::clock_tree_built 1
read_sdc constraints/dpc_lane.func.sdc
unset_case_analysis [get_ports $floorplan(scan_enable)]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts(wire_layer)

# Route globally on M2 to M6
# Every layer keeps a quarter of its tracks in reserve for the detailed
# router, as in the platform's own setting.
set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)
set_global_routing_layer_adjustment $floorplan(signal_layers) $route(layer_adjustment)
pin_access
global_route -congestion_report_file build/dpc_lane/reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair against the global routes
# Cells that repair adds or resizes are legalized and their nets routed
# again incrementally.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route(setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $route(hold_margin) -max_buffer_percent 20
detailed_placement
global_route -end_incremental -congestion_report_file build/dpc_lane/reports/5_congestion_repair.rpt
estimate_parasitics -global_routing
clock_report build/dpc_lane/reports/5_global_route.rpt

# Check antennas
# The platform's technology LEF has no antenna rules, so this finds
# nothing and no diode is placed.
check_antennas -report_file build/dpc_lane/reports/5_antenna.rpt

# Route in detail
detailed_route \
  -output_drc build/dpc_lane/reports/5_route_drc.rpt \
  -droute_end_iter $route(end_iteration) \
  -verbose 1
check_antennas -report_file build/dpc_lane/reports/5_antenna.rpt

write_db build/dpc_lane/5_route.odb
puts "route: wrote build/dpc_lane/5_route.odb"

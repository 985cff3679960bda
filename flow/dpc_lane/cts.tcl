# dpc_lane clock tree

read_db build/dpc_lane/3_scan.odb
source flow/dpc_lane/settings.tcl
source flow/dpc_lane/stage_settings.tcl
source flow/dpc_lane/views.tcl
read_sdc constraints/dpc_lane.func.sdc
set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)

# Free the scan enable
# The functional constraints hold scan_en at 0, which would leave every
# shift path from QN to the next SI unrepaired. With it free, hold repair
# sees both paths into each flop.
unset_case_analysis [get_ports $floorplan(scan_enable)]

# Estimate clock wires on M5
# The platform's default of 51 ohm/um is for the lower layers. The tree is
# routed on M4 to M6, and M5 has about 19 ohm/um.
set_wire_rc -clock -layer $cts(wire_layer)

# Build the tree
# LVT buffers only. Small clusters keep every leaf net short, to stay
# inside the clock pin slew limit at the typical corner. Balancing loads
# are left out, because the tree builder finds no layout for the cells that
# it picks for them (CTS-0118).
clock_tree_synthesis \
  -root_buf $cts(root_buffer) \
  -buf_list $cts(buffers) \
  -sink_clustering_enable \
  -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) \
  -repair_clock_nets \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/dpc_lane/clock_report.tcl
clock_report build/dpc_lane/reports/4_cts_tree.rpt

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Retime the port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/dpc_lane.func.sdc
unset_case_analysis [get_ports $floorplan(scan_enable)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner and hold at the fast corner
# Hold keeps 5 ps in hand, because flat timing of the top reads hold
# inside a lane a few picoseconds worse than the lane alone.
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

# Report and save
clock_report build/dpc_lane/reports/4_cts.rpt
write_db build/dpc_lane/4_cts.odb
puts "cts: wrote build/dpc_lane/4_cts.odb"

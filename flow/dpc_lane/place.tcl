# dpc_lane placement

read_db build/dpc_lane/2_floorplan.odb
source flow/dpc_lane/settings.tcl
source flow/dpc_lane/views.tcl
read_sdc constraints/dpc_lane.func.sdc
set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)

# Place globally
# With a site of padding on each side the cells need 63% of the free area,
# so the target density sits just above that and keeps the lane compact.
global_placement -timing_driven -routability_driven \
  -density 0.64 -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

# Buffer the ports
# Every switching port gets its own buffer, so the top sees one small load
# and one driver per pin. Constant ports under case analysis are skipped.
buffer_ports

# Repair slew, capacitance and fanout
repair_design

# Repair setup at the slow corner
# A 50 ps margin keeps room for the skew and gate advance of the clock tree.
repair_timing -setup -setup_margin 50 -repair_tns 100 -verbose

# Legalize
# No optimize_mirroring: on one input it mirrored 4,710 cells in one run
# and 4,708 in another, so two builds of one commit differed; without it
# two runs gave equal databases.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the new buffers
global_connect

# Report and save
source flow/dpc_lane/report.tcl
write_db build/dpc_lane/3_place.odb
puts "place: wrote build/dpc_lane/3_place.odb"

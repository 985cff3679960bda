# dpc_lane floorplan targets

# Outline
# Starting utilization counts the synthesized cells after scan replacement,
# before taps. The core is twice as wide as it is tall.
set floorplan(utilization) 0.52
set floorplan(aspect) 2.0
set floorplan(core_margin) 1.08

# Outline kept from release 1.0
# The top's floorplan, pin plan and fences are built round a lane of
# 95.472 x 48.870 um, so the core keeps 173 rows of 1,728 sites however
# the synthesized area moves. The starting utilization is reported
# against that core and must stay within 1% of the target.
set floorplan(core_rows) 173
set floorplan(core_sites) 1728

# Pins and layers
# Every signal pin is on the south edge, the one that faces the spine.
set floorplan(pin_edges) {south}
set floorplan(pin_layers) {M3 M5}
set floorplan(signal_layers) M2-M6
set floorplan(clock_layers) M4-M6
set floorplan(top_layer) M6
set floorplan(supply_pin_layer) M6

# Scan
set floorplan(scan_enable) scan_en
set floorplan(scan_cells) {SDFH* SDFL*}
set floorplan(clock_gates) {ICG*}

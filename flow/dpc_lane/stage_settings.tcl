# dpc_lane settings after placement

# Scan
# Four chains of about 730 flops, taken in columns 2 um wide.
set scan(chains) 4
set scan(column_width) 2.0
set scan(port_buffer) BUFx2_ASAP7_75t_L

# Clock tree
set cts(root_buffer) BUFx12f_ASAP7_75t_L
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(cluster_size) 16
set cts(cluster_diameter) 10
set cts(wire_layer) M5
set cts(early_gap) 8.0
set cts(early_buffer) BUFx4_ASAP7_75t_L

# Repair margins
set cts(setup_margin) 10
set cts(hold_margin) 5

# Routing
set route(layer_adjustment) 0.25
set route(setup_margin) 5
# Extraction takes about 2 ps of hold from the global-route estimate, so
# the routed lane keeps 8 ps in hand to end with the 5 ps that flat timing
# of the top needs.
set route(hold_margin) 8
set route(end_iteration) 64

# Fill
# Each flavour has its own implant, so every flavour's fillers are offered.
set final(fill_cells) {}
foreach flavour {L R SL} {
  lappend final(fill_cells) FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

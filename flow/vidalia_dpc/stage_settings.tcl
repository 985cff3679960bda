# Vidalia-DPC top settings after placement

# Scan
# Each of the 32 chains takes a share of the top flops and then one lane
# chain. A lockup latch stands wherever a chain passes from one clock tree
# to another.
set scan(chains_per_lane) 4
set scan(lockup_latch) DLLx1_ASAP7_75t_L
set scan(port_buffer) BUFx2_ASAP7_75t_L
set scan(lane_report) build/dpc_lane/reports/scan_chains.txt

# Clock tree
set cts(root_buffer) BUFx12f_ASAP7_75t_L
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(leaf_buffer) BUFx12f_ASAP7_75t_L
set cts(cluster_size) 16
set cts(cluster_diameter) 20
set cts(half_minimum) 8

# Clock wires on M6 and M7
# The trunk crosses most of the die, and M6 and M7 have about 40% less
# resistance than M5. The trees are estimated on M6, the worse of the two.
set cts(wire_layer) M6
set cts(clock_layers) M6-M7

# Lane and memory trunk
# LVT buffers every 100 um keep the clock pin slew low. Groups are balanced
# by adding one stage at a time, until each is within half a stage of its
# target.
set cts(trunk_buffer) BUFx16f_ASAP7_75t_L
set cts(trunk_step) 100.0
set cts(stage_buffer) BUFx4_ASAP7_75t_L
set cts(stage_delay) 30.0
set cts(balance_rounds) 30

# Table memory clocks
# The memories are clocked 100 ps before the balanced latency of every
# clk_core flop, lanes included.
set cts(sram_offset) -100.0

# Repair margins
# The hold buffer cap counts instances. The limit of the specification is
# on area, where a hold buffer is among the smallest cells.
set cts(setup_margin) 10
set cts(hold_margin) 8
set cts(hold_buffer_percent) 30
set cts(slew_margin) 30
set cts(cap_margin) 20

# Hold margin at the AXI and scan inputs
# Sign-off also times these ports in shift mode, against the mean arrival
# of clk_scan over both trees, which lies up to 30 ps ahead of their
# registers' clock. The flow loads the functional mode only, so a minimum
# delay from each of these ports makes hold repair leave that margin. It
# leaves setup as it is.
set cts(input_hold_margin) 35
proc input_hold_margin {} {
    global cts
    set_min_delay $cts(input_hold_margin) -from [get_ports -filter "direction == input" {axi_* scan_in*}]
}

# Routing
set route(signal_layers) M2-M7
set route(layer_adjustment) 0.25
set route(setup_margin) 5
set route(hold_margin) 5
set route(repair_tns) 20
set route(end_iteration) 64
set route(threads) 8


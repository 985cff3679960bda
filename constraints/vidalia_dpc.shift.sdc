# Vidalia-DPC top, scan shift mode

# Clock
create_clock -name clk_scan -period 4000 [get_ports clk_scan]
set_clock_uncertainty -setup 50 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# Test controls
# In shift mode scan_mode makes clk_scan the clock of both trees at the root
# muxes, and scan_en selects the scan input of every flop and opens every
# clock gate through its test input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The table memory has only a typical view, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set scan_ports [at_mean_arrival clk_scan]

# Scan chains
set chain_inputs [get_ports {scan_in[*]}]
set chain_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$scan_ports -max 1000 $chain_inputs
set_input_delay {*}$scan_ports -min 0 $chain_inputs
set_output_delay {*}$scan_ports -max 1000 $chain_outputs
set_output_delay {*}$scan_ports -min 0 $chain_outputs

# Functional ports
# The tester drives and observes the functional ports on clk_scan during
# shift, with the budget of the scan ports.
set data_inputs [get_ports -filter "direction == input" {smp_* axi_*}]
set data_outputs [get_ports -filter "direction == output" {dac_* axi_*}]
set_input_delay {*}$scan_ports -max 1000 $data_inputs
set_input_delay {*}$scan_ports -min 0 $data_inputs
set_output_delay {*}$scan_ports -max 1000 $data_outputs
set_output_delay {*}$scan_ports -min 0 $data_outputs

# Asynchronous resets
# Both resets assert asynchronously at their synchronizers and, for
# cfg_rst_n, at the AXI outputs. In shift mode both synchronizers run on
# clk_scan, and the assertion is bounded as in functional mode.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1777.778 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

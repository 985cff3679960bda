# Vidalia-DPC top, functional mode

# Clocks
# clk_cfg comes from the same PLL as clk_core with rising edges aligned, so
# the two are timed as one synchronous system and no clock group is set.
create_clock -name clk_core -period 888.889 [get_ports clk_core]
create_clock -name clk_cfg -period 1777.778 [get_ports clk_cfg]

set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# Crossings between the two clocks carry the larger jitter of clk_cfg.
set_clock_uncertainty -setup 50 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -setup 50 -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# Test controls
# In functional mode the root muxes select clk_core and clk_cfg, and every
# scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Samples, west edge
set core_ports [at_mean_arrival clk_core]
set sample_inputs [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core_ports -max 400 $sample_inputs
set_input_delay {*}$core_ports -min 0 $sample_inputs

# DAC outputs, east edge
set dac_outputs [get_ports {dac_sel[*] dac_bin[*]}]
set_output_delay {*}$core_ports -max 490 $dac_outputs
set_output_delay {*}$core_ports -min 0 $dac_outputs

# AXI4-Lite, north edge
set cfg_ports [at_mean_arrival clk_cfg]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$cfg_ports -max 710 $axi_inputs
set_input_delay {*}$cfg_ports -min 0 $axi_inputs
set_output_delay {*}$cfg_ports -max 710 $axi_outputs
set_output_delay {*}$cfg_ports -min 0 $axi_outputs

# Scan chains, south edge
# In functional mode the chain ports carry no data, but scan_in still
# reaches flop scan inputs and scan_out a chain's last flop. scan_in gets
# the sample budget. Nothing outside samples scan_out in this mode, so its
# budget only bounds the path from the lane chains' far ends.
set chain_inputs [get_ports {scan_in[*]}]
set chain_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_ports -max 400 $chain_inputs
set_input_delay {*}$core_ports -min 0 $chain_inputs
set_output_delay {*}$core_ports -max 200 $chain_outputs
set_output_delay {*}$core_ports -min 0 $chain_outputs

# Asynchronous resets
# Both resets assert asynchronously at their synchronizers and, for
# cfg_rst_n, at the AXI outputs. The assertion is bounded to one cycle of
# the reset's own clock, and the release is timed from the synchronizer.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1777.778 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# dpc_lane scan shift mode

source /opt/signoff/sdc.tcl

# clk_scan
create_clock -name clk_scan -period 4000 [get_ports clk]
set_clock_uncertainty -setup 50 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift mode selects every scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
set outside [at_mean_arrival clk_scan]

# Scan chain ends
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The top's registers on these ports shift on clk_scan too, over the same
# wires, so they keep their functional budgets.
set samples [get_ports {smp_word[*] smp_prev[*] smp_valid}]
set_input_delay {*}$outside -max 550 $samples
set_input_delay {*}$outside -min 0 $samples

set_input_delay {*}$outside -max 550 [get_ports {smp_ptr[*]}]
set_input_delay {*}$outside -min 0 [get_ports {smp_ptr[*]}]

set_input_delay {*}$outside -max 350 [get_ports {rst_n run}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n run}]

set control [get_ports {ram_row[*] ram_load cfg_we cfg_cell[*] cfg_term[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 400 $control
set_input_delay {*}$outside -min 0 $control

set_input_delay {*}$outside -max 300 [get_ports {ram_rdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ram_rdata[*]}]

set_output_delay {*}$outside -max 350 [get_ports {ram_addr[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ram_addr[*]}]

set dac [get_ports {dac_sel[*] dac_bin[*]}]
set_output_delay {*}$outside -max 450 $dac
set_output_delay {*}$outside -min 0 $dac

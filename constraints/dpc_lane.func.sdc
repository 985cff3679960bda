# dpc_lane functional mode

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Functional mode has the scan path and the clock gates' test inputs off.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Every lane port is a register-to-register path with the top, so delays
# count from the mean clock arrival at the lane's registers.
set outside [at_mean_arrival clk_core]

# Sample words and previous codes from T2 at the west end
set samples [get_ports {smp_word[*] smp_prev[*] smp_valid}]
set_input_delay {*}$outside -max 550 $samples
set_input_delay {*}$outside -min 0 $samples

# Lane pointer from dpc_pointer in the middle of the spine
set_input_delay {*}$outside -max 550 [get_ports {smp_ptr[*]}]
set_input_delay {*}$outside -min 0 [get_ports {smp_ptr[*]}]

# Reset and run from dpc_config
# These two reach every clock gate enable and every reset mux, so the
# lane keeps more of the cycle for their buffer trees.
set_input_delay {*}$outside -max 350 [get_ports {rst_n run}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n run}]

# Row loads and term writes from dpc_config
set control [get_ports {ram_row[*] ram_load cfg_we cfg_cell[*] cfg_term[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 400 $control
set_input_delay {*}$outside -min 0 $control

# Table read data from the lane's own memory
set_input_delay {*}$outside -max 300 [get_ports {ram_rdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ram_rdata[*]}]

# Table row to the memory's address pins
set_output_delay {*}$outside -max 350 [get_ports {ram_addr[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ram_addr[*]}]

# Cell selects and binary word to T3 at the east end
set dac [get_ports {dac_sel[*] dac_bin[*]}]
set_output_delay {*}$outside -max 450 $dac
set_output_delay {*}$outside -min 0 $dac

# Scan chain ends, which join the top's chains
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

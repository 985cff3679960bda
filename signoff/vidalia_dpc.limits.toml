# Top-level limits from the specification

kind = "block"
kit = "asap7"

# Ceiling, twice the top's own estimate of 10,000 cells
cells = 20000

# The top's share of the 3% static drop; each lane holds the other 1%
[limits]
ir_drop_pct = 2.0

# The top routes on M1 to M7, and M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM counts 3.5 mW in the power and drop analysis
[power]
macro_mw.fakeram_256x128 = 3.5

# Functional clock, 1.125 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# Configuration clock, 562.5 MHz, synchronous to clk_core
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.050]

# Scan shift clock, 250 MHz
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.050]

# Sample input, west edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# DAC output, east edge
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.490]

# AXI4-Lite, north edge, on clk_cfg
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]

# Scan chains in shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Eight samples out per clk_core cycle once the pipeline is full
[[goal]]
figure = "bench_samples_per_cycle"
min = 8

# Port-to-port latency in clk_core cycles
[[goal]]
figure = "bench_latency_cycles"
max = 10

# Outline at RTL freeze: eight lanes of 95.5 x 48.9 um in two rows of four
# with channels of at most 12 um, at 1.6:1 (417.8 x 261.4 um)
[[goal]]
figure = "die_area_um2"
max = 110000

# Lane partition limits from the specification

kind = "block"
kit = "asap7"

# Ceiling, twice the lane estimate of 21,000 cells
cells = 42000

# The lane's share of the 3% static drop; the top holds the other 2%
[limits]
ir_drop_pct = 1.0

# Lanes route on M1 to M6, leaving M7 to the top
[routing]
top_layer = "M6"

# Functional clock, 1.125 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# Scan shift clock, 250 MHz
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.050]

# Outline at RTL freeze: 52% starting utilization of the synthesized lane,
# 2:1 (95.5 x 48.9 um)
[[goal]]
figure = "die_area_um2"
max = 4700

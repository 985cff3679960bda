# Functional constraints with a setup miss

# Take the functional mode as it stands, then widen the clk_core setup
# uncertainty to half a period, so that flat timing must report setup misses.
source constraints/vidalia_dpc.func.sdc
set_clock_uncertainty -setup 450 [get_clocks clk_core]

# Functional constraints with a hold miss

# Take the functional mode as it stands, then widen the hold uncertainty of
# both clocks to 200 ps, so that hold through the listed cells must miss.
source constraints/vidalia_dpc.func.sdc
set_clock_uncertainty -hold 200 [get_clocks {clk_core clk_cfg}]

# Functional constraints with the scan clock selected

# Hold scan_mode at 1 after the functional constraints, so that the root
# muxes select clk_scan, which this mode leaves undefined. clk_core and
# clk_cfg then reach no register.
source constraints/vidalia_dpc.func.sdc
set_case_analysis 1 [get_ports scan_mode]

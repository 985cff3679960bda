include = ["signoff/vidalia_dpc.limits.toml", "signoff/vidalia_dpc.sources.toml"]
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/vidalia_dpc/1_synth.v"
odb = "build/vidalia_dpc/6_final.odb"
gds = "build/vidalia_dpc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vidalia_dpc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vidalia_dpc.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "dpc_lane"
lef = "build/dpc_lane/views/dpc_lane.lef"
gds = "build/dpc_lane/6_final.gds"
lib = { slow = "build/dpc_lane/views/dpc_lane_slow.lib", typical = "build/dpc_lane/views/dpc_lane_typical.lib", fast = "build/dpc_lane/views/dpc_lane_fast.lib" }

# Port budgets in the modes that the locked limits leave open
# In shift mode the functional ports keep a budget of a quarter of the
# scan period. In func mode scan_in keeps the sample budget. scan_out then
# carries a lane's last chain flop, which nothing outside samples, so its
# budget only bounds the path (200 ps, against the 490 ps of the DAC
# outputs, which the chain's end at the far lane row could not meet).
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.200]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, "dpc_lane/scan_in[0]" = 0, "dpc_lane/scan_in[1]" = 0, "dpc_lane/scan_in[2]" = 0, "dpc_lane/scan_in[3]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow; scan_en at 0 is functional mode, where a lane reads scan_in only at the scan inputs of its flops, so the lane pins that the stitching rewires through lockup latches are held too"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through two-stage synchronizers"

[[rebuilt]]
committed = "signoff/vidalia_dpc.sources.toml"
built = "build/vidalia_dpc/reports/power_sources.toml"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses from one clock tree to another"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a whole 32-bit word, so address bits 1:0 are ignored as the interface specifies"

# Release 1.2 power target, against 65.35 mW in release 1.1
[[goal]]
figure = "power_mw"
max = 62.0

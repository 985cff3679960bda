# Release 1.1: the ERROR register as a functional ECO on the routed 1.0 top
include = ["signoff/vidalia_dpc.limits.toml", "signoff/vidalia_dpc.sources.toml"]
design = "build/eco1/design.json"
related_clocks = [["clk_core", "clk_cfg"]]

# The layout folder may be moved for a trial (-D layout=FOLDER)
[vars]
layout = "build/eco1"

[files]
synth = "build/eco1/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# Layout kept from release 1.0
# The start is the routed 1.0 top before fill, because fill is laid again
# after the ECO. The netlist and logic classes are left out, since the ECO
# adds registers and their logic, and so are the signal layers M1 to M7,
# where the changed nets are routed again. The clock tree keeps its cells,
# places and sinks apart from the six new flops on the clk_cfg tree.
[frozen]
start = "build/vidalia_dpc/5_eco.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
# The six new flops are new sinks of clk_cfg leaves. The 46 start cells
# that the netlist difference leaves without a load are removed (make
# eco-diff, build/eco1/reports/netlist_diff.txt); one of them is a buffer
# that the 1.0 flow inserted.
except = [
    "u_axi_slave/error_flags*",
    "u_axi_slave._1580_", "u_axi_slave._1581_", "u_axi_slave._1582_",
    "u_axi_slave._1583_", "u_axi_slave._1585_", "u_axi_slave._1586_",
    "u_axi_slave._1587_", "u_axi_slave._1588_", "u_axi_slave._1590_",
    "u_axi_slave._1591_", "u_axi_slave._1592_", "u_axi_slave._1593_",
    "u_axi_slave._1595_", "u_axi_slave._1596_", "u_axi_slave._1597_",
    "u_axi_slave._1598_", "u_axi_slave._1600_", "u_axi_slave._1601_",
    "u_axi_slave._1602_", "u_axi_slave._1603_", "u_axi_slave._1604_",
    "u_axi_slave._1605_", "u_axi_slave._1608_", "u_axi_slave._1609_",
    "u_axi_slave._1610_", "u_axi_slave._1611_", "u_axi_slave._1612_",
    "u_axi_slave._1613_", "u_axi_slave._1615_", "u_axi_slave._1616_",
    "u_axi_slave._1617_", "u_axi_slave._1618_", "u_axi_slave._1619_",
    "u_axi_slave._1620_", "u_axi_slave._1621_", "u_axi_slave._1624_",
    "u_axi_slave._1625_", "u_axi_slave._1626_", "u_axi_slave._2105_",
    "u_axi_slave._2106_", "u_axi_slave._2138_", "u_axi_slave._2139_",
    "u_axi_slave._2141_", "u_axi_slave._2145_", "u_axi_slave._2146_",
    "u_axi_slave.place9542"
]
reason = "the ERROR register of release 1.1 is added to the routed 1.0 top by a placement-preserving ECO; its new flops are clock-tree sinks, and the start cells that it leaves dead are removed"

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

# ECO size, set from the netlist difference before the ECO was run
# The difference adds 134 cells (six of them the ERROR flops), rewires 8
# register inputs and leaves 46 start cells dead. The added cells allow six
# more for tie cells and slew buffers of the timing ECO. The 134 new nets,
# about 100 start nets that gain a load, the inputs of the dead cells and
# the clock, scan-enable and chain nets of the new flops come to about 300
# nets routed again.
[[goal]]
figure = "cells_added"
max = 140

[[goal]]
figure = "cells_removed"
max = 46

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 350

include = "signoff/vidalia_dpc.limits.toml"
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

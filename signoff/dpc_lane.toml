include = "signoff/dpc_lane.limits.toml"
design = "designs/dpc_lane.json"

[files]
synth = "build/dpc_lane/1_synth.v"
odb = "build/dpc_lane/6_final.odb"
gds = "build/dpc_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpc_lane.shift.sdc"]

# Port budgets of the lane, from the top's floorplan
[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "smp_*"
input_ns = [0.0, 0.550]

[[timing.port]]
name = "run"
input_ns = [0.0, 0.350]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.350]

[[timing.port]]
name = "ram_row*"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "ram_load"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "dac_*"
output_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# The lane is tested where it stands, in the top's bench, which holds the memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow; scan_en at 0 is functional mode"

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

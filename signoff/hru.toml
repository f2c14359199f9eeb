include = ["signoff/hru.limits.toml", "signoff/hru.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/hru/1_synth.v"
odb = "build/hru/close/6_final.odb"
gds = "build/hru/close/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hru.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hru.shift.sdc"]

[[macro]]
name = "hru_lane"
lef = "build/hru_lane/hru_lane.lef"
gds = "build/hru_lane/6_final.gds"
lib = { slow = "build/hru_lane/hru_lane_slow.lib", typical = "build/hru_lane/hru_lane_typical.lib", fast = "build/hru_lane/hru_lane_fast.lib" }

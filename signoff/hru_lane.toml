include = ["signoff/hru_lane.limits.toml", "signoff/hru_lane.common.toml"]
design = "designs/hru_lane.json"

[files]
synth = "build/hru_lane/1_synth.v"
odb = "build/hru_lane/6_final.odb"
gds = "build/hru_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hru_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hru_lane.shift.sdc"]

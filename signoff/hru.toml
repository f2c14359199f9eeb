include = "signoff/hru.limits.toml"
design = "design.json"

[files]
synth = "build/hru/1_synth.v"
odb = "build/hru/6_final.odb"
gds = "build/hru/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hru.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hru.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "hru_lane"
lef = "build/hru_lane/views/hru_lane.lef"
gds = "build/hru_lane/6_final.gds"
lib = { slow = "build/hru_lane/views/hru_lane_SS.lib", typical = "build/hru_lane/views/hru_lane_TT.lib", fast = "build/hru_lane/views/hru_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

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

# Release 1.1 recovers area at the top: its own cells at least 10% under
# release 1.0.1's 6,839.4 um2.
[[goal]]
figure = "cell_area_um2"
max = 6150

include = ["signoff/hru.limits.toml", "signoff/hru.common.toml"]
design = "build/hru/eco/design_1000.json"
patience = 3

# second stepping: the timing ECO of the signed-off top at 1,000 ps, with
# the lanes of their own ECO
[files]
synth = "build/hru/1_synth.v"
odb = "build/hru/eco/7_eco.odb"
gds = "build/hru/eco/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/hru.func.sdc"]
vars = { CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/hru.shift.sdc"]

[[macro]]
name = "hru_lane"
lef = "build/hru_lane/eco/hru_lane.lef"
gds = "build/hru_lane/eco/7_eco.gds"
lib = { slow = "build/hru_lane/eco/hru_lane_slow.lib", typical = "build/hru_lane/eco/hru_lane_typical.lib", fast = "build/hru_lane/eco/hru_lane_fast.lib" }

[frozen]
start = "build/hru/close/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO may only swap cells for faster flavours of the same footprint; the netlist function, floorplan, pins and clock tree of the first stepping stay"

[[goal]]
figure = "eco_touched_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / placed_cells"
max = 4.0

[[goal]]
figure = "period_clk_ns"
max = 1.0

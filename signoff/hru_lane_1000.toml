include = ["signoff/hru_lane.limits.toml", "signoff/hru_lane.common.toml"]
design = "build/hru_lane/eco/design_1000.json"

# second stepping: the timing ECO of the signed-off lane at 1,000 ps
[files]
synth = "build/hru_lane/1_synth.v"
odb = "build/hru_lane/eco/7_eco.odb"
gds = "build/hru_lane/eco/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/hru_lane.func.sdc"]
vars = { CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/hru_lane.shift.sdc"]

# The start is the first stepping's layout as its final stage wrote it in
# DEF. The lane meets 1,000 ps as routed, so its ECO database is the first
# stepping's byte for byte, and the check takes no database as the start of
# itself; read from the DEF, the first stepping's layout is compared with the
# second stepping's database as two separate layouts.
[frozen]
start = "build/hru_lane/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO may only swap cells for faster flavours of the same footprint; the netlist function, floorplan, pins and clock tree of the first stepping stay"

[[goal]]
figure = "eco_touched_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / placed_cells"
max = 4.0

[[goal]]
figure = "period_clk_ns"
max = 1.0

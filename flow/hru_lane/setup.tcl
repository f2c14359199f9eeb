set level hru_lane
source flow/common/procs.tcl

set_thread_count $::env(THREADS)
set block_lefs {}
set block_libs {slow {} typical {} fast {}}

# lanes route on M1 to M6, with their supply pins on M6
set min_routing_layer M2
set max_routing_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

set utilization_target 54.0

# placement
set placement_density 0.62

# routing
# Flat timing reads hold inside a block a few picoseconds worse than the
# block alone, and the detailed router and extraction took 8 ps more of the
# margin in run L6 (shift hold at FF +1.9 ps from a margin of 10 ps).
set hold_margin 16

# Slew is repaired at global route with a 30% margin. Routed, one 89-load
# net of the lane read 338.1 ps at SS against the 320 ps limit where global
# route's estimate had read 242.9 ps, under the 256 ps that a 20% margin
# repairs to; of the 130 nets with more than 40 loads, its routed slew grew
# 1.39 times and net1194's 1.46 times, the others' 1.31 times or less (run
# L16). Repaired to 224 ps, a net that grows as net1442 did stays under
# the limit (311 ps).
set slew_margin 30

# nets that repair touched are routed again as the first route was
set reroute_args {}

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

# nets that repair touched are routed again as the first route was
set reroute_args {}

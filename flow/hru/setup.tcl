set level hru
source flow/common/procs.tcl

set_thread_count $::env(THREADS)

# the hardened lane, by its abstract and timing views
set block_lefs {build/hru_lane/hru_lane.lef}
set block_libs {slow build/hru_lane/hru_lane_slow.lib typical build/hru_lane/hru_lane_typical.lib fast build/hru_lane/hru_lane_fast.lib}

# the top routes signals on M1 to M7 and keeps M8 and M9 for power
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_horizontal M6
set pin_layer_vertical M5

set utilization_target 52.0

# placement
set placement_density 0.60

# routing
# Flat timing reads hold inside a block a few picoseconds worse than the
# block alone, so hold is repaired with a margin. With 10 ps, detailed
# routing left 11 scan inputs 3.1 ps short at FF (run T11).
set hold_margin 16

# Slew is repaired at global route with a 20% margin; the routed ECO
# mends the nets that detailed routing still makes too slow.
set slew_margin 20

# The strip beside the SRAM column is nearly full on M3, and the route of
# the nets that repair touched sent one ingress net of 104 um round the
# lanes on 620 um of guides (-808.9 ps at global route, run T29). Routed
# resistance-aware, the same nets stay direct (-3.0 ps).
set reroute_args {-resistance_aware}

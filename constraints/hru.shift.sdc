set clk_period 10000
set ring_period 10000

# both clocks at the shift rate
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 300 [get_clocks ring_clk]

# scan shift: every flop takes its scan input, the clock gates pass the
# clock through their test enable, and the reset pins bypass their
# synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] hru.common.sdc]

# resets
# The shift procedure holds both resets released. In test the reset pins
# bypass their synchronizers, so a reset would reach the ring outputs, which
# it clears, in the same cycle.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

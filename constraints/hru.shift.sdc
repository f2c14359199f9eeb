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
# In test the reset pins bypass their synchronizers and drive every register
# of their domain, so they are timed like data.
set_input_delay {*}$core_outside -max [expr {0.50 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

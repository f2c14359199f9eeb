set clk_period 10000

# core clock at the shift rate
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift: every flop takes its scan input and the clock gates pass the
# clock through their test enable
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] hru_lane.common.sdc]

if {![info exists clk_period]} {
  set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 1040}]
}

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan is off in normal operation, so the scan inputs of the flops and the
# test enable of the clock gates hold still
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] hru_lane.common.sdc]

# scan inputs of the flops in operation
# With scan_en held low no flop takes its SI input, so the SI pins carry no
# timing requirement in operation. Shift times them. The synthesized netlist
# has no scan flops yet, so there the exception is left out.
set scan_data_pins [get_pins -quiet -hierarchical */SI]
if {[llength $scan_data_pins]} {
  set_false_path -to $scan_data_pins
}

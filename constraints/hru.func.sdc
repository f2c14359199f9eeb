if {![info exists clk_period]} {
  set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 1040}]
}
set ring_period 10000

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock, asynchronous to the core clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 300 [get_clocks ring_clk]

# scan is off in normal operation, and the reset synchronizers are not
# bypassed
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] hru.common.sdc]

# asynchronous reset inputs
# In normal operation each reset pin reaches only the first stage of its
# reset synchronizer. That stage resolves metastability, so the pin is
# counted from its own edge and keeps a bound of one core clock period and
# no hold check.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# scan ports in operation
# With scan_en held low every scan flop takes its D input, so nothing on
# scan_in reaches a register, and scan_out is sampled only by the tester in
# shift. The chains through the lanes cross the whole block, so these paths
# would otherwise be timed against the core clock for no function.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# scan inputs of the flops in operation
# With scan_en held low no flop takes its SI input, so the SI pins carry no
# timing requirement in operation. Shift times them. The synthesized netlist
# has no scan flops yet, so there the exception is left out.
set scan_data_pins [get_pins -quiet -hierarchical */SI]
if {[llength $scan_data_pins]} {
  set_false_path -to $scan_data_pins
}

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)

create_clock -period 1040 [get_ports clk]

set path [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max]
puts "register_slack [format %.1f [get_property $path slack]]"

# Inputs arrive at the clock edge, as from a register beside the block.
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set path [find_timing_paths -from [all_inputs] -to [all_registers -data_pins] -path_delay max]
puts "input_slack [format %.1f [get_property $path slack]]"

report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -digits 1

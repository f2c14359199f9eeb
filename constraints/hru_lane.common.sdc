# electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
# The SRAM model is typical only, so its paths carry twice the cells' derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress data
# Registered on both sides, so each level takes half the period.
set data_budget [expr {0.50 * $clk_period}]
set dist_ports [get_ports {dist_valid dist_first dist_last dist_flush dist_discard dist_data[*] dist_m[*] dist_k[*] dist_exp[*]}]
set_input_delay {*}$outside -max $data_budget $dist_ports
set_input_delay {*}$outside -min 0 $dist_ports

# sums to the cross-lane butterfly
set sum_ports [get_ports {sum_valid sum_last sum_done sum_data[*]}]
set_output_delay {*}$outside -max $data_budget $sum_ports
set_output_delay {*}$outside -min 0 $sum_ports

# reset
# The reset from the top is registered first inside the lane.
set_input_delay {*}$outside -max $data_budget [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# global hold
# The hold register at the top reaches every lane's read-side clock-gate
# enables in one cycle. Of the period less setup uncertainty, the top takes
# 40% to the lane pin and the lane 55% from the pin to the enables with their
# setup, and 5% is kept for skew between lane clock pins and OCV. The top's
# 40% and the kept 5% arrive before the pin: 45% of (period - 30 ps).
set hold_budget [expr {0.45 * ($clk_period - 30)}]
set_input_delay {*}$outside -max $hold_budget [get_ports hold]
set_input_delay {*}$outside -min 0 [get_ports hold]

# scan ports
set_input_delay {*}$outside -max $data_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $data_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

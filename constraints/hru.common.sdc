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
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# input stream and header
set input_budget [expr {0.40 * $clk_period}]
set input_ports [get_ports {in_valid in_data[*] in_first in_last in_hdr[*]}]
set_input_delay {*}$core_outside -max $input_budget $input_ports
set_input_delay {*}$core_outside -min 0 $input_ports
set_output_delay {*}$core_outside -max $input_budget [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# output stream
# The quantizer's landing flops are farther away, so the output side gets
# the larger share.
set output_budget [expr {0.45 * $clk_period}]
set output_ports [get_ports {out_valid out_data[*] out_addr[*] out_last}]
set_output_delay {*}$core_outside -max $output_budget $output_ports
set_output_delay {*}$core_outside -min 0 $output_ports
set_input_delay {*}$core_outside -max $output_budget [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]

# register ring
set ring_budget [expr {0.50 * $ring_period}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan ports
# Chains 0 to 19 run on the core clock (16 of them through the lanes) and
# chain 20, the ring node's, on the ring clock.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports {scan_in[20]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports {scan_out[20]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[20]}]

# global hold into the lanes
# The hold register reaches every lane's read-side clock-gate enables in one
# cycle. The lane's constraints grant the top 40% of the period less setup
# uncertainty, from the mean clock arrival to the lane's pin. The lane's
# timing views leave out the enable checks of its clock gates, so the top
# keeps its share by a path delay from the register to the buffer that the
# flow puts beside each lane's pin; that buffer and its short wire to the pin
# come out of the 5% kept for skew. The buffers exist from placement on.
set lane_hold_buffers [get_pins -quiet lanebuf_u_lane*_hold/A]
if {[llength $lane_hold_buffers]} {
  set_max_delay -ignore_clock_latency [expr {0.40 * ($clk_period - 30)}] \
    -from [get_pins hold_reg/CLK] -to $lane_hold_buffers
}

# crossings between the core and ring clocks
# Requests and responses cross by a toggle handshake through two-stage
# synchronizers, with their data held stable until acknowledged, and each
# domain's reset reaches the other through a synchronizer. Every crossing
# path keeps a bound of one core clock period, and hold is not checked.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

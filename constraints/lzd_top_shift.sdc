# lzd_top, scan shift (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Every chain shifts in this mode, and the clock gates are held open through
# their test pins.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The FIFO register files have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Port drive
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port load
set west_outputs [get_ports {in_ready in_lane_busy[*] in_lane_space[*] in_lane_stream[*]}]
set east_outputs [get_ports {out_valid out_data[*] out_stream[*] out_last out_count[*] out_error}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set_load 5 $west_outputs
set_load 10 $east_outputs
set_load 10 $ring_outputs
set_load 5 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# West, fetch unit
# In this mode every port but the ring takes 40% of the period outside.
set west_inputs [get_ports {in_valid in_data[*] in_stream[*] in_format in_last in_count[*]}]
set_input_delay {*}$core_outside -max 4000 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 4000 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# East, write-back unit
set_input_delay {*}$core_outside -max 4000 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 4000 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# North, register ring
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# North, scan
# Bits 0 to 30 are core_clk chains (the lanes' and the top's own) and bit 31
# is the ring_clk chain.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set bit 0} {$bit < 31} {incr bit} {
  lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[31]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[31]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[31]}]

# Resets
# Both resets are asserted asynchronously at their pins and pass a
# two-flop synchronizer in their own domain. The bound keeps the wire to the
# first stage within one period of that domain; hold is not checked because
# the synchronizer resolves whatever edge it samples.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring and core crossings
# Configuration copies (lzd_cfg_cdc) and status snapshots (lzd_stat_cdc) are
# held stable until a synchronized request or acknowledge has passed two
# flops of the other domain. One core period bounds the skew between the held
# bits and their qualifier, and hold is not checked across the asynchronous
# boundary.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

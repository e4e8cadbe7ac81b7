# lzd_lane, functional mode (ps, fF)

# Lane port budgets
# Every lane port meets a register of the top a short distance away: the
# input FIFO read side and configuration copy on the west, the output FIFO
# write side on the east. The lane registers every port next to its pin, so
# its own share is a buffer, the wire from the pin and a flop's setup or
# clock-to-output. We give the top 60% of the period (600 ps) on each side,
# which covers the 240 ps FIFO macro access with its 10% derate, the column
# wire and the 30 ps uncertainty, and leave the lane 400 ps. The scan ports
# run straight to the top's own scan pins, which take 40% of the period
# outside the engine, so 50% is kept outside the lane.
set core_period 1000
set core_share_outside 600
set scan_share_outside 500

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift is off in this mode, so the clock-gate test pins and the scan
# multiplexers are timed as they run in operation.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The history banks have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port drive
# The timing views are written without drivers, because write_timing_model
# adds a driver's delay to every arc of the view.
if {![info exists ::env(LZD_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Port load
set west_outputs [get_ports {in_ready stat_error stat_cause[*]}]
set east_outputs [get_ports {out_valid out_data[*] out_last out_count[*] out_error}]
set north_outputs [get_ports {scan_out[*]}]
set_load 5 $west_outputs
set_load 10 $east_outputs
set_load 5 $north_outputs

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# West, input FIFO and configuration
set west_inputs [get_ports {in_valid in_data[*] in_last in_count[*] cfg_format cfg_window[*]}]
set_input_delay {*}$core_outside -max $core_share_outside $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max $core_share_outside $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# East, output FIFO
set_input_delay {*}$core_outside -max $core_share_outside [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max $core_share_outside $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# North, reset and scan
# core_rst_n leaves a register of the top's reset tree, so it is timed as data.
set_input_delay {*}$core_outside -max $core_share_outside [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -max $scan_share_outside [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_share_outside $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

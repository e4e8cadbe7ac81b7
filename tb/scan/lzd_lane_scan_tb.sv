// Scan shift bench of the lane netlist
`timescale 1ns/1ps
module lzd_lane_scan_tb;

  logic       core_clk;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_check #(.CHAINS(4)) check (
    .clk(core_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Functional inputs rest, the reset is released
  lzd_lane dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_data('0),
    .in_last(1'b0),
    .in_count('0),
    .in_ready(),
    .out_valid(),
    .out_data(),
    .out_last(),
    .out_count(),
    .out_error(),
    .out_ready(1'b0),
    .cfg_format(1'b0),
    .cfg_window('0),
    .stat_error(),
    .stat_cause()
  );

endmodule

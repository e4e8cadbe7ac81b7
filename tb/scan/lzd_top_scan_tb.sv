// Scan shift bench of the top netlist with its four lanes
`timescale 1ns/1ps
module lzd_top_scan_tb;

  logic        core_clk;
  logic        scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  scan_shift_check #(.CHAINS(32)) check (
    .clk(core_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks run at the shift frequency, in phase
  lzd_top dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ring_clk(core_clk),
    .ring_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_data('0),
    .in_stream('0),
    .in_last(1'b0),
    .in_count('0),
    .in_format(1'b0),
    .in_ready(),
    .in_lane_busy(),
    .in_lane_space(),
    .in_lane_stream(),
    .out_valid(),
    .out_data(),
    .out_stream(),
    .out_last(),
    .out_count(),
    .out_error(),
    .out_ready(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_first(1'b0),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_first(),
    .ring_out_data()
  );

endmodule

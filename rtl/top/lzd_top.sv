// Orangutan-LZD engine: four decompression lanes with their FIFOs, the
// dispatcher, the packer and the register-ring endpoint
module lzd_top #(
  parameter int SCAN_CHAINS = 32
) (
  // Fetch unit
  input  logic                   in_valid,
  input  logic [511:0]           in_data,
  input  logic [7:0]             in_stream,
  input  logic                   in_last,
  input  logic [6:0]             in_count,
  input  logic                   in_format,
  output logic                   in_ready,
  output logic [3:0]             in_lane_busy,
  output logic [3:0]             in_lane_space,
  output logic [31:0]            in_lane_stream,

  // Write-back unit
  output logic                   out_valid,
  output logic [511:0]           out_data,
  output logic [7:0]             out_stream,
  output logic                   out_last,
  output logic [6:0]             out_count,
  output logic                   out_error,
  input  logic                   out_ready,

  // Register ring
  input  logic                   ring_in_valid,
  input  logic                   ring_in_first,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_first,
  output logic [31:0]            ring_out_data,

  // Clocks, resets, test
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Reset trees
  localparam int CORE_RESETS = 29;

  logic [CORE_RESETS-1:0] core_rst_tree_n;
  logic [2:0]             ring_rst_tree_n;

  lzd_top_reset #(
    .OUTPUTS(CORE_RESETS)
  ) u_core_reset (
    .clk      (core_clk),
    .rst_pin_n(core_rst_n),
    .rst_n    (core_rst_tree_n)
  );

  lzd_top_reset #(
    .OUTPUTS(3)
  ) u_ring_reset (
    .clk      (ring_clk),
    .rst_pin_n(ring_rst_n),
    .rst_n    (ring_rst_tree_n)
  );

  logic       dispatch_rst_n;
  logic [3:0] in_fifo_rst_n;
  logic [3:0] out_fifo_rst_n;
  logic       packer_rst_n;
  logic [3:0] lane_rst_n;
  logic [3:0] stats_in_rst_n;
  logic [3:0] stats_out_rst_n;
  logic [3:0] counters_rst_n;
  logic       core_cdc_rst_n;
  logic       ring_node_rst_n;
  logic       ring_cfg_rst_n;
  logic       ring_stat_rst_n;
  logic       relay_west_rst_n;
  logic       relay_east_rst_n;

  assign dispatch_rst_n = core_rst_tree_n[0];
  assign in_fifo_rst_n = core_rst_tree_n[4:1];
  assign out_fifo_rst_n = core_rst_tree_n[8:5];
  assign packer_rst_n = core_rst_tree_n[9];
  assign lane_rst_n = core_rst_tree_n[13:10];
  assign stats_in_rst_n = core_rst_tree_n[17:14];
  assign core_cdc_rst_n = core_rst_tree_n[18];
  assign counters_rst_n = core_rst_tree_n[22:19];
  assign relay_west_rst_n = core_rst_tree_n[23];
  assign relay_east_rst_n = core_rst_tree_n[24];
  assign stats_out_rst_n = core_rst_tree_n[28:25];
  assign ring_node_rst_n = ring_rst_tree_n[0];
  assign ring_cfg_rst_n = ring_rst_tree_n[1];
  assign ring_stat_rst_n = ring_rst_tree_n[2];

  // Configuration and status crossings
  logic [3:0]   ring_format;
  logic [67:0]  ring_window;
  logic [3:0]   core_format;
  logic [67:0]  core_window;
  logic         core_landed;
  logic [383:0] core_counters;
  logic [39:0]  core_errors;
  logic [383:0] ring_counters;
  logic [39:0]  ring_errors;
  logic         ring_snapshot_valid;
  logic         ring_snapshot_new;
  logic         ring_core_in_reset;

  lzd_ring_node u_ring_node (
    .clk           (ring_clk),
    .rst_n         (ring_node_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_first (ring_in_first),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data (ring_out_data),
    .format        (ring_format),
    .window        (ring_window),
    .counters      (ring_counters),
    .errors        (ring_errors),
    .snapshot_valid(ring_snapshot_valid),
    .snapshot_new  (ring_snapshot_new),
    .core_in_reset (ring_core_in_reset)
  );

  lzd_cfg_cdc u_cfg_cdc (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_cfg_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_cdc_rst_n),
    .scan_en    (scan_en),
    .ring_format(ring_format),
    .ring_window(ring_window),
    .core_format(core_format),
    .core_window(core_window),
    .core_landed(core_landed)
  );

  lzd_stat_cdc u_stat_cdc (
    .core_clk          (core_clk),
    .core_rst_n        (core_cdc_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_stat_rst_n),
    .scan_en           (scan_en),
    .core_counters     (core_counters),
    .core_errors       (core_errors),
    .ring_counters     (ring_counters),
    .ring_errors       (ring_errors),
    .ring_valid        (ring_snapshot_valid),
    .ring_new          (ring_snapshot_new),
    .ring_core_in_reset(ring_core_in_reset)
  );

  // Dispatcher
  logic [3:0]   fifo_write;
  logic [511:0] fifo_write_data;
  logic [3:0]   fifo_write_last;
  logic [19:0]  fifo_write_count;
  logic [3:0]   fifo_full;
  logic [3:0]   fifo_read;
  logic [3:0]   beat_last_sent;
  logic [3:0]   error_end;
  logic         error_end_short;
  logic [3:0]   stream_error;
  logic [35:0]  eastbound_west;
  logic [35:0]  eastbound_east;
  logic [3:0]   westbound_east;
  logic [3:0]   westbound_west;
  logic [3:0]   lane_format;
  logic [67:0]  lane_window;

  lzd_dispatch u_dispatch (
    .clk             (core_clk),
    .rst_n           (dispatch_rst_n),
    .scan_en         (scan_en),
    .config_landed   (core_landed),
    .config_format   (core_format),
    .config_window   (core_window),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_stream       (in_stream),
    .in_last         (in_last),
    .in_count        (in_count),
    .in_format       (in_format),
    .in_ready        (in_ready),
    .in_lane_busy    (in_lane_busy),
    .in_lane_space   (in_lane_space),
    .in_lane_stream  (in_lane_stream),
    .fifo_write      (fifo_write),
    .fifo_write_data (fifo_write_data),
    .fifo_write_last (fifo_write_last),
    .fifo_write_count(fifo_write_count),
    .fifo_full       (fifo_full),
    .fifo_read       (fifo_read),
    .lane_format     (lane_format),
    .lane_window     (lane_window),
    .beat_last_sent  (westbound_west),
    .stream_error    (stream_error)
  );

  // Relays between the strips
  // The stream numbers and error flags reach the packer, and the packer's
  // last-beat flags the dispatcher, through two register stages at the
  // north-west and north-east ends of the north strip, so that none of these
  // wires crosses the lane column in a channel. Each direction is two cycles
  // later than a direct wire. A stream's number and error flag are needed at
  // the packer only when its first output word arrives, at least twelve
  // cycles after binding, and the lane is freed two cycles later.
  lzd_relay #(
    .WIDTH(36)
  ) u_relay_west_eastbound (
    .clk     (core_clk),
    .rst_n   (relay_west_rst_n),
    .data_in ({stream_error, in_lane_stream}),
    .data_out(eastbound_west)
  );

  lzd_relay #(
    .WIDTH(36)
  ) u_relay_east_eastbound (
    .clk     (core_clk),
    .rst_n   (relay_east_rst_n),
    .data_in (eastbound_west),
    .data_out(eastbound_east)
  );

  lzd_relay #(
    .WIDTH(4)
  ) u_relay_east_westbound (
    .clk     (core_clk),
    .rst_n   (relay_east_rst_n),
    .data_in (beat_last_sent),
    .data_out(westbound_east)
  );

  lzd_relay #(
    .WIDTH(4)
  ) u_relay_west_westbound (
    .clk     (core_clk),
    .rst_n   (relay_west_rst_n),
    .data_in (westbound_east),
    .data_out(westbound_west)
  );

  // Lanes with their FIFOs, north to south
  logic [3:0]   word_valid;
  logic [511:0] word_data;
  logic [19:0]  word_count;
  logic [3:0]   word_last;
  logic [3:0]   word_error;
  logic [3:0]   credit_return;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic         lane_in_valid;
    logic [127:0] lane_in_data;
    logic         lane_in_last;
    logic [4:0]   lane_in_count;
    logic         lane_in_ready;
    logic         lane_out_valid;
    logic [127:0] lane_out_data;
    logic         lane_out_last;
    logic [4:0]   lane_out_count;
    logic         lane_out_error;
    logic         lane_out_ready;
    logic         lane_stat_error;
    logic [1:0]   lane_stat_cause;
    logic [3:0]   lane_scan_in;
    logic [3:0]   lane_scan_out;
    logic [4:0]   in_increment;
    logic [4:0]   out_increment;
    logic         stream_increment;
    logic         lane_error;
    logic [1:0]   lane_cause;

    // Scan port flops in the north strip. They are the first and last stages
    // of the lane's chains and belong to none of the top's own, so the chain
    // from scan_in[4i+j] to scan_out[4i+j] is two flops longer than the
    // lane's chain j.
    lzd_scan_port_stage #(
      .CHAINS(4)
    ) u_scan_stage (
      .clk          (core_clk),
      .port_scan_in (scan_in[4*i +: 4]),
      .port_scan_out(scan_out[4*i +: 4]),
      .lane_scan_in (lane_scan_in),
      .lane_scan_out(lane_scan_out)
    );

    lzd_in_fifo u_in_fifo (
      .clk        (core_clk),
      .rst_n      (in_fifo_rst_n[i]),
      .write      (fifo_write[i]),
      .write_data (fifo_write_data[128*i +: 128]),
      .write_last (fifo_write_last[i]),
      .write_count(fifo_write_count[5*i +: 5]),
      .full       (fifo_full[i]),
      .lane_valid (lane_in_valid),
      .lane_data  (lane_in_data),
      .lane_last  (lane_in_last),
      .lane_count (lane_in_count),
      .lane_ready (lane_in_ready),
      .read_done  (fifo_read[i])
    );

    lzd_out_fifo u_out_fifo (
      .clk          (core_clk),
      .rst_n        (out_fifo_rst_n[i]),
      .scan_en      (scan_en),
      .lane_valid   (lane_out_valid),
      .lane_data    (lane_out_data),
      .lane_last    (lane_out_last),
      .lane_count   (lane_out_count),
      .lane_error   (lane_out_error),
      .lane_ready   (lane_out_ready),
      .credit_return(credit_return[i]),
      .word_valid   (word_valid[i]),
      .word_data    (word_data[128*i +: 128]),
      .word_count   (word_count[5*i +: 5]),
      .word_last    (word_last[i]),
      .word_error   (word_error[i])
    );

    lzd_lane_stats u_stats (
      .clk             (core_clk),
      .in_rst_n        (stats_in_rst_n[i]),
      .out_rst_n       (stats_out_rst_n[i]),
      .in_write        (fifo_write[i]),
      .in_write_count  (fifo_write_count[5*i +: 5]),
      .out_write       (lane_out_valid & lane_out_ready),
      .out_write_count (lane_out_count),
      .out_write_last  (lane_out_last),
      .stat_error      (lane_stat_error),
      .stat_cause      (lane_stat_cause),
      .in_increment    (in_increment),
      .out_increment   (out_increment),
      .stream_increment(stream_increment),
      .lane_error      (lane_error),
      .lane_cause      (lane_cause)
    );

    lzd_lane_counters u_counters (
      .clk             (core_clk),
      .rst_n           (counters_rst_n[i]),
      .in_increment    (in_increment),
      .out_increment   (out_increment),
      .stream_increment(stream_increment),
      .lane_error      (lane_error),
      .lane_cause      (lane_cause),
      .error_end       (error_end[i]),
      .error_end_short (error_end_short),
      .in_bytes        (core_counters[96*i +: 32]),
      .out_bytes       (core_counters[96*i + 32 +: 32]),
      .streams         (core_counters[96*i + 64 +: 32]),
      .error_ends      (core_errors[10*i +: 8]),
      .cause           (core_errors[10*i + 8 +: 2])
    );
  end

  // Lane instances are named for the floorplan
  lzd_lane u_lane0 (
    .core_clk  (core_clk),
    .core_rst_n(lane_rst_n[0]),
    .scan_en   (scan_en),
    .scan_in   (g_lane[0].lane_scan_in),
    .scan_out  (g_lane[0].lane_scan_out),
    .in_valid  (g_lane[0].lane_in_valid),
    .in_data   (g_lane[0].lane_in_data),
    .in_last   (g_lane[0].lane_in_last),
    .in_count  (g_lane[0].lane_in_count),
    .in_ready  (g_lane[0].lane_in_ready),
    .out_valid (g_lane[0].lane_out_valid),
    .out_data  (g_lane[0].lane_out_data),
    .out_last  (g_lane[0].lane_out_last),
    .out_count (g_lane[0].lane_out_count),
    .out_error (g_lane[0].lane_out_error),
    .out_ready (g_lane[0].lane_out_ready),
    .cfg_format(lane_format[0]),
    .cfg_window(lane_window[16:0]),
    .stat_error(g_lane[0].lane_stat_error),
    .stat_cause(g_lane[0].lane_stat_cause)
  );

  lzd_lane u_lane1 (
    .core_clk  (core_clk),
    .core_rst_n(lane_rst_n[1]),
    .scan_en   (scan_en),
    .scan_in   (g_lane[1].lane_scan_in),
    .scan_out  (g_lane[1].lane_scan_out),
    .in_valid  (g_lane[1].lane_in_valid),
    .in_data   (g_lane[1].lane_in_data),
    .in_last   (g_lane[1].lane_in_last),
    .in_count  (g_lane[1].lane_in_count),
    .in_ready  (g_lane[1].lane_in_ready),
    .out_valid (g_lane[1].lane_out_valid),
    .out_data  (g_lane[1].lane_out_data),
    .out_last  (g_lane[1].lane_out_last),
    .out_count (g_lane[1].lane_out_count),
    .out_error (g_lane[1].lane_out_error),
    .out_ready (g_lane[1].lane_out_ready),
    .cfg_format(lane_format[1]),
    .cfg_window(lane_window[33:17]),
    .stat_error(g_lane[1].lane_stat_error),
    .stat_cause(g_lane[1].lane_stat_cause)
  );

  lzd_lane u_lane2 (
    .core_clk  (core_clk),
    .core_rst_n(lane_rst_n[2]),
    .scan_en   (scan_en),
    .scan_in   (g_lane[2].lane_scan_in),
    .scan_out  (g_lane[2].lane_scan_out),
    .in_valid  (g_lane[2].lane_in_valid),
    .in_data   (g_lane[2].lane_in_data),
    .in_last   (g_lane[2].lane_in_last),
    .in_count  (g_lane[2].lane_in_count),
    .in_ready  (g_lane[2].lane_in_ready),
    .out_valid (g_lane[2].lane_out_valid),
    .out_data  (g_lane[2].lane_out_data),
    .out_last  (g_lane[2].lane_out_last),
    .out_count (g_lane[2].lane_out_count),
    .out_error (g_lane[2].lane_out_error),
    .out_ready (g_lane[2].lane_out_ready),
    .cfg_format(lane_format[2]),
    .cfg_window(lane_window[50:34]),
    .stat_error(g_lane[2].lane_stat_error),
    .stat_cause(g_lane[2].lane_stat_cause)
  );

  lzd_lane u_lane3 (
    .core_clk  (core_clk),
    .core_rst_n(lane_rst_n[3]),
    .scan_en   (scan_en),
    .scan_in   (g_lane[3].lane_scan_in),
    .scan_out  (g_lane[3].lane_scan_out),
    .in_valid  (g_lane[3].lane_in_valid),
    .in_data   (g_lane[3].lane_in_data),
    .in_last   (g_lane[3].lane_in_last),
    .in_count  (g_lane[3].lane_in_count),
    .in_ready  (g_lane[3].lane_in_ready),
    .out_valid (g_lane[3].lane_out_valid),
    .out_data  (g_lane[3].lane_out_data),
    .out_last  (g_lane[3].lane_out_last),
    .out_count (g_lane[3].lane_out_count),
    .out_error (g_lane[3].lane_out_error),
    .out_ready (g_lane[3].lane_out_ready),
    .cfg_format(lane_format[3]),
    .cfg_window(lane_window[67:51]),
    .stat_error(g_lane[3].lane_stat_error),
    .stat_cause(g_lane[3].lane_stat_cause)
  );

  // Packer
  lzd_packer u_packer (
    .clk              (core_clk),
    .rst_n            (packer_rst_n),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_count       (word_count),
    .word_last        (word_last),
    .word_error       (word_error),
    .credit_return    (credit_return),
    .lane_stream      (eastbound_east[31:0]),
    .lane_stream_error(eastbound_east[35:32]),
    .beat_last_sent   (beat_last_sent),
    .error_end        (error_end),
    .error_end_short  (error_end_short),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_stream       (out_stream),
    .out_last         (out_last),
    .out_count        (out_count),
    .out_error        (out_error),
    .out_ready        (out_ready)
  );

  // The packer's copies of the stream numbers and error flags run two cycles
  // late, so check that a lane's word never reaches the packer before they
  // have caught up with the dispatcher's.
  for (genvar i = 0; i < 4; i++) begin : g_relay_check
    relay_caught_up : assert property (
      @(posedge core_clk) disable iff (packer_rst_n !== 1'b1)
      word_valid[i] |-> (eastbound_east[8*i +: 8] == in_lane_stream[8*i +: 8])
                        && (!word_last[i] || eastbound_east[32 + i] == stream_error[i])
    );
  end

  // Top-level chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:16] = '0;

endmodule

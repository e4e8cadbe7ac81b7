// Decompression lane
// Input words enter a parse window, the parser turns LZ4 or Snappy tokens into
// commands, and the segmenter cuts them into block-bounded segments. Each
// segment reads the history banks or the recent-output register before the
// output assembler packs 16-byte port words and writes finished blocks back.
module lzd_lane
  import lzd_lane_pkg::*;
#(
  parameter int TOKENS_PER_CYCLE = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic [4:0]   in_count,
  output logic         in_ready,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic [4:0]   out_count,
  output logic         out_error,
  input  logic         out_ready,
  input  logic         cfg_format,
  input  logic [16:0]  cfg_window,
  output logic         stat_error,
  output logic [1:0]   stat_cause
);

  // Words the output queue holds behind the port register; every item that
  // leaves the command stage holds one credit for a place in them. The fifth
  // word covers the cycle by which the registered out_ready returns a credit.
  localparam int QUEUE_DEPTH = 5;

  // Chains are stitched in layout
  assign scan_out = 4'd0;

  // Reset tree: input, parse, bank and output units
  logic [3:0] unit_rst_n;
  logic       early_rst_n;

  lzd_reset_tree #(
    .LEAVES (4)
  ) u_reset_tree (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .leaf_rst_n  (unit_rst_n),
    .early_rst_n (early_rst_n)
  );

  // L0: input register
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic [4:0]   head_count;
  logic         head_format;
  logic [16:0]  head_window;
  logic         head_first;
  logic         head_pop;

  lzd_in_buffer u_in_buffer (
    .clk         (core_clk),
    .rst_n       (early_rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_last     (in_last),
    .in_count    (in_count),
    .cfg_format  (cfg_format),
    .cfg_window  (cfg_window),
    .in_ready    (in_ready),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_last   (head_last),
    .head_count  (head_count),
    .head_format (head_format),
    .head_window (head_window),
    .head_first  (head_first),
    .head_pop    (head_pop)
  );

  // L1: parse window
  logic [255:0] window_data;
  logic [5:0]   window_count;
  logic         window_last;
  logic         window_open;
  logic         stream_format;
  logic [16:0]  stream_window;
  logic         preamble_done;
  logic [5:0]   consume;
  logic         stream_done;

  lzd_window u_window (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[0]),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_last     (head_last),
    .head_count    (head_count),
    .head_format   (head_format),
    .head_window   (head_window),
    .head_first    (head_first),
    .head_pop      (head_pop),
    .consume       (consume),
    .stream_done   (stream_done),
    .window_data   (window_data),
    .window_count  (window_count),
    .window_last   (window_last),
    .window_open   (window_open),
    .stream_format (stream_format),
    .stream_window (stream_window),
    .preamble_done (preamble_done)
  );

  // L2: parser
  logic         command_valid;
  logic [127:0] command_literals;
  logic [4:0]   command_literal_count;
  logic         command_copy;
  logic [16:0]  command_distance;
  logic         command_distance_big;
  logic [16:0]  command_window;
  logic [31:0]  command_length;
  logic         command_last;
  logic         command_truncated;
  logic         command_parity;
  token_t [TOKENS_PER_CYCLE-2:0] command_tokens;
  logic [4:0]   command_bytes;
  logic         command_ready;
  logic         drop_request;
  logic         drop_parity;

  lzd_parser #(
    .TOKENS_PER_CYCLE (TOKENS_PER_CYCLE)
  ) u_parser (
    .clk                   (core_clk),
    .rst_n                 (unit_rst_n[1]),
    .window_data           (window_data),
    .window_count          (window_count),
    .window_last           (window_last),
    .window_open           (window_open),
    .stream_format         (stream_format),
    .stream_window         (stream_window),
    .preamble_done         (preamble_done),
    .input_pending         (head_valid),
    .command_ready         (command_ready),
    .drop_request          (drop_request),
    .drop_parity           (drop_parity),
    .consume               (consume),
    .stream_done           (stream_done),
    .command_valid         (command_valid),
    .command_literals      (command_literals),
    .command_literal_count (command_literal_count),
    .command_copy          (command_copy),
    .command_distance      (command_distance),
    .command_distance_big  (command_distance_big),
    .command_window        (command_window),
    .command_length        (command_length),
    .command_last          (command_last),
    .command_truncated     (command_truncated),
    .command_parity        (command_parity),
    .command_tokens        (command_tokens),
    .command_bytes         (command_bytes)
  );

  // L3: segmenter and literal shifter
  logic  item_valid;
  logic  item_ready;
  item_t item;
  extra_t [TOKENS_PER_CYCLE-2:0] item_extras;

  lzd_segmenter #(
    .TOKENS_PER_CYCLE (TOKENS_PER_CYCLE)
  ) u_segmenter (
    .clk                   (core_clk),
    .rst_n                 (unit_rst_n[1]),
    .scan_en               (scan_en),
    .command_valid         (command_valid),
    .command_literals      (command_literals),
    .command_literal_count (command_literal_count),
    .command_copy          (command_copy),
    .command_distance      (command_distance),
    .command_distance_big  (command_distance_big),
    .command_window        (command_window),
    .command_length        (command_length),
    .command_last          (command_last),
    .command_truncated     (command_truncated),
    .command_parity        (command_parity),
    .command_tokens        (command_tokens),
    .command_bytes         (command_bytes),
    .command_ready         (command_ready),
    .drop_request          (drop_request),
    .drop_parity           (drop_parity),
    .item_ready            (item_ready),
    .item_valid            (item_valid),
    .item                  (item),
    .item_extras           (item_extras)
  );

  // L4: scoreboard and bank control
  logic         issue;
  logic         command_held;
  item_t        command;
  extra_t [TOKENS_PER_CYCLE-2:0] command_extras;
  logic [31:0]  read_select;
  logic         write_valid;
  logic [3:0]   write_pair;
  logic [7:0]   write_row;
  logic [127:0] write_data;
  logic         credit_idle;
  logic         credit_pop;
  logic [31:0]  bank_enable;
  logic [31:0]  bank_write;
  logic [255:0] bank_row;

  lzd_scoreboard #(
    .CREDITS          (QUEUE_DEPTH),
    .TOKENS_PER_CYCLE (TOKENS_PER_CYCLE)
  ) u_scoreboard (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[2]),
    .scan_en       (scan_en),
    .item_valid    (item_valid),
    .item          (item),
    .item_extras   (item_extras),
    .item_ready    (item_ready),
    .write_valid   (write_valid),
    .write_pair    (write_pair),
    .credit_idle   (credit_idle),
    .credit_pop    (credit_pop),
    .issue         (issue),
    .command_valid (command_held),
    .command        (command),
    .command_extras (command_extras),
    .read_select    (read_select)
  );

  lzd_bank_ctrl u_bank_ctrl (
    .read_select (read_select),
    .read_source (command.source),
    .write_valid (write_valid),
    .write_pair  (write_pair),
    .write_row   (write_row),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank_row    (bank_row)
  );

  // L5: history banks and crossbar
  logic [2047:0] read_data;

  lzd_history u_history (
    .clk         (core_clk),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank_row    (bank_row),
    .write_data  (write_data),
    .read_data   (read_data)
  );

  logic         stage_valid;
  item_kind_t   stage_kind;
  logic [11:0]  stage_block;
  logic [3:0]   stage_low;
  logic [4:0]   stage_high;
  logic [127:0] stage_literals;
  logic [127:0] stage_bank;
  logic [79:0]  stage_select;
  logic [79:0]  stage_pattern;
  logic [6:0]   stage_coarse;
  logic [3:0]   stage_fine;
  logic         stage_flush;
  logic         stage_last;
  logic         stage_error;
  logic [1:0]   stage_cause;

  lzd_rotate_xbar #(
    .TOKENS_PER_CYCLE (TOKENS_PER_CYCLE)
  ) u_rotate_xbar (
    .clk            (core_clk),
    .rst_n          (unit_rst_n[2]),
    .scan_en        (scan_en),
    .issue          (issue),
    .command_valid  (command_held),
    .command        (command),
    .command_extras (command_extras),
    .read_select    (read_select),
    .read_data      (read_data),
    .stage_valid    (stage_valid),
    .stage_kind     (stage_kind),
    .stage_block    (stage_block),
    .stage_low      (stage_low),
    .stage_high     (stage_high),
    .stage_literals (stage_literals),
    .stage_bank     (stage_bank),
    .stage_select   (stage_select),
    .stage_pattern  (stage_pattern),
    .stage_coarse   (stage_coarse),
    .stage_fine     (stage_fine),
    .stage_flush    (stage_flush),
    .stage_last     (stage_last),
    .stage_error    (stage_error),
    .stage_cause    (stage_cause)
  );

  // L6, L7: output assembly and history write
  logic         push_valid;
  logic [127:0] push_data;
  logic [4:0]   push_count;
  logic         push_last;
  logic         push_error;

  lzd_out_asm u_out_asm (
    .clk            (core_clk),
    .rst_n          (unit_rst_n[3]),
    .scan_en        (scan_en),
    .stage_valid    (stage_valid),
    .stage_kind     (stage_kind),
    .stage_block    (stage_block),
    .stage_low      (stage_low),
    .stage_high     (stage_high),
    .stage_literals (stage_literals),
    .stage_bank     (stage_bank),
    .stage_select   (stage_select),
    .stage_pattern  (stage_pattern),
    .stage_coarse   (stage_coarse),
    .stage_fine     (stage_fine),
    .stage_flush    (stage_flush),
    .stage_last     (stage_last),
    .stage_error    (stage_error),
    .stage_cause    (stage_cause),
    .write_valid    (write_valid),
    .write_pair     (write_pair),
    .write_row      (write_row),
    .write_data     (write_data),
    .credit_idle    (credit_idle),
    .push_valid     (push_valid),
    .push_data      (push_data),
    .push_count     (push_count),
    .push_last      (push_last),
    .push_error     (push_error),
    .stat_error     (stat_error),
    .stat_cause     (stat_cause)
  );

  // L8: port register
  lzd_out_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_out_queue (
    .clk        (core_clk),
    .rst_n      (unit_rst_n[3]),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_data  (push_data),
    .push_count (push_count),
    .push_last  (push_last),
    .push_error (push_error),
    .out_ready  (out_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_count  (out_count),
    .out_error  (out_error),
    .pop        (credit_pop)
  );

endmodule

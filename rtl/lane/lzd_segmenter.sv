// Command segmenter
// We cut each parser command into block-bounded segments: one segment covers
// output lanes [low, high) of one 16-byte output block, literals first, then
// copy bytes. A long copy repeats here one block per cycle while the parser
// waits. The offset checks run when a copy starts, and a failing copy ends the
// stream with an error marker after its literals.
module lzd_segmenter
  import lzd_lane_pkg::*;
#(
  parameter int TOKENS_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         command_valid,
  input  logic [127:0] command_literals,
  input  logic [4:0]   command_literal_count,
  input  logic         command_copy,
  input  logic [16:0]  command_distance,
  input  logic         command_distance_big,
  input  logic [16:0]  command_window,
  input  logic [31:0]  command_length,
  input  logic         command_last,
  input  logic         command_truncated,
  input  logic         command_parity,
  input  token_t [TOKENS_PER_CYCLE-2:0] command_tokens,
  input  logic [4:0]   command_bytes,
  output logic         command_ready,
  output logic         drop_request,
  output logic         drop_parity,
  input  logic         item_ready,
  output logic         item_valid,
  output item_t        item,
  output extra_t [TOKENS_PER_CYCLE-2:0] item_extras
);

  localparam int EXTRA = TOKENS_PER_CYCLE - 1;

  // Current command
  logic         current_valid;
  logic [127:0] current_literals;
  logic [4:0]   current_literal_count;
  logic [4:0]   current_literal_left;
  logic         current_copy;
  logic [16:0]  current_distance;
  logic         current_big;
  logic [16:0]  current_window;
  logic         current_zero;
  logic         current_over;
  logic [31:0]  current_copy_left;
  logic         current_copy_started;
  logic         current_last;
  logic         current_truncated;
  logic         current_parity;
  token_t [EXTRA-1:0] current_tokens;
  logic [4:0]   current_bytes;

  // Spare command
  logic         spare_valid;
  logic [127:0] spare_literals;
  logic [4:0]   spare_literal_count;
  logic         spare_copy;
  logic [16:0]  spare_distance;
  logic         spare_big;
  logic [16:0]  spare_window;
  logic [31:0]  spare_length;
  logic         spare_last;
  logic         spare_truncated;
  logic         spare_parity;
  token_t [EXTRA-1:0] spare_tokens;
  logic [4:0]   spare_bytes;

  // Stream state
  logic [15:0]  position;
  logic         far;
  logic         dirty;
  logic         pending_end;
  logic         pending_error;
  logic [1:0]   pending_cause;
  logic         dropping;

  // Segment arithmetic
  logic [3:0]   low;
  logic [4:0]   space;
  logic         literals_done;
  logic [4:0]   literal_take;
  logic         copy_now;
  logic [16:0]  start_sum;
  logic         before_start;
  logic         copy_error;
  logic [1:0]   error_cause;
  logic [4:0]   room;
  logic         copy_fits;
  logic [4:0]   copy_take;
  logic         finishing;
  logic [4:0]   segment_bytes;
  logic [4:0]   middle;
  logic [4:0]   high;
  logic [16:0]  position_sum;

  // Offset checks, in their order of precedence: zero, above the window
  // (capped at 65,536 when the stream starts), before the stream's first byte
  assign current_zero = (current_distance == 17'd0) & ~current_big;
  assign current_over = current_big | (current_distance > current_window);
  assign low = position[3:0];
  assign space = 5'd16 - {1'b0, low};
  assign literals_done = (current_literal_left <= space);
  assign literal_take = literals_done ? current_literal_left : space;
  assign copy_now = current_copy & literals_done;
  assign start_sum = {1'b0, position} + {12'd0, current_literal_left};
  assign before_start = ~far & (start_sum < current_distance);
  assign copy_error = copy_now & ~current_copy_started & (current_zero | current_over | before_start);
  assign error_cause = current_zero ? 2'd0 : (current_over ? 2'd1 : 2'd2);
  assign room = space - literal_take;
  assign copy_fits = (current_copy_left[31:5] == 27'd0) & (current_copy_left[4:0] <= room);
  assign copy_take = (copy_now & ~copy_error) ? (copy_fits ? current_copy_left[4:0] : room) : 5'd0;
  assign finishing = literals_done & (~current_copy | copy_error | copy_fits);
  assign middle = {1'b0, low} + literal_take;
  assign high = middle + copy_take;

  // Further tokens of a merged command follow the first copy in the same
  // block, as the parser placed them, and the parser gives the bytes of the
  // whole command, which always fits the block. A failing first copy drops
  // them.
  logic       merged;
  logic [4:0] segment_high;

  assign merged = current_tokens[0].valid & ~copy_error;
  assign segment_bytes = merged ? current_bytes : (literal_take + copy_take);
  assign segment_high = {1'b0, low} + segment_bytes;

  assign position_sum = {1'b0, position} + {12'd0, segment_bytes};

  // Item choice: end marker, command, then flush marker
  logic select_end;
  logic select_drop;
  logic select_segment;
  logic select_flush;
  logic segment_empty;
  logic segment_closes;
  logic closing_error;
  logic [1:0] closing_cause;
  logic consumed;
  logic advance;

  assign select_end = pending_end;
  assign select_drop = ~pending_end & current_valid & dropping;
  assign select_segment = ~pending_end & current_valid & ~dropping;
  assign select_flush = ~pending_end & ~current_valid & dirty;
  assign segment_empty = (segment_bytes == 5'd0);
  assign closing_error = copy_error | current_truncated;
  assign closing_cause = copy_error ? error_cause : 2'd3;
  assign segment_closes = current_last | closing_error;

  // A command always brings bytes or closes its stream, so an item leaves
  // whenever one is selected.
  assign item_valid = select_end | select_flush | select_segment;
  assign advance = item_ready;
  assign consumed = select_drop | (select_segment & advance & finishing);
  assign command_ready = ~spare_valid;

  // Lanes of the further tokens
  always_comb begin
    logic [4:0] edge_lane;

    edge_lane = high;
    for (int k = 0; k < EXTRA; k++) begin
      item_extras[k].valid = select_segment & current_tokens[k].valid & ~copy_error;
      item_extras[k].middle = edge_lane + {1'b0, current_tokens[k].literals};
      item_extras[k].high = item_extras[k].middle + current_tokens[k].length;
      item_extras[k].distance = current_tokens[k].distance;
      if (current_tokens[k].valid) begin
        edge_lane = item_extras[k].high;
      end
    end
  end

  // Literal lanes
  logic [3:0]   literal_rotate;
  logic [127:0] literal_lanes;

  assign literal_rotate = low - (current_literal_count[3:0] - current_literal_left[3:0]);

  lzd_literal_shifter u_literal_shifter (
    .literals (current_literals),
    .rotate   (literal_rotate),
    .lanes    (literal_lanes)
  );

  // Banks b, b+1 and, for an unaligned source, b+2 (mod 32), worked out
  // here so that the stall decision at L4 is a plain AND-OR
  logic [15:0] source;
  logic [63:0] read_window;
  logic [15:0] item_distance;

  // At offset 65,536 the source address is the block's own, whose bank row
  // still holds the old bytes, because the block is written only after it is
  // read. That offset goes on as 65,535, which selects the banks just as well
  // and keeps the crossbar's compares at 16 bits.
  assign source = {position[15:4], 4'd0} - current_distance[15:0];
  assign item_distance = current_distance[15:0] | {16{current_distance[16]}};
  assign read_window = {32'd0, 29'd0, (source[2:0] != 3'd0), 2'b11} << source[7:3];

  // Item fields
  always_comb begin
    item = '0;
    if (select_end) begin
      item.kind = ITEM_END;
      item.error = pending_error;
      item.cause = pending_cause;
    end else if (select_segment && segment_empty) begin
      item.kind = ITEM_END;
      item.error = closing_error;
      item.cause = closing_cause;
    end else if (select_segment) begin
      item.kind = ITEM_SEGMENT;
      item.block = position[15:4];
      item.low = low;
      item.middle = middle;
      item.high = segment_high;
      item.copy_high = high;
      item.literals = literal_lanes;
      item.distance = item_distance;
      item.source = source;
      item.bank_read = (copy_take != 5'd0) & (current_distance > 17'd96 + {12'd0, middle});
      item.banks = item.bank_read ? (read_window[31:0] | read_window[63:32]) : 32'd0;
      item.flush = finishing & ~spare_valid & ~command_valid;
      item.last = finishing & current_last & ~closing_error;
    end else begin
      item.kind = ITEM_FLUSH;
    end
  end

  // Command register with a spare entry, so the parser sees a registered
  // ready. A command goes straight to the command register when it is free.
  logic         current_free;
  logic         current_load;
  logic         spare_load;

  assign current_free = ~current_valid | consumed;
  assign current_load = current_free & (spare_valid | command_valid);
  assign spare_load = ~current_free & command_valid;

  logic current_clk;
  logic spare_clk;

  lzd_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_load),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  lzd_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_literals <= command_literals;
    spare_literal_count <= command_literal_count;
    spare_copy <= command_copy;
    spare_distance <= command_distance;
    spare_big <= command_distance_big;
    spare_window <= command_window;
    spare_length <= command_length;
    spare_last <= command_last;
    spare_truncated <= command_truncated;
    spare_parity <= command_parity;
    spare_tokens <= command_tokens;
    spare_bytes <= command_bytes;
  end

  always_ff @(posedge current_clk) begin
    current_literals <= spare_valid ? spare_literals : command_literals;
    current_literal_count <= spare_valid ? spare_literal_count : command_literal_count;
    current_copy <= spare_valid ? spare_copy : command_copy;
    current_distance <= spare_valid ? spare_distance : command_distance;
    current_big <= spare_valid ? spare_big : command_distance_big;
    current_window <= spare_valid ? spare_window : command_window;
    current_last <= spare_valid ? spare_last : command_last;
    current_truncated <= spare_valid ? spare_truncated : command_truncated;
    current_parity <= spare_valid ? spare_parity : command_parity;
    current_tokens <= spare_valid ? spare_tokens : command_tokens;
    current_bytes <= spare_valid ? spare_bytes : command_bytes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      current_valid <= 1'b0;
      current_literal_left <= 5'd0;
      current_copy_left <= 32'd0;
      current_copy_started <= 1'b0;
    end else if (current_load) begin
      spare_valid <= 1'b0;
      current_valid <= 1'b1;
      current_literal_left <= spare_valid ? spare_literal_count : command_literal_count;
      current_copy_left <= spare_valid ? spare_length : command_length;
      current_copy_started <= 1'b0;
    end else begin
      if (spare_load) begin
        spare_valid <= 1'b1;
      end
      if (consumed) begin
        current_valid <= 1'b0;
      end
      if (select_segment && advance) begin
        current_literal_left <= current_literal_left - literal_take;
        current_copy_left <= current_copy_left - {27'd0, copy_take};
        current_copy_started <= current_copy_started | copy_now;
      end
    end
  end

  // Stream position, markers and discard
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 16'd0;
      far <= 1'b0;
      dirty <= 1'b0;
      pending_end <= 1'b0;
      pending_error <= 1'b0;
      pending_cause <= 2'd0;
      dropping <= 1'b0;
      drop_parity <= 1'b0;
    end else begin
      if (select_end && advance) begin
        pending_end <= 1'b0;
        pending_error <= 1'b0;
        position <= 16'd0;
        far <= 1'b0;
        dirty <= 1'b0;
      end else if (select_segment && advance && segment_empty) begin
        position <= 16'd0;
        far <= 1'b0;
        dirty <= 1'b0;
      end else if (select_segment && advance) begin
        position <= position_sum[15:0];
        far <= far | position_sum[16];
        dirty <= ~(finishing & current_last & ~closing_error);
        if (finishing && segment_closes) begin
          pending_end <= 1'b1;
          pending_error <= closing_error;
          pending_cause <= closing_cause;
        end
      end else if (select_flush && advance) begin
        dirty <= 1'b0;
      end

      if (select_segment && advance && finishing && copy_error && !current_last) begin
        dropping <= 1'b1;
        drop_parity <= current_parity;
      end else if (select_drop && current_last) begin
        dropping <= 1'b0;
      end
    end
  end

  assign drop_request = dropping;

  // Assertions count from the first real reset
  // Before it the state is power-up garbage, and the reset tree's own flops
  // can shift out up to five low cycles ahead of the real reset at the top,
  // which reset this unit but not its neighbours. The flag waits for seven
  // low cycles in a row. Only the assertions read it, so synthesis drops it.
  logic [2:0] reset_cycles = 3'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd7) begin
      reset_seen <= 1'b1;
    end
  end

  // A merged command leaves in its first segment.
  merged_in_one_segment : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (select_segment && current_tokens[0].valid) |-> (finishing && !current_copy_started)
  );

  // Every command brings bytes or closes its stream.
  command_not_empty : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (select_segment && segment_empty) |-> segment_closes
  );

  // While a stream's end marker waits, the command behind it stays in the
  // command register: it is neither cut nor dropped before the marker has
  // left.
  held_behind_end : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (pending_end && current_valid) |-> !consumed
  );

endmodule

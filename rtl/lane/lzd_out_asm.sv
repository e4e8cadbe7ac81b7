// Output assembler
// At L6 we build each 16-byte output block from literals, bank bytes, the
// recent-output register and the block's own earlier bytes, then shift a
// finished block into the 96-byte recent-output register (newest byte on
// top). At L7 finished blocks go to the history banks, and a realigning buffer
// packs the new bytes into port words, which stay full except on a flush or at
// the stream's end. The word after a flush ends with its block, so that later
// words line up with blocks again.
module lzd_out_asm
  import lzd_lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stage_valid,
  input  item_kind_t   stage_kind,
  input  logic [11:0]  stage_block,
  input  logic [3:0]   stage_low,
  input  logic [4:0]   stage_high,
  input  logic [127:0] stage_literals,
  input  logic [127:0] stage_bank,
  input  logic [79:0]  stage_select,
  input  logic [79:0]  stage_pattern,
  input  logic [6:0]   stage_coarse,
  input  logic [3:0]   stage_fine,
  input  logic         stage_flush,
  input  logic         stage_last,
  input  logic         stage_error,
  input  logic [1:0]   stage_cause,
  output logic         write_valid,
  output logic [3:0]   write_pair,
  output logic [7:0]   write_row,
  output logic [127:0] write_data,
  output logic         credit_idle,
  output logic         push_valid,
  output logic [127:0] push_data,
  output logic [4:0]   push_count,
  output logic         push_last,
  output logic         push_error,
  output logic         stat_error,
  output logic [1:0]   stat_cause
);

  // Open block and recent output
  logic [127:0] block_bytes;
  logic [767:0] recent;

  // Byte sources of each lane
  logic [127:0] base;
  logic [255:0] near_bytes;
  logic [1023:0] recent_extended;
  logic [255:0] recent_window;
  logic [127:0] recent_lanes;
  logic [127:0] pattern_lanes;
  logic [127:0] built;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      base[8*k +: 8] = stage_select[5*k + 1] ? stage_literals[8*k +: 8] : block_bytes[8*k +: 8];
    end
  end

  // Pattern sources: the newest 16 recent bytes, then the block so far
  assign near_bytes = {base, recent[767:640]};

  // Recent bytes at 112 - distance + lane, picked by a one-hot 16-byte step
  // and then a byte offset
  assign recent_extended = {128'd0, recent, 128'd0};

  always_comb begin
    recent_window = 256'd0;
    for (int c = 0; c < 7; c++) begin
      recent_window = recent_window | ({256{stage_coarse[c]}} & recent_extended[128*c +: 256]);
    end
  end

  assign recent_lanes = recent_window[8*stage_fine +: 128];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      pattern_lanes[8*j +: 8] = near_bytes[8*stage_pattern[5*j +: 5] +: 8];
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (stage_select[5*j + 1]) begin
        built[8*j +: 8] = stage_literals[8*j +: 8];
      end else if (stage_select[5*j + 2]) begin
        built[8*j +: 8] = pattern_lanes[8*j +: 8];
      end else if (stage_select[5*j + 3]) begin
        built[8*j +: 8] = recent_lanes[8*j +: 8];
      end else if (stage_select[5*j + 4]) begin
        built[8*j +: 8] = stage_bank[8*j +: 8];
      end else begin
        built[8*j +: 8] = block_bytes[8*j +: 8];
      end
    end
  end

  logic segment;
  logic complete;

  assign segment = stage_valid & (stage_kind == ITEM_SEGMENT);
  assign complete = segment & (stage_high == 5'd16);

  logic block_clk;
  logic recent_clk;

  lzd_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (segment),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  lzd_clock_gate u_recent_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (recent_clk)
  );

  always_ff @(posedge block_clk) begin
    block_bytes <= built;
  end

  always_ff @(posedge recent_clk) begin
    recent <= {built, recent[767:128]};
  end

  // L7 register
  logic         final_valid;
  item_kind_t   final_kind;
  logic [11:0]  final_block;
  logic [127:0] final_bytes;
  logic [4:0]   final_new;
  logic         final_complete;
  logic         final_flush;
  logic         final_last;
  logic         final_error;
  logic [1:0]   final_cause;
  logic         final_clk;

  lzd_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_kind <= stage_kind;
    final_block <= stage_block;
    final_bytes <= built;
    final_new <= stage_high - {1'b0, stage_low};
    final_complete <= (stage_kind == ITEM_SEGMENT) & (stage_high == 5'd16);
    final_flush <= stage_flush;
    final_last <= stage_last;
    final_error <= stage_error;
    final_cause <= stage_cause;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= stage_valid;
    end
  end

  // History write of a finished block. The write word has its own register,
  // loaded only for finished blocks, so the long nets to the 32 banks
  // neither load the output path nor toggle on every item.
  logic         write_clk;
  logic [127:0] write_bytes;

  lzd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bytes <= built;
  end

  assign write_valid = final_valid & final_complete;
  assign write_pair = final_block[3:0];
  assign write_row = final_block[11:4];
  assign write_data = write_bytes;

  // Realigning buffer (port lane = block lane + align, mod 16)
  logic [127:0] held;
  logic [4:0]   held_count;
  logic [3:0]   align;
  logic         last_sent;
  logic [255:0] doubled;
  logic [127:0] rotated;
  logic [5:0]   total;
  logic [127:0] merged;

  assign doubled = {final_bytes, final_bytes};
  assign rotated = doubled[8*(5'd16 - {1'b0, align}) +: 128];
  assign total = {1'b0, held_count} + {1'b0, final_new};

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      if (5'(q) < held_count) begin
        merged[8*q +: 8] = held[8*q +: 8];
      end else if (6'(q) < total) begin
        merged[8*q +: 8] = rotated[8*q +: 8];
      end else begin
        merged[8*q +: 8] = 8'h00;
      end
    end
  end

  // Word emission
  logic final_segment;
  logic final_marker_flush;
  logic final_marker_end;
  logic emit_full;
  logic emit_short;
  logic emit_flush;
  logic emit_end;
  logic realign;
  logic [127:0] held_masked;

  assign final_segment = final_valid & (final_kind == ITEM_SEGMENT);

  // A word that a flush left inside a block goes out short with that block.
  // Straddling the next block, it would wait a cycle for it, which a lone
  // match token cannot spare within its 9-cycle latency.
  assign realign = final_complete & (align != 4'd0);
  assign final_marker_flush = final_valid & (final_kind == ITEM_FLUSH);
  assign final_marker_end = final_valid & (final_kind == ITEM_END);
  assign emit_full = final_segment & (total >= 6'd16);
  assign emit_short = final_segment & (total < 6'd16) & (final_flush | final_last | realign) & (total != 6'd0);
  assign emit_flush = final_marker_flush & (held_count != 5'd0);
  assign emit_end = final_marker_end & ~last_sent;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      held_masked[8*q +: 8] = (5'(q) < held_count) ? held[8*q +: 8] : 8'h00;
    end
  end

  assign push_valid = emit_full | emit_short | emit_flush | emit_end;
  assign push_data = (emit_full | emit_short) ? merged : held_masked;
  assign push_count = emit_full ? 5'd16 : (emit_short ? total[4:0] : held_count);
  assign push_last = (emit_full & final_last & (total == 6'd16)) | (emit_short & final_last) | emit_end;
  assign push_error = emit_end & final_error;
  assign credit_idle = final_valid & ~push_valid;

  logic held_load;
  logic held_clk;

  assign held_load = final_segment & ~emit_short;

  lzd_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= emit_full ? rotated : merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= 5'd0;
      align <= 4'd0;
      last_sent <= 1'b0;
      stat_error <= 1'b0;
      stat_cause <= 2'd0;
    end else begin
      stat_error <= final_marker_end & final_error;
      if (final_marker_end) begin
        stat_cause <= final_cause;
      end
      if (final_marker_end) begin
        held_count <= 5'd0;
        align <= 4'd0;
        last_sent <= 1'b0;
      end else if (emit_full) begin
        held_count <= 5'(total - 6'd16);
        last_sent <= final_last & (total == 6'd16);
      end else if (emit_short) begin
        held_count <= 5'd0;
        align <= align - total[3:0];
        last_sent <= final_last;
      end else if (emit_flush) begin
        held_count <= 5'd0;
        align <= align - held_count[3:0];
      end else if (final_segment) begin
        held_count <= total[4:0];
      end
    end
  end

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

  // A flush or end marker brings no new bytes, so its push sends the held
  // bytes alone and the push-data select may pick either source for it.
  marker_without_bytes : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (stage_valid && (stage_kind != ITEM_SEGMENT)) |-> (stage_high == {1'b0, stage_low})
  );

endmodule

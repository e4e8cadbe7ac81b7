// Proof that the output assembler's held bytes are those of the open block, so
// byte 10 of a merged word is the same whether it reads them or the block
module held_bytes_proof (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          stage_valid,
  input  [1:0]   stage_kind,
  input  [11:0]  stage_block,
  input  [3:0]   stage_low,
  input  [4:0]   stage_high,
  input  [127:0] stage_literals,
  input  [127:0] stage_bank,
  input  [79:0]  stage_select,
  input  [79:0]  stage_pattern,
  input  [6:0]   stage_coarse,
  input  [3:0]   stage_fine,
  input          stage_flush,
  input          stage_last,
  input          stage_error,
  input  [1:0]   stage_cause
);

  // Item kinds of the lane package
  localparam [1:0] ITEM_SEGMENT = 2'd0;
  localparam [1:0] ITEM_END = 2'd2;

  wire [127:0] held;
  wire [4:0]   held_count;
  wire [3:0]   align;
  wire [127:0] block_bytes;
  wire [127:0] final_bytes;
  wire [127:0] rotated;
  wire         final_valid;
  wire [1:0]   final_kind;
  wire [4:0]   final_new;
  wire         final_complete;
  wire [127:0] push_data;
  wire         held_load;
  wire [127:0] held_next;
  wire [127:0] held_next_mutant;
  wire [127:0] push_data_mutant;

  lzd_out_asm_probe dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .stage_valid            (stage_valid),
    .stage_kind             (stage_kind),
    .stage_block            (stage_block),
    .stage_low              (stage_low),
    .stage_high             (stage_high),
    .stage_literals         (stage_literals),
    .stage_bank             (stage_bank),
    .stage_select           (stage_select),
    .stage_pattern          (stage_pattern),
    .stage_coarse           (stage_coarse),
    .stage_fine             (stage_fine),
    .stage_flush            (stage_flush),
    .stage_last             (stage_last),
    .stage_error            (stage_error),
    .stage_cause            (stage_cause),
    .write_valid            (),
    .write_pair             (),
    .write_row              (),
    .write_data             (),
    .credit_idle            (),
    .push_valid             (),
    .push_data              (push_data),
    .push_count             (),
    .push_last              (),
    .push_error             (),
    .stat_error             (),
    .stat_cause             (),
    .probe_held             (held),
    .probe_held_count       (held_count),
    .probe_align            (align),
    .probe_block            (block_bytes),
    .probe_final_bytes      (final_bytes),
    .probe_rotated          (rotated),
    .probe_final_valid      (final_valid),
    .probe_final_kind       (final_kind),
    .probe_final_new        (final_new),
    .probe_final_complete   (final_complete),
    .probe_held_load        (held_load),
    .probe_held_next        (held_next),
    .probe_held_next_mutant (held_next_mutant),
    .probe_push_data_mutant (push_data_mutant)
  );

  // Judged from the first clock edge under reset on
  reg reset_done = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_done <= 1'b1;
  end

  // Segmenter's stream position, as the low lane of the next segment at L6.
  // An end marker starts it again at 0, and a segment moves it to its high
  // lane, mod 16.
  reg [3:0] next_low;

  always @(posedge clk) begin
    if (!rst_n) begin
      next_low <= 4'd0;
    end else if (stage_valid && stage_kind == ITEM_SEGMENT) begin
      next_low <= stage_high[3:0];
    end else if (stage_valid && stage_kind == ITEM_END) begin
      next_low <= 4'd0;
    end
  end

  // Input rules, as the segmenter and crossbar build their items. The
  // segmenter cuts a segment at its stream position (low is position[3:0],
  // high adds the segment's bytes, which fit the block) and sends an empty
  // command as an end marker, so each low follows on from the last high. The
  // crossbar's lane plan marks literal lanes from low and copy lanes from
  // middle, which is never below low, so every lane below low keeps its byte.
  // Each faulty task drops one of these two rules.
  always @* begin
    assume (!scan_en);
    if (reset_done && stage_valid && stage_kind == ITEM_SEGMENT) begin
`ifndef WITHOUT_ORDER_RULE
      assume (stage_low == next_low);
`endif
      assume ({1'b0, stage_low} < stage_high);
      assume (stage_high <= 5'd16);
    end
  end

`ifndef WITHOUT_KEEP_RULE
  genvar lane;

  for (lane = 0; lane < 16; lane = lane + 1) begin : keep_rule
    always @* begin
      if (reset_done && stage_valid && stage_kind == ITEM_SEGMENT && lane < stage_low) begin
        assume (stage_select[5*lane + 1 +: 4] == 4'd0);
      end
    end
  end
`endif

  // The same position at L7, with the lanes of the item in the final register
  reg [3:0] final_low;
  reg [4:0] final_high;
  reg [3:0] done_low;

  always @(posedge clk) begin
    if (stage_valid) begin
      final_low <= stage_low;
      final_high <= stage_high;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      done_low <= 4'd0;
    end else if (final_valid && final_kind == ITEM_SEGMENT) begin
      done_low <= final_high[3:0];
    end else if (final_valid && final_kind == ITEM_END) begin
      done_low <= 4'd0;
    end
  end

  wire final_segment = final_valid && (final_kind == ITEM_SEGMENT);

  // The invariant that hides the mutant, on byte 10
  always @* begin
    if (reset_done && final_segment && held_count > 5'd10) assert (held[87:80] == rotated[87:80]);
  end

  // Mutant 93 pushes the same data and loads the same held bytes, the only
  // two places that read the merged word
  always @* begin
    if (reset_done) begin
      assert (push_data_mutant == push_data);
      if (held_load) assert (held_next_mutant == held_next);
    end
  end

  // Its case is met, aligned and after a flush
  always @* begin
    cover (reset_done && final_segment && held_count > 5'd10 && align == 4'd0);
    cover (reset_done && final_segment && held_count > 5'd10 && align != 4'd0);
  end

`ifndef CONCLUSION_ONLY
  // Held bytes are the block lanes from the last realignment point
  // (16 - align, mod 16) up to done_low. These steps make the invariant
  // inductive.
  wire [3:0] start = 4'd0 - align;
  genvar     port_lane;

  for (port_lane = 0; port_lane < 16; port_lane = port_lane + 1) begin : held_lanes
    wire [3:0] block_lane = port_lane + start;

    always @* begin
      if (reset_done && port_lane < held_count) begin
        assert (held[8*port_lane +: 8] == block_bytes[8*block_lane +: 8]);
      end
    end
  end

  always @* begin
    if (reset_done) begin
      assert ({1'b0, held_count} + {2'b00, start} == {2'b00, done_low});
      if (final_segment) begin
        assert (final_low == done_low);
        assert ({1'b0, final_low} < final_high && final_high <= 5'd16);
        assert (final_new == final_high - {1'b0, final_low});
        assert (final_complete == (final_high == 5'd16));
        assert (final_bytes == block_bytes);
        assert (next_low == final_high[3:0]);
      end else if (final_valid && final_kind == ITEM_END) begin
        assert (next_low == 4'd0);
      end else begin
        assert (next_low == done_low);
      end
    end
  end
`endif

endmodule

diff --git a/tb/formal/emit_flush.sby b/tb/formal/emit_flush.sby
new file mode 100644
index 0000000..2d83475
--- /dev/null
+++ b/tb/formal/emit_flush.sby
@@ -0,0 +1,47 @@
+[tasks]
+proof
+faulty_fit
+faulty_scan
+faulty_spare
+reach
+
+[options]
+proof: mode prove
+faulty_fit: mode bmc
+faulty_scan: mode bmc
+faulty_spare: mode bmc
+reach: mode cover
+multiclock on
+proof: depth 4
+faulty_fit: depth 40
+faulty_scan: depth 40
+faulty_spare: depth 40
+reach: depth 40
+
+[engines]
+smtbmc yices
+
+[script]
+read_verilog clock_gate_model.v
+~faulty_spare: read_slang --ignore-assertions lzd_lane_pkg.sv lzd_clock_gate.sv lzd_reset_tree.sv lzd_literal_shifter.sv lzd_segmenter.sv lzd_scoreboard.sv lzd_rotate_xbar.sv lzd_out_asm.sv emit_flush_chain.sv
+faulty_spare: read_slang --ignore-assertions lzd_lane_pkg.sv lzd_clock_gate.sv lzd_reset_tree.sv lzd_literal_shifter.sv lzd_segmenter.sv lzd_scoreboard_spare_flush.sv lzd_rotate_xbar.sv lzd_out_asm.sv emit_flush_chain.sv
+proof: read_verilog -formal -sv emit_flush_proof.sv
+faulty_fit: read_verilog -formal -sv -DWITHOUT_FIT_RULE -DCONCLUSION_ONLY emit_flush_proof.sv
+faulty_scan: read_verilog -formal -sv -DWITHOUT_SCAN_RULE -DCONCLUSION_ONLY emit_flush_proof.sv
+faulty_spare: read_verilog -formal -sv -DCONCLUSION_ONLY emit_flush_proof.sv
+reach: read_verilog -formal -sv -DCONCLUSION_ONLY emit_flush_proof.sv
+prep -top emit_flush_proof
+
+[files]
+clock_gate_model.v
+lzd_lane_pkg.sv
+lzd_clock_gate.sv
+lzd_reset_tree.sv
+lzd_literal_shifter.sv
+lzd_segmenter.sv
+lzd_scoreboard.sv
+lzd_scoreboard_spare_flush.sv
+lzd_rotate_xbar.sv
+lzd_out_asm.sv
+emit_flush_chain.sv
+emit_flush_proof.sv
diff --git a/tb/formal/emit_flush_chain.sv b/tb/formal/emit_flush_chain.sv
new file mode 100644
index 0000000..b47f426
--- /dev/null
+++ b/tb/formal/emit_flush_chain.sv
@@ -0,0 +1,285 @@
+// The lane from the segmenter to the output assembler, cut at the parser's
+// commands, the bank read data and the output queue's credit return
+module emit_flush_chain
+  import lzd_lane_pkg::*;
+(
+  input  logic          core_clk,
+  input  logic          core_rst_n,
+  input  logic          scan_en,
+  input  logic          command_valid,
+  input  logic [127:0]  command_literals,
+  input  logic [4:0]    command_literal_count,
+  input  logic          command_copy,
+  input  logic [16:0]   command_distance,
+  input  logic          command_distance_big,
+  input  logic [16:0]   command_window,
+  input  logic [31:0]   command_length,
+  input  logic          command_last,
+  input  logic          command_truncated,
+  input  logic          command_parity,
+  input  logic [13:0]   command_tokens,
+  input  logic [4:0]    command_bytes,
+  input  logic [2047:0] read_data,
+  input  logic          credit_pop,
+  output logic [3:0]    unit_rst_n,
+
+  // Segmenter
+  output logic          segmenter_current_valid,
+  output logic          segmenter_pending_end,
+  output logic          segmenter_dropping,
+  output logic          segmenter_spare_valid,
+  output logic [3:0]    segmenter_low,
+  output logic          segmenter_select_segment,
+  output logic          segmenter_merged,
+  output logic [4:0]    segmenter_bytes,
+  output logic          item_valid,
+  output logic          item_ready,
+  output logic [1:0]    item_kind,
+  output logic          item_flush,
+
+  // Scoreboard command register and spare entry
+  output logic          command_held,
+  output logic [1:0]    command_kind,
+  output logic [3:0]    command_low,
+  output logic [4:0]    command_high,
+  output logic          command_flush,
+  output logic          command_item_last,
+  output logic          spare_valid,
+  output logic [1:0]    spare_kind,
+  output logic [3:0]    spare_low,
+  output logic [4:0]    spare_high,
+  output logic          spare_flush,
+  output logic          spare_last,
+
+  // Crossbar L5 and L6 registers
+  output logic          read_valid,
+  output logic [1:0]    read_kind,
+  output logic [3:0]    read_low,
+  output logic [4:0]    read_high,
+  output logic          read_flush,
+  output logic          read_last,
+  output logic          stage_valid,
+  output logic [1:0]    stage_kind,
+  output logic [3:0]    stage_low,
+  output logic [4:0]    stage_high,
+  output logic          stage_flush,
+  output logic          stage_last,
+
+  // Assembler
+  output logic          final_valid,
+  output logic [1:0]    final_kind,
+  output logic [4:0]    final_new,
+  output logic          final_complete,
+  output logic          final_flush,
+  output logic          final_last,
+  output logic [4:0]    held_count,
+  output logic [3:0]    align,
+  output logic          emit_full,
+  output logic          emit_short,
+  output logic          emit_flush,
+  output logic          emit_end,
+  output logic          realign
+);
+
+  localparam int TOKENS_PER_CYCLE = 2;
+
+  logic       early_rst_n;
+
+  lzd_reset_tree #(
+    .LEAVES (4)
+  ) u_reset_tree (
+    .clk         (core_clk),
+    .rst_n       (core_rst_n),
+    .leaf_rst_n  (unit_rst_n),
+    .early_rst_n (early_rst_n)
+  );
+
+  item_t item;
+  extra_t [TOKENS_PER_CYCLE-2:0] item_extras;
+  logic  command_ready;
+  logic  drop_request;
+  logic  drop_parity;
+
+  lzd_segmenter #(
+    .TOKENS_PER_CYCLE (TOKENS_PER_CYCLE)
+  ) u_segmenter (
+    .clk                   (core_clk),
+    .rst_n                 (unit_rst_n[1]),
+    .scan_en               (scan_en),
+    .command_valid         (command_valid),
+    .command_literals      (command_literals),
+    .command_literal_count (command_literal_count),
+    .command_copy          (command_copy),
+    .command_distance      (command_distance),
+    .command_distance_big  (command_distance_big),
+    .command_window        (command_window),
+    .command_length        (command_length),
+    .command_last          (command_last),
+    .command_truncated     (command_truncated),
+    .command_parity        (command_parity),
+    .command_tokens        (command_tokens),
+    .command_bytes         (command_bytes),
+    .command_ready         (command_ready),
+    .drop_request          (drop_request),
+    .drop_parity           (drop_parity),
+    .item_ready            (item_ready),
+    .item_valid            (item_valid),
+    .item                  (item),
+    .item_extras           (item_extras)
+  );
+
+  logic         issue;
+  item_t        command;
+  extra_t [TOKENS_PER_CYCLE-2:0] command_extras;
+  logic [31:0]  read_select;
+  logic         write_valid;
+  logic [3:0]   write_pair;
+  logic [7:0]   write_row;
+  logic [127:0] write_data;
+  logic         credit_idle;
+
+  lzd_scoreboard #(
+    .CREDITS          (5),
+    .TOKENS_PER_CYCLE (TOKENS_PER_CYCLE)
+  ) u_scoreboard (
+    .clk            (core_clk),
+    .rst_n          (unit_rst_n[2]),
+    .scan_en        (scan_en),
+    .item_valid     (item_valid),
+    .item           (item),
+    .item_extras    (item_extras),
+    .item_ready     (item_ready),
+    .write_valid    (write_valid),
+    .write_pair     (write_pair),
+    .credit_idle    (credit_idle),
+    .credit_pop     (credit_pop),
+    .issue          (issue),
+    .command_valid  (command_held),
+    .command        (command),
+    .command_extras (command_extras),
+    .read_select    (read_select)
+  );
+
+  item_kind_t   stage_kind_item;
+  logic [11:0]  stage_block;
+  logic [127:0] stage_literals;
+  logic [127:0] stage_bank;
+  logic [79:0]  stage_select;
+  logic [79:0]  stage_pattern;
+  logic [6:0]   stage_coarse;
+  logic [3:0]   stage_fine;
+  logic         stage_error;
+  logic [1:0]   stage_cause;
+
+  lzd_rotate_xbar #(
+    .TOKENS_PER_CYCLE (TOKENS_PER_CYCLE)
+  ) u_rotate_xbar (
+    .clk            (core_clk),
+    .rst_n          (unit_rst_n[2]),
+    .scan_en        (scan_en),
+    .issue          (issue),
+    .command_valid  (command_held),
+    .command        (command),
+    .command_extras (command_extras),
+    .read_select    (read_select),
+    .read_data      (read_data),
+    .stage_valid    (stage_valid),
+    .stage_kind     (stage_kind_item),
+    .stage_block    (stage_block),
+    .stage_low      (stage_low),
+    .stage_high     (stage_high),
+    .stage_literals (stage_literals),
+    .stage_bank     (stage_bank),
+    .stage_select   (stage_select),
+    .stage_pattern  (stage_pattern),
+    .stage_coarse   (stage_coarse),
+    .stage_fine     (stage_fine),
+    .stage_flush    (stage_flush),
+    .stage_last     (stage_last),
+    .stage_error    (stage_error),
+    .stage_cause    (stage_cause)
+  );
+
+  lzd_out_asm u_out_asm (
+    .clk            (core_clk),
+    .rst_n          (unit_rst_n[3]),
+    .scan_en        (scan_en),
+    .stage_valid    (stage_valid),
+    .stage_kind     (stage_kind_item),
+    .stage_block    (stage_block),
+    .stage_low      (stage_low),
+    .stage_high     (stage_high),
+    .stage_literals (stage_literals),
+    .stage_bank     (stage_bank),
+    .stage_select   (stage_select),
+    .stage_pattern  (stage_pattern),
+    .stage_coarse   (stage_coarse),
+    .stage_fine     (stage_fine),
+    .stage_flush    (stage_flush),
+    .stage_last     (stage_last),
+    .stage_error    (stage_error),
+    .stage_cause    (stage_cause),
+    .write_valid    (write_valid),
+    .write_pair     (write_pair),
+    .write_row      (write_row),
+    .write_data     (write_data),
+    .credit_idle    (credit_idle),
+    .push_valid     (),
+    .push_data      (),
+    .push_count     (),
+    .push_last      (),
+    .push_error     (),
+    .stat_error     (),
+    .stat_cause     ()
+  );
+
+  // Segmenter
+  assign segmenter_current_valid = u_segmenter.current_valid;
+  assign segmenter_pending_end = u_segmenter.pending_end;
+  assign segmenter_dropping = u_segmenter.dropping;
+  assign segmenter_spare_valid = u_segmenter.spare_valid;
+  assign segmenter_low = u_segmenter.low;
+  assign segmenter_select_segment = u_segmenter.select_segment;
+  assign segmenter_merged = u_segmenter.merged;
+  assign segmenter_bytes = u_segmenter.current_bytes;
+  assign item_kind = item.kind;
+  assign item_flush = item.flush;
+
+  // Scoreboard
+  assign command_kind = command.kind;
+  assign command_low = command.low;
+  assign command_high = command.high;
+  assign command_flush = command.flush;
+  assign command_item_last = command.last;
+  assign spare_valid = u_scoreboard.spare_valid;
+  assign spare_kind = u_scoreboard.spare.kind;
+  assign spare_low = u_scoreboard.spare.low;
+  assign spare_high = u_scoreboard.spare.high;
+  assign spare_flush = u_scoreboard.spare.flush;
+  assign spare_last = u_scoreboard.spare.last;
+
+  // Crossbar
+  assign read_valid = u_rotate_xbar.read_valid;
+  assign read_kind = u_rotate_xbar.read_kind;
+  assign read_low = u_rotate_xbar.read_low;
+  assign read_high = u_rotate_xbar.read_high;
+  assign read_flush = u_rotate_xbar.read_flush;
+  assign read_last = u_rotate_xbar.read_last;
+  assign stage_kind = stage_kind_item;
+
+  // Assembler
+  assign final_valid = u_out_asm.final_valid;
+  assign final_kind = u_out_asm.final_kind;
+  assign final_new = u_out_asm.final_new;
+  assign final_complete = u_out_asm.final_complete;
+  assign final_flush = u_out_asm.final_flush;
+  assign final_last = u_out_asm.final_last;
+  assign held_count = u_out_asm.held_count;
+  assign align = u_out_asm.align;
+  assign emit_full = u_out_asm.emit_full;
+  assign emit_short = u_out_asm.emit_short;
+  assign emit_flush = u_out_asm.emit_flush;
+  assign emit_end = u_out_asm.emit_end;
+  assign realign = u_out_asm.realign;
+
+endmodule
diff --git a/tb/formal/emit_flush_proof.sv b/tb/formal/emit_flush_proof.sv
new file mode 100644
index 0000000..3e71583
--- /dev/null
+++ b/tb/formal/emit_flush_proof.sv
@@ -0,0 +1,353 @@
+// Proof that the output assembler's flush branch (emit_flush) never fires
+// after a reset: a flush marker never finds held bytes
+module emit_flush_proof (
+  input          clk,
+  input          core_rst_n,
+  input          scan_en,
+  input          command_valid,
+  input  [127:0] command_literals,
+  input  [4:0]   command_literal_count,
+  input          command_copy,
+  input  [16:0]  command_distance,
+  input          command_distance_big,
+  input  [16:0]  command_window,
+  input  [31:0]  command_length,
+  input          command_last,
+  input          command_truncated,
+  input          command_parity,
+  input  [13:0]  command_tokens,
+  input  [4:0]   command_bytes,
+  input  [2047:0] read_data,
+  input          credit_pop
+);
+
+  // Item kinds of the lane package
+  localparam [1:0] ITEM_SEGMENT = 2'd0;
+  localparam [1:0] ITEM_FLUSH = 2'd1;
+  localparam [1:0] ITEM_END = 2'd2;
+
+  wire [3:0] unit_rst_n;
+  wire       segmenter_current_valid;
+  wire       segmenter_pending_end;
+  wire       segmenter_dropping;
+  wire       segmenter_spare_valid;
+  wire [3:0] segmenter_low;
+  wire       segmenter_select_segment;
+  wire       segmenter_merged;
+  wire [4:0] segmenter_bytes;
+  wire       item_valid;
+  wire       item_ready;
+  wire [1:0] item_kind;
+  wire       item_flush;
+  wire       command_held;
+  wire [1:0] command_kind;
+  wire [3:0] command_low;
+  wire [4:0] command_high;
+  wire       command_flush;
+  wire       command_item_last;
+  wire       spare_valid;
+  wire [1:0] spare_kind;
+  wire [3:0] spare_low;
+  wire [4:0] spare_high;
+  wire       spare_flush;
+  wire       spare_last;
+  wire       read_valid;
+  wire [1:0] read_kind;
+  wire [3:0] read_low;
+  wire [4:0] read_high;
+  wire       read_flush;
+  wire       read_last;
+  wire       stage_valid;
+  wire [1:0] stage_kind;
+  wire [3:0] stage_low;
+  wire [4:0] stage_high;
+  wire       stage_flush;
+  wire       stage_last;
+  wire       final_valid;
+  wire [1:0] final_kind;
+  wire [4:0] final_new;
+  wire       final_complete;
+  wire       final_flush;
+  wire       final_last;
+  wire [4:0] held_count;
+  wire [3:0] align;
+  wire       emit_full;
+  wire       emit_short;
+  wire       emit_flush;
+  wire       emit_end;
+  wire       realign;
+
+  emit_flush_chain chain (
+    .core_clk                 (clk),
+    .core_rst_n               (core_rst_n),
+    .scan_en                  (scan_en),
+    .command_valid            (command_valid),
+    .command_literals         (command_literals),
+    .command_literal_count    (command_literal_count),
+    .command_copy             (command_copy),
+    .command_distance         (command_distance),
+    .command_distance_big     (command_distance_big),
+    .command_window           (command_window),
+    .command_length           (command_length),
+    .command_last             (command_last),
+    .command_truncated        (command_truncated),
+    .command_parity           (command_parity),
+    .command_tokens           (command_tokens),
+    .command_bytes            (command_bytes),
+    .read_data                (read_data),
+    .credit_pop               (credit_pop),
+    .unit_rst_n               (unit_rst_n),
+    .segmenter_current_valid  (segmenter_current_valid),
+    .segmenter_pending_end    (segmenter_pending_end),
+    .segmenter_dropping       (segmenter_dropping),
+    .segmenter_spare_valid    (segmenter_spare_valid),
+    .segmenter_low            (segmenter_low),
+    .segmenter_select_segment (segmenter_select_segment),
+    .segmenter_merged         (segmenter_merged),
+    .segmenter_bytes          (segmenter_bytes),
+    .item_valid               (item_valid),
+    .item_ready               (item_ready),
+    .item_kind                (item_kind),
+    .item_flush               (item_flush),
+    .command_held             (command_held),
+    .command_kind             (command_kind),
+    .command_low              (command_low),
+    .command_high             (command_high),
+    .command_flush            (command_flush),
+    .command_item_last        (command_item_last),
+    .spare_valid              (spare_valid),
+    .spare_kind               (spare_kind),
+    .spare_low                (spare_low),
+    .spare_high               (spare_high),
+    .spare_flush              (spare_flush),
+    .spare_last               (spare_last),
+    .read_valid               (read_valid),
+    .read_kind                (read_kind),
+    .read_low                 (read_low),
+    .read_high                (read_high),
+    .read_flush               (read_flush),
+    .read_last                (read_last),
+    .stage_valid              (stage_valid),
+    .stage_kind               (stage_kind),
+    .stage_low                (stage_low),
+    .stage_high               (stage_high),
+    .stage_flush              (stage_flush),
+    .stage_last               (stage_last),
+    .final_valid              (final_valid),
+    .final_kind               (final_kind),
+    .final_new                (final_new),
+    .final_complete           (final_complete),
+    .final_flush              (final_flush),
+    .final_last               (final_last),
+    .held_count               (held_count),
+    .align                    (align),
+    .emit_full                (emit_full),
+    .emit_short               (emit_short),
+    .emit_flush               (emit_flush),
+    .emit_end                 (emit_end),
+    .realign                  (realign)
+  );
+
+  // Judged from the first edge at which the segmenter, scoreboard, crossbar
+  // and assembler are all in reset
+  reg started = 1'b0;
+
+  always @(posedge clk) begin
+    if (unit_rst_n[3:1] == 3'b000) started <= 1'b1;
+  end
+
+  // Input rules, read in the RTL rather than proved. Scan shift opens every
+  // clock gate and is outside the proof. The parser caps a merged command's
+  // bytes at the room of the open output block, which it counts in its own
+  // block_room, so the segment fits the block at the segmenter's position.
+  // The faulty tasks drop one rule each, or change the design.
+  always @* begin
+`ifndef WITHOUT_SCAN_RULE
+    assume (!scan_en);
+`endif
+`ifndef WITHOUT_FIT_RULE
+    if (started && segmenter_select_segment && segmenter_merged) begin
+      assume ({2'b00, segmenter_low} + {1'b0, segmenter_bytes} <= 6'd16);
+    end
+`endif
+  end
+
+  // Conclusion
+  always @* begin
+    if (started) assert (!emit_flush);
+  end
+
+`ifndef CONCLUSION_ONLY
+  // Items in flight, oldest first: assembler L7, crossbar L6 and L5, the
+  // scoreboard's command register and spare entry, then the segmenter's next
+  // item. Walking them in order, each segment starts at the block lane where
+  // the item before it left off, and an item after one that leaves bytes
+  // held (a segment that neither finishes its block nor carries the flush or
+  // last flag) is never a flush marker. The assembler's own state opens the
+  // walk: held bytes count as such an item, and the next block lane is the
+  // held count past the realignment point (16 - align, mod 16). X_lane is
+  // the block lane at which the item at X starts, and X_open tells that the
+  // item before it leaves bytes held.
+  wire [3:0] start = 4'd0 - align;
+  wire [5:0] final_lane = {1'b0, held_count} + {2'b00, start};
+  wire       final_open = (held_count != 5'd0);
+
+  wire [5:0] final_end = final_lane + {1'b0, final_new};
+  wire       final_segment = final_valid && (final_kind == ITEM_SEGMENT);
+  wire       final_stream_end = final_valid && (final_kind == ITEM_END);
+  wire [3:0] stage_lane = final_segment ? final_end[3:0] : (final_stream_end ? 4'd0 : final_lane[3:0]);
+  wire       stage_open = final_valid ? (final_segment && !final_flush && !final_last && !final_complete) : final_open;
+
+  wire [3:0] read_lane;
+  wire       read_open;
+  wire [3:0] command_lane;
+  wire       command_open;
+  wire [3:0] spare_lane;
+  wire       spare_open;
+  wire [3:0] segmenter_lane;
+  wire       segmenter_open;
+
+  emit_flush_step stage_step (
+    .started   (started),
+    .valid     (stage_valid),
+    .kind      (stage_kind),
+    .low       (stage_low),
+    .high      (stage_high),
+    .flush     (stage_flush),
+    .last      (stage_last),
+    .lane_in   (stage_lane),
+    .open_in   (stage_open),
+    .lane_out  (read_lane),
+    .open_out  (read_open)
+  );
+
+  emit_flush_step read_step (
+    .started   (started),
+    .valid     (read_valid),
+    .kind      (read_kind),
+    .low       (read_low),
+    .high      (read_high),
+    .flush     (read_flush),
+    .last      (read_last),
+    .lane_in   (read_lane),
+    .open_in   (read_open),
+    .lane_out  (command_lane),
+    .open_out  (command_open)
+  );
+
+  emit_flush_step command_step (
+    .started   (started),
+    .valid     (command_held),
+    .kind      (command_kind),
+    .low       (command_low),
+    .high      (command_high),
+    .flush     (command_flush),
+    .last      (command_item_last),
+    .lane_in   (command_lane),
+    .open_in   (command_open),
+    .lane_out  (spare_lane),
+    .open_out  (spare_open)
+  );
+
+  emit_flush_step spare_step (
+    .started   (started),
+    .valid     (spare_valid),
+    .kind      (spare_kind),
+    .low       (spare_low),
+    .high      (spare_high),
+    .flush     (spare_flush),
+    .last      (spare_last),
+    .lane_in   (spare_lane),
+    .open_in   (spare_open),
+    .lane_out  (segmenter_lane),
+    .open_out  (segmenter_open)
+  );
+
+  always @* begin
+    if (started) begin
+      // One reset for all four units
+      assert (unit_rst_n[1] == unit_rst_n[2] && unit_rst_n[2] == unit_rst_n[3]);
+
+      // Assembler
+      assert (final_lane <= 6'd15);
+      if (final_valid) assert (final_kind != 2'd3);
+      if (final_segment) begin
+        assert (final_new != 5'd0);
+        assert (final_end <= 6'd16);
+        assert (final_complete == (final_end == 6'd16));
+      end
+      if (final_valid && final_kind == ITEM_FLUSH) assert (!final_open);
+
+      // Scoreboard
+      if (spare_valid) assert (command_held);
+
+      // Segmenter: the stream position follows the last item, and after an
+      // item that leaves bytes held the next item is a segment or an end
+      // marker, which the segmenter keeps offering until it is taken
+      assert (segmenter_low == segmenter_lane);
+      if (segmenter_open) assert (segmenter_pending_end || (segmenter_current_valid && !segmenter_dropping));
+    end
+  end
+`endif
+
+  // The environment reaches the cases next to the branch
+  reg after_flushed_short = 1'b0;
+  reg after_realign = 1'b0;
+
+  always @(posedge clk) begin
+    if (final_valid) begin
+      after_flushed_short <= emit_short && final_flush && !realign;
+      after_realign <= emit_short && realign;
+    end
+  end
+
+  always @* begin
+    if (started && !scan_en) begin
+      cover (final_valid && final_kind == ITEM_FLUSH && after_flushed_short);
+      cover (final_valid && final_kind == ITEM_FLUSH && after_realign);
+      cover (item_valid && item_ready && item_kind == ITEM_SEGMENT && item_flush && (segmenter_spare_valid || command_valid));
+      cover (emit_short && final_flush && held_count != 5'd0);
+      cover (emit_full && held_count != 5'd0);
+      cover (held_count != 5'd0 && unit_rst_n[3] == 1'b0);
+    end
+  end
+
+endmodule
+
+// One item of the walk
+module emit_flush_step (
+  input        started,
+  input        valid,
+  input  [1:0] kind,
+  input  [3:0] low,
+  input  [4:0] high,
+  input        flush,
+  input        last,
+  input  [3:0] lane_in,
+  input        open_in,
+  output [3:0] lane_out,
+  output       open_out
+);
+
+  localparam [1:0] ITEM_SEGMENT = 2'd0;
+  localparam [1:0] ITEM_FLUSH = 2'd1;
+  localparam [1:0] ITEM_END = 2'd2;
+
+  wire segment = valid && (kind == ITEM_SEGMENT);
+
+  assign lane_out = segment ? high[3:0] : ((valid && kind == ITEM_END) ? 4'd0 : lane_in);
+  assign open_out = valid ? (segment && !flush && !last && (high != 5'd16)) : open_in;
+
+  always @* begin
+    if (started && valid) begin
+      assert (kind != 2'd3);
+      if (segment) begin
+        assert (low == lane_in);
+        assert ({1'b0, low} < high);
+        assert (high <= 5'd16);
+      end
+      if (kind == ITEM_FLUSH) assert (!open_in);
+    end
+  end
+
+endmodule
diff --git a/tb/formal/run_emit_flush.sh b/tb/formal/run_emit_flush.sh
new file mode 100755
index 0000000..9636a6d
--- /dev/null
+++ b/tb/formal/run_emit_flush.sh
@@ -0,0 +1,54 @@
+#!/usr/bin/env bash
+# Flush-branch proof: run_emit_flush.sh [proof|faulty_fit|faulty_scan|faulty_spare|reach|all] (default all)
+# Run from the repository root on the ECO sources (build/eco1/src). The proof
+# and the reach task have to pass, and each faulty task has to end in FAIL;
+# the script exits non-zero when any task ends otherwise.
+set -euo pipefail
+
+source_root=$(cd "$(dirname "$0")/../.." && pwd -P)
+work=${EMIT_FLUSH_WORK:-$(pwd -P)/build/eco1/formal/emit_flush}
+mkdir -p "$work"
+
+cp "$source_root"/tb/formal/clock_gate_model.v "$source_root"/tb/formal/emit_flush.sby \
+   "$source_root"/tb/formal/emit_flush_chain.sv "$source_root"/tb/formal/emit_flush_proof.sv "$work"/
+cp "$source_root"/rtl/common/lzd_clock_gate.sv "$work"/
+for unit in lzd_lane_pkg lzd_reset_tree lzd_literal_shifter lzd_segmenter lzd_scoreboard lzd_rotate_xbar lzd_out_asm; do
+  cp "$source_root/rtl/lane/$unit.sv" "$work"/
+done
+
+# Scoreboard whose spare entry drops the flush flag (sign-off's lane mutant 9)
+python3 - "$work/lzd_scoreboard.sv" "$work/lzd_scoreboard_spare_flush.sv" <<'PY'
+import sys
+source, target = sys.argv[1:3]
+text = open(source).read()
+old = '    spare <= item;\n'
+if text.count(old) != 1:
+    sys.exit(f'{source}: expected one "{old.strip()}"')
+text = text.replace(old, old + "    spare.flush <= 1'b0;\n")
+open(target, 'w').write('// Written by run_emit_flush.sh from lzd_scoreboard.sv, spare flush flag stuck at 0\n' + text)
+PY
+
+if [ "${1:-all}" = all ]; then
+  tasks="proof faulty_fit faulty_scan faulty_spare reach"
+else
+  tasks=$1
+fi
+
+cd "$work"
+failures=0
+for task in $tasks; do
+  case $task in
+    faulty_*) expected=FAIL ;;
+    *) expected=PASS ;;
+  esac
+  rm -rf "emit_flush_$task" "$task.log"
+  started=$(date +%s)
+  sby -f emit_flush.sby "$task" > "$task.log" 2>&1 || true
+  seconds=$(( $(date +%s) - started ))
+  result=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$task.log" | tail -1)
+  echo "$task: ${result:-ERROR} in ${seconds} s (must be $expected)"
+  if [ "${result:-ERROR}" != "$expected" ]; then
+    failures=$((failures + 1))
+  fi
+done
+exit $(( failures > 0 ))

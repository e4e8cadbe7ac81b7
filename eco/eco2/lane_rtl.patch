diff -ruN a/rtl/lane/lzd_lane.sv b/rtl/lane/lzd_lane.sv
--- a/rtl/lane/lzd_lane.sv
+++ b/rtl/lane/lzd_lane.sv
@@ -127,12 +127,12 @@
   logic [31:0]  command_length;
   logic         command_last;
   logic         command_truncated;
-  logic         command_parity;
+  logic [1:0]   command_stream;
   token_t [TOKENS_PER_CYCLE-2:0] command_tokens;
   logic [4:0]   command_bytes;
   logic         command_ready;
   logic         drop_request;
-  logic         drop_parity;
+  logic [1:0]   drop_stream;
 
   lzd_parser #(
     .TOKENS_PER_CYCLE (TOKENS_PER_CYCLE)
@@ -149,7 +149,7 @@
     .input_pending         (head_valid),
     .command_ready         (command_ready),
     .drop_request          (drop_request),
-    .drop_parity           (drop_parity),
+    .drop_stream           (drop_stream),
     .consume               (consume),
     .stream_done           (stream_done),
     .command_valid         (command_valid),
@@ -162,7 +162,7 @@
     .command_length        (command_length),
     .command_last          (command_last),
     .command_truncated     (command_truncated),
-    .command_parity        (command_parity),
+    .command_stream        (command_stream),
     .command_tokens        (command_tokens),
     .command_bytes         (command_bytes)
   );
@@ -189,12 +189,12 @@
     .command_length        (command_length),
     .command_last          (command_last),
     .command_truncated     (command_truncated),
-    .command_parity        (command_parity),
+    .command_stream        (command_stream),
     .command_tokens        (command_tokens),
     .command_bytes         (command_bytes),
     .command_ready         (command_ready),
     .drop_request          (drop_request),
-    .drop_parity           (drop_parity),
+    .drop_stream           (drop_stream),
     .item_ready            (item_ready),
     .item_valid            (item_valid),
     .item                  (item),
diff -ruN a/rtl/lane/lzd_parser.sv b/rtl/lane/lzd_parser.sv
--- a/rtl/lane/lzd_parser.sv
+++ b/rtl/lane/lzd_parser.sv
@@ -7,7 +7,8 @@
 // chunks that end on output block boundaries, so a run moves 16 bytes a
 // cycle. A match length field that ends inside the window is taken whole
 // with its token. A longer one takes the window's bytes of 255 with the
-// token and the rest, up to 16 a cycle, in the cycles after it.
+// token and the rest, up to 16 a cycle, in the cycles after it. A literal
+// length field takes its bytes after the first at the same rate.
 module lzd_parser
   import lzd_lane_pkg::*;
 #(
@@ -25,7 +26,7 @@
   input  logic         input_pending,
   input  logic         command_ready,
   input  logic         drop_request,
-  input  logic         drop_parity,
+  input  logic [1:0]   drop_stream,
   output logic [5:0]   consume,
   output logic         stream_done,
   output logic         command_valid,
@@ -38,7 +39,7 @@
   output logic [31:0]  command_length,
   output logic         command_last,
   output logic         command_truncated,
-  output logic         command_parity,
+  output logic [1:0]   command_stream,
   output token_t [TOKENS_PER_CYCLE-2:0] command_tokens,
   output logic [4:0]   command_bytes
 );
@@ -59,6 +60,8 @@
   parse_state_t state_next;
   logic [31:0]  literal_left;
   logic [31:0]  literal_left_next;
+  logic         literal_carry;
+  logic         literal_carry_next;
   logic [3:0]   match_nibble;
   logic [3:0]   match_nibble_next;
   logic [15:0]  saved_distance;
@@ -71,7 +74,7 @@
   logic [4:0]   rest_length_next;
   logic [3:0]   block_room;
   logic [3:0]   history_count;
-  logic         parity;
+  logic [1:0]   stream_count;
 
   logic [7:0]   window_byte [32];
   logic [5:0]   count;
@@ -253,6 +256,7 @@
   logic [2:0]  literal_head;
   logic [31:0] length_extra;
   logic [31:0] snappy_literal_length;
+  logic        snappy_literal_wrap;
   logic [2:0]  copy_head;
   logic [16:0] snappy_distance;
   logic        snappy_distance_big;
@@ -286,7 +290,10 @@
     endcase
   end
 
-  assign snappy_literal_length = length_extra + 32'd1;
+  // Four length bytes of 255 give 2**32, which is held as 2**32 - 1 with
+  // literal_carry set, so the count keeps its 32 bits. The first chunk of
+  // the run takes the carry back.
+  assign {snappy_literal_wrap, snappy_literal_length} = {1'b0, length_extra} + 33'd1;
 
   // A four-byte offset keeps its low 17 bits, enough for 65,536, and any
   // bit above them sets the big flag.
@@ -426,7 +433,7 @@
     end
   end
 
-  // Match length bytes behind the first 255, summed up to the first byte
+  // Length field bytes behind the first 255, summed up to the first byte
   // below 255 among the first 16 window bytes, so that a long length field
   // costs one cycle and not one a byte
   logic [4:0]  run_count;
@@ -448,6 +455,18 @@
   assign run_sum = {19'd0, run_count, 8'd0} - {27'd0, run_count};
   assign run_end = window_byte[run_count[3:0]];
 
+  // A literal length field behind its first byte takes the same bytes and
+  // its closing byte, or every window byte while none of them closes it. The
+  // token's own cycle takes only its first length byte, and the whole window
+  // lets the field catch up with the input after it.
+  logic        length_open;
+  logic [5:0]  length_count;
+  logic [31:0] length_sum;
+
+  assign length_open = (byte_stop == 32'd0);
+  assign length_count = length_open ? count : {1'b0, run_count};
+  assign length_sum = literal_left + {18'd0, length_count, run_closed ? run_end : 8'd0} - {26'd0, length_count};
+
   // Further tokens
   // A short LZ4 token (both nibbles below 15, offset 1 to 15 inside the
   // stream window) may follow the first token into its command while its
@@ -624,6 +643,7 @@
     emit_truncated = 1'b0;
     state_next = state;
     literal_left_next = literal_left;
+    literal_carry_next = literal_carry;
     match_nibble_next = match_nibble;
     saved_distance_next = saved_distance;
     match_total_next = match_total;
@@ -739,9 +759,13 @@
             literal_start = 3'd1;
             literal_count = {1'b0, short_field} + 5'd1;
             take = {2'd0, short_field} + 6'd2;
-          end else begin
+          end else if ((tag_upper >= 6'd16) || window_last || !input_pending) begin
+            // A longer literal, or a short one with no word on its way,
+            // takes the tag alone. A short one waits for that word, as an
+            // LZ4 token does, so that its copy can join its command.
             take = {3'd0, literal_head};
-            literal_left_next = snappy_literal_length;
+            literal_left_next = snappy_literal_length | {32{snappy_literal_wrap}};
+            literal_carry_next = snappy_literal_wrap;
             state_next = S_LITERAL;
           end
         end else if (window_last) begin
@@ -799,16 +823,17 @@
         want_emit = 1'b1;
         literal_count = chunk;
         take = {1'b0, chunk};
-        literal_left_next = literal_left - {27'd0, chunk};
+        literal_left_next = (literal_carry ? 32'd0 : literal_left) - {27'd0, chunk};
+        literal_carry_next = 1'b0;
         if (snappy && (literal_left == {27'd0, chunk})) begin
           state_next = S_HEADER;
         end
       end
     end else if (state == S_LENGTH) begin
       if (count != 6'd0) begin
-        take = 6'd1;
-        literal_left_next = literal_left + {24'd0, window_byte[0]};
-        if (window_byte[0] != 8'hFF) begin
+        take = length_count + {5'd0, run_closed};
+        literal_left_next = length_sum;
+        if (run_closed) begin
           state_next = S_LITERAL;
         end
       end else if (window_last) begin
@@ -896,7 +921,7 @@
   assign command_length = emit_length;
   assign command_last = emit_last | close_here;
   assign command_truncated = emit_truncated;
-  assign command_parity = parity;
+  assign command_stream = stream_count;
 
   always_comb begin
     for (int k = 0; k < EXTRA; k++) begin
@@ -918,15 +943,51 @@
     end
   end
 
+  // Copy at offset 0
+  // Such a copy always ends its stream in error. When its command carries no
+  // literals, the parser drops the rest of the stream from the next cycle on
+  // instead of waiting for the segmenter's judgement, so that the first token
+  // of the stream behind it, which then has no earlier bytes ahead of it,
+  // meets the latency bound. Only the state register takes the flag, which
+  // keeps it off the consume path to the window.
+  logic snappy_zero;
+  logic copy_zero;
+
+  always_comb begin
+    case (tag_kind)
+      2'd1: snappy_zero = (window_byte[0][7:5] == 3'd0) & byte_zero[1];
+      2'd2: snappy_zero = byte_zero[1] & byte_zero[2];
+      default: snappy_zero = byte_zero[1] & byte_zero[2] & byte_zero[3] & byte_zero[4];
+    endcase
+    if (state == S_MATCH) begin
+      copy_zero = (saved_distance == 16'd0);
+    end else if (state == S_REST) begin
+      copy_zero = 1'b0;
+    end else if (lz4) begin
+      copy_zero = lz4_header ? ((literal_nibble == 4'd0) & byte_zero[1] & byte_zero[2])
+                             : ((literal_left[4:0] == 5'd0) & byte_zero[0] & byte_zero[1]);
+    end else begin
+      copy_zero = (tag_kind != 2'd0) & snappy_zero;
+    end
+  end
+
   // State
+  // The segmenter asks for a drop from its judgement of a failing copy until
+  // that stream's last command has left its command register. Behind that
+  // command the parser can have issued only the spare entry's, so it is at
+  // most two streams further on, and two bits of stream count tell the three
+  // apart.
   logic drop_hit;
+  logic drop_zero;
 
-  assign drop_hit = drop_request & (drop_parity == parity) & (state != S_DROP);
+  assign drop_hit = drop_request & (drop_stream == stream_count) & (state != S_DROP);
+  assign drop_zero = command_valid & emit_copy & copy_zero;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state <= S_START;
       literal_left <= 32'd0;
+      literal_carry <= 1'b0;
       match_nibble <= 4'd0;
       saved_distance <= 16'd0;
       match_total <= 32'd0;
@@ -934,21 +995,23 @@
       rest_length <= 5'd0;
       block_room <= 4'd0;
       history_count <= 4'd0;
-      parity <= 1'b0;
+      stream_count <= 2'd0;
     end else if (stream_done) begin
       state <= S_START;
       literal_left <= 32'd0;
+      literal_carry <= 1'b0;
       block_room <= 4'd0;
       history_count <= 4'd0;
-      parity <= ~parity;
+      stream_count <= stream_count + 2'd1;
     end else begin
-      if (drop_hit) begin
+      if (drop_hit || drop_zero) begin
         state <= S_DROP;
       end else if (act) begin
         state <= state_next;
       end
       if (act) begin
         literal_left <= literal_left_next;
+        literal_carry <= literal_carry_next;
         match_nibble <= match_nibble_next;
         saved_distance <= saved_distance_next;
         match_total <= match_total_next;
diff -ruN a/rtl/lane/lzd_segmenter.sv b/rtl/lane/lzd_segmenter.sv
--- a/rtl/lane/lzd_segmenter.sv
+++ b/rtl/lane/lzd_segmenter.sv
@@ -22,12 +22,12 @@
   input  logic [31:0]  command_length,
   input  logic         command_last,
   input  logic         command_truncated,
-  input  logic         command_parity,
+  input  logic [1:0]   command_stream,
   input  token_t [TOKENS_PER_CYCLE-2:0] command_tokens,
   input  logic [4:0]   command_bytes,
   output logic         command_ready,
   output logic         drop_request,
-  output logic         drop_parity,
+  output logic [1:0]   drop_stream,
   input  logic         item_ready,
   output logic         item_valid,
   output item_t        item,
@@ -51,7 +51,7 @@
   logic         current_copy_started;
   logic         current_last;
   logic         current_truncated;
-  logic         current_parity;
+  logic [1:0]   current_stream;
   token_t [EXTRA-1:0] current_tokens;
   logic [4:0]   current_bytes;
 
@@ -66,7 +66,7 @@
   logic [31:0]  spare_length;
   logic         spare_last;
   logic         spare_truncated;
-  logic         spare_parity;
+  logic [1:0]   spare_stream;
   token_t [EXTRA-1:0] spare_tokens;
   logic [4:0]   spare_bytes;
 
@@ -78,6 +78,7 @@
   logic         pending_error;
   logic [1:0]   pending_cause;
   logic         dropping;
+  logic [1:0]   dropping_stream;
   logic         warm;
 
   // Segment arithmetic
@@ -269,7 +270,7 @@
     spare_length <= command_length;
     spare_last <= command_last;
     spare_truncated <= command_truncated;
-    spare_parity <= command_parity;
+    spare_stream <= command_stream;
     spare_tokens <= command_tokens;
     spare_bytes <= command_bytes;
   end
@@ -283,7 +284,7 @@
     current_window <= spare_valid ? spare_window : command_window;
     current_last <= spare_valid ? spare_last : command_last;
     current_truncated <= spare_valid ? spare_truncated : command_truncated;
-    current_parity <= spare_valid ? spare_parity : command_parity;
+    current_stream <= spare_valid ? spare_stream : command_stream;
     current_tokens <= spare_valid ? spare_tokens : command_tokens;
     current_bytes <= spare_valid ? spare_bytes : command_bytes;
   end
@@ -330,7 +331,7 @@
     if (!rst_n) begin
       warm <= 1'b0;
     end else begin
-      warm <= current_valid & ~dropping & (warm | (current_copy & (current_literal_left < space)));
+      warm <= current_valid & ~dropping & (warm | (current_copy & (current_literal_left < space) & ~copy_error));
     end
   end
 
@@ -344,7 +345,7 @@
       pending_error <= 1'b0;
       pending_cause <= 2'd0;
       dropping <= 1'b0;
-      drop_parity <= 1'b0;
+      dropping_stream <= 2'd0;
     end else begin
       if (select_end && advance) begin
         pending_end <= 1'b0;
@@ -371,14 +372,17 @@
 
       if (select_segment && advance && finishing && copy_error && !current_last) begin
         dropping <= 1'b1;
-        drop_parity <= current_parity;
+        dropping_stream <= current_stream;
       end else if (select_drop && current_last) begin
         dropping <= 1'b0;
       end
     end
   end
 
-  assign drop_request = dropping;
+  // The request rises with the judgement itself, so that the parser stops
+  // taking the stream's input a cycle sooner.
+  assign drop_request = dropping | (select_segment & finishing & copy_error & ~current_last);
+  assign drop_stream = dropping ? dropping_stream : current_stream;
 
   // Assertions count from the first real reset
   // Before it the state is power-up garbage, and the reset tree's own flops
@@ -419,4 +423,12 @@
     (pending_end && current_valid) |-> !consumed
   );
 
+  // While a drop is asked for, the parser is at most two streams past the
+  // stream to drop, so that the two-bit count cannot mistake another
+  // stream for it.
+  drop_within_count : assert property (
+    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
+    drop_request |-> ((command_stream - drop_stream) != 2'd3)
+  );
+
 endmodule

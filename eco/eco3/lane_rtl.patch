diff -ruN a/rtl/lane/lzd_parser.sv b/rtl/lane/lzd_parser.sv
--- a/rtl/lane/lzd_parser.sv
+++ b/rtl/lane/lzd_parser.sv
@@ -617,6 +617,27 @@ module lzd_parser
     end
   end
 
+  // Cut elements
+  // Where window_last is set and no byte in the window can close the element
+  // at the front, the stream ends in the cycle that takes its last bytes,
+  // with the literals that arrived, so that the next stream's words enter
+  // the window a cycle sooner.
+  logic        preamble_cut;
+  logic        extended_cut;
+  logic [5:0]  tag_arrived;
+  logic        tag_cut;
+  logic        chunk_cut;
+
+  assign preamble_cut = (count <= 6'd8);
+  assign extended_cut = ({1'b0, block_space} + 6'd2 >= count)
+                        & ({3'd0, count} < 9'd17 + {1'b0, window_byte[1]});
+  assign tag_arrived = count - {3'd0, literal_head};
+  assign tag_cut = (tag_arrived <= 6'd16)
+                   & (snappy_literal_wrap | (snappy_literal_length[31:6] != 26'd0)
+                      | (snappy_literal_length[5:0] > tag_arrived));
+  assign chunk_cut = ({1'b0, block_space} >= count)
+                     & (literal_carry | (literal_left[31:6] != 26'd0) | (count < literal_left[5:0]));
+
   // Action of this cycle
   logic        want_emit;
   logic [5:0]  take;
@@ -665,6 +686,12 @@ module lzd_parser
         state_next = S_HEADER;
       end else if (count != 6'd0) begin
         take = {2'd0, preamble_take};
+        if (window_last && preamble_cut) begin
+          want_emit = 1'b1;
+          emit_last = 1'b1;
+          emit_truncated = 1'b1;
+          finish = 1'b1;
+        end
       end else if (window_last) begin
         want_emit = 1'b1;
         emit_last = 1'b1;
@@ -689,11 +716,23 @@ module lzd_parser
           literal_left_next = 32'd15 + {24'd0, window_byte[1]} - {27'd0, extended_chunk};
           match_nibble_next = header_nibble;
           state_next = S_LITERAL;
+          if (window_last && extended_cut) begin
+            emit_last = 1'b1;
+            emit_truncated = 1'b1;
+            finish = 1'b1;
+          end
         end else if (count >= 6'd2) begin
           take = 6'd2;
           literal_left_next = 32'd15 + {24'd0, window_byte[1]};
           match_nibble_next = header_nibble;
           state_next = (window_byte[1] == 8'hFF) ? S_LENGTH : S_LITERAL;
+          if (window_last && (byte_stop[31:2] == 30'd0)) begin
+            want_emit = 1'b1;
+            emit_last = 1'b1;
+            emit_truncated = 1'b1;
+            take = count;
+            finish = 1'b1;
+          end
         end else if (window_last) begin
           want_emit = 1'b1;
           emit_last = 1'b1;
@@ -711,12 +750,17 @@ module lzd_parser
         rest_distance_next = chain_distance;
         rest_length_next = 5'(chain_total - {2'd0, block_space});
       end else if (tail_extended) begin
-        want_emit = (literal_nibble != 4'd0);
+        want_emit = (literal_nibble != 4'd0) | window_last;
         literal_count = {1'b0, literal_nibble};
         saved_distance_next = {tail_offset_high, tail_offset_low};
         match_total_next = tail_length;
         take = tail_need;
         state_next = S_MATCH;
+        if (window_last) begin
+          emit_last = 1'b1;
+          emit_truncated = 1'b1;
+          finish = 1'b1;
+        end
       end else if (window_last) begin
         want_emit = 1'b1;
         emit_last = 1'b1;
@@ -767,6 +811,16 @@ module lzd_parser
             literal_left_next = snappy_literal_length | {32{snappy_literal_wrap}};
             literal_carry_next = snappy_literal_wrap;
             state_next = S_LITERAL;
+            if (window_last && tag_cut) begin
+              // the literals that arrived leave with the end marker
+              want_emit = 1'b1;
+              literal_start = literal_head;
+              literal_count = tag_arrived[4:0];
+              take = count;
+              emit_last = 1'b1;
+              emit_truncated = 1'b1;
+              finish = 1'b1;
+            end
           end
         end else if (window_last) begin
           want_emit = 1'b1;
@@ -797,13 +851,26 @@ module lzd_parser
         literal_left_next = 32'd0;
         state_next = S_HEADER;
       end else if (lz4 && literal_small && tail_extended) begin
-        want_emit = (literal_left[4:0] != 5'd0);
+        want_emit = (literal_left[4:0] != 5'd0) | window_last;
         literal_count = literal_left[4:0];
         saved_distance_next = {tail_offset_high, tail_offset_low};
         match_total_next = tail_length;
         take = tail_need;
         literal_left_next = 32'd0;
         state_next = S_MATCH;
+        if (window_last) begin
+          emit_last = 1'b1;
+          emit_truncated = 1'b1;
+          finish = 1'b1;
+        end
+      end else if (lz4 && literal_small && window_last && (count > {1'b0, literal_left[4:0]})) begin
+        // offset or match length cut after the last literals
+        want_emit = 1'b1;
+        literal_count = literal_left[4:0];
+        take = count;
+        emit_last = 1'b1;
+        emit_truncated = 1'b1;
+        finish = 1'b1;
       end else if (literal_left == 32'd0) begin
         if (window_last) begin
           want_emit = 1'b1;
@@ -828,6 +895,11 @@ module lzd_parser
         if (snappy && (literal_left == {27'd0, chunk})) begin
           state_next = S_HEADER;
         end
+        if (window_last && chunk_cut) begin
+          emit_last = 1'b1;
+          emit_truncated = 1'b1;
+          finish = 1'b1;
+        end
       end
     end else if (state == S_LENGTH) begin
       if (count != 6'd0) begin
@@ -836,6 +908,12 @@ module lzd_parser
         if (run_closed) begin
           state_next = S_LITERAL;
         end
+        if (window_last && length_open) begin
+          want_emit = 1'b1;
+          emit_last = 1'b1;
+          emit_truncated = 1'b1;
+          finish = 1'b1;
+        end
       end else if (window_last) begin
         want_emit = 1'b1;
         emit_last = 1'b1;
@@ -850,6 +928,12 @@ module lzd_parser
           want_emit = 1'b1;
           emit_copy = 1'b1;
           state_next = S_HEADER;
+        end else if (window_last && length_open) begin
+          want_emit = 1'b1;
+          take = count;
+          emit_last = 1'b1;
+          emit_truncated = 1'b1;
+          finish = 1'b1;
         end
       end else if (window_last) begin
         want_emit = 1'b1;
@@ -897,6 +981,32 @@ module lzd_parser
     end
   end
 
+  // Failing copy
+  // The parser judges the first copy of every command it issues by the
+  // segmenter's checks (offset zero, above the window, before the stream's
+  // first byte). In the final window a failing copy ends its stream at once
+  // and takes the bytes behind it. Earlier in the stream, the parser drops
+  // the rest from the next cycle on. The words of the streams behind it so
+  // need not wait for the segmenter's drop request, and the segmenter still
+  // reports the error.
+  // The stream's output count (output_count, held at 65,536, from where no
+  // offset reaches before the stream's start) takes each command's bytes a
+  // cycle late from last_literals and last_length, so that no adder follows
+  // the command's late length.
+  logic [16:0] output_count;
+  logic [4:0]  last_literals;
+  logic [16:0] last_length;
+  logic [17:0] output_sum;
+  logic [16:0] output_base;
+  logic [16:0] copy_start;
+  logic        copy_fails;
+
+  assign output_sum = {1'b0, output_count} + {1'b0, last_length} + {13'd0, last_literals};
+  assign output_base = (output_sum[17:16] != 2'd0) ? 17'h10000 : output_sum[16:0];
+  assign copy_start = {1'b0, output_base[15:0]} + {12'd0, literal_count};
+  assign copy_fails = emit_distance_big | (emit_distance == 17'd0) | (emit_distance > stream_window)
+                      | (~output_base[16] & (copy_start < emit_distance));
+
   // A command that empties the final window at a token boundary closes the
   // stream itself, so its last word needs no separate end marker.
   logic end_clean;
@@ -905,12 +1015,19 @@ module lzd_parser
   assign end_clean = (state_next == S_HEADER) | (lz4 & (state_next == S_LITERAL) & (literal_left_next == 32'd0));
   assign close_here = want_emit & ~emit_last & window_last & (take == count) & end_clean & (state != S_DROP);
 
+  // A failing copy in the final window closes its stream
+  logic drain;
+  logic [5:0] take_final;
+
+  assign drain = want_emit & emit_copy & ~emit_last & window_last & copy_fails;
+  assign take_final = drain ? count : take;
+
   // A command waits until the segmenter can take it
   logic act;
 
   assign act = ~want_emit | command_ready;
-  assign consume = act ? take : 6'd0;
-  assign stream_done = act & (finish | close_here);
+  assign consume = act ? take_final : 6'd0;
+  assign stream_done = act & (finish | close_here | drain);
   assign command_valid = want_emit & command_ready;
   assign command_literals = ((lz4_header || resting) && (literal_start == 3'd1)) ? merged_literals : window_data[8*literal_start +: 128];
   assign command_literal_count = literal_count;
@@ -919,7 +1036,7 @@ module lzd_parser
   assign command_distance_big = emit_distance_big;
   assign command_window = stream_window;
   assign command_length = emit_length;
-  assign command_last = emit_last | close_here;
+  assign command_last = emit_last | close_here | drain;
   assign command_truncated = emit_truncated;
   assign command_stream = stream_count;
 
@@ -943,34 +1060,6 @@ module lzd_parser
     end
   end
 
-  // Copy at offset 0
-  // Such a copy always ends its stream in error. When its command carries no
-  // literals, the parser drops the rest of the stream from the next cycle on
-  // instead of waiting for the segmenter's judgement, so that the first token
-  // of the stream behind it, which then has no earlier bytes ahead of it,
-  // meets the latency bound. Only the state register takes the flag, which
-  // keeps it off the consume path to the window.
-  logic snappy_zero;
-  logic copy_zero;
-
-  always_comb begin
-    case (tag_kind)
-      2'd1: snappy_zero = (window_byte[0][7:5] == 3'd0) & byte_zero[1];
-      2'd2: snappy_zero = byte_zero[1] & byte_zero[2];
-      default: snappy_zero = byte_zero[1] & byte_zero[2] & byte_zero[3] & byte_zero[4];
-    endcase
-    if (state == S_MATCH) begin
-      copy_zero = (saved_distance == 16'd0);
-    end else if (state == S_REST) begin
-      copy_zero = 1'b0;
-    end else if (lz4) begin
-      copy_zero = lz4_header ? ((literal_nibble == 4'd0) & byte_zero[1] & byte_zero[2])
-                             : ((literal_left[4:0] == 5'd0) & byte_zero[0] & byte_zero[1]);
-    end else begin
-      copy_zero = (tag_kind != 2'd0) & snappy_zero;
-    end
-  end
-
   // State
   // The segmenter asks for a drop from its judgement of a failing copy until
   // that stream's last command has left its command register. Behind that
@@ -978,10 +1067,10 @@ module lzd_parser
   // most two streams further on, and two bits of stream count tell the three
   // apart.
   logic drop_hit;
-  logic drop_zero;
+  logic drop_fail;
 
   assign drop_hit = drop_request & (drop_stream == stream_count) & (state != S_DROP);
-  assign drop_zero = command_valid & emit_copy & copy_zero;
+  assign drop_fail = command_valid & emit_copy & copy_fails;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -995,6 +1084,9 @@ module lzd_parser
       rest_length <= 5'd0;
       block_room <= 4'd0;
       history_count <= 4'd0;
+      output_count <= 17'd0;
+      last_literals <= 5'd0;
+      last_length <= 17'd0;
       stream_count <= 2'd0;
     end else if (stream_done) begin
       state <= S_START;
@@ -1002,9 +1094,12 @@ module lzd_parser
       literal_carry <= 1'b0;
       block_room <= 4'd0;
       history_count <= 4'd0;
+      output_count <= 17'd0;
+      last_literals <= 5'd0;
+      last_length <= 17'd0;
       stream_count <= stream_count + 2'd1;
     end else begin
-      if (drop_hit || drop_zero) begin
+      if (drop_hit || drop_fail) begin
         state <= S_DROP;
       end else if (act) begin
         state <= state_next;
@@ -1018,7 +1113,14 @@ module lzd_parser
         rest_distance <= rest_distance_next;
         rest_length <= rest_length_next;
       end
+      output_count <= output_base;
+      last_literals <= 5'd0;
+      last_length <= 17'd0;
       if (command_valid) begin
+        last_literals <= merging ? command_bytes : literal_count;
+        if (emit_copy && !merging) begin
+          last_length <= (emit_length[31:16] != 16'd0) ? 17'h10000 : {1'b0, emit_length[15:0]};
+        end
         if (merging) begin
           block_room <= block_room - command_bytes[3:0];
         end else begin

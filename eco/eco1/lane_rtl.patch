--- a/rtl/lane/lzd_segmenter.sv
+++ b/rtl/lane/lzd_segmenter.sv
@@ -78,6 +78,7 @@
   logic         pending_error;
   logic [1:0]   pending_cause;
   logic         dropping;
+  logic         warm;
 
   // Segment arithmetic
   logic [3:0]   low;
@@ -224,7 +225,7 @@
       item.source = source;
       item.bank_read = (copy_take != 5'd0) & (current_distance > 17'd96 + {12'd0, middle});
       item.banks = item.bank_read ? (read_window[31:0] | read_window[63:32]) : 32'd0;
-      item.flush = finishing & ~spare_valid & ~command_valid;
+      item.flush = (finishing & ~spare_valid & ~command_valid) | (current_copy & ~warm);
       item.last = finishing & current_last & ~closing_error;
     end else begin
       item.kind = ITEM_FLUSH;
@@ -315,6 +316,24 @@
     end
   end
 
+  // Word hold after an idle cycle
+  // A segment that ends short of its block waits in the assembler for the
+  // bytes of the next command, one cycle a command. A lone match token has
+  // no such cycle to spare, so every segment of a command with a copy
+  // carries the flush flag until a segment with copy bytes has been offered
+  // after an idle cycle or a dropped command (warm). The flag changes nothing
+  // for a segment that ends its block. Literal commands neither wait nor
+  // count, because a long LZ4 literal run comes as commands of its own ahead
+  // of its copy. Both terms come from this stage's flops alone, which keeps
+  // them off the parser's paths.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      warm <= 1'b0;
+    end else begin
+      warm <= current_valid & ~dropping & (warm | (current_copy & (current_literal_left < space)));
+    end
+  end
+
   // Stream position, markers and discard
   always_ff @(posedge clk) begin
     if (!rst_n) begin

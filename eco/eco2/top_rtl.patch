diff -ruN a/rtl/top/lzd_dispatch.sv b/rtl/top/lzd_dispatch.sv
--- a/rtl/top/lzd_dispatch.sv
+++ b/rtl/top/lzd_dispatch.sv
@@ -373,11 +373,13 @@
   // move into its beat buffer without waiting: at most three words are left
   // to write, and the input FIFO has room for them. Beats are counted from
   // the cycle they are tagged in the port register, so the beats of this
-  // cycle and the one before are not, and a busy lane never shows space in
-  // two cycles in a row, which leaves at most one uncounted beat. Space stays
-  // low after a reset until in_ready first rises. A free lane always shows
-  // space; the first beat of its next stream may then wait up to three cycles
-  // behind the last beat of the stream before.
+  // cycle and the one before are not. A busy lane shows space only in every
+  // other cycle, lanes 0 and 2 in one phase and lanes 1 and 3 in the other,
+  // which leaves at most one uncounted beat. The phases keep a beat sent to
+  // one lane from hiding the space of the others in the next cycle, where a
+  // common phase let the four lanes settle into one beat every two cycles.
+  // Space stays low after a reset until in_ready first rises. A free lane
+  // always shows space.
   // A beat's reservation is added in the cycle after it is tagged, so the
   // lookup reaches only the space flag itself.
   logic [4:0]        pending [4];
@@ -387,6 +389,7 @@
   logic [3:0]        room;
   logic [3:0]        space_next;
   logic [3:0]        busy_next;
+  logic              space_phase;
 
   always_comb begin
     for (int i = 0; i < 4; i++) begin
@@ -397,7 +400,15 @@
         credits_base[i] = credits_base[i] + 9'sd3 - {7'd0, beat_final_index[i]};
       end
       room[i] = (pending_base[i] <= 5'd3) & (credits_base[i] >= 9'sd0);
-      space_next[i] = config_landed & ~take[i] & ((room[i] & ~in_lane_space[i]) | ~busy_next[i]);
+      space_next[i] = config_landed & ~take[i] & ((room[i] & (space_phase == i[0])) | ~busy_next[i]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      space_phase <= 1'b0;
+    end else begin
+      space_phase <= ~space_phase;
     end
   end
 
@@ -418,10 +429,22 @@
   end
 
   // Stream table. A lane is free once its stream's in_last beat has been
-  // accepted and its last beat has left at out_*.
+  // accepted, its last beat has left at out_* and its beat buffer has at
+  // most three words left to write, none of them from a beat tagged in the
+  // cycle before. A first beat bound in the first cycle the lane shows free
+  // reaches the head a cycle later, when that buffer is taking its last word
+  // or is empty, so it moves in without waiting. The test reads registers
+  // only, which keeps it off the paths to busy and in_lane_space.
   logic [3:0] lane_free;
+  logic [3:0] beat_drained;
+
+  always_comb begin
+    for (int i = 0; i < 4; i++) begin
+      beat_drained[i] = (pending[i] <= 5'd3) & ~take_q[i];
+    end
+  end
 
-  assign lane_free = busy & ~open & output_done;
+  assign lane_free = busy & ~open & output_done & beat_drained;
   assign busy_next = (busy & ~lane_free) | bind_lane;
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/top/lzd_packer.sv b/rtl/top/lzd_packer.sv
--- a/rtl/top/lzd_packer.sv
+++ b/rtl/top/lzd_packer.sv
@@ -5,9 +5,11 @@
 // and in order within a lane, and each row that leaves is returned to its
 // output FIFO as a credit. Two rows cover the credit loop (three cycles from
 // a FIFO read to a closed row, two from a sent row to the next read) at one
-// word per lane per cycle. A row leaves into the out_* register, or into a
-// skid register while out_* waits, so rows move on a registered ready and
-// out_ready reaches only the load enables of the output stage.
+// word per lane per cycle, with no cycle to spare, so a lane whose closed row
+// waits a cycle for its grant loses that cycle. A row leaves into the out_*
+// register, or into a skid register while out_* waits, so rows move on a
+// registered ready and out_ready reaches only the load enables of the output
+// stage.
 module lzd_packer #(
   parameter int ROWS = 2
 ) (
@@ -68,8 +70,14 @@
     end
   end
 
-  // Grant, round robin from the lane after the last one served. Whether a
-  // lane's next row is closed is kept in a register of its own.
+  // Grant, round robin from the lane after last_grant. Whether a lane's next
+  // row is closed is kept in a register of its own.
+  // last_grant steps by one lane every cycle, whichever lane is served. With
+  // all four lanes at full rate each lane then owns one cycle in four and
+  // their rows close in distinct cycles. Stepping to the lane served lets
+  // rows of two lanes keep closing in the same cycle, and one of them loses a
+  // cycle each time. The register keeps its released name, so that the
+  // routed top takes this as a change of its increment alone.
   logic [3:0] head_ready;
   logic [1:0] last_grant;
   logic [3:0] grant;
@@ -292,9 +300,7 @@
       end else if (pop) begin
         skid_valid <= 1'b1;
       end
-      if (pop) begin
-        last_grant <= grant_index;
-      end
+      last_grant <= last_grant + 2'd1;
     end
   end
 
diff -ruN a/rtl/top/lzd_top.sv b/rtl/top/lzd_top.sv
--- a/rtl/top/lzd_top.sv
+++ b/rtl/top/lzd_top.sv
@@ -479,12 +479,16 @@
 
   // The packer's copies of the stream numbers and error flags run two cycles
   // late, so check that a lane's word never reaches the packer before they
-  // have caught up with the dispatcher's.
+  // have caught up with the dispatcher's. A last word that carries the lane's
+  // own error may meet a short beat's flag still on its way, since the beat
+  // end is in error either way, but never a stale flag the dispatcher has
+  // already dropped.
   for (genvar i = 0; i < 4; i++) begin : g_relay_check
     relay_caught_up : assert property (
       @(posedge core_clk) disable iff (packer_rst_n !== 1'b1)
       word_valid[i] |-> (eastbound_east[8*i +: 8] == in_lane_stream[8*i +: 8])
-                        && (!word_last[i] || eastbound_east[32 + i] == stream_error[i])
+                        && (!word_last[i] || eastbound_east[32 + i] == stream_error[i]
+                            || (word_error[i] && stream_error[i]))
     );
   end
 

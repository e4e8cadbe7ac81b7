diff --git a/rtl/top/lzd_packer.sv b/rtl/top/lzd_packer.sv
index b3492ec..33fb4a7 100644
--- a/rtl/top/lzd_packer.sv
+++ b/rtl/top/lzd_packer.sv
@@ -72,12 +72,15 @@ module lzd_packer #(
 
   // Grant, round robin from the lane after last_grant. Whether a lane's next
   // row is closed is kept in a register of its own.
-  // last_grant steps by one lane every cycle, whichever lane is served. With
-  // all four lanes at full rate each lane then owns one cycle in four and
-  // their rows close in distinct cycles. Stepping to the lane served lets
-  // rows of two lanes keep closing in the same cycle, and one of them loses a
-  // cycle each time. The register keeps its released name, so that the
-  // routed top takes this as a change of its increment alone.
+  // last_grant steps by one lane in every cycle in which a row may leave (the
+  // skid register empty), whichever lane is served. With all four lanes at
+  // full rate each lane then owns one cycle in four and their rows close in
+  // distinct cycles, where stepping to the lane served lets rows of two lanes
+  // keep closing in the same cycle, and one of them loses a cycle each time.
+  // The start holds while the skid register is full, because a start that
+  // also stepped in those cycles would meet the same lane first whenever
+  // out_ready frees the skid register at a fixed period. A lane with a row
+  // waiting is then first within four rows that leave.
   logic [3:0] head_ready;
   logic [1:0] last_grant;
   logic [3:0] grant;
@@ -300,7 +303,9 @@ module lzd_packer #(
       end else if (pop) begin
         skid_valid <= 1'b1;
       end
-      last_grant <= last_grant + 2'd1;
+      if (!skid_valid) begin
+        last_grant <= last_grant + 2'd1;
+      end
     end
   end
 

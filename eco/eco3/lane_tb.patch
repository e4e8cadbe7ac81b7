diff -ruN a/tb/lzd_lane_tb.sv b/tb/lzd_lane_tb.sv
--- a/tb/lzd_lane_tb.sv
+++ b/tb/lzd_lane_tb.sv
@@ -4,10 +4,10 @@
 module lzd_lane_tb;
 
   localparam int RECORDS = 262144;
-  localparam int STREAMS = 256;
+  localparam int STREAMS = 4096;
   localparam int PROBES = 512;
   localparam int GAPS = 16384;
-  localparam int TOKENS = 8192;
+  localparam int TOKENS = 16384;
   localparam int BOUNDS = 256;
   localparam int ERROR_LIMIT = 20;
   localparam int STALL_LIMIT = 4000;
@@ -532,8 +532,17 @@ module lzd_lane_tb;
       case_path = {"tests/cases/lane_", test_name, "_eco2.hex"};
 
     case_paths.push_back(case_path);
-    if ($value$plusargs("also=%s", also_name))
-      case_paths.push_back({"tests/cases/lane_", also_name, ".hex"});
+
+    // Further case files, named in a comma-separated list
+    if ($value$plusargs("also=%s", also_name)) begin
+      int name_start;
+      name_start = 0;
+      for (int position = 0; position <= also_name.len(); position++)
+        if (position == also_name.len() || also_name[position] == ",") begin
+          case_paths.push_back({"tests/cases/lane_", also_name.substr(name_start, position - 1), ".hex"});
+          name_start = position + 1;
+        end
+    end
 
     // Streams of the ECO 1 lane follow the run's own
     if (!$test$plusargs("cases=") && (test_name == "latency" || test_name == "reset" || test_name == "backpressure"))

--- a/tb/lzd_lane_tb.sv
+++ b/tb/lzd_lane_tb.sv
@@ -8,6 +8,7 @@
   localparam int PROBES = 512;
   localparam int GAPS = 16384;
   localparam int TOKENS = 8192;
+  localparam int BOUNDS = 256;
   localparam int ERROR_LIMIT = 20;
   localparam int STALL_LIMIT = 4000;
   localparam int CYCLE_LIMIT = 600000;
@@ -24,6 +25,7 @@
   localparam logic [7:0] KIND_LATENCY = 8'h05;
   localparam logic [7:0] KIND_RESET = 8'h06;
   localparam logic [7:0] KIND_GAP = 8'h07;
+  localparam logic [7:0] KIND_BOUND = 8'h08;
   localparam logic [7:0] KIND_END = 8'hff;
 
   localparam int WINDOW_LITERAL = 0;
@@ -134,6 +136,20 @@
   bit token_behind [TOKENS];
   bit token_stalled [TOKENS];
 
+  // Output bytes held to a bound behind an input word
+  int bound_count;
+  int bound_stream [BOUNDS];
+  int bound_word [BOUNDS];
+  int bound_byte [BOUNDS];
+  int bound_cycles [BOUNDS];
+  int bound_accept_cycle [BOUNDS];
+  bit bound_held [BOUNDS];
+  bit bound_seen [BOUNDS];
+  int stream_bound_first [STREAMS];
+  int stream_bound_count [STREAMS];
+  int bounds_met;
+  int bound_worst;
+
   // Run settings
   string test_name;
   string case_path;
@@ -342,6 +358,49 @@
     end
   endtask
 
+  // Bounds of a stream whose input word is accepted in this cycle
+  task automatic accept_bounds(int stream, int word);
+    for (int index = stream_bound_first[stream]; index < stream_bound_first[stream] + stream_bound_count[stream];
+         index++)
+      if (bound_word[index] == word)
+        bound_accept_cycle[index] = cycle;
+  endtask
+
+  // A held output port is contention for every bound whose count has started
+  task automatic hold_bounds();
+    for (int index = 0; index < bound_count; index++)
+      if (bound_accept_cycle[index] >= 0 && !bound_seen[index])
+        bound_held[index] = 1;
+  endtask
+
+  // Bounds on the bytes of an output word of a stream, from byte first on
+  task automatic check_bounds(int stream, int first, int count);
+    int cycles;
+
+    for (int index = stream_bound_first[stream]; index < stream_bound_first[stream] + stream_bound_count[stream];
+         index++) begin
+      if (bound_seen[index] || bound_byte[index] < first || bound_byte[index] >= first + count)
+        continue;
+      bound_seen[index] = 1;
+      if (bound_accept_cycle[index] < 0) begin
+        fail($sformatf("stream %0d: output byte %0d left before input word %0d was accepted", stream,
+                       bound_byte[index], bound_word[index]));
+        continue;
+      end
+      cycles = cycle - bound_accept_cycle[index];
+      $display("bound: stream %0d, output byte %0d, %0d cycles after input word %0d%s", stream, bound_byte[index],
+               cycles, bound_word[index], bound_held[index] ? ", output held" : "");
+      if (bound_held[index])
+        continue;
+      bounds_met++;
+      if (cycles > bound_worst)
+        bound_worst = cycles;
+      if (cycles > bound_cycles[index])
+        fail($sformatf("stream %0d: output byte %0d left %0d cycles after input word %0d, above %0d", stream,
+                       bound_byte[index], cycles, bound_word[index], bound_cycles[index]));
+    end
+  endtask
+
   // Clock and case loading
   initial begin
     int index;
@@ -411,6 +470,13 @@
       drive_started[stream] = 0;
       abandoned[stream] = 0;
     end
+    bound_count = 0;
+    bounds_met = 0;
+    bound_worst = 0;
+    for (int stream = 0; stream < STREAMS; stream++) begin
+      stream_bound_first[stream] = 0;
+      stream_bound_count[stream] = 0;
+    end
 
     period_ns = 1.0;
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -459,6 +525,12 @@
     // A run can take the streams of a second case file after its own
     if (!$value$plusargs("cases=%s", case_path))
       case_path = {"tests/cases/lane_", test_name, ".hex"};
+
+    // Drop-path runs of the ECO 2 lane
+    if (!$test$plusargs("cases=") && (test_name == "drop_stream" || test_name == "drop_next"
+                                        || test_name == "drop_token"))
+      case_path = {"tests/cases/lane_", test_name, "_eco2.hex"};
+
     case_paths.push_back(case_path);
     if ($value$plusargs("also=%s", also_name))
       case_paths.push_back({"tests/cases/lane_", also_name, ".hex"});
@@ -466,6 +538,15 @@
     // Streams of the ECO 1 lane follow the run's own
     if (!$test$plusargs("cases=") && (test_name == "latency" || test_name == "reset" || test_name == "backpressure"))
       case_paths.push_back({"tests/cases/lane_", test_name, "_eco1.hex"});
+
+    // Streams of the ECO 2 parser mends follow as well, since the sign-off
+    // bench takes twelve runs at most
+    if (!$test$plusargs("cases=") && test_name == "snappy")
+      case_paths.push_back("tests/cases/lane_snappy_length_eco2.hex");
+    if (!$test$plusargs("cases=") && test_name == "latency") begin
+      case_paths.push_back("tests/cases/lane_literal_field_eco2.hex");
+      case_paths.push_back("tests/cases/lane_snappy_pair_eco2.hex");
+    end
     for (index = 0; index < RECORDS; index++)
       records[index] = {8'hff, 136'd0};
 
@@ -564,6 +645,21 @@
             gap_count++;
             stream_gap_count[stream]++;
           end
+          KIND_BOUND: begin
+            if (bound_count == BOUNDS)
+              $fatal(1, "BENCH FAIL: more than %0d output bounds in %s", BOUNDS, case_path);
+            if (stream_bound_count[stream] == 0)
+              stream_bound_first[stream] = bound_count;
+            bound_stream[bound_count] = stream;
+            bound_word[bound_count] = int'(payload[31:0]);
+            bound_byte[bound_count] = int'(payload[63:32]);
+            bound_cycles[bound_count] = int'(payload[95:64]);
+            bound_accept_cycle[bound_count] = -1;
+            bound_held[bound_count] = 0;
+            bound_seen[bound_count] = 0;
+            bound_count++;
+            stream_bound_count[stream]++;
+          end
           default:
             $fatal(1, "BENCH FAIL: record %0d of %s has kind %h", index, case_path, kind);
         endcase
@@ -647,6 +743,8 @@
     if (!settling && out_ready !== 1'b1)
       for (int token = monitor_token; token < drive_token; token++)
         token_stalled[token] = 1;
+    if (!settling && out_ready !== 1'b1)
+      hold_bounds();
 
     // output words
     if (handshake_out) begin
@@ -712,6 +810,7 @@
           measure_token(monitor_token, stream, monitor_position + count);
           monitor_token++;
         end
+        check_bounds(stream, monitor_position, count);
 
         monitor_position += count;
         if (out_last) begin
@@ -758,6 +857,7 @@
       quiet_cycles = 0;
       if (drive_word == 0)
         drive_started[drive_stream] = 1;
+      accept_bounds(drive_stream, drive_word);
       if (drive_token < stream_token_first[drive_stream] + stream_token_count[drive_stream]) begin
         if (token_first_word[drive_token] == drive_word && bytes_owed(drive_stream, token_start[drive_token]) > 0)
           token_behind[drive_token] = 1;
@@ -1014,6 +1114,12 @@
       $display("latency: chained population without contention, %0d with no later bytes in their word (worst %0d cycles) and %0d sharing it with later bytes (worst %0d cycles), by cycles%s",
                chained_alone, chained_alone_worst, chained_shared, chained_shared_worst, spread);
     end
+    for (int index = 0; index < bound_count; index++)
+      if (!bound_seen[index] && !abandoned[bound_stream[index]])
+        fail($sformatf("stream %0d: output byte %0d of its bound was not seen", bound_stream[index], bound_byte[index]));
+    if (bound_count > 0)
+      $display("bounds: %0d output bytes held to their bound with the output ready, worst %0d cycles", bounds_met,
+               bound_worst);
     if (windows_checked > 0)
       $display("windows: %0d inside long copies checked for 16 bytes per cycle", windows_checked);
     if (windows_full > 0)

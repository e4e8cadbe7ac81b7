--- a/tb/lzd_top_tb.sv
+++ b/tb/lzd_top_tb.sv
@@ -2135,6 +2135,60 @@
     check_registers("configuration written during a core reset");
   endtask
 
+  // One stream of short tokens in each lane, side by side. The engine rate and the mean fill of the
+  // write-back beats are taken over the window in which all four are inside their runs, since a lane word
+  // sent short closes its beat.
+  task automatic short_token_round(int first, string what, string figure);
+    real rate;
+    int open_cycle;
+    int close_cycle;
+    int beats;
+    int partial;
+    longint bytes;
+    bit [LANES-1:0] used;
+    release_range(first, first + LANES - 1);
+    wait_done(20000, what);
+    engine_window(first, first + LANES - 1, rate, open_cycle, close_cycle);
+    if (close_cycle - open_cycle < 200)
+      fail($sformatf("%s: window of %0d cycles is too short to measure", what, close_cycle - open_cycle));
+
+    beats = 0;
+    partial = 0;
+    bytes = 0;
+    foreach (beat_cycle[index])
+      if (beat_cycle[index] > open_cycle && beat_cycle[index] <= close_cycle) begin
+        beats++;
+        bytes += longint'(beat_bytes[index]);
+        if (beat_bytes[index] < 64)
+          partial++;
+      end
+    $display("%s: %0d out beats in %0d cycles, %0d of them under 64 bytes", what, beats, close_cycle - open_cycle,
+             partial);
+    $display("FIGURE %s_engine_bytes_per_cycle %0.2f", figure, rate);
+    $display("FIGURE %s_bytes_per_beat %0.2f", figure, beats > 0 ? real'(bytes) / real'(beats) : 0.0);
+
+    used = '0;
+    for (int s = first; s < first + LANES; s++) begin
+      $display("%s: stream %0d (ID %0d) on lane %0d", what, s, st_id[s], st_lane[s]);
+      if (st_lane[s] != NONE)
+        used[st_lane[s]] = 1'b1;
+    end
+    if (used != '1)
+      fail($sformatf("%s: the %0d streams used lanes %b", what, LANES, used));
+    wait_lanes_free(what);
+  endtask
+
+  // The second round's fetch unit idles in 70% of cycles, below the four lanes' input rate, so that each
+  // lane's command stage runs dry between beats and its first copy after an idle cycle meets no later command.
+  task automatic test_short_tokens();
+    load_case("short_tokens");
+    short_token_round(0, "short tokens", "short");
+    fetch_idle_percent = 70;
+    short_token_round(LANES, "short tokens, fetch paced", "short_paced");
+    fetch_idle_percent = 0;
+    check_registers("short tokens");
+  endtask
+
   // Watchdog
   initial begin
     #(100_000.0);
@@ -2160,6 +2214,7 @@
       "format_bind":       test_format_bind();
       "status_latency":    test_status_latency();
       "core_reset_config": test_core_reset_config();
+      "short_tokens":      test_short_tokens();
       default:             fail($sformatf("unknown test %s", name));
     endcase
     wait_cycles(100);

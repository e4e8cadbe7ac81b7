--- a/tb/lzd_top_tb.sv
+++ b/tb/lzd_top_tb.sv
@@ -5,7 +5,7 @@
 
   localparam int LANES = 4;
   localparam int MAX_STREAMS = 96;
-  localparam int IMAGE_LINES = 8192;
+  localparam int IMAGE_LINES = 65536;
   localparam int NONE = -1;
   localparam int CASE_MAGIC = 32'h4C5A_4454;
   localparam real RING_PERIOD_NS = 10.0;
@@ -18,6 +18,7 @@
   localparam int WINDOW_EDGE_BYTES = 1024;
   localparam int READY_AFTER_RESET_RING_CYCLES = 16;
   localparam int BIND_SHOWN_CYCLES = 2;
+  localparam int FREE_SHOWN_CYCLES = 5;
   localparam int WINDOW_RESET = 65536;
 
   // Bench settings
@@ -185,6 +186,8 @@
   int st_gap_line    [MAX_STREAMS];
   int st_gap_total   [MAX_STREAMS];
   int st_flags       [MAX_STREAMS];
+  int st_lead        [MAX_STREAMS];
+  int st_spacing     [MAX_STREAMS];
   int st_beats       [MAX_STREAMS];
 
   // Stream state
@@ -243,6 +246,37 @@
     return st_in_bytes[s];
   endfunction
 
+  // Stream state back to not yet sent
+  function automatic void clear_stream(int s);
+    st_released[s]      = 1'b0;
+    st_seq[s]           = 0;
+    st_next_beat[s]     = 0;
+    st_first_cycle[s]   = NONE;
+    st_present_cycle[s] = NONE;
+    st_last_cycle[s]    = NONE;
+    st_lane[s]          = NONE;
+    st_bound_seen[s]    = 1'b0;
+    st_excluded[s]      = '0;
+    st_received[s]      = 0;
+    st_done[s]          = 1'b0;
+    st_done_cycle[s]    = NONE;
+    st_aborting[s]      = 1'b0;
+    st_aborted[s]       = 1'b0;
+    st_gap_next[s]      = 0;
+    st_hold_until[s]    = 0;
+    st_gap_check[s]     = NONE;
+    st_gap_due[s]       = 0;
+    st_chain[s]         = NONE;
+    st_chain_first[s]   = 1'b0;
+    st_paused[s]        = 1'b0;
+    st_open_cycle[s]    = NONE;
+    st_close_cycle[s]   = NONE;
+    st_first_out[s]     = NONE;
+    st_free_seen[s]     = '1;
+    st_last_clear[s]    = 1'b0;
+    st_bind_cycle[s]    = NONE;
+  endfunction
+
   task automatic load_case(string name);
     string path;
     path = {"tests/cases/top_", name, ".hex"};
@@ -272,34 +306,10 @@
       st_gap_line[s]    = field(1 + s, 10);
       st_gap_total[s]   = field(1 + s, 11);
       st_flags[s]       = field(1 + s, 12);
+      st_lead[s]        = field(1 + s, 13);
+      st_spacing[s]     = field(1 + s, 14);
       st_beats[s]       = (st_in_bytes[s] + 63) / 64;
-      st_released[s]      = 1'b0;
-      st_seq[s]           = 0;
-      st_next_beat[s]     = 0;
-      st_first_cycle[s]   = NONE;
-      st_present_cycle[s] = NONE;
-      st_last_cycle[s]    = NONE;
-      st_lane[s]          = NONE;
-      st_bound_seen[s]    = 1'b0;
-      st_excluded[s]      = '0;
-      st_received[s]      = 0;
-      st_done[s]          = 1'b0;
-      st_done_cycle[s]    = NONE;
-      st_aborting[s]      = 1'b0;
-      st_aborted[s]       = 1'b0;
-      st_gap_next[s]      = 0;
-      st_hold_until[s]    = 0;
-      st_gap_check[s]     = NONE;
-      st_gap_due[s]       = 0;
-      st_chain[s]         = NONE;
-      st_chain_first[s]   = 1'b0;
-      st_paused[s]        = 1'b0;
-      st_open_cycle[s]    = NONE;
-      st_close_cycle[s]   = NONE;
-      st_first_out[s]     = NONE;
-      st_free_seen[s]     = '1;
-      st_last_clear[s]    = 1'b0;
-      st_bind_cycle[s]    = NONE;
+      clear_stream(s);
     end
     $display("case %s: %0d streams", path, stream_total);
   endtask
@@ -523,8 +533,8 @@
   endtask
 
   // Binding seen at the lane-state outputs. An earlier stream with the same ID is gone from the lane state
-  // two cycles after its in_last beat (the lag the interface gives), unless that beat may have waited behind
-  // others in the input register; no lag is given after its last out beat.
+  // five cycles after its in_last beat at the latest (the lag the interface gives), unless that beat may have
+  // waited behind others in the input register; no lag is given after its last out beat.
   function automatic int predecessors_gone(int s);
     int latest = 0;
     for (int other = 0; other < stream_total; other++)
@@ -534,8 +544,8 @@
           return NONE;
         if (st_done_cycle[other] + OUT_RELEASE_GRACE > latest)
           latest = st_done_cycle[other] + OUT_RELEASE_GRACE;
-        if (st_last_cycle[other] + (st_last_clear[other] ? 2 : OUT_RELEASE_GRACE) > latest)
-          latest = st_last_cycle[other] + (st_last_clear[other] ? 2 : OUT_RELEASE_GRACE);
+        if (st_last_cycle[other] + (st_last_clear[other] ? FREE_SHOWN_CYCLES - 1 : OUT_RELEASE_GRACE) > latest)
+          latest = st_last_cycle[other] + (st_last_clear[other] ? FREE_SHOWN_CYCLES - 1 : OUT_RELEASE_GRACE);
       end
     return latest;
   endfunction
@@ -674,7 +684,7 @@
     st_received[s] += count;
     beat_cycle.push_back(core_cycle);
     beat_bytes.push_back(count);
-    if (st_open_cycle[s] == NONE && st_received[s] >= WINDOW_EDGE_BYTES) begin
+    if (st_open_cycle[s] == NONE && st_received[s] >= st_lead[s] + WINDOW_EDGE_BYTES) begin
       st_open_cycle[s] = core_cycle;
       st_open_time[s] = $realtime;
     end
@@ -2189,6 +2199,166 @@
     check_registers("short tokens");
   endtask
 
+  // Lane 1 is freed by a failed stream whose in_last beat may still be in its beat buffer. W holds lane 0
+  // open, and A fails at a zero offset in its first beat on lane 1, so its last out beat leaves long before
+  // its in_last beat of 1 to 64 bytes. B, C and D are released in the cycle in which lane 1 first shows free
+  // after that beat, and E behind them. The rule sends B, C and D to lanes 1 to 3 in consecutive cycles and
+  // holds E until a lane frees, so no beat may wait and each binding must show two cycles after its beat.
+  task automatic test_late_free();
+    int a;
+    int freed;
+    int expected;
+    int mistimed;
+    load_case("late_free_eco2");
+    mistimed = 0;
+    for (int size = 1; size <= 64; size++) begin
+      a = 4 + size;
+      for (int s = 0; s <= 4; s++)
+        clear_stream(s);
+      round_robin = 0;
+      st_paused[0] = 1'b1;
+      release_on_lane(0, 0);
+      while (!st_bound_seen[0])
+        wait_cycles(1);
+      release_on_lane(a, 1);
+      while (st_last_cycle[a] == NONE)
+        wait_cycles(1);
+      if (!st_done[a])
+        fail($sformatf("late free, in_last beat of %0d bytes: bench: A's last out beat had not left when its in_last beat went in",
+                       size));
+
+      // Released in the cycle that first shows lane 1 free, ahead of the fetch unit's drive at the falling edge
+      do begin
+        @(posedge core_clk);
+        #(core_period_ns * 0.2);
+      end while (in_lane_busy[1] !== 1'b0);
+      freed = core_cycle + 1;
+      expected = st_last_cycle[a] + FREE_SHOWN_CYCLES;
+      if (freed != expected) begin
+        if (mistimed == 0)
+          fail($sformatf("late free, in_last beat of %0d bytes: in_last in cycle %0d, lane 1 first shown free in %0d, expected %0d",
+                         size, st_last_cycle[a], freed, expected));
+        mistimed++;
+      end
+      round_robin = 0;
+      release_range(1, 4);
+      while (st_first_cycle[3] == NONE)
+        wait_cycles(1);
+      st_paused[0] = 1'b0;
+      wait_done(4000, $sformatf("late free, in_last beat of %0d bytes", size));
+      for (int s = 1; s <= 3; s++)
+        expect_lane(s, s, $sformatf("late free, in_last beat of %0d bytes", size));
+      $display("late free, in_last beat of %0d bytes: in_last in cycle %0d, lane 1 free from %0d; first beats of B, C, D, E in %0d, %0d, %0d, %0d, bound in %0d, %0d, %0d, %0d",
+               size, st_last_cycle[a], freed, st_first_cycle[1], st_first_cycle[2], st_first_cycle[3],
+               st_first_cycle[4], st_bind_cycle[1], st_bind_cycle[2], st_bind_cycle[3], st_bind_cycle[4]);
+      wait_lanes_free($sformatf("late free, in_last beat of %0d bytes", size));
+    end
+    if (mistimed > 0)
+      fail($sformatf("late free: lane 1 first shown free in another cycle than expected for %0d of 64 in_last beat sizes",
+                     mistimed));
+    check_registers("late free");
+  endtask
+
+  // Four literal runs side by side at the alignments that the prefixes give, with the fetch unit presenting a
+  // beat in every cycle in which a lane shows space. A stream's spacing is the number of cycles from its first
+  // beat to that of the next stream of its set, which is released in time for it, or 0 to release both at once.
+  // The spacings set the cycles in which the four lanes are bound.
+  task automatic test_literal_rate();
+    real rate;
+    real lowest;
+    int open_cycle;
+    int close_cycle;
+    string what;
+    load_case("literal_rate_eco2");
+    lowest = 64.0;
+    for (int first = 0; first < stream_total; first += LANES) begin
+      what = $sformatf("literal runs %0d to %0d", first, first + LANES - 1);
+      round_robin = 0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        release_on_lane(first + lane, lane);
+        // A stream released on its spacing is presented ahead of the later beats of the others
+        if (lane > 0 && st_spacing[first + lane - 1] > 0)
+          round_robin = active.size() - 1;
+        if (st_spacing[first + lane] > 0) begin
+          while (st_first_cycle[first + lane] == NONE)
+            wait_cycles(1);
+          wait_cycles(st_spacing[first + lane] - 1);
+        end
+      end
+      wait_done(20000, what);
+      for (int s = first; s < first + LANES - 1; s++)
+        if (st_spacing[s] > 0 && st_first_cycle[s + 1] - st_first_cycle[s] != st_spacing[s])
+          fail($sformatf("%s: bench: first beats of streams %0d and %0d in cycles %0d and %0d, not %0d apart",
+                         what, s, s + 1, st_first_cycle[s], st_first_cycle[s + 1], st_spacing[s]));
+      engine_window(first, first + LANES - 1, rate, open_cycle, close_cycle);
+      if (close_cycle - open_cycle < 200)
+        fail($sformatf("%s: window of %0d cycles is too short to measure", what, close_cycle - open_cycle));
+      if (rate < 64.0)
+        fail($sformatf("%s: engine gave %0.2f bytes a cycle with four literal runs, below 64", what, rate));
+      if (rate < lowest)
+        lowest = rate;
+      wait_lanes_free(what);
+    end
+    $display("literal runs: lowest engine rate %0.2f bytes a cycle over %0d sets", lowest, stream_total / LANES);
+    check_registers("literal runs");
+  endtask
+
+  // A stream on lane 0 fails at a zero offset in its first beat and then sends a short beat with in_last
+  // low, so the lane's own error end and the dispatcher's short-beat flag reach the packer close together.
+  // STATUS may hold either cause, by timing.
+  task automatic test_relay_error();
+    logic [31:0] value;
+    load_case("relay_error_eco2");
+    for (int s = 0; s < stream_total; s++) begin
+      release_on_lane(s, 0);
+      wait_done(4000, "stream error relayed");
+      $display("stream error relayed: stream %0d, short beat %0d of %0d bytes, first beat in cycle %0d, last out beat in %0d",
+               s, st_short_beat[s], st_short_count[s], st_first_cycle[s], st_done_cycle[s]);
+      repeat (CDC_RING_CYCLES + 2) @(posedge ring_clk);
+      ring_read(0, REG_STATUS, value);
+      if (value !== 32'h1 && value !== 32'h7)
+        fail($sformatf("stream %0d: STATUS reads %h, expected an error with cause 0 or 3", s, value));
+      ring_write(0, REG_STATUS, 32'h0000_0001);
+      expect_error[0] = 1'b0;
+      expect_cause[0] = int'(value[2:1]);
+      wait_lanes_free("stream error relayed");
+    end
+    check_registers("stream error relayed");
+  endtask
+
+  // One stream at a time, so each goes to lane 0 and the clean stream behind a failing one runs on the lane
+  // it left. The LZ4 streams cut a literal run after a long literal-length field, and their gap after the
+  // beat that closes the field holds the literals of that beat to the flush bound. The Snappy streams cut a
+  // literal of length 2^32.
+  task automatic test_lane_cases();
+    string what;
+    load_case("lane_cases_eco2");
+    for (int s = 0; s < stream_total; s++) begin
+      what = $sformatf("lane cases, stream %0d", s);
+      if (s == 0 || st_format[s] != st_format[s - 1]) begin
+        configure(st_format[s], st_window[s]);
+        settle_config();
+      end
+      release_stream(s);
+      wait_done(4000, what);
+      expect_lane(s, 0, what);
+      $display("%s (ID %0d, format %0d): first beat in cycle %0d, in_last in %0d, first out in %0d, done in %0d, %0d bytes",
+               what, st_id[s], st_format[s], st_first_cycle[s], st_last_cycle[s], st_first_out[s], st_done_cycle[s],
+               st_received[s]);
+      if (st_gap_total[s] > 0)
+        $display("%s: first out beat %0d cycles after the beat before the input gap", what,
+                 st_first_out[s] - (st_hold_until[s] - GAP_HOLD_CYCLES));
+      wait_lanes_free(what);
+      if (st_cause[s] != NONE) begin
+        repeat (CDC_RING_CYCLES + 2) @(posedge ring_clk);
+        ring_check(0, REG_STATUS, {29'b0, 2'(st_cause[s]), 1'b1}, what);
+        ring_write(0, REG_STATUS, 32'h0000_0001);
+        expect_error[0] = 1'b0;
+      end
+    end
+    check_registers("lane cases");
+  endtask
+
   // Watchdog
   initial begin
     #(100_000.0);
@@ -2215,6 +2385,10 @@
       "status_latency":    test_status_latency();
       "core_reset_config": test_core_reset_config();
       "short_tokens":      test_short_tokens();
+      "late_free":         test_late_free();
+      "literal_rate":      test_literal_rate();
+      "relay_error":       test_relay_error();
+      "lane_cases":        test_lane_cases();
       default:             fail($sformatf("unknown test %s", name));
     endcase
     wait_cycles(100);

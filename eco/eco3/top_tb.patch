diff --git a/tb/lzd_top_tb.sv b/tb/lzd_top_tb.sv
index c37a3ee..47061e9 100644
--- a/tb/lzd_top_tb.sv
+++ b/tb/lzd_top_tb.sv
@@ -4,8 +4,8 @@
 module lzd_top_tb;
 
   localparam int LANES = 4;
-  localparam int MAX_STREAMS = 96;
-  localparam int IMAGE_LINES = 65536;
+  localparam int MAX_STREAMS = 512;
+  localparam int IMAGE_LINES = 131072;
   localparam int NONE = -1;
   localparam int CASE_MAGIC = 32'h4C5A_4454;
   localparam real RING_PERIOD_NS = 10.0;
@@ -27,6 +27,7 @@ module lzd_top_tb;
   localparam int SETTLE_RING_CYCLES = 20;
   localparam int MAX_REPORTED = 40;
   localparam int FREED_TAIL_CYCLES = 64;
+  localparam int ORDER_SETTLE_BEATS = 8;
 
   localparam int REG_FORMAT = 0;
   localparam int REG_WINDOW = 1;
@@ -39,9 +40,11 @@ module lzd_top_tb;
   localparam int OUT_LOW = 1;
   localparam int OUT_RANDOM = 2;
   localparam int OUT_ALTERNATE = 3;
+  localparam int OUT_PERIODIC = 4;
 
   localparam int FLAG_ANY_WINDOW = 1;
   localparam int FLAG_EMPTY_END = 2;
+  localparam int FLAG_CHAINED = 4;
 
   // Clocks and resets
   logic core_clk = 1'b0;
@@ -188,6 +191,7 @@ module lzd_top_tb;
   int st_flags       [MAX_STREAMS];
   int st_lead        [MAX_STREAMS];
   int st_spacing     [MAX_STREAMS];
+  int st_reference   [MAX_STREAMS];
   int st_beats       [MAX_STREAMS];
 
   // Stream state
@@ -215,6 +219,7 @@ module lzd_top_tb;
   int st_open_cycle   [MAX_STREAMS];
   int st_close_cycle  [MAX_STREAMS];
   int st_first_out    [MAX_STREAMS];
+  int st_match_out    [MAX_STREAMS];
   bit [3:0] st_free_seen [MAX_STREAMS];
   int st_bind_cycle   [MAX_STREAMS];
   bit st_last_clear [MAX_STREAMS];
@@ -272,6 +277,7 @@ module lzd_top_tb;
     st_open_cycle[s]    = NONE;
     st_close_cycle[s]   = NONE;
     st_first_out[s]     = NONE;
+    st_match_out[s]     = NONE;
     st_free_seen[s]     = '1;
     st_last_clear[s]    = 1'b0;
     st_bind_cycle[s]    = NONE;
@@ -308,6 +314,7 @@ module lzd_top_tb;
       st_flags[s]       = field(1 + s, 12);
       st_lead[s]        = field(1 + s, 13);
       st_spacing[s]     = field(1 + s, 14);
+      st_reference[s]   = field(1 + s, 15) - 1;
       st_beats[s]       = (st_in_bytes[s] + 63) / 64;
       clear_stream(s);
     end
@@ -347,11 +354,17 @@ module lzd_top_tb;
   // Write-back model
   int out_mode = OUT_HIGH;
   int out_ready_percent = 100;
+  int out_period = 4;
 
   // Beat log for throughput windows
   int beat_cycle [$];
   int beat_bytes [$];
 
+  // Beat log for the packer's order, by stream
+  bit order_logged = 1'b0;
+  int order_stream [$];
+  int order_cycle [$];
+
   // Expected register contents per lane
   longint expect_in_bytes [LANES];
   longint expect_out_bytes [LANES];
@@ -478,6 +491,7 @@ module lzd_top_tb;
       OUT_LOW:       out_ready = 1'b0;
       OUT_RANDOM:    out_ready = random_below(100) < out_ready_percent;
       OUT_ALTERNATE: out_ready = ~out_ready;
+      OUT_PERIODIC:  out_ready = (core_cycle + 1) % out_period == 0;
       default:       out_ready = 1'b1;
     endcase
   endtask
@@ -662,6 +676,12 @@ module lzd_top_tb;
       fail($sformatf("stream %0d (ID %0d): out_error on a beat that is not last", s, id));
     if (st_first_out[s] == NONE)
       st_first_out[s] = core_cycle;
+    if (st_match_out[s] == NONE && st_received[s] + count > st_lead[s])
+      st_match_out[s] = core_cycle;
+    if (order_logged) begin
+      order_stream.push_back(s);
+      order_cycle.push_back(core_cycle);
+    end
     mismatches = 0;
     for (int k = 0; k < count && k < 64; k++) begin
       if (st_received[s] + k >= st_out_bytes[s]) begin
@@ -1974,7 +1994,7 @@ module lzd_top_tb;
   endtask
 
   task automatic test_freed_lane();
-    load_case("freed_lane");
+    load_case("freed_lane_eco3");
     freed_lane_round(0, "failed stream queued whole");
     freed_lane_round(5, "failed stream longer than the input FIFO");
   endtask
@@ -2259,20 +2279,27 @@ module lzd_top_tb;
     check_registers("late free");
   endtask
 
+  // Both sets of alignments
+  task automatic test_literal_rate();
+    literal_rate_case("literal_rate_eco2");
+    literal_rate_case("literal_rate_eco3");
+    check_registers("literal runs");
+  endtask
+
   // Four literal runs side by side at the alignments that the prefixes give, with the fetch unit presenting a
   // beat in every cycle in which a lane shows space. A stream's spacing is the number of cycles from its first
   // beat to that of the next stream of its set, which is released in time for it, or 0 to release both at once.
   // The spacings set the cycles in which the four lanes are bound.
-  task automatic test_literal_rate();
+  task automatic literal_rate_case(string name);
     real rate;
     real lowest;
     int open_cycle;
     int close_cycle;
     string what;
-    load_case("literal_rate_eco2");
+    load_case(name);
     lowest = 64.0;
     for (int first = 0; first < stream_total; first += LANES) begin
-      what = $sformatf("literal runs %0d to %0d", first, first + LANES - 1);
+      what = $sformatf("%s, literal runs %0d to %0d", name, first, first + LANES - 1);
       round_robin = 0;
       for (int lane = 0; lane < LANES; lane++) begin
         release_on_lane(first + lane, lane);
@@ -2299,8 +2326,7 @@ module lzd_top_tb;
         lowest = rate;
       wait_lanes_free(what);
     end
-    $display("literal runs: lowest engine rate %0.2f bytes a cycle over %0d sets", lowest, stream_total / LANES);
-    check_registers("literal runs");
+    $display("%s: lowest engine rate %0.2f bytes a cycle over %0d sets", name, lowest, stream_total / LANES);
   endtask
 
   // A stream on lane 0 fails at a zero offset in its first beat and then sends a short beat with in_last
@@ -2356,9 +2382,214 @@ module lzd_top_tb;
         expect_error[0] = 1'b0;
       end
     end
+    lane_chains();
     check_registers("lane cases");
   endtask
 
+  // Chains of streams on lane 0, each presented right behind the in_last beat of the one before, so that it
+  // waits in the dispatcher until the lane is freed. The other lanes take the other format. The clean stream
+  // at the end of a chain must give its first match byte as few cycles after its binding shows as the same
+  // stream does alone on a drained lane.
+  task automatic lane_chains();
+    string what;
+    int first;
+    int last;
+    int latency;
+    int alone;
+    load_case("lane_cases_eco3");
+    first = 0;
+    while (first < stream_total) begin
+      last = first;
+      while (last + 1 < stream_total && (st_flags[last + 1] & FLAG_CHAINED) != 0)
+        last++;
+      what = $sformatf("lane chain, streams %0d to %0d", first, last);
+      if (shadow_format[0] != st_format[first]) begin
+        for (int lane = 0; lane < LANES; lane++)
+          ring_write(lane, REG_FORMAT, 32'(lane == 0 ? st_format[first] : 1 - st_format[first]));
+        settle_config();
+      end
+      release_on_lane(first, 0);
+      for (int s = first + 1; s <= last; s++)
+        release_chained(s, s - 1);
+      wait_done(4000, what);
+
+      for (int s = first; s <= last; s++) begin
+        expect_lane(s, 0, what);
+        $display("%s: stream %0d (ID %0d, format %0d, cause %0d): first beat in cycle %0d, bound in %0d, first out in %0d, done in %0d, %0d bytes",
+                 what, s, st_id[s], st_format[s], st_cause[s], st_first_cycle[s], st_bind_cycle[s], st_first_out[s],
+                 st_done_cycle[s], st_received[s]);
+      end
+      if (st_reference[last] != NONE) begin
+        latency = st_match_out[last] - st_bind_cycle[last];
+        alone = st_match_out[st_reference[last]] - st_bind_cycle[st_reference[last]];
+        $display("%s: first match byte %0d cycles after the binding shows, %0d alone on a drained lane", what, latency,
+                 alone);
+        if (st_match_out[last] == NONE || latency > alone)
+          fail($sformatf("%s: stream %0d gave its first match byte %0d cycles after its binding showed, %0d alone on a drained lane",
+                         what, last, latency, alone));
+      end
+      wait_lanes_free(what);
+      if (expect_error[0]) begin
+        repeat (CDC_RING_CYCLES + 2) @(posedge ring_clk);
+        ring_check(0, REG_STATUS, {29'b0, 2'(expect_cause[0]), 1'b1}, what);
+        ring_write(0, REG_STATUS, 32'h0000_0001);
+        expect_error[0] = 1'b0;
+      end
+      first = last + 1;
+    end
+  endtask
+
+  // Round-robin order at out_*, from the beat log. A stream counts as in flight from its eighth beat to its
+  // last, because its lane's rows fill over the credit loop before that and the lane may have no beat ready at
+  // its turn. Each round keeps the write-back unit slower than the lanes, so while all four lanes have a
+  // stream in flight each of them has a beat waiting, and a packer that sends them round robin lets at most
+  // three beats of other lanes leave between two beats of one stream. The longest wait is also printed over
+  // every stream from its first beat on.
+  task automatic check_order(string what);
+    int settled [MAX_STREAMS];
+    int last_index [MAX_STREAMS];
+    int previous [MAX_STREAMS];
+    int count [MAX_STREAMS];
+    bit seen [MAX_STREAMS];
+    int waited;
+    int flying;
+    int judged;
+    int longest;
+    int longest_stream;
+    int longest_from;
+    int worst;
+    int worst_stream;
+    int worst_from;
+    int worst_to;
+    int over;
+    int windows;
+    int missing;
+    for (int s = 0; s < stream_total; s++) begin
+      settled[s] = NONE;
+      last_index[s] = NONE;
+      count[s] = 0;
+    end
+    foreach (order_stream[k]) begin
+      int s;
+      s = order_stream[k];
+      count[s]++;
+      if (count[s] == ORDER_SETTLE_BEATS)
+        settled[s] = k;
+      last_index[s] = k;
+    end
+
+    // Waits between two beats of a stream
+    for (int s = 0; s < stream_total; s++)
+      previous[s] = NONE;
+    judged = 0;
+    longest = 0;
+    longest_stream = NONE;
+    longest_from = 0;
+    worst = 0;
+    worst_stream = NONE;
+    worst_from = 0;
+    worst_to = 0;
+    over = 0;
+    foreach (order_stream[k]) begin
+      int s;
+      s = order_stream[k];
+      if (previous[s] != NONE) begin
+        waited = k - previous[s] - 1;
+        if (waited > longest) begin
+          longest = waited;
+          longest_stream = s;
+          longest_from = previous[s];
+        end
+        flying = 0;
+        for (int other = 0; other < stream_total; other++)
+          if (settled[other] != NONE && settled[other] <= previous[s] && last_index[other] >= k)
+            flying++;
+        if (flying == LANES) begin
+          judged++;
+          if (waited > worst) begin
+            worst = waited;
+            worst_stream = s;
+            worst_from = previous[s];
+            worst_to = k;
+          end
+          if (waited > LANES - 1) begin
+            over++;
+            if (over <= 5)
+              $display("%s: stream %0d on lane %0d waited behind %0d beats of other lanes, cycles %0d to %0d",
+                       what, s, st_lane[s], waited, order_cycle[previous[s]], order_cycle[k]);
+          end
+        end
+      end
+      previous[s] = k;
+    end
+
+    // Runs of four beats while all four lanes have a stream in flight
+    windows = 0;
+    missing = 0;
+    for (int k = 0; k + LANES <= order_stream.size(); k++) begin
+      for (int s = 0; s < stream_total; s++)
+        seen[s] = 1'b0;
+      for (int j = k; j < k + LANES; j++)
+        seen[order_stream[j]] = 1'b1;
+      flying = 0;
+      waited = 0;
+      for (int s = 0; s < stream_total; s++)
+        if (settled[s] != NONE && settled[s] <= k && last_index[s] >= k + LANES - 1) begin
+          flying++;
+          waited += int'(!seen[s]);
+        end
+      if (flying == LANES) begin
+        windows++;
+        missing += int'(waited > 0);
+      end
+    end
+
+    $display("%s: %0d beats; longest wait of a stream from its first beat on, %0d beats of other lanes (stream %0d, cycles %0d to %0d)",
+             what, order_stream.size(), longest, longest_stream, longest_stream == NONE ? 0 : order_cycle[longest_from],
+             longest_stream == NONE ? 0 : order_cycle[longest_from + longest + 1]);
+    $display("%s: with four streams in flight, longest wait %0d beats of other lanes over %0d waits, %0d over %0d; %0d of %0d runs of four beats miss one of the four",
+             what, worst, judged, LANES - 1, over, missing, windows);
+    if (windows < 100)
+      fail($sformatf("%s: only %0d runs of four beats with four streams in flight, too few to judge (a stream waited behind %0d beats of other lanes)",
+                     what, windows, longest));
+    if (over > 0)
+      fail($sformatf("%s: stream %0d on lane %0d waited behind %0d beats of other lanes (cycles %0d to %0d), over %0d, and %0d other waits over",
+                     what, worst_stream, st_lane[worst_stream], worst, order_cycle[worst_from], order_cycle[worst_to],
+                     LANES - 1, over - 1));
+    if (missing > 0)
+      fail($sformatf("%s: %0d of %0d runs of four beats with four streams in flight miss one of them", what, missing, windows));
+  endtask
+
+  task automatic order_round(string what, int mode, int period, int percent);
+    for (int s = 0; s < stream_total; s++)
+      clear_stream(s);
+    round_robin = 0;
+    out_mode = mode;
+    out_period = period;
+    out_ready_percent = percent;
+    order_stream.delete();
+    order_cycle.delete();
+    order_logged = 1'b1;
+    release_range(0, stream_total - 1);
+    wait_done(20000, what);
+    order_logged = 1'b0;
+    out_mode = OUT_HIGH;
+    check_order(what);
+    wait_lanes_free(what);
+  endtask
+
+  // Fourteen literal runs on the four LZ4 lanes, each stream started as soon as the rule lets it, while the
+  // write-back unit takes beats in one cycle of four, in every second cycle, or in random cycles
+  task automatic test_round_robin();
+    load_case("round_robin_eco3");
+    order_round("round robin, out_ready one cycle in four", OUT_PERIODIC, 4, 100);
+    order_round("round robin, out_ready every second cycle", OUT_PERIODIC, 2, 100);
+    order_round("round robin, out_ready in 30% of cycles", OUT_RANDOM, 4, 30);
+    order_round("round robin, out_ready in 50% of cycles", OUT_RANDOM, 4, 50);
+    order_round("round robin, out_ready in 70% of cycles", OUT_RANDOM, 4, 70);
+    check_registers("round robin");
+  endtask
+
   // Watchdog
   initial begin
     #(100_000.0);
@@ -2389,6 +2620,7 @@ module lzd_top_tb;
       "literal_rate":      test_literal_rate();
       "relay_error":       test_relay_error();
       "lane_cases":        test_lane_cases();
+      "round_robin":       test_round_robin();
       default:             fail($sformatf("unknown test %s", name));
     endcase
     wait_cycles(100);

// Engine testbench, checked against the reference model's streams
`timescale 1ns / 1ps

module lzd_top_tb;

  localparam int LANES = 4;
  localparam int MAX_STREAMS = 96;
  localparam int IMAGE_LINES = 8192;
  localparam int NONE = -1;
  localparam int CASE_MAGIC = 32'h4C5A_4454;
  localparam real RING_PERIOD_NS = 10.0;

  // Figures from the interface specification
  localparam int TAKE_HOLD_CYCLES = 10;
  localparam int CDC_RING_CYCLES = 16;
  localparam int STATUS_SET_RING_CYCLES = 4;
  localparam int FLUSH_CYCLES = 48;
  localparam int WINDOW_EDGE_BYTES = 1024;
  localparam int READY_AFTER_RESET_RING_CYCLES = 16;
  localparam int BIND_SHOWN_CYCLES = 2;
  localparam int WINDOW_RESET = 65536;

  // Bench settings
  localparam int GAP_HOLD_CYCLES = 64;
  localparam int OUT_RELEASE_GRACE = 32;
  localparam int SETTLE_RING_CYCLES = 20;
  localparam int MAX_REPORTED = 40;
  localparam int FREED_TAIL_CYCLES = 64;

  localparam int REG_FORMAT = 0;
  localparam int REG_WINDOW = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_IN_BYTES = 3;
  localparam int REG_OUT_BYTES = 4;
  localparam int REG_STREAMS = 5;

  localparam int OUT_HIGH = 0;
  localparam int OUT_LOW = 1;
  localparam int OUT_RANDOM = 2;
  localparam int OUT_ALTERNATE = 3;

  localparam int FLAG_ANY_WINDOW = 1;
  localparam int FLAG_EMPTY_END = 2;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real core_period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // Ring clock phase is offset so that its edges do not meet the core's at these periods
  initial begin
    #(0.313);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Ports
  logic         in_valid = 1'b0;
  logic [511:0] in_data = '0;
  logic [7:0]   in_stream = '0;
  logic         in_last = 1'b0;
  logic [6:0]   in_count = '0;
  logic         in_format = 1'b0;
  wire          in_ready;
  wire  [3:0]   in_lane_busy;
  wire  [3:0]   in_lane_space;
  wire  [31:0]  in_lane_stream;
  logic         out_ready = 1'b0;
  wire          out_valid;
  wire  [511:0] out_data;
  wire  [7:0]   out_stream;
  wire          out_last;
  wire  [6:0]   out_count;
  wire          out_error;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_first = 1'b0;
  logic [31:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire          ring_out_first;
  wire  [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  wire  [31:0]  scan_out;

  lzd_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_stream      (in_stream),
    .in_last        (in_last),
    .in_count       (in_count),
    .in_format      (in_format),
    .in_ready       (in_ready),
    .in_lane_busy   (in_lane_busy),
    .in_lane_space  (in_lane_space),
    .in_lane_stream (in_lane_stream),
    .out_ready      (out_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_stream     (out_stream),
    .out_last       (out_last),
    .out_count      (out_count),
    .out_error      (out_error),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data)
  );

  // Error reporting
  int error_count = 0;
  int registered_reports = 0;
  string test_name = "";

  function automatic void fail(string text);
    error_count++;
    if (error_count <= MAX_REPORTED)
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, text);
    if (error_count == MAX_REPORTED)
      $display("BENCH ERROR: further errors are counted but not printed");
  endfunction

  task automatic finish_run();
    if (registered_reports > 0)
      $display("registered outputs changed inside a cycle %0d times", registered_reports);
    $display("run %s: %0d errors, %0.1f ns simulated", test_name, error_count, $realtime);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (error_count > 400) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  end

  // Bench random numbers (xorshift), independent of the simulator's own
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // Case image and stream descriptors. model/gen_top_cases.py writes the files and gives their layout
  // (line 0 a header, line 1+s the descriptor of stream s, then input, expected output and gap tables).
  logic [511:0] image [0:IMAGE_LINES-1];
  int stream_total = 0;

  int st_id          [MAX_STREAMS];
  int st_format      [MAX_STREAMS];
  int st_window      [MAX_STREAMS];
  int st_in_bytes    [MAX_STREAMS];
  int st_in_line     [MAX_STREAMS];
  int st_out_bytes   [MAX_STREAMS];
  int st_out_line    [MAX_STREAMS];
  int st_cause       [MAX_STREAMS];
  int st_short_beat  [MAX_STREAMS];
  int st_short_count [MAX_STREAMS];
  int st_gap_line    [MAX_STREAMS];
  int st_gap_total   [MAX_STREAMS];
  int st_flags       [MAX_STREAMS];
  int st_beats       [MAX_STREAMS];

  // Stream state
  bit st_released     [MAX_STREAMS];
  int st_seq          [MAX_STREAMS];
  int st_next_beat    [MAX_STREAMS];
  int st_first_cycle  [MAX_STREAMS];
  int st_present_cycle[MAX_STREAMS];
  int st_last_cycle   [MAX_STREAMS];
  int st_lane         [MAX_STREAMS];
  bit st_bound_seen   [MAX_STREAMS];
  bit [3:0] st_excluded [MAX_STREAMS];
  int st_received     [MAX_STREAMS];
  bit st_done         [MAX_STREAMS];
  int st_done_cycle   [MAX_STREAMS];
  bit st_aborting     [MAX_STREAMS];
  bit st_aborted      [MAX_STREAMS];
  int st_gap_next     [MAX_STREAMS];
  int st_hold_until   [MAX_STREAMS];
  int st_gap_check    [MAX_STREAMS];
  int st_gap_due      [MAX_STREAMS];
  int st_chain        [MAX_STREAMS];
  bit st_chain_first  [MAX_STREAMS];
  bit st_paused       [MAX_STREAMS];
  int st_open_cycle   [MAX_STREAMS];
  int st_close_cycle  [MAX_STREAMS];
  int st_first_out    [MAX_STREAMS];
  bit [3:0] st_free_seen [MAX_STREAMS];
  int st_bind_cycle   [MAX_STREAMS];
  bit st_last_clear [MAX_STREAMS];
  realtime st_open_time  [MAX_STREAMS];
  realtime st_close_time [MAX_STREAMS];

  int release_counter = 0;

  function automatic int field(int line, int index);
    return int'(image[line][32*index +: 32]);
  endfunction

  function automatic logic [7:0] expected_byte(int s, int position);
    return image[st_out_line[s] + position / 64][8*(position % 64) +: 8];
  endfunction

  function automatic int gap_beat(int s, int entry);
    return int'(image[st_gap_line[s] + entry / 8][64*(entry % 8) +: 32]);
  endfunction

  function automatic int gap_due(int s, int entry);
    return int'(image[st_gap_line[s] + entry / 8][64*(entry % 8) + 32 +: 32]);
  endfunction

  // Bytes written into the lane's input FIFO, which end with a short beat
  function automatic int input_fifo_bytes(int s);
    if (st_short_beat[s] != NONE)
      return 64 * st_short_beat[s] + st_short_count[s];
    return st_in_bytes[s];
  endfunction

  task automatic load_case(string name);
    string path;
    path = {"tests/cases/top_", name, ".hex"};
    for (int line = 0; line < IMAGE_LINES; line++)
      image[line] = '0;
    $readmemh(path, image);
    if (field(0, 0) != CASE_MAGIC) begin
      fail($sformatf("case file %s is missing or has no header", path));
      finish_run();
    end
    stream_total = field(0, 1);
    if (stream_total > MAX_STREAMS || field(0, 2) > IMAGE_LINES) begin
      fail($sformatf("case file %s is larger than the bench's image", path));
      finish_run();
    end
    for (int s = 0; s < stream_total; s++) begin
      st_id[s]          = field(1 + s, 0);
      st_format[s]      = field(1 + s, 1);
      st_window[s]      = field(1 + s, 2);
      st_in_bytes[s]    = field(1 + s, 3);
      st_in_line[s]     = field(1 + s, 4);
      st_out_bytes[s]   = field(1 + s, 5);
      st_out_line[s]    = field(1 + s, 6);
      st_cause[s]       = field(1 + s, 7);
      st_short_beat[s]  = field(1 + s, 8);
      st_short_count[s] = field(1 + s, 9);
      st_gap_line[s]    = field(1 + s, 10);
      st_gap_total[s]   = field(1 + s, 11);
      st_flags[s]       = field(1 + s, 12);
      st_beats[s]       = (st_in_bytes[s] + 63) / 64;
      st_released[s]      = 1'b0;
      st_seq[s]           = 0;
      st_next_beat[s]     = 0;
      st_first_cycle[s]   = NONE;
      st_present_cycle[s] = NONE;
      st_last_cycle[s]    = NONE;
      st_lane[s]          = NONE;
      st_bound_seen[s]    = 1'b0;
      st_excluded[s]      = '0;
      st_received[s]      = 0;
      st_done[s]          = 1'b0;
      st_done_cycle[s]    = NONE;
      st_aborting[s]      = 1'b0;
      st_aborted[s]       = 1'b0;
      st_gap_next[s]      = 0;
      st_hold_until[s]    = 0;
      st_gap_check[s]     = NONE;
      st_gap_due[s]       = 0;
      st_chain[s]         = NONE;
      st_chain_first[s]   = 1'b0;
      st_paused[s]        = 1'b0;
      st_open_cycle[s]    = NONE;
      st_close_cycle[s]   = NONE;
      st_first_out[s]     = NONE;
      st_free_seen[s]     = '1;
      st_last_clear[s]    = 1'b0;
      st_bind_cycle[s]    = NONE;
    end
    $display("case %s: %0d streams", path, stream_total);
  endtask

  // Core domain state
  int core_cycle = 0;
  int core_low_cycles = 0;
  bit core_held = 1'b0;
  bit core_wait_ready = 1'b1;
  realtime core_rise_time = 0;
  bit core_reset_seen = 1'b0;
  int core_ready_cycle = 0;

  // Fetch model
  bit fetch_rule = 1'b1;
  bit strict_rule = 1'b1;
  bit fetch_paused = 1'b0;
  int fetch_idle_percent = 0;
  int active [$];
  int round_robin = 0;
  int presented = NONE;
  int chain_pending = NONE;
  int beats_blocked = 0;
  logic [2:0] ready_history = '0;
  int trace_from = 0;
  int trace_to = 0;
  int fetch_starved = 0;

  // Rule check at the port: the format of the first beat that transferred in the previous cycle (NONE for
  // none), and the first beats whose binding must show two cycles after they transferred
  int first_sent_format = NONE;
  int first_sent_before = NONE;
  int rule_latency [$];

  // Write-back model
  int out_mode = OUT_HIGH;
  int out_ready_percent = 100;

  // Beat log for throughput windows
  int beat_cycle [$];
  int beat_bytes [$];

  // Expected register contents per lane
  longint expect_in_bytes [LANES];
  longint expect_out_bytes [LANES];
  int expect_streams [LANES];
  bit expect_error [LANES];
  int expect_cause [LANES];
  bit status_uncertain [LANES];
  int unattributed = 0;
  realtime ring_reset_quiet_time = 0;
  realtime ring_rise_time = 0;

  function automatic bit lane_shows(int lane, int id);
    return in_lane_busy[lane] === 1'b1 && int'(in_lane_stream[8*lane +: 8]) == id;
  endfunction

  function automatic int shown_lane(int s);
    if (st_first_cycle[s] == NONE)
      return NONE;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_shows(lane, st_id[s]) && !st_excluded[s][lane])
        return lane;
    return NONE;
  endfunction

  function automatic bit id_shown_busy(int id);
    for (int lane = 0; lane < LANES; lane++)
      if (lane_shows(lane, id))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int open_streams();
    int count = 0;
    for (int s = 0; s < stream_total; s++)
      if (st_first_cycle[s] != NONE && st_last_cycle[s] == NONE && !st_aborting[s] && !st_aborted[s])
        count++;
    return count;
  endfunction

  // A fetch unit sends the streams of one ID in order
  function automatic bit earlier_id_sent(int s);
    for (int other = 0; other < stream_total; other++)
      if (other != s && st_released[other] && !st_aborting[other] && !st_aborted[other] &&
          st_id[other] == st_id[s] && st_seq[other] < st_seq[s] && st_last_cycle[other] == NONE)
        return 1'b0;
    return 1'b1;
  endfunction

  // The rule for a first beat: the lanes of the stream's format shown free outnumber the first beats of that
  // format that transferred in the previous cycle, and no lane shows the stream's ID
  function automatic bit new_stream_allowed(int s);
    return free_lanes_of(st_format[s]) > int'(first_sent_format == st_format[s]) && !id_shown_busy(st_id[s]);
  endfunction

  function automatic bit fetch_can_send(int s);
    int lane;
    if (st_hold_until[s] > core_cycle || st_gap_check[s] != NONE)
      return 1'b0;
    if (st_next_beat[s] == 0 && !earlier_id_sent(s))
      return 1'b0;
    if (st_chain[s] != NONE && st_next_beat[s] == 0)
      return 1'b0;
    if (st_paused[s] && st_next_beat[s] > 0)
      return 1'b0;
    if (!fetch_rule) begin
      if (st_next_beat[s] == 0)
        return open_streams() < LANES;
      return 1'b1;
    end
    if (st_next_beat[s] == 0)
      return new_stream_allowed(s);
    lane = shown_lane(s);
    return lane != NONE && in_lane_space[lane] === 1'b1;
  endfunction

  task automatic drive_beat(int s);
    int beat;
    int count;
    beat = st_next_beat[s];
    count = 64;
    if (beat == st_beats[s] - 1)
      count = st_in_bytes[s] - 64 * beat;
    if (beat == st_short_beat[s])
      count = st_short_count[s];
    in_valid  = 1'b1;
    in_data   = image[st_in_line[s] + beat];
    in_stream = 8'(st_id[s]);
    in_last   = beat == st_beats[s] - 1;
    in_count  = 7'(count);
    // Only the first beat's format counts, so later beats flip it on every other beat
    in_format = 1'(st_format[s]) ^ 1'(beat);
    presented = s;
    if (st_present_cycle[s] == NONE)
      st_present_cycle[s] = core_cycle + 1;
  endtask

  task automatic fetch_drive();
    int total;
    int index;
    presented = NONE;
    in_valid = 1'b0;
    in_last = 1'b0;
    if ((core_rst_n !== 1'b1 && !core_held) || fetch_paused)
      return;
    if (chain_pending != NONE) begin
      drive_beat(chain_pending);
      return;
    end
    if (fetch_idle_percent > 0 && random_below(100) < fetch_idle_percent)
      return;
    total = active.size();
    for (int k = 0; k < total; k++) begin
      index = (round_robin + k) % total;
      if (fetch_can_send(active[index])) begin
        drive_beat(active[index]);
        return;
      end
    end
  endtask

  task automatic writeback_drive();
    case (out_mode)
      OUT_HIGH:      out_ready = 1'b1;
      OUT_LOW:       out_ready = 1'b0;
      OUT_RANDOM:    out_ready = random_below(100) < out_ready_percent;
      OUT_ALTERNATE: out_ready = ~out_ready;
      default:       out_ready = 1'b1;
    endcase
  endtask

  always @(negedge core_clk) begin
    fetch_drive();
    writeback_drive();
  end

  // Beat accepted at in_*
  task automatic take_beat(int s);
    int beat;
    beat = st_next_beat[s];
    if (beat == 0) begin
      st_first_cycle[s] = core_cycle;
      for (int lane = 0; lane < LANES; lane++)
        st_excluded[s][lane] = lane_shows(lane, st_id[s]);
      if (chain_pending == s)
        chain_pending = NONE;
    end
    st_next_beat[s]++;
    if (beat == 0)
      for (int other = 0; other < stream_total; other++)
        if (st_released[other] && st_chain[other] == s && st_chain_first[other]) begin
          st_chain[other] = NONE;
          chain_pending = other;
        end

    // Round robin moves on only past a beat that transferred
    foreach (active[index])
      if (active[index] == s)
        round_robin = index + 1;
    if (st_gap_next[s] < st_gap_total[s] && gap_beat(s, st_gap_next[s]) == beat) begin
      st_hold_until[s] = core_cycle + GAP_HOLD_CYCLES;
      st_gap_check[s] = core_cycle + FLUSH_CYCLES;
      st_gap_due[s] = gap_due(s, st_gap_next[s]);
      st_gap_next[s]++;
    end
    if (beat == st_beats[s] - 1) begin
      st_last_cycle[s] = core_cycle;
      st_last_clear[s] = ready_history == 3'b111;
      foreach (active[index])
        if (active[index] == s) begin
          active.delete(index);
          break;
        end
      for (int other = 0; other < stream_total; other++)
        if (st_released[other] && st_chain[other] == s) begin
          st_chain[other] = NONE;
          chain_pending = other;
        end
    end
  endtask

  // Binding seen at the lane-state outputs. An earlier stream with the same ID is gone from the lane state
  // two cycles after its in_last beat (the lag the interface gives), unless that beat may have waited behind
  // others in the input register; no lag is given after its last out beat.
  function automatic int predecessors_gone(int s);
    int latest = 0;
    for (int other = 0; other < stream_total; other++)
      if (other != s && st_released[other] && st_id[other] == st_id[s] && st_seq[other] < st_seq[s] &&
          !st_aborted[other]) begin
        if (!st_done[other] || st_last_cycle[other] == NONE)
          return NONE;
        if (st_done_cycle[other] + OUT_RELEASE_GRACE > latest)
          latest = st_done_cycle[other] + OUT_RELEASE_GRACE;
        if (st_last_cycle[other] + (st_last_clear[other] ? 2 : OUT_RELEASE_GRACE) > latest)
          latest = st_last_cycle[other] + (st_last_clear[other] ? 2 : OUT_RELEASE_GRACE);
      end
    return latest;
  endfunction

  task automatic track_bindings();
    int gone;
    int lane;
    for (int s = 0; s < stream_total; s++) begin
      if (st_first_cycle[s] == NONE || st_aborting[s] || st_aborted[s])
        continue;
      if (st_excluded[s] != '0) begin
        gone = predecessors_gone(s);
        for (int l = 0; l < LANES; l++)
          if (st_excluded[s][l] && (!lane_shows(l, st_id[s]) || (gone != NONE && core_cycle > gone)))
            st_excluded[s][l] = 1'b0;
      end
      if (!st_bound_seen[s]) begin
        // A lane of the stream's format below the one chosen that showed free all along would have been chosen
        if (core_cycle >= st_first_cycle[s])
          for (int l = 0; l < LANES; l++)
            if (in_lane_busy[l] === 1'b1)
              st_free_seen[s][l] = 1'b0;
        lane = shown_lane(s);
        if (lane != NONE) begin
          st_bound_seen[s] = 1'b1;
          st_lane[s] = lane;
          st_bind_cycle[s] = core_cycle;
          if (shadow_format[lane] != st_format[s])
            fail($sformatf("stream %0d (ID %0d) of format %0d bound to lane %0d, which has format %0d",
                           s, st_id[s], st_format[s], lane, shadow_format[lane]));
          for (int l = 0; l < lane; l++)
            if (st_free_seen[s][l] && shadow_format[l] == st_format[s])
              fail($sformatf("stream %0d (ID %0d) bound to lane %0d although lane %0d of its format showed free from its first beat on",
                             s, st_id[s], lane, l));
        end
      end else if (!st_done[s] && st_lane[s] != NONE && !lane_shows(st_lane[s], st_id[s])) begin
        fail($sformatf("lane %0d, showing stream %0d (ID %0d) since cycle %0d, dropped it before its last beat left (busy %b, ID %0d)%s",
                       st_lane[s], s, st_id[s], st_bind_cycle[s], in_lane_busy[st_lane[s]], in_lane_stream[8*st_lane[s] +: 8],
                       st_excluded[s] == '0 && predecessors_gone(s) != NONE && predecessors_gone(s) != 0 ?
                       $sformatf("; the earlier stream with this ID should have left the lane state by cycle %0d, so the lane state lags or the binding dropped", predecessors_gone(s)) : ""));
        st_lane[s] = NONE;
      end
    end

    // A free lane shows space
    if (core_rst_n === 1'b1 && !core_wait_ready)
      for (int l = 0; l < LANES; l++)
        if (in_lane_busy[l] === 1'b0 && in_lane_space[l] !== 1'b1)
          fail($sformatf("lane %0d shows free without space", l));
  endtask

  // Scoreboard
  function automatic int head_of(int id);
    int best = NONE;
    for (int s = 0; s < stream_total; s++)
      if (st_id[s] == id && st_first_cycle[s] != NONE && !st_done[s] && !st_aborted[s])
        if (best == NONE || st_seq[s] < st_seq[best])
          best = s;
    return best;
  endfunction

  task automatic account_stream(int s);
    int lane;
    lane = st_lane[s];
    if (core_rst_n !== 1'b1)
      return;
    if (lane == NONE) begin
      unattributed++;
      return;
    end
    expect_in_bytes[lane] += longint'(input_fifo_bytes(s));
    expect_out_bytes[lane] += longint'(st_out_bytes[s]);
    expect_streams[lane]++;
    if (st_cause[s] != NONE) begin
      if (ring_rst_n !== 1'b1 || $realtime < ring_reset_quiet_time) begin
        status_uncertain[lane] = 1'b1;
      end else begin
        expect_error[lane] = 1'b1;
        expect_cause[lane] = st_cause[s];
        status_uncertain[lane] = 1'b0;
      end
    end
  endtask

  task automatic check_beat();
    int id;
    int count;
    int s;
    int mismatches;
    logic [7:0] got;
    logic [7:0] want;
    id = int'(out_stream);
    count = int'(out_count);
    if ($isunknown({out_stream, out_count, out_last, out_error})) begin
      fail($sformatf("out beat with unknown stream, count, last or error (stream %h count %h)", out_stream, out_count));
      return;
    end
    s = head_of(id);
    if (s == NONE) begin
      fail($sformatf("out beat for stream ID %0d, which has no stream open (count %0d, last %0b, error %0b)",
                     id, count, out_last, out_error));
      return;
    end
    if (count > 64)
      fail($sformatf("stream %0d (ID %0d): out_count %0d above 64", s, id, count));
    if (count == 0 && !out_last)
      fail($sformatf("stream %0d (ID %0d): out_count 0 on a beat that is not last", s, id));
    if (count == 0 && out_last && !out_error && st_received[s] != 0 && (st_flags[s] & FLAG_EMPTY_END) == 0)
      fail($sformatf("stream %0d (ID %0d): empty last beat after %0d bytes without an error", s, id, st_received[s]));
    else if (count == 0 && out_last && !out_error && st_received[s] != 0)
      $display("top bench: stream %0d (ID %0d): empty last beat after %0d bytes, its final sequence adds none",
               s, id, st_received[s]);
    if (out_error && !out_last)
      fail($sformatf("stream %0d (ID %0d): out_error on a beat that is not last", s, id));
    if (st_first_out[s] == NONE)
      st_first_out[s] = core_cycle;
    mismatches = 0;
    for (int k = 0; k < count && k < 64; k++) begin
      if (st_received[s] + k >= st_out_bytes[s]) begin
        fail($sformatf("stream %0d (ID %0d): beat carries bytes beyond the expected %0d (received %0d, count %0d)",
                       s, id, st_out_bytes[s], st_received[s], count));
        break;
      end
      got = out_data[8*k +: 8];
      want = expected_byte(s, st_received[s] + k);
      if (got !== want) begin
        if (mismatches == 0)
          fail($sformatf("stream %0d (ID %0d): byte %0d of the stream (byte %0d of the beat) is %h, model %h",
                         s, id, st_received[s] + k, k, got, want));
        mismatches++;
      end
    end
    if (mismatches > 1)
      fail($sformatf("stream %0d (ID %0d): %0d mismatching bytes in the beat at stream byte %0d",
                     s, id, mismatches, st_received[s]));
    st_received[s] += count;
    beat_cycle.push_back(core_cycle);
    beat_bytes.push_back(count);
    if (st_open_cycle[s] == NONE && st_received[s] >= WINDOW_EDGE_BYTES) begin
      st_open_cycle[s] = core_cycle;
      st_open_time[s] = $realtime;
    end
    if (st_close_cycle[s] == NONE && st_out_bytes[s] - st_received[s] < WINDOW_EDGE_BYTES) begin
      st_close_cycle[s] = core_cycle;
      st_close_time[s] = $realtime;
    end
    if (out_last) begin
      if (st_aborting[s]) begin
        st_aborted[s] = 1'b1;
        return;
      end
      if (st_received[s] != st_out_bytes[s])
        fail($sformatf("stream %0d (ID %0d): last beat after %0d bytes, model has %0d",
                       s, id, st_received[s], st_out_bytes[s]));
      if (out_error !== (st_cause[s] != NONE))
        fail($sformatf("stream %0d (ID %0d): out_error %0b on the last beat, model expects %0b",
                       s, id, out_error, st_cause[s] != NONE));
      st_done[s] = 1'b1;
      st_done_cycle[s] = core_cycle;
      account_stream(s);
    end
  endtask

  // Registered outputs, sampled just after the rising edge and again before the next one. The bench
  // changes its inputs at the falling edge, so a difference shows a path from the inputs to an output.
  logic [50:0] early_outputs;

  always @(posedge core_clk) begin
    #(core_period_ns * 0.1);
    early_outputs = {in_ready, in_lane_busy, in_lane_space, in_lane_stream, out_valid, out_last, out_error, out_count};
  end

  task automatic check_registered_outputs();
    logic [50:0] late_outputs;
    late_outputs = {in_ready, in_lane_busy, in_lane_space, in_lane_stream, out_valid, out_last, out_error, out_count};
    if (core_rst_n === 1'b1 && core_low_cycles == 0 && late_outputs !== early_outputs) begin
      registered_reports++;
      if (registered_reports <= 5)
        fail($sformatf("an output that must come from a register changed inside a cycle: in_ready %b->%b, busy %b->%b, space %b->%b, stream %h->%h, out_valid %b->%b, out_count %0d->%0d",
                       early_outputs[50], late_outputs[50], early_outputs[49:46], late_outputs[49:46],
                       early_outputs[45:42], late_outputs[45:42], early_outputs[41:10], late_outputs[41:10],
                       early_outputs[9], late_outputs[9], early_outputs[6:0], late_outputs[6:0]));
    end
  endtask

  // Each core cycle is judged just before its rising edge, which keeps the bench clear of races with
  // clock-gated registers in the design.
  bit out_waiting = 1'b0;
  logic [511:0] waiting_data;
  logic [7:0] waiting_stream;
  logic [6:0] waiting_count;
  logic waiting_last;
  logic waiting_error;

  always @(negedge core_clk) begin
    #(core_period_ns * 0.4);
    core_cycle++;
    if (core_rst_n !== 1'b1)
      core_low_cycles++;
    else
      core_low_cycles = 0;
    core_held = core_low_cycles > TAKE_HOLD_CYCLES;
    check_registered_outputs();

    // Ports while the core domain is in reset
    if (core_held) begin
      core_wait_ready = 1'b1;
      core_reset_seen = 1'b1;
      if (in_ready !== 1'b0)
        fail($sformatf("in_ready is %b while the core domain is in reset", in_ready));
      if (out_valid !== 1'b0)
        fail($sformatf("out_valid is %b while the core domain is in reset", out_valid));
      if (out_last !== 1'b0 || out_error !== 1'b0)
        fail("out_last or out_error is not at its reset value while the core domain is in reset");
    end
    if (core_reset_seen && core_wait_ready && in_ready !== 1'b1) begin
      if (in_lane_busy !== 4'b0 || in_lane_space !== 4'b0 || in_lane_stream !== 32'b0)
        fail($sformatf("lane state (busy %b, space %b, stream %h) not at reset values before in_ready rises",
                       in_lane_busy, in_lane_space, in_lane_stream));
      if (out_valid !== 1'b0 && core_rst_n === 1'b1)
        fail("out_valid rose after a core reset before in_ready did");
    end
    if (core_reset_seen && core_wait_ready) begin
      if (in_ready === 1'b1 && core_rst_n === 1'b1) begin
        core_wait_ready = 1'b0;
        core_ready_cycle = core_cycle;
        // The bound holds for a core reset alone, with the ring domain out of reset
        if (ring_rise_time + TAKE_HOLD_CYCLES * RING_PERIOD_NS < core_rise_time &&
            $realtime - core_rise_time > READY_AFTER_RESET_RING_CYCLES * RING_PERIOD_NS)
          fail($sformatf("in_ready rose %0.1f ns after core_rst_n, later than %0d ring cycles",
                         $realtime - core_rise_time, READY_AFTER_RESET_RING_CYCLES));
      end
    end
    if (core_reset_seen && core_rst_n === 1'b1 &&
        $isunknown({in_ready, in_lane_busy, in_lane_space, in_lane_stream, out_valid, out_last, out_error}))
      fail("a control output of the core domain is unknown");

    // Out beat held until it transfers
    if (out_waiting && core_rst_n === 1'b1 && core_low_cycles == 0) begin
      if (out_valid !== 1'b1 || out_stream !== waiting_stream || out_count !== waiting_count ||
          out_last !== waiting_last || out_error !== waiting_error)
        fail($sformatf("out beat changed before it transferred (stream %0d count %0d)", waiting_stream, waiting_count));
      else
        for (int k = 0; k < 64 && k < int'(waiting_count); k++)
          if (out_data[8*k +: 8] !== waiting_data[8*k +: 8]) begin
            fail($sformatf("out beat data changed before it transferred (stream %0d byte %0d)", waiting_stream, k));
            break;
          end
    end
    out_waiting = out_valid === 1'b1 && out_ready !== 1'b1;
    waiting_data = out_data;
    waiting_stream = out_stream;
    waiting_count = out_count;
    waiting_last = out_last;
    waiting_error = out_error;

    if (core_cycle >= trace_from && core_cycle < trace_to)
      $display("cycle %0d: in %b/%b id %0d beat %0d last %b count %0d | busy %b space %b lanes %h | out %b/%b id %0d count %0d last %b",
               core_cycle, in_valid, in_ready, in_stream, presented == NONE ? -1 : st_next_beat[presented], in_last,
               in_count, in_lane_busy, in_lane_space, in_lane_stream, out_valid, out_ready, out_stream, out_count, out_last);

    // Transfers
    ready_history = {ready_history[1:0], in_ready === 1'b1};
    // Outputs are judged only once the first reset has taken hold
    if (core_reset_seen && out_valid === 1'b1 && out_ready === 1'b1)
      check_beat();
    first_sent_before = first_sent_format;
    first_sent_format = NONE;
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      if (presented == NONE) begin
        fail("bench: beat transferred with no stream presented");
      end else begin
        check_rule(presented);
        take_beat(presented);
      end
    end else if (in_valid === 1'b1 && fetch_rule && chain_pending == NONE && core_rst_n === 1'b1 && !core_wait_ready) begin
      // With every beat sent by the rule, no beat waits in the input register
      beats_blocked++;
      if (strict_rule && beats_blocked <= 5)
        fail($sformatf("in_ready low for a beat of stream ID %0d presented by the fetch rule (lane state busy %b space %b)",
                       in_stream, in_lane_busy, in_lane_space));
    end
    if (in_valid !== 1'b1 && active.size() > 0 && core_rst_n === 1'b1 && !core_wait_ready)
      fetch_starved++;
    track_bindings();
    while (rule_latency.size() > 0 && core_cycle >= st_first_cycle[rule_latency[0]] + BIND_SHOWN_CYCLES) begin
      int waited;
      waited = rule_latency.pop_front();
      if (st_bind_cycle[waited] != st_first_cycle[waited] + BIND_SHOWN_CYCLES)
        fail($sformatf("stream %0d (ID %0d): first beat transferred in cycle %0d, binding shown in cycle %0d, expected %0d",
                       waited, st_id[waited], st_first_cycle[waited], st_bind_cycle[waited],
                       st_first_cycle[waited] + BIND_SHOWN_CYCLES));
    end

    // Flush bound after an input gap
    for (int s = 0; s < stream_total; s++)
      if (st_gap_check[s] != NONE && core_cycle >= st_gap_check[s]) begin
        if (st_received[s] < st_gap_due[s])
          fail($sformatf("stream %0d (ID %0d): %0d of %0d determined bytes sent %0d cycles after the beat before an input gap",
                         s, st_id[s], st_received[s], st_gap_due[s], FLUSH_CYCLES));
        st_gap_check[s] = NONE;
      end
  end

  // Ring monitor
  int ring_cycle = 0;
  int ring_low_cycles = 0;
  int ring_high_cycles = 0;
  bit ring_reset_seen = 1'b0;
  int ring_word_seq = 0;
  int ring_drive_seq = 0;
  bit sampled_valid = 1'b0;
  bit sampled_first = 1'b0;
  logic [31:0] sampled_data = '0;
  int sampled_seq = 0;
  bit sampled_maybe = 1'b0;
  bit ring_discard = 1'b1;
  bit header_pending = 1'b0;
  bit header_write = 1'b0;
  int header_lane = 0;
  int header_register = 0;
  int shadow_format [LANES];
  int shadow_window [LANES];
  logic [31:0] ring_result [int];
  bit ring_forwarded [int];
  realtime config_settled_time = 0;

  task automatic ring_defaults();
    for (int lane = 0; lane < LANES; lane++) begin
      shadow_format[lane] = 0;
      shadow_window[lane] = WINDOW_RESET;
      expect_error[lane] = 1'b0;
      expect_cause[lane] = 0;
    end
  endtask

  function automatic int free_lanes_of(int format);
    int count = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (in_lane_busy[lane] !== 1'b1 && shadow_format[lane] == format)
        count++;
    return count;
  endfunction

  // The fetch rule, judged from the port in the cycle a beat transfers. A beat that the bench presents on
  // purpose against the rule (the fetch model off, or a beat chained behind another) is not judged.
  task automatic check_rule(int s);
    bit shown;
    int free;
    bit space;
    if (fetch_rule && chain_pending != s) begin
      shown = 1'b0;
      free = 0;
      space = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (in_lane_busy[lane] === 1'b1 && in_lane_stream[8*lane +: 8] === in_stream) begin
          shown = 1'b1;
          space |= in_lane_space[lane] === 1'b1;
        end
        if (in_lane_busy[lane] === 1'b0 && shadow_format[lane] == int'(in_format))
          free++;
      end
      if (st_next_beat[s] == 0) begin
        if (shown)
          fail($sformatf("fetch rule: first beat of ID %0d sent while a lane still showed that ID", in_stream));
        if (free <= int'(first_sent_before == int'(in_format)))
          fail($sformatf("fetch rule: first beat of ID %0d sent with %0d lanes of format %0d shown free (busy %b) and %0d first beats of that format in the previous cycle",
                         in_stream, free, in_format, in_lane_busy, int'(first_sent_before == int'(in_format))));
        if (strict_rule)
          rule_latency.push_back(s);
      end else if (!space) begin
        fail($sformatf("fetch rule: beat of ID %0d sent without its lane shown bound with space (busy %b, space %b)",
                       in_stream, in_lane_busy, in_lane_space));
      end
    end
    if (st_next_beat[s] == 0)
      first_sent_format = int'(in_format);
  endtask

  function automatic bit known_register(int lane, int register, output logic [31:0] value);
    value = '0;
    if (lane >= LANES || register > REG_STREAMS)
      return 1'b1;
    if (register == REG_FORMAT) begin
      value = 32'(shadow_format[lane]);
      return 1'b1;
    end
    if (register == REG_WINDOW) begin
      value = 32'(shadow_window[lane]);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic ring_forward_check();
    logic [31:0] want;
    if (sampled_first) begin
      want = {sampled_data[31:24] - 8'd1, sampled_data[23:0]};
      if (ring_out_first !== 1'b1 || ring_out_data !== want)
        fail($sformatf("ring header %h left as first %b data %h, expected %h", sampled_data,
                       ring_out_first, ring_out_data, want));
      ring_discard = 1'b0;
      header_pending = sampled_data[31:24] == 8'd0;
      header_write = sampled_data[23];
      header_lane = int'(sampled_data[7:4]);
      header_register = int'(sampled_data[3:0]);
    end else begin
      if (ring_discard)
        fail($sformatf("ring data word %h left the engine before any header after a ring reset", sampled_data));
      if (ring_out_first !== 1'b0)
        fail("ring data word left marked as a header");
      if (header_pending && !header_write) begin
        if (known_register(header_lane, header_register, want) && ring_out_data !== want)
          fail($sformatf("ring read of lane %0d register %0d returned %h, expected %h", header_lane,
                         header_register, ring_out_data, want));
      end else if (ring_out_data !== sampled_data) begin
        fail($sformatf("ring data word %h left as %h", sampled_data, ring_out_data));
      end
      if (header_pending && header_write && header_lane < LANES) begin
        if (header_register == REG_FORMAT)
          shadow_format[header_lane] = int'(sampled_data[0]);
        if (header_register == REG_WINDOW)
          shadow_window[header_lane] = int'(sampled_data[16:0]);
        if (header_register == REG_FORMAT || header_register == REG_WINDOW)
          config_settled_time = $realtime + CDC_RING_CYCLES * RING_PERIOD_NS;
      end
      header_pending = 1'b0;
    end
    ring_result[sampled_seq] = ring_out_data;
    ring_forwarded[sampled_seq] = 1'b1;
  endtask

  always @(negedge ring_clk) begin
    #(RING_PERIOD_NS * 0.4);
    ring_cycle++;
    if (ring_rst_n !== 1'b1) begin
      ring_low_cycles++;
      ring_high_cycles = 0;
    end else begin
      ring_low_cycles = 0;
      ring_high_cycles++;
    end

    // Word that entered at the previous edge
    if (ring_low_cycles > TAKE_HOLD_CYCLES && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid is %b while the ring domain is in reset", ring_out_valid));
    else if (ring_reset_seen && ring_out_valid === 1'b1) begin
      if (!sampled_valid)
        fail($sformatf("ring_out word %h with no ring word entering a cycle earlier", ring_out_data));
      else
        ring_forward_check();
    end else if (sampled_valid) begin
      if (!sampled_maybe && !(ring_discard && !sampled_first))
        fail($sformatf("ring %s %h did not leave the engine in the next ring cycle",
                       sampled_first ? "header" : "data word", sampled_data));
      if (sampled_first) begin
        ring_discard = 1'b1;
        header_pending = 1'b0;
      end
      ring_forwarded[sampled_seq] = 1'b0;
      ring_result[sampled_seq] = '0;
    end
    if (ring_reset_seen && ring_rst_n === 1'b1 && $isunknown({ring_out_valid, ring_out_first}))
      fail("ring_out_valid or ring_out_first is unknown");

    if (ring_rst_n !== 1'b1) begin
      ring_discard = 1'b1;
      header_pending = 1'b0;
      if (ring_low_cycles == 1)
        ring_defaults();
      if (ring_low_cycles > TAKE_HOLD_CYCLES)
        ring_reset_seen = 1'b1;
    end

    // Word entering at this edge
    sampled_valid = ring_in_valid;
    sampled_first = ring_in_first;
    sampled_data = ring_in_data;
    sampled_seq = ring_drive_seq;
    // A header may be dropped until 10 ring cycles after the pin rises; a data word follows its header
    sampled_maybe = ring_rst_n !== 1'b1 || (ring_in_first && ring_high_cycles <= TAKE_HOLD_CYCLES);
  end

  // Ring master
  function automatic logic [31:0] ring_header(int hop, bit write, int lane, int register);
    return {8'(hop), write, 15'b0, 4'(lane), 4'(register)};
  endfunction

  task automatic ring_put(bit first, logic [31:0] data, output int seq);
    @(negedge ring_clk);
    ring_word_seq++;
    seq = ring_word_seq;
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = data;
    ring_drive_seq = seq;
  endtask

  task automatic ring_idle(int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_first = 1'b0;
      ring_in_data = 32'(random_next());
      ring_drive_seq = 0;
    end
  endtask

  task automatic ring_wait_result(int seq);
    int guard = 0;
    while (!ring_forwarded.exists(seq)) begin
      @(posedge ring_clk);
      guard++;
      if (guard > 8) begin
        fail("bench: ring word never judged");
        return;
      end
    end
  endtask

  task automatic ring_frame(int hop, bit write, int lane, int register, logic [31:0] data, int gap,
                            output logic [31:0] result, output bit forwarded);
    int header_seq;
    int data_seq;
    ring_put(1'b1, ring_header(hop, write, lane, register), header_seq);
    if (gap > 0)
      ring_idle(gap);
    ring_put(1'b0, data, data_seq);
    ring_idle(1);
    ring_wait_result(data_seq);
    result = ring_result[data_seq];
    forwarded = ring_forwarded[data_seq];
  endtask

  task automatic ring_write(int lane, int register, logic [31:0] data);
    logic [31:0] result;
    bit forwarded;
    ring_frame(0, 1'b1, lane, register, data, random_below(3) == 0 ? 1 + random_below(2) : 0, result, forwarded);
    if (!forwarded)
      fail($sformatf("ring write of lane %0d register %0d was dropped", lane, register));
  endtask

  task automatic ring_read(int lane, int register, output logic [31:0] value);
    bit forwarded;
    ring_frame(0, 1'b0, lane, register, 32'(random_next()), random_below(3) == 0 ? 1 : 0, value, forwarded);
    if (!forwarded)
      fail($sformatf("ring read of lane %0d register %0d was dropped", lane, register));
  endtask

  task automatic ring_check(int lane, int register, logic [31:0] want, string what);
    logic [31:0] value;
    ring_read(lane, register, value);
    if (value !== want)
      fail($sformatf("%s: lane %0d register %0d reads %h, expected %h", what, lane, register, value, want));
  endtask

  task automatic configure(int format, int window);
    for (int lane = 0; lane < LANES; lane++) begin
      ring_write(lane, REG_FORMAT, 32'(format));
      ring_write(lane, REG_WINDOW, 32'(window));
    end
  endtask

  task automatic write_windows(int window);
    for (int lane = 0; lane < LANES; lane++)
      ring_write(lane, REG_WINDOW, 32'(window));
  endtask

  task automatic settle_config();
    while ($realtime < config_settled_time)
      @(posedge ring_clk);
  endtask

  // Registers after traffic
  task automatic check_registers(string what);
    logic [31:0] value;
    logic [31:0] want;
    longint total_in;
    longint total_out;
    longint total_streams;
    longint read_in;
    longint read_out;
    longint read_streams;
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
    total_in = 0;
    total_out = 0;
    total_streams = 0;
    read_in = 0;
    read_out = 0;
    read_streams = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      ring_read(lane, REG_FORMAT, value);
      ring_read(lane, REG_WINDOW, value);
      ring_read(lane, REG_STATUS, value);
      want = {29'b0, 2'(expect_cause[lane]), expect_error[lane]};
      if (status_uncertain[lane]) begin
        if (value[31:3] !== '0)
          fail($sformatf("%s: lane %0d STATUS reads %h", what, lane, value));
      end else if (value !== want) begin
        fail($sformatf("%s: lane %0d STATUS reads %h, expected %h", what, lane, value, want));
      end
      ring_read(lane, REG_IN_BYTES, value);
      read_in += longint'(value);
      if (unattributed == 0 && value !== 32'(expect_in_bytes[lane]))
        fail($sformatf("%s: lane %0d IN_BYTES reads %0d, expected %0d", what, lane, value, expect_in_bytes[lane]));
      ring_read(lane, REG_OUT_BYTES, value);
      read_out += longint'(value);
      if (unattributed == 0 && value !== 32'(expect_out_bytes[lane]))
        fail($sformatf("%s: lane %0d OUT_BYTES reads %0d, expected %0d", what, lane, value, expect_out_bytes[lane]));
      ring_read(lane, REG_STREAMS, value);
      read_streams += longint'(value);
      if (unattributed == 0 && value !== 32'(expect_streams[lane]))
        fail($sformatf("%s: lane %0d STREAMS reads %0d, expected %0d", what, lane, value, expect_streams[lane]));
      total_in += expect_in_bytes[lane];
      total_out += expect_out_bytes[lane];
      total_streams += longint'(expect_streams[lane]);
    end
    if (unattributed != 0) begin
      $display("%s: %0d streams not seen on a lane, counters checked as totals only", what, unattributed);
      if (read_streams != total_streams + longint'(unattributed))
        fail($sformatf("%s: STREAMS total %0d, expected %0d", what, read_streams, total_streams + longint'(unattributed)));
    end
    $display("%s: registers read, IN_BYTES %0d, OUT_BYTES %0d, STREAMS %0d in all", what, read_in, read_out, read_streams);
  endtask

  task automatic clear_expectations();
    for (int lane = 0; lane < LANES; lane++) begin
      expect_in_bytes[lane] = 0;
      expect_out_bytes[lane] = 0;
      expect_streams[lane] = 0;
      expect_error[lane] = 1'b0;
      expect_cause[lane] = 0;
      status_uncertain[lane] = 1'b0;
    end
    unattributed = 0;
  endtask

  // Stream control
  // A stream may run on any lane of its format, so each of them must have its window
  task automatic release_stream(int s);
    bit placed;
    if (s >= stream_total) begin
      fail($sformatf("bench: stream %0d is not in the case file", s));
      return;
    end
    placed = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (shadow_format[lane] == st_format[s]) begin
        placed = 1'b1;
        if ((st_flags[s] & FLAG_ANY_WINDOW) == 0 && shadow_window[lane] != st_window[s])
          fail($sformatf("bench: stream %0d needs window %0d, lane %0d has %0d", s, st_window[s], lane, shadow_window[lane]));
      end
    if (!placed)
      fail($sformatf("bench: stream %0d needs format %0d, which no lane has", s, st_format[s]));
    settle_config();
    release_counter++;
    st_seq[s] = release_counter;
    st_released[s] = 1'b1;
    active.push_back(s);
  endtask

  // For a stream that the lowest-free rule places on a known lane
  task automatic release_on_lane(int s, int lane);
    if (st_format[s] != shadow_format[lane] || st_window[s] != shadow_window[lane])
      fail($sformatf("bench: stream %0d needs format %0d and window %0d on lane %0d", s, st_format[s], st_window[s], lane));
    settle_config();
    release_counter++;
    st_seq[s] = release_counter;
    st_released[s] = 1'b1;
    active.push_back(s);
  endtask

  task automatic release_range(int first, int last);
    for (int s = first; s <= last; s++)
      release_stream(s);
  endtask

  // Presents s in the cycle after the in_last beat of earlier, whatever the lane state shows
  task automatic release_chained(int s, int earlier);
    st_chain[s] = earlier;
    release_stream(s);
  endtask

  // Presents s in the cycle after the first beat of earlier, whatever the lane state shows
  task automatic release_after_first(int s, int earlier);
    st_chain[s] = earlier;
    st_chain_first[s] = 1'b1;
    release_stream(s);
  endtask

  function automatic bit all_done();
    for (int s = 0; s < stream_total; s++)
      if (st_released[s] && !st_done[s] && !st_aborted[s])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_done(int limit, string what);
    int waited = 0;
    while (!all_done()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: streams still open after %0d cycles", what, limit));
        for (int s = 0; s < stream_total; s++)
          if (st_released[s] && !st_done[s] && !st_aborted[s])
            $display("  stream %0d (ID %0d): beats sent %0d of %0d, bytes received %0d of %0d, lane %0d",
                     s, st_id[s], st_next_beat[s], st_beats[s], st_received[s], st_out_bytes[s], st_lane[s]);
        finish_run();
      end
    end
  endtask

  task automatic wait_sent(int s, int beats, int limit);
    int waited = 0;
    while (st_next_beat[s] < beats) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("stream %0d: only %0d of %0d beats sent after %0d cycles", s, st_next_beat[s], beats, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_lanes_free(string what);
    int waited = 0;
    while (in_lane_busy !== 4'b0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 64) begin
        fail($sformatf("%s: in_lane_busy %b after every stream has ended", what, in_lane_busy));
        return;
      end
    end
  endtask

  task automatic check_stream_error(int s, string what);
    if (!st_done[s])
      fail($sformatf("%s: stream %0d has not ended", what, s));
  endtask

  // Engine rate over the window in which every listed stream is inside its long run
  task automatic engine_window(int first, int last, output real rate, output int open_cycle, output int close_cycle);
    longint bytes;
    open_cycle = 0;
    close_cycle = 32'h7fff_ffff;
    for (int s = first; s <= last; s++) begin
      $display("stream %0d (ID %0d) on lane %0d: first beat in %0d, last beat in %0d, first out %0d, 1024 sent %0d, 1024 left %0d, done %0d",
               s, st_id[s], st_lane[s], st_first_cycle[s], st_last_cycle[s], st_first_out[s], st_open_cycle[s],
               st_close_cycle[s], st_done_cycle[s]);
      if (st_open_cycle[s] > open_cycle)
        open_cycle = st_open_cycle[s];
      if (st_close_cycle[s] < close_cycle)
        close_cycle = st_close_cycle[s];
    end
    bytes = 0;
    foreach (beat_cycle[index])
      if (beat_cycle[index] > open_cycle && beat_cycle[index] <= close_cycle)
        bytes += longint'(beat_bytes[index]);
    rate = 0.0;
    if (close_cycle > open_cycle)
      rate = real'(bytes) / real'(close_cycle - open_cycle);
    $display("window: cycles %0d to %0d (%0d cycles), %0d bytes, %0.2f bytes a cycle", open_cycle, close_cycle,
             close_cycle - open_cycle, bytes, rate);
  endtask

  // Resets
  function automatic int open_or_draining();
    int count = 0;
    for (int s = 0; s < stream_total; s++)
      if (st_released[s] && st_first_cycle[s] != NONE && !st_done[s] && !st_aborted[s])
        count++;
    return count;
  endfunction

  task automatic abort_streams();
    for (int s = 0; s < stream_total; s++)
      if (st_released[s] && !st_done[s] && !st_aborted[s]) begin
        st_aborting[s] = 1'b1;
        st_gap_check[s] = NONE;
      end
    active.delete();
    chain_pending = NONE;
    first_sent_format = NONE;
    first_sent_before = NONE;
    rule_latency.delete();
  endtask

  task automatic finish_aborts();
    for (int s = 0; s < stream_total; s++)
      if (st_aborting[s]) begin
        st_aborting[s] = 1'b0;
        st_aborted[s] = 1'b1;
      end
  endtask

  task automatic core_reset_fall();
    @(posedge core_clk);
    #(core_period_ns * 0.37);
    core_rst_n = 1'b0;
    $display("core_rst_n falls in cycle %0d with %0d streams in flight", core_cycle, open_or_draining());
    abort_streams();
    clear_expectations();
  endtask

  task automatic core_reset_rise();
    @(posedge core_clk);
    #(core_period_ns * 0.61);
    finish_aborts();
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic ring_reset_fall();
    @(posedge ring_clk);
    #(3.17);
    ring_rst_n = 1'b0;
    ring_defaults();
  endtask

  task automatic ring_reset_rise();
    @(posedge ring_clk);
    #(4.21);
    ring_rst_n = 1'b1;
    ring_rise_time = $realtime;
    ring_reset_quiet_time = $realtime + (TAKE_HOLD_CYCLES + CDC_RING_CYCLES) * RING_PERIOD_NS;
    config_settled_time = ring_reset_quiet_time;
  endtask

  // Back-to-back read frames from the cycle after ring_rst_n rises, so the first one served is the first access
  task automatic ring_reads_from_release(int frames);
    int seq;
    int header_seq;
    int served = 0;
    int data_seqs [$];
    for (int k = 0; k < frames; k++) begin
      ring_put(1'b1, ring_header(0, 1'b0, k % LANES, REG_WINDOW), header_seq);
      ring_put(1'b0, 32'(random_next()), seq);
      data_seqs.push_back(seq);
    end
    ring_idle(2);
    foreach (data_seqs[k]) begin
      ring_wait_result(data_seqs[k]);
      if (ring_forwarded[data_seqs[k]])
        served++;
      else if (served > 0)
        fail($sformatf("ring frame %0d after release dropped after an earlier one was served", k));
    end
    if (frames * 2 > TAKE_HOLD_CYCLES + 2 && served == 0)
      fail("no ring frame served after ring_rst_n rose");
    $display("ring frames from the release: %0d of %0d served", served, frames);
  endtask

  // Both domains reset, then the bench waits for in_ready. Random numbers are seeded from the test's own
  // name, so a test runs alike alone and after others.
  task automatic start_up(string name, bit again);
    int seed;
    realtime started;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ 32'(seed * 747796405);
    for (int k = 0; k < name.len(); k++)
      random_state = random_state * 33 + 32'(name[k]);
    if (random_state == 0)
      random_state = 1;
    if (again) begin
      reset_bench();
      core_reset_fall();
      ring_reset_fall();
    end
    ring_defaults();
    clear_expectations();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    started = $realtime;
    repeat (12) @(posedge ring_clk);
    #(2.9);
    ring_rst_n = 1'b1;
    ring_rise_time = $realtime;
    ring_reset_quiet_time = $realtime + (TAKE_HOLD_CYCLES + CDC_RING_CYCLES) * RING_PERIOD_NS;
    config_settled_time = ring_reset_quiet_time;
    repeat (TAKE_HOLD_CYCLES + 2) @(posedge ring_clk);
    #(1.33);
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
    while (core_wait_ready) begin
      @(posedge core_clk);
      if ($realtime - started > 2000.0) begin
        fail("in_ready never rose after the reset at the start of a test");
        finish_run();
      end
    end
  endtask

  // Bench state back to where a run starts, for the next test of the run
  task automatic reset_bench();
    abort_streams();
    finish_aborts();
    stream_total = 0;
    fetch_rule = 1'b1;
    strict_rule = 1'b1;
    fetch_paused = 1'b0;
    fetch_idle_percent = 0;
    round_robin = 0;
    beats_blocked = 0;
    fetch_starved = 0;
    out_mode = OUT_HIGH;
    out_ready_percent = 100;
    beat_cycle.delete();
    beat_bytes.delete();
  endtask

  // Tests

  // Four long streams, two literal runs and two copies, fetch unit following the rule
  task automatic test_workload();
    real rate;
    int open_cycle;
    int close_cycle;
    load_case("workload");
    for (int lane = 0; lane < LANES; lane++) begin
      ring_check(lane, REG_FORMAT, 32'd0, "defaults");
      ring_check(lane, REG_WINDOW, 32'(WINDOW_RESET), "defaults");
    end
    release_range(0, 3);
    wait_done(20000, "workload");
    engine_window(0, 3, rate, open_cycle, close_cycle);
    if (close_cycle - open_cycle < 200)
      fail($sformatf("workload window of %0d cycles is too short to measure", close_cycle - open_cycle));
    $display("beats presented but not taken: %0d; cycles with streams to send but no beat allowed: %0d",
             beats_blocked, fetch_starved);
    $display("FIGURE engine_bytes_per_cycle %0.2f", rate);

    // The same window bounds the activity taken for power
    for (int s = 0; s < LANES; s++)
      if (st_open_cycle[s] == open_cycle) begin
        $display("FIGURE power_window_start_ns %0.1f", st_open_time[s]);
        break;
      end
    for (int s = 0; s < LANES; s++)
      if (st_close_cycle[s] == close_cycle) begin
        $display("FIGURE power_window_end_ns %0.1f", st_close_time[s]);
        break;
      end
    wait_lanes_free("workload");
    check_registers("workload");
  endtask

  // One lane in a long copy, three in literal runs, then a fifth and sixth stream
  task automatic test_rule(bit obey);
    real rate;
    int open_cycle;
    int close_cycle;
    load_case("rule");
    fetch_rule = obey;
    strict_rule = obey;
    release_range(0, stream_total - 1);
    wait_done(40000, obey ? "rule" : "rule broken");
    engine_window(0, 3, rate, open_cycle, close_cycle);
    $display("beats presented but not taken while the rule was followed: %0d; cycles with streams to send but no beat allowed: %0d",
             beats_blocked, fetch_starved);
    if (obey) begin
      if (close_cycle - open_cycle < 200)
        fail($sformatf("window of %0d cycles is too short to measure", close_cycle - open_cycle));
      if (rate < 64.0)
        fail($sformatf("engine gave %0.2f bytes a cycle with four streams inside long runs, below 64", rate));
    end
    wait_lanes_free("rule");
    check_registers(obey ? "rule" : "rule broken");
  endtask

  // Short matches with input gaps: determined bytes leave within the flush bound
  task automatic test_gaps();
    int first;
    bit [LANES-1:0] used;
    load_case("gaps");
    first = stream_total - LANES;
    for (int s = 0; s < first; s++) begin
      release_stream(s);
      wait_done(20000, "gaps");
    end

    // The last four run side by side, so that every lane meets the pauses
    release_range(first, stream_total - 1);
    wait_done(20000, "gaps in every lane");
    used = '0;
    for (int s = first; s < stream_total; s++) begin
      $display("gaps in every lane: stream %0d (ID %0d) on lane %0d", s, st_id[s], st_lane[s]);
      if (st_lane[s] != NONE)
        used[st_lane[s]] = 1'b1;
    end
    if (used != '1)
      fail($sformatf("gaps in every lane: the last %0d streams used lanes %b", LANES, used));
    wait_lanes_free("gaps");
    check_registers("gaps");
  endtask

  // Short beats before in_last, one stream at a time so that STATUS shows each one's cause
  task automatic test_short_beat();
    int lane;
    load_case("short_beat");
    for (int s = 0; s < stream_total; s++) begin
      release_stream(s);
      wait_done(20000, "short beats");
      lane = st_lane[s];
      if (lane == NONE) begin
        fail($sformatf("stream %0d was never seen on a lane", s));
        continue;
      end
      repeat (CDC_RING_CYCLES + 2) @(posedge ring_clk);
      ring_check(lane, REG_STATUS, {29'b0, 2'(expect_cause[lane]), expect_error[lane]},
                 $sformatf("STATUS after stream %0d", s));

      // Writes of 0 to bit 0 and to the cause bits change nothing; a 1 clears bit 0 alone
      ring_write(lane, REG_STATUS, 32'h0000_0006);
      ring_check(lane, REG_STATUS, {29'b0, 2'(expect_cause[lane]), expect_error[lane]}, "STATUS after writing 0 to bit 0");
      ring_write(lane, REG_STATUS, 32'h0000_0001);
      expect_error[lane] = 1'b0;
      ring_check(lane, REG_STATUS, {29'b0, 2'(expect_cause[lane]), 1'b0}, "STATUS read right after its clear");
    end
    wait_lanes_free("short beats");
    check_registers("short beats");
  endtask

  // Error early in long streams, and IDs reused in the cycle after in_last
  task automatic test_early_error();
    strict_rule = 1'b0;
    // Fetch following the rule apart from the reused IDs
    release_stream(0);
    release_stream(2);
    release_stream(4);
    release_stream(5);
    release_chained(1, 0);
    release_chained(3, 2);
    wait_done(40000, "early errors");
    if (st_present_cycle[1] != st_last_cycle[0] + 1 || st_present_cycle[3] != st_last_cycle[2] + 1)
      fail("bench: a reused ID was not presented in the cycle after in_last");
    wait_lanes_free("early errors");
    check_registers("early errors");

    // Fetch unit ignoring the rule
    fetch_rule = 1'b0;
    release_stream(6);
    release_stream(8);
    release_stream(9);
    release_chained(7, 6);
    wait_done(40000, "early errors, rule broken");
    wait_lanes_free("early errors, rule broken");
    check_registers("early errors, rule broken");
  endtask

  // Core reset alone in mid-traffic after even and odd numbers of window writes
  task automatic core_reset_with_stream(int first_after, string what);
    logic [31:0] value;
    core_reset_fall();
    wait_cycles(TAKE_HOLD_CYCLES + 2);
    release_stream(first_after);

    // Ring served normally while the core is in reset
    repeat (STATUS_SET_RING_CYCLES) @(posedge ring_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      ring_check(lane, REG_STATUS, 32'h8000_0000, {what, ", core in reset"});
      ring_check(lane, REG_IN_BYTES, 32'h0, {what, ", core in reset"});
      ring_check(lane, REG_OUT_BYTES, 32'h0, {what, ", core in reset"});
      ring_check(lane, REG_STREAMS, 32'h0, {what, ", core in reset"});
      ring_read(lane, REG_WINDOW, value);
      ring_read(lane, REG_FORMAT, value);
    end
    if (st_first_cycle[first_after] != NONE)
      fail($sformatf("%s: a beat transferred while the core domain was in reset", what));
    core_reset_rise();

    // The waiting stream goes in the first cycle in_ready allows
    wait_cycles(2);
    while (core_wait_ready)
      @(posedge core_clk);
    wait_cycles(2);
    if (st_first_cycle[first_after] != core_ready_cycle)
      fail($sformatf("%s: first stream after reset transferred in cycle %0d, in_ready was first high in cycle %0d",
                     what, st_first_cycle[first_after], core_ready_cycle));
    repeat (READY_AFTER_RESET_RING_CYCLES) @(posedge ring_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      ring_read(lane, REG_STATUS, value);
      if (value[31] !== 1'b0)
        fail($sformatf("%s: lane %0d STATUS bit 31 still set %0d ring cycles after the reset", what, lane,
                       READY_AFTER_RESET_RING_CYCLES));
    end
  endtask

  task automatic test_core_reset();
    // Even number of writes (two per lane)
    load_case("core_reset");
    out_mode = OUT_LOW;
    release_range(0, 3);
    wait_cycles(200);
    write_windows(40000);
    write_windows(1000);

    // With out_ready low the input FIFOs fill, and the fetch unit ignores the
    // rule here, so beats wait in the dispatcher with their input words
    // reserved when the reset falls
    fetch_rule = 1'b0;
    wait_cycles(100);
    core_reset_with_stream(8, "core reset after two window writes");
    fetch_rule = 1'b1;
    out_mode = OUT_HIGH;

    // Every lane takes a stream of several beats after the reset
    release_range(4, 5);
    release_range(12, 13);
    wait_done(20000, "core reset");
    wait_lanes_free("core reset");
    check_registers("after a core reset following two window writes");

    // Odd number of writes (three per lane)
    out_mode = OUT_RANDOM;
    out_ready_percent = 10;
    release_range(6, 7);
    wait_cycles(150);
    write_windows(2000);
    wait_cycles(100);
    core_reset_with_stream(9, "core reset after three window writes");
    out_mode = OUT_HIGH;
    release_stream(10);
    wait_done(20000, "core reset");
    wait_lanes_free("core reset");
    check_registers("after a core reset following three window writes");

    // Both domains in reset and the core released first, so in_ready waits for the ring and its defaults
    core_reset_fall();
    ring_reset_fall();
    repeat (TAKE_HOLD_CYCLES + 2) @(posedge ring_clk);
    core_reset_rise();
    repeat (3 * CDC_RING_CYCLES) @(posedge ring_clk);
    if (!core_wait_ready)
      fail("in_ready rose while the ring domain was in reset");
    ring_reset_rise();
    while (core_wait_ready) begin
      @(posedge core_clk);
      if ($realtime > ring_reset_quiet_time + READY_AFTER_RESET_RING_CYCLES * RING_PERIOD_NS) begin
        fail("in_ready did not rise after both resets ended");
        break;
      end
    end
    release_stream(11);
    wait_done(20000, "both resets");
    wait_lanes_free("both resets");
    check_registers("after both resets");
  endtask

  // Ring reset alone in mid-traffic after even and odd numbers of window writes
  task automatic ring_reset_in_traffic(int long_stream, int after, string what);
    logic [31:0] value;
    bit forwarded;
    out_mode = OUT_LOW;
    release_stream(long_stream);
    wait_sent(long_stream, 1, 2000);
    wait_cycles(100);
    ring_reset_fall();
    $display("ring_rst_n falls with %0d streams in flight", open_or_draining());
    release_stream(long_stream + 1);
    repeat (TAKE_HOLD_CYCLES) @(posedge ring_clk);
    ring_frame(0, 1'b0, 0, REG_WINDOW, 32'h5555_aaaa, 0, value, forwarded);
    if (forwarded)
      fail($sformatf("%s: a ring frame went through during the ring reset", what));
    ring_reset_rise();
    ring_reads_from_release(8);
    for (int lane = 0; lane < LANES; lane++)
      ring_check(lane, REG_STATUS, 32'h0, {what, ", STATUS after the ring reset"});
    repeat (CDC_RING_CYCLES) @(posedge ring_clk);
    out_mode = OUT_HIGH;
    wait_done(20000, what);
    release_stream(after);
    wait_done(20000, what);
    wait_lanes_free(what);
  endtask

  task automatic test_ring_reset();
    load_case("ring_reset");

    // Even number of writes (two per lane)
    write_windows(30000);
    write_windows(1000);
    ring_reset_in_traffic(0, 2, "ring reset after two window writes");
    check_registers("after a ring reset following two window writes");

    // Odd number of writes (three per lane)
    write_windows(500);
    write_windows(7000);
    write_windows(1000);
    ring_reset_in_traffic(3, 5, "ring reset after three window writes");
    check_registers("after a ring reset following three window writes");
  endtask

  // Ring framing, hop counts, a reset released inside a frame, and the register map
  task automatic test_ring_frames();
    logic [31:0] value;
    logic [31:0] want;
    bit forwarded;
    int seq;
    load_case("ring_frames");

    // Register map and defaults
    for (int lane = 0; lane < 16; lane++)
      for (int register = 0; register < 16; register++) begin
        ring_frame(0, 1'b0, lane, register, 32'(random_next()), random_below(3), value, forwarded);
        if (lane < LANES && register >= REG_STATUS && register <= REG_STREAMS && value !== 32'h0)
          fail($sformatf("lane %0d register %0d reads %h before any traffic", lane, register, value));
      end
    // Writes to absent lanes and registers, and to read-only registers, are ignored
    for (int lane = 4; lane < 16; lane += 5)
      for (int register = 0; register < 16; register += 3) begin
        ring_write(lane, register, 32'hffff_ffff);
        ring_check(lane, register, 32'h0, "absent lane after a write");
      end
    for (int register = 6; register < 16; register++) begin
      ring_write(1, register, 32'h0000_0001);
      ring_check(1, register, 32'h0, "absent register after a write");
    end
    release_stream(0);
    wait_done(20000, "ring frames");
    wait_lanes_free("ring frames");
    for (int register = REG_IN_BYTES; register <= REG_STREAMS; register++)
      ring_write(st_lane[0] == NONE ? 0 : st_lane[0], register, 32'h0000_0000);

    // Bits above a field read 0
    ring_write(3, REG_FORMAT, 32'hffff_fffe);
    ring_write(3, REG_WINDOW, 32'hfedc_1234);
    ring_check(3, REG_FORMAT, 32'h0, "FORMAT written with bit 0 clear");
    ring_check(3, REG_WINDOW, 32'h1234, "WINDOW written with upper bits set");
    ring_write(3, REG_FORMAT, 32'h8000_0001);
    ring_check(3, REG_FORMAT, 32'h1, "FORMAT written with upper bits set");
    ring_write(3, REG_FORMAT, 32'h0);
    ring_write(3, REG_WINDOW, 32'(WINDOW_RESET));

    // Frames for other engines pass unchanged
    ring_frame(1, 1'b1, 0, REG_WINDOW, 32'h0000_0123, 0, value, forwarded);
    ring_frame(1, 1'b0, 0, REG_WINDOW, 32'h1357_9bdf, 2, value, forwarded);
    ring_frame(255, 1'b1, 2, REG_FORMAT, 32'h0000_0001, 0, value, forwarded);
    ring_check(0, REG_WINDOW, 32'(WINDOW_RESET), "after a frame for the next engine");
    ring_check(2, REG_FORMAT, 32'd0, "after a frame for another engine");

    // A data word with no header, and a second header replacing the first
    ring_put(1'b0, 32'h0080_0001, seq);
    ring_idle(1);
    ring_put(1'b1, ring_header(0, 1'b1, 0, REG_WINDOW), seq);
    ring_put(1'b1, ring_header(0, 1'b0, 1, REG_FORMAT), seq);
    ring_put(1'b0, 32'h0000_0042, seq);
    ring_idle(2);
    ring_check(0, REG_WINDOW, 32'(WINDOW_RESET), "after an abandoned frame");

    // Ring reset released between a frame's header and its data word
    ring_reset_fall();
    repeat (TAKE_HOLD_CYCLES + 2) @(posedge ring_clk);
    ring_put(1'b1, ring_header(0, 1'b1, 1, REG_WINDOW), seq);
    ring_idle(1);
    ring_reset_rise();
    repeat (TAKE_HOLD_CYCLES + 1) @(posedge ring_clk);
    ring_put(1'b0, 32'h0080_0011, seq);
    ring_put(1'b0, 32'h0000_0500, seq);
    ring_idle(2);
    ring_check(1, REG_WINDOW, 32'(WINDOW_RESET), "after a ring reset released inside a frame");
    ring_check(1, REG_FORMAT, 32'd0, "after a ring reset released inside a frame");
    configure(0, 777);
    for (int lane = 0; lane < LANES; lane++)
      ring_check(lane, REG_WINDOW, 32'd777, "written after a ring reset");
    release_stream(1);
    wait_done(20000, "ring frames");

    // Access from the first cycle after a ring reset
    ring_reset_fall();
    repeat (6) @(posedge ring_clk);
    ring_reset_rise();
    ring_reads_from_release(10);
    configure(0, 600);
    release_stream(2);
    wait_done(20000, "ring frames");
    wait_lanes_free("ring frames");
    check_registers("ring frames");
  endtask

  // Long and patterned back-pressure at out_*
  task automatic test_backpressure();
    load_case("backpressure");
    out_mode = OUT_LOW;
    release_range(0, 3);
    wait_cycles(3000);
    out_mode = OUT_ALTERNATE;
    wait_cycles(400);
    out_mode = OUT_RANDOM;
    out_ready_percent = 30;
    release_range(4, 5);
    wait_cycles(1500);
    out_mode = OUT_LOW;
    wait_cycles(700);
    out_mode = OUT_RANDOM;
    out_ready_percent = 85;
    wait_done(60000, "back-pressure");
    out_mode = OUT_HIGH;
    wait_lanes_free("back-pressure");
    check_registers("back-pressure");

    // Every lane ends its stream while its output FIFO stays full
    out_mode = OUT_RANDOM;
    out_ready_percent = 10;
    release_range(6, 9);
    wait_done(60000, "stream ends under back-pressure");
    out_mode = OUT_HIGH;
    wait_lanes_free("stream ends under back-pressure");
    check_registers("stream ends under back-pressure");
  endtask

  // Snappy streams, LZ4 edge cases, then a format and window of its own on each lane
  task automatic test_formats();
    int first_lz4;
    int first_placed;
    load_case("formats");
    first_lz4 = 0;
    while (first_lz4 < stream_total && st_format[first_lz4] == 1)
      first_lz4++;
    first_placed = stream_total - 2 * LANES;
    configure(1, st_window[0]);
    settle_config();
    for (int s = 0; s < first_lz4; s++)
      release_stream(s);
    wait_done(30000, "Snappy streams");
    wait_lanes_free("Snappy streams");
    check_registers("Snappy streams");
    configure(0, st_window[first_lz4]);
    settle_config();
    for (int s = first_lz4; s < first_placed; s++)
      release_stream(s);
    wait_done(30000, "LZ4 streams");
    wait_lanes_free("LZ4 streams");
    check_registers("LZ4 streams");

    place_per_lane(first_placed, "a configuration per lane");
    place_per_lane(first_placed + LANES, "the formats swapped between lanes");
  endtask

  // With every lane free, streams presented in turn take lanes 0 to 3
  task automatic place_per_lane(int first, string what);
    for (int lane = 0; lane < LANES; lane++) begin
      ring_write(lane, REG_FORMAT, 32'(st_format[first + lane]));
      ring_write(lane, REG_WINDOW, 32'(st_window[first + lane]));
    end
    settle_config();
    round_robin = 0;
    for (int lane = 0; lane < LANES; lane++)
      release_on_lane(first + lane, lane);
    wait_done(30000, what);
    for (int lane = 0; lane < LANES; lane++)
      if (st_lane[first + lane] != lane)
        fail($sformatf("stream %0d went to lane %0d, not to the lowest free lane %0d", first + lane,
                       st_lane[first + lane], lane));
    wait_lanes_free(what);
    check_registers(what);
  endtask

  // Random timing at both ports, the fetch unit switching between following and breaking the rule
  task automatic test_mixed();
    int next_stream = 0;
    int rounds = 0;
    load_case("mixed");
    strict_rule = 1'b0;
    out_mode = OUT_RANDOM;
    out_ready_percent = 60;
    fetch_idle_percent = 15;
    while (next_stream < stream_total || !all_done()) begin
      if (next_stream < stream_total && active.size() < 6) begin
        release_stream(next_stream);
        next_stream++;
      end
      wait_cycles(20 + random_below(80));
      if (random_below(8) == 0)
        fetch_rule = ~fetch_rule;
      if (random_below(6) == 0)
        out_ready_percent = 20 + random_below(81);
      rounds++;
      if (rounds > 2000) begin
        fail("mixed: streams still open after 2000 rounds");
        finish_run();
      end
    end
    fetch_rule = 1'b1;
    out_mode = OUT_HIGH;
    wait_done(20000, "mixed");
    wait_lanes_free("mixed");
    check_registers("mixed");
  endtask

  // Lane 0's stream fails early while the rest of its input is still queued or arriving. The lane is freed
  // once its error beat has left and its in_last beat has been accepted, ahead of the discards, and the
  // next stream goes to lane 0 behind that tail. The streams on lanes 1 to 3 are held after their first
  // beat, so that lane 0 frees first and has the packer to itself.
  task automatic freed_lane_round(int failed, string what);
    int next;
    int discard_cycles;
    next = failed + 4;
    for (int s = failed + 1; s <= failed + 3; s++)
      st_paused[s] = 1'b1;
    round_robin = 0;
    release_range(failed, next);
    while (!st_bound_seen[next])
      wait_cycles(1);
    for (int s = failed + 1; s <= failed + 3; s++)
      st_paused[s] = 1'b0;
    wait_done(8000, what);
    for (int s = failed; s <= failed + 3; s++)
      expect_lane(s, s - failed, what);
    expect_lane(next, 0, what);
    discard_cycles = st_first_out[next] - st_first_cycle[next];
    $display("%s: error end out in cycle %0d, in_last in %0d; next stream in %0d, bound in %0d, out in %0d",
             what, st_done_cycle[failed], st_last_cycle[failed], st_first_cycle[next], st_bind_cycle[next],
             st_first_out[next]);
    if (discard_cycles < FREED_TAIL_CYCLES)
      fail($sformatf("%s: bench: the next stream's first beat left %0d cycles after it went in, so little was queued ahead of it",
                     what, discard_cycles));
    wait_lanes_free(what);
    check_registers(what);
  endtask

  task automatic test_freed_lane();
    load_case("freed_lane");
    freed_lane_round(0, "failed stream queued whole");
    freed_lane_round(5, "failed stream longer than the input FIFO");
  endtask

  task automatic write_formats(logic [3:0] formats);
    for (int lane = 0; lane < LANES; lane++)
      ring_write(lane, REG_FORMAT, 32'(formats[lane]));
    settle_config();
  endtask

  task automatic expect_lane(int s, int lane, string what);
    if (st_lane[s] != lane)
      fail($sformatf("%s: stream %0d (ID %0d, format %0d) went to lane %0d, expected %0d", what, s, st_id[s],
                     st_format[s], st_lane[s], lane));
  endtask

  // Streams bound by their format, lowest lane of that format first
  task automatic test_format_bind();
    int written;
    load_case("format_bind");

    // Lanes LZ4, Snappy, LZ4, LZ4: Snappy goes to lane 1 beside a busy lane 0, and after lane 0 frees
    write_formats(4'b0010);
    release_stream(0);
    wait_sent(0, 1, 200);
    release_stream(1);
    wait_done(8000, "Snappy beside a busy LZ4 lane");
    wait_lanes_free("Snappy beside a busy LZ4 lane");
    release_stream(2);
    wait_done(8000, "Snappy with every lane free");
    expect_lane(0, 0, "one LZ4 lane busy");
    expect_lane(1, 1, "one LZ4 lane busy");
    expect_lane(2, 1, "every lane free");
    wait_lanes_free("Snappy with every lane free");
    check_registers("lanes LZ4, Snappy, LZ4, LZ4");

    // Lanes LZ4, LZ4, Snappy, Snappy, all free
    write_formats(4'b1100);
    round_robin = 0;
    release_range(3, 6);
    wait_done(8000, "formats in turn");
    expect_lane(3, 2, "formats in turn");
    expect_lane(4, 0, "formats in turn");
    expect_lane(5, 3, "formats in turn");
    expect_lane(6, 1, "formats in turn");
    wait_lanes_free("formats in turn");
    check_registers("lanes LZ4, LZ4, Snappy, Snappy");

    // Lanes LZ4, LZ4, LZ4, Snappy. Once the Snappy stream on lane 3 has sent its in_last beat, a second
    // Snappy stream, sent against the rule, waits at the head with three lanes free, and the LZ4 stream
    // behind it waits too. Sent any earlier, it would stop the engine for good.
    write_formats(4'b1000);
    release_stream(7);
    while (st_last_cycle[7] == NONE)
      wait_cycles(1);
    fetch_rule = 1'b0;
    strict_rule = 1'b0;
    round_robin = 0;
    release_stream(8);
    release_stream(9);
    wait_done(8000, "stream with no free lane of its format");
    expect_lane(7, 3, "no free lane of its format");
    expect_lane(8, 3, "no free lane of its format");
    expect_lane(9, 0, "behind a waiting stream");
    if (st_bind_cycle[8] <= st_done_cycle[7])
      fail($sformatf("stream 8 showed bound in cycle %0d, before stream 7 left lane 3 in cycle %0d",
                     st_bind_cycle[8], st_done_cycle[7]));
    if (st_bind_cycle[9] < st_bind_cycle[8])
      fail($sformatf("stream 9 bound in cycle %0d, ahead of stream 8 in front of it (cycle %0d)",
                     st_bind_cycle[9], st_bind_cycle[8]));
    $display("waiting Snappy stream: sent in cycle %0d, lane 3 freed in %0d, bound in %0d; LZ4 stream behind it bound in %0d",
             st_first_cycle[8], st_done_cycle[7], st_bind_cycle[8], st_bind_cycle[9]);
    wait_lanes_free("stream with no free lane of its format");
    fetch_rule = 1'b1;
    strict_rule = 1'b1;
    check_registers("lanes LZ4, LZ4, LZ4, Snappy");

    // Lanes LZ4, Snappy, Snappy, Snappy. An LZ4 stream is bound to lane 0 behind the queued tail of a
    // failed one, and lane 0 is rewritten to Snappy and a window of 100 before that stream reaches the lane.
    // It must run on the format and window it was bound with.
    write_formats(4'b1110);
    release_stream(10);
    wait_sent(10, 1, 200);
    release_stream(11);
    while (!st_bound_seen[11])
      wait_cycles(1);
    ring_write(0, REG_FORMAT, 32'd1);
    ring_write(0, REG_WINDOW, 32'd100);
    written = core_cycle;
    wait_done(8000, "lane rewritten after binding");
    expect_lane(11, 0, "lane rewritten after binding");
    $display("stream 11 bound in cycle %0d, lane 0 rewritten by cycle %0d, first out beat in cycle %0d",
             st_bind_cycle[11], written, st_first_out[11]);
    wait_lanes_free("lane rewritten after binding");
    check_registers("lane 0 rewritten after binding");
  endtask

  // Lane state of the last eight cycles
  logic [3:0] busy_history [8];

  always @(negedge core_clk) begin
    #(core_period_ns * 0.45);
    busy_history[core_cycle % 8] = in_lane_busy;
  end

  // The binding of a first beat shows two cycles after it transfers. Lanes 0 to 2 hold streams that still
  // need input and lane 3 is free; D takes lane 3 and E, which the rule holds until D shows bound, then
  // waits for a free lane. With +early_second E goes in the cycle after D, while lane 3 still shows free,
  // and blocks the port with every lane waiting for beats behind it.
  task automatic test_status_latency();
    int d_cycle;
    load_case("status_latency");
    release_range(0, 2);
    while (!st_bound_seen[0] || !st_bound_seen[1] || !st_bound_seen[2])
      wait_cycles(1);
    release_stream(3);
    if ($test$plusargs("early_second"))
      release_after_first(4, 3);
    else
      release_stream(4);
    wait_sent(3, 1, 200);
    d_cycle = st_first_cycle[3];
    for (int s = 0; s < 3; s++)
      if (st_last_cycle[s] != NONE)
        fail($sformatf("bench: stream %0d had sent all its input when D went in", s));
    wait_cycles(4);
    if (busy_history[(d_cycle + 1) % 8][3] !== 1'b0)
      fail($sformatf("lane 3 already showed busy in cycle %0d, the cycle after D's first beat", d_cycle + 1));
    $display("status latency: D's first beat in cycle %0d, lane 3 still free in %0d, D shown bound on lane %0d in %0d",
             d_cycle, d_cycle + 1, st_lane[3], st_bind_cycle[3]);
    wait_done(4000, "status latency");
    expect_lane(3, 3, "status latency");
    if (st_first_cycle[4] < st_bind_cycle[3])
      fail($sformatf("E went in in cycle %0d, before D showed bound in cycle %0d", st_first_cycle[4], st_bind_cycle[3]));
    $display("status latency: E's first beat in cycle %0d, bound on lane %0d in %0d", st_first_cycle[4], st_lane[4],
             st_bind_cycle[4]);
    wait_lanes_free("status latency");
    check_registers("status latency");
  endtask

  // A long core reset leaves a copy request pending, since the ring side raises it and never sees an
  // acknowledge, so the copy it holds is older than writes made later in the reset. Streams sent in the
  // first cycle after the reset must run on those writes: the probes error only with the new window.
  task automatic test_core_reset_config();
    load_case("core_reset_config");
    configure(0, 40000);
    settle_config();
    core_reset_fall();
    repeat (CDC_RING_CYCLES) @(posedge ring_clk);
    write_windows(1000);
    ring_write(2, REG_FORMAT, 32'd1);
    ring_write(3, REG_FORMAT, 32'd1);
    release_stream(0);
    release_stream(1);
    core_reset_rise();
    while (core_wait_ready)
      wait_cycles(1);
    $display("in_ready rose %0.1f ns after core_rst_n", $realtime - core_rise_time);
    wait_done(8000, "configuration written during a core reset");
    if (st_first_cycle[0] != core_ready_cycle)
      fail($sformatf("first stream after reset transferred in cycle %0d, in_ready was first high in cycle %0d",
                     st_first_cycle[0], core_ready_cycle));
    expect_lane(0, 0, "configuration written during a core reset");
    expect_lane(1, 2, "configuration written during a core reset");
    release_stream(2);
    wait_done(8000, "after the probes");
    wait_lanes_free("configuration written during a core reset");
    check_registers("configuration written during a core reset");
  endtask

  // Watchdog
  initial begin
    #(100_000.0);
    fail("watchdog: the run did not finish in 100 us of simulated time");
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload":          test_workload();
      "rule":              test_rule(1'b1);
      "rule_broken":       test_rule(1'b0);
      "gaps":              test_gaps();
      "short_beat":        test_short_beat();
      "early_error":       begin load_case("early_error"); test_early_error(); end
      "core_reset":        test_core_reset();
      "ring_reset":        test_ring_reset();
      "ring_frames":       test_ring_frames();
      "backpressure":      test_backpressure();
      "formats":           test_formats();
      "mixed":             test_mixed();
      "freed_lane":        test_freed_lane();
      "format_bind":       test_format_bind();
      "status_latency":    test_status_latency();
      "core_reset_config": test_core_reset_config();
      default:             fail($sformatf("unknown test %s", name));
    endcase
    wait_cycles(100);
  endtask

  // +test takes a name, or several joined by commas, which run in turn from a reset of both domains each
  initial begin
    string names [$];
    int start;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = 0;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = 0;
    $display("run %s, core_clk period %0.3f ns, ring_clk period %0.1f ns", test_name, core_period_ns, RING_PERIOD_NS);
    start = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == ",") begin
        names.push_back(test_name.substr(start, k - 1));
        start = k + 1;
      end
    foreach (names[k]) begin
      $display("test %s", names[k]);
      start_up(names[k], k > 0);
      run_test(names[k]);
    end
    finish_run();
  end

endmodule

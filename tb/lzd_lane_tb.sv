// Self-checking lane testbench, driven by the generated streams in tests/cases
`timescale 1ns/1ps

module lzd_lane_tb;

  localparam int RECORDS = 262144;
  localparam int STREAMS = 256;
  localparam int PROBES = 512;
  localparam int GAPS = 8192;
  localparam int TOKENS = 8192;
  localparam int ERROR_LIMIT = 20;
  localparam int STALL_LIMIT = 4000;
  localparam int CYCLE_LIMIT = 400000;
  localparam int DRAIN_CYCLES = 50;

  // The lane pipes core_rst_n through its own register tree, so its ports
  // are checked from this many cycles after the reset falls.
  localparam int RESET_GRACE = 5;

  localparam logic [7:0] KIND_STREAM = 8'h01;
  localparam logic [7:0] KIND_INPUT = 8'h02;
  localparam logic [7:0] KIND_OUTPUT = 8'h03;
  localparam logic [7:0] KIND_WINDOW = 8'h04;
  localparam logic [7:0] KIND_LATENCY = 8'h05;
  localparam logic [7:0] KIND_RESET = 8'h06;
  localparam logic [7:0] KIND_GAP = 8'h07;
  localparam logic [7:0] KIND_END = 8'hff;

  localparam int WINDOW_LITERAL = 0;
  localparam int WINDOW_COPY = 1;
  localparam int WINDOW_CHECK = 2;
  localparam int WINDOW_SHORT = 4;
  localparam int WINDOW_SHORT_REPORT = 5;

  // DUT ports
  logic         core_clk;
  logic         core_rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_last;
  logic [4:0]   in_count;
  logic         in_ready;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_last;
  logic [4:0]   out_count;
  logic         out_error;
  logic         out_ready;
  logic         cfg_format;
  logic [16:0]  cfg_window;
  logic         stat_error;
  logic [1:0]   stat_cause;

  lzd_lane dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_last    (in_last),
    .in_count   (in_count),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_count  (out_count),
    .out_error  (out_error),
    .out_ready  (out_ready),
    .cfg_format (cfg_format),
    .cfg_window (cfg_window),
    .stat_error (stat_error),
    .stat_cause (stat_cause)
  );

  // Case file
  logic [143:0] records [RECORDS];

  int stream_count;
  int stream_format [STREAMS];
  int stream_window [STREAMS];
  int stream_error [STREAMS];
  int stream_cause [STREAMS];
  int stream_words [STREAMS];
  int stream_bytes [STREAMS];
  int stream_flags [STREAMS];
  int stream_input [STREAMS];
  int stream_output [STREAMS];
  int stream_window_first [STREAMS];
  int stream_window_count [STREAMS];
  int stream_gap_first [STREAMS];
  int stream_gap_count [STREAMS];
  int stream_token_first [STREAMS];
  int stream_token_count [STREAMS];
  int reset_words [STREAMS];
  int reset_delay [STREAMS];
  int reset_hold [STREAMS];

  int window_count;
  int window_stream [PROBES];
  int window_kind [PROBES];
  int window_start [PROBES];
  int window_end [PROBES];
  int window_tokens [PROBES];
  int window_start_cycle [PROBES];
  int window_end_cycle [PROBES];

  int gap_count;
  int gap_words [GAPS];
  int gap_cycles [GAPS];
  int gap_due [GAPS];
  bit gap_exact [GAPS];

  // Measured match tokens, in stream order
  int token_count;
  int token_stream [TOKENS];
  bit token_lone [TOKENS];
  bit token_exposed [TOKENS];
  bit token_chained [TOKENS];
  int token_first_word [TOKENS];
  int token_last_word [TOKENS];
  int token_start [TOKENS];
  int token_copy [TOKENS];
  int token_offset [TOKENS];
  int token_length [TOKENS];
  int token_accept_cycle [TOKENS];
  bit token_behind [TOKENS];
  bit token_stalled [TOKENS];

  // Run settings
  string test_name;
  string case_path;
  string also_name;
  string case_paths [$];
  int seed;
  int in_gap_pct;
  int out_stall_pct;
  int out_stall_burst;
  bit cfg_noise;
  real period_ns;

  function automatic string format_name(int stream);
    return stream_format[stream] ? "Snappy" : "LZ4";
  endfunction

  // Expected output byte of a stream
  function automatic logic [7:0] expected_byte(int stream, int position);
    return records[stream_output[stream] + position / 16][8 * (position % 16) +: 8];
  endfunction

  // Bench state
  int cycle;
  int failures;
  logic [31:0] random_state;

  int reset_left;
  int reset_low_edges;
  int reset_first_cycle;
  bit reset_seen_high;
  int reset_trigger_stream;
  int reset_countdown;
  int resets_done;

  int drive_stream;
  int drive_word;
  int drive_wait;
  int drive_idle_edges;
  bit drive_started [STREAMS];
  int drive_gap;
  int drive_token;

  int gap_check_cycle;
  int gap_check_stream;
  int gap_check_due;
  int gaps_checked;

  int monitor_stream;
  int monitor_position;
  int monitor_token;
  bit abandoned [STREAMS];
  int pulse_stream;
  int stall_left;
  int quiet_cycles;
  int drain_left;

  int words_out;
  int short_words;
  int empty_ends;
  int bytes_out;
  int streams_done;
  int latency_worst;
  int latency_count;
  int latency_held;
  int latency_behind;
  int latency_shared;
  int latency_shared_worst;
  int chained_alone;
  int chained_shared;
  int chained_alone_worst;
  int chained_shared_worst;
  int chained_spread [32];
  int latency_conflict_worst;
  int latency_conflict_count;
  int windows_checked;

  // xorshift, so that every simulator draws the same sequence
  function automatic logic [31:0] step_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int next_random(int range);
    return int'(step_random() % 32'(range));
  endfunction

  function automatic logic [127:0] random_word();
    logic [127:0] word;
    for (int part = 0; part < 4; part++)
      word[32 * part +: 32] = step_random();
    return word;
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= ERROR_LIMIT)
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    if (failures == ERROR_LIMIT) begin
      $display("lane bench: stopping after %0d failures", failures);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  function automatic int stream_done_bytes(int stream);
    if (abandoned[stream] || monitor_stream > stream)
      return stream_bytes[stream];
    if (monitor_stream == stream)
      return monitor_position;
    return 0;
  endfunction

  function automatic int next_live_stream(int stream);
    while (stream < stream_count && abandoned[stream])
      stream++;
    return stream;
  endfunction

  // Bytes still owed, up to and including a stream's due bytes
  function automatic int bytes_owed(int stream, int due);
    int owed;
    owed = due - stream_done_bytes(stream);
    for (int earlier = monitor_stream; earlier < stream; earlier++)
      if (!abandoned[earlier])
        owed += stream_bytes[earlier] - stream_done_bytes(earlier);
    return owed;
  endfunction

  function automatic int first_gap(int stream);
    return stream < stream_count ? stream_gap_first[stream] : gap_count;
  endfunction

  function automatic int first_token(int stream);
    return stream < stream_count ? stream_token_first[stream] : token_count;
  endfunction

  // One measured token, in the cycle its first match bytes leave in a word
  // that ends at byte end
  task automatic measure_token(int token, int stream, int word_end);
    int cycles;
    bit shared;
    string notes;

    if (token_accept_cycle[token] < 0) begin
      fail($sformatf("stream %0d: match bytes at %0d out before their token was accepted", stream, token_copy[token]));
      return;
    end
    cycles = cycle - token_accept_cycle[token];
    shared = word_end > token_copy[token] + token_length[token];
    notes = "";
    if (token_behind[token])
      notes = {notes, ", behind earlier bytes"};
    if (token_stalled[token])
      notes = {notes, ", output held"};
    if (token_exposed[token])
      notes = {notes, ", bank conflict"};
    if (shared)
      notes = {notes, ", word shared with later bytes"};
    $display("latency: stream %0d, %0s, token at byte %0d (alignment %0d), %0d literals, offset %0d, length %0d: in cycle %0d, out cycle %0d, %0d cycles%s",
             stream, format_name(stream), token_start[token], token_start[token] % 16,
             token_copy[token] - token_start[token], token_offset[token], token_length[token],
             token_accept_cycle[token], cycle, cycles, notes);
    if (token_lone[token] && (token_behind[token] || token_stalled[token] || shared))
      fail($sformatf("stream %0d: token at byte %0d was to be alone in the lane", stream, token_start[token]));
    if (token_stalled[token])
      latency_held++;
    else if (token_behind[token])
      latency_behind++;
    else if (token_exposed[token]) begin
      if (cycles > latency_conflict_worst)
        latency_conflict_worst = cycles;
      latency_conflict_count++;
    end else if (token_chained[token]) begin
      // The population of tokens with further tokens in their input word is
      // judged once, at the end of the run, so that all of it is measured.
      chained_spread[cycles < 31 ? cycles : 31]++;
      if (shared) begin
        chained_shared++;
        if (cycles > chained_shared_worst)
          chained_shared_worst = cycles;
      end else begin
        chained_alone++;
        if (cycles > chained_alone_worst)
          chained_alone_worst = cycles;
      end
    end else begin
      if (cycles > latency_worst)
        latency_worst = cycles;
      latency_count++;
      if (shared) begin
        latency_shared++;
        if (cycles > latency_shared_worst)
          latency_shared_worst = cycles;
      end

      if (cycles > 9)
        fail($sformatf("stream %0d: token at byte %0d took %0d cycles without contention, above 9", stream,
                       token_start[token], cycles));
    end
  endtask

  // Clock and case loading
  initial begin
    int index;
    int stream;
    int first_stream;
    logic [7:0] kind;
    logic [127:0] payload;

    core_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    in_valid = 1'b0;
    in_data = '0;
    in_last = 1'b0;
    in_count = 5'd0;
    out_ready = 1'b0;
    cfg_format = 1'b0;
    cfg_window = 17'h10000;
    cycle = 0;
    failures = 0;
    reset_left = 20;
    reset_low_edges = 0;
    reset_first_cycle = -1000;
    reset_seen_high = 0;
    reset_trigger_stream = -1;
    reset_countdown = -1;
    resets_done = 0;
    drive_stream = 0;
    drive_word = 0;
    drive_wait = 0;
    drive_idle_edges = 0;
    gap_check_cycle = -1;
    gap_check_stream = 0;
    gap_check_due = 0;
    gaps_checked = 0;
    monitor_stream = 0;
    monitor_position = 0;
    pulse_stream = 0;
    stall_left = 0;
    quiet_cycles = 0;
    drain_left = -1;
    words_out = 0;
    short_words = 0;
    empty_ends = 0;
    bytes_out = 0;
    streams_done = 0;
    latency_worst = 0;
    latency_count = 0;
    latency_held = 0;
    latency_behind = 0;
    latency_shared = 0;
    latency_shared_worst = 0;
    chained_alone = 0;
    chained_shared = 0;
    chained_alone_worst = 0;
    chained_shared_worst = 0;
    for (int cycles = 0; cycles < 32; cycles++)
      chained_spread[cycles] = 0;
    latency_conflict_worst = 0;
    latency_conflict_count = 0;
    windows_checked = 0;
    drive_gap = 0;
    drive_token = 0;
    monitor_token = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      drive_started[stream] = 0;
      abandoned[stream] = 0;
    end

    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // timing stress per run
    in_gap_pct = 0;
    out_stall_pct = 0;
    out_stall_burst = 8;
    cfg_noise = 0;
    case (test_name)
      "errors", "snappy", "short": begin
        in_gap_pct = 10;
        out_stall_pct = 10;
      end
      "backpressure": begin
        in_gap_pct = 30;
        out_stall_pct = 30;
        out_stall_burst = 30;
      end
      "reset": begin
        in_gap_pct = 10;
        out_stall_pct = 20;
        cfg_noise = 1;
      end
      "random": begin
        in_gap_pct = 10 * (seed % 5);
        out_stall_pct = 15 * (seed % 4);
        cfg_noise = seed % 2 == 0;
      end
      default: begin
      end
    endcase
    void'($value$plusargs("in_gap_pct=%d", in_gap_pct));
    void'($value$plusargs("out_stall_pct=%d", out_stall_pct));
    if ($test$plusargs("cfg_noise"))
      cfg_noise = 1;

    random_state = 32'h9e3779b9 ^ 32'(seed * 32'h2545f491);
    if (random_state == 0)
      random_state = 32'h1;

    // A run can take the streams of a second case file after its own
    if (!$value$plusargs("cases=%s", case_path))
      case_path = {"tests/cases/lane_", test_name, ".hex"};
    case_paths.push_back(case_path);
    if ($value$plusargs("also=%s", also_name))
      case_paths.push_back({"tests/cases/lane_", also_name, ".hex"});
    for (index = 0; index < RECORDS; index++)
      records[index] = {8'hff, 136'd0};

    // index the records, each file from the end record of the one before
    stream_count = 0;
    window_count = 0;
    gap_count = 0;
    token_count = 0;
    index = 0;
    foreach (case_paths[file]) begin
      case_path = case_paths[file];
      $readmemh(case_path, records, index);
      first_stream = stream_count;
      stream = -1;
      while (index < RECORDS) begin
        kind = records[index][143:136];
        payload = records[index][127:0];
        if (kind == KIND_END)
          break;
        case (kind)
          KIND_STREAM: begin
            stream = stream_count;
            stream_count++;
            if (stream_count > STREAMS)
              $fatal(1, "BENCH FAIL: more than %0d streams in %s", STREAMS, case_path);
            stream_format[stream] = int'(payload[0]);
            stream_window[stream] = int'({payload[35], payload[31:16]});
            stream_error[stream] = int'(payload[32]);
            stream_cause[stream] = int'(payload[34:33]);
            stream_words[stream] = int'(payload[79:48]);
            stream_bytes[stream] = int'(payload[111:80]);
            stream_flags[stream] = int'(records[index][135:128]);
            stream_input[stream] = index + 1;
            stream_output[stream] = index + 1 + stream_words[stream];
            stream_window_first[stream] = window_count;
            stream_window_count[stream] = 0;
            stream_gap_first[stream] = gap_count;
            stream_gap_count[stream] = 0;
            stream_token_first[stream] = token_count;
            stream_token_count[stream] = 0;
            reset_words[stream] = -1;
            reset_delay[stream] = 0;
            reset_hold[stream] = 0;
            index = stream_output[stream] + (stream_bytes[stream] + 15) / 16;
            continue;
          end
          KIND_WINDOW: begin
            if (window_count == PROBES)
              $fatal(1, "BENCH FAIL: more than %0d windows in %s", PROBES, case_path);
            window_stream[window_count] = stream;
            window_kind[window_count] = int'(records[index][135:128]);
            window_start[window_count] = int'(payload[31:0]);
            window_end[window_count] = int'(payload[63:32]);
            window_tokens[window_count] = int'(payload[95:64]);
            window_start_cycle[window_count] = -1;
            window_end_cycle[window_count] = -1;
            window_count++;
            stream_window_count[stream]++;
          end
          KIND_LATENCY: begin
            if (token_count == TOKENS)
              $fatal(1, "BENCH FAIL: more than %0d measured tokens in %s", TOKENS, case_path);
            token_stream[token_count] = stream;
            token_lone[token_count] = records[index][128];
            token_exposed[token_count] = records[index][129];
            token_chained[token_count] = records[index][130];
            token_last_word[token_count] = int'(payload[31:0]);
            token_copy[token_count] = int'(payload[63:32]);
            token_start[token_count] = int'(payload[63:32]) - int'(payload[79:64]);
            token_first_word[token_count] = int'(payload[31:0]) - int'(payload[87:80]);
            token_offset[token_count] = int'(payload[104:88]);
            token_length[token_count] = int'(payload[127:105]);
            token_accept_cycle[token_count] = -1;
            token_behind[token_count] = 0;
            token_stalled[token_count] = 0;
            if (stream_token_count[stream] > 0 && token_last_word[token_count] <= token_last_word[token_count - 1])
              $fatal(1, "BENCH FAIL: record %0d of %s: measured tokens out of order", index, case_path);
            token_count++;
            stream_token_count[stream]++;
          end
          KIND_RESET: begin
            reset_words[stream] = int'(payload[31:0]);
            reset_delay[stream] = int'(payload[63:32]);
            reset_hold[stream] = int'(payload[95:64]);
          end
          KIND_GAP: begin
            if (gap_count == GAPS)
              $fatal(1, "BENCH FAIL: more than %0d gaps in %s", GAPS, case_path);
            if (stream_gap_count[stream] > 0 && int'(payload[31:0]) <= gap_words[gap_count - 1])
              $fatal(1, "BENCH FAIL: record %0d of %s: gaps out of order", index, case_path);
            gap_words[gap_count] = int'(payload[31:0]);
            gap_cycles[gap_count] = int'(payload[63:32]);
            gap_due[gap_count] = int'(payload[95:64]);
            gap_exact[gap_count] = records[index][128];
            gap_count++;
            stream_gap_count[stream]++;
          end
          default:
            $fatal(1, "BENCH FAIL: record %0d of %s has kind %h", index, case_path, kind);
        endcase
        if (stream < 0)
          $fatal(1, "BENCH FAIL: record %0d of %s comes before any stream", index, case_path);
        index++;
      end
      if (index >= RECORDS)
        $fatal(1, "BENCH FAIL: %s has no end record within %0d records", case_path, RECORDS);
      if (stream_count == first_stream)
        $fatal(1, "BENCH FAIL: no streams in %s", case_path);
    end
    case_path = case_paths[0];
    for (int file = 1; file < case_paths.size(); file++)
      case_path = {case_path, " and ", case_paths[file]};
    $display("lane bench: run %s, %0d streams from %s, seed %0d, input gaps %0d%%, output stalls %0d%%, cfg noise %0d",
             test_name, stream_count, case_path, seed, in_gap_pct, out_stall_pct, cfg_noise);

    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // One process drives and checks every cycle. Values read here are those
  // before this edge, as the lane sees them; inputs change by NBA.
  always @(posedge core_clk) begin
    bit in_reset;
    bit settling;
    bit handshake_in;
    bit handshake_out;
    bit present;
    bit releasing;
    bit lane_idle;
    bit lone_next;
    int count;
    int position;
    int stream;
    int owed;
    logic [127:0] word;
    logic [127:0] mask;
    logic [7:0] got;
    logic [7:0] want;
    logic [127:0] expected_word;
    int mismatches;
    int first_mismatch;

    cycle++;
    in_reset = core_rst_n === 1'b0;

    // reset port checks
    if (in_reset) begin
      if (reset_low_edges == 0)
        reset_first_cycle = cycle;
      reset_low_edges++;
      reset_seen_high = 0;
      if (reset_low_edges > RESET_GRACE) begin
        if (in_ready !== 1'b0)
          fail($sformatf("in_ready is %b %0d cycles into reset", in_ready, reset_low_edges));
        if (out_valid !== 1'b0)
          fail($sformatf("out_valid is %b %0d cycles into reset", out_valid, reset_low_edges));
        if (stat_error !== 1'b0)
          fail($sformatf("stat_error is %b %0d cycles into reset", stat_error, reset_low_edges));
      end
    end else if (!reset_seen_high) begin
      reset_seen_high = 1;
      if (reset_low_edges >= RESET_GRACE && (in_ready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("in_ready %b, out_valid %b in the first cycle after reset", in_ready, out_valid));
      reset_low_edges = 0;
    end

    // Words and pulses that leave within the grace after the reset falls
    // belong to the dropped streams, even when the pulse is shorter.
    settling = reset_left > 0 || in_reset || cycle - reset_first_cycle < RESET_GRACE;
    if (!settling && $isunknown({in_ready, out_valid, stat_error}))
      fail($sformatf("unknown port after reset: in_ready %b, out_valid %b, stat_error %b",
                     in_ready, out_valid, stat_error));

    handshake_in = !in_reset && in_valid === 1'b1 && in_ready === 1'b1;
    handshake_out = !settling && out_valid === 1'b1 && out_ready === 1'b1;

    // a held output port is contention for every token between its input and output
    if (!settling && out_ready !== 1'b1)
      for (int token = monitor_token; token < drive_token; token++)
        token_stalled[token] = 1;

    // output words
    if (handshake_out) begin
      count = int'(out_count);
      stream = monitor_stream;
      quiet_cycles = 0;
      if ($isunknown({out_last, out_count, out_error}))
        fail($sformatf("unknown out_last %b, out_count %b or out_error %b", out_last, out_count, out_error));
      else if (stream >= stream_count)
        fail($sformatf("output word of %0d bytes after the last stream", count));
      else begin
        words_out++;
        bytes_out += count;
        if (count > 16)
          fail($sformatf("stream %0d: out_count %0d", stream, count));
        if (!out_last && count == 0)
          fail($sformatf("stream %0d: empty word before the last, at byte %0d", stream, monitor_position));
        if (!out_last && count < 16)
          short_words++;
        if (out_error && !out_last)
          fail($sformatf("stream %0d: out_error without out_last, at byte %0d", stream, monitor_position));
        mismatches = 0;
        expected_word = '0;
        for (int k = 0; k < count && k < 16; k++) begin
          position = monitor_position + k;
          got = out_data[8 * k +: 8];
          if (position >= stream_bytes[stream]) begin
            fail($sformatf("stream %0d: byte %0d (%h) past the stream's %0d expected bytes%s", stream,
                           position, got, stream_bytes[stream], stream_error[stream] ? ", past the error point" : ""));
            break;
          end
          want = expected_byte(stream, position);
          expected_word[8 * k +: 8] = want;
          if (got !== want) begin
            if (mismatches == 0)
              first_mismatch = position;
            mismatches++;
          end
        end
        if (mismatches > 0)
          fail($sformatf("stream %0d: %0d of %0d bytes wrong from byte %0d, first at byte %0d: expected %h, got %h (word expected %h, got %h, bytes in stream order from the right)",
                         stream, mismatches, count, monitor_position, first_mismatch,
                         expected_byte(stream, first_mismatch), out_data[8 * (first_mismatch - monitor_position) +: 8],
                         expected_word, out_data));

        // windows and latency
        for (int index = stream_window_first[stream];
             index < stream_window_first[stream] + stream_window_count[stream]; index++) begin
          if (window_start[index] >= monitor_position && window_start[index] < monitor_position + count)
            window_start_cycle[index] = cycle;
          if (window_end[index] >= monitor_position && window_end[index] < monitor_position + count)
            window_end_cycle[index] = cycle;
        end
        while (monitor_token < stream_token_first[stream] + stream_token_count[stream]
               && token_copy[monitor_token] < monitor_position + count) begin
          measure_token(monitor_token, stream, monitor_position + count);
          monitor_token++;
        end

        monitor_position += count;
        if (out_last) begin
          if (monitor_position != stream_bytes[stream])
            fail($sformatf("stream %0d: out_last after %0d of %0d bytes", stream, monitor_position,
                           stream_bytes[stream]));
          if (out_error !== 1'(stream_error[stream]))
            fail($sformatf("stream %0d: out_error %b on the last word, expected %0d", stream, out_error,
                           stream_error[stream]));
          // An LZ4 final sequence without literals adds no byte, so its
          // word can close a stream whose bytes have all left.
          if (count == 0 && stream_bytes[stream] != 0 && !stream_error[stream] && (stream_flags[stream] & 2) == 0)
            fail($sformatf("stream %0d: empty last word on a good stream", stream));
          if (count == 0 && stream_bytes[stream] != 0 && !stream_error[stream])
            empty_ends++;
          for (int earlier = pulse_stream; earlier < stream; earlier++)
            if (stream_error[earlier] && !abandoned[earlier])
              fail($sformatf("stream %0d ended with no stat_error for stream %0d", stream, earlier));
          streams_done++;
          monitor_stream = next_live_stream(stream + 1);
          monitor_position = 0;
          monitor_token = first_token(monitor_stream);
        end
      end
    end

    // status pulses
    if (!settling && stat_error === 1'b1) begin
      quiet_cycles = 0;
      while (pulse_stream < stream_count && (!stream_error[pulse_stream] || abandoned[pulse_stream]))
        pulse_stream++;
      if (pulse_stream >= stream_count || !drive_started[pulse_stream])
        fail($sformatf("stat_error with cause %0d and no stream in error", stat_cause));
      else begin
        if (stat_cause !== 2'(stream_cause[pulse_stream]))
          fail($sformatf("stream %0d: stat_cause %0d, expected %0d", pulse_stream, stat_cause,
                         stream_cause[pulse_stream]));
        pulse_stream++;
      end
    end

    // input words
    if (handshake_in) begin
      quiet_cycles = 0;
      if (drive_word == 0)
        drive_started[drive_stream] = 1;
      if (drive_token < stream_token_first[drive_stream] + stream_token_count[drive_stream]) begin
        if (token_first_word[drive_token] == drive_word && bytes_owed(drive_stream, token_start[drive_token]) > 0)
          token_behind[drive_token] = 1;
        if (token_last_word[drive_token] == drive_word) begin
          token_accept_cycle[drive_token] = cycle;
          drive_token++;
        end
      end
      drive_word++;
      if (reset_words[drive_stream] == drive_word) begin
        reset_trigger_stream = drive_stream;
        reset_countdown = reset_delay[drive_stream];
      end
      if (drive_gap < stream_gap_first[drive_stream] + stream_gap_count[drive_stream]
          && gap_words[drive_gap] == drive_word && gap_exact[drive_gap]) begin
        drive_wait = gap_cycles[drive_gap];
        drive_gap++;
      end else if (drive_gap < stream_gap_first[drive_stream] + stream_gap_count[drive_stream]
          && gap_words[drive_gap] == drive_word) begin
        owed = bytes_owed(drive_stream, gap_due[drive_gap]);
        drive_wait = gap_cycles[drive_gap];
        if (drive_wait < 20 + 2 * ((owed + 15) / 16))
          drive_wait = 20 + 2 * ((owed + 15) / 16);
        gap_check_cycle = cycle + drive_wait;
        gap_check_stream = drive_stream;
        gap_check_due = gap_due[drive_gap];
        drive_gap++;
      end
      if (drive_word == stream_words[drive_stream]) begin
        drive_stream++;
        drive_word = 0;
        drive_gap = first_gap(drive_stream);
        drive_token = first_token(drive_stream);
      end
    end else if (drive_wait > 0)
      drive_wait--;

    // flush check at the end of an input gap
    if (gap_check_cycle >= 0 && cycle >= gap_check_cycle) begin
      gap_check_cycle = -1;
      gaps_checked++;
      if (!abandoned[gap_check_stream] && stream_done_bytes(gap_check_stream) < gap_check_due)
        fail($sformatf("stream %0d: %0d bytes out after an input gap, %0d were decodable", gap_check_stream,
                       stream_done_bytes(gap_check_stream), gap_check_due));
    end

    // drive reset
    releasing = 0;
    if (reset_left > 0) begin
      reset_left--;
      releasing = reset_left == 0;
      core_rst_n <= reset_left == 0;
    end

    // reset in mid-traffic
    if (reset_countdown == 0 && reset_left == 0 && !in_reset) begin
      reset_countdown = -1;
      stream = reset_trigger_stream;
      reset_left = reset_hold[stream];
      core_rst_n <= 1'b0;
      resets_done++;
      $display("reset: core_rst_n falls in cycle %0d for %0d cycles, stream %0d after %0d of its %0d input words",
               cycle, reset_left, stream, reset_words[stream], stream_words[stream]);
      for (int dropped = monitor_stream; dropped <= stream; dropped++)
        abandoned[dropped] = 1;
      monitor_stream = next_live_stream(stream + 1);
      monitor_position = 0;
      monitor_token = first_token(monitor_stream);
      if (pulse_stream <= stream)
        pulse_stream = stream + 1;
      drive_stream = stream + 1;
      drive_word = 0;
      drive_wait = 0;
      drive_gap = first_gap(drive_stream);
      drive_token = first_token(drive_stream);
      gap_check_cycle = -1;
      reset_trigger_stream = -1;
    end else if (reset_countdown > 0)
      reset_countdown--;

    // drive input: a word stays offered until it is taken, and the first
    // word after a reset is offered in the first cycle after the release
    lane_idle = monitor_stream >= drive_stream && out_valid !== 1'b1;
    drive_idle_edges = lane_idle ? drive_idle_edges + 1 : 0;
    present = 0;
    if (reset_left > 0)
      present = 0;
    else if (releasing)
      present = drive_stream < stream_count;
    else if (in_valid === 1'b1 && !handshake_in && !in_reset)
      present = 1;
    else if (drive_stream < stream_count && drive_wait == 0) begin
      if (drive_word == 0 && reset_trigger_stream >= 0)
        present = 0;
      else if (drive_word == 0 && (stream_flags[drive_stream] & 1) != 0 && drive_idle_edges < 4)
        present = 0;
      else if (in_gap_pct > 0 && next_random(100) < in_gap_pct)
        present = 0;
      else
        present = 1;
    end

    if (present) begin
      word = records[stream_input[drive_stream] + drive_word][127:0];
      count = int'(records[stream_input[drive_stream] + drive_word][132:128]);
      mask = count >= 16 ? '1 : (128'd1 << (8 * count)) - 128'd1;
      if (records[stream_input[drive_stream] + drive_word][134])
        mask = '1;
      in_valid <= 1'b1;
      in_data <= (word & mask) | (random_word() & ~mask);
      in_count <= 5'(count);
      in_last <= records[stream_input[drive_stream] + drive_word][135];
    end else begin
      in_valid <= reset_left > 0 && next_random(2) == 1;
      in_data <= random_word();
      in_count <= 5'(next_random(32));
      in_last <= next_random(2) == 1;
    end

    // configuration: the stream's own while its first word is offered
    if (present && drive_word == 0) begin
      cfg_format <= 1'(stream_format[drive_stream]);
      cfg_window <= 17'(stream_window[drive_stream]);
    end else if (cfg_noise) begin
      cfg_format <= next_random(2) == 1;
      cfg_window <= 17'(next_random(131072));
    end

    // Output ready. A token that is to be alone keeps it high from its first
    // input word to its match bytes, so that runs with output stalls can
    // hold it to the bound.
    lone_next = monitor_token < token_count && token_lone[monitor_token]
                && (drive_stream > token_stream[monitor_token]
                    || (drive_stream == token_stream[monitor_token] && drive_word >= token_first_word[monitor_token]));
    if (gap_check_cycle >= 0 || out_stall_pct == 0 || lone_next)
      out_ready <= 1'b1;
    else if (stall_left > 0) begin
      stall_left--;
      out_ready <= 1'b0;
    end else if (next_random(100) < out_stall_pct) begin
      stall_left = next_random(out_stall_burst);
      out_ready <= 1'b0;
    end else
      out_ready <= 1'b1;

    // watchdogs
    quiet_cycles++;
    if (quiet_cycles > STALL_LIMIT && reset_left == 0 && drain_left < 0) begin
      $display("BENCH FAIL: cycle %0d: no progress for %0d cycles: input stream %0d word %0d, output stream %0d byte %0d",
               cycle, STALL_LIMIT, drive_stream, drive_word, monitor_stream, monitor_position);
      $fatal(1, "BENCH FAIL");
    end
    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL: cycle %0d: watchdog, run longer than %0d cycles", cycle, CYCLE_LIMIT);
      $fatal(1, "BENCH FAIL");
    end

    // end of run
    if (drain_left < 0 && drive_stream >= stream_count && next_live_stream(monitor_stream) >= stream_count
        && reset_left == 0 && !in_reset)
      drain_left = DRAIN_CYCLES;
    if (drain_left > 0) begin
      drain_left--;
      if (drain_left < DRAIN_CYCLES - 1 && out_valid !== 1'b0)
        fail("out_valid after the last stream");
      if (drain_left == 0)
        finish_run();
    end
  end

  task automatic finish_run();
    real rate;
    real token_rate;
    int cycles;
    string kind_name;

    for (int stream = pulse_stream; stream < stream_count; stream++)
      if (stream_error[stream] && !abandoned[stream])
        fail($sformatf("stream %0d ended in error with no stat_error", stream));

    for (int index = 0; index < window_count; index++) begin
      if (abandoned[window_stream[index]])
        continue;
      if (window_start_cycle[index] < 0 || window_end_cycle[index] < 0) begin
        fail($sformatf("window %0d of stream %0d was not seen", index, window_stream[index]));
        continue;
      end
      cycles = window_end_cycle[index] - window_start_cycle[index];
      rate = cycles > 0 ? real'(window_end[index] - window_start[index]) / real'(cycles) : 0.0;

      // short-token runs
      if (window_kind[index] >= WINDOW_SHORT) begin
        token_rate = cycles > 0 ? real'(window_tokens[index]) / real'(cycles) : 0.0;
        $display("window: short tokens, stream %0d output bytes %0d to %0d, %0d tokens and %0d bytes in %0d cycles, %.2f tokens and %.2f bytes per cycle",
                 window_stream[index], window_start[index], window_end[index], window_tokens[index],
                 window_end[index] - window_start[index], cycles, token_rate, rate);
        // A parser that takes one token a cycle cannot pass this, so the
        // check fails when chaining stops.
        if (window_kind[index] == WINDOW_SHORT) begin
          $display("FIGURE short_tokens_per_cycle %.2f", token_rate);
          $display("FIGURE short_bytes_per_cycle %.2f", rate);
          if (token_rate <= 1.0)
            fail($sformatf("stream %0d: %.2f short tokens per cycle, not above one", window_stream[index], token_rate));
        end
        continue;
      end

      kind_name = window_kind[index] == WINDOW_LITERAL ? "literal" : window_kind[index] == WINDOW_COPY ? "copy" :
                  window_kind[index] == WINDOW_CHECK ? "checked" : "measured";
      if (window_kind[index] != WINDOW_CHECK || rate < 16.0)
        $display("window: %s, stream %0d output bytes %0d to %0d, %0d bytes in %0d cycles, %.2f bytes per cycle",
                 kind_name, window_stream[index], window_start[index], window_end[index],
                 window_end[index] - window_start[index], cycles, rate);
      if (window_kind[index] <= WINDOW_CHECK && rate < 16.0)
        fail($sformatf("stream %0d: %.2f bytes per cycle over output bytes %0d to %0d, below 16", window_stream[index],
                       rate, window_start[index], window_end[index]));
      if (window_kind[index] == WINDOW_CHECK)
        windows_checked++;
      // The workload's figure windows are output bytes 1024 to 5120 of a
      // 6144-byte literal run and 8192 to 20480 of a 16384-byte copy at
      // offset 4096, both in stream 0 with out_ready high and the input ahead.
      if (window_kind[index] == WINDOW_LITERAL)
        $display("FIGURE literal_bytes_per_cycle %.2f", rate);
      if (window_kind[index] == WINDOW_COPY)
        $display("FIGURE copy_bytes_per_cycle %.2f", rate);
    end

    if (token_count > 0) begin
      $display("latency: worst of %0d match tokens without contention, from acceptance of the token's last byte to its first match bytes",
               latency_count);
      $display("latency: %0d tokens met a bank conflict, %0d met other contention",
               latency_conflict_count, latency_held + latency_behind);
      $display("latency: by class, %0d with the output held, %0d behind earlier bytes, %0d marked for a bank conflict, %0d without contention (worst %0d cycles), %0d of these sharing their word with later bytes (worst %0d cycles)",
               latency_held, latency_behind, latency_conflict_count, latency_count, latency_worst, latency_shared,
               latency_shared_worst);
      // The latency figures are those of the latency run and its chained
      // cases, so runs that classify their tokens under stress print none.
      if (test_name == "latency" || test_name == "chain_latency") begin
        $display("FIGURE match_latency_cycles %0d", latency_worst);
        $display("FIGURE match_latency_conflict_cycles %0d", latency_conflict_worst);
      end
    end
    if (chained_alone + chained_shared > 0) begin
      string spread;
      spread = "";
      for (int cycles = 0; cycles < 32; cycles++)
        if (chained_spread[cycles] > 0)
          spread = {spread, $sformatf(" %0d%s: %0d", cycles, cycles == 31 ? " or more" : "", chained_spread[cycles])};
      $display("latency: chained population without contention, %0d alone (worst %0d cycles) and %0d sharing their word with later bytes (worst %0d cycles), by cycles%s",
               chained_alone, chained_alone_worst, chained_shared, chained_shared_worst, spread);
      if (chained_alone_worst > 9 || chained_shared_worst > 9)
        fail($sformatf("chained population: worst %0d cycles without contention, above 9",
                       chained_alone_worst > chained_shared_worst ? chained_alone_worst : chained_shared_worst));
    end
    if (windows_checked > 0)
      $display("windows: %0d inside long copies checked for 16 bytes per cycle", windows_checked);

    $display("lane bench: %0d streams ended, %0d bytes in %0d words (%0d short before a last word, %0d empty last words of good streams), %0d resets, %0d gaps checked, %0d cycles",
             streams_done, bytes_out, words_out, short_words, empty_ends, resets_done, gaps_checked, cycle);
    if (failures > 0)
      $fatal(1, "BENCH FAIL");
    $display("BENCH PASS");
    $finish;
  endtask

endmodule

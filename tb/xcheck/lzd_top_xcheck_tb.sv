// Four-state run of the top RTL: control outputs stay known after reset
`timescale 1ns/1ps

module lzd_top_xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int STALL_CYCLES = 1000;
  localparam realtime NEVER = 1.0e12;

  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         in_valid;
  logic [511:0] in_data;
  logic [7:0]   in_stream;
  logic         in_last;
  logic [6:0]   in_count;
  logic         in_format;
  logic         in_ready;
  logic [3:0]   in_lane_busy;
  logic [3:0]   in_lane_space;
  logic [31:0]  in_lane_stream;
  logic         out_valid;
  logic [511:0] out_data;
  logic [7:0]   out_stream;
  logic         out_last;
  logic [6:0]   out_count;
  logic         out_error;
  logic         out_ready;
  logic         ring_in_valid;
  logic         ring_in_first;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [31:0]  ring_out_data;
  logic [31:0]  scan_out;

  lzd_top dut (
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
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_stream     (out_stream),
    .out_last       (out_last),
    .out_count      (out_count),
    .out_error      (out_error),
    .out_ready      (out_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  // Clocks, asynchronous to each other
  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Stream source
  // Most streams are well-formed LZ4 blocks or Snappy raw streams with
  // offsets inside the bytes written so far; the rest are random bytes, which
  // end in errors.
  byte unsigned stream [$];

  function automatic void add_length(int unsigned extra);
    while (extra >= 255) begin
      stream.push_back(8'd255);
      extra -= 255;
    end
    stream.push_back(8'(extra));
  endfunction

  function automatic void make_lz4_stream();
    int unsigned produced;
    int unsigned sequences;
    produced = 0;
    sequences = $urandom_range(16, 1);
    for (int sequence_index = 0; sequence_index < sequences; sequence_index++) begin
      int unsigned literals;
      int unsigned match;
      int unsigned offset;
      bit last;
      last = sequence_index == sequences - 1;
      literals = (produced == 0 || last) ? $urandom_range(60, 1) : $urandom_range(60);
      match = $urandom_range(80);
      stream.push_back({8'(literals >= 15 ? 15 : literals) << 4 | (last ? 8'd0 : 8'(match >= 15 ? 15 : match))});
      if (literals >= 15)
        add_length(literals - 15);
      repeat (literals) stream.push_back(8'($urandom()));
      produced += literals;
      if (last)
        break;
      offset = ($urandom_range(15) == 0) ? $urandom_range(65535) : $urandom_range(produced, 1);
      stream.push_back(8'(offset));
      stream.push_back(8'(offset >> 8));
      if (match >= 15)
        add_length(match - 15);
      produced += match + 4;
    end
  endfunction

  function automatic void add_snappy_literal(int unsigned length);
    int unsigned code;
    code = length - 1;
    if (code < 60) begin
      stream.push_back(8'(code << 2));
    end else if (code < 256) begin
      stream.push_back(8'(60 << 2));
      stream.push_back(8'(code));
    end else begin
      stream.push_back(8'(61 << 2));
      stream.push_back(8'(code));
      stream.push_back(8'(code >> 8));
    end
    repeat (length) stream.push_back(8'($urandom()));
  endfunction

  function automatic void make_snappy_stream();
    int unsigned produced;
    int unsigned elements;
    int unsigned length;
    int unsigned offset;
    int unsigned kind;
    produced = $urandom_range(80, 1);
    add_snappy_literal(produced);
    elements = $urandom_range(16);
    repeat (elements) begin
      kind = $urandom_range(11);
      if (kind < 4) begin
        length = $urandom_range(300, 1);
        add_snappy_literal(length);
      end else if (kind < 7) begin
        length = $urandom_range(11, 4);
        offset = $urandom_range(produced > 2047 ? 2047 : produced, 1);
        stream.push_back(8'((offset >> 8) << 5 | (length - 4) << 2 | 1));
        stream.push_back(8'(offset));
      end else begin
        length = $urandom_range(64, 1);
        offset = ($urandom_range(15) == 0) ? $urandom_range(65535) : $urandom_range(produced > 65535 ? 65535 : produced, 1);
        if (kind < 11) begin
          stream.push_back(8'((length - 1) << 2 | 2));
          stream.push_back(8'(offset));
          stream.push_back(8'(offset >> 8));
        end else begin
          // Four-byte offsets, sometimes past the 65,536 that any window allows
          if ($urandom_range(3) == 0)
            offset = $urandom_range(70000, 65536);
          stream.push_back(8'((length - 1) << 2 | 3));
          for (int index = 0; index < 4; index++)
            stream.push_back(8'(offset >> (8 * index)));
        end
      end
      produced += length;
    end

    // Uncompressed length in front, least significant group first
    for (int shift = 28; shift >= 0; shift -= 7)
      if (shift == 0 || produced >> shift != 0)
        stream.push_front(8'((produced >> shift) & 'h7f | (produced >> (shift + 7) != 0 ? 'h80 : 0)));
  endfunction

  function automatic void make_stream(bit format);
    stream.delete();
    if ($urandom_range(3) == 0)
      repeat ($urandom_range(300, 1)) stream.push_back(8'($urandom()));
    else if (format)
      make_snappy_stream();
    else
      make_lz4_stream();
  endfunction

  // Lane formats as the ring source wrote them
  // A lane counts for its format only once the write has surely reached the
  // core, 16 ring cycles after its data word with two to spare, and not at
  // all while a write to it is under way or a ring reset is returning it to
  // LZ4.
  bit      lane_format [4];
  realtime lane_settled [4];

  // Fetch unit
  // One stream at a time is sent, by the fetch rule: a first beat only when a
  // lane of the stream's format is shown free and no first beat went in the
  // three cycles before, and later beats once the binding shows and the lane
  // has space. Each stream takes a format that has a free lane, so no first
  // beat waits for a lane.
  logic [7:0] stream_id;
  bit         stream_open;
  bit         stream_format;
  bit         first_sent;
  bit         first_pending;
  int unsigned quiet_cycles;
  int unsigned streams_sent [2];

  function automatic int bound_lane(logic [7:0] id);
    for (int lane = 0; lane < 4; lane++)
      if (in_lane_busy[lane] === 1'b1 && in_lane_stream[8 * lane +: 8] === id)
        return lane;
    return -1;
  endfunction

  task automatic present_beat();
    int unsigned count;
    int lane;
    in_valid <= 1'b0;
    if ($urandom_range(3) == 0)
      return;
    if (!stream_open) begin
      bit [1:0] free_formats;
      if (in_ready !== 1'b1 || first_pending || quiet_cycles < 3 || bound_lane(stream_id + 8'd1) >= 0)
        return;
      free_formats = 2'b00;
      for (int lane = 0; lane < 4; lane++)
        if (in_lane_busy[lane] === 1'b0 && $realtime >= lane_settled[lane])
          free_formats[lane_format[lane]] = 1'b1;
      if (free_formats == 2'b00)
        return;
      stream_format = free_formats == 2'b11 ? 1'($urandom()) : free_formats[1];
      stream_id = stream_id + 8'd1;
      make_stream(stream_format);
      streams_sent[stream_format]++;
      stream_open = 1'b1;
      first_sent = 1'b0;
    end else begin
      lane = bound_lane(stream_id);
      if (lane < 0 || in_lane_space[lane] !== 1'b1)
        return;
    end
    count = stream.size() > 64 ? 64 : stream.size();
    in_valid <= 1'b1;
    in_stream <= stream_id;
    // The format bit counts on the first beat only
    in_format <= first_sent ? 1'($urandom()) : stream_format;
    in_count <= 7'(count);
    in_last <= stream.size() <= 64;
    for (int index = 0; index < 64; index++)
      in_data[8 * index +: 8] <= index < count ? stream[index] : 8'($urandom());
    repeat (count) void'(stream.pop_front());
    first_pending = !first_sent;
    first_sent = 1'b1;
    if (stream.size() == 0)
      stream_open = 1'b0;
  endtask

  int unsigned cycles;
  int unsigned beats_in;
  int unsigned beats_out;
  int unsigned streams_out;
  int unsigned errors_out;
  int unsigned ring_words;
  int unsigned core_checked;
  int unsigned ring_checked;
  int unsigned unknown;
  int unsigned idle_cycles;
  bit stalled;
  bit core_checking;
  bit ring_checking;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 3000;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    core_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_stream = 8'd0;
    in_format = 1'b0;
    in_last = 1'b0;
    in_count = 7'd64;
    out_ready = 1'b0;
    stream_id = 8'd0;
    stream_open = 1'b0;
    quiet_cycles = 0;
    first_pending = 1'b0;
    core_checking = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_checking <= 1'b1;

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);

      // A core reset alone, in mid-traffic
      if (cycle == cycles / 2) begin
        core_rst_n <= 1'b0;
        in_valid <= 1'b0;
        stream.delete();
        stream_open = 1'b0;
        first_pending = 1'b0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= 1'b1;
        quiet_cycles = 0;
      end

      quiet_cycles++;
      if (in_valid && in_ready && first_pending) begin
        first_pending = 1'b0;
        quiet_cycles = 0;
      end
      if (!in_valid || in_ready)
        present_beat();
      out_ready <= $urandom_range(4) != 0;
    end

    $display("XCHECK lzd_top %0d beats in (%0d LZ4 and %0d Snappy streams), %0d beats out, %0d streams ended, %0d in error, %0d ring words",
             beats_in, streams_sent[0], streams_sent[1], beats_out, streams_out, errors_out, ring_words);
    $display("XCHECK lzd_top %0d core and %0d ring cycles checked, %0d with an unknown control output",
             core_checked, ring_checked, unknown);
    if (unknown == 0 && !stalled && core_checked >= cycles && ring_checked > 0 && streams_sent[0] > 0 && streams_sent[1] > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // Ring source
  // Lanes of both formats are set up first, and again after a ring reset
  // alone in mid-traffic. Random frames follow, and the FORMAT writes among
  // them are tracked for the fetch unit.
  task automatic send_frame(logic [31:0] header, logic [31:0] data);
    bit format_write;
    int lane;
    format_write = header[31:24] == 8'd0 && header[23] && header[7:4] < 4 && header[3:0] == 4'd0;
    lane = header[7:4];
    if (format_write)
      lane_settled[lane] = NEVER;
    ring_in_valid <= 1'b1;
    ring_in_first <= 1'b1;
    ring_in_data <= header;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    repeat ($urandom_range(2)) @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_first <= 1'b0;
    ring_in_data <= data;
    if (format_write) begin
      lane_format[lane] = data[0];
      lane_settled[lane] = $realtime + (16 + 2) * 10.0;
    end
  endtask

  // FORMAT of every lane, with at least one lane of each format
  task automatic set_formats();
    logic [3:0] snappy_lanes;
    snappy_lanes = 4'($urandom_range(14, 1));
    for (int lane = 0; lane < 4; lane++) begin
      @(posedge ring_clk);
      send_frame({8'd0, 1'b1, 15'd0, 4'(lane), 4'd0}, {31'd0, snappy_lanes[lane]});
    end
  endtask

  initial begin
    bit ring_reset_done;
    ring_reset_done = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
    ring_checking = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_format[lane] = 1'b0;
      lane_settled[lane] = 0.0;
    end
    repeat (RESET_CYCLES / 4) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_checking <= 1'b1;
    set_formats();
    forever begin
      @(posedge ring_clk);
      if (!ring_reset_done && $time > cycles * 0.3) begin
        ring_reset_done = 1'b1;
        for (int lane = 0; lane < 4; lane++)
          lane_settled[lane] = NEVER;
        ring_rst_n <= 1'b0;
        repeat (4) @(posedge ring_clk);
        ring_rst_n <= 1'b1;

        // Defaults reach the core 16 ring cycles after the domain leaves
        // reset, which takes up to 10. Frames are served from 10 cycles on.
        for (int lane = 0; lane < 4; lane++) begin
          lane_format[lane] = 1'b0;
          lane_settled[lane] = $realtime + (10 + 16 + 2) * 10.0;
        end
        repeat (12) @(posedge ring_clk);
        set_formats();
        @(posedge ring_clk);
      end
      ring_in_valid <= 1'b0;
      if ($urandom_range(2) != 0)
        send_frame({8'($urandom_range(4)), 1'($urandom()), 15'd0, 4'($urandom_range(4)), 4'($urandom_range(6))}, $urandom());
    end
  end

  // Traffic seen at the ports
  // Under the fetch rule beats keep flowing, so a long gap means the traffic
  // stalled and the outputs were not exercised.
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      beats_in += in_valid === 1'b1 && in_ready === 1'b1;
      idle_cycles = in_valid === 1'b1 && in_ready === 1'b1 ? 0 : idle_cycles + 1;
      if (idle_cycles == STALL_CYCLES) begin
        $display("XCHECK stalled at %0.1f ns: no beat accepted for %0d cycles (in_valid=%b in_ready=%b in_lane_busy=%b)",
                 $realtime, STALL_CYCLES, in_valid, in_ready, in_lane_busy);
        stalled = 1'b1;
      end
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        beats_out++;
        streams_out += out_last === 1'b1;
        errors_out += out_error === 1'b1;
      end
    end
  end

  always @(posedge ring_clk)
    ring_words += ring_rst_n === 1'b1 && ring_out_valid === 1'b1;

  // Control outputs, sampled between edges
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checked++;
      if ($isunknown({in_ready, in_lane_busy, in_lane_space, out_valid, out_last, out_error})) begin
        if (unknown < 5)
          $display("XCHECK unknown at %0.1f ns: in_ready=%b in_lane_busy=%b in_lane_space=%b out_valid=%b out_last=%b out_error=%b",
                   $realtime, in_ready, in_lane_busy, in_lane_space, out_valid, out_last, out_error);
        unknown++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checked++;
      if ($isunknown({ring_out_valid, ring_out_first})) begin
        if (unknown < 5)
          $display("XCHECK unknown at %0.1f ns: ring_out_valid=%b ring_out_first=%b", $realtime, ring_out_valid, ring_out_first);
        unknown++;
      end
    end
  end

endmodule

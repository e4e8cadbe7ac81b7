// Four-state run of the lane RTL: control outputs stay known after reset
`timescale 1ns/1ps

module lzd_lane_xcheck_tb;

  localparam int RESET_CYCLES = 16;

  logic         core_clk;
  logic         core_rst_n;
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
  logic [3:0]   scan_out;

  lzd_lane dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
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

  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  // Stream source
  // Most streams are well-formed LZ4 blocks with offsets inside the bytes
  // written so far; the rest are random bytes, which end in errors.
  byte unsigned stream [$];

  function automatic void add_length(int unsigned extra);
    while (extra >= 255) begin
      stream.push_back(8'd255);
      extra -= 255;
    end
    stream.push_back(8'(extra));
  endfunction

  function automatic void make_stream();
    int unsigned produced;
    int unsigned sequences;
    stream.delete();
    if ($urandom_range(3) == 0) begin
      repeat ($urandom_range(200, 1)) stream.push_back(8'($urandom()));
      return;
    end
    produced = 0;
    sequences = $urandom_range(12, 1);
    for (int sequence_index = 0; sequence_index < sequences; sequence_index++) begin
      int unsigned literals;
      int unsigned match;
      int unsigned offset;
      bit last;
      last = sequence_index == sequences - 1;
      literals = (produced == 0 || last) ? $urandom_range(40, 1) : $urandom_range(40);
      match = $urandom_range(60);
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

  // Input words, valid/ready with data held while stalled
  task automatic load_word();
    int unsigned count;
    if (stream.size() == 0) begin
      make_stream();
      cfg_format <= $urandom_range(7) == 0;
      cfg_window <= $urandom_range(1) ? 17'h10000 : 17'($urandom());
    end
    count = stream.size() > 16 ? 16 : stream.size();
    in_count <= 5'(count);
    in_last <= stream.size() <= 16;
    for (int index = 0; index < 16; index++)
      in_data[8 * index +: 8] <= index < count ? stream[index] : 8'($urandom());
    repeat (count) void'(stream.pop_front());
  endtask

  int unsigned cycles;
  int unsigned words_in;
  int unsigned words_out;
  int unsigned streams_out;
  int unsigned errors_out;
  int unsigned checked;
  int unsigned unknown;
  bit checking;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 4000;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    core_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_last = 1'b0;
    in_count = 5'd16;
    out_ready = 1'b0;
    cfg_format = 1'b0;
    cfg_window = 17'h10000;
    checking = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    checking <= 1'b1;

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);

      // A second reset in mid-traffic
      if (cycle == cycles / 2) begin
        core_rst_n <= 1'b0;
        in_valid <= 1'b0;
        stream.delete();
        repeat (RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end

      if (!in_valid || in_ready) begin
        in_valid <= 1'b0;
        if ($urandom_range(3) != 0) begin
          in_valid <= 1'b1;
          load_word();
        end
      end
      out_ready <= $urandom_range(4) != 0;
    end

    $display("XCHECK lzd_lane %0d words in, %0d words out, %0d streams ended, %0d in error",
             words_in, words_out, streams_out, errors_out);
    $display("XCHECK lzd_lane %0d cycles checked, %0d with an unknown control output", checked, unknown);
    if (unknown == 0 && checked >= cycles)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // Traffic seen at the ports
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      words_in += in_valid === 1'b1 && in_ready === 1'b1;
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        words_out++;
        streams_out += out_last === 1'b1;
        errors_out += out_error === 1'b1;
      end
    end
  end

  // Control outputs, sampled between edges
  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({in_ready, out_valid, out_last, out_error, out_count, stat_error, stat_cause})) begin
        if (unknown < 5)
          $display("XCHECK unknown at %0.1f ns: in_ready=%b out_valid=%b out_last=%b out_error=%b out_count=%b stat_error=%b stat_cause=%b",
                   $realtime, in_ready, out_valid, out_last, out_error, out_count, stat_error, stat_cause);
        unknown++;
      end
    end
  end

endmodule

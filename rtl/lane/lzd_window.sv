// Parse window
// The window holds the next 32 input bytes of one stream, the first byte at
// the bottom. Each cycle the bytes the parser consumed drop out and the next
// input word is appended above the rest when it fits. Words of the next
// stream wait until the parser has finished the current one.
module lzd_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         head_valid,
  input  logic [127:0] head_data,
  input  logic         head_last,
  input  logic [4:0]   head_count,
  input  logic         head_format,
  input  logic [16:0]  head_window,
  input  logic         head_first,
  output logic         head_pop,
  input  logic [5:0]   consume,
  input  logic         stream_done,
  output logic [255:0] window_data,
  output logic [5:0]   window_count,
  output logic         window_last,
  output logic         window_open,
  output logic         stream_format,
  output logic [16:0]  stream_window,
  output logic         preamble_done
);

  logic [1023:0] merged;
  logic [127:0] head_masked;
  logic [127:0] head_shifted;
  logic [4:0]   head_fill;
  logic         stream_start;
  logic [2:0]   preamble_skip;
  logic [5:0]   remain;
  logic         append;
  logic         update;
  logic         window_clk;

  // Head bytes beyond the word count are forced to zero, so the window
  // never holds unknown bytes after reset.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      head_masked[8*i +: 8] = (head_valid && (5'(i) < head_count)) ? head_data[8*i +: 8] : 8'h00;
    end
  end

  // A Snappy stream's length preamble is dropped from its first word here
  // when the varint ends inside that word; the parser skips a longer one.
  // A stream's first word only ever lands in an empty window.
  assign stream_start = head_first;

  always_comb begin
    preamble_skip = 3'd0;
    for (int i = 4; i >= 0; i--) begin
      if ((5'(i) < head_count) && !head_data[8*i + 7]) begin
        preamble_skip = 3'(i + 1);
      end
    end
    if (!(stream_start && head_format)) begin
      preamble_skip = 3'd0;
    end
  end

  assign head_shifted = head_masked >> {preamble_skip, 3'd0};
  assign head_fill = head_count - {2'd0, preamble_skip};

  // Append the head at the fill level, then drop the consumed bytes. The
  // window never holds more than 32 bytes, so nothing lands above byte 47.
  always_comb begin
    merged = '0;
    for (int i = 0; i < 48; i++) begin
      if (6'(i) < window_count) begin
        merged[8*i +: 8] = (i < 32) ? window_data[8*(i % 32) +: 8] : 8'h00;
      end else if (6'(i) - window_count < 6'd16) begin
        merged[8*i +: 8] = head_shifted[8*(4'(6'(i) - window_count)) +: 8];
      end
    end
  end

  // The append test and the new fill level are built around the late
  // consume count, so only a comparison against count - 16 and one subtract
  // follow it. At a stream's end the parser consumes every byte left.
  logic [5:0] count_over;
  logic [6:0] count_filled;
  logic       room;

  assign count_over = window_count - 6'd16;
  assign room = (window_count <= 6'd16) | (consume >= count_over);
  // The input register leaves reset a cycle ahead of the window, so a word
  // that it holds waits for the window's own reset to end.
  assign append = rst_n & head_valid & (~window_last | stream_done) & room;
  assign count_filled = {1'b0, window_count} + {2'd0, head_fill};
  assign remain = append ? 6'(count_filled - {1'b0, consume}) : window_count - consume;
  assign head_pop = append;
  // The gate opens on registered state only; idle cycles reload the same bytes
  assign update = ~rst_n | head_valid | window_open;

  lzd_clock_gate u_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_data <= merged[8*consume +: 256];
  end

  // Fill level and stream state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= 6'd0;
      window_last <= 1'b0;
      window_open <= 1'b0;
      stream_format <= 1'b0;
      stream_window <= 17'h10000;
      preamble_done <= 1'b0;
    end else begin
      window_count <= remain;
      if (stream_done) begin
        window_last <= append & head_last;
        window_open <= append;
      end else begin
        window_last <= window_last | (append & head_last);
        window_open <= window_open | append;
      end
      // A window above 65,536 acts as 65,536, the reach of the history
      if (append && stream_start) begin
        stream_format <= head_format;
        stream_window <= head_window[16] ? 17'h10000 : head_window;
        preamble_done <= (preamble_skip != 3'd0);
      end
    end
  end

  // Assertions count from the first real reset
  // Before it the state is power-up garbage, and the reset tree's own flops
  // can shift out up to five low cycles ahead of the real reset at the top,
  // which reset this unit but not its neighbours. The flag waits for seven
  // low cycles in a row. Only the assertions read it, so synthesis drops it.
  logic [2:0] reset_cycles = 3'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd7) begin
      reset_seen <= 1'b1;
    end
  end

  // Window bytes at and above the count
  logic above_count_clear;

  always_comb begin
    above_count_clear = 1'b1;
    for (int i = 0; i < 32; i++) begin
      if ((6'(i) >= window_count) && (window_data[8*i +: 8] != 8'h00)) begin
        above_count_clear = 1'b0;
      end
    end
  end

  // A cycle of an open stream with no head word leaves only zeros above the
  // count. A head word that waits for room does put its bytes there, so the
  // check follows only the cycles without one.
  clear_above_count : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $past(rst_n && window_open && !head_valid) |-> above_count_clear
  );

endmodule

// Two-entry input register with a registered ready
// The window always reads the head register, and a word that arrives while
// the head is held waits in the spare register behind it. The buffer takes
// the registered reset one cycle before the units behind it.
module lzd_in_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic [4:0]   in_count,
  input  logic         cfg_format,
  input  logic [16:0]  cfg_window,
  output logic         in_ready,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic         head_last,
  output logic [4:0]   head_count,
  output logic         head_format,
  output logic [16:0]  head_window,
  output logic         head_first,
  input  logic         head_pop
);

  logic         spare_valid;
  logic [127:0] spare_data;
  logic         spare_last;
  logic [4:0]   spare_count;
  logic         spare_format;
  logic [16:0]  spare_window;
  logic         spare_first;
  logic         next_first;
  logic         push;
  logic         pop;
  logic         head_take;
  logic         head_load;
  logic         from_spare;
  logic         spare_load;

  assign push = in_valid & in_ready;
  assign pop = head_pop & head_valid;
  assign head_take = pop | ~head_valid;
  assign head_load = head_take | ~rst_n;
  assign from_spare = spare_valid & rst_n;
  assign spare_load = push & head_valid & (~pop | spare_valid);

  // Control. in_ready cannot fall before the reset reaches this register, so
  // a word taken in the first cycle of a reset is kept as the first word of
  // the next stream. A reset of one cycle lets it through; a longer one
  // clears it in its second cycle, while in_ready is already low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= push;
      spare_valid <= 1'b0;
      next_first <= ~push | in_last;
      in_ready <= 1'b0;
    end else begin
      if (head_take) begin
        head_valid <= spare_valid | push;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (pop) begin
        spare_valid <= 1'b0;
      end
      if (push) begin
        next_first <= in_last;
      end
      in_ready <= ~(spare_load | (spare_valid & ~pop));
    end
  end

  // Head register. Its gate opens on early terms only, because the pop
  // decision arrives late in the cycle and selects the data instead.
  logic head_clk;
  logic spare_clk;

  lzd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (spare_valid | push),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      head_data <= from_spare ? spare_data : in_data;
      head_last <= from_spare ? spare_last : in_last;
      head_count <= from_spare ? spare_count : in_count;
      head_format <= from_spare ? spare_format : cfg_format;
      head_window <= from_spare ? spare_window : cfg_window;
      head_first <= from_spare ? spare_first : (next_first | ~rst_n);
    end
  end

  // Spare register, loaded on any push behind a valid head
  lzd_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (push & head_valid),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
    spare_last <= in_last;
    spare_count <= in_count;
    spare_format <= cfg_format;
    spare_window <= cfg_window;
    spare_first <= next_first;
  end

endmodule

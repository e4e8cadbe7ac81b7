// Lane output FIFO, 64 words of 16 bytes, with each word's byte count, last
// and error flags in flops beside the macro. Words are read toward the packer
// on credits: the packer's prefetch buffer holds ROWS rows of four words, one
// row for each output beat, and this side tracks the row position exactly as
// the packer does, so it knows when a read needs a fresh row.
module lzd_out_fifo #(
  parameter int ROWS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Lane output port
  input  logic         lane_valid,
  input  logic [127:0] lane_data,
  input  logic         lane_last,
  input  logic [4:0]   lane_count,
  input  logic         lane_error,
  output logic         lane_ready,

  // Column run to the packer, registered at this end
  input  logic         credit_return,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [4:0]   word_count,
  output logic         word_last,
  output logic         word_error
);

  localparam int ROW_BITS = $clog2(ROWS + 1);

  logic [5:0]  write_addr;
  logic [5:0]  read_addr;
  logic [6:0]  count;

  logic [4:0]  flag_count [64];
  logic [63:0] flag_last;
  logic [63:0] flag_error;

  // Write side, flags clock gated per entry
  logic write;

  assign write = lane_valid & lane_ready;

  for (genvar e = 0; e < 64; e++) begin : g_flag
    logic       flag_clk;
    logic [4:0] count_q;
    logic       last_q;
    logic       error_q;

    lzd_clock_gate u_flag_gate (
      .clk        (clk),
      .enable     (write & (write_addr == 6'(e))),
      .test_enable(scan_en),
      .gated_clk  (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      count_q <= lane_count;
      last_q <= lane_last;
      error_q <= lane_error;
    end

    assign flag_count[e] = count_q;
    assign flag_last[e] = last_q;
    assign flag_error[e] = error_q;
  end

  // Read side on row credits. A read at slot 0 opens a packer row, and a
  // word that is the fourth, short or last closes it. A cycle without a read
  // while a row is open closes the row too, so bytes never wait for later
  // words; the packer sees the same gap two cycles later and closes its row
  // at the same word.
  logic                rows_returned;
  logic [ROW_BITS-1:0] rows_free;
  logic [ROW_BITS-1:0] rows_available;
  logic [1:0]          slot;
  logic                issue;
  logic                opens;
  logic                closes;
  logic [6:0]          count_next;

  assign rows_available = rows_free + ROW_BITS'(rows_returned);
  assign issue = (count != 7'd0) & ((slot != 2'd0) | (rows_available != '0));
  assign opens = issue & (slot == 2'd0);
  assign closes = (slot == 2'd3) | flag_last[read_addr] | ~flag_count[read_addr][4];
  assign count_next = count + {6'd0, write} - {6'd0, issue};

  logic [127:0] read_data;

  lzd_fifo_ram #(
    .DEPTH(64)
  ) u_ram (
    .clk         (clk),
    .write_enable(write),
    .write_addr  (write_addr),
    .write_data  (lane_data),
    .read_enable (issue),
    .read_addr   (read_addr),
    .read_data   (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= 6'd0;
      read_addr <= 6'd0;
      count <= 7'd0;
      lane_ready <= 1'b0;
      rows_returned <= 1'b0;
      rows_free <= ROW_BITS'(ROWS);
      slot <= 2'd0;
    end else begin
      if (write) begin
        write_addr <= write_addr + 6'd1;
      end
      count <= count_next;
      lane_ready <= ~count_next[6];
      rows_returned <= credit_return;
      rows_free <= opens ? rows_available - 1'b1 : rows_available;
      if (issue) begin
        read_addr <= read_addr + 6'd1;
        slot <= closes ? 2'd0 : slot + 2'd1;
      end else begin
        slot <= 2'd0;
      end
    end
  end

  // Flags travel one cycle behind the read, then meet the data
  logic       read_valid;
  logic [4:0] read_count;
  logic       read_last;
  logic       read_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_count <= flag_count[read_addr];
      read_last <= flag_last[read_addr];
      read_error <= flag_error[read_addr];
    end
  end

  logic word_clk;

  lzd_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= read_data;
    word_count <= read_count;
    word_last <= read_last;
    word_error <= read_error;
  end

endmodule

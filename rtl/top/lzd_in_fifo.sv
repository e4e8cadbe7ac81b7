// Lane input FIFO, 128 words of 16 bytes. The word at the head is read
// again every cycle until the lane takes it, because the macro's read data is
// valid only in the cycle after a read. The last word of a stream is marked
// by its address and byte count in a register beside the macro. Two markers
// are kept: a lane whose stream ended early in error is freed before it has
// discarded the rest of that stream's input, so the FIFO can hold that tail
// and the whole of the next stream.
module lzd_in_fifo (
  input  logic         clk,
  input  logic         rst_n,

  // Width converter
  input  logic         write,
  input  logic [127:0] write_data,
  input  logic         write_last,
  input  logic [4:0]   write_count,
  output logic         full,

  // Lane input port
  output logic         lane_valid,
  output logic [127:0] lane_data,
  output logic         lane_last,
  output logic [4:0]   lane_count,
  input  logic         lane_ready,

  output logic         read_done
);

  logic [6:0] write_addr;
  logic [6:0] head_addr;
  logic [7:0] count;

  logic [1:0] marker_valid;
  logic [6:0] marker_addr [2];
  logic [4:0] marker_count [2];
  logic       marker_write;
  logic       marker_read;

  // Head word handed over, next read chosen. The marker for the next word is
  // the other one when a last word is handed over in this cycle.
  logic       transfer;
  logic       issue;
  logic [6:0] issue_addr;
  logic       issue_marker;
  logic       issue_last;
  logic [7:0] count_next;

  assign transfer = lane_valid & lane_ready;
  assign issue = transfer ? (count >= 8'd2) : (count != 8'd0);
  assign issue_addr = transfer ? head_addr + 7'd1 : head_addr;
  assign issue_marker = (transfer & lane_last) ? ~marker_read : marker_read;
  assign issue_last = marker_valid[issue_marker] & (issue_addr == marker_addr[issue_marker]);
  assign count_next = count + {7'd0, write} - {7'd0, transfer};

  lzd_fifo_ram #(
    .DEPTH(128)
  ) u_ram (
    .clk         (clk),
    .write_enable(write),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_enable (issue),
    .read_addr   (issue_addr),
    .read_data   (lane_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= 7'd0;
      head_addr <= 7'd0;
      count <= 8'd0;
      full <= 1'b0;
      lane_valid <= 1'b0;
      lane_last <= 1'b0;
      marker_valid <= 2'b00;
      marker_write <= 1'b0;
      marker_read <= 1'b0;
    end else begin
      if (write) begin
        write_addr <= write_addr + 7'd1;
      end
      head_addr <= issue_addr;
      count <= count_next;
      full <= count_next[7];
      lane_valid <= issue;
      lane_last <= issue & issue_last;
      if (write & write_last) begin
        marker_valid[marker_write] <= 1'b1;
        marker_write <= ~marker_write;
      end
      if (transfer & lane_last) begin
        marker_valid[marker_read] <= 1'b0;
        marker_read <= ~marker_read;
      end
    end
  end

  // Last-word markers
  always_ff @(posedge clk) begin
    if (write & write_last) begin
      marker_addr[marker_write] <= write_addr;
      marker_count[marker_write] <= write_count;
    end
  end

  always_ff @(posedge clk) begin
    lane_count <= issue_last ? marker_count[issue_marker] : 5'd16;
  end

  assign read_done = transfer;

endmodule

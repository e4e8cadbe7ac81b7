// Per-lane counter increments and the lane's error pulse, registered beside
// the lane's FIFOs for the run to the counters in the north strip
module lzd_lane_stats (
  input  logic       clk,
  input  logic       in_rst_n,
  input  logic       out_rst_n,

  input  logic       in_write,
  input  logic [4:0] in_write_count,
  input  logic       out_write,
  input  logic [4:0] out_write_count,
  input  logic       out_write_last,
  input  logic       stat_error,
  input  logic [1:0] stat_cause,

  output logic [4:0] in_increment,
  output logic [4:0] out_increment,
  output logic       stream_increment,
  output logic       lane_error,
  output logic [1:0] lane_cause
);

  // Input side, beside the input FIFO and the lane's status pins
  // Each side has its own reset leaf, so that no reset wire crosses the lane
  // column.
  always_ff @(posedge clk) begin
    if (!in_rst_n) begin
      in_increment <= 5'd0;
      lane_error <= 1'b0;
    end else begin
      in_increment <= in_write ? in_write_count : 5'd0;
      lane_error <= stat_error;
    end
  end

  always_ff @(posedge clk) begin
    if (stat_error) begin
      lane_cause <= stat_cause;
    end
  end

  // Output side, beside the output FIFO
  always_ff @(posedge clk) begin
    if (!out_rst_n) begin
      out_increment <= 5'd0;
      stream_increment <= 1'b0;
    end else begin
      out_increment <= out_write ? out_write_count : 5'd0;
      stream_increment <= out_write & out_write_last;
    end
  end

endmodule

// Per-lane byte, stream and error-end counters, core domain
module lzd_lane_stats (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_write,
  input  logic [4:0]  in_write_count,
  input  logic        out_write,
  input  logic [4:0]  out_write_count,
  input  logic        out_write_last,

  // Lane error pulse, and the error end of a stream at the engine output
  input  logic        lane_error,
  input  logic [1:0]  lane_cause,
  input  logic        error_end,
  input  logic        error_end_short,

  output logic [31:0] in_bytes,
  output logic [31:0] out_bytes,
  output logic [31:0] streams,
  output logic [7:0]  error_ends,
  output logic [1:0]  cause
);

  // Increments registered at the FIFO side
  logic [4:0] in_increment;
  logic [4:0] out_increment;
  logic       stream_increment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_increment <= 5'd0;
      out_increment <= 5'd0;
      stream_increment <= 1'b0;
    end else begin
      in_increment <= in_write ? in_write_count : 5'd0;
      out_increment <= out_write ? out_write_count : 5'd0;
      stream_increment <= out_write & out_write_last;
    end
  end

  // Counters, each a carry-select add: the low byte's carry picks the upper
  // bits or the upper bits plus one, both ready early
  logic [8:0]  in_low;
  logic [8:0]  out_low;
  logic [8:0]  streams_low;
  logic [23:0] in_high;
  logic [23:0] out_high;
  logic [23:0] streams_high;

  assign in_low = {1'b0, in_bytes[7:0]} + {4'd0, in_increment};
  assign out_low = {1'b0, out_bytes[7:0]} + {4'd0, out_increment};
  assign streams_low = {1'b0, streams[7:0]} + {8'd0, stream_increment};
  assign in_high = in_bytes[31:8] + 24'd1;
  assign out_high = out_bytes[31:8] + 24'd1;
  assign streams_high = streams[31:8] + 24'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_bytes <= 32'd0;
      out_bytes <= 32'd0;
      streams <= 32'd0;
    end else begin
      in_bytes <= {in_low[8] ? in_high : in_bytes[31:8], in_low[7:0]};
      out_bytes <= {out_low[8] ? out_high : out_bytes[31:8], out_low[7:0]};
      streams <= {streams_low[8] ? streams_high : streams[31:8], streams_low[7:0]};
    end
  end

  // Error ends. The lane's cause is noted at its pulse, which comes before
  // the stream's last beat leaves; a stream cut by a short beat counts as
  // truncated whatever the lane found.
  logic [1:0] lane_cause_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_cause_q <= 2'd0;
      error_ends <= 8'd0;
      cause <= 2'd0;
    end else begin
      if (lane_error) begin
        lane_cause_q <= lane_cause;
      end
      if (error_end) begin
        error_ends <= error_ends + 8'd1;
        cause <= error_end_short ? 2'd3 : lane_cause_q;
      end
    end
  end

endmodule

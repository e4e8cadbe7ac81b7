// Per-lane byte, stream and error-end counters, core domain. They sit in the
// north strip beside the status crossing and count increments that were
// registered beside the lane's FIFOs and land here in registers again, so no
// long wire ends on an adder. A word written into a FIFO in cycle t is
// therefore counted from cycle t+3, and a stream's error end that leaves
// out_* in cycle t is counted from cycle t+3 as well.
module lzd_lane_counters (
  input  logic        clk,
  input  logic        rst_n,

  // Registered increments and error pulse from beside the FIFOs
  input  logic [4:0]  in_increment,
  input  logic [4:0]  out_increment,
  input  logic        stream_increment,
  input  logic        lane_error,
  input  logic [1:0]  lane_cause,

  // Error end of a stream at the engine output, from the packer
  input  logic        error_end,
  input  logic        error_end_short,

  output logic [31:0] in_bytes,
  output logic [31:0] out_bytes,
  output logic [31:0] streams,
  output logic [7:0]  error_ends,
  output logic [1:0]  cause
);

  // Landing registers
  logic [4:0] in_landed;
  logic [4:0] out_landed;
  logic       stream_landed;
  logic       error_landed;
  logic [1:0] cause_landed;
  logic       end_landed;
  logic       end_short_landed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_landed <= 5'd0;
      out_landed <= 5'd0;
      stream_landed <= 1'b0;
      error_landed <= 1'b0;
      end_landed <= 1'b0;
    end else begin
      in_landed <= in_increment;
      out_landed <= out_increment;
      stream_landed <= stream_increment;
      error_landed <= lane_error;
      end_landed <= error_end;
    end
  end

  always_ff @(posedge clk) begin
    cause_landed <= lane_cause;
    end_short_landed <= error_end_short;
  end

  // Counters, each a carry-select add: the low byte's carry picks the upper
  // bits or the upper bits plus one, both ready early
  logic [8:0]  in_low;
  logic [8:0]  out_low;
  logic [8:0]  streams_low;
  logic [23:0] in_high;
  logic [23:0] out_high;
  logic [23:0] streams_high;

  assign in_low = {1'b0, in_bytes[7:0]} + {4'd0, in_landed};
  assign out_low = {1'b0, out_bytes[7:0]} + {4'd0, out_landed};
  assign streams_low = {1'b0, streams[7:0]} + {8'd0, stream_landed};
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

  // Error ends. The lane's cause is noted at its pulse, which lands here
  // before the stream's last beat can leave out_*, and a stream cut by a
  // short beat counts as truncated whatever the lane found.
  logic [1:0] lane_cause_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_cause_q <= 2'd0;
      error_ends <= 8'd0;
      cause <= 2'd0;
    end else begin
      if (error_landed) begin
        lane_cause_q <= cause_landed;
      end
      if (end_landed) begin
        error_ends <= error_ends + 8'd1;
        cause <= end_short_landed ? 2'd3 : lane_cause_q;
      end
    end
  end

endmodule

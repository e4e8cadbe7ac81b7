// Register-ring endpoint. Every ring word passes one register stage; a
// header leaves with its hop count decremented, and the data word after a
// header that arrived with hop count zero is acted on here: a read replaces
// it with the register's value, a write copies it into the register. After a
// reset, words are dropped until a header arrives. The STATUS bits are kept
// here: an error end is seen as a change of the lane's error-end count in
// the snapshot from the core, so a write of 1 clears the bit at once.
module lzd_ring_node (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [31:0]  ring_out_data,

  // Configuration, toward the core
  output logic [3:0]   format,
  output logic [67:0]  window,

  // Snapshot from the core: per lane {streams, out_bytes, in_bytes} and
  // {cause, error-end count}
  input  logic [383:0] counters,
  input  logic [39:0]  errors,
  input  logic         snapshot_valid,
  input  logic         snapshot_new,
  input  logic         core_in_reset
);

  // Frame state
  logic       synced;
  logic       header_seen;
  logic       selected;
  logic       write;
  logic [3:0] lane;
  logic [3:0] register;

  logic header;
  logic data;
  logic framed;

  assign header = ring_in_valid & ring_in_first;
  assign data = ring_in_valid & ~ring_in_first & synced;
  assign framed = data & header_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
      header_seen <= 1'b0;
    end else if (header) begin
      synced <= 1'b1;
      header_seen <= 1'b1;
    end else if (data) begin
      header_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      selected <= ring_in_data[31:24] == 8'd0;
      write <= ring_in_data[23];
      lane <= ring_in_data[7:4];
      register <= ring_in_data[3:0];
    end
  end

  logic [1:0] index;
  logic       lane_valid;
  logic       act_write;
  logic       act_read;
  logic [3:0] clear;

  assign index = lane[1:0];
  assign lane_valid = lane[3:2] == 2'd0;
  assign act_write = framed & selected & write & lane_valid;
  assign act_read = framed & selected & ~write;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      clear[i] = act_write & (index == 2'(i)) & (register == 4'd2) & ring_in_data[0];
    end
  end

  // Status. A clear shows in the next read. A set and a clear in the same
  // cycle leave the bit set, with the new cause. The first snapshot after a
  // ring reset only loads the error-end counts, since the ends it would show
  // may be older than the reset.
  logic [3:0] error;
  logic [1:0] cause [4];
  logic [7:0] ends_seen [4];
  logic       tracking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 4'b0000;
      tracking <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        cause[i] <= 2'd0;
      end
    end else if (core_in_reset) begin
      error <= 4'b0000;
      tracking <= 1'b1;
      for (int i = 0; i < 4; i++) begin
        cause[i] <= 2'd0;
      end
    end else begin
      if (snapshot_new) begin
        tracking <= 1'b1;
      end
      for (int i = 0; i < 4; i++) begin
        if (snapshot_new & tracking & (errors[10*i +: 8] != ends_seen[i])) begin
          error[i] <= 1'b1;
          cause[i] <= errors[10*i + 8 +: 2];
        end else if (clear[i]) begin
          error[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (core_in_reset) begin
        ends_seen[i] <= 8'd0;
      end else if (snapshot_new) begin
        ends_seen[i] <= errors[10*i +: 8];
      end
    end
  end

  // Register read. Counters read as zero until a snapshot taken after the
  // last core reset has arrived.
  logic [31:0] read_value;
  logic        counters_zero;

  assign counters_zero = core_in_reset | ~snapshot_valid;

  always_comb begin
    read_value = 32'd0;
    if (lane_valid) begin
      case (register)
        4'd0: read_value = {31'd0, format[index]};
        4'd1: read_value = {15'd0, window[17*index +: 17]};
        4'd2: read_value = {core_in_reset, 28'd0, cause[index], error[index]};
        4'd3: read_value = counters_zero ? 32'd0 : counters[96*index +: 32];
        4'd4: read_value = counters_zero ? 32'd0 : counters[96*index + 32 +: 32];
        4'd5: read_value = counters_zero ? 32'd0 : counters[96*index + 64 +: 32];
        default: read_value = 32'd0;
      endcase
    end
  end

  // Output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
    end else begin
      ring_out_valid <= header | data;
      ring_out_first <= header;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      ring_out_data <= {ring_in_data[31:24] - 8'd1, ring_in_data[23:0]};
    end else if (act_read) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format <= 4'b0000;
      window <= {4{17'h10000}};
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (act_write & (index == 2'(i)) & (register == 4'd0)) begin
          format[i] <= ring_in_data[0];
        end
        if (act_write & (index == 2'(i)) & (register == 4'd1)) begin
          window[17*i +: 17] <= ring_in_data[16:0];
        end
      end
    end
  end

endmodule

// Configuration copy from ring_clk to core_clk. The ring side loads a held
// copy of every lane's format and window, raises a request and keeps the copy
// still until the acknowledge has come and gone; the core side takes the copy
// on the synchronized request. The handshake runs again and again, so either
// side recovers from its own reset without an edge from the other. The core
// copy resets to the ring's defaults and counts as landed from the second
// capture after a core reset.
module lzd_cfg_cdc (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Ring side
  input  logic [3:0]  ring_format,
  input  logic [67:0] ring_window,

  // Core side
  output logic [3:0]  core_format,
  output logic [67:0] core_window,
  output logic        core_landed
);

  // Ring side: load, request, wait for the acknowledge to rise and fall
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [1:0]  quiet;
  logic [3:0]  held_format;
  logic [67:0] held_window;
  logic        load;

  lzd_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk     (ring_clk),
    .data_in (acknowledge),
    .data_out(acknowledge_sync)
  );

  // After a ring reset the copy is held for three ring cycles before it may
  // change, so a request cut short by the reset has left the core's
  // synchronizer before the held value moves.
  assign load = ~request & ~acknowledge_sync & (quiet == 2'd3);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      quiet <= 2'd0;
    end else begin
      if (quiet != 2'd3) begin
        quiet <= quiet + 2'd1;
      end
      if (load) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  logic held_clk;

  lzd_clock_gate u_held_gate (
    .clk        (ring_clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_format <= ring_format;
    held_window <= ring_window;
  end

  // Core side: take the held copy on the synchronized request
  // The first capture after a core reset is dropped. The request it answers
  // may have been raised before the reset or early in it, and the ring side
  // keeps that copy still until it sees the acknowledge, so writes made later
  // in the reset are missing from it. The next request is raised only after
  // the ring side has seen the first one acknowledged after the reset, so its
  // copy is loaded after the reset has ended.
  logic request_sync;
  logic capture;
  logic discard;

  lzd_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk     (core_clk),
    .data_in (request),
    .data_out(request_sync)
  );

  assign capture = request_sync & ~acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      discard <= 1'b1;
      core_landed <= 1'b0;
      core_format <= 4'b0000;
      core_window <= {4{17'h10000}};
    end else begin
      acknowledge <= request_sync;
      if (capture) begin
        discard <= 1'b0;
      end
      if (capture && !discard) begin
        core_landed <= 1'b1;
        core_format <= held_format;
        core_window <= held_window;
      end
    end
  end

endmodule

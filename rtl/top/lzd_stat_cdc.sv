// Counter and error snapshot from core_clk to ring_clk. The core side loads
// a held snapshot of every lane's counters, raises a request and keeps the
// snapshot still until the acknowledge has come and gone; the ring side takes
// it on the synchronized request. The handshake runs again and again. A
// core-alive level crosses beside it, and the ring copy is marked empty while
// the core is in reset.
module lzd_stat_cdc (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,

  // Core side: per lane {streams, out_bytes, in_bytes} and {cause, error ends}
  input  logic [383:0] core_counters,
  input  logic [39:0]  core_errors,

  // Ring side
  output logic [383:0] ring_counters,
  output logic [39:0]  ring_errors,
  output logic         ring_valid,
  output logic         ring_new,
  output logic         ring_core_in_reset
);

  // Core side
  logic         request;
  logic         acknowledge;
  logic         acknowledge_sync;
  logic         alive;
  logic [6:0]   quiet;
  logic         load;
  logic [383:0] held_counters;
  logic [39:0]  held_errors;

  lzd_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk     (core_clk),
    .data_in (acknowledge),
    .data_out(acknowledge_sync)
  );

  // After a core reset the snapshot is held for 64 core cycles (six ring
  // cycles at the nominal clocks) before it may change, so a request cut short
  // by the reset has left the ring's synchronizer before the held value moves.
  assign load = ~request & ~acknowledge_sync & quiet[6];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request <= 1'b0;
      alive <= 1'b0;
      quiet <= 7'd0;
    end else begin
      alive <= 1'b1;
      if (!quiet[6]) begin
        quiet <= quiet + 7'd1;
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
    .clk        (core_clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_counters <= core_counters;
    held_errors <= core_errors;
  end

  // Ring side
  logic       request_sync;
  logic       alive_sync;
  logic       capture;
  logic [1:0] ring_quiet;

  lzd_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk     (ring_clk),
    .data_in (request),
    .data_out(request_sync)
  );

  lzd_sync #(
    .WIDTH(1)
  ) u_alive_sync (
    .clk     (ring_clk),
    .data_in (alive),
    .data_out(alive_sync)
  );

  // A ring reset drops the acknowledge while the request synchronizer may
  // still show a request that the core has already withdrawn, so requests are
  // ignored for three ring cycles after it.
  assign ring_core_in_reset = ~alive_sync;
  assign capture = request_sync & ~acknowledge & alive_sync & (ring_quiet == 2'd3);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
      ring_quiet <= 2'd0;
      ring_new <= 1'b0;
    end else begin
      ring_new <= capture;
      if (ring_quiet != 2'd3) begin
        ring_quiet <= ring_quiet + 2'd1;
      end
      if (capture) begin
        acknowledge <= 1'b1;
      end else if (!request_sync | !alive_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The copy keeps its value through a ring reset alone, so counters read
  // right after one still show the last snapshot.
  logic copy_clk;

  lzd_clock_gate u_copy_gate (
    .clk        (ring_clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    ring_counters <= held_counters;
    ring_errors <= held_errors;
  end

  always_ff @(posedge ring_clk) begin
    if (!alive_sync) begin
      ring_valid <= 1'b0;
    end else if (capture) begin
      ring_valid <= 1'b1;
    end
  end

endmodule

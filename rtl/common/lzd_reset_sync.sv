// Reset pin to a synchronous, active-low reset in the clock's own domain.
// The pin may fall at any time; the clock must run while it is low.
module lzd_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = stage2;

endmodule

// Reset synchronizer and pipelined fan-out for one clock domain
module lzd_top_reset #(
  parameter int OUTPUTS = 1
) (
  input  logic               clk,
  input  logic               rst_pin_n,
  output logic [OUTPUTS-1:0] rst_n
);

  logic rst_sync_n;
  logic rst_root_n;

  lzd_reset_sync u_sync (
    .clk       (clk),
    .rst_pin_n (rst_pin_n),
    .rst_sync_n(rst_sync_n)
  );

  // Root and leaf stages
  always_ff @(posedge clk) begin
    rst_root_n <= rst_sync_n;
  end

  always_ff @(posedge clk) begin
    rst_n <= {OUTPUTS{rst_root_n}};
  end

endmodule

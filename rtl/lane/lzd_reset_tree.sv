// Pipelined synchronous reset distribution of the lane
module lzd_reset_tree #(
  parameter int LEAVES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [LEAVES-1:0] leaf_rst_n,
  output logic              early_rst_n
);

  logic root_rst_n;

  always_ff @(posedge clk) begin
    root_rst_n <= rst_n;
  end

  // One flop per unit, placed beside it
  always_ff @(posedge clk) begin
    leaf_rst_n <= {LEAVES{root_rst_n}};
  end

  // The input register runs on the root, one cycle ahead of the units
  assign early_rst_n = root_rst_n;

endmodule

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

  // Low from the first cycle of a reset until the leaves take it, so the
  // input port never accepts a word that the reset then drops
  assign early_rst_n = rst_n & root_rst_n;

endmodule

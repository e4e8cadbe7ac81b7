// Latch-and-AND model of the kit's clock gate, for proofs only
module ICGx2_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  always @* begin
    if (!CLK) open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule

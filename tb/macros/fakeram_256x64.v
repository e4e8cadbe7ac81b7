// Simulation model of the kit's 256x64 single-port SRAM, pins as in its LEF.
// A write replaces the word (the kit's model ORs it in). Read data is old data,
// and is unknown after a cycle without ce_in.
module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule

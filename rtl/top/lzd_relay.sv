// Register stage on the wires between the west and east strips. Two stages
// stand in the north strip, so these wires run in rows, where they can be
// buffered, and never cross the lane column in a channel.
module lzd_relay #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_out <= '0;
    end else begin
      data_out <= data_in;
    end
  end

endmodule

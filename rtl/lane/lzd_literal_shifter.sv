// Rotates a command's literals to their output byte lanes
module lzd_literal_shifter (
  input  logic [127:0] literals,
  input  logic [3:0]   rotate,
  output logic [127:0] lanes
);

  logic [255:0] doubled;

  assign doubled = {literals, literals};
  assign lanes = doubled[8*(5'd16 - {1'b0, rotate}) +: 128];

endmodule

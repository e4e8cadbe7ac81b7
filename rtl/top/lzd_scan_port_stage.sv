// Scan port flops between the north scan pins and one lane's chains
module lzd_scan_port_stage #(
  parameter int CHAINS = 4
) (
  input  logic              clk,

  // North pins
  input  logic [CHAINS-1:0] port_scan_in,
  output logic [CHAINS-1:0] port_scan_out,

  // Lane chains
  output logic [CHAINS-1:0] lane_scan_in,
  input  logic [CHAINS-1:0] lane_scan_out
);

  // Plain flops, no reset or enable, so they shift whatever scan_en holds
  always_ff @(posedge clk) begin
    lane_scan_in <= port_scan_in;
    port_scan_out <= lane_scan_out;
  end

endmodule

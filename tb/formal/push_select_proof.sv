// Proof that the output assembler's push-data select matters only for words with new bytes
module push_select_proof (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          stage_valid,
  input  [1:0]   stage_kind,
  input  [11:0]  stage_block,
  input  [3:0]   stage_low,
  input  [4:0]   stage_high,
  input  [127:0] stage_literals,
  input  [127:0] stage_bank,
  input  [79:0]  stage_select,
  input  [79:0]  stage_pattern,
  input  [6:0]   stage_coarse,
  input  [3:0]   stage_fine,
  input          stage_flush,
  input          stage_last,
  input          stage_error,
  input  [1:0]   stage_cause
);

  wire         push_valid;
  wire [127:0] push_data;
  wire [127:0] merged;

  lzd_out_asm_probe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .stage_valid    (stage_valid),
    .stage_kind     (stage_kind),
    .stage_block    (stage_block),
    .stage_low      (stage_low),
    .stage_high     (stage_high),
    .stage_literals (stage_literals),
    .stage_bank     (stage_bank),
    .stage_select   (stage_select),
    .stage_pattern  (stage_pattern),
    .stage_coarse   (stage_coarse),
    .stage_fine     (stage_fine),
    .stage_flush    (stage_flush),
    .stage_last     (stage_last),
    .stage_error    (stage_error),
    .stage_cause    (stage_cause),
    .write_valid    (),
    .write_pair     (),
    .write_row      (),
    .write_data     (),
    .credit_idle    (),
    .push_valid     (push_valid),
    .push_data      (push_data),
    .push_count     (),
    .push_last      (),
    .push_error     (),
    .stat_error     (),
    .stat_cause     (),
    .probe_merged   (merged)
  );

  // Judged from the first clock edge under reset on
  reg reset_done = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_done <= 1'b1;
  end

  // Markers bring no new bytes, as the assertion marker_without_bytes checks
  // in every bench run. The faulty run leaves this rule out.
  always @* begin
`ifndef WITHOUT_MARKER_RULE
    assume (!(stage_valid && (stage_kind != 2'd0)) || (stage_high == {1'b0, stage_low}));
`endif
    assume (!scan_en);
    assert (!reset_done || !push_valid || (push_data == merged));
  end

endmodule

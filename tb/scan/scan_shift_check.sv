// Shift check for every scan chain of a netlist
`timescale 1ns/1ps
module scan_shift_check #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Chain lengths and inversions come from the netlist trace.
  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  int unsigned longest;
  int unsigned extra;
  int unsigned seed;

  bit pattern [CHAINS][$];
  int unsigned compared [CHAINS];
  int unsigned wrong [CHAINS];
  int unsigned unknown [CHAINS];

  // Shift clock, 100 MHz unless +period_ns says otherwise
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    string name;
    int unsigned value;
    int unsigned errors;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $fatal(1);
      end
      name = $sformatf("invert%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(name, value));
      invert[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (!$value$plusargs("extra=%d", extra))
      extra = 64;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Shift mode from the start
    scan_en = 1'b1;
    scan_in = '0;

    // A fresh random bit enters every chain before each rising edge, and the
    // bit that entered L edges ago must then stand at scan_out, inverted if
    // the chain has an odd number of inverting stages.
    for (int unsigned cycle = 0; cycle < 2 * longest + extra; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (pattern[chain].size() >= length[chain] && cycle < length[chain] * 2 + extra) begin
          bit expected;
          expected = pattern[chain][pattern[chain].size() - length[chain]] ^ invert[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          else if (scan_out[chain] !== expected)
            wrong[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit data;
        data = 1'($urandom());
        scan_in[chain] = data;
        pattern[chain].push_back(data);
      end
    end

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d invert %0d compared %0d wrong %0d unknown %0d",
               chain, length[chain], invert[chain], compared[chain], wrong[chain], unknown[chain]);
      if (wrong[chain] != 0 || unknown[chain] != 0 || compared[chain] < length[chain] + extra)
        errors++;
    end
    if (errors == 0)
      $display("SCAN PASS %0d chains, %0d cycles of %0.1f ns", CHAINS, 2 * longest + extra, period_ns);
    else
      $display("SCAN FAIL %0d of %0d chains", errors, CHAINS);
    $finish;
  end

endmodule

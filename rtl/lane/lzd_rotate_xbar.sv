// History read crossbar and byte-select indices
// Each group of eight banks first folds its banks onto three words by bank
// index mod 3, so that three consecutive banks never share a word. The center
// then picks the group words of banks b, b+1 and b+2 and rotates the 24 bytes
// to the copy's byte lanes. Beside it we compute, per output lane, where the
// byte comes from at L6 and which byte of the recent-output register it reads.
module lzd_rotate_xbar
  import lzd_lane_pkg::*;
#(
  parameter int TOKENS_PER_CYCLE = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          issue,
  input  logic          command_valid,
  input  item_t         command,
  input  extra_t [TOKENS_PER_CYCLE-2:0] command_extras,
  input  logic [31:0]   read_select,
  input  logic [2047:0] read_data,
  output logic          stage_valid,
  output item_kind_t    stage_kind,
  output logic [11:0]   stage_block,
  output logic [3:0]    stage_low,
  output logic [4:0]    stage_high,
  output logic [127:0]  stage_literals,
  output logic [127:0]  stage_bank,
  output logic [79:0]   stage_select,
  output logic [79:0]   stage_pattern,
  output logic [6:0]    stage_coarse,
  output logic [3:0]    stage_fine,
  output logic          stage_flush,
  output logic          stage_last,
  output logic          stage_error,
  output logic [1:0]    stage_cause
);

  // (step mod distance) for distances 1 to 15, one small table per distance
  function automatic logic [3:0] pattern_phase(input logic [3:0] step, input logic [3:0] distance);
    logic [3:0] phase;

    phase = 4'd0;
    for (int d = 1; d < 16; d++) begin
      if (distance == 4'(d)) begin
        phase = 4'(step % 4'(d));
      end
    end
    return phase;
  endfunction

  // (step mod distance) for every step, turned so that lane j holds the
  // phase of step j - first; a copy's lanes then read their phase from it
  function automatic logic [63:0] phase_lanes(input logic [3:0] distance, input logic [3:0] first);
    logic [63:0]  row;
    logic [127:0] doubled;

    for (int s = 0; s < 16; s++) begin
      row[4*s +: 4] = pattern_phase(4'(s), distance);
    end
    doubled = {row, row};
    return doubled[4*(5'd16 - {1'b0, first}) +: 64];
  endfunction

  // Lane plan, worked out at L4 from the command register so that L5 only
  // moves data. Per output lane: keep, literal, pattern, recent or bank, and
  // for a pattern lane the byte of the recent-and-block window it repeats.
  logic [79:0] plan_select;
  logic [79:0] plan_pattern;
  logic [6:0]  plan_coarse;
  logic [3:0]  plan_fine;
  logic [35:0] plan_words;
  logic [4:0]  pattern_base;
  logic [6:0]  recent_shift;

  assign pattern_base = 5'(5'd16 + command.middle - command.distance[4:0]);
  assign recent_shift = 7'(8'd112 - command.distance[7:0]);

  always_comb begin
    logic [4:0]  index [16];
    logic [4:0]  resolved [16];
    logic [15:0] copied;
    logic [15:0] literal_lane;
    logic [15:0] pattern_lane;
    logic [15:0] recent_lane;
    logic [15:0] bank_lane;
    logic [4:0]  start;
    logic [63:0] phase;

    phase = phase_lanes(command.distance[3:0], command.middle[3:0]);

    // First token
    for (int j = 0; j < 16; j++) begin
      logic in_literal;
      logic in_copy;
      logic short_distance;
      logic near;

      in_literal = (5'(j) >= {1'b0, command.low}) && (5'(j) < command.middle);
      in_copy = (5'(j) >= command.middle) && (5'(j) < command.copy_high);
      short_distance = (command.distance < 16'd16);
      near = ({1'b0, command.distance} <= 17'd96 + 17'(j));
      literal_lane[j] = in_literal;
      pattern_lane[j] = in_copy && short_distance;
      recent_lane[j] = in_copy && !short_distance && near;
      bank_lane[j] = in_copy && !short_distance && !near;
      index[j] = pattern_base + {1'b0, phase[4*j +: 4]};
      copied[j] = pattern_lane[j];
    end

    // Further tokens. A copy lane whose source lane was itself copied in
    // this segment takes that lane's window byte instead.
    start = command.copy_high;
    for (int k = 0; k < TOKENS_PER_CYCLE - 1; k++) begin
      phase = phase_lanes(command_extras[k].distance, command_extras[k].middle[3:0]);
      for (int j = 0; j < 16; j++) begin
        logic [4:0] source;

        source = 5'(5'd16 + command_extras[k].middle - {1'b0, command_extras[k].distance} + {1'b0, phase[4*j +: 4]});
        resolved[j] = (source[4] && copied[source[3:0]]) ? index[source[3:0]] : source;
      end
      for (int j = 0; j < 16; j++) begin
        if (command_extras[k].valid && (5'(j) >= start) && (5'(j) < command_extras[k].middle)) begin
          literal_lane[j] = 1'b1;
        end
        if (command_extras[k].valid && (5'(j) >= command_extras[k].middle) && (5'(j) < command_extras[k].high)) begin
          pattern_lane[j] = 1'b1;
          index[j] = resolved[j];
          copied[j] = 1'b1;
        end
      end
      if (command_extras[k].valid) begin
        start = command_extras[k].high;
      end
    end

    for (int j = 0; j < 16; j++) begin
      plan_select[5*j + 0] = !literal_lane[j] && !pattern_lane[j] && !recent_lane[j] && !bank_lane[j];
      plan_select[5*j + 1] = literal_lane[j];
      plan_select[5*j + 2] = pattern_lane[j];
      plan_select[5*j + 3] = recent_lane[j];
      plan_select[5*j + 4] = bank_lane[j];
      plan_pattern[5*j +: 5] = index[j];
    end
  end

  // Recent-output shift (112 - distance bytes), as a one-hot 16-byte step and
  // a byte offset
  always_comb begin
    for (int c = 0; c < 7; c++) begin
      plan_coarse[c] = (recent_shift[6:4] == 3'(c));
    end
  end

  assign plan_fine = recent_shift[3:0];

  // Center select: word k of the read takes bank b+k, which lies in group
  // (b+k)/8 on word ((b+k) mod 8) mod 3
  logic [4:0] first_bank;

  assign first_bank = command.source[7:3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [4:0] bank;

      bank = first_bank + 5'(k);
      for (int g = 0; g < 4; g++) begin
        for (int w = 0; w < 3; w++) begin
          plan_words[12*k + 3*g + w] = (bank[4:3] == 2'(g)) && ((32'(bank[2:0]) % 3) == w);
        end
      end
    end
  end

  // L5 register with the issued command and its plan
  logic        read_valid;
  item_kind_t  read_kind;
  logic [11:0] read_block;
  logic [3:0]  read_low;
  logic [4:0]  read_high;
  logic [127:0] read_literals;
  logic        read_bank;
  logic [2:0]  read_byte;
  logic        read_flush;
  logic        read_last;
  logic        read_error;
  logic [1:0]  read_cause;
  logic [79:0] read_select_lanes;
  logic [79:0] read_pattern;
  logic [6:0]  read_coarse;
  logic [3:0]  read_fine;
  logic [35:0] read_words;
  logic [31:0] read_banks;
  logic        read_clk;

  // Loaded whenever the command register holds an item, stalled or not, so
  // the stall reaches only read_valid here
  lzd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (command_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_kind <= command.kind;
    read_block <= command.block;
    read_low <= command.low;
    read_high <= command.high;
    read_literals <= command.literals;
    read_bank <= command.bank_read;
    read_byte <= command.source[2:0];
    read_flush <= command.flush;
    read_last <= command.last;
    read_error <= command.error;
    read_cause <= command.cause;
    read_select_lanes <= plan_select;
    read_pattern <= plan_pattern;
    read_coarse <= plan_coarse;
    read_fine <= plan_fine;
    read_words <= plan_words;
    read_banks <= read_select;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  // Group preselect: bank 8g+l lands on word l mod 3 of group g
  logic [63:0] group_word [4][3];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int w = 0; w < 3; w++) begin
        group_word[g][w] = 64'd0;
        for (int l = w; l < 8; l += 3) begin
          group_word[g][w] = group_word[g][w] | ({64{read_banks[8*g + l]}} & read_data[64*(8*g + l) +: 64]);
        end
      end
    end
  end

  // Center select of banks b, b+1, b+2
  logic [191:0] source_words;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      source_words[64*k +: 64] = 64'd0;
      for (int g = 0; g < 4; g++) begin
        for (int w = 0; w < 3; w++) begin
          source_words[64*k +: 64] = source_words[64*k +: 64] | ({64{read_words[12*k + 3*g + w]}} & group_word[g][w]);
        end
      end
    end
  end

  // Byte rotate to the output lanes
  logic [127:0] bank_lanes;

  assign bank_lanes = source_words[8*read_byte +: 128];

  // L6 register
  logic stage_clk;
  logic bank_clk;

  lzd_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  lzd_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (read_valid & read_bank),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_kind <= read_kind;
    stage_block <= read_block;
    stage_low <= read_low;
    stage_high <= read_high;
    stage_literals <= read_literals;
    stage_select <= read_select_lanes;
    stage_pattern <= read_pattern;
    stage_coarse <= read_coarse;
    stage_fine <= read_fine;
    stage_flush <= read_flush;
    stage_last <= read_last;
    stage_error <= read_error;
    stage_cause <= read_cause;
  end

  always_ff @(posedge bank_clk) begin
    stage_bank <= bank_lanes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= read_valid;
    end
  end

  // Assertions count from the first real reset
  // Before it the state is power-up garbage, and the reset tree's own flops
  // can shift out up to five low cycles ahead of the real reset at the top,
  // which reset this unit but not its neighbours. The flag waits for seven
  // low cycles in a row. Only the assertions read it, so synthesis drops it.
  logic [2:0] reset_cycles = 3'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd7) begin
      reset_seen <= 1'b1;
    end
  end

  // The bank lanes' register loads in exactly the cycles whose L5 item has
  // read the banks, so literals and near copies leave it still. The banks
  // read are taken from the registered read select, not from the item's
  // bank-read flag that drives the gate.
  bank_gate_with_read : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    u_bank_gate.enable == (read_valid && (read_banks != 32'd0))
  );

endmodule

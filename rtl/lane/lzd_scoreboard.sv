// Command stage and scoreboard
// The command register holds one item in front of the history banks. A copy
// that reads the banks waits one cycle when a block write claims one of its
// three banks in the same cycle (the write wins). Sources inside the
// recent-output register never read the banks and never wait. Items also wait
// for an output credit, so nothing behind this stage ever stalls. A two-entry
// skid (command register plus one spare) keeps the ready to the segmenter a
// flop.
module lzd_scoreboard
  import lzd_lane_pkg::*;
#(
  parameter int CREDITS = 5,
  parameter int TOKENS_PER_CYCLE = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        item_valid,
  input  item_t       item,
  input  extra_t [TOKENS_PER_CYCLE-2:0] item_extras,
  output logic        item_ready,
  input  logic        write_valid,
  input  logic [3:0]  write_pair,
  input  logic        credit_idle,
  input  logic        credit_pop,
  output logic        issue,
  output logic        command_valid,
  output item_t       command,
  output extra_t [TOKENS_PER_CYCLE-2:0] command_extras,
  output logic [31:0] read_select
);

  logic        spare_valid;
  item_t       spare;
  extra_t [TOKENS_PER_CYCLE-2:0] spare_extras;
  logic [2:0]  credit;
  logic [31:0] read_set;
  logic [31:0] write_set;
  logic        conflict;
  logic        credit_hold;
  logic        stall;
  logic        accept;
  logic        command_load;
  logic        spare_load;

  // Banks of the three-word read and of the block write
  assign read_set = command_valid ? command.banks : 32'd0;
  assign write_set = write_valid ? (32'd3 << {write_pair, 1'b0}) : 32'd0;

  // Hit and stall decision, from this cycle's registers only
  assign conflict = |(read_set & write_set);
  assign credit_hold = (credit == 3'd0);
  assign stall = command_valid & (conflict | credit_hold);
  assign issue = command_valid & ~stall;
  assign read_select = stall ? 32'd0 : read_set;

  // Command register and spare entry
  assign item_ready = ~spare_valid;
  assign accept = item_valid & item_ready;
  assign command_load = (~command_valid | issue) & (spare_valid | accept);
  assign spare_load = command_valid & ~issue & accept;

  logic command_clk;
  logic spare_clk;

  lzd_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // The spare takes every accepted item and counts only when the command
  // register holds, which keeps the stall off this gate.
  lzd_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= spare_valid ? spare : item;
    command_extras <= spare_valid ? spare_extras : item_extras;
  end

  always_ff @(posedge spare_clk) begin
    spare <= item;
    spare_extras <= item_extras;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (~command_valid | issue) begin
        command_valid <= spare_valid | accept;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (~command_valid | issue) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // Output credits: one per word the output queue can still take
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 3'(CREDITS);
    end else begin
      credit <= credit - {2'd0, issue} + {2'd0, credit_idle} + {2'd0, credit_pop};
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

  // The decision below uses only registers of this cycle: the command
  // register, the credit count and the L7 block write.

  // A command in the command register either leaves or waits, in this cycle.
  decided_in_cycle : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    command_valid |-> (issue != stall)
  );

  // A bank stall happens only in a cycle whose block write takes one of the
  // read banks, so it never outlasts that write.
  stall_only_with_write : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (command_valid && stall && !credit_hold) |-> (write_valid && |(read_set & write_set))
  );

  // The cycle after a conflict the command leaves, unless another block
  // write takes one of its banks or the output queue is full.
  stall_ends_with_write : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (command_valid && conflict) |=> (issue || conflict || credit_hold)
  );

  // A copy served by the recent-output register, or a literal, never waits
  // for a bank.
  hit_never_stalls : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (command_valid && !command.bank_read && !credit_hold) |-> issue
  );

  credit_bounded : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    credit <= 3'(CREDITS)
  );

  // What the spare entry should hold
  item_t                         spare_expected;
  extra_t [TOKENS_PER_CYCLE-2:0] spare_extras_expected;

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_expected <= item;
      spare_extras_expected <= item_extras;
    end
  end

  // An item that waited in the spare entry reaches the command register with
  // every field it was accepted with. The flush flag matters most here: it
  // tells the assembler to send a short word out now.
  spare_item_kept : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (command_load && spare_valid) |=> (command == $past(spare_expected))
                                      && (command_extras == $past(spare_extras_expected))
  );

endmodule

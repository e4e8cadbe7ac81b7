// Output port register with a word queue behind it
// Every pushed word enters the queue, and the port register loads the oldest
// word not yet taken (or the pushed word itself when the queue holds none).
// out_ready only enables the port register and lands in a flop, so the queue
// learns one cycle late which word the port took: its read pointer and fill
// lag by that cycle, and the word read is corrected by the registered take.
module lzd_out_queue #(
  parameter int DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push_valid,
  input  logic [127:0] push_data,
  input  logic [4:0]   push_count,
  input  logic         push_last,
  input  logic         push_error,
  input  logic         out_ready,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic [4:0]   out_count,
  output logic         out_error,
  output logic         pop
);

  localparam int POINTER = $clog2(DEPTH);

  function automatic logic [POINTER-1:0] following(input logic [POINTER-1:0] pointer);
    return (pointer == POINTER'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  logic [127:0]       entry_data [DEPTH];
  logic [4:0]         entry_count [DEPTH];
  logic               entry_last [DEPTH];
  logic               entry_error [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] read_following;
  logic [POINTER:0]   fill;
  logic               ready_seen;
  logic               valid_seen;
  logic               front_seen;
  logic               port_load;
  logic               front_valid;
  logic               queue_empty;

  // A word left the queue for the port register at the last edge
  assign pop = (ready_seen | ~valid_seen) & front_seen;

  assign queue_empty = (fill == {{POINTER{1'b0}}, pop});
  assign front_valid = push_valid | ~queue_empty;
  assign port_load = out_ready | ~out_valid;

  // Queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    lzd_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid & (write_pointer == POINTER'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [127:0] data;
    logic [4:0]   count;
    logic         last;
    logic         error;

    always_ff @(posedge entry_clk) begin
      data <= push_data;
      count <= push_count;
      last <= push_last;
      error <= push_error;
    end

    assign entry_data[i] = data;
    assign entry_count[i] = count;
    assign entry_last[i] = last;
    assign entry_error[i] = error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_following <= POINTER'(1);
      fill <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= following(write_pointer);
      end
      if (pop) begin
        read_pointer <= read_following;
        read_following <= following(read_following);
      end
      fill <= fill + {{POINTER{1'b0}}, push_valid} - {{POINTER{1'b0}}, pop};
    end
  end

  // Front word: both candidates are read from registered pointers, and the
  // late take only picks between them. The reads are one-hot, since the
  // pointers never pass DEPTH - 1.
  logic [127:0] head_data;
  logic [4:0]   head_count;
  logic         head_last;
  logic         head_error;
  logic [127:0] next_data;
  logic [4:0]   next_count;
  logic         next_last;
  logic         next_error;
  logic [127:0] front_data;
  logic [4:0]   front_count;
  logic         front_last;
  logic         front_error;

  always_comb begin
    head_data = '0;
    head_count = '0;
    head_last = 1'b0;
    head_error = 1'b0;
    next_data = '0;
    next_count = '0;
    next_last = 1'b0;
    next_error = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER'(i)) begin
        head_data = entry_data[i];
        head_count = entry_count[i];
        head_last = entry_last[i];
        head_error = entry_error[i];
      end
      if (read_following == POINTER'(i)) begin
        next_data = entry_data[i];
        next_count = entry_count[i];
        next_last = entry_last[i];
        next_error = entry_error[i];
      end
    end
  end

  always_comb begin
    if (queue_empty) begin
      front_data = push_data;
      front_count = push_count;
      front_last = push_last;
      front_error = push_error;
    end else if (pop) begin
      front_data = next_data;
      front_count = next_count;
      front_last = next_last;
      front_error = next_error;
    end else begin
      front_data = head_data;
      front_count = head_count;
      front_last = head_last;
      front_error = head_error;
    end
  end

  // Port register
  logic port_clk;

  lzd_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load & front_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    out_data <= front_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_count <= 5'd0;
      out_last <= 1'b0;
      out_error <= 1'b0;
    end else if (port_load) begin
      out_valid <= front_valid;
      if (front_valid) begin
        out_count <= front_count;
        out_last <= front_last;
        out_error <= front_error;
      end
    end
  end

  // Port handshake of this cycle, seen by the queue in the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
      front_seen <= 1'b0;
    end else begin
      ready_seen <= out_ready;
      valid_seen <= out_valid;
      front_seen <= front_valid;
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

  // Credits at the command stage keep every push inside the queue.
  push_has_room : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    push_valid |-> ((fill - {{POINTER{1'b0}}, pop}) < (POINTER + 1)'(DEPTH))
  );

  // The port register only ever takes a word that the queue holds.
  pop_has_word : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    pop |-> (fill != '0)
  );

endmodule

// Output port register with a four-word queue behind it
module lzd_out_queue #(
  parameter int DEPTH = 4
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

  logic [127:0]       entry_data [DEPTH];
  logic [4:0]         entry_count [DEPTH];
  logic               entry_last [DEPTH];
  logic               entry_error [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   fill;
  logic               queue_empty;
  logic               port_load;
  logic               from_queue;
  logic               to_queue;

  assign pop = out_valid & out_ready;
  assign queue_empty = (fill == '0);
  assign port_load = ~out_valid | out_ready;
  assign from_queue = port_load & ~queue_empty;
  assign to_queue = push_valid & ~(port_load & queue_empty);

  // Queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    lzd_clock_gate u_gate (
      .clk         (clk),
      .enable      (to_queue & (write_pointer == POINTER'(i))),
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
      fill <= '0;
    end else begin
      if (to_queue) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (from_queue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + {{POINTER{1'b0}}, to_queue} - {{POINTER{1'b0}}, from_queue};
    end
  end

  // Port register
  logic port_clk;

  lzd_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load & (push_valid | ~queue_empty)),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    out_data <= queue_empty ? push_data : entry_data[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_count <= 5'd0;
      out_last <= 1'b0;
      out_error <= 1'b0;
    end else if (port_load) begin
      out_valid <= push_valid | ~queue_empty;
      if (!queue_empty) begin
        out_count <= entry_count[read_pointer];
        out_last <= entry_last[read_pointer];
        out_error <= entry_error[read_pointer];
      end else if (push_valid) begin
        out_count <= push_count;
        out_last <= push_last;
        out_error <= push_error;
      end
    end
  end

  // Credits at the command stage keep every push inside the queue.
  push_has_room : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    to_queue |-> (fill < (POINTER + 1)'(DEPTH))
  );

endmodule

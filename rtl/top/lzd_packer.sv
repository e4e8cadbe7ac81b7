// Output packer. Each lane's words arrive over the column into a prefetch
// buffer of ROWS rows of four 16-byte slots. A row closes at its fourth word,
// at a short or last word, or in a cycle when no word arrives for it, and a
// closed row is one output beat. Closed rows leave round robin between lanes
// and in order within a lane, and each row that leaves is returned to its
// output FIFO as a credit. Two rows cover the credit loop (three cycles from
// a FIFO read to a closed row, two from a sent row to the next read) at one
// word per lane per cycle. A row leaves into the out_* register, or into a
// skid register while out_* waits, so rows move on a registered ready and
// out_ready reaches only the load enables of the output stage.
module lzd_packer #(
  parameter int ROWS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Column run from the output FIFOs, registered at this end
  input  logic [3:0]   word_valid,
  input  logic [511:0] word_data,
  input  logic [19:0]  word_count,
  input  logic [3:0]   word_last,
  input  logic [3:0]   word_error,
  output logic [3:0]   credit_return,

  // Lane state from the dispatcher
  input  logic [31:0]  lane_stream,
  input  logic [3:0]   lane_stream_error,
  output logic [3:0]   beat_last_sent,
  output logic [3:0]   error_end,
  output logic         error_end_short,

  // Write-back unit
  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [7:0]   out_stream,
  output logic         out_last,
  output logic [6:0]   out_count,
  output logic         out_error,
  input  logic         out_ready
);

  localparam int ROW_BITS = (ROWS > 1) ? $clog2(ROWS) : 1;

  logic [127:0] slot_data [4][ROWS][4];
  logic [ROWS-1:0] row_ready [4];
  logic [ROWS-1:0] row_ready_next [4];
  logic [6:0]   row_count [4][ROWS];
  logic [ROWS-1:0] row_last [4];
  logic [ROWS-1:0] row_error [4];

  logic [ROW_BITS-1:0] write_row [4];
  logic [1:0]          write_slot [4];
  logic [ROW_BITS-1:0] read_row [4];

  logic [31:0] lane_stream_q;
  logic [3:0]  lane_stream_error_q;

  always_ff @(posedge clk) begin
    lane_stream_q <= lane_stream;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_stream_error_q <= 4'b0000;
    end else begin
      lane_stream_error_q <= lane_stream_error;
    end
  end

  // Grant, round robin from the lane after the last one served. Whether a
  // lane's next row is closed is kept in a register of its own.
  logic [3:0] head_ready;
  logic [1:0] last_grant;
  logic [3:0] grant;
  logic [1:0] grant_index;
  logic       load_out;
  logic       pop;


  always_comb begin
    grant = 4'b0000;
    grant_index = last_grant;
    for (int k = 4; k >= 1; k--) begin
      if (head_ready[2'(last_grant + 2'(k))]) begin
        grant = 4'b0000;
        grant[2'(last_grant + 2'(k))] = 1'b1;
        grant_index = 2'(last_grant + 2'(k));
      end
    end
  end

  logic skid_valid;

  assign load_out = ~out_valid | out_ready;
  assign pop = ~skid_valid & |head_ready;

  // Prefetch rows per lane
  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic                closes;
    logic                idle_close;
    logic                popped;
    logic [ROW_BITS-1:0] read_row_next;

    assign closes = word_valid[i] & ((write_slot[i] == 2'd3) | word_last[i] | ~word_count[5*i+4]);
    assign idle_close = ~word_valid[i] & (write_slot[i] != 2'd0);
    assign popped = pop & grant[i];
    assign read_row_next = ~popped ? read_row[i] : (read_row[i] == ROW_BITS'(ROWS - 1)) ? '0 : read_row[i] + 1'b1;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      for (genvar s = 0; s < 4; s++) begin : g_slot
        logic         slot_clk;
        logic         slot_write;
        logic [127:0] data_q;

        assign slot_write = word_valid[i] & (write_row[i] == ROW_BITS'(r)) & (write_slot[i] == 2'(s));

        lzd_clock_gate u_slot_gate (
          .clk        (clk),
          .enable     (slot_write),
          .test_enable(scan_en),
          .gated_clk  (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
          data_q <= word_data[128*i +: 128];
        end

        assign slot_data[i][r][s] = data_q;
      end

      logic row_close;
      logic row_pop;

      assign row_close = (closes | idle_close) & (write_row[i] == ROW_BITS'(r));
      assign row_pop = popped & (read_row[i] == ROW_BITS'(r));

      assign row_ready_next[i][r] = row_close | (row_ready[i][r] & ~row_pop);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          row_ready[i][r] <= 1'b0;
        end else begin
          row_ready[i][r] <= row_ready_next[i][r];
        end
      end

      always_ff @(posedge clk) begin
        if (row_close & idle_close) begin
          row_count[i][r] <= {1'b0, write_slot[i], 4'd0};
          row_last[i][r] <= 1'b0;
          row_error[i][r] <= 1'b0;
        end else if (row_close) begin
          row_count[i][r] <= {1'b0, write_slot[i], 4'd0} + {2'd0, word_count[5*i +: 5]};
          row_last[i][r] <= word_last[i];
          row_error[i][r] <= word_error[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_row[i] <= '0;
        write_slot[i] <= 2'd0;
        read_row[i] <= '0;
        head_ready[i] <= 1'b0;
        credit_return[i] <= 1'b0;
      end else begin
        if (closes | idle_close) begin
          write_row[i] <= (write_row[i] == ROW_BITS'(ROWS - 1)) ? '0 : write_row[i] + 1'b1;
          write_slot[i] <= 2'd0;
        end else if (word_valid[i]) begin
          write_slot[i] <= write_slot[i] + 2'd1;
        end
        read_row[i] <= read_row_next;
        head_ready[i] <= row_ready_next[i][read_row_next];
        credit_return[i] <= popped;
      end
    end
  end

  // Skid register
  logic         skid_load;
  logic         skid_clk;
  logic [511:0] skid_data;
  logic [6:0]   skid_count;
  logic [7:0]   skid_stream;
  logic         skid_last;
  logic         skid_error;
  logic [1:0]   skid_lane;
  logic         skid_short;

  // Next beat, from the skid register or the granted lane's row
  logic [511:0] head_data;
  logic [6:0]   head_count;
  logic         head_last;
  logic         head_error;
  logic [7:0]   head_stream;

  // One-hot choice of lane and row, so the beat is one AND-OR deep. A beat
  // waiting in the skid register is the ninth choice, ahead of the rows.
  logic [ROWS-1:0] choose [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int r = 0; r < ROWS; r++) begin
        choose[i][r] = ~skid_valid & grant[i] & (read_row[i] == ROW_BITS'(r));
      end
    end
  end

  always_comb begin
    head_data = skid_valid ? skid_data : '0;
    head_count = skid_valid ? skid_count : '0;
    head_last = skid_valid & skid_last;
    head_error = skid_valid & skid_error;
    head_stream = skid_valid ? skid_stream : '0;
    for (int i = 0; i < 4; i++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (choose[i][r]) begin
          for (int s = 0; s < 4; s++) begin
            head_data[128*s +: 128] = head_data[128*s +: 128] | slot_data[i][r][s];
          end
          head_count = head_count | row_count[i][r];
          head_last = head_last | row_last[i][r];
          head_error = head_error | (row_last[i][r] & (row_error[i][r] | lane_stream_error_q[i]));
        end
      end
      if (grant[i] & ~skid_valid) begin
        head_stream = head_stream | lane_stream_q[8*i +: 8];
      end
    end
  end

  // Skid register, loaded from the rows when a row leaves while out_* waits
  assign skid_load = pop & ~load_out;

  lzd_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= head_data;
    skid_count <= head_count;
    skid_stream <= head_stream;
    skid_last <= head_last;
    skid_error <= head_error;
    skid_lane <= grant_index;
    skid_short <= lane_stream_error_q[grant_index];
  end

  // Output beat register
  logic out_load;
  logic out_clk;

  assign out_load = load_out & (skid_valid | pop);

  lzd_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  logic [1:0] out_lane;
  logic       out_short;

  always_ff @(posedge out_clk) begin
    out_data <= head_data;
    out_count <= head_count;
    out_stream <= head_stream;
    out_lane <= skid_valid ? skid_lane : grant_index;
    out_short <= skid_valid ? skid_short : lane_stream_error_q[grant_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_error <= 1'b0;
      skid_valid <= 1'b0;
      last_grant <= 2'd0;
    end else begin
      if (load_out) begin
        out_valid <= skid_valid | pop;
        out_last <= head_last;
        out_error <= head_error;
        skid_valid <= 1'b0;
      end else if (pop) begin
        skid_valid <= 1'b1;
      end
      if (pop) begin
        last_grant <= grant_index;
      end
    end
  end

  // Stream ends at the output. The lane stays busy until its stream's last
  // beat has transferred here. The lane of a waiting last beat is decoded
  // from registers, and out_ready only qualifies the load.
  logic [3:0] out_ending;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      out_ending[i] = out_valid & out_last & (out_lane == 2'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_last_sent <= 4'b0000;
      error_end <= 4'b0000;
      error_end_short <= 1'b0;
    end else begin
      beat_last_sent <= out_ready ? out_ending : 4'b0000;
      error_end <= out_ready & out_error ? out_ending : 4'b0000;
      error_end_short <= out_short;
    end
  end

endmodule

// Input dispatcher. Each 64-byte beat from the fetch unit lands in a port
// register, is looked up there in the four-entry stream table and moves,
// tagged with its lane, into a two-entry buffer; a new stream is bound to the
// lowest free lane configured for its format, whose format and window are then
// held for that stream. The head of the buffer moves into that lane's beat
// buffer, and the width converter writes the beat into the lane's input FIFO
// as 16-byte words. A beat that cannot be placed when it is looked up (no free
// lane of its format, or its ID still draining on a lane) is tagged to wait
// and looked up again at the head; while such a beat is queued, later beats
// wait behind it so that lookups stay in arrival order.
module lzd_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         config_landed,
  input  logic [3:0]   config_format,
  input  logic [67:0]  config_window,

  // Fetch unit
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [7:0]   in_stream,
  input  logic         in_last,
  input  logic [6:0]   in_count,
  input  logic         in_format,
  output logic         in_ready,
  output logic [3:0]   in_lane_busy,
  output logic [3:0]   in_lane_space,
  output logic [31:0]  in_lane_stream,

  // Input FIFOs
  output logic [3:0]   fifo_write,
  output logic [511:0] fifo_write_data,
  output logic [3:0]   fifo_write_last,
  output logic [19:0]  fifo_write_count,
  input  logic [3:0]   fifo_full,
  input  logic [3:0]   fifo_read,

  // Configuration the lanes run on
  output logic [3:0]   lane_format,
  output logic [67:0]  lane_window,

  // Packer and status
  input  logic [3:0]   beat_last_sent,
  output logic [3:0]   stream_error
);

  // Port register, then the buffer: main is the head, skid the second entry
  logic         port_valid;
  logic [511:0] port_data;
  logic [7:0]   port_stream;
  logic         port_last;
  logic [6:0]   port_count;
  logic         port_format;

  logic         main_valid;
  logic [511:0] main_data;
  logic [7:0]   main_stream;
  logic         main_last;
  logic [6:0]   main_count;
  logic         main_format;
  logic [3:0]   main_route;
  logic         main_wait;
  logic         main_close;

  logic         skid_valid;
  logic [511:0] skid_data;
  logic [7:0]   skid_stream;
  logic         skid_last;
  logic [6:0]   skid_count;
  logic         skid_format;
  logic [3:0]   skid_route;
  logic         skid_wait;
  logic         skid_close;

  // Stream table, one entry per lane
  logic [3:0]   busy;
  logic [3:0]   open;
  logic [3:0]   discard;
  logic [7:0]   stream_id [4];
  logic [3:0]   output_done;
  logic [3:0]   beat_last_sent_q;

  // Beat buffers
  logic [3:0]   beat_valid;
  logic [511:0] beat_data [4];
  logic [1:0]   beat_index [4];
  logic [1:0]   beat_final_index [4];
  logic [4:0]   beat_final_count [4];
  logic [3:0]   beat_close;

  // Free input FIFO words beyond those reserved
  logic signed [8:0] credits [4];

  // Every in_* input goes straight to the port register, which loads whenever
  // in_ready is high. in_ready promises an empty skid entry, so a beat in the
  // port register always moves on in a cycle with in_ready high, and it waits
  // there only while in_ready is low.
  logic port_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (in_ready) begin
      port_valid <= in_valid;
    end
  end

  lzd_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (in_ready & in_valid),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= in_data;
    port_stream <= in_stream;
    port_last <= in_last;
    port_count <= in_count;
    port_format <= in_format;
  end

  logic accept;
  assign accept = port_valid & ~skid_valid;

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

  port_moves_on : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    in_ready |-> !skid_valid
  );

  // Lookups. A beat is looked up in the port register as it moves on, or
  // again at the head while it waits there. The two lookups never happen in
  // one cycle and are built apart, so the port's ID and valid pass no select.
  logic       any_wait;
  logic       lookup_head;
  logic       lookup_port;
  logic [7:0] lookup_stream;
  logic       lookup_last;

  assign any_wait = (main_valid & main_wait) | (skid_valid & skid_wait);
  assign lookup_head = main_valid & main_wait;
  assign lookup_port = accept & ~any_wait;
  assign lookup_stream = lookup_head ? main_stream : port_stream;
  assign lookup_last = lookup_head ? main_last : port_last;

  // Free lanes of each source's format, lowest first
  logic [3:0] free_match [2];
  logic [3:0] lowest_free [2];
  logic [1:0] any_free;

  assign free_match[0] = ~busy & ~(config_format ^ {4{port_format}});
  assign free_match[1] = ~busy & ~(config_format ^ {4{main_format}});

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      any_free[k] = |free_match[k];
      lowest_free[k] = 4'b0000;
      if (free_match[k][0]) begin
        lowest_free[k] = 4'b0001;
      end else if (free_match[k][1]) begin
        lowest_free[k] = 4'b0010;
      end else if (free_match[k][2]) begin
        lowest_free[k] = 4'b0100;
      end else if (free_match[k][3]) begin
        lowest_free[k] = 4'b1000;
      end
    end
  end

  // Per source: 0 the port, 1 the head
  logic [1:0] source_valid;
  logic [1:0] source_last;
  logic [1:0] source_short;
  logic [3:0] source_equal [2];
  logic [3:0] source_bind [2];
  logic [3:0] source_target [2];
  logic [3:0] source_take [2];
  logic [3:0] source_end [2];
  logic [3:0] source_discard [2];
  logic [1:0] source_wait;

  assign source_valid = {lookup_head, lookup_port};
  assign source_last = {main_last, port_last};
  assign source_short = {~main_count[6], ~port_count[6]};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      source_equal[0][i] = stream_id[i] == port_stream;
      source_equal[1][i] = stream_id[i] == main_stream;
    end
    for (int k = 0; k < 2; k++) begin
      logic [3:0] match;
      logic [3:0] match_open;
      logic       hit_open;
      logic       hit_drain;

      match = busy & source_equal[k];
      match_open = match & open;
      hit_open = |match_open;
      hit_drain = |(match & ~open);
      source_bind[k] = (source_valid[k] & ~hit_open & ~hit_drain) ? lowest_free[k] : 4'b0000;
      source_target[k] = (source_valid[k] ? match_open : 4'b0000) | source_bind[k];
      source_take[k] = source_target[k] & ~(discard & match_open);
      source_end[k] = source_last[k] ? source_target[k] : 4'b0000;
      source_discard[k] = (~source_last[k] & source_short[k]) ? source_take[k] : 4'b0000;
      source_wait[k] = ~hit_open & (hit_drain | ~any_free[k]);
    end
  end

  // Lookup result
  logic [3:0] bind_lane;
  logic [3:0] take;
  logic [3:0] end_entry;
  logic [3:0] start_discard;

  assign bind_lane = source_bind[0] | source_bind[1];
  assign take = source_take[0] | source_take[1];
  assign end_entry = source_end[0] | source_end[1];
  assign start_discard = source_discard[0] | source_discard[1];

  // Tags for the port's beat and for a waiting head
  logic [3:0] port_route;
  logic       port_wait;
  logic       port_close;
  logic [3:0] head_route;
  logic       head_close;

  assign port_route = (any_wait | source_wait[0]) ? 4'b0000 : source_take[0];
  assign port_wait = any_wait | source_wait[0];
  assign port_close = port_last | ~port_count[6];
  assign head_route = source_wait[1] ? 4'b0000 : source_take[1];
  assign head_close = main_last | ~main_count[6];

  // Head leaves the buffer
  logic [3:0] beat_free;
  logic [3:0] beat_write;
  logic [3:0] beat_finish;
  logic [3:0] beat_load;
  logic       pop;

  assign beat_write = beat_valid & ~fifo_full;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      beat_finish[i] = beat_write[i] & (beat_index[i] == beat_final_index[i]);
    end
  end

  assign beat_free = ~beat_valid | beat_finish;
  assign pop = main_valid & ~main_wait & ((main_route == 4'b0000) | |(main_route & beat_free));
  assign beat_load = pop ? main_route : 4'b0000;

  // Input buffer control
  logic main_from_skid;
  logic main_from_port;
  logic skid_from_port;
  logic main_valid_next;
  logic skid_valid_next;

  assign main_from_skid = pop & skid_valid;
  assign main_from_port = accept & (~main_valid | (pop & ~skid_valid));
  assign skid_from_port = accept & ~main_from_port;
  assign main_valid_next = (main_valid & ~pop) | main_from_skid | main_from_port;
  assign skid_valid_next = (skid_valid & ~pop) | skid_from_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next & config_landed;
    end
  end

  // Buffer tags, updated in place when a waiting head is looked up again
  always_ff @(posedge clk) begin
    if (main_from_skid) begin
      main_route <= skid_route;
      main_wait <= skid_wait;
      main_close <= skid_close;
    end else if (main_from_port) begin
      main_route <= port_route;
      main_wait <= port_wait;
      main_close <= port_close;
    end else if (lookup_head) begin
      main_route <= head_route;
      main_wait <= source_wait[1];
      main_close <= head_close;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_from_port) begin
      skid_route <= port_route;
      skid_wait <= port_wait;
      skid_close <= port_close;
    end
  end

  // Buffer data, clock gated on load
  logic main_load;
  logic skid_load;
  logic main_clk;
  logic skid_clk;

  assign main_load = main_from_skid | main_from_port;
  assign skid_load = skid_from_port;

  lzd_clock_gate u_main_gate (
    .clk        (clk),
    .enable     (main_load),
    .test_enable(scan_en),
    .gated_clk  (main_clk)
  );

  lzd_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (main_from_skid) begin
      main_data <= skid_data;
      main_stream <= skid_stream;
      main_last <= skid_last;
      main_count <= skid_count;
      main_format <= skid_format;
    end else begin
      main_data <= port_data;
      main_stream <= port_stream;
      main_last <= port_last;
      main_count <= port_count;
      main_format <= port_format;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= port_data;
    skid_stream <= port_stream;
    skid_last <= port_last;
    skid_count <= port_count;
    skid_format <= port_format;
  end

  // Lane space. A beat reserves four words when it is tagged and gives back
  // the words it does not use when its beat buffer finishes. A lane shows
  // space when a beat accepted now would reach the head two cycles later and
  // move into its beat buffer without waiting: at most three words are left
  // to write, and the input FIFO has room for them. Beats are counted from
  // the cycle they are tagged in the port register, so the beats of this
  // cycle and the one before are not, and a busy lane never shows space in
  // two cycles in a row, which leaves at most one uncounted beat. Space stays
  // low after a reset until in_ready first rises. A free lane always shows
  // space; the first beat of its next stream may then wait up to three cycles
  // behind the last beat of the stream before.
  // A beat's reservation is added in the cycle after it is tagged, so the
  // lookup reaches only the space flag itself.
  logic [4:0]        pending [4];
  logic [4:0]        pending_base [4];
  logic signed [8:0] credits_base [4];
  logic [3:0]        take_q;
  logic [3:0]        room;
  logic [3:0]        space_next;
  logic [3:0]        busy_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pending_base[i] = pending[i] + {2'd0, take_q[i], 2'd0} - {4'd0, beat_write[i]};
      credits_base[i] = credits[i] - {5'd0, take_q[i], 2'd0} + {8'd0, fifo_read[i]};
      if (beat_finish[i]) begin
        pending_base[i] = pending_base[i] - 5'd3 + {3'd0, beat_final_index[i]};
        credits_base[i] = credits_base[i] + 9'sd3 - {7'd0, beat_final_index[i]};
      end
      room[i] = (pending_base[i] <= 5'd3) & (credits_base[i] >= 9'sd0);
      space_next[i] = config_landed & ~take[i] & ((room[i] & ~in_lane_space[i]) | ~busy_next[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n) begin
        pending[i] <= 5'd0;
        credits[i] <= 9'sd128;
        take_q[i] <= 1'b0;
        in_lane_space[i] <= 1'b0;
      end else begin
        pending[i] <= pending_base[i];
        credits[i] <= credits_base[i];
        take_q[i] <= take[i];
        in_lane_space[i] <= space_next[i];
      end
    end
  end

  // Stream table. A lane is free once its stream's in_last beat has been
  // accepted and its last beat has left at out_*.
  logic [3:0] lane_free;

  assign lane_free = busy & ~open & output_done;
  assign busy_next = (busy & ~lane_free) | bind_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 4'b0000;
      open <= 4'b0000;
      discard <= 4'b0000;
      output_done <= 4'b0000;
      stream_error <= 4'b0000;
      beat_last_sent_q <= 4'b0000;
    end else begin
      beat_last_sent_q <= beat_last_sent;
      for (int i = 0; i < 4; i++) begin
        if (bind_lane[i]) begin
          busy[i] <= 1'b1;
          open[i] <= ~lookup_last;
          discard[i] <= start_discard[i];
          output_done[i] <= 1'b0;
          stream_error[i] <= start_discard[i];
        end else begin
          if (lane_free[i]) begin
            busy[i] <= 1'b0;
          end
          if (end_entry[i]) begin
            open[i] <= 1'b0;
            discard[i] <= 1'b0;
          end else if (start_discard[i]) begin
            discard[i] <= 1'b1;
          end
          if (start_discard[i]) begin
            stream_error[i] <= 1'b1;
          end
          if (beat_last_sent_q[i]) begin
            output_done[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n) begin
        stream_id[i] <= 8'd0;
      end else if (bind_lane[i]) begin
        stream_id[i] <= lookup_stream;
      end
    end
  end

  // Configuration taken at binding. The lane samples it with the stream's
  // first word, which can reach the lane long after the binding when an
  // earlier stream's discarded words are still queued ahead of it. Holding
  // it here keeps a copy that lands in between from changing the format the
  // stream was bound by.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n) begin
        lane_format[i] <= 1'b0;
        lane_window[17*i +: 17] <= 17'h10000;
      end else if (bind_lane[i]) begin
        lane_format[i] <= config_format[i];
        lane_window[17*i +: 17] <= config_window[17*i +: 17];
      end
    end
  end

  // Beat buffers and width converter
  for (genvar i = 0; i < 4; i++) begin : g_beat
    logic         beat_clk;
    logic [5:0]   beat_bytes;
    logic [511:0] data_q;
    logic [1:0]   final_index_q;
    logic [4:0]   final_count_q;
    logic         close_q;

    lzd_clock_gate u_beat_gate (
      .clk        (clk),
      .enable     (beat_load[i]),
      .test_enable(scan_en),
      .gated_clk  (beat_clk)
    );

    assign beat_bytes = main_count[5:0] - 6'd1;

    always_ff @(posedge beat_clk) begin
      data_q <= main_data;
      final_index_q <= beat_bytes[5:4];
      final_count_q <= {1'b0, beat_bytes[3:0]} + 5'd1;
      close_q <= main_close;
    end

    assign beat_data[i] = data_q;
    assign beat_final_index[i] = final_index_q;
    assign beat_final_count[i] = final_count_q;
    assign beat_close[i] = close_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_valid[i] <= 1'b0;
        beat_index[i] <= 2'd0;
      end else if (beat_load[i]) begin
        beat_valid[i] <= 1'b1;
        beat_index[i] <= 2'd0;
      end else if (beat_write[i]) begin
        beat_valid[i] <= ~beat_finish[i];
        beat_index[i] <= beat_index[i] + 2'd1;
      end
    end

    logic final_word;

    assign final_word = beat_index[i] == beat_final_index[i];
    assign fifo_write[i] = beat_write[i];
    assign fifo_write_data[128*i +: 128] = beat_data[i][128*beat_index[i] +: 128];
    assign fifo_write_last[i] = final_word & beat_close[i];
    assign fifo_write_count[5*i +: 5] = final_word ? beat_final_count[i] : 5'd16;
  end

  // Lane state to the fetch unit
  assign in_lane_busy = busy;

  for (genvar i = 0; i < 4; i++) begin : g_stream
    assign in_lane_stream[8*i +: 8] = stream_id[i];
  end

endmodule

// Token parser
// Each cycle we decode the element at the front of the parse window and hand
// the segmenter a command: up to 16 literals followed by an optional copy. A
// whole LZ4 token, or a short Snappy literal with the copy behind it, leaves
// in one cycle, and up to TOKENS_PER_CYCLE - 1 further short LZ4 tokens join
// it when they all fit the open output block. Long literal runs leave as
// chunks that end on output block boundaries, so a run moves 16 bytes a
// cycle. A match length field that ends inside the window is taken whole
// with its token. A longer one takes the window's bytes of 255 with the
// token and the rest, up to 16 a cycle, in the cycles after it.
module lzd_parser
  import lzd_lane_pkg::*;
#(
  parameter int TOKENS_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] window_data,
  input  logic [5:0]   window_count,
  input  logic         window_last,
  input  logic         window_open,
  input  logic         stream_format,
  input  logic [16:0]  stream_window,
  input  logic         preamble_done,
  input  logic         input_pending,
  input  logic         command_ready,
  input  logic         drop_request,
  input  logic         drop_parity,
  output logic [5:0]   consume,
  output logic         stream_done,
  output logic         command_valid,
  output logic [127:0] command_literals,
  output logic [4:0]   command_literal_count,
  output logic         command_copy,
  output logic [16:0]  command_distance,
  output logic         command_distance_big,
  output logic [16:0]  command_window,
  output logic [31:0]  command_length,
  output logic         command_last,
  output logic         command_truncated,
  output logic         command_parity,
  output token_t [TOKENS_PER_CYCLE-2:0] command_tokens,
  output logic [4:0]   command_bytes
);

  localparam int EXTRA = TOKENS_PER_CYCLE - 1;

  typedef enum logic [2:0] {
    S_START   = 3'd0,
    S_HEADER  = 3'd1,
    S_LITERAL = 3'd2,
    S_LENGTH  = 3'd3,
    S_MATCH   = 3'd4,
    S_DROP    = 3'd5,
    S_REST    = 3'd6
  } parse_state_t;

  parse_state_t state;
  parse_state_t state_next;
  logic [31:0]  literal_left;
  logic [31:0]  literal_left_next;
  logic [3:0]   match_nibble;
  logic [3:0]   match_nibble_next;
  logic [15:0]  saved_distance;
  logic [15:0]  saved_distance_next;
  logic [31:0]  match_total;
  logic [31:0]  match_total_next;
  logic [3:0]   rest_distance;
  logic [3:0]   rest_distance_next;
  logic [4:0]   rest_length;
  logic [4:0]   rest_length_next;
  logic [3:0]   block_room;
  logic [3:0]   history_count;
  logic         parity;

  logic [7:0]   window_byte [32];
  logic [5:0]   count;
  logic         lz4;
  logic         snappy;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      window_byte[i] = window_data[8*i +: 8];
    end
  end

  assign count = window_count;
  assign lz4 = ~stream_format;
  assign snappy = stream_format;

  // LZ4 token fields
  logic [3:0] literal_nibble;
  logic [3:0] header_nibble;
  logic       lz4_header;

  assign literal_nibble = window_byte[0][7:4];
  assign header_nibble = window_byte[0][3:0];
  assign lz4_header = lz4 & ((state == S_START) | (state == S_HEADER));

  // LZ4 offset and match length after the literals. The header path looks
  // one byte further, past the token. Byte and fill lookups index shifted
  // copies of the window by the literal count, so no adder sits in front of
  // the multiplexers.
  logic [32:0] count_at_least;
  logic [15:0] header_short_fits;
  logic [15:0] header_long_fits;
  logic [31:0] literal_short_fits;
  logic [31:0] literal_long_fits;
  logic [7:0]  header_low [16];
  logic [7:0]  header_high [16];
  logic [7:0]  literal_low [32];
  logic [7:0]  literal_high [32];
  logic [15:0] header_closed;
  logic [31:0] literal_closed;
  logic [5:0]  header_field_take [16];
  logic [5:0]  literal_field_take [32];
  logic [4:0]  header_run [16];
  logic [4:0]  literal_run [32];
  logic [7:0]  header_run_end [16];
  logic [7:0]  literal_run_end [32];

  always_comb begin
    for (int k = 0; k <= 32; k++) begin
      count_at_least[k] = (count >= 6'(k));
    end
  end

  // Match length field from each window byte it can start at (2 to 18).
  // The field closes at its first byte below 255, and each closing position
  // is a plain AND of byte tests. A field that does not close takes every
  // byte left in the window.
  logic [31:0] byte_full;
  logic [31:0] byte_stop;
  logic [16:0] field_closed;
  logic [5:0]  field_take [17];
  logic [4:0]  field_run [17];
  logic [7:0]  field_run_end [17];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      byte_full[i] = (window_byte[i] == 8'hFF);
      byte_stop[i] = count_at_least[i + 1] & ~byte_full[i];
    end
    for (int s = 0; s < 17; s++) begin
      logic       all_full;
      logic [5:0] stop_take;
      logic [4:0] stop_run;

      all_full = 1'b1;
      field_closed[s] = 1'b0;
      stop_take = 6'd0;
      stop_run = 5'd0;
      field_run_end[s] = 8'h00;
      for (int i = s + 2; i < 32; i++) begin
        if (all_full && byte_stop[i]) begin
          field_closed[s] = 1'b1;
          stop_take = stop_take | 6'(i + 1);
          stop_run = stop_run | 5'(i - s - 2);
          field_run_end[s] = field_run_end[s] | window_byte[i];
        end
        all_full = all_full & byte_full[i];
      end
      field_take[s] = field_closed[s] ? stop_take : count;
      field_run[s] = field_closed[s] ? stop_run : 5'(count - 6'(s + 2));
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      header_short_fits[k] = count_at_least[k + 3];
      header_long_fits[k] = count_at_least[k + 4];
      header_low[k] = window_byte[k + 1];
      header_high[k] = window_byte[k + 2];
      header_closed[k] = field_closed[k + 1];
      header_field_take[k] = field_take[k + 1];
      header_run[k] = field_run[k + 1];
      header_run_end[k] = field_run_end[k + 1];
    end
    // Runs longer than 16 bytes never reach the offset here, so the lookups
    // are padded to a power of two with entries that are never chosen.
    for (int k = 0; k < 32; k++) begin
      literal_short_fits[k] = 1'b0;
      literal_long_fits[k] = 1'b0;
      literal_low[k] = 8'h00;
      literal_high[k] = 8'h00;
      literal_closed[k] = 1'b0;
      literal_field_take[k] = 6'd0;
      literal_run[k] = 5'd0;
      literal_run_end[k] = 8'h00;
    end
    for (int k = 0; k < 17; k++) begin
      literal_short_fits[k] = count_at_least[k + 2];
      literal_long_fits[k] = count_at_least[k + 3];
      literal_low[k] = window_byte[k];
      literal_high[k] = window_byte[k + 1];
      literal_closed[k] = field_closed[k];
      literal_field_take[k] = field_take[k];
      literal_run[k] = field_run[k];
      literal_run_end[k] = field_run_end[k];
    end
  end

  logic [4:0]  tail_literals;
  logic [4:0]  literal_index;
  logic [4:0]  tail_base;
  logic [3:0]  tail_nibble;
  logic        tail_long_nibble;
  logic [7:0]  tail_offset_low;
  logic [7:0]  tail_offset_high;
  logic [5:0]  tail_need;
  logic        tail_present;
  logic        tail_complete;
  logic        tail_extended;
  logic [31:0] tail_length;

  assign literal_index = (literal_left[4:0] > 5'd16) ? 5'd16 : literal_left[4:0];
  assign tail_literals = lz4_header ? {1'b0, literal_nibble} : literal_left[4:0];
  assign tail_base = tail_literals + {4'd0, lz4_header};
  assign tail_nibble = lz4_header ? header_nibble : match_nibble;
  assign tail_long_nibble = (tail_nibble == 4'd15);
  assign tail_offset_low = lz4_header ? header_low[literal_nibble] : literal_low[literal_index];
  assign tail_offset_high = lz4_header ? header_high[literal_nibble] : literal_high[literal_index];

  always_comb begin
    if (lz4_header) begin
      tail_present = tail_long_nibble ? header_long_fits[literal_nibble] : header_short_fits[literal_nibble];
    end else begin
      tail_present = tail_long_nibble ? literal_long_fits[literal_index] : literal_short_fits[literal_index];
    end
  end

  // The match length field is picked whole from the lookups above, so the
  // parse loop sees only multiplexers here.
  logic       tail_closed;
  logic [5:0] tail_field_take;
  logic [4:0] tail_run;
  logic [7:0] tail_run_end;

  assign tail_closed = lz4_header ? header_closed[literal_nibble] : literal_closed[literal_index];
  assign tail_field_take = lz4_header ? header_field_take[literal_nibble] : literal_field_take[literal_index];
  assign tail_run = lz4_header ? header_run[literal_nibble] : literal_run[literal_index];
  assign tail_run_end = lz4_header ? header_run_end[literal_nibble] : literal_run_end[literal_index];

  assign tail_need = tail_long_nibble ? tail_field_take : {1'b0, tail_base} + 6'd2;
  assign tail_complete = tail_present & (~tail_long_nibble | tail_closed);
  assign tail_extended = tail_present & tail_long_nibble & ~tail_closed;
  assign tail_length = tail_long_nibble ? 32'd19 + {19'd0, tail_run, tail_run_end} - {27'd0, tail_run}
                     : 32'd4 + {28'd0, tail_nibble};

  // Snappy tag fields
  logic [1:0]  tag_kind;
  logic [5:0]  tag_upper;
  logic [2:0]  literal_head;
  logic [31:0] length_extra;
  logic [31:0] snappy_literal_length;
  logic [2:0]  copy_head;
  logic [16:0] snappy_distance;
  logic        snappy_distance_big;
  logic [31:0] snappy_copy_length;

  assign tag_kind = window_byte[0][1:0];
  assign tag_upper = window_byte[0][7:2];

  always_comb begin
    case (tag_upper)
      6'd60: begin
        literal_head = 3'd2;
        length_extra = {24'd0, window_byte[1]};
      end
      6'd61: begin
        literal_head = 3'd3;
        length_extra = {16'd0, window_byte[2], window_byte[1]};
      end
      6'd62: begin
        literal_head = 3'd4;
        length_extra = {8'd0, window_byte[3], window_byte[2], window_byte[1]};
      end
      6'd63: begin
        literal_head = 3'd5;
        length_extra = {window_byte[4], window_byte[3], window_byte[2], window_byte[1]};
      end
      default: begin
        literal_head = 3'd1;
        length_extra = {26'd0, tag_upper};
      end
    endcase
  end

  assign snappy_literal_length = length_extra + 32'd1;

  // A four-byte offset keeps its low 17 bits, enough for 65,536, and any
  // bit above them sets the big flag.
  always_comb begin
    case (tag_kind)
      2'd1: begin
        copy_head = 3'd2;
        snappy_distance = {6'd0, window_byte[0][7:5], window_byte[1]};
        snappy_distance_big = 1'b0;
        snappy_copy_length = 32'd4 + {29'd0, window_byte[0][4:2]};
      end
      2'd2: begin
        copy_head = 3'd3;
        snappy_distance = {1'b0, window_byte[2], window_byte[1]};
        snappy_distance_big = 1'b0;
        snappy_copy_length = 32'd1 + {26'd0, tag_upper};
      end
      default: begin
        copy_head = 3'd5;
        snappy_distance = {window_byte[3][0], window_byte[2], window_byte[1]};
        snappy_distance_big = (window_byte[3][7:1] != 7'h00) | (window_byte[4] != 8'h00);
        snappy_copy_length = 32'd1 + {26'd0, tag_upper};
      end
    endcase
  end

  // Snappy copy right behind a short literal: with tag length field n the
  // literal ends at n + 2, so one small decoder per n stands ready.
  logic [15:0] follow_complete;
  logic [2:0]  follow_head [16];
  logic [16:0] follow_distance [16];
  logic [15:0] follow_big;
  logic [6:0]  follow_length [16];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      logic [7:0] tag;

      tag = window_byte[n + 2];
      follow_big[n] = 1'b0;
      case (tag[1:0])
        2'd1: begin
          follow_head[n] = 3'd2;
          follow_complete[n] = count_at_least[n + 4];
          follow_distance[n] = {6'd0, tag[7:5], window_byte[n + 3]};
          follow_length[n] = 7'd4 + {4'd0, tag[4:2]};
        end
        2'd2: begin
          follow_head[n] = 3'd3;
          follow_complete[n] = count_at_least[n + 5];
          follow_distance[n] = {1'b0, window_byte[n + 4], window_byte[n + 3]};
          follow_length[n] = 7'd1 + {1'b0, tag[7:2]};
        end
        2'd3: begin
          follow_head[n] = 3'd5;
          follow_complete[n] = count_at_least[n + 7];
          follow_distance[n] = {window_byte[n + 5][0], window_byte[n + 4], window_byte[n + 3]};
          follow_big[n] = (window_byte[n + 5][7:1] != 7'h00) | (window_byte[n + 6] != 8'h00);
          follow_length[n] = 7'd1 + {1'b0, tag[7:2]};
        end
        default: begin
          follow_head[n] = 3'd0;
          follow_complete[n] = 1'b0;
          follow_distance[n] = {1'b0, window_byte[n + 4], window_byte[n + 3]};
          follow_length[n] = 7'd1 + {1'b0, tag[7:2]};
        end
      endcase
    end
  end

  logic [3:0]  short_field;
  logic [15:0] short_literal_fits;

  assign short_field = tag_upper[3:0];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      short_literal_fits[n] = count_at_least[n + 2];
    end
  end

  // Snappy preamble: the varint ends at the first byte with bit 7 clear
  logic [3:0] preamble_take;
  logic       preamble_end;

  always_comb begin
    preamble_end = 1'b0;
    preamble_take = (count < 6'd8) ? count[3:0] : 4'd8;
    for (int i = 7; i >= 0; i--) begin
      if ((6'(i) < count) && !window_byte[i][7]) begin
        preamble_end = 1'b1;
        preamble_take = 4'(i + 1);
      end
    end
  end

  // Literal chunk bounded by the output block, the window and the run
  logic [4:0]  block_space;
  logic [4:0]  chunk;
  logic        literal_small;

  // Bytes left in the output block, kept as 16 minus the phase (0 for 16)
  assign block_space = {(block_room == 4'd0), block_room};
  assign literal_small = (literal_left[31:5] == 27'd0) & (literal_left[4:0] <= block_space);

  // The three comparisons run side by side
  logic space_within_count;
  logic space_within_left;
  logic count_within_left;

  assign space_within_count = ({1'b0, block_space} <= count);
  assign space_within_left = (literal_left[31:5] != 27'd0) | (block_space <= literal_left[4:0]);
  assign count_within_left = (literal_left[31:6] != 26'd0) | (count <= literal_left[5:0]);

  always_comb begin
    if (space_within_count && space_within_left) begin
      chunk = block_space;
    end else if (!space_within_count && count_within_left) begin
      chunk = count[4:0];
    end else begin
      chunk = literal_left[4:0];
    end
  end

  // First chunk of a literal run behind a token and one length byte
  logic [4:0] extended_chunk;

  logic space_within_room;

  assign space_within_room = ({1'b0, block_space} + 6'd2 <= count);

  always_comb begin
    if (space_within_room) begin
      extended_chunk = ((window_byte[1] == 8'd0) && (block_space == 5'd16)) ? 5'd15 : block_space;
    end else begin
      extended_chunk = 5'(count - 6'd2);
    end
  end

  // Match length bytes behind the first 255, summed up to the first byte
  // below 255 among the first 16 window bytes, so that a long length field
  // costs one cycle and not one a byte
  logic [4:0]  run_count;
  logic        run_closed;
  logic [31:0] run_sum;
  logic [7:0]  run_end;

  always_comb begin
    run_closed = 1'b0;
    run_count = (count < 6'd16) ? count[4:0] : 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if ((6'(i) < count) && (window_byte[i] != 8'hFF)) begin
        run_closed = 1'b1;
        run_count = 5'(i);
      end
    end
  end

  assign run_sum = {19'd0, run_count, 8'd0} - {27'd0, run_count};
  assign run_end = window_byte[run_count[3:0]];

  // Further tokens
  // A short LZ4 token (both nibbles below 15, offset 1 to 15 inside the
  // stream window) may follow the first token into its command while its
  // literals fit the open output block. The last one's copy is cut at the
  // block's end, and its rest leads the next command, which takes further
  // tokens behind it in the same way. Output never falls behind input, so
  // such tokens start in the first 16 window bytes and end by byte 18, and
  // each of those starts is decoded ahead. The stream must already hold 15
  // bytes, so no offset reaches before its start. Behind a first copy at 16
  // or more, a copy reads only bytes of its own command after that copy,
  // because the output assembler takes one far source a block.
  logic [17:0] byte_zero;
  logic [17:0] byte_small;
  logic [15:0] start_ok;
  logic [3:0]  start_literals [16];
  logic [3:0]  start_nibble [16];
  logic [5:0]  start_size [16];
  logic [4:0]  start_next [16];
  logic [3:0]  start_distance [16];
  logic        window_wide;
  logic        warm;

  assign window_wide = (stream_window[16:4] != 13'd0);
  assign warm = (history_count == 4'd15);

  always_comb begin
    for (int i = 0; i < 18; i++) begin
      byte_zero[i] = (window_byte[i] == 8'h00);
      byte_small[i] = (window_byte[i][7:4] == 4'd0) && (window_byte[i][3:0] != 4'd0);
    end
    for (int p = 0; p < 16; p++) begin
      logic [3:0] literals;
      logic [3:0] nibble;
      logic       offset_small;
      logic       whole;
      logic [3:0] distance;

      literals = window_byte[p][7:4];
      nibble = window_byte[p][3:0];
      offset_small = 1'b0;
      whole = 1'b0;
      distance = 4'd0;
      for (int l = 0; l + p < 16; l++) begin
        if (literals == 4'(l)) begin
          offset_small = byte_small[p + l + 1] & byte_zero[p + l + 2];
          whole = count_at_least[p + l + 3];
          distance = window_byte[p + l + 1][3:0];
        end
      end
      start_literals[p] = literals;
      start_nibble[p] = nibble;
      start_size[p] = 6'd4 + {2'd0, literals} + {2'd0, nibble};
      start_next[p] = 5'(p + 3) + {1'b0, literals};
      start_distance[p] = distance;
      start_ok[p] = (literals != 4'd15) && (nibble != 4'd15) && (32'(literals) + p < 16)
                    && offset_small && whole && (window_wide || (distance <= stream_window[3:0]));
    end
  end

  logic               resting;
  logic               first_near;
  logic               chain_first;
  logic [5:0]         chain_take;
  logic [6:0]         chain_total;
  logic               chain_spill;
  logic [3:0]         chain_distance;
  logic [4:0]         chain_edge [EXTRA];
  logic [3:0]         chain_shift [EXTRA];
  token_t [EXTRA-1:0] chain_tokens;

  assign resting = (state == S_REST);
  assign first_near = resting | ((tail_offset_high == 8'h00) & (tail_offset_low[7:4] == 4'd0));
  assign chain_first = warm & (resting | (lz4_header & (literal_nibble != 4'd15) & (header_nibble != 4'd15)));

  // The starts, sizes and offsets along the chain do not wait for the
  // checks, so the checks of all tokens run side by side.
  always_comb begin
    logic [4:0] start;
    logic [6:0] total;
    logic [6:0] gap;
    logic [5:0] shift;
    logic       go;

    if (resting) begin
      start = 5'd0;
      total = {2'd0, rest_length};
      shift = {1'b0, rest_length} - 6'd1;
    end else begin
      start = {1'b0, literal_nibble} + 5'd3;
      total = 7'd4 + {3'd0, literal_nibble} + {3'd0, header_nibble};
      shift = {2'd0, header_nibble};
    end
    gap = 7'd0;
    go = chain_first;
    chain_take = {1'b0, start};
    chain_total = total;
    chain_distance = 4'd0;
    for (int k = 0; k < EXTRA; k++) begin
      logic [3:0] at;
      logic       ok;
      logic [6:0] room;

      at = start[3:0];
      chain_edge[k] = (total > 7'd16) ? 5'd16 : total[4:0];
      chain_shift[k] = shift[3:0];
      ok = go && !start[4] && start_ok[at]
           && ((total + {3'd0, start_literals[at]}) <= {2'd0, block_space})
           && (first_near || ({3'd0, start_distance[at]} <= gap + {3'd0, start_literals[at]}));
      chain_tokens[k].valid = ok;
      chain_tokens[k].literals = start_literals[at];
      chain_tokens[k].distance = start_distance[at];
      room = {2'd0, block_space} - total - {3'd0, start_literals[at]};
      if ((7'd4 + {3'd0, start_nibble[at]}) > room) begin
        chain_tokens[k].length = room[4:0];
      end else begin
        chain_tokens[k].length = 5'd4 + {1'b0, start_nibble[at]};
      end
      start = start_next[at];
      total = total + {1'b0, start_size[at]};
      gap = gap + {1'b0, start_size[at]};
      shift = shift + {2'd0, start_nibble[at]} + 6'd1;
      if (ok) begin
        chain_take = {1'b0, start};
        chain_total = total;
        chain_distance = start_distance[at];
      end
      go = ok;
    end
    chain_spill = (chain_total > {2'd0, block_space});
  end

  // Literals of a merged command in output order. The literals of each
  // further token stand as many bytes further on than in the window as the
  // copies before them outgrow their header and offset bytes.
  logic [127:0] merged_literals;

  always_comb begin
    merged_literals = window_data[8 +: 128];
    for (int k = 0; k < EXTRA; k++) begin
      logic [127:0] moved;

      moved = window_data[127:0] << {chain_shift[k], 3'd0};
      for (int q = 0; q < 16; q++) begin
        if (5'(q) >= chain_edge[k]) begin
          merged_literals[8*q +: 8] = moved[8*q +: 8];
        end
      end
    end
  end

  // Action of this cycle
  logic        want_emit;
  logic [5:0]  take;
  logic        finish;
  logic [2:0]  literal_start;
  logic [4:0]  literal_count;
  logic        emit_copy;
  logic [16:0] emit_distance;
  logic        emit_distance_big;
  logic [31:0] emit_length;
  logic        emit_last;
  logic        emit_truncated;
  logic        merging;

  always_comb begin
    merging = 1'b0;
    want_emit = 1'b0;
    take = 6'd0;
    finish = 1'b0;
    literal_start = 3'd0;
    literal_count = 5'd0;
    emit_copy = 1'b0;
    emit_last = 1'b0;
    emit_truncated = 1'b0;
    state_next = state;
    literal_left_next = literal_left;
    match_nibble_next = match_nibble;
    saved_distance_next = saved_distance;
    match_total_next = match_total;
    rest_distance_next = rest_distance;
    rest_length_next = rest_length;

    if (!window_open) begin
      state_next = state;
    end else if (state == S_DROP) begin
      take = count;
      if (window_last) begin
        want_emit = 1'b1;
        emit_last = 1'b1;
        finish = 1'b1;
      end
    end else if ((state == S_START) && snappy && !preamble_done) begin
      if (preamble_end) begin
        take = {2'd0, preamble_take};
        state_next = S_HEADER;
      end else if (count != 6'd0) begin
        take = {2'd0, preamble_take};
      end else if (window_last) begin
        want_emit = 1'b1;
        emit_last = 1'b1;
        emit_truncated = 1'b1;
        finish = 1'b1;
      end
    end else if (lz4_header) begin
      literal_start = 3'd1;
      if (count == 6'd0) begin
        if (window_last) begin
          want_emit = 1'b1;
          emit_last = 1'b1;
          finish = 1'b1;
        end
      end else if (literal_nibble == 4'd15) begin
        if ((count >= 6'd3) && (window_byte[1] != 8'hFF)) begin
          // A single length byte lets the first literals leave at once
          want_emit = 1'b1;
          literal_start = 3'd2;
          literal_count = extended_chunk;
          take = {1'b0, extended_chunk} + 6'd2;
          literal_left_next = 32'd15 + {24'd0, window_byte[1]} - {27'd0, extended_chunk};
          match_nibble_next = header_nibble;
          state_next = S_LITERAL;
        end else if (count >= 6'd2) begin
          take = 6'd2;
          literal_left_next = 32'd15 + {24'd0, window_byte[1]};
          match_nibble_next = header_nibble;
          state_next = (window_byte[1] == 8'hFF) ? S_LENGTH : S_LITERAL;
        end else if (window_last) begin
          want_emit = 1'b1;
          emit_last = 1'b1;
          emit_truncated = 1'b1;
          take = count;
          finish = 1'b1;
        end
      end else if (tail_complete) begin
        want_emit = 1'b1;
        merging = chain_tokens[0].valid;
        literal_count = {1'b0, literal_nibble};
        emit_copy = 1'b1;
        take = chain_tokens[0].valid ? chain_take : tail_need;
        state_next = (chain_tokens[0].valid && chain_spill) ? S_REST : S_HEADER;
        rest_distance_next = chain_distance;
        rest_length_next = 5'(chain_total - {2'd0, block_space});
      end else if (tail_extended) begin
        want_emit = (literal_nibble != 4'd0);
        literal_count = {1'b0, literal_nibble};
        saved_distance_next = {tail_offset_high, tail_offset_low};
        match_total_next = tail_length;
        take = tail_need;
        state_next = S_MATCH;
      end else if (window_last) begin
        want_emit = 1'b1;
        emit_last = 1'b1;
        finish = 1'b1;
        take = count;
        if (count == 6'd1 + {2'd0, literal_nibble}) begin
          literal_count = {1'b0, literal_nibble};
        end else begin
          emit_truncated = 1'b1;
          literal_count = (count > {2'd0, literal_nibble}) ? {1'b0, literal_nibble} : 5'(count - 6'd1);
        end
      end else if ((count > 6'd16) || !input_pending) begin
        // The window cannot grow past 32 bytes, so a token longer than
        // what it holds continues as a literal run. A token cut by a pause
        // in the input does the same, so its literals leave without waiting.
        take = 6'd1;
        literal_left_next = {28'd0, literal_nibble};
        match_nibble_next = header_nibble;
        state_next = S_LITERAL;
      end
    end else if ((state == S_HEADER) || (state == S_START)) begin
      state_next = S_HEADER;
      if (count == 6'd0) begin
        if (window_last) begin
          want_emit = 1'b1;
          emit_last = 1'b1;
          finish = 1'b1;
        end
      end else if (tag_kind == 2'd0) begin
        if (count >= {3'd0, literal_head}) begin
          if ((tag_upper < 6'd16) && follow_complete[short_field]) begin
            // literal and the copy behind it leave as one command
            want_emit = 1'b1;
            literal_start = 3'd1;
            literal_count = {1'b0, short_field} + 5'd1;
            emit_copy = 1'b1;
            take = {2'd0, short_field} + 6'd2 + {3'd0, follow_head[short_field]};
          end else if ((tag_upper < 6'd16) && short_literal_fits[short_field]) begin
            want_emit = 1'b1;
            literal_start = 3'd1;
            literal_count = {1'b0, short_field} + 5'd1;
            take = {2'd0, short_field} + 6'd2;
          end else begin
            take = {3'd0, literal_head};
            literal_left_next = snappy_literal_length;
            state_next = S_LITERAL;
          end
        end else if (window_last) begin
          want_emit = 1'b1;
          emit_last = 1'b1;
          emit_truncated = 1'b1;
          take = count;
          finish = 1'b1;
        end
      end else begin
        if (count >= {3'd0, copy_head}) begin
          want_emit = 1'b1;
          emit_copy = 1'b1;
          take = {3'd0, copy_head};
        end else if (window_last) begin
          want_emit = 1'b1;
          emit_last = 1'b1;
          emit_truncated = 1'b1;
          take = count;
          finish = 1'b1;
        end
      end
    end else if (state == S_LITERAL) begin
      if (lz4 && literal_small && tail_complete) begin
        want_emit = 1'b1;
        literal_count = literal_left[4:0];
        emit_copy = 1'b1;
        take = tail_need;
        literal_left_next = 32'd0;
        state_next = S_HEADER;
      end else if (lz4 && literal_small && tail_extended) begin
        want_emit = (literal_left[4:0] != 5'd0);
        literal_count = literal_left[4:0];
        saved_distance_next = {tail_offset_high, tail_offset_low};
        match_total_next = tail_length;
        take = tail_need;
        literal_left_next = 32'd0;
        state_next = S_MATCH;
      end else if (literal_left == 32'd0) begin
        if (window_last) begin
          want_emit = 1'b1;
          emit_last = 1'b1;
          emit_truncated = (count != 6'd0);
          take = count;
          finish = 1'b1;
        end
      end else if (count == 6'd0) begin
        if (window_last) begin
          want_emit = 1'b1;
          emit_last = 1'b1;
          emit_truncated = 1'b1;
          finish = 1'b1;
        end
      end else begin
        want_emit = 1'b1;
        literal_count = chunk;
        take = {1'b0, chunk};
        literal_left_next = literal_left - {27'd0, chunk};
        if (snappy && (literal_left == {27'd0, chunk})) begin
          state_next = S_HEADER;
        end
      end
    end else if (state == S_LENGTH) begin
      if (count != 6'd0) begin
        take = 6'd1;
        literal_left_next = literal_left + {24'd0, window_byte[0]};
        if (window_byte[0] != 8'hFF) begin
          state_next = S_LITERAL;
        end
      end else if (window_last) begin
        want_emit = 1'b1;
        emit_last = 1'b1;
        emit_truncated = 1'b1;
        finish = 1'b1;
      end
    end else if (state == S_MATCH) begin
      if (count != 6'd0) begin
        take = {1'b0, run_count} + {5'd0, run_closed};
        match_total_next = match_total + run_sum;
        if (run_closed) begin
          want_emit = 1'b1;
          emit_copy = 1'b1;
          state_next = S_HEADER;
        end
      end else if (window_last) begin
        want_emit = 1'b1;
        emit_last = 1'b1;
        emit_truncated = 1'b1;
        finish = 1'b1;
      end
    end else if (state == S_REST) begin
      // Rest of a copy cut at the block's end, with further tokens behind it
      want_emit = 1'b1;
      merging = chain_tokens[0].valid;
      literal_start = 3'd1;
      emit_copy = 1'b1;
      take = chain_tokens[0].valid ? chain_take : 6'd0;
      state_next = (chain_tokens[0].valid && chain_spill) ? S_REST : S_HEADER;
      rest_distance_next = chain_distance;
      rest_length_next = 5'(chain_total - {2'd0, block_space});
    end
  end

  // Copy fields of the command. Each source is picked by state and format
  // alone, so the offset and length lookups stay off the action's priority
  // chain.
  always_comb begin
    if (state == S_MATCH) begin
      emit_distance = {1'b0, saved_distance};
      emit_distance_big = 1'b0;
      emit_length = match_total + run_sum + {24'd0, run_end};
    end else if (state == S_REST) begin
      emit_distance = {13'd0, rest_distance};
      emit_distance_big = 1'b0;
      emit_length = {27'd0, rest_length};
    end else if (lz4) begin
      emit_distance = {1'b0, tail_offset_high, tail_offset_low};
      emit_distance_big = 1'b0;
      emit_length = tail_length;
    end else if (tag_kind == 2'd0) begin
      emit_distance = follow_distance[short_field];
      emit_distance_big = follow_big[short_field];
      emit_length = {25'd0, follow_length[short_field]};
    end else begin
      emit_distance = snappy_distance;
      emit_distance_big = snappy_distance_big;
      emit_length = snappy_copy_length;
    end
  end

  // A command that empties the final window at a token boundary closes the
  // stream itself, so its last word needs no separate end marker.
  logic end_clean;
  logic close_here;

  assign end_clean = (state_next == S_HEADER) | (lz4 & (state_next == S_LITERAL) & (literal_left_next == 32'd0));
  assign close_here = want_emit & ~emit_last & window_last & (take == count) & end_clean & (state != S_DROP);

  // A command waits until the segmenter can take it
  logic act;

  assign act = ~want_emit | command_ready;
  assign consume = act ? take : 6'd0;
  assign stream_done = act & (finish | close_here);
  assign command_valid = want_emit & command_ready;
  assign command_literals = ((lz4_header || resting) && (literal_start == 3'd1)) ? merged_literals : window_data[8*literal_start +: 128];
  assign command_literal_count = literal_count;
  assign command_copy = emit_copy;
  assign command_distance = emit_distance;
  assign command_distance_big = emit_distance_big;
  assign command_window = stream_window;
  assign command_length = emit_length;
  assign command_last = emit_last | close_here;
  assign command_truncated = emit_truncated;
  assign command_parity = parity;

  always_comb begin
    for (int k = 0; k < EXTRA; k++) begin
      command_tokens[k] = chain_tokens[k];
      command_tokens[k].valid = merging & chain_tokens[k].valid;
    end
  end

  assign command_bytes = chain_spill ? block_space : chain_total[4:0];

  // Output bytes of this command, up to 15, for the history count
  logic [4:0] emitted;

  always_comb begin
    if (merging || (emit_copy && (emit_length[31:4] != 28'd0))) begin
      emitted = 5'd15;
    end else begin
      emitted = literal_count + (emit_copy ? {1'b0, emit_length[3:0]} : 5'd0);
    end
  end

  // State
  logic drop_hit;

  assign drop_hit = drop_request & (drop_parity == parity) & (state != S_DROP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_START;
      literal_left <= 32'd0;
      match_nibble <= 4'd0;
      saved_distance <= 16'd0;
      match_total <= 32'd0;
      rest_distance <= 4'd0;
      rest_length <= 5'd0;
      block_room <= 4'd0;
      history_count <= 4'd0;
      parity <= 1'b0;
    end else if (stream_done) begin
      state <= S_START;
      literal_left <= 32'd0;
      block_room <= 4'd0;
      history_count <= 4'd0;
      parity <= ~parity;
    end else begin
      if (drop_hit) begin
        state <= S_DROP;
      end else if (act) begin
        state <= state_next;
      end
      if (act) begin
        literal_left <= literal_left_next;
        match_nibble <= match_nibble_next;
        saved_distance <= saved_distance_next;
        match_total <= match_total_next;
        rest_distance <= rest_distance_next;
        rest_length <= rest_length_next;
      end
      if (command_valid) begin
        if (merging) begin
          block_room <= block_room - command_bytes[3:0];
        end else begin
          block_room <= block_room - literal_count[3:0] - (emit_copy ? emit_length[3:0] : 4'd0);
        end
        if (({1'b0, history_count} + {1'b0, emitted}) >= 6'd15) begin
          history_count <= 4'd15;
        end else begin
          history_count <= history_count + emitted[3:0];
        end
      end
    end
  end

endmodule

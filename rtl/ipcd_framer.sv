module ipcd_framer (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         all_released,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,

  output logic         msg_valid,
  input  logic         msg_ready,
  output logic [13:0]  msg_meta_length,

  output logic         md_valid,
  input  logic         md_ready,
  output logic [255:0] md_data,
  output logic [8:0]   md_row,
  output logic         md_last,

  input  logic         body_valid,
  output logic         body_ready,
  input  logic [31:0]  body_length,
  input  logic         body_lost,

  input  logic         core_half_next,
  output logic         body_word_valid,
  input  logic         body_word_ready,
  output logic [255:0] body_word,
  output logic         body_word_last,

  output logic         count_message,
  output logic         message_cut,
  output logic         lost_valid
);

  localparam int LANES = 6;

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic        partial;
    logic        occupied;
  } lane_t;

  typedef enum logic [2:0] {
    PREFIX,
    META,
    BODY_WAIT,
    BODY,
    DISCARD
  } state_t;

  // input registers, a two-entry queue loaded straight from the port
  logic [127:0] entry_data [2];
  logic [3:0]   entry_keep [2];
  logic [1:0]   entry_last;
  logic [1:0]   entry_count;
  logic         write_pointer;
  logic         read_pointer;
  logic         flag_pointer;
  logic         port_accept;
  logic         head_valid;
  logic         head_pop;
  logic [1:0]   entry_count_next;

  assign port_accept = s_axis_tvalid & s_axis_tready;
  assign head_valid = entry_count != 2'd0;

  always_ff @(posedge clk_core) begin
    if (port_accept) begin
      entry_data[write_pointer] <= s_axis_tdata;
      entry_keep[write_pointer] <= {s_axis_tkeep[15], s_axis_tkeep[8], s_axis_tkeep[7], s_axis_tkeep[0]};
      entry_last[write_pointer] <= s_axis_tlast;
    end
  end

  assign entry_count_next = entry_count + 2'(port_accept) - 2'(head_pop);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      entry_count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      flag_pointer <= 1'b0;
      s_axis_tready <= 1'b0;
    end
    else begin
      entry_count <= entry_count_next;
      write_pointer <= write_pointer ^ port_accept;
      read_pointer <= read_pointer ^ head_pop;
      flag_pointer <= flag_pointer ^ head_pop;
      s_axis_tready <= all_released & (entry_count_next != 2'd2);
    end
  end

  // lanes of the head beat
  logic [127:0] head_data;
  logic [3:0]   head_keep;
  logic         head_last;
  logic [1:0]   head_lanes;
  lane_t        head_lane [2];

  assign head_data = entry_data[read_pointer];
  // a copy of the pointer selects the flags, away from the wide data select
  assign head_keep = entry_keep[flag_pointer];
  assign head_last = entry_last[flag_pointer];

  // keep bits held: 3 = byte 15, 2 = byte 8, 1 = byte 7, 0 = byte 0
  always_comb begin
    head_lanes = (!head_last || (head_keep[2] && head_keep[1])) ? 2'd2 : 2'd1;
    head_lane[0].data = head_data[63:0];
    head_lane[0].last = head_last && !head_keep[2];
    head_lane[0].partial = head_last && !head_keep[1];
    head_lane[0].occupied = head_keep[0];
    head_lane[1].data = head_data[127:64];
    head_lane[1].last = head_last;
    head_lane[1].partial = head_last && !head_keep[3];
    head_lane[1].occupied = 1'b1;
  end

  // lane window: held lanes, then the head beat
  lane_t       held [LANES];
  logic [2:0]  held_count;
  lane_t       window [LANES];
  logic [2:0]  window_count;
  logic [2:0]  end_position;
  logic        end_partial;
  logic [2:0]  real_count;

  assign head_pop = head_valid && held_count <= 3'd4;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (3'(i) < held_count)
        window[i] = held[i];
      else if (3'(i) == held_count)
        window[i] = head_lane[0];
      else
        window[i] = head_lane[1];
    end
    window_count = held_count + (head_pop ? 3'(head_lanes) : 3'd0);
  end

  always_comb begin
    end_position = 3'd7;
    end_partial = 1'b0;
    for (int i = LANES - 1; i >= 0; i--)
      if (3'(i) < window_count && window[i].last) begin
        end_position = 3'(i);
        end_partial = window[i].partial;
      end
    real_count = (end_position < window_count) ? end_position + 3'd1 : window_count;
  end

  // parser
  state_t      state;
  logic [28:0] remaining;
  logic        remainder;
  logic        padding;
  logic        ended;
  logic        lost_reported;

  logic [2:0]  need;
  logic        final_word;
  logic        enough;
  logic        stream_ends;
  logic        clean_end;
  logic [2:0]  taken;
  logic        md_free;
  logic        word_free;
  logic        emit_row;
  logic        emit_word;
  logic [2:0]  consumed;
  logic [255:0] packed_lanes;
  logic        truncated;
  logic        lost_now;
  logic        message_end;

  logic [31:0] prefix_marker;
  logic [31:0] prefix_length;
  logic        prefix_take;
  logic        announce;
  logic        length_bad;
  logic        body_take;
  logic        decision_held;
  logic        decision_lost;
  logic [31:0] decision_length;
  logic        decision_use;

  // a body length that is not a multiple of 8 ends in one more lane, held in remainder
  assign final_word = remainder ? remaining <= 29'd3 : remaining <= 29'd4;
  assign need = final_word ? remaining[2:0] + 3'(remainder) : 3'd4;
  assign enough = real_count >= need;
  assign stream_ends = end_position < need;
  assign clean_end = stream_ends && end_position == need - 3'd1 && !end_partial && final_word;
  assign taken = padding ? 3'd0 : (enough ? need : real_count);

  assign md_free = (!md_valid || md_ready) && (!msg_valid || msg_ready);
  assign word_free = !body_word_valid || (core_half_next && body_word_ready);

  assign emit_row = state == META && (padding || enough || stream_ends) && md_free;
  assign emit_word = state == BODY && (padding || enough || stream_ends) && word_free;
  assign truncated = (emit_row || emit_word) && !padding && stream_ends && !clean_end;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < taken && !window[i].partial)
        packed_lanes[64*i +: 64] = window[i].data;
      else
        packed_lanes[64*i +: 64] = 64'd0;
    end
  end

  assign prefix_marker = window[0].data[31:0];
  assign prefix_length = window[0].data[63:32];
  assign length_bad = prefix_length[2:0] != 3'd0 || prefix_length[31:14] != 18'd0;
  assign announce = !window[0].partial && prefix_marker == 32'hffffffff && prefix_length != 32'd0
                    && !length_bad && !window[0].last;
  assign prefix_take = state == PREFIX && window_count != 3'd0 && (!announce || !msg_valid || msg_ready);

  // the decision is taken as soon as the walker has it and used at the end of the metadata
  assign body_take = body_valid && body_ready;
  assign decision_use = state == BODY_WAIT && decision_held;

  always_ff @(posedge clk_core) begin
    if (core_reset)
      decision_held <= 1'b0;
    else if (body_take)
      decision_held <= 1'b1;
    else if (decision_use)
      decision_held <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (body_take) begin
      decision_lost <= body_lost;
      decision_length <= body_length;
    end
  end

  always_comb begin
    consumed = 3'd0;
    case (state)
      PREFIX:
        if (prefix_take)
          consumed = 3'd1;
      META:
        if (emit_row)
          consumed = taken;
      BODY:
        if (emit_word)
          consumed = taken;
      DISCARD:
        consumed = (real_count > 3'd4) ? 3'd4 : real_count;
      default:
        consumed = 3'd0;
    endcase
  end

  // a message is counted as it leaves, after any loss inside it, so a loss
  // is recorded with the index of its own message
  assign message_end = (emit_word && final_word) || (decision_use && (decision_lost || decision_length == 32'd0));

  // a cut message ends rejected, unless its body is lost too, which keeps the walker's outcome
  logic message_was_cut;

  assign message_was_cut = (emit_word && final_word) ? (padding || truncated) : (padding && !decision_lost);

  // errors that lose the stream: marker, length, cut prefix, truncation, walk failure
  always_comb begin
    lost_now = 1'b0;
    if (prefix_take && !announce) begin
      if (window[0].partial)
        lost_now = window[0].occupied;
      else if (prefix_marker != 32'hffffffff)
        lost_now = 1'b1;
      else if (prefix_length != 32'd0)
        lost_now = 1'b1;
    end
    if (truncated && !lost_reported)
      lost_now = 1'b1;
    if (decision_use && (decision_lost || (ended && !padding && decision_length != 32'd0)) && !lost_reported)
      lost_now = 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      state <= PREFIX;
      padding <= 1'b0;
      ended <= 1'b0;
      lost_reported <= 1'b0;
      body_ready <= 1'b0;
    end
    else begin
      case (state)
        PREFIX:
          if (prefix_take) begin
            if (announce) begin
              state <= META;
              body_ready <= 1'b1;
            end
            else if (window[0].partial || window[0].last)
              state <= PREFIX;
            else
              state <= DISCARD;
          end
        META:
          if (emit_row) begin
            if (final_word)
              state <= BODY_WAIT;
            if (clean_end && !padding)
              ended <= 1'b1;
            if (truncated) begin
              padding <= 1'b1;
              lost_reported <= 1'b1;
            end
          end
        BODY_WAIT:
          if (decision_use) begin
            if (decision_lost || decision_length == 32'd0) begin
              state <= (decision_lost && !ended && !padding) ? DISCARD : PREFIX;
              padding <= 1'b0;
              ended <= 1'b0;
              lost_reported <= 1'b0;
            end
            else begin
              state <= BODY;
              if (ended) begin
                padding <= 1'b1;
                lost_reported <= 1'b1;
              end
            end
          end
        BODY:
          if (emit_word) begin
            if (final_word) begin
              state <= PREFIX;
              padding <= 1'b0;
              ended <= 1'b0;
              lost_reported <= 1'b0;
            end
            else if (truncated) begin
              padding <= 1'b1;
              lost_reported <= 1'b1;
            end
          end
        DISCARD:
          if (end_position < window_count && end_position < 3'd4)
            state <= PREFIX;
        default:
          state <= PREFIX;
      endcase
      if (body_take)
        body_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (prefix_take && announce) begin
      remaining <= {18'd0, prefix_length[13:3]};
      remainder <= 1'b0;
    end
    else if (decision_use) begin
      remaining <= decision_length[31:3];
      remainder <= decision_length[2:0] != 3'd0;
    end
    else if (emit_row || emit_word)
      remaining <= remaining - 29'd4;
  end

  // held lanes
  always_ff @(posedge clk_core) begin
    for (int j = 0; j < LANES; j++)
      for (int s = 0; s <= 4; s++)
        if (consumed == 3'(s) && j + s < LANES)
          held[j] <= window[j + s];
  end

  always_ff @(posedge clk_core) begin
    if (core_reset)
      held_count <= 3'd0;
    else
      held_count <= window_count - consumed;
  end

  // message announcement
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      msg_valid <= 1'b0;
      count_message <= 1'b0;
      lost_valid <= 1'b0;
    end
    else begin
      if (prefix_take && announce)
        msg_valid <= 1'b1;
      else if (msg_ready)
        msg_valid <= 1'b0;
      count_message <= message_end;
      lost_valid <= lost_now;
    end
  end

  always_ff @(posedge clk_core) begin
    if (message_end)
      message_cut <= message_was_cut;
  end

  always_ff @(posedge clk_core) begin
    if (prefix_take && announce)
      msg_meta_length <= prefix_length[13:0];
  end

  // metadata rows
  always_ff @(posedge clk_core) begin
    if (core_reset)
      md_valid <= 1'b0;
    else if (emit_row)
      md_valid <= 1'b1;
    else if (md_ready)
      md_valid <= 1'b0;
  end

  logic [8:0] row_count;

  always_ff @(posedge clk_core) begin
    if (prefix_take && announce)
      row_count <= 9'd0;
    else if (emit_row)
      row_count <= row_count + 9'd1;
  end

  always_ff @(posedge clk_core) begin
    if (emit_row) begin
      md_data <= packed_lanes;
      md_row <= row_count;
      md_last <= final_word;
    end
  end

  // body words
  always_ff @(posedge clk_core) begin
    if (core_reset)
      body_word_valid <= 1'b0;
    else if (emit_word)
      body_word_valid <= 1'b1;
    else if (core_half_next && body_word_ready)
      body_word_valid <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (emit_word) begin
      body_word <= packed_lanes;
      body_word_last <= final_word;
    end
  end

endmodule

module ipcd_walker #(
  parameter int EXTRACTORS = 4
) (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         clk_half,
  input  logic         half_reset,
  input  logic         core_half_next,
  input  logic         scan_en,

  input  logic         msg_valid,
  output logic         msg_ready,
  input  logic [13:0]  msg_meta_length,

  input  logic         md_valid,
  output logic         md_ready,
  input  logic [255:0] md_data,
  input  logic [8:0]   md_row,
  input  logic         md_last,

  output logic         body_valid,
  input  logic         body_ready,
  output logic [31:0]  body_length,
  output logic         body_lost,

  output logic         item_valid,
  input  logic         item_ready,
  output logic [1:0]   item_kind,
  output logic [1:0]   item_message_type,
  output logic         item_rejected,
  output logic [3:0]   item_error,
  output logic [25:0]  item_body_lines,
  output logic [7:0]   item_buffer_count,
  output logic [3:0]   item_dict_id,
  output logic         item_dict_slot,
  output logic         item_dict_delta,
  output logic [6:0]   item_index,
  output logic [31:0]  item_offset,
  output logic [31:0]  item_length,
  output logic         hint_valid,
  output logic [6:0]   hint_index,

  output logic         bind_valid,
  input  logic         bind_ready,
  output logic [1:0]   bind_kind,
  output logic [3:0]   bind_id,
  input  logic         bind_slot,
  input  logic [15:0]  bind_slot_vector,

  output logic         alloc_valid,
  input  logic         alloc_ready,
  output logic [63:0]  alloc_length,
  output logic [7:0]   alloc_node_count,
  output logic [7:0]   alloc_buffer_count,
  output logic [15:0]  alloc_slot_vector,

  output logic         count_schema
);

  localparam int SLOT_BITS = $clog2(EXTRACTORS);

  localparam logic [3:0] STREAM_LOST = 4'd1;
  localparam logic [3:0] WALK_RANGE = 4'd2;
  localparam logic [3:0] UNSUPPORTED = 4'd3;
  localparam logic [3:0] COMPRESSED = 4'd4;
  localparam logic [3:0] DICT_ID = 4'd10;
  localparam logic [3:0] TOO_MANY = 4'd14;
  localparam logic [3:0] DICT_LAYOUT = 4'd15;

  localparam logic [3:0] WALK_IDLE = 4'd0;
  localparam logic [3:0] WALK_ROOT = 4'd1;
  localparam logic [3:0] WALK_TABLE = 4'd2;
  localparam logic [3:0] WALK_VTABLE = 4'd3;
  localparam logic [3:0] WALK_FIELDS = 4'd4;
  localparam logic [3:0] WALK_COUNTS = 4'd5;
  localparam logic [3:0] WALK_COUNT = 4'd6;
  localparam logic [3:0] WALK_SETUP = 4'd7;
  localparam logic [3:0] WALK_STREAM = 4'd8;
  localparam logic [3:0] WALK_DRAIN = 4'd9;
  localparam logic [3:0] WALK_FINISH = 4'd10;

  localparam logic [1:0] TABLE_MESSAGE = 2'd0;
  localparam logic [1:0] TABLE_DICTIONARY = 2'd1;
  localparam logic [1:0] TABLE_RECORD = 2'd2;

  localparam logic [1:0] LEVEL_MESSAGE = 2'd0;
  localparam logic [1:0] LEVEL_HEADER = 2'd1;
  localparam logic [1:0] LEVEL_DATA = 2'd2;

  localparam logic [1:0] WIDTH_BYTE = 2'd0;
  localparam logic [1:0] WIDTH_HALF = 2'd1;
  localparam logic [1:0] WIDTH_WORD = 2'd2;
  localparam logic [1:0] WIDTH_DOUBLE = 2'd3;

  localparam logic [1:0] TYPE_OTHER = 2'd0;
  localparam logic [1:0] TYPE_DICTIONARY = 2'd1;
  localparam logic [1:0] TYPE_RECORD = 2'd2;

  localparam logic [1:0] BIND_RECORD = 2'd0;
  localparam logic [1:0] BIND_REPLACEMENT = 2'd1;
  localparam logic [1:0] BIND_DELTA = 2'd2;

  function automatic logic [63:0] field_select(input logic [63:0] word64, input logic [2:0] position, input logic [1:0] width);
    logic [31:0] word32;
    logic [15:0] word16;
    logic [7:0]  word8;
    word32 = position[2] ? word64[63:32] : word64[31:0];
    word16 = position[1] ? word32[31:16] : word32[15:0];
    word8 = position[0] ? word16[15:8] : word16[7:0];
    case (width)
      WIDTH_BYTE: field_select = {56'd0, word8};
      WIDTH_HALF: field_select = {48'd0, word16};
      WIDTH_WORD: field_select = {32'd0, word32};
      default: field_select = word64;
    endcase
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_after(input logic [SLOT_BITS-1:0] slot, input logic [1:0] step);
    logic [SLOT_BITS:0] sum;
    sum = {1'b0, slot} + (SLOT_BITS+1)'(step);
    if (sum >= (SLOT_BITS+1)'(EXTRACTORS))
      sum = sum - (SLOT_BITS+1)'(EXTRACTORS);
    slot_after = sum[SLOT_BITS-1:0];
  endfunction

  logic [3:0]   state;
  logic         adding;
  logic [1:0]   level;
  logic [1:0]   table_kind;
  logic [13:0]  meta_length;
  logic [9:0]   written;
  logic [8:0]   released;
  logic [8:0]   released_next;
  logic [3:0]   walk_error;
  logic         running;
  logic         space;
  logic         storing;
  logic         hop_read;
  logic         write_now;
  logic         accept_message;
  logic         record_batch;
  logic         dictionary_data;
  logic         free_six;
  logic         open_pending;
  logic         close_pending;

  // metadata SRAM port, a row write from the framer ahead of any read
  logic         read_request;
  logic [8:0]   read_row;
  logic [255:0] ram_read_data;

  // hold the framer off in the add cycle of a hop, because a hop that loses
  // the port there takes a cycle longer
  assign storing = state != WALK_IDLE && state != WALK_DRAIN && state != WALK_FINISH;
  assign hop_read = adding && state != WALK_IDLE;
  assign md_ready = running & (~storing | (space & ~hop_read));
  assign write_now = md_valid & md_ready & storing;
  assign accept_message = msg_valid & msg_ready;

  ipcd_ram_metadata u_ram (
    .clk_core     (clk_core),
    .enable       (write_now | read_request),
    .write_enable (write_now),
    .address      (write_now ? written[5:0] : read_row[5:0]),
    .write_data   (md_data),
    .read_data    (ram_read_data)
  );

  // last row read
  logic         read_done;
  logic [8:0]   last_row_index;
  logic         last_row_valid;
  logic [8:0]   previous_row_index;
  logic         previous_valid;
  logic [255:0] row_data;
  logic [255:0] current_row;
  logic         read_ok;
  logic         current_ok;

  assign current_row = read_done ? ram_read_data : row_data;
  assign read_ok = ({1'b0, last_row_index} < written) && ({1'b0, last_row_index} + 10'd64 >= written);
  assign current_ok = last_row_valid & (~read_done | read_ok);

  // take a row that the walk waits for straight from the framer's write to
  // save the read after it
  logic         capture;

  always_ff @(posedge clk_core) begin
    row_data <= capture ? md_data : current_row;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_done <= 1'b0;
      last_row_valid <= 1'b0;
      previous_valid <= 1'b0;
    end
    else begin
      read_done <= read_request;
      if (accept_message)
        last_row_valid <= 1'b0;
      else if (read_request) begin
        last_row_index <= read_row;
        last_row_valid <= 1'b1;
        previous_row_index <= last_row_index;
        previous_valid <= current_ok;
      end
      else if (capture) begin
        last_row_index <= written[8:0];
        last_row_valid <= 1'b1;
        previous_valid <= 1'b0;
      end
      else if (!current_ok)
        last_row_valid <= 1'b0;
    end
  end

  // lanes
  logic [33:0]  lane_address [5];
  logic [63:0]  lane_value [5];
  logic [4:0]   lane_pending;
  logic [4:0]   lane_unread;
  logic [1:0]   lane_width [5];
  logic [4:2]   field_present;
  logic [13:0]  table_position;
  logic [14:0]  vtable_base [5];
  logic         lane_state;
  logic         lanes_add;
  logic         lanes_select;
  logic [4:0]   lane_fatal;
  logic [4:0]   lane_range;
  logic [4:0]   lane_reach;
  logic [4:0]   lane_hit;
  logic [4:0]   lane_current;
  logic [63:0]  lane_word [5];
  logic [4:0]   lane_remaining;
  logic [4:0]   entry_lanes;
  logic [4:0]   count_lanes;
  logic         step_fail;
  logic         step_done;
  logic [8:0]   next_row;
  logic [8:0]   wait_row;
  logic         select_request;
  logic         lane_capture;

  assign lane_state = state == WALK_ROOT || state == WALK_TABLE || state == WALK_VTABLE || state == WALK_FIELDS
                      || state == WALK_COUNTS || state == WALK_COUNT;
  assign lanes_add = lane_state & adding;
  assign lanes_select = lane_state & ~adding;

  always_comb begin
    for (int k = 0; k < 5; k++)
      lane_width[k] = WIDTH_HALF;
    case (state)
      WALK_FIELDS:
        case (table_kind)
          TABLE_MESSAGE: begin
            lane_width[2] = WIDTH_BYTE;
            lane_width[3] = WIDTH_WORD;
            lane_width[4] = WIDTH_DOUBLE;
          end
          TABLE_DICTIONARY: begin
            lane_width[1] = WIDTH_DOUBLE;
            lane_width[2] = WIDTH_WORD;
            lane_width[3] = WIDTH_BYTE;
          end
          default: begin
            lane_width[1] = WIDTH_DOUBLE;
            lane_width[2] = WIDTH_WORD;
            lane_width[3] = WIDTH_WORD;
          end
        endcase
      WALK_VTABLE:
        lane_width[0] = WIDTH_HALF;
      WALK_COUNTS: begin
        lane_width[0] = WIDTH_WORD;
        lane_width[1] = WIDTH_WORD;
      end
      default:
        lane_width[0] = WIDTH_WORD;
    endcase
  end

  // trailing lane checks
  for (genvar k = 0; k < 5; k++) begin : g_lane
    logic [8:0] row;
    logic       outside;
    logic       misaligned;
    logic       unreachable;

    assign row = lane_address[k][13:5];
    assign outside = lane_address[k][33] || lane_address[k][32:14] != 19'd0 || lane_address[k][13:0] >= meta_length;
    assign misaligned = (lane_width[k] == WIDTH_HALF && lane_address[k][0])
                        || (lane_width[k] == WIDTH_WORD && lane_address[k][1:0] != 2'd0)
                        || (lane_width[k] == WIDTH_DOUBLE && lane_address[k][2:0] != 3'd0);
    assign unreachable = ({1'b0, row} >= {1'b0, released} + 10'd64) || ({1'b0, row} + 10'd64 < written);
    assign lane_range[k] = lanes_select & lane_pending[k] & (outside | misaligned);
    assign lane_reach[k] = lanes_select & lane_pending[k] & unreachable;
    assign lane_fatal[k] = lane_range[k] | lane_reach[k];
    assign lane_current[k] = current_ok & (row == last_row_index);
    assign lane_hit[k] = lanes_select & lane_pending[k] & ~lane_fatal[k]
                         & (lane_current[k] | (read_done & previous_valid & row == previous_row_index));
    assign lane_word[k] = lane_current[k] ? current_row[64*lane_address[k][4:3] +: 64] : row_data[64*lane_address[k][4:3] +: 64];
  end

  // a vtable entry out of reach counts as absent unless the vtable covers
  // it, and a count out of reach is read again when its vector starts
  assign lane_remaining = lane_pending & ~lane_hit & ~lane_fatal;
  assign entry_lanes = (state == WALK_VTABLE) ? 5'b11110 : 5'b00000;
  assign count_lanes = (state == WALK_COUNTS) ? 5'b00011 : 5'b00000;
  assign step_fail = lanes_select & (((lane_fatal & ~entry_lanes & ~count_lanes) | (lane_range & count_lanes)) != 5'd0);
  assign step_done = lanes_select & ~step_fail & (lane_remaining == 5'd0);

  always_comb begin
    next_row = lane_address[4][13:5];
    wait_row = lane_address[4][13:5];
    for (int k = 3; k >= 0; k--) begin
      if (lane_remaining[k])
        next_row = lane_address[k][13:5];
      if (lane_pending[k])
        wait_row = lane_address[k][13:5];
    end
  end

  assign select_request = lanes_select & ~step_fail & (lane_remaining != 5'd0) & ({1'b0, next_row} < written) & ~write_now;
  assign lane_capture = lanes_select & (lane_pending != 5'd0) & ({1'b0, wait_row} == written) & write_now;

  // lane addresses of a step
  logic [33:0]  add_address [5];
  logic [4:0]   add_pending;
  logic [4:0]   field_within;
  logic [4:0]   field_found;
  logic [4:0]   field_needed;
  logic [4:0]   field_read;
  logic         unread_fail;
  logic [8:0]   add_row;
  logic [4:0]   add_elsewhere;
  logic         add_request;
  logic [31:0]  soffset;
  logic [31:0]  root_offset;
  logic [15:0]  vtable_size;
  logic [1:0]   vector_present;
  logic [1:0]   vector_known;
  logic [31:0]  vector_count [2];
  logic [1:0]   known_after;
  logic [33:0]  vector_position [2];
  logic         vector_phase;
  logic         first_vector;
  logic         first_choice;
  logic         current_vector;

  assign soffset = lane_value[0][31:0];
  assign root_offset = lane_word[0][32*lane_address[0][2] +: 32];
  assign vtable_size = lane_value[0][15:0];

  always_comb begin
    field_within = 5'd0;
    field_found = 5'd0;
    for (int k = 1; k < 5; k++) begin
      field_within[k] = 16'(2 * k + 2) < vtable_size;
      field_found[k] = field_within[k] & ~lane_unread[k] & (lane_value[k][15:0] != 16'd0);
    end
    case (table_kind)
      TABLE_MESSAGE: begin
        field_needed = 5'b11100;
        field_read = 5'b11100;
      end
      TABLE_DICTIONARY: begin
        field_needed = 5'b01110;
        field_read = 5'b01110;
      end
      default: begin
        field_needed = 5'b11110;
        field_read = 5'b01110;
      end
    endcase
  end

  assign unread_fail = (field_within & lane_unread & field_needed) != 5'd0;

  // a record batch whose metadata fits the SRAM streams its buffers first,
  // because its commands wait for them; otherwise the lower vector goes first,
  // so that the ring only moves forward
  logic metadata_fits;

  assign metadata_fits = meta_length <= 14'd2048;

  always_comb begin
    if (vector_present == 2'b11)
      first_choice = (metadata_fits & ~dictionary_data) | (vector_position[1] < vector_position[0]);
    else
      first_choice = vector_present[1];
  end

  assign current_vector = vector_phase ? ~first_vector : first_vector;
  assign known_after = vector_known | lane_hit[1:0];

  always_comb begin
    for (int k = 0; k < 5; k++)
      add_address[k] = lane_address[k];
    add_pending = 5'd0;
    case (state)
      WALK_TABLE: begin
        if (level == LEVEL_HEADER)
          add_address[0] = lane_address[3] + {2'd0, lane_value[3][31:0]};
        else
          add_address[0] = lane_address[2] + {2'd0, lane_value[2][31:0]};
        add_pending = 5'b00001;
      end
      WALK_VTABLE: begin
        for (int k = 0; k < 5; k++)
          add_address[k] = {19'd0, vtable_base[k]} - {{2{soffset[31]}}, soffset};
        case (table_kind)
          TABLE_MESSAGE: add_pending = 5'b11101;
          TABLE_DICTIONARY: add_pending = 5'b01111;
          default: add_pending = 5'b11111;
        endcase
      end
      WALK_FIELDS: begin
        for (int k = 1; k < 5; k++)
          add_address[k] = {20'd0, table_position} + {18'd0, lane_value[k][15:0]};
        add_pending = field_found & field_read;
      end
      WALK_COUNTS: begin
        add_address[0] = lane_address[2] + {2'd0, lane_value[2][31:0]};
        add_address[1] = lane_address[3] + {2'd0, lane_value[3][31:0]};
        add_pending = {3'd0, field_present[3:2]};
      end
      WALK_COUNT: begin
        add_address[0] = vector_position[current_vector];
        add_pending = 5'b00001;
      end
      default: begin
        add_pending = 5'd0;
      end
    endcase
  end

  // the read for the first lane outside the held row goes out with the add,
  // and its bounds are checked in the next cycle
  always_comb begin
    for (int k = 0; k < 5; k++)
      add_elsewhere[k] = add_pending[k] & ~(current_ok & add_address[k][13:5] == last_row_index);
    add_row = add_address[4][13:5];
    for (int k = 3; k >= 0; k--)
      if (add_elsewhere[k])
        add_row = add_address[k][13:5];
  end

  assign add_request = lanes_add & (add_elsewhere != 5'd0) & ~write_now;

  // vector streaming
  logic [8:0]           stream_row;
  logic                 stream_odd;
  logic                 stream_first;
  logic [1:0]           stream_phase;
  logic [7:0]           stream_left;
  logic                 stream_final;
  logic                 stream_kind;
  logic [14:0]          stream_end;
  logic                 stream_want;
  logic                 stream_beyond;
  logic                 stream_arrived;
  logic                 stream_intact;
  logic                 stream_reuse;
  logic                 stream_grant;
  logic                 stream_request;
  logic                 stream_capture;
  logic                 stream_fatal;
  logic                 setup_request;
  logic [8:0]           setup_row;
  logic                 first_element;
  logic                 second_element;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [SLOT_BITS-1:0] target_first;
  logic [SLOT_BITS-1:0] target_second;
  logic [EXTRACTORS-1:0] slot_free;
  logic                 slots_ok;
  logic [3:0]           checker_error;

  logic                 inflight;
  logic                 inflight_kind;
  logic                 inflight_odd;
  logic [63:0]          carry;
  logic [7:0]           dispatched;

  logic [EXTRACTORS-1:0] slot_valid;
  logic [128:0]          slot_data [EXTRACTORS];
  logic [EXTRACTORS-1:0] extractor_ready;
  logic [EXTRACTORS-1:0] slot_transfer;
  logic [EXTRACTORS-1:0] load_first;
  logic [EXTRACTORS-1:0] load_second;
  logic [EXTRACTORS-1:0] inflight_load;

  assign stream_beyond = stream_end > {1'b0, meta_length};
  assign stream_want = state == WALK_STREAM && stream_left != 8'd0 && !stream_beyond;
  assign stream_arrived = {1'b0, stream_row} < written;
  assign stream_intact = {1'b0, stream_row} + 10'd64 >= written;
  assign stream_reuse = (stream_row == last_row_index) & current_ok;
  assign stream_fatal = stream_want & ~stream_intact;

  // the first row of a vector holds elements only from the word of element
  // 0 on, which can leave it with none
  assign first_element = (!stream_first || stream_phase == 2'd0) && stream_left != 8'd0;
  assign second_element = (!stream_first || stream_phase != 2'd3) && (first_element ? stream_left[7:1] != 7'd0 : stream_left != 8'd0);
  assign stream_final = stream_left == 8'(first_element) + 8'(second_element);

  assign target_first = issue_slot;
  assign target_second = first_element ? slot_after(issue_slot, 2'd1) : issue_slot;

  // a slot loaded at the edge after next must then be empty or hand its
  // descriptor over, and an extractor's ready changes only on clk_half edges,
  // so it is known a cycle ahead
  for (genvar j = 0; j < EXTRACTORS; j++) begin : g_free
    assign inflight_load[j] = load_first[j] | load_second[j];
    assign slot_transfer[j] = core_half_next & slot_valid[j] & extractor_ready[j];
    assign slot_free[j] = core_half_next ? (~inflight_load[j] & (~slot_valid[j] | extractor_ready[j]))
                                         : (extractor_ready[j] | (~slot_valid[j] & ~inflight_load[j]));
  end

  // a buffers row of a record batch also needs room in the queue for its own
  // two descriptors and the four that may still be on their way
  assign slots_ok = (~first_element | slot_free[target_first]) & (~second_element | slot_free[target_second])
                    & (~(record_batch & stream_kind) | free_six);
  assign stream_capture = stream_want & slots_ok & write_now & ({1'b0, stream_row} == written);
  assign stream_grant = (stream_want & stream_arrived & stream_intact & (stream_reuse | ~write_now) & slots_ok) | stream_capture;
  assign stream_request = stream_grant & ~stream_reuse & ~stream_capture;
  assign capture = lane_capture | stream_capture;

  assign read_request = add_request | select_request | stream_request | setup_request;
  assign read_row = lanes_add ? add_row : (lanes_select ? next_row : ((state == WALK_SETUP) ? setup_row : stream_row));

  // released rows
  always_comb begin
    released_next = released;
    if (accept_message)
      released_next = 9'd0;
    else if (state == WALK_COUNTS && step_done && vector_present != 2'b00 && vector_position[first_choice][33:14] == 20'd0
             && vector_position[first_choice][13:5] > released)
      released_next = vector_position[first_choice][13:5];
    else if (state == WALK_COUNT && adding && vector_position[current_vector][33:14] == 20'd0
             && vector_position[current_vector][13:5] > released)
      released_next = vector_position[current_vector][13:5];
    else if (stream_grant && stream_row > released)
      released_next = stream_row;
  end

  // descriptors into the dispatch slots
  logic [127:0] descriptor_first;
  logic [127:0] descriptor_second;

  assign descriptor_first = inflight_odd ? {current_row[63:0], carry} : current_row[127:0];
  assign descriptor_second = inflight_odd ? current_row[191:64] : current_row[255:128];

  for (genvar j = 0; j < EXTRACTORS; j++) begin : g_slot
    always_ff @(posedge clk_core) begin
      if (core_reset)
        slot_valid[j] <= 1'b0;
      else
        slot_valid[j] <= (slot_valid[j] & ~slot_transfer[j]) | load_first[j] | load_second[j];
    end

    always_ff @(posedge clk_core) begin
      if (load_first[j])
        slot_data[j] <= {inflight_kind, descriptor_first};
      else if (load_second[j])
        slot_data[j] <= {inflight_kind, descriptor_second};
    end

  end

  // slot loads are decoded a cycle ahead, so the grant of the next row sees
  // them straight from registers
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      inflight <= 1'b0;
      issue_slot <= '0;
      load_first <= '0;
      load_second <= '0;
    end
    else begin
      inflight <= stream_grant;
      for (int j = 0; j < EXTRACTORS; j++) begin
        load_first[j] <= stream_grant & first_element & (target_first == SLOT_BITS'(j));
        load_second[j] <= stream_grant & second_element & (target_second == SLOT_BITS'(j));
      end
      if (stream_grant) begin
        issue_slot <= slot_after(issue_slot, 2'(first_element) + 2'(second_element));
        inflight_kind <= stream_kind;
        inflight_odd <= stream_odd;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (inflight)
      carry <= current_row[255:192];
  end

  // stream register
  // a record batch's buffer goes to the queue as its row is read, and its
  // checks trail; only a descriptor that can pass its own checks is queued
  function automatic logic queueable(input logic [127:0] descriptor);
    queueable = descriptor[127:96] == 32'd0 && descriptor[95:64] != 32'd0
                && descriptor[63:32] == 32'd0 && descriptor[2:0] == 3'd0;
  endfunction

  logic        fresh_first;
  logic        fresh_second;
  logic [7:0]  fresh_index;
  logic [7:0]  fresh_index_second;
  logic [1:0]  fresh_valid;
  logic [67:0] fresh_entry [2];
  logic [1:0]  fresh_count;
  logic [67:0] fresh_first_entry;
  logic [7:0]  stream_pushes;
  logic        queue_first;
  logic        queue_second;

  assign fresh_first = inflight & inflight_kind & (|load_first);
  assign fresh_second = inflight & inflight_kind & (|load_second);
  assign fresh_index_second = fresh_index + 8'(fresh_first);
  assign queue_first = record_batch & fresh_first & queueable(descriptor_first);
  assign queue_second = record_batch & fresh_second & queueable(descriptor_second);

  always_ff @(posedge clk_core) begin
    if (core_reset || accept_message) begin
      fresh_valid <= 2'b00;
      fresh_index <= 8'd0;
    end
    else begin
      fresh_valid[0] <= queue_first;
      fresh_valid[1] <= queue_second;
      fresh_index <= fresh_index + 8'(fresh_first) + 8'(fresh_second);
    end
  end

  always_ff @(posedge clk_core) begin
    fresh_entry[0] <= {fresh_index[6:0], descriptor_first[31:3], descriptor_first[95:64]};
    fresh_entry[1] <= {fresh_index_second[6:0], descriptor_second[31:3], descriptor_second[95:64]};
  end

  assign fresh_count = 2'(fresh_valid[0]) + 2'(fresh_valid[1]);
  assign fresh_first_entry = fresh_valid[0] ? fresh_entry[0] : fresh_entry[1];

  // the first buffer of a batch names its region from the row as it is read,
  // two cycles ahead of its item
  assign hint_valid = (queue_first | queue_second) & (fresh_valid == 2'b00) & (stream_pushes == 8'd0);
  assign hint_index = queue_first ? fresh_index[6:0] : fresh_index_second[6:0];

  always_ff @(posedge clk_core) begin
    if (core_reset || accept_message)
      stream_pushes <= 8'd0;
    else
      stream_pushes <= stream_pushes + 8'(fresh_count);
  end

  // extractors on clk_half, collected in dispatch order
  localparam int RESULT_BITS = 102;

  logic [EXTRACTORS-1:0]             result_valid;
  logic [EXTRACTORS-1:0]             result_ready;
  logic [EXTRACTORS*RESULT_BITS-1:0] result;
  logic                              first_valid;
  logic [RESULT_BITS-1:0]            first_result;
  logic                              second_valid;
  logic [RESULT_BITS-1:0]            second_result;
  logic                              take_first;
  logic                              take_second;

  // the extractors take the body length from a clk_half copy, which is loaded
  // long before the first descriptor of the message, to keep the crossing
  // off the bounds check
  logic [31:0] body_length_half;

  always_ff @(posedge clk_half) begin
    body_length_half <= body_length;
  end

  for (genvar j = 0; j < EXTRACTORS; j++) begin : g_extractor
    ipcd_extractor u_extractor (
      .clk_half         (clk_half),
      .half_reset       (half_reset),
      .scan_en          (scan_en),
      .descriptor_valid (slot_valid[j]),
      .descriptor_ready (extractor_ready[j]),
      .descriptor       (slot_data[j]),
      .body_length      (body_length_half),
      .result_valid     (result_valid[j]),
      .result_ready     (result_ready[j]),
      .result           (result[j*RESULT_BITS +: RESULT_BITS])
    );
  end

  ipcd_reorder #(
    .EXTRACTORS (EXTRACTORS),
    .WIDTH      (RESULT_BITS)
  ) u_reorder (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .core_half_next (core_half_next),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result         (result),
    .first_valid    (first_valid),
    .first_result   (first_result),
    .second_valid   (second_valid),
    .second_result  (second_result),
    .take_first     (take_first),
    .take_second    (take_second)
  );

  logic        free_one;
  logic        free_two;
  logic [1:0]  push_count;
  logic [67:0] push_first;
  logic [67:0] push_second;
  logic [1:0]  check_count;
  logic [67:0] check_first;
  logic [67:0] check_second;
  logic        streaming;
  logic [7:0]  checked;
  logic [1:0]  taken;
  logic [7:0]  sent;
  logic        queue_commit;
  logic        queue_discard;
  logic        queue_pop;
  logic        queue_valid;
  logic [67:0] queue_head;

  ipcd_walker_checker u_checker (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .start         (accept_message),
    .dictionary    (dictionary_data),
    .first_valid   (first_valid),
    .first_result  (first_result),
    .second_valid  (second_valid),
    .second_result (second_result),
    .take_first    (take_first),
    .take_second   (take_second),
    .free_one      (free_one),
    .free_two      (free_two),
    .push_count    (check_count),
    .push_first    (check_first),
    .push_second   (check_second),
    .checked       (checked),
    .taken         (taken),
    .sent_now      (sent),
    .error_now     (checker_error)
  );

  ipcd_buffer_queue u_queue (
    .clk_core    (clk_core),
    .core_reset  (core_reset),
    .push_count  (push_count),
    .push_first  (push_first),
    .push_second (push_second),
    .commit      (queue_commit),
    .discard     (queue_discard),
    .pop         (queue_pop),
    .through     (streaming),
    .head_valid  (queue_valid),
    .head_entry  (queue_head),
    .free_one    (free_one),
    .free_two    (free_two),
    .free_six    (free_six)
  );

  // the checker queues only dictionary buffers and the stream register only
  // record batch buffers, and the two never overlap in time. a buffer that
  // finds the queue and the item register empty goes straight to the item
  // register
  logic bypass;

  assign bypass = streaming & ~close_pending & ~item_valid & ~queue_valid & (fresh_count != 2'd0);
  assign push_count = check_count | (fresh_count - 2'(bypass));
  assign push_first = (fresh_valid[0] && !bypass) ? fresh_entry[0] : (fresh_valid[1] ? fresh_entry[1] : check_first);
  assign push_second = (fresh_count != 2'd0) ? fresh_entry[1] : check_second;

  // message state
  logic        body_issued;
  logic [25:0] body_lines;
  logic        dictionary_batch;
  logic [3:0]  dict_id_value;
  logic        dict_delta_value;
  logic        dict_slot_value;
  logic [15:0] slot_vector_value;
  logic        bind_done;
  logic [63:0] batch_length;
  logic [7:0]  node_count;
  logic [7:0]  buffer_count;
  logic [3:0]  final_error;
  logic        drained;
  logic [7:0]  outstanding;
  logic [2:0]  outstanding_is;
  logic        finish_done;
  logic        record_valid;
  logic [1:0]  record_type;
  logic        record_rejected;
  logic [3:0]  record_error;
  logic [25:0] record_lines;
  logic [7:0]  record_count;
  logic [3:0]  record_dict_id;
  logic        record_dict_slot;
  logic        record_dict_delta;

  logic [7:0]  header_type;
  logic [63:0] message_body;
  logic [63:0] body_now;
  logic        body_too_long;
  logic [31:0] count_value;
  logic        too_many;
  logic        layout_bad;
  logic [13:0] count_position;
  logic        setup_vector;
  logic        setup_misaligned;
  logic        switch_now;
  logic        setup_now;
  logic        setup_load;
  logic [10:0] element_word;

  assign header_type = lane_value[2][7:0];
  assign message_body = lane_value[4];
  assign body_too_long = message_body[63:32] != 32'd0;
  assign body_now = lane_hit[4] ? lane_word[4] : lane_value[4];
  // a second vector whose count is known is set up as the last row of the
  // first is read
  assign setup_vector = (state == WALK_STREAM) ? ~first_vector : current_vector;
  assign element_word = count_position[13:3] + 11'd1;
  assign count_value = vector_count[setup_vector];
  assign count_position = vector_position[setup_vector][13:0];
  assign too_many = setup_vector ? (count_value > 32'd128) : (count_value > 32'd64);
  assign layout_bad = setup_vector & dictionary_data & (count_value != 32'd3);
  assign setup_misaligned = count_value != 32'd0 && !count_position[2];
  assign switch_now = state == WALK_STREAM && !(stream_beyond || stream_fatal) && stream_grant && stream_final
                      && !vector_phase && vector_known[~first_vector];
  assign setup_now = state == WALK_SETUP || switch_now;
  assign setup_load = setup_now && !too_many && !layout_bad && !setup_misaligned && count_value != 32'd0;

  // read the first vector row while the stream is set up, so that its first
  // grant finds the row held
  assign setup_row = element_word[10:2];
  assign setup_request = state == WALK_SETUP && !write_now && {1'b0, setup_row} < written;

  assign final_error = (checker_error != 4'd0) ? checker_error : walk_error;
  assign drained = !inflight && outstanding_is[taken];
  assign finish_done = (state == WALK_FINISH || (state == WALK_DRAIN && drained)) && body_issued && !body_valid
                       && (!(record_batch || dictionary_batch) || bind_done)
                       && !record_valid && !(record_batch && alloc_valid) && !open_pending && !close_pending;
  // a record batch's buffers have been passed on already, so they are kept
  assign queue_commit = finish_done & (record_batch | final_error == 4'd0);
  assign queue_discard = finish_done & ~record_batch & (final_error != 4'd0);

  // walk
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      state <= WALK_IDLE;
      adding <= 1'b0;
      walk_error <= 4'd0;
      body_valid <= 1'b0;
      bind_valid <= 1'b0;
      count_schema <= 1'b0;
      running <= 1'b0;
      space <= 1'b0;
      msg_ready <= 1'b0;
      written <= 10'd0;
      released <= 9'd0;
    end
    else begin
      running <= 1'b1;
      count_schema <= 1'b0;
      released <= released_next;

      if (accept_message)
        written <= 10'd0;
      else if (write_now)
        written <= written + 10'd1;
      space <= (accept_message ? 10'd0 : written + 10'(write_now)) < {1'b0, released} + 10'd64;

      msg_ready <= (state == WALK_IDLE && !accept_message) || finish_done;

      if (body_valid && body_ready)
        body_valid <= 1'b0;
      if (bind_valid && bind_ready)
        bind_valid <= 1'b0;

      case (state)
        WALK_IDLE:
          if (accept_message) begin
            state <= WALK_ROOT;
            level <= LEVEL_MESSAGE;
            table_kind <= TABLE_MESSAGE;
            meta_length <= msg_meta_length;
            walk_error <= 4'd0;
          end

        WALK_ROOT, WALK_TABLE, WALK_VTABLE, WALK_FIELDS, WALK_COUNTS, WALK_COUNT:
          if (adding) begin
            adding <= 1'b0;
            if (state == WALK_FIELDS && unread_fail) begin
              walk_error <= WALK_RANGE;
              state <= WALK_DRAIN;
            end
            if (state == WALK_TABLE && level == LEVEL_HEADER) begin
              if (body_too_long) begin
                walk_error <= STREAM_LOST;
                state <= WALK_DRAIN;
              end
              else if (header_type == 8'd1) begin
                count_schema <= 1'b1;
                state <= WALK_DRAIN;
              end
              else if (header_type == 8'd2 || header_type == 8'd3) begin
                table_kind <= (header_type == 8'd2) ? TABLE_DICTIONARY : TABLE_RECORD;
                if (!field_present[3]) begin
                  walk_error <= WALK_RANGE;
                  state <= WALK_DRAIN;
                end
              end
              else begin
                walk_error <= UNSUPPORTED;
                state <= WALK_DRAIN;
              end
            end
            if (state == WALK_TABLE && level == LEVEL_DATA) begin
              table_kind <= TABLE_RECORD;
              if (lane_value[1][63:4] != 60'd0) begin
                walk_error <= DICT_ID;
                state <= WALK_DRAIN;
              end
              else if (!field_present[2]) begin
                walk_error <= WALK_RANGE;
                state <= WALK_DRAIN;
              end
            end
            if (state == WALK_COUNTS && field_present[4]) begin
              walk_error <= COMPRESSED;
              state <= WALK_DRAIN;
            end
          end
          else if (step_fail) begin
            walk_error <= WALK_RANGE;
            state <= WALK_DRAIN;
          end
          else if (step_done) begin
            adding <= 1'b1;
            case (state)
              WALK_ROOT: begin
                state <= WALK_TABLE;
                adding <= 1'b0;
              end
              WALK_TABLE:
                state <= WALK_VTABLE;
              WALK_VTABLE:
                state <= WALK_FIELDS;
              WALK_FIELDS:
                case (table_kind)
                  TABLE_MESSAGE: begin
                    state <= WALK_TABLE;
                    level <= LEVEL_HEADER;
                  end
                  TABLE_DICTIONARY: begin
                    state <= WALK_TABLE;
                    level <= LEVEL_DATA;
                  end
                  default:
                    state <= WALK_COUNTS;
                endcase
              WALK_COUNTS: begin
                first_vector <= first_choice;
                vector_phase <= 1'b0;
                if (known_after[first_choice]) begin
                  state <= WALK_SETUP;
                  adding <= 1'b0;
                end
                else
                  state <= WALK_COUNT;
              end
              default: begin
                state <= WALK_SETUP;
                adding <= 1'b0;
              end
            endcase
          end

        WALK_SETUP:
          if (too_many) begin
            walk_error <= TOO_MANY;
            state <= WALK_DRAIN;
          end
          else if (layout_bad) begin
            walk_error <= DICT_LAYOUT;
            state <= WALK_DRAIN;
          end
          else if (setup_misaligned) begin
            walk_error <= WALK_RANGE;
            state <= WALK_DRAIN;
          end
          else if (count_value != 32'd0)
            state <= WALK_STREAM;
          else if (!vector_phase) begin
            vector_phase <= 1'b1;
            state <= vector_known[~first_vector] ? WALK_SETUP : WALK_COUNT;
            adding <= ~vector_known[~first_vector];
          end
          else
            state <= WALK_DRAIN;

        WALK_STREAM:
          if (stream_beyond || stream_fatal) begin
            walk_error <= WALK_RANGE;
            state <= WALK_DRAIN;
          end
          else if (stream_grant && stream_final) begin
            if (!vector_phase) begin
              vector_phase <= 1'b1;
              if (!vector_known[~first_vector]) begin
                state <= WALK_COUNT;
                adding <= 1'b1;
              end
              else if (too_many) begin
                walk_error <= TOO_MANY;
                state <= WALK_DRAIN;
              end
              else if (layout_bad) begin
                walk_error <= DICT_LAYOUT;
                state <= WALK_DRAIN;
              end
              else if (setup_misaligned) begin
                walk_error <= WALK_RANGE;
                state <= WALK_DRAIN;
              end
              else if (count_value == 32'd0)
                state <= WALK_DRAIN;
            end
            else
              state <= WALK_DRAIN;
          end

        WALK_DRAIN:
          if (finish_done)
            state <= WALK_IDLE;
          else if (drained)
            state <= WALK_FINISH;

        WALK_FINISH:
          if (finish_done)
            state <= WALK_IDLE;

        default:
          state <= WALK_IDLE;
      endcase

      // body length to the framer, given as the Message fields are read and
      // ahead of the header hop, because the framer holds the body until then
      if (state == WALK_FIELDS && table_kind == TABLE_MESSAGE && step_done) begin
        body_valid <= 1'b1;
        body_lost <= body_now[63:32] != 32'd0;
        body_length <= body_now[31:0];
      end
      else if (state == WALK_FINISH && !body_issued) begin
        body_valid <= 1'b1;
        body_lost <= 1'b1;
        body_length <= 32'd0;
      end

      // slot binding
      if (state == WALK_TABLE && adding && level == LEVEL_HEADER && !body_too_long && header_type == 8'd3) begin
        bind_valid <= 1'b1;
        bind_kind <= BIND_RECORD;
        bind_id <= 4'd0;
      end
      if (state == WALK_TABLE && adding && level == LEVEL_DATA && lane_value[1][63:4] == 60'd0) begin
        bind_valid <= 1'b1;
        bind_kind <= (lane_value[3][7:0] != 8'd0) ? BIND_DELTA : BIND_REPLACEMENT;
        bind_id <= lane_value[1][3:0];
      end
    end
  end

  // lane registers
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      lane_pending <= 5'd0;
      lane_unread <= 5'd0;
    end
    // the root step starts with its select, to take row 0 from the framer's
    // first write
    else if (accept_message) begin
      lane_pending <= 5'b00001;
      lane_address[0] <= 34'd0;
    end
    else if (lanes_add) begin
      lane_pending <= add_pending;
      if (state == WALK_VTABLE)
        lane_unread <= 5'd0;
      for (int k = 0; k < 5; k++)
        if (add_pending[k] || state == WALK_FIELDS)
          lane_address[k] <= add_address[k];
      if (state == WALK_FIELDS) begin
        field_present <= field_found[4:2];
        for (int k = 1; k < 5; k++)
          lane_value[k] <= 64'd0;
      end
    end
    else if (lanes_select) begin
      lane_pending <= step_fail ? 5'd0 : lane_remaining;
      lane_unread <= lane_unread | (lane_fatal & entry_lanes);
      for (int k = 0; k < 5; k++)
        if (lane_hit[k])
          lane_value[k] <= field_select(lane_word[k], lane_address[k][2:0], lane_width[k]);
      // the root offset is already the Message table's position, and the
      // table is selected in the next cycle without an add
      if (state == WALK_ROOT && step_done) begin
        lane_pending <= 5'b00001;
        lane_address[0] <= {2'd0, root_offset};
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 5; k++)
      vtable_base[k] <= lane_address[0][14:0] + ((k == 0) ? 15'd0 : 15'(2 * k + 2));
    if (state == WALK_TABLE && step_done)
      table_position <= lane_address[0][13:0];
  end

  // vectors
  always_ff @(posedge clk_core) begin
    if (state == WALK_COUNTS && adding) begin
      vector_position[0] <= add_address[0];
      vector_position[1] <= add_address[1];
      vector_present <= field_present[3:2];
      vector_known <= ~field_present[3:2];
      vector_count[0] <= 32'd0;
      vector_count[1] <= 32'd0;
      if (!dictionary_data)
        batch_length <= lane_value[1];
    end
    else if (state == WALK_COUNTS) begin
      for (int k = 0; k < 2; k++)
        if (lane_hit[k]) begin
          vector_count[k] <= lane_word[k][32*lane_address[k][2] +: 32];
          vector_known[k] <= 1'b1;
        end
    end
    else if (state == WALK_COUNT && lane_hit[0]) begin
      vector_count[current_vector] <= lane_word[0][32*lane_address[0][2] +: 32];
      vector_known[current_vector] <= 1'b1;
    end
    if (accept_message) begin
      batch_length <= 64'd0;
      node_count <= 8'd0;
      buffer_count <= 8'd0;
    end
    else if (setup_now && !dictionary_data) begin
      if (setup_vector)
        buffer_count <= count_value[7:0];
      else
        node_count <= count_value[7:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (setup_load) begin
      stream_row <= element_word[10:2];
      stream_end <= {1'b0, count_position} + {3'd0, count_value[7:0], 4'd4};
      stream_phase <= element_word[1:0];
      stream_odd <= element_word[0];
      stream_first <= 1'b1;
      stream_left <= count_value[7:0];
      stream_kind <= setup_vector;
    end
    else if (stream_grant) begin
      stream_row <= stream_row + 9'd1;
      stream_first <= 1'b0;
      stream_left <= stream_left - 8'(first_element) - 8'(second_element);
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset || accept_message)
      dispatched <= 8'd0;
    else if (inflight)
      dispatched <= dispatched + 8'(|load_first) + 8'(|load_second);
  end

  // descriptors out, stepped through sums formed for every count taken,
  // because the checker's count settles late in the cycle
  logic [7:0] outstanding_after [3];

  for (genvar k = 0; k < 3; k++) begin : g_outstanding
    assign outstanding_after[k] = outstanding + 8'(|load_first) + 8'(|load_second) - 8'(k);
    assign outstanding_is[k] = outstanding == 8'(k);
  end

  always_ff @(posedge clk_core) begin
    if (core_reset || accept_message)
      outstanding <= 8'd0;
    else
      outstanding <= outstanding_after[taken];
  end

  // message bookkeeping
  always_ff @(posedge clk_core) begin
    if (core_reset || accept_message) begin
      body_issued <= 1'b0;
      record_batch <= 1'b0;
      dictionary_batch <= 1'b0;
      dictionary_data <= 1'b0;
      bind_done <= 1'b0;
    end
    else begin
      if (state == WALK_TABLE && adding && level == LEVEL_HEADER && !body_issued) begin
        body_issued <= 1'b1;
        body_lines <= body_too_long ? 26'd0 : 26'(({1'b0, message_body[31:0]} + 33'd63) >> 6);
        if (!body_too_long && header_type == 8'd3)
          record_batch <= 1'b1;
      end
      else if (state == WALK_FINISH && !body_issued) begin
        body_issued <= 1'b1;
        body_lines <= 26'd0;
      end
      if (state == WALK_TABLE && adding && level == LEVEL_DATA && lane_value[1][63:4] == 60'd0) begin
        dictionary_batch <= 1'b1;
        dictionary_data <= 1'b1;
        dict_id_value <= lane_value[1][3:0];
        dict_delta_value <= lane_value[3][7:0] != 8'd0;
      end
      if (bind_valid && bind_ready) begin
        bind_done <= 1'b1;
        dict_slot_value <= bind_slot;
        slot_vector_value <= bind_slot_vector;
      end
    end
  end

  logic       record_taken;
  logic [1:0] message_type;
  logic [7:0] message_count;
  logic       item_load;
  logic       sending_buffers;
  logic [7:0] items_left;

  // allocation and message record at the end of the walk
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      alloc_valid <= 1'b0;
      record_valid <= 1'b0;
    end
    else begin
      if (alloc_valid && alloc_ready)
        alloc_valid <= 1'b0;
      if (finish_done && record_batch) begin
        alloc_valid <= 1'b1;
        alloc_length <= batch_length;
        alloc_node_count <= node_count;
        alloc_buffer_count <= buffer_count;
        alloc_slot_vector <= slot_vector_value;
      end
      if (finish_done && !record_batch && !record_taken)
        record_valid <= 1'b1;
      else if (record_taken)
        record_valid <= 1'b0;
      if (finish_done) begin
        record_type <= message_type;
        record_rejected <= final_error != 4'd0;
        record_error <= final_error;
        record_lines <= body_lines;
        record_count <= message_count;
        record_dict_id <= dictionary_batch ? dict_id_value : 4'd0;
        record_dict_slot <= dictionary_batch & dict_slot_value;
        record_dict_delta <= dictionary_batch & dict_delta_value;
      end
    end
  end

  // record batch items
  // a record batch opens with its message item at the header hop, passes its
  // buffers as they are queued and closes with its error once it is checked
  logic       open_load;
  logic       close_load;
  logic       stream_pop;
  logic [7:0] items_out;
  logic [7:0] pop_limit;
  logic [3:0] close_error;
  logic [7:0] close_pushes;

  assign pop_limit = close_pending ? close_pushes : stream_pushes;

  always_ff @(posedge clk_core) begin
    if (core_reset || accept_message)
      open_pending <= 1'b0;
    else if (state == WALK_TABLE && adding && level == LEVEL_HEADER && !body_issued && !body_too_long && header_type == 8'd3)
      open_pending <= 1'b1;
    else if (open_load)
      open_pending <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset)
      close_pending <= 1'b0;
    else if (finish_done && record_batch)
      close_pending <= 1'b1;
    else if (close_load)
      close_pending <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (finish_done && record_batch) begin
      close_error <= final_error;
      close_pushes <= stream_pushes;
    end
  end

  // items to the command builder
  assign item_load = ~item_valid | item_ready;
  assign record_taken = item_load & ~sending_buffers & ~streaming & (record_valid | (finish_done & ~record_batch));
  assign message_type = record_batch ? TYPE_RECORD : (dictionary_batch ? TYPE_DICTIONARY : TYPE_OTHER);
  assign message_count = (final_error == 4'd0) ? sent : 8'd0;
  assign stream_pop = item_load & streaming & queue_valid & (items_out != pop_limit);
  assign close_load = item_load & streaming & close_pending & (items_out == close_pushes);
  assign open_load = item_load & ~sending_buffers & ~streaming & ~record_valid & ~(finish_done & ~record_batch) & open_pending;
  assign queue_pop = (item_load & sending_buffers & queue_valid) | stream_pop;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      item_valid <= 1'b0;
      sending_buffers <= 1'b0;
      streaming <= 1'b0;
    end
    else if (item_load) begin
      if (sending_buffers) begin
        item_valid <= queue_valid;
        if (queue_valid) begin
          items_left <= items_left - 8'd1;
          if (items_left == 8'd1)
            sending_buffers <= 1'b0;
        end
      end
      else if (streaming) begin
        item_valid <= stream_pop | close_load | bypass;
        if (stream_pop || bypass)
          items_out <= items_out + 8'd1;
        if (close_load)
          streaming <= 1'b0;
      end
      else if (record_valid) begin
        item_valid <= 1'b1;
        items_left <= record_count;
        sending_buffers <= record_count != 8'd0;
      end
      else if (finish_done && !record_batch) begin
        item_valid <= 1'b1;
        items_left <= message_count;
        sending_buffers <= message_count != 8'd0;
      end
      else if (open_pending) begin
        item_valid <= 1'b1;
        streaming <= 1'b1;
        items_out <= 8'd0;
      end
      else
        item_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (queue_pop) begin
      item_kind <= 2'd1;
      item_index <= queue_head[67:61];
      item_offset <= {queue_head[60:32], 3'd0};
      item_length <= queue_head[31:0];
    end
    else if (bypass) begin
      item_kind <= 2'd1;
      item_index <= fresh_first_entry[67:61];
      item_offset <= {fresh_first_entry[60:32], 3'd0};
      item_length <= fresh_first_entry[31:0];
    end
    else if (close_load) begin
      item_kind <= 2'd3;
      item_message_type <= TYPE_RECORD;
      item_rejected <= close_error != 4'd0;
      item_error <= close_error;
    end
    else if (record_taken && record_valid) begin
      item_kind <= 2'd0;
      item_message_type <= record_type;
      item_rejected <= record_rejected;
      item_error <= record_error;
      item_body_lines <= record_lines;
      item_buffer_count <= record_count;
      item_dict_id <= record_dict_id;
      item_dict_slot <= record_dict_slot;
      item_dict_delta <= record_dict_delta;
    end
    else if (record_taken) begin
      item_kind <= 2'd0;
      item_message_type <= message_type;
      item_rejected <= final_error != 4'd0;
      item_error <= final_error;
      item_body_lines <= body_lines;
      item_buffer_count <= message_count;
      item_dict_id <= dictionary_batch ? dict_id_value : 4'd0;
      item_dict_slot <= dictionary_batch & dict_slot_value;
      item_dict_delta <= dictionary_batch & dict_delta_value;
    end
    else if (open_load) begin
      item_kind <= 2'd2;
      item_message_type <= TYPE_RECORD;
      item_rejected <= 1'b0;
      item_error <= 4'd0;
      item_body_lines <= body_lines;
      item_buffer_count <= 8'd0;
      item_length <= body_length;
      item_dict_id <= 4'd0;
      item_dict_slot <= 1'b0;
      item_dict_delta <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // checks, from the first reset on, because the state before it is arbitrary
  bit checking = 1'b0;

  always @(posedge clk_core) begin
    if (core_reset)
      checking <= 1'b1;
    else if (checking) begin
      for (int j = 0; j < EXTRACTORS; j++)
        assert (!((load_first[j] || load_second[j]) && slot_valid[j] && !slot_transfer[j]));

      assert (outstanding == dispatched - checked);

      assert (!(check_count != 2'd0 && fresh_count != 2'd0));

      if (inflight || dispatched != checked)
        assert (body_length_half == body_length);

      if (write_now) begin
        assert (md_row == written[8:0]);
        assert (md_last == (({1'b0, md_row, 5'd0} + 15'd32) >= {1'b0, meta_length}));
      end
    end
  end
`endif

endmodule

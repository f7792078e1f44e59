module ipcd_command_builder (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         core_quarter_next,

  input  logic         item_valid,
  output logic         item_ready,
  input  logic [1:0]   item_kind,
  input  logic [1:0]   item_message_type,
  input  logic         item_rejected,
  input  logic [3:0]   item_error,
  input  logic [25:0]  item_body_lines,
  input  logic [7:0]   item_buffer_count,
  input  logic [3:0]   item_dict_id,
  input  logic         item_dict_slot,
  input  logic         item_dict_delta,
  input  logic [6:0]   item_index,
  input  logic [31:0]  item_offset,
  input  logic [31:0]  item_length,
  input  logic         hint_valid,
  input  logic [6:0]   hint_index,

  input  logic         region_req_valid,
  output logic         region_req_ready,
  input  logic         region_req_write,
  input  logic [6:0]   region_req_index,
  input  logic [1:0]   region_req_field,
  input  logic [31:0]  region_req_wdata,
  output logic         region_rsp_valid,
  output logic [31:0]  region_rsp_rdata,

  output logic         command_valid,
  input  logic         command_ready,
  output logic [140:0] command_data
);

  localparam logic [1:0] ITEM_MESSAGE = 2'd0;
  localparam logic [1:0] ITEM_BUFFER = 2'd1;
  localparam logic [1:0] ITEM_OPEN = 2'd2;
  localparam logic [1:0] ITEM_CLOSE = 2'd3;
  localparam logic [1:0] TYPE_DICTIONARY = 2'd1;
  localparam logic [1:0] DEST_SKIP = 2'd0;
  localparam logic [1:0] DEST_AXI = 2'd1;
  localparam logic [1:0] DEST_OFFSETS = 2'd2;
  localparam logic [1:0] DEST_VALUES = 2'd3;
  localparam logic [3:0] REGION_LIMIT = 4'd9;

  localparam logic [1:0] ENTRY_EMPTY = 2'd0;
  localparam logic [1:0] ENTRY_READING = 2'd1;
  localparam logic [1:0] ENTRY_READY = 2'd3;

  localparam logic [1:0] EMIT_IDLE = 2'd0;
  localparam logic [1:0] EMIT_MESSAGE = 2'd1;
  localparam logic [1:0] EMIT_OFFSETS = 2'd2;
  localparam logic [1:0] EMIT_VALUES = 2'd3;

  // message state
  logic         message_first;
  logic [1:0]   message_type;
  logic [25:0]  message_body_lines;
  logic [7:0]   buffers_left;
  logic         message_dict;
  logic [3:0]   message_error;
  logic [6:0]   guess_index;
  logic [127:0] layout;
  logic [6:0]   last_index;
  logic [6:0]   first_index;
  logic         batch_started;
  logic [127:0] layout_above;
  logic [6:0]   guess_after_entry;
  logic [127:0] below_item;
  logic [127:0] above_last;
  logic [127:0] layout_clear;

  // record batch in flight, checked behind its writes
  logic         streaming;
  logic         stream_started;
  logic [31:0]  body_bytes;
  logic [31:0]  previous_end;
  logic [32:0]  item_end;
  logic         guard_ok;
  logic         skip;
  logic [127:0] advanced;

  // write offsets of rejected batches, restored as each row is next read
  logic [127:0] restore;
  logic [127:0] restore_next;
  logic         entry_restore;
  logic         access_restore;
  logic [25:0]  ram_saved_offset;
  logic [25:0]  ram_offset;

  // dictionary batch hold
  logic [1:0]   emit_step;
  logic [3:0]   dict_id;
  logic         dict_slot;
  logic         dict_delta;
  logic         offsets_held;
  logic [31:0]  offsets_offset;
  logic [31:0]  offsets_length;
  logic         values_held;
  logic [31:0]  values_offset;
  logic [31:0]  values_length;
  logic [29:0]  offsets_words;
  logic [9:0]   dict_entries;
  logic [12:0]  dict_values_bytes;

  // region entry
  logic [1:0]   entry_state;
  logic [6:0]   entry_index;
  logic [41:0]  entry_base;
  logic [25:0]  entry_offset;
  logic [25:0]  entry_size;
  logic [41:0]  entry_address;
  logic [26:0]  entry_room;

  // write-back stage
  logic         writeback_valid;
  logic [6:0]   writeback_index;
  logic [25:0]  writeback_offset;
  logic [25:0]  writeback_beats;
  logic [25:0]  writeback_size;
  logic [41:0]  writeback_base;
  logic [25:0]  writeback_result;
  logic         writeback_bypass;

  // register access
  logic         access_active;
  logic         access_write;
  logic [6:0]   access_index;
  logic [1:0]   access_field;
  logic [31:0]  access_wdata;
  logic         access_start;
  logic         access_merge;

  // macro ports
  logic         ram_enable;
  logic         ram_write_base;
  logic         ram_write_limits;
  logic [6:0]   ram_address;
  logic [63:0]  ram_base_wdata;
  logic [63:0]  ram_limits_wdata;
  logic [63:0]  ram_base_rdata;
  logic [63:0]  ram_limits_rdata;

  // command register
  logic         queue_pop;
  logic         queue_space;
  logic         push;
  logic [140:0] push_data;

  // item decode
  logic         is_message;
  logic         is_buffer;
  logic         message_holds;
  logic         message_alone;
  logic         offsets_will_hold;
  logic         values_will_hold;
  logic         region_item;
  logic         entry_hit;
  logic         entry_busy_same;
  logic [26:0]  beats;
  logic         limit;
  logic         accept_message;
  logic         accept_region;
  logic         accept_dict_buffer;
  logic         accept_open;
  logic         accept_close;
  logic         is_open;
  logic         is_close;
  logic [3:0]   close_error;
  logic         port_free;
  logic         read_issue;
  logic [6:0]   read_index;
  logic [6:0]   next_guess;
  logic         hint_read;

  assign is_message = item_kind == ITEM_MESSAGE;
  assign is_buffer = item_kind == ITEM_BUFFER;
  assign is_open = item_kind == ITEM_OPEN;
  assign is_close = item_kind == ITEM_CLOSE;
  assign message_holds = item_message_type == TYPE_DICTIONARY && !item_rejected && item_buffer_count != 8'd0;
  assign message_alone = item_rejected || item_buffer_count == 8'd0;

  // command register toward the quarter domain
  assign queue_pop = core_quarter_next & command_valid & command_ready;
  assign queue_space = ~command_valid | queue_pop;

  always_ff @(posedge clk_core) begin
    if (core_reset)
      command_valid <= 1'b0;
    else if (push)
      command_valid <= 1'b1;
    else if (queue_pop)
      command_valid <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (push)
      command_data <= push_data;
  end

  // region entry match and limit check
  assign region_item = item_valid & is_buffer & ~message_dict;
  // address and room are formed in the accept cycle, so an entry is ready
  // one cycle after its read; an offset being written back is not
  assign entry_hit = entry_state == ENTRY_READY && entry_index == item_index && !writeback_bypass;
  assign entry_address = entry_base + {16'd0, entry_offset};
  assign entry_room = {1'b0, entry_size} - {1'b0, entry_offset};
  assign entry_busy_same = entry_state != ENTRY_EMPTY && entry_index == item_index;
  assign beats = {1'b0, item_length[31:6]} + {26'd0, |item_length[5:0]};
  assign limit = entry_room[26] | (beats > entry_room);

  // a buffer that would fail its own checks is not written, so the realigner
  // never waits for a line outside the body or below one it has dropped
  assign item_end = {1'b0, item_offset} + {1'b0, item_length};
  assign guard_ok = (item_end <= {1'b0, body_bytes}) && (item_offset >= previous_end);
  assign skip = limit | ~guard_ok;

  // register access takes the port ahead of buffers, so it waits at most
  // for one write-back
  assign access_merge = access_active & access_write;
  assign access_start = region_req_valid & ~access_active & ~writeback_valid;
  assign region_req_ready = access_start;
  assign port_free = ~access_merge & ~writeback_valid & ~access_start;

  assign accept_message = item_valid & is_message & (emit_step == EMIT_IDLE) & (queue_space | ~message_alone);
  assign accept_region = region_item & entry_hit & queue_space & ~access_start;
  assign accept_dict_buffer = item_valid & is_buffer & message_dict & (emit_step == EMIT_IDLE);
  assign accept_open = item_valid & is_open & (emit_step == EMIT_IDLE);
  assign accept_close = item_valid & is_close & (emit_step == EMIT_IDLE) & ~writeback_valid & queue_space;
  assign close_error = (item_error != 4'd0) ? item_error : message_error;

  always_comb begin
    item_ready = 1'b1;
    if (is_message)
      item_ready = accept_message;
    else if (is_buffer)
      item_ready = message_dict ? accept_dict_buffer : (entry_hit & queue_space & ~access_start);
    else if (is_open)
      item_ready = accept_open;
    else
      item_ready = accept_close;
  end

  // prefetch
  // the next entry is read as the current buffer is accepted; the guess is
  // the next index that the previous batch used, because zero-length
  // buffers are not sent and batches of one stream share a layout
  assign layout_above = layout & ({128{1'b1}} << entry_index << 1);

  always_ff @(posedge clk_core) begin
    guess_after_entry <= entry_index + 7'd1;
    for (int j = 127; j >= 0; j--)
      if (layout_above[j])
        guess_after_entry <= 7'(j);
  end

  // indices skipped since the last buffer are cleared from the layout, and
  // those after the batch's last one at its close
  assign below_item = ~({128{1'b1}} << item_index);
  assign above_last = batch_started ? ({128{1'b1}} << last_index << 1) : {128{1'b1}};
  assign layout_clear = below_item & above_last;

  assign next_guess = guess_after_entry;

  // region hint of a batch's first buffer
  // the hint arrives late, from the walker's SRAM read, so it enters the macro
  // address at the last mux and only into a free port. it skips the entry
  // compare, because its item comes two cycles later, and a hint that finds
  // the port busy is dropped for the item's own read
  assign hint_read = hint_valid & streaming & ~stream_started & ~region_item & port_free;

  always_comb begin
    read_issue = 1'b0;
    read_index = guess_index;
    if (port_free) begin
      if (accept_region) begin
        read_issue = 1'b1;
        read_index = next_guess;
      end else if (region_item && !entry_busy_same) begin
        read_issue = 1'b1;
        read_index = item_index;
      end else if (entry_state == ENTRY_EMPTY) begin
        read_issue = 1'b1;
        read_index = guess_index;
      end
    end
    if (hint_read) begin
      read_issue = 1'b1;
      read_index = hint_index;
    end
  end

  // macro port
  assign writeback_result = writeback_offset + writeback_beats;
  assign writeback_bypass = writeback_valid && writeback_index == entry_index;

  always_comb begin
    ram_enable = 1'b0;
    ram_write_base = 1'b0;
    ram_write_limits = 1'b0;
    ram_address = read_index;
    ram_base_wdata = ram_base_rdata;
    ram_limits_wdata = {12'd0, writeback_size, writeback_result};
    if (access_merge) begin
      ram_enable = 1'b1;
      ram_address = access_index;
      ram_write_base = access_field[1] == 1'b0;
      ram_write_limits = access_field[1] == 1'b1;
      ram_limits_wdata = ram_limits_rdata;
      case (access_field)
        2'd0: ram_base_wdata[25:0] = access_wdata[31:6];
        2'd1: ram_base_wdata[41:26] = access_wdata[15:0];
        2'd2: ram_limits_wdata[51:26] = access_wdata[31:6];
        default: ram_limits_wdata[25:0] = access_wdata[31:6];
      endcase
      ram_limits_wdata[63:56] = 8'd0;
    end else if (writeback_valid) begin
      // the previous offset goes into the spare bits of both rows, for a
      // roll-back if the batch is rejected
      ram_enable = 1'b1;
      ram_write_base = 1'b1;
      ram_write_limits = 1'b1;
      ram_address = writeback_index;
      ram_base_wdata = {writeback_offset[21:0], writeback_base};
      ram_limits_wdata = {8'd0, writeback_offset[25:22], writeback_size, writeback_result};
    end else if (access_start) begin
      ram_enable = 1'b1;
      ram_address = region_req_index;
    end else if (read_issue) begin
      ram_enable = 1'b1;
    end
    if (hint_read) begin
      ram_enable = 1'b1;
      ram_address = hint_index;
    end
  end

  ipcd_ram_region u_base_ram (
    .clk_core     (clk_core),
    .enable       (ram_enable & (ram_write_base | ~ram_write_limits)),
    .write_enable (ram_write_base),
    .address      (ram_address),
    .write_data   (ram_base_wdata),
    .read_data    (ram_base_rdata)
  );

  ipcd_ram_region u_limits_ram (
    .clk_core     (clk_core),
    .enable       (ram_enable & (ram_write_limits | ~ram_write_base)),
    .write_enable (ram_write_limits),
    .address      (ram_address),
    .write_data   (ram_limits_wdata),
    .read_data    (ram_limits_rdata)
  );

  // region entry
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      entry_state <= ENTRY_EMPTY;
    end else if (access_start && region_req_write && entry_index == region_req_index) begin
      entry_state <= ENTRY_EMPTY;
    end else if (read_issue) begin
      entry_state <= ENTRY_READING;
    end else if (accept_region) begin
      entry_state <= ENTRY_EMPTY;
    end else if (accept_close && (item_rejected || batch_started && entry_index != first_index)) begin
      // the entry read after the last buffer is dropped for the next batch's
      // first, and after a rejected batch it can hold an advanced offset
      entry_state <= ENTRY_EMPTY;
    end else if (entry_state == ENTRY_READING) begin
      entry_state <= ENTRY_READY;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_issue)
      entry_index <= read_index;
    if (entry_state == ENTRY_READING) begin
      entry_base <= ram_base_rdata[41:0];
      entry_size <= ram_limits_rdata[51:26];
    end
    // a pointer written back on this edge replaces the one just read
    if (writeback_bypass)
      entry_offset <= writeback_result;
    else if (entry_state == ENTRY_READING)
      entry_offset <= entry_restore ? ram_saved_offset : ram_limits_rdata[25:0];
  end

  // write-back stage
  always_ff @(posedge clk_core) begin
    if (core_reset)
      writeback_valid <= 1'b0;
    else
      writeback_valid <= accept_region & ~skip;
  end

  always_ff @(posedge clk_core) begin
    if (accept_region) begin
      writeback_index <= item_index;
      writeback_offset <= entry_offset;
      writeback_beats <= beats[25:0];
      writeback_size <= entry_size;
      writeback_base <= entry_base;
    end
  end

  // a row marked for restore is read with the offset from before the
  // rejected batch, which every write-back keeps in the spare bits of both
  // rows, and its next write-back or offset write ends the mark
  assign ram_saved_offset = {ram_limits_rdata[55:52], ram_base_rdata[63:42]};
  assign entry_restore = restore[entry_index];
  assign access_restore = restore[access_index];
  assign ram_offset = access_restore ? ram_saved_offset : ram_limits_rdata[25:0];

  // register access
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      access_active <= 1'b0;
      region_rsp_valid <= 1'b0;
    end else begin
      access_active <= access_start;
      region_rsp_valid <= access_active;
    end
  end

  always_ff @(posedge clk_core) begin
    if (access_start) begin
      access_write <= region_req_write;
      access_index <= region_req_index;
      access_field <= region_req_field;
      access_wdata <= region_req_wdata;
    end
    if (access_active) begin
      case (access_field)
        2'd0: region_rsp_rdata <= {ram_base_rdata[25:0], 6'd0};
        2'd1: region_rsp_rdata <= {16'd0, ram_base_rdata[41:26]};
        2'd2: region_rsp_rdata <= {ram_limits_rdata[51:26], 6'd0};
        default: region_rsp_rdata <= {ram_offset, 6'd0};
      endcase
      if (access_write)
        region_rsp_rdata <= 32'd0;
    end
  end

  // message state
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      buffers_left <= 8'd0;
      message_dict <= 1'b0;
      message_error <= 4'd0;
      guess_index <= 7'd0;
      batch_started <= 1'b0;
      layout <= '0;
    end else begin
      if (accept_message) begin
        buffers_left <= item_buffer_count;
        message_dict <= message_holds;
        message_error <= item_error;
      end else if (accept_open) begin
        message_dict <= 1'b0;
        message_error <= 4'd0;
      end else if (accept_region) begin
        buffers_left <= buffers_left - 8'd1;
        guess_index <= next_guess;
        batch_started <= 1'b1;
        layout <= (layout & ~layout_clear) | (128'd1 << item_index);
        if (limit && guard_ok && message_error == 4'd0)
          message_error <= REGION_LIMIT;
      end else if (accept_close) begin
        // the next batch starts where this one started, and indices after
        // its last buffer leave the layout
        if (batch_started) begin
          guess_index <= first_index;
          layout <= layout & ~above_last;
        end
        batch_started <= 1'b0;
      end else if (accept_dict_buffer) begin
        buffers_left <= buffers_left - 8'd1;
        if (buffers_left == 8'd1)
          message_dict <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept_region) begin
      last_index <= item_index;
      if (!batch_started)
        first_index <= item_index;
    end
  end

  // record batch state
  always_comb begin
    restore_next = restore;
    if (writeback_valid)
      restore_next[writeback_index] = 1'b0;
    if (access_merge && access_field == 2'd3)
      restore_next[access_index] = 1'b0;
    if (accept_close && item_rejected)
      restore_next = restore_next | advanced;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      streaming <= 1'b0;
      stream_started <= 1'b0;
      advanced <= '0;
      restore <= '0;
    end else begin
      if (accept_open) begin
        streaming <= 1'b1;
        stream_started <= 1'b0;
        advanced <= '0;
      end
      if (accept_region) begin
        stream_started <= 1'b1;
        if (!skip)
          advanced[item_index] <= 1'b1;
      end
      restore <= restore_next;
      if (accept_close) begin
        streaming <= 1'b0;
        advanced <= '0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept_open) begin
      body_bytes <= item_length;
      previous_end <= 32'd0;
    end else if (accept_region && guard_ok) begin
      previous_end <= item_end[31:0];
    end
  end

  // dictionary batch
  // the batch's commands wait for its last buffer, because the first one
  // carries the entry count and the values length
  assign offsets_will_hold = offsets_held | (item_index == 7'd1);
  assign values_will_hold = values_held | (item_index == 7'd2);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      emit_step <= EMIT_IDLE;
      offsets_held <= 1'b0;
      values_held <= 1'b0;
    end else begin
      if (accept_message) begin
        offsets_held <= 1'b0;
        values_held <= 1'b0;
      end
      if (accept_dict_buffer) begin
        offsets_held <= offsets_will_hold;
        values_held <= values_will_hold;
        if (buffers_left == 8'd1)
          emit_step <= offsets_will_hold ? EMIT_OFFSETS : (values_will_hold ? EMIT_VALUES : EMIT_MESSAGE);
      end
      if (push) begin
        case (emit_step)
          EMIT_OFFSETS: emit_step <= values_held ? EMIT_VALUES : EMIT_IDLE;
          default: emit_step <= EMIT_IDLE;
        endcase
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset)
      message_first <= 1'b0;
    else if (accept_message)
      message_first <= ~message_alone;
    else if (accept_open)
      message_first <= 1'b1;
    else if (push)
      message_first <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (accept_message || accept_open) begin
      message_type <= item_message_type;
      message_body_lines <= item_body_lines;
      dict_id <= item_dict_id;
      dict_slot <= item_dict_slot;
      dict_delta <= item_dict_delta;
    end
    if (accept_dict_buffer && item_index == 7'd1) begin
      offsets_offset <= item_offset;
      offsets_length <= item_length;
    end
    if (accept_dict_buffer && item_index == 7'd2) begin
      values_offset <= item_offset;
      values_length <= item_length;
    end
  end

  // saturated so that an oversized batch still reaches the store's check
  assign offsets_words = offsets_held ? offsets_length[31:2] : 30'd0;
  assign dict_entries = (offsets_words == 30'd0) ? 10'd0 : ((offsets_words > 30'd1024) ? 10'd1023 : 10'(offsets_words - 30'd1));
  assign dict_values_bytes = !values_held ? 13'd0 : ((values_length > 32'd8191) ? 13'd8191 : values_length[12:0]);

  // command assembly
  // a message travels in its first command, and a record batch ends with a
  // close command, so a record batch of n buffers takes n + 1 transfers
  always_comb begin
    push = 1'b0;
    push_data = '0;
    if (emit_step != EMIT_IDLE) begin
      push = queue_space;
      push_data[1] = (emit_step == EMIT_VALUES) || !values_held;
      push_data[6] = message_first;
      push_data[8:7] = TYPE_DICTIONARY;
      push_data[9] = 1'b1;
      push_data[35:10] = message_body_lines;
      push_data[102:99] = dict_id;
      push_data[103] = dict_slot;
      push_data[104] = dict_delta;
      push_data[114:105] = dict_entries;
      push_data[127:115] = dict_values_bytes;
      if (emit_step == EMIT_OFFSETS) begin
        push_data[0] = 1'b1;
        push_data[61:36] = offsets_offset[31:6];
        push_data[64:62] = offsets_offset[5:3];
        push_data[96:65] = offsets_length;
        push_data[98:97] = DEST_OFFSETS;
      end else if (emit_step == EMIT_VALUES) begin
        push_data[0] = 1'b1;
        push_data[61:36] = values_offset[31:6];
        push_data[64:62] = values_offset[5:3];
        push_data[96:65] = values_length;
        push_data[98:97] = DEST_VALUES;
      end
    end else if (accept_message && message_alone) begin
      push = 1'b1;
      push_data[1] = 1'b1;
      push_data[5:2] = item_error;
      push_data[6] = 1'b1;
      push_data[8:7] = item_message_type;
      push_data[9] = item_message_type == TYPE_DICTIONARY;
      push_data[35:10] = item_body_lines;
      push_data[102:99] = item_dict_id;
      push_data[103] = item_dict_slot;
      push_data[104] = item_dict_delta;
      // a rejected batch still opens and closes its bound slot in the store
      push_data[128] = item_rejected;
    end else if (accept_region) begin
      push = 1'b1;
      push_data[0] = 1'b1;
      push_data[5:2] = message_error;
      push_data[6] = message_first;
      push_data[8:7] = message_type;
      push_data[35:10] = message_body_lines;
      push_data[61:36] = item_offset[31:6];
      push_data[64:62] = item_offset[5:3];
      push_data[96:65] = item_length;
      push_data[98:97] = skip ? DEST_SKIP : DEST_AXI;
      push_data[140:99] = entry_address;
    end else if (accept_close) begin
      // the close ends the batch in the realigner and carries its error to
      // the write master's event
      push = 1'b1;
      push_data[1] = 1'b1;
      push_data[5:2] = close_error;
      push_data[6] = message_first;
      push_data[8:7] = message_type;
      push_data[35:10] = message_body_lines;
    end
  end

endmodule

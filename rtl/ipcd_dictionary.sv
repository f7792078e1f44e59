module ipcd_dictionary (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         core_quarter_next,
  input  logic         all_released,
  input  logic         scan_en,

  input  logic         dict_valid,
  output logic         dict_ready,
  input  logic [1:0]   dict_kind,
  input  logic [3:0]   dict_id,
  input  logic         dict_slot,
  input  logic         dict_delta,
  input  logic         dict_reject,
  input  logic [9:0]   dict_entries,
  input  logic [12:0]  dict_values_bytes,
  input  logic [511:0] dict_data,
  input  logic [6:0]   dict_bytes,
  input  logic         verdict_valid,
  input  logic         verdict_cut,

  output logic         dict_done_valid,
  input  logic         dict_done_ready,
  output logic         dict_done_rejected,
  output logic [3:0]   dict_done_error,

  input  logic [127:0] cfg_dict_values_base,
  input  logic [127:0] cfg_dict_values_rows,
  input  logic [127:0] cfg_dict_offsets_base,
  input  logic [127:0] cfg_dict_offsets_rows,

  input  logic         qe_dict_req_valid,
  output logic         qe_dict_req_ready,
  input  logic [3:0]   qe_dict_req_id,
  input  logic         qe_dict_req_slot,
  input  logic         qe_dict_req_kind,
  input  logic [8:0]   qe_dict_req_index,
  output logic         qe_dict_rsp_valid,
  output logic [63:0]  qe_dict_rsp_data,
  output logic         qe_dict_rsp_error
);

  localparam logic [1:0] KIND_BEGIN = 2'd0;
  localparam logic [1:0] KIND_OFFSETS = 2'd1;
  localparam logic [1:0] KIND_VALUES = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;
  localparam logic [3:0] ERROR_DICT_OVERFLOW = 4'd11;
  localparam logic [3:0] ERROR_DICT_INVALID = 4'd12;

  typedef enum logic [3:0] {
    WRITER_IDLE,
    WRITER_START,
    WRITER_CHECK,
    WRITER_MERGE_READ,
    WRITER_MERGE_WAIT,
    WRITER_MERGE_CAPTURE,
    WRITER_OFFSETS,
    WRITER_VALUES,
    WRITER_FLUSH,
    WRITER_COMMIT
  } writer_t;

  // version table, indexed by {id, slot}
  logic [9:0]  version_entries [32];
  logic [7:0]  version_rows [32];
  logic [31:0] version_readable;
  logic [31:0] version_open;

  // line register on the gated write clock
  logic         dict_transfer;
  logic         line_clk;
  logic [511:0] line_data;
  logic [1:0]   line_kind;
  logic [3:0]   line_id;
  logic         line_slot;
  logic         line_delta;
  logic         line_reject;
  logic [9:0]   line_entries;
  logic [12:0]  line_values_bytes;
  logic [6:0]   line_bytes;

  writer_t      state;
  writer_t      state_next;

  // dictionary batch being written
  logic [4:0]   batch_index;
  logic         batch_delta;
  logic         batch_reject;
  logic         batch_accepted;
  logic [3:0]   batch_error;
  logic [9:0]   batch_entries;
  logic [9:0]   batch_value_rows;
  logic [9:0]   batch_first_entry;
  logic [7:0]   batch_first_row;
  logic         batch_open;
  logic [8:0]   batch_entry_limit;
  logic [7:0]   batch_row_limit;
  logic [7:0]   batch_offsets_start;
  logic [7:0]   batch_values_start;
  logic [31:0]  rebase;
  logic         rebase_known;
  logic [31:0]  previous;
  logic [9:0]   entries_done;
  logic [9:0]   entry_index;
  logic [7:0]   rows_done;
  logic [63:0]  low_entry;
  logic         low_valid;
  logic [2:0]   pair;
  logic [1:0]   line_row;

  // macro operation of the writer, one per cycle
  logic         op_load;
  logic         op_next_write;
  logic         op_next_values;
  logic [7:0]   op_next_address;
  logic [127:0] op_next_data;
  logic         write_clk;
  logic         op_valid;
  logic         op_write;
  logic         op_values;
  logic [7:0]   op_address;
  logic [127:0] op_data;

  // query engine read pipeline
  logic         request_valid;
  logic         request_presented;
  logic [3:0]   request_id;
  logic         request_slot;
  logic         request_kind;
  logic [8:0]   request_index;
  logic         request_accepted;
  logic [4:0]   request_version;
  logic [9:0]   request_limit;
  logic [7:0]   request_base;
  logic [7:0]   request_size;
  logic         lookup_valid;
  logic         lookup_error;
  logic         lookup_kind;
  logic         lookup_half;
  logic [7:0]   lookup_address;
  logic         read_valid;
  logic         read_error;
  logic         read_kind;
  logic         read_half;

  logic         offsets_enable;
  logic         offsets_write;
  logic [7:0]   offsets_address;
  logic [127:0] offsets_read;
  logic         values_enable;
  logic         values_write;
  logic [7:0]   values_address;
  logic [127:0] values_read;

  logic         done_transfer;
  logic         done_next;

  // the framer's verdict on each dictionary batch, in stream order
  logic [15:0]  verdicts;
  logic [4:0]   verdict_head;
  logic [4:0]   verdict_tail;
  logic         verdict_ready;
  logic         verdict_pop;
  logic         batch_cut;

  function automatic logic [7:0] field(input logic [127:0] packed_fields, input logic [3:0] id);
    return packed_fields[8 * id +: 8];
  endfunction

  // command from clk_quarter, taken on its rising edge
  assign dict_transfer = core_quarter_next & dict_valid & dict_ready;

  ipcd_clock_gate u_line_gate (
    .clk         (clk_core),
    .enable      (dict_transfer),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data <= dict_data;
    line_kind <= dict_kind;
    line_id <= dict_id;
    line_slot <= dict_slot;
    line_delta <= dict_delta;
    line_reject <= dict_reject;
    line_entries <= dict_entries;
    line_values_bytes <= dict_values_bytes;
    line_bytes <= dict_bytes;
  end

  // offsets line, two offsets per cycle
  logic [31:0] offset_even;
  logic [31:0] offset_odd;
  logic [63:0] pair_offsets_next;
  logic [2:0]  pair_following;
  logic [31:0] rebased_even;
  logic [31:0] rebased_odd;
  logic [4:0]  line_offsets;
  logic [4:0]  offsets_left;
  logic [9:0]  entries_left;
  logic [1:0]  pair_entries;
  logic [1:0]  pair_offsets;
  logic [63:0] entry_first;
  logic [63:0] entry_second;
  logic        pair_last;

  // the pair is selected from the line one cycle ahead, to keep the line mux out of the rebasing add
  assign pair_following = pair + 3'd1;

  always_ff @(posedge clk_core) begin
    if (state == WRITER_START)
      pair_offsets_next <= line_data[63:0];
    else if (state == WRITER_OFFSETS)
      pair_offsets_next <= line_data[64 * pair_following +: 64];
  end

  assign offset_even = pair_offsets_next[31:0];
  assign offset_odd = pair_offsets_next[63:32];
  assign rebased_even = offset_even + rebase;
  assign rebased_odd = offset_odd + rebase;
  assign line_offsets = line_bytes[6:2];
  assign offsets_left = line_offsets - {pair, 1'b0};
  assign entries_left = batch_entries - entries_done;

  // the first offset of a batch starts its first entry and ends none
  always_comb begin
    if (~rebase_known) begin
      pair_offsets = (offsets_left >= 5'd2) ? 2'd2 : 2'd1;
      pair_entries = (offsets_left >= 5'd2 && entries_left != 10'd0) ? 2'd1 : 2'd0;
      entry_first = {rebased_odd, rebased_even};
      entry_second = {rebased_odd, rebased_even};
    end
    else begin
      pair_offsets = (offsets_left >= 5'd2) ? 2'd2 : 2'd1;
      if (entries_left >= 10'd2 && offsets_left >= 5'd2)
        pair_entries = 2'd2;
      else if (entries_left != 10'd0)
        pair_entries = 2'd1;
      else
        pair_entries = 2'd0;
      entry_first = {rebased_even, previous};
      entry_second = {rebased_odd, rebased_even};
    end
  end

  assign pair_last = ({1'b0, pair, 1'b0} + 5'(pair_offsets) >= line_offsets) || (entries_left == 10'(pair_entries));

  // values line, one row per cycle, bytes past the buffer end written as zero
  logic [127:0] value_row;
  logic [127:0] value_mask;
  logic [2:0]   line_rows;
  logic         row_last;

  always_comb begin
    for (int b = 0; b < 16; b++)
      value_mask[8 * b +: 8] = ({1'b0, line_row, 4'(b)} < line_bytes) ? 8'hff : 8'h00;
  end

  assign value_row = line_data[128 * line_row +: 128] & value_mask;
  assign line_rows = 3'((line_bytes + 7'd15) >> 4);
  assign row_last = ({1'b0, line_row} + 3'd1 >= line_rows) || (rows_done + 8'd1 >= batch_value_rows[7:0]) || (batch_value_rows == 10'd0);

  // overflow and validity check of a BEGIN
  logic [10:0] check_entries_total;
  logic [10:0] check_rows_total;
  logic       check_overflow;
  logic       check_invalid;

  assign check_entries_total = {1'b0, batch_first_entry} + {1'b0, batch_entries};
  assign check_rows_total = {3'b000, batch_first_row} + {1'b0, batch_value_rows};
  assign check_overflow = (check_entries_total > {2'b00, batch_entry_limit}) || (check_rows_total > {3'b000, batch_row_limit});
  assign check_invalid = batch_delta & ~batch_open;

  // a batch that the walker rejected after binding its slot is checked like any
  // other, so that the version table marks it, but nothing of it is written
  logic       check_refused;

  assign check_refused = check_invalid | check_overflow | batch_reject;

  // an END waits for the framer's verdict, because a body can be cut after the batch's last line has been
  // written, and a cut batch is then refused as one that the walker rejected
  assign verdict_ready = verdict_head != verdict_tail;
  assign verdict_pop = state == WRITER_START && line_kind == KIND_END && verdict_ready;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      verdict_head <= 5'd0;
      verdict_tail <= 5'd0;
    end
    else begin
      verdict_head <= verdict_head + 5'(verdict_pop);
      verdict_tail <= verdict_tail + 5'(verdict_valid);
    end
  end

  always_ff @(posedge clk_core) begin
    if (verdict_valid)
      verdicts[verdict_tail[3:0]] <= verdict_cut;
    if (verdict_pop)
      batch_cut <= verdicts[verdict_head[3:0]];
  end

  // writer state
  always_comb begin
    state_next = state;
    case (state)
      WRITER_IDLE:
        if (dict_transfer)
          state_next = WRITER_START;

      WRITER_START:
        case (line_kind)
          KIND_BEGIN:
            state_next = WRITER_CHECK;
          KIND_OFFSETS:
            state_next = batch_accepted ? WRITER_OFFSETS : WRITER_IDLE;
          KIND_VALUES:
            state_next = (batch_accepted && rows_done < batch_value_rows[7:0]) ? WRITER_VALUES : WRITER_IDLE;
          default:
            if (verdict_ready)
              state_next = (batch_accepted && low_valid) ? WRITER_FLUSH : WRITER_COMMIT;
        endcase

      WRITER_CHECK:
        state_next = (~check_refused & batch_first_entry[0]) ? WRITER_MERGE_READ : WRITER_IDLE;

      WRITER_MERGE_READ:
        state_next = WRITER_MERGE_WAIT;

      WRITER_MERGE_WAIT:
        state_next = WRITER_MERGE_CAPTURE;

      WRITER_MERGE_CAPTURE:
        state_next = WRITER_IDLE;

      WRITER_OFFSETS:
        if (pair_last)
          state_next = WRITER_IDLE;

      WRITER_VALUES:
        if (row_last)
          state_next = WRITER_IDLE;

      WRITER_FLUSH:
        state_next = WRITER_COMMIT;

      WRITER_COMMIT:
        if (!dict_done_valid)
          state_next = WRITER_IDLE;

      default:
        state_next = WRITER_IDLE;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (core_reset)
      state <= WRITER_IDLE;
    else
      state <= state_next;
  end

  // batch registers
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      batch_accepted <= 1'b0;
      batch_error <= 4'd0;
      rebase_known <= 1'b0;
      low_valid <= 1'b0;
    end
    else if (state == WRITER_START && line_kind == KIND_BEGIN) begin
      batch_index <= {line_id, line_slot};
      batch_delta <= line_delta;
      batch_reject <= line_reject;
      batch_entries <= line_entries;
      batch_value_rows <= 10'((line_values_bytes + 13'd15) >> 4);
      batch_first_entry <= line_delta ? version_entries[{line_id, line_slot}] : 10'd0;
      batch_first_row <= line_delta ? version_rows[{line_id, line_slot}] : 8'd0;
      batch_open <= version_open[{line_id, line_slot}];
      batch_entry_limit <= {field(cfg_dict_offsets_rows, line_id), 1'b0};
      batch_row_limit <= field(cfg_dict_values_rows, line_id);
      batch_offsets_start <= field(cfg_dict_offsets_base, line_id) + (line_slot ? field(cfg_dict_offsets_rows, line_id) : 8'd0);
      batch_values_start <= field(cfg_dict_values_base, line_id) + (line_slot ? field(cfg_dict_values_rows, line_id) : 8'd0);
      batch_accepted <= 1'b0;
      rebase_known <= 1'b0;
      low_valid <= 1'b0;
    end
    else if (state == WRITER_CHECK) begin
      batch_accepted <= ~check_refused;
      if (batch_reject)
        batch_error <= 4'd0;
      else if (check_invalid)
        batch_error <= ERROR_DICT_INVALID;
      else if (check_overflow)
        batch_error <= ERROR_DICT_OVERFLOW;
      else
        batch_error <= 4'd0;
      batch_values_start <= batch_values_start + batch_first_row;
      entry_index <= batch_first_entry;
      entries_done <= 10'd0;
      rows_done <= 8'd0;
      low_valid <= ~check_refused & batch_first_entry[0];
    end
    else if (state == WRITER_START && line_kind == KIND_OFFSETS && !rebase_known) begin
      rebase <= {20'd0, batch_first_row, 4'd0} - line_data[31:0];
    end
    else if (state == WRITER_MERGE_CAPTURE) begin
      low_entry <= offsets_read[63:0];
    end
    else if (state == WRITER_OFFSETS) begin
      rebase_known <= 1'b1;
      previous <= (pair_offsets == 2'd2) ? rebased_odd : rebased_even;
      entries_done <= entries_done + 10'(pair_entries);
      entry_index <= entry_index + 10'(pair_entries);
      if (pair_entries == 2'd2) begin
        if (low_valid)
          low_entry <= entry_second;
      end
      else if (pair_entries == 2'd1) begin
        low_valid <= ~low_valid;
        if (!low_valid)
          low_entry <= entry_first;
      end
    end
    else if (state == WRITER_VALUES) begin
      rows_done <= rows_done + 8'd1;
    end
    else if (state == WRITER_FLUSH) begin
      low_valid <= 1'b0;
    end
  end

  // line position
  always_ff @(posedge clk_core) begin
    if (state == WRITER_START) begin
      pair <= 3'd0;
      line_row <= 2'd0;
    end
    else if (state == WRITER_OFFSETS) begin
      pair <= pair + 3'd1;
    end
    else if (state == WRITER_VALUES) begin
      line_row <= line_row + 2'd1;
    end
  end

  // writer macro operations
  always_comb begin
    op_load = 1'b0;
    op_next_write = 1'b1;
    op_next_values = 1'b0;
    op_next_address = batch_offsets_start + entry_index[8:1];
    op_next_data = {entry_second, entry_first};
    case (state)
      WRITER_MERGE_READ: begin
        op_load = 1'b1;
        op_next_write = 1'b0;
      end
      WRITER_OFFSETS: begin
        op_load = (pair_entries == 2'd2) | (pair_entries == 2'd1 && low_valid);
        op_next_data = low_valid ? {entry_first, low_entry} : {entry_second, entry_first};
      end
      WRITER_VALUES: begin
        op_load = 1'b1;
        op_next_values = 1'b1;
        op_next_address = batch_values_start + rows_done;
        op_next_data = value_row;
      end
      WRITER_FLUSH: begin
        op_load = 1'b1;
        op_next_data = {64'd0, low_entry};
      end
      default: begin
      end
    endcase
  end

  ipcd_clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (op_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    op_write <= op_next_write;
    op_values <= op_next_values;
    op_address <= op_next_address;
    op_data <= op_next_data;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset)
      op_valid <= 1'b0;
    else
      op_valid <= op_load;
  end

  // version table
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      version_readable <= 32'd0;
      version_open <= 32'd0;
    end
    else if (state == WRITER_CHECK) begin
      if (!batch_delta) begin
        version_readable[batch_index] <= 1'b0;
        version_open[batch_index] <= 1'b0;
      end
      else if (check_refused) begin
        version_open[batch_index] <= 1'b0;
      end
    end
    else if (state == WRITER_COMMIT && !dict_done_valid && batch_cut) begin
      version_open[batch_index] <= 1'b0;
    end
    else if (state == WRITER_COMMIT && !dict_done_valid && batch_accepted) begin
      version_readable[batch_index] <= 1'b1;
      version_open[batch_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      for (int v = 0; v < 32; v++) begin
        version_entries[v] <= 10'd0;
        version_rows[v] <= 8'd0;
      end
    end
    else if (state == WRITER_CHECK && !batch_delta) begin
      version_entries[batch_index] <= 10'd0;
      version_rows[batch_index] <= 8'd0;
    end
    else if (state == WRITER_COMMIT && !dict_done_valid && batch_accepted && !batch_cut) begin
      version_entries[batch_index] <= check_entries_total[9:0];
      version_rows[batch_index] <= check_rows_total[7:0];
    end
  end

  // done to clk_quarter
  assign done_transfer = core_quarter_next & dict_done_valid & dict_done_ready;
  assign done_next = (state == WRITER_COMMIT && !dict_done_valid) | (dict_done_valid & ~done_transfer);

  always_ff @(posedge clk_core) begin
    if (core_reset)
      dict_done_valid <= 1'b0;
    else
      dict_done_valid <= done_next;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      dict_done_rejected <= 1'b0;
      dict_done_error <= 4'd0;
    end
    else if (state == WRITER_COMMIT && !dict_done_valid) begin
      dict_done_rejected <= ~batch_accepted | batch_cut;
      dict_done_error <= batch_error;
    end
  end

  // a command is taken only while the writer is idle, and an END only once the last done has gone
  always_ff @(posedge clk_core) begin
    if (core_reset)
      dict_ready <= 1'b0;
    else
      dict_ready <= all_released & (state_next == WRITER_IDLE) & ~dict_transfer & ~(done_next & dict_valid & (dict_kind == KIND_END));
  end

  // query requests, registered at the port
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      request_valid <= 1'b0;
      request_presented <= 1'b0;
    end
    else begin
      request_valid <= qe_dict_req_valid;
      request_presented <= qe_dict_req_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    request_id <= qe_dict_req_id;
    request_slot <= qe_dict_req_slot;
    request_kind <= qe_dict_req_kind;
    request_index <= qe_dict_req_index;
  end

  // reads wait while the writer owns the macros; a request taken at the edge
  // where ready falls reaches the macros one cycle before the first write
  always_ff @(posedge clk_core) begin
    if (core_reset)
      qe_dict_req_ready <= 1'b0;
    else
      qe_dict_req_ready <= all_released & (state_next == WRITER_IDLE) & ~dict_transfer & ~op_load;
  end

  assign request_accepted = request_valid & request_presented;
  assign request_version = {request_id, request_slot};
  assign request_limit = request_kind ? {1'b0, version_rows[request_version], 1'b0} : version_entries[request_version];
  assign request_base = request_kind ? field(cfg_dict_values_base, request_id) : field(cfg_dict_offsets_base, request_id);
  assign request_size = request_kind ? field(cfg_dict_values_rows, request_id) : field(cfg_dict_offsets_rows, request_id);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
      read_valid <= 1'b0;
      qe_dict_rsp_valid <= 1'b0;
    end
    else begin
      lookup_valid <= request_accepted;
      read_valid <= lookup_valid;
      qe_dict_rsp_valid <= read_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    lookup_error <= ~version_readable[request_version] | ({1'b0, request_index} >= request_limit);
    lookup_kind <= request_kind;
    lookup_half <= request_index[0];
    lookup_address <= request_base + (request_slot ? request_size : 8'd0) + request_index[8:1];
    read_error <= lookup_error;
    read_kind <= lookup_kind;
    read_half <= lookup_half;
  end

  // macro ports
  assign offsets_enable = (op_valid & ~op_values) | (lookup_valid & ~lookup_error & ~lookup_kind);
  assign offsets_write = op_valid & ~op_values & op_write;
  assign offsets_address = (op_valid & ~op_values) ? op_address : lookup_address;
  assign values_enable = (op_valid & op_values) | (lookup_valid & ~lookup_error & lookup_kind);
  assign values_write = op_valid & op_values & op_write;
  assign values_address = (op_valid & op_values) ? op_address : lookup_address;

  ipcd_ram_dictionary u_offsets (
    .clk_core     (clk_core),
    .enable       (offsets_enable),
    .write_enable (offsets_write),
    .address      (offsets_address),
    .write_data   (op_data),
    .read_data    (offsets_read)
  );

  ipcd_ram_dictionary u_values (
    .clk_core     (clk_core),
    .enable       (values_enable),
    .write_enable (values_write),
    .address      (values_address),
    .write_data   (op_data),
    .read_data    (values_read)
  );

  // response straight from the macro output
  logic [127:0] read_row;

  assign read_row = read_kind ? values_read : offsets_read;

  always_ff @(posedge clk_core) begin
    if (read_error)
      qe_dict_rsp_data <= 64'd0;
    else
      qe_dict_rsp_data <= read_half ? read_row[127:64] : read_row[63:0];
    qe_dict_rsp_error <= read_error;
  end

`ifndef SYNTHESIS
  // checks, from the first reset on, because the state before it is arbitrary
  bit checking = 1'b0;

  always @(posedge clk_core) begin
    if (core_reset)
      checking <= 1'b1;
    else if (checking) begin
      assert (!(op_valid && lookup_valid && !lookup_error));
      assert (!(verdict_valid && verdict_tail - verdict_head == 5'd16));
    end
  end
`endif

endmodule

module ipcd_write_master (
  input  logic         clk_quarter,
  input  logic         quarter_reset,
  input  logic         quarter_reset_n,

  input  logic         command_valid,
  input  logic [140:0] command_data,
  output logic         command_pop,
  output logic         command_started,
  output logic [26:0]  command_unissued,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [47:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,

  input  logic         dict_done_valid,
  output logic         dict_done_ready,
  input  logic         dict_done_rejected,
  input  logic [3:0]   dict_done_error,

  output logic         event_valid,
  input  logic         event_ready,
  output logic [1:0]   event_message_type,
  output logic [3:0]   event_error,
  output logic [3:0]   event_dict_id
);

  localparam logic [1:0] DEST_AXI = 2'd1;
  localparam logic [3:0] AXI_RESPONSE = 4'd13;

  // command fields
  logic         command_is_buffer;
  logic         command_last;
  logic [3:0]   command_error;
  logic         command_first;
  logic [1:0]   command_type;
  logic         command_dict_active;
  logic [3:0]   command_dict_id;
  logic [31:0]  command_length;
  logic [1:0]   command_dest;
  logic [41:0]  command_address;
  logic [26:0]  command_beats;

  assign command_is_buffer = command_data[0];
  assign command_last = command_data[1];
  assign command_error = command_data[5:2];
  assign command_first = command_data[6];
  assign command_type = command_data[8:7];
  assign command_dict_active = command_data[9];
  assign command_dict_id = (command_data[8:7] == 2'd1) ? command_data[102:99] : 4'd0;
  assign command_length = command_data[96:65];
  assign command_dest = command_data[98:97];
  assign command_address = command_data[140:99];
  assign command_beats = {1'b0, command_length[31:6]} + {26'd0, |command_length[5:0]};

  // burst split
  logic         burst_active;
  logic [41:0]  burst_line;
  logic [26:0]  burst_remaining;
  logic         command_write;
  logic [41:0]  source_line;
  logic [26:0]  source_remaining;
  logic [6:0]   to_boundary;
  logic         final_burst;
  logic [6:0]   burst_beats;
  logic         issue;
  logic         passes;

  // message and burst tracking
  logic [3:0]   message_head;
  logic [3:0]   message_tail;
  logic         slot_free;
  logic [1:0]   message_type [8];
  logic [3:0]   message_error [8];
  logic [3:0]   message_dict_id [8];
  logic         message_wait_dict [8];
  logic [7:0]   response_error;
  logic [1:0]   current_type;
  logic         current_dict_active;
  logic [3:0]   current_dict_id;
  logic [2:0]   burst_tag [32];
  logic [5:0]   burst_head;
  logic [5:0]   burst_tail;
  logic         burst_empty;
  logic         burst_full;

  // address output stage
  logic         aw_out_valid;
  logic         aw_skid_valid;
  logic [41:0]  aw_skid_line;
  logic [5:0]   aw_skid_len;
  logic [41:0]  aw_out_line;
  logic [5:0]   aw_out_len;
  logic         aw_load;

  // responses and events
  logic         b_valid_seen;
  logic         b_ready_seen;
  logic [1:0]   b_resp_seen;
  logic         b_transfer;
  logic         done_held;
  logic [3:0]   done_error;
  logic         done_transfer;
  logic         done_held_next;
  logic [2:0]   head_slot;
  logic         head_valid;
  logic         bursts_done;
  logic         emit;

  assign slot_free = (message_tail - message_head) != 4'd8;
  assign burst_empty = burst_head == burst_tail;
  assign burst_full = (burst_tail - burst_head) == 6'd32;

  assign command_write = command_valid & command_is_buffer & (command_dest == DEST_AXI);
  assign source_line = burst_active ? burst_line : command_address;
  assign source_remaining = burst_active ? burst_remaining : command_beats;
  assign to_boundary = 7'd64 - {1'b0, source_line[5:0]};
  assign final_burst = source_remaining <= {20'd0, to_boundary};
  assign burst_beats = final_burst ? source_remaining[6:0] : to_boundary;

  // bursts of a message carry its message slot, which must be free
  assign issue = command_write & ~aw_skid_valid & ~burst_full & slot_free;
  assign passes = command_valid & (~command_write | (issue & final_burst));
  assign command_pop = passes & (~command_last | slot_free);

  // beats of the head command still without an address after this edge
  assign command_started = burst_active | issue;
  assign command_unissued = issue ? (source_remaining - {20'd0, burst_beats}) : source_remaining;

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      burst_active <= 1'b0;
    end else if (issue) begin
      burst_active <= ~final_burst;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (issue) begin
      burst_line <= source_line + {35'd0, burst_beats};
      burst_remaining <= source_remaining - {20'd0, burst_beats};
    end
    if (command_pop && command_first) begin
      current_type <= command_type;
      current_dict_active <= command_dict_active;
      current_dict_id <= command_dict_id;
    end
  end

  // address output stage
  assign aw_load = ~aw_out_valid | (m_axi_awready & quarter_reset_n);

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      aw_out_valid <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      if (aw_load)
        aw_out_valid <= aw_skid_valid | issue;
      aw_skid_valid <= ~aw_load & (aw_skid_valid | issue);
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (aw_load) begin
      aw_out_line <= aw_skid_valid ? aw_skid_line : source_line;
      aw_out_len <= aw_skid_valid ? aw_skid_len : 6'(burst_beats - 7'd1);
    end
    if (!aw_skid_valid) begin
      aw_skid_line <= source_line;
      aw_skid_len <= 6'(burst_beats - 7'd1);
    end
  end

  assign m_axi_awvalid = aw_out_valid & quarter_reset_n;
  assign m_axi_awaddr = {aw_out_line, 6'd0};
  assign m_axi_awlen = {2'd0, aw_out_len};
  assign m_axi_awsize = 3'd6;
  assign m_axi_awburst = 2'd1;

  // burst tags
  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      burst_head <= 6'd0;
      burst_tail <= 6'd0;
    end else begin
      if (issue)
        burst_tail <= burst_tail + 6'd1;
      if (b_transfer && !burst_empty)
        burst_head <= burst_head + 6'd1;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (issue)
      burst_tag[burst_tail[4:0]] <= message_tail[2:0];
  end

  // messages
  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      message_tail <= 4'd0;
    end else if (command_pop && command_last) begin
      message_tail <= message_tail + 4'd1;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (command_pop && command_last) begin
      message_type[message_tail[2:0]] <= command_first ? command_type : current_type;
      message_dict_id[message_tail[2:0]] <= command_first ? command_dict_id : current_dict_id;
      message_wait_dict[message_tail[2:0]] <= command_first ? command_dict_active : current_dict_active;
      message_error[message_tail[2:0]] <= command_error;
    end
  end

  // write responses
  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      m_axi_bready <= 1'b0;
      b_valid_seen <= 1'b0;
      b_ready_seen <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      b_valid_seen <= m_axi_bvalid;
      b_ready_seen <= m_axi_bready;
    end
  end

  always_ff @(posedge clk_quarter) begin
    b_resp_seen <= m_axi_bresp;
  end

  assign b_transfer = b_valid_seen & b_ready_seen;

  always_ff @(posedge clk_quarter) begin
    for (int s = 0; s < 8; s++) begin
      if (quarter_reset)
        response_error[s] <= 1'b0;
      else if (b_transfer && !burst_empty && b_resp_seen != 2'd0 && burst_tag[burst_head[4:0]] == 3'(s))
        response_error[s] <= 1'b1;
      else if (emit && head_slot == 3'(s))
        response_error[s] <= 1'b0;
    end
  end

  // dictionary store completion
  assign done_transfer = dict_done_valid & dict_done_ready;
  assign done_held_next = done_transfer | (done_held & ~(emit & message_wait_dict[head_slot]));

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      done_held <= 1'b0;
      dict_done_ready <= 1'b0;
    end else begin
      done_held <= done_held_next;
      dict_done_ready <= ~done_held_next;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (done_transfer)
      done_error <= dict_done_rejected ? dict_done_error : 4'd0;
  end

  // events
  // the oldest burst in flight belongs to the head message or a later one
  assign head_slot = message_head[2:0];
  assign head_valid = message_head != message_tail;
  assign bursts_done = burst_empty | (burst_tag[burst_head[4:0]] != head_slot);
  assign emit = head_valid & bursts_done & (~message_wait_dict[head_slot] | done_held) & (~event_valid | event_ready);

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      message_head <= 4'd0;
      event_valid <= 1'b0;
    end else begin
      if (emit)
        message_head <= message_head + 4'd1;
      if (emit)
        event_valid <= 1'b1;
      else if (event_ready)
        event_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (emit) begin
      event_message_type <= message_type[head_slot];
      event_dict_id <= message_dict_id[head_slot];
      if (message_error[head_slot] != 4'd0)
        event_error <= message_error[head_slot];
      else if (response_error[head_slot])
        event_error <= AXI_RESPONSE;
      else if (message_wait_dict[head_slot])
        event_error <= done_error;
      else
        event_error <= 4'd0;
    end
  end

endmodule

module ipcd_sequencer (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         core_quarter_next,
  input  logic         all_released,

  input  logic         message_done,
  input  logic         message_cut,

  input  logic         alloc_valid,
  output logic         alloc_ready,
  input  logic [63:0]  alloc_length,
  input  logic [7:0]   alloc_node_count,
  input  logic [7:0]   alloc_buffer_count,
  input  logic [15:0]  alloc_slot_vector,

  input  logic         event_valid,
  output logic         event_ready,
  input  logic [1:0]   event_message_type,
  input  logic [3:0]   event_error,
  input  logic [3:0]   event_dict_id,

  output logic         qe_batch_valid,
  input  logic         qe_batch_ready,
  output logic [127:0] qe_batch_data,
  input  logic         qe_batch_done,

  output logic         finish_valid,
  output logic [15:0]  finish_slot_vector,

  output logic         count_record_batch,
  output logic         count_dictionary_batch,
  output logic         count_rejected,
  output logic         error_valid,
  output logic [3:0]   error_code,
  output logic [23:0]  error_message
);

  localparam logic [1:0] TYPE_DICTIONARY = 2'd1;
  localparam logic [1:0] TYPE_RECORD = 2'd2;
  localparam logic [3:0] ERROR_STREAM_LOST = 4'd1;
  localparam logic [3:0] ERROR_DICT_ID = 4'd10;
  localparam int QUEUE = 16;
  localparam int UNFINISHED = 32;

  // batch queue, written at allocation
  logic [79:0] batch_fields [QUEUE];
  logic [3:0]  batch_error [QUEUE];
  logic [15:0] batch_valid [QUEUE];
  logic [4:0]  queue_write;
  logic [4:0]  queue_event;
  logic [4:0]  queue_release;

  // slot vectors of every unfinished batch, oldest at slot_finish
  logic [15:0] slot_vectors [UNFINISHED];
  logic [5:0]  slot_write;
  logic [5:0]  slot_release;
  logic [5:0]  slot_finish;
  logic [5:0]  released_unfinished;

  logic        alloc_transfer;
  logic [4:0]  queue_fill;
  logic [4:0]  queue_fill_next;
  logic        unevented;
  logic        event_transfer;

  logic        event_held;
  logic [1:0]  held_type;
  logic [3:0]  held_error;
  logic [3:0]  held_id;
  logic        held_record;
  logic        held_cut;
  logic [3:0]  held_code;

  logic [31:0] message_cuts;
  logic [4:0]  messages_ended;
  logic        message_finished;

  logic [15:0] dictionary_valid;
  logic        head_ready;
  logic        offer;
  logic        out_load;
  logic        out_toggle;
  logic        seen_toggle;
  logic        pop;
  logic [7:0]  sequence_number;
  logic [127:0] descriptor;

  logic        done_registered;
  logic        finish;
  logic [23:0] message_count;

  // allocation
  assign alloc_transfer = alloc_valid & alloc_ready;
  assign queue_fill = queue_write - queue_release;
  assign queue_fill_next = queue_fill + 5'(alloc_transfer) - 5'(pop);

  always_ff @(posedge clk_core) begin
    if (core_reset)
      alloc_ready <= 1'b0;
    else
      alloc_ready <= queue_fill_next != 5'(QUEUE);
  end

  always_ff @(posedge clk_core) begin
    if (alloc_transfer) begin
      batch_fields[queue_write[3:0]] <= {alloc_node_count, alloc_buffer_count, alloc_length};
      slot_vectors[slot_write[4:0]] <= alloc_slot_vector;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      queue_write <= 5'd0;
      slot_write <= 6'd0;
    end
    else if (alloc_transfer) begin
      queue_write <= queue_write + 5'd1;
      slot_write <= slot_write + 6'd1;
    end
  end

  // events from clk_quarter, taken on its rising edge
  assign event_transfer = core_quarter_next & event_valid & event_ready;
  assign unevented = (queue_write + 5'(alloc_transfer)) != (queue_event + 5'(held_record));

  // the framer's verdict on each message it has finished, by message index modulo 32
  // an event waits until its message has left the framer, because a cut found after the message's writes or
  // dictionary lines still rejects it. the pipeline holds fewer than 32 finished messages without an event
  always_ff @(posedge clk_core) begin
    if (core_reset)
      messages_ended <= 5'd0;
    else
      messages_ended <= messages_ended + 5'(message_done);
  end

  always_ff @(posedge clk_core) begin
    if (message_done)
      message_cuts[messages_ended] <= message_cut;
  end

  assign message_finished = messages_ended != message_count[4:0];

  // a record batch event waits until its allocation is queued
  // ready stays low until the quarter domain is out of reset, because its
  // event registers hold no known value before their first clk_quarter edge
  always_ff @(posedge clk_core) begin
    if (core_reset)
      event_ready <= 1'b0;
    else
      event_ready <= all_released & ~event_transfer & ~event_held & message_finished
                     & (~event_valid | (event_message_type != TYPE_RECORD) | unevented);
  end

  always_ff @(posedge clk_core) begin
    if (core_reset)
      event_held <= 1'b0;
    else
      event_held <= event_transfer;
  end

  always_ff @(posedge clk_core) begin
    if (event_transfer) begin
      held_type <= event_message_type;
      held_error <= event_error;
      held_id <= event_dict_id;
      held_cut <= message_cuts[message_count[4:0]];
    end
  end

  assign held_record = event_held & (held_type == TYPE_RECORD);
  // a cut message ends with STREAM_LOST, which the framer has recorded already
  assign held_code = held_cut ? ERROR_STREAM_LOST : held_error;

  always_ff @(posedge clk_core) begin
    if (held_record) begin
      batch_error[queue_event[3:0]] <= held_code;
      batch_valid[queue_event[3:0]] <= dictionary_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset)
      queue_event <= 5'd0;
    else if (held_record)
      queue_event <= queue_event + 5'd1;
  end

  // dictionary versions in stream order
  always_ff @(posedge clk_core) begin
    if (core_reset)
      dictionary_valid <= 16'd0;
    else if (event_held && held_type == TYPE_DICTIONARY && held_code != ERROR_DICT_ID)
      dictionary_valid[held_id] <= held_code == 4'd0;
  end

  // descriptor output register
  // qe_batch_ready drives only out_load, so the head pointer learns of a load one cycle
  // later through out_toggle and no descriptor is offered in that cycle
  assign head_ready = queue_release != queue_event;
  assign offer = head_ready & (out_toggle == seen_toggle);
  assign out_load = ~qe_batch_valid | qe_batch_ready;

  assign descriptor = {
    sequence_number,
    4'd0,
    batch_error[queue_release[3:0]],
    batch_fields[queue_release[3:0]][79:64],
    batch_valid[queue_release[3:0]],
    slot_vectors[slot_release[4:0]],
    batch_fields[queue_release[3:0]][63:0]
  };

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      qe_batch_valid <= 1'b0;
      out_toggle <= 1'b0;
    end
    else if (out_load) begin
      qe_batch_valid <= offer;
      out_toggle <= out_toggle ^ offer;
    end
  end

  always_ff @(posedge clk_core) begin
    if (out_load)
      qe_batch_data <= descriptor;
  end

  assign pop = out_toggle != seen_toggle;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      seen_toggle <= 1'b0;
      queue_release <= 5'd0;
      slot_release <= 6'd0;
      sequence_number <= 8'd0;
    end
    else begin
      seen_toggle <= out_toggle;
      if (pop) begin
        queue_release <= queue_release + 5'd1;
        slot_release <= slot_release + 6'd1;
        sequence_number <= sequence_number + 8'd1;
      end
    end
  end

  // finish of the oldest released batch
  assign finish = done_registered & (released_unfinished != 6'd0);

  always_ff @(posedge clk_core) begin
    if (core_reset)
      done_registered <= 1'b0;
    else
      done_registered <= qe_batch_done;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      released_unfinished <= 6'd0;
      slot_finish <= 6'd0;
      finish_valid <= 1'b0;
    end
    else begin
      released_unfinished <= released_unfinished + 6'(pop) - 6'(finish);
      finish_valid <= finish;
      if (finish)
        slot_finish <= slot_finish + 6'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (finish)
      finish_slot_vector <= slot_vectors[slot_finish[4:0]];
  end

  // message index, one event per message in stream order
  always_ff @(posedge clk_core) begin
    if (core_reset)
      message_count <= 24'd0;
    else if (event_held)
      message_count <= message_count + 24'd1;
  end

  // status pulses
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      count_record_batch <= 1'b0;
      count_dictionary_batch <= 1'b0;
      count_rejected <= 1'b0;
      error_valid <= 1'b0;
      error_code <= 4'd0;
      error_message <= 24'd0;
    end
    else begin
      count_record_batch <= pop;
      count_dictionary_batch <= event_held & (held_type == TYPE_DICTIONARY) & (held_code == 4'd0);
      count_rejected <= event_held & (held_code != 4'd0);
      // STREAM_LOST is recorded by the framer alone
      error_valid <= event_held & (held_code != 4'd0) & (held_code != ERROR_STREAM_LOST);
      error_code <= event_held ? held_error : 4'd0;
      error_message <= message_count;
    end
  end

`ifndef SYNTHESIS
  // checks, from the first reset on, because the state before it is arbitrary
  bit checking = 1'b0;

  always @(posedge clk_core) begin
    if (core_reset)
      checking <= 1'b1;
    else if (checking) begin
      assert (!(alloc_transfer && slot_write - slot_finish == 6'(UNFINISHED)));
      assert (!(held_record && queue_event == queue_write));
      assert (!(message_done && 5'(messages_ended - message_count[4:0]) == 5'd31));
    end
  end
`endif

endmodule

module ipcd_slot_table (
  input  logic        clk_core,
  input  logic        core_reset,

  input  logic        bind_valid,
  output logic        bind_ready,
  input  logic [1:0]  bind_kind,
  input  logic [3:0]  bind_id,
  output logic        bind_slot,
  output logic [15:0] bind_slot_vector,

  input  logic        finish_valid,
  input  logic [15:0] finish_slot_vector,

  output logic [15:0] current_slot_vector
);

  localparam logic [1:0] BIND_RECORD = 2'd0;
  localparam logic [1:0] BIND_REPLACEMENT = 2'd1;
  localparam int LIMIT = 32;

  logic [15:0] current;
  logic [5:0]  total;
  logic [5:0]  slot_one_count [16];

  logic        other_slot;
  logic        other_slot_free;
  logic        request_ready;
  logic        bind_transfer;
  logic        bind_record;
  logic        bind_replacement;

  // every batch names every id, so the slot 0 count of an id is total minus its slot 1 count
  assign other_slot = ~current[bind_id];
  assign other_slot_free = other_slot ? (slot_one_count[bind_id] == 6'd0) : (slot_one_count[bind_id] == total);

  always_comb begin
    case (bind_kind)
      BIND_RECORD:      request_ready = total != 6'(LIMIT);
      BIND_REPLACEMENT: request_ready = other_slot_free;
      default:          request_ready = 1'b1;
    endcase
  end

  // ready is registered and falls after each transfer, so the walker sees it one cycle
  // after a new request; counts it was computed from can only fall in the meantime
  always_ff @(posedge clk_core) begin
    if (core_reset)
      bind_ready <= 1'b0;
    else
      bind_ready <= bind_valid & ~bind_transfer & request_ready;
  end

  assign bind_transfer = bind_valid & bind_ready;
  assign bind_record = bind_transfer & (bind_kind == BIND_RECORD);
  assign bind_replacement = bind_transfer & (bind_kind == BIND_REPLACEMENT);

  // slot after the binding
  always_comb begin
    bind_slot_vector = current;
    if (bind_kind == BIND_REPLACEMENT)
      bind_slot_vector[bind_id] = other_slot;
  end

  assign bind_slot = bind_slot_vector[bind_id];
  assign current_slot_vector = current;

  always_ff @(posedge clk_core) begin
    if (core_reset)
      current <= 16'd0;
    else if (bind_replacement)
      current[bind_id] <= other_slot;
  end

  // unfinished batch counts
  always_ff @(posedge clk_core) begin
    if (core_reset)
      total <= 6'd0;
    else
      total <= total + 6'(bind_record) - 6'(finish_valid);
  end

  always_ff @(posedge clk_core) begin
    for (int id = 0; id < 16; id++) begin
      if (core_reset)
        slot_one_count[id] <= 6'd0;
      else
        slot_one_count[id] <= slot_one_count[id] + 6'(bind_record & current[id]) - 6'(finish_valid & finish_slot_vector[id]);
    end
  end

`ifndef SYNTHESIS
  // checks, from the first reset on, because the state before it is arbitrary
  bit checking = 1'b0;

  always @(posedge clk_core) begin
    if (core_reset)
      checking <= 1'b1;
    else if (checking) begin
      assert (!(finish_valid && total == 6'd0));
    end
  end
`endif

endmodule

module ipcd_extractor (
  input  logic         clk_half,
  input  logic         half_reset,
  input  logic         scan_en,
  input  logic         descriptor_valid,
  output logic         descriptor_ready,
  input  logic [128:0] descriptor,
  input  logic [31:0]  body_length,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [101:0] result
);

  localparam logic [3:0] MISALIGNED = 4'd5;
  localparam logic [3:0] OUT_OF_BOUNDS = 4'd6;
  localparam logic [3:0] NODE = 4'd8;

  logic         clk_gated;
  logic         gate_enable;
  logic [128:0] entry_head;
  logic [128:0] entry_next;
  logic [1:0]   occupancy;
  logic [1:0]   occupancy_next;
  logic         load;
  logic         move;
  logic         result_taken;

  // the clock runs while a descriptor waits at the input, while anything is
  // held, and until ready has risen after reset
  assign gate_enable = half_reset | ~descriptor_ready | descriptor_valid | (occupancy != 2'd0) | result_valid;

  ipcd_clock_gate u_gate (
    .clk         (clk_half),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  // input queue, two entries
  assign load = descriptor_valid & descriptor_ready;
  assign result_taken = result_valid & result_ready;
  assign move = (occupancy != 2'd0) & (~result_valid | result_taken);
  assign occupancy_next = occupancy + 2'(load) - 2'(move);

  always_ff @(posedge clk_gated) begin
    if (move && occupancy == 2'd2)
      entry_head <= entry_next;
    else if (load && (occupancy == 2'd0 || (move && occupancy == 2'd1)))
      entry_head <= descriptor;
    if (load && (occupancy == 2'd2 || (!move && occupancy == 2'd1)))
      entry_next <= descriptor;
  end

  always_ff @(posedge clk_gated) begin
    if (half_reset) begin
      occupancy <= 2'd0;
      descriptor_ready <= 1'b0;
    end
    else begin
      occupancy <= occupancy_next;
      descriptor_ready <= occupancy_next != 2'd2;
    end
  end

  // checks
  logic        is_buffer;
  logic [63:0] first_field;
  logic [63:0] second_field;
  logic [32:0] sum;
  logic        negative;
  logic        misaligned;
  logic        beyond;
  logic        node_bad;
  logic [3:0]  error;

  assign is_buffer = entry_head[128];
  assign first_field = entry_head[63:0];
  assign second_field = entry_head[127:64];
  assign negative = first_field[63] | second_field[63];
  assign misaligned = first_field[2:0] != 3'd0;

  // the body length is below 2^32, so a field with any of bits 62 to 32 set
  // is beyond it and only the low words need the add
  assign sum = {1'b0, first_field[31:0]} + {1'b0, second_field[31:0]};
  assign beyond = (first_field[62:32] != 31'd0) || (second_field[62:32] != 31'd0) || (sum > {1'b0, body_length});
  assign node_bad = negative | (second_field > first_field);

  always_comb begin
    if (is_buffer)
      error = misaligned ? MISALIGNED : ((negative || beyond) ? OUT_OF_BOUNDS : 4'd0);
    else
      error = node_bad ? NODE : 4'd0;
  end

  always_ff @(posedge clk_gated) begin
    if (half_reset)
      result_valid <= 1'b0;
    else if (move)
      result_valid <= 1'b1;
    else if (result_taken)
      result_valid <= 1'b0;
  end

  always_ff @(posedge clk_gated) begin
    if (move)
      result <= {is_buffer, second_field != 64'd0, error, first_field[31:0], second_field[31:0], sum[31:0]};
  end

endmodule

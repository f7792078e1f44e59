module ipcd_reorder #(
  parameter int EXTRACTORS = 4,
  parameter int WIDTH = 102
) (
  input  logic                             clk_core,
  input  logic                             core_reset,
  input  logic                             core_half_next,
  input  logic [EXTRACTORS-1:0]            result_valid,
  output logic [EXTRACTORS-1:0]            result_ready,
  input  logic [EXTRACTORS*WIDTH-1:0]      result,
  output logic                             first_valid,
  output logic [WIDTH-1:0]                 first_result,
  output logic                             second_valid,
  output logic [WIDTH-1:0]                 second_result,
  input  logic                             take_first,
  input  logic                             take_second
);

  logic [WIDTH-1:0]      entry_head [EXTRACTORS];
  logic [WIDTH-1:0]      entry_next [EXTRACTORS];
  logic [1:0]            occupancy [EXTRACTORS];
  logic [EXTRACTORS-1:0] arrive;
  logic [EXTRACTORS-1:0] leave;
  logic [EXTRACTORS-1:0] held;
  logic [EXTRACTORS-1:0] first_select;
  logic [EXTRACTORS-1:0] second_select;
  logic [EXTRACTORS-1:0] third_select;

  // collection order, kept one-hot because the select fans out to every bit
  // of both result words
  for (genvar j = 0; j < EXTRACTORS; j++) begin : g_order
    assign second_select[j] = first_select[(j + EXTRACTORS - 1) % EXTRACTORS];
    assign third_select[j] = first_select[(j + EXTRACTORS - 2) % EXTRACTORS];
    assign held[j] = occupancy[j] != 2'd0;
  end

  assign first_valid = (first_select & held) != '0;
  assign second_valid = (second_select & held) != '0;

  always_comb begin
    first_result = '0;
    second_result = '0;
    for (int j = 0; j < EXTRACTORS; j++) begin
      first_result = first_result | (entry_head[j] & {WIDTH{first_select[j]}});
      second_result = second_result | (entry_head[j] & {WIDTH{second_select[j]}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset)
      first_select <= EXTRACTORS'(1);
    else if (take_second)
      first_select <= third_select;
    else if (take_first)
      first_select <= second_select;
  end

  // two entries behind each extractor keep its ready high at full rate
  for (genvar j = 0; j < EXTRACTORS; j++) begin : g_entry
    logic [1:0] occupancy_next;

    assign arrive[j] = core_half_next & result_valid[j] & result_ready[j];
    assign leave[j] = (take_first & first_select[j]) | (take_second & second_select[j]);
    assign occupancy_next = occupancy[j] + 2'(arrive[j]) - 2'(leave[j]);

    always_ff @(posedge clk_core) begin
      if (leave[j] && occupancy[j] == 2'd2)
        entry_head[j] <= entry_next[j];
      else if (arrive[j] && (occupancy[j] == 2'd0 || (leave[j] && occupancy[j] == 2'd1)))
        entry_head[j] <= result[j*WIDTH +: WIDTH];
      if (arrive[j] && (occupancy[j] == 2'd2 || (!leave[j] && occupancy[j] == 2'd1)))
        entry_next[j] <= result[j*WIDTH +: WIDTH];
    end

    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        occupancy[j] <= 2'd0;
        result_ready[j] <= 1'b0;
      end
      else begin
        occupancy[j] <= occupancy_next;
        result_ready[j] <= occupancy_next != 2'd2;
      end
    end
  end

endmodule

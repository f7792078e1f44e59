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

  localparam int POINTER_BITS = $clog2(EXTRACTORS);

  logic [WIDTH-1:0]        entry_head [EXTRACTORS];
  logic [WIDTH-1:0]        entry_next [EXTRACTORS];
  logic [1:0]              occupancy [EXTRACTORS];
  logic [EXTRACTORS-1:0]   arrive;
  logic [EXTRACTORS-1:0]   leave;
  logic [POINTER_BITS-1:0] pointer;
  logic [POINTER_BITS-1:0] pointer_second;
  logic [POINTER_BITS-1:0] pointer_third;

  // collection order
  assign pointer_second = (pointer == POINTER_BITS'(EXTRACTORS - 1)) ? '0 : pointer + 1'b1;
  assign pointer_third = (pointer_second == POINTER_BITS'(EXTRACTORS - 1)) ? '0 : pointer_second + 1'b1;

  assign first_valid = occupancy[pointer] != 2'd0;
  assign first_result = entry_head[pointer];
  assign second_valid = occupancy[pointer_second] != 2'd0;
  assign second_result = entry_head[pointer_second];

  always_ff @(posedge clk_core) begin
    if (core_reset)
      pointer <= '0;
    else if (take_second)
      pointer <= pointer_third;
    else if (take_first)
      pointer <= pointer_second;
  end

  // two entries behind each extractor keep its ready high at full rate
  for (genvar j = 0; j < EXTRACTORS; j++) begin : g_entry
    logic [1:0] occupancy_next;

    assign arrive[j] = core_half_next & result_valid[j] & result_ready[j];
    assign leave[j] = (take_first && pointer == POINTER_BITS'(j)) || (take_second && pointer_second == POINTER_BITS'(j));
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

module ipcd_scatter_command_queue (
  input  logic         clk_quarter,
  input  logic         quarter_reset,

  input  logic         command_valid,
  output logic         command_ready,
  input  logic [140:0] command_data,

  output logic         issue_valid,
  output logic [140:0] issue_data,
  input  logic         issue_pop,

  output logic         write_valid,
  output logic [140:0] write_data,
  input  logic         write_pop
);

  logic [140:0] entries [2];
  logic [1:0]   tail;
  logic [1:0]   issue_head;
  logic [1:0]   write_head;
  logic         transfer;
  logic [1:0]   tail_next;
  logic [1:0]   write_head_next;

  // both sides sample valid and ready on the quarter edge
  assign transfer = command_valid & command_ready;
  assign tail_next = tail + {1'b0, transfer};
  assign write_head_next = write_head + {1'b0, write_pop};

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      tail <= 2'd0;
      issue_head <= 2'd0;
      write_head <= 2'd0;
      command_ready <= 1'b0;
    end else begin
      tail <= tail_next;
      issue_head <= issue_head + {1'b0, issue_pop};
      write_head <= write_head_next;
      command_ready <= (tail_next - write_head_next) < 2'd2;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (transfer)
      entries[tail[0]] <= command_data;
  end

  // the write side follows the issue side, so a burst's address is never
  // offered after its data
  assign issue_valid = issue_head != tail;
  assign issue_data = entries[issue_head[0]];
  assign write_valid = (write_head != issue_head) | (issue_valid & issue_pop);
  assign write_data = entries[write_head[0]];

endmodule

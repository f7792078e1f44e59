module ipcd_scatter_command_queue (
  input  logic         clk_quarter,
  input  logic         quarter_reset,

  input  logic         command_valid,
  output logic         command_ready,
  input  logic [140:0] command_data,

  output logic         issue_valid,
  output logic [140:0] issue_data,
  input  logic         issue_pop,
  input  logic         issue_started,

  output logic         write_valid,
  output logic [140:0] write_data,
  input  logic         write_pop,
  output logic         write_even,
  output logic         write_ahead
);

  logic [140:0] entries [2];
  logic [1:0]   tail;
  logic [1:0]   issue_head;
  logic [1:0]   write_head;
  logic         transfer;
  logic [1:0]   tail_next;
  logic [1:0]   issue_head_next;
  logic [1:0]   write_head_next;
  logic [1:0]   lead;
  logic [1:0]   lead_next;
  logic [1:0]   oldest_next;

  // both sides sample valid and ready on the quarter edge
  assign transfer = command_valid & command_ready;
  assign tail_next = tail + {1'b0, transfer};
  assign issue_head_next = issue_head + {1'b0, issue_pop};
  assign write_head_next = write_head + {1'b0, write_pop};

  // the write side may be one command ahead of the issue side, on the
  // command whose later bursts are still being issued
  assign lead = write_head - issue_head;
  assign lead_next = write_head_next - issue_head_next;
  assign oldest_next = (lead_next == 2'd1) ? issue_head_next : write_head_next;

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      tail <= 2'd0;
      issue_head <= 2'd0;
      write_head <= 2'd0;
      command_ready <= 1'b0;
    end else begin
      tail <= tail_next;
      issue_head <= issue_head_next;
      write_head <= write_head_next;
      command_ready <= (tail_next - oldest_next) < 2'd2;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (transfer)
      entries[tail[0]] <= command_data;
  end

  // the write side takes a command once its first burst has been issued
  assign issue_valid = issue_head != tail;
  assign issue_data = entries[issue_head[0]];
  assign write_even = lead == 2'd0;
  assign write_ahead = lead == 2'd1;
  assign write_valid = lead[1] | (write_even & issue_valid & (issue_pop | issue_started));
  assign write_data = entries[write_head[0]];

endmodule

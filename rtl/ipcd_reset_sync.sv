module ipcd_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset,
  output logic reset_n
);

  logic clear_n;
  logic [STAGES-1:0] released;

  assign clear_n = reset_in_n | test_mode;

  // inferred, and mapped by synthesis onto DFFASRHQNx1, the kit's only flop
  // with an asynchronous clear; the kit's model of that cell lets a chain of
  // them advance in one edge in simulation
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n)
      released <= '0;
    else
      released <= {released[STAGES-2:0], 1'b1};
  end

  // test mode holds the reset released at once, ahead of the stages
  assign reset = ~released[STAGES-1] & ~test_mode;
  assign reset_n = released[STAGES-1] | test_mode;

endmodule

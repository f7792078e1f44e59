module ipcd_buffer_queue (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic [1:0]  push_count,
  input  logic [67:0] push_first,
  input  logic [67:0] push_second,
  input  logic        commit,
  input  logic        discard,
  input  logic        pop,
  output logic        head_valid,
  output logic [67:0] head_entry,
  output logic        free_one,
  output logic        free_two
);

  // four banks by the low position bits, so the two pushes of a cycle
  // write different banks and each bank stays a small memory
  logic [7:0]  write_pointer;
  logic [7:0]  commit_pointer;
  logic [7:0]  read_pointer;
  logic [6:0]  second_pointer;
  logic [7:0]  write_next;
  logic [7:0]  read_next;
  logic [7:0]  used_next;
  logic [67:0] bank_head [4];
  logic [31:0] row_select;
  logic [3:0]  bank_select;

  assign second_pointer = write_pointer[6:0] + 7'd1;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [67:0] entry [0:31];
    logic        write_first;
    logic        write_second;

    assign write_first = push_count != 2'd0 && write_pointer[1:0] == 2'(b);
    assign write_second = push_count == 2'd2 && second_pointer[1:0] == 2'(b);

    always_ff @(posedge clk_core) begin
      if (write_first)
        entry[write_pointer[6:2]] <= push_first;
      else if (write_second)
        entry[second_pointer[6:2]] <= push_second;
    end

    always_comb begin
      bank_head[b] = 68'd0;
      for (int r = 0; r < 32; r++)
        bank_head[b] = bank_head[b] | (entry[r] & {68{row_select[r]}});
    end
  end

  // the head is selected by one-hot copies of the read pointer, which move
  // with it, to keep the decode off the path into the item register
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      row_select <= 32'd1;
      bank_select <= 4'd1;
    end
    else if (pop) begin
      bank_select <= {bank_select[2:0], bank_select[3]};
      if (bank_select[3])
        row_select <= {row_select[30:0], row_select[31]};
    end
  end

  // pointers
  always_comb begin
    if (discard)
      write_next = commit_pointer;
    else
      write_next = write_pointer + 8'(push_count);
  end

  assign read_next = read_pointer + 8'(pop);
  assign used_next = write_next - read_next;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_pointer <= 8'd0;
      commit_pointer <= 8'd0;
      read_pointer <= 8'd0;
      free_one <= 1'b0;
      free_two <= 1'b0;
    end
    else begin
      write_pointer <= write_next;
      read_pointer <= read_next;
      if (commit)
        commit_pointer <= write_next;
      free_one <= used_next <= 8'd127;
      free_two <= used_next <= 8'd126;
    end
  end

  assign head_valid = read_pointer != commit_pointer;
  always_comb begin
    head_entry = 68'd0;
    for (int b = 0; b < 4; b++)
      head_entry = head_entry | (bank_head[b] & {68{bank_select[b]}});
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset) begin
      assert (!(commit && discard));
      assert (!(pop && !head_valid));
    end
  end

endmodule

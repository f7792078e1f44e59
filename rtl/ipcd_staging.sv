module ipcd_staging (
  input  logic         clk_half,
  input  logic         half_reset,
  input  logic         clk_quarter,
  input  logic         quarter_reset,
  input  logic         scan_en,

  input  logic         body_word_valid,
  output logic         body_word_ready,
  input  logic [255:0] body_word,
  input  logic         body_word_last,

  input  logic         line_drop,
  output logic         line_a_valid,
  output logic [511:0] line_a,
  output logic         line_b_valid,
  output logic [511:0] line_b
);

  logic         word_accept;
  logic         word_closes_line;
  logic [7:0]   write_line;
  logic [7:0]   write_line_next;
  logic         write_upper;
  logic         word_valid;
  logic [6:0]   word_line;
  logic         word_upper;
  logic [255:0] word_data;
  logic         word_clk;

  logic [7:0]   filled_lines;
  logic [7:0]   read_line;
  logic         read_pending;
  logic         read_capture;
  logic         read_enable;
  logic [511:0] read_data;
  logic         line_a_load;
  logic         line_b_load;
  logic         line_a_clk;
  logic         line_b_clk;

  // write side
  assign word_accept = body_word_valid & body_word_ready;
  assign word_closes_line = write_upper | body_word_last;
  assign write_line_next = write_line + {7'd0, word_accept & word_closes_line};

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      write_line <= 8'd0;
      write_upper <= 1'b0;
      word_valid <= 1'b0;
      body_word_ready <= 1'b0;
    end else begin
      write_line <= write_line_next;
      if (word_accept)
        write_upper <= ~word_closes_line;
      word_valid <= word_accept;
      // the next word goes into line write_line_next, which must have been read
      body_word_ready <= (write_line_next - read_line) < 8'd128;
    end
  end

  always_ff @(posedge clk_half) begin
    if (word_accept) begin
      word_line <= write_line[6:0];
      word_upper <= write_upper;
    end
  end

  ipcd_clock_gate u_word_gate (
    .clk         (clk_half),
    .enable      (word_accept),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= body_word;
  end

  // staging macros
  for (genvar m = 0; m < 8; m++) begin : gen_ram
    ipcd_ram_staging u_ram (
      .clk_half      (clk_half),
      .write_enable  (word_valid & (word_upper == (m >= 4))),
      .write_address (word_line),
      .write_data    (word_data[64 * (m % 4) +: 64]),
      .clk_quarter   (clk_quarter),
      .read_enable   (read_enable),
      .read_address  (read_line[6:0]),
      .read_data     (read_data[64 * m +: 64])
    );
  end

  // read side
  // a line whose last word is being transferred on this quarter edge is
  // counted at once, because its macro write lands two core cycles later
  // and the earliest read of it is a full quarter cycle away
  always_ff @(posedge clk_quarter) begin
    if (quarter_reset)
      filled_lines <= 8'd0;
    else
      filled_lines <= write_line + {7'd0, word_accept & word_closes_line};
  end

  // the macro output holds a read line until it moves into line a or b
  assign read_capture = read_pending & ~(line_a_valid & line_b_valid & ~line_drop);
  assign read_enable = (read_line != filled_lines) & (~read_pending | read_capture);

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      read_line <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      read_line <= read_line + {7'd0, read_enable};
      read_pending <= read_enable | (read_pending & ~read_capture);
    end
  end

  // line registers
  assign line_a_load = line_drop | (~line_a_valid & read_capture);
  assign line_b_load = read_capture & line_a_valid & (line_b_valid == line_drop);

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      line_a_valid <= 1'b0;
      line_b_valid <= 1'b0;
    end else begin
      if (line_a_load)
        line_a_valid <= line_b_valid | read_capture;
      if (line_drop)
        line_b_valid <= line_b_valid & read_capture;
      else if (line_b_load)
        line_b_valid <= 1'b1;
    end
  end

  ipcd_clock_gate u_line_a_gate (
    .clk         (clk_quarter),
    .enable      (line_a_load),
    .test_enable (scan_en),
    .gated_clk   (line_a_clk)
  );

  ipcd_clock_gate u_line_b_gate (
    .clk         (clk_quarter),
    .enable      (line_b_load),
    .test_enable (scan_en),
    .gated_clk   (line_b_clk)
  );

  always_ff @(posedge line_a_clk) begin
    line_a <= line_b_valid ? line_b : read_data;
  end

  always_ff @(posedge line_b_clk) begin
    line_b <= read_data;
  end

endmodule

module ipcd_clocks (
  input  logic clk_core_in,
  input  logic pclk_in,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic presetn,
  output logic clk_core,
  output logic clk_half,
  output logic clk_quarter,
  output logic pclk,
  output logic core_reset,
  output logic half_reset,
  output logic quarter_reset,
  output logic pclk_reset,
  output logic all_released,
  output logic core_half_next,
  output logic core_quarter_next,
  output logic half_quarter_next,
  output logic clk_quarter_out,
  output logic m_axi_aresetn
);

  logic stop_request;
  logic stop;
  logic at_rest;
  logic half_gated;
  logic quarter_gated;
  logic half_buffered;
  logic quarter_buffered;
  logic shadow_half;
  logic shadow_quarter;
  logic shadow_half_next;
  logic shadow_quarter_next;
  logic stop_next;
  logic core_sync_reset;

  // core clock
  ipcd_clock_mux u_core_mux (
    .clk0    (clk_core_in),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_core)
  );

  // divider stop request
  ipcd_sync #(.STAGES(2)) u_stop_sync (
    .clk   (clk_core),
    .reset (1'b0),
    .d     (~rst_n),
    .q     (stop_request)
  );

  // a stop, once begun, runs until both phases rest low, so the divided
  // clocks restart together with a known phase
  assign at_rest = ~shadow_half & ~shadow_quarter;
  assign stop_next = stop_request | (stop & ~at_rest);

  always_ff @(posedge clk_core) begin
    stop <= stop_next;
  end

  // divided clocks
  // each divided clock is the clk_core port passed by a clock gate at every second or fourth edge, so it rises
  // with clk_core and stays high for half a core period. the enables are the phase registers below, which say
  // that the next core edge is a divided one
  ipcd_clock_gate u_half_gate (
    .clk         (clk_core_in),
    .enable      (core_half_next),
    .test_enable (1'b0),
    .gated_clk   (half_gated)
  );

  ipcd_clock_gate u_quarter_gate (
    .clk         (clk_core_in),
    .enable      (core_quarter_next),
    .test_enable (1'b0),
    .gated_clk   (quarter_gated)
  );

  BUFx4_ASAP7_75t_R u_half_buf (
    .A (half_gated),
    .Y (half_buffered)
  );

  BUFx4_ASAP7_75t_R u_quarter_buf (
    .A (quarter_gated),
    .Y (quarter_buffered)
  );

  ipcd_clock_mux u_half_mux (
    .clk0    (half_buffered),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_half)
  );

  ipcd_clock_mux u_quarter_mux (
    .clk0    (quarter_buffered),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_quarter)
  );

  ipcd_clock_mux u_pclk_mux (
    .clk0    (pclk_in),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (pclk)
  );

  // forwarded clock
  BUFx4_ASAP7_75t_R u_quarter_out_buf (
    .A (clk_quarter),
    .Y (clk_quarter_out)
  );

  // phase signals
  // core_half_next and core_quarter_next are high in the core cycle ahead of each divided edge
  assign shadow_half_next = stop ? 1'b0 : ~shadow_half;
  assign shadow_quarter_next = stop ? (shadow_quarter & shadow_half) : ~(shadow_quarter ^ shadow_half);

  always_ff @(posedge clk_core) begin
    shadow_half <= shadow_half_next;
    shadow_quarter <= shadow_quarter_next;
    core_half_next <= ~shadow_half_next & ~stop_next;
    core_quarter_next <= ~shadow_half_next & ~shadow_quarter_next & ~stop_next;
  end

  // high in each clk_half cycle that ends on a clk_quarter edge
  always_ff @(posedge clk_half) begin
    half_quarter_next <= shadow_quarter;
  end

  // reset synchronizers
  // the divided ones clear from rst_n itself, because a clear gated with the
  // stop can sit low from power-up with no edge for the flops to act on
  ipcd_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset      (core_sync_reset),
    .reset_n    ()
  );

  ipcd_reset_sync u_half_reset_sync (
    .clk        (clk_half),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset      (half_reset),
    .reset_n    ()
  );

  ipcd_reset_sync u_quarter_reset_sync (
    .clk        (clk_quarter),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset      (quarter_reset),
    .reset_n    (m_axi_aresetn)
  );

  ipcd_reset_sync u_pclk_reset_sync (
    .clk        (pclk),
    .reset_in_n (presetn),
    .test_mode  (test_mode),
    .reset      (pclk_reset),
    .reset_n    ()
  );

  // the core domain stays in reset until the divided domains have had their
  // two edges in reset, because it samples their registers
  always_ff @(posedge clk_core) begin
    if (core_sync_reset)
      all_released <= 1'b0;
    else
      all_released <= ~half_reset & ~quarter_reset;
  end

  assign core_reset = core_sync_reset | (~all_released & ~test_mode);

endmodule

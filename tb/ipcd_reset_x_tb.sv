`timescale 1ns/1ps

module ipcd_reset_x_tb;

  localparam real SKEW = 0.05;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 2;
  // a beat can be taken 12 core edges after rst_n rises and an access in the first pclk cycle after presetn,
  // so every output must be known from then on
  localparam int CORE_KNOWN_CYCLES = 12;
  localparam int APB_KNOWN_CYCLES = 1;
  localparam int RUN_CYCLES = 400;
  localparam int CORE_OUTPUTS = 11;
  localparam int APB_OUTPUTS = 3;
  localparam int REPORT_LIMIT = 25;

  // clocks
  logic clk_core;
  logic pclk;

  initial begin
    real period;
    real high_ns;
    real low_ns;

    period = 0.888889;
    high_ns = $floor(period * 500.0 + 0.5) / 1000.0;
    low_ns = $floor(period * 1000.0 + 0.5) / 1000.0 - high_ns;
    clk_core = 1'b0;
    forever begin
      #(low_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // pclk offset with no simple ratio to the core period
  initial begin
    pclk = 1'b0;
    #(3.217);
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  // design under test
  logic         scan_clk;
  logic         rst_n;
  logic         presetn;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         qe_batch_valid;
  logic         qe_batch_ready;
  logic [127:0] qe_batch_data;
  logic         qe_batch_done;
  logic         qe_dict_req_valid;
  logic         qe_dict_req_ready;
  logic [3:0]   qe_dict_req_id;
  logic         qe_dict_req_slot;
  logic         qe_dict_req_kind;
  logic [8:0]   qe_dict_req_index;
  logic         qe_dict_rsp_valid;
  logic [63:0]  qe_dict_rsp_data;
  logic         qe_dict_rsp_error;
  logic         clk_quarter_out;
  logic         m_axi_aresetn;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [47:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  ipcd dut (
    .clk_core          (clk_core),
    .pclk              (pclk),
    .scan_clk          (scan_clk),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .qe_batch_valid    (qe_batch_valid),
    .qe_batch_ready    (qe_batch_ready),
    .qe_batch_data     (qe_batch_data),
    .qe_batch_done     (qe_batch_done),
    .qe_dict_req_valid (qe_dict_req_valid),
    .qe_dict_req_ready (qe_dict_req_ready),
    .qe_dict_req_id    (qe_dict_req_id),
    .qe_dict_req_slot  (qe_dict_req_slot),
    .qe_dict_req_kind  (qe_dict_req_kind),
    .qe_dict_req_index (qe_dict_req_index),
    .qe_dict_rsp_valid (qe_dict_rsp_valid),
    .qe_dict_rsp_data  (qe_dict_rsp_data),
    .qe_dict_rsp_error (qe_dict_rsp_error),
    .clk_quarter_out   (clk_quarter_out),
    .m_axi_aresetn     (m_axi_aresetn),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_bresp       (m_axi_bresp),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_irq           (apb_irq)
  );

  // functional mode, every input idle
  initial begin
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    qe_batch_ready = 1'b0;
    qe_batch_done = 1'b0;
    qe_dict_req_valid = 1'b0;
    qe_dict_req_id = '0;
    qe_dict_req_slot = 1'b0;
    qe_dict_req_kind = 1'b0;
    qe_dict_req_index = '0;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_bresp = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // outputs under check
  logic [CORE_OUTPUTS-1:0] core_outputs;
  logic [APB_OUTPUTS-1:0] apb_outputs;
  string core_names [CORE_OUTPUTS] = '{
    "s_axis_tready", "qe_batch_valid", "qe_dict_req_ready", "qe_dict_rsp_valid", "qe_dict_rsp_error",
    "clk_quarter_out", "m_axi_aresetn", "m_axi_awvalid", "m_axi_wvalid", "m_axi_wlast", "m_axi_bready"};
  string apb_names [APB_OUTPUTS] = '{"apb_pready", "apb_pslverr", "apb_irq"};

  assign core_outputs[0] = s_axis_tready;
  assign core_outputs[1] = qe_batch_valid;
  assign core_outputs[2] = qe_dict_req_ready;
  assign core_outputs[3] = qe_dict_rsp_valid;
  assign core_outputs[4] = qe_dict_rsp_error;
  assign core_outputs[5] = clk_quarter_out;
  assign core_outputs[6] = m_axi_aresetn;
  assign core_outputs[7] = m_axi_awvalid;
  assign core_outputs[8] = m_axi_wvalid;
  assign core_outputs[9] = m_axi_wlast;
  assign core_outputs[10] = m_axi_bready;
  assign apb_outputs[0] = apb_pready;
  assign apb_outputs[1] = apb_pslverr;
  assign apb_outputs[2] = apb_irq;

  // edges counted from each release, negative while the reset lasts
  int core_cycle;
  int apb_cycle;
  int core_reset_cycles = CORE_RESET_CYCLES;
  int apb_reset_cycles = APB_RESET_CYCLES;
  int errors = 0;
  int core_last_unknown [CORE_OUTPUTS];
  int apb_last_unknown [APB_OUTPUTS];

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge pclk)
    apb_cycle <= apb_cycle + 1;

  // any unknown value from the stated cycle on is an error, also between edges
  always @(core_outputs or core_cycle)
    for (int i = 0; i < CORE_OUTPUTS; i++)
      if ($isunknown(core_outputs[i])) begin
        core_last_unknown[i] = core_cycle;
        if (core_cycle >= CORE_KNOWN_CYCLES) begin
          errors++;
          if (errors <= REPORT_LIMIT)
            $error("%s unknown %0d core cycles after rst_n rose", core_names[i], core_cycle);
        end
      end

  always @(apb_outputs or apb_cycle)
    for (int i = 0; i < APB_OUTPUTS; i++)
      if ($isunknown(apb_outputs[i])) begin
        apb_last_unknown[i] = apb_cycle;
        if (apb_cycle >= APB_KNOWN_CYCLES) begin
          errors++;
          if (errors <= REPORT_LIMIT)
            $error("%s unknown %0d pclk cycles after presetn rose", apb_names[i], apb_cycle);
        end
      end

  // resets at their minimum lengths from the first edge
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    core_cycle = -core_reset_cycles;
    for (int i = 0; i < CORE_OUTPUTS; i++)
      core_last_unknown[i] = core_cycle - 1;
    rst_n = 1'b0;
    repeat (core_reset_cycles) @(posedge clk_core);
    #(SKEW);
    rst_n = 1'b1;
  end

  initial begin
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
    apb_cycle = -apb_reset_cycles;
    for (int i = 0; i < APB_OUTPUTS; i++)
      apb_last_unknown[i] = apb_cycle - 1;
    presetn = 1'b0;
    repeat (apb_reset_cycles) @(posedge pclk);
    #(SKEW);
    presetn = 1'b1;
  end

  // run and figures
  initial begin
    #(SKEW);
    wait (core_cycle >= RUN_CYCLES && apb_cycle >= APB_KNOWN_CYCLES);
    @(negedge clk_core);

    $display("FIGURE core_reset_cycles %0d", core_reset_cycles);
    $display("FIGURE apb_reset_cycles %0d", apb_reset_cycles);
    for (int i = 0; i < CORE_OUTPUTS; i++)
      if (core_last_unknown[i] >= core_cycle)
        $display("KNOWN %s never", core_names[i]);
      else
        $display("KNOWN %s from core cycle %0d", core_names[i], core_last_unknown[i] + 1);
    for (int i = 0; i < APB_OUTPUTS; i++)
      if (apb_last_unknown[i] >= apb_cycle)
        $display("KNOWN %s never", apb_names[i]);
      else
        $display("KNOWN %s from pclk cycle %0d", apb_names[i], apb_last_unknown[i] + 1);
    $display("FIGURE run_core_cycles %0d", core_cycle);

    if (errors == 0)
      $display("RESET X PASS");
    else
      $fatal(1, "RESET X FAIL with %0d unknown samples", errors);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module ipcd_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;
  localparam int WINDOW = 64;
  localparam real HALF_PERIOD = 5.0;
  localparam real SKEW = 0.05;

  // chain table
  int flops [CHAINS];
  int lockups [CHAINS];
  int expected_length [CHAINS];
  bit expected_inverted [CHAINS];
  int errors;

  task automatic read_chains(input string path);
    int file;
    int fields;
    int chain;
    int position;
    string line;
    string name;
    string kind;
    string domain;

    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open the chain table %s", path);
      errors++;
      return;
    end
    void'($fgets(line, file));
    while ($fgets(line, file) > 0) begin
      fields = $sscanf(line, "%d %d %s %s %s", chain, position, name, kind, domain);
      if (fields == 0 && line.len() <= 1)
        continue;
      if (fields != 5 || chain < 0 || chain >= CHAINS) begin
        $error("bad line in the chain table: %s", line);
        errors++;
        continue;
      end
      if (position != flops[chain] + lockups[chain]) begin
        $error("chain %0d: position %0d out of order", chain, position);
        errors++;
      end
      if (kind == "flop")
        flops[chain]++;
      else if (kind == "lockup")
        lockups[chain]++;
      else begin
        $error("chain %0d: unknown kind %s", chain, kind);
        errors++;
      end
    end
    $fclose(file);
  endtask

  // design under test
  logic         clk_core;
  logic         pclk;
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

  // shift mode, functional inputs idle
  initial begin
    clk_core = 1'b0;
    pclk = 1'b0;
    scan_clk = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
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

  // shift and strobe
  // scan_out is strobed just before each rising edge, so the sample taken before edge j shows the bit that
  // scan_in held at edge j - N for a chain of N flops
  logic [15:0] applied [MAX_CYCLES];
  logic [15:0] observed [MAX_CYCLES];

  function automatic bit sample(input int chain, input int cycle, input int length, input bit inverted,
                                output bit unknown);
    logic expected;
    logic seen;

    expected = applied[cycle - length][chain] ^ inverted;
    seen = observed[cycle][chain];
    unknown = $isunknown(seen);
    return !unknown && seen == expected;
  endfunction

  initial begin
    string chains_path;
    int cycles;
    int longest;
    int first_known;
    int measured_length;
    bit measured_inverted;
    bit found;
    bit unknown;
    int unknown_count;
    int mismatch_count;
    int first_bad;
    int hits;

    errors = 0;
    if (!$value$plusargs("chains=%s", chains_path)) begin
      $error("no chain table given (+chains=PATH)");
      errors++;
    end
    else
      read_chains(chains_path);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = flops[chain];
      expected_inverted[chain] = flops[chain] % 2;
      if (flops[chain] == 0) begin
        $error("chain %0d has no flops in the chain table", chain);
        errors++;
      end
      if (flops[chain] > longest)
        longest = flops[chain];
    end

    // every chain is filled and then replaced once more
    cycles = 2 * longest + 2 * WINDOW;
    if (cycles > MAX_CYCLES) begin
      $error("chains too long for the bench (%0d flops)", longest);
      errors++;
      cycles = MAX_CYCLES;
    end

    if (errors == 0) begin
      applied[0] = 16'($urandom());
      scan_in = applied[0];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        #(HALF_PERIOD - SKEW);
        observed[cycle] = scan_out;
        #(SKEW);
        scan_clk = 1'b1;
        #(SKEW);
        if (cycle + 1 < cycles) begin
          applied[cycle + 1] = 16'($urandom());
          scan_in = applied[cycle + 1];
        end
        #(HALF_PERIOD - SKEW);
        scan_clk = 1'b0;
      end
    end

    // lengths and polarity as measured
    // the lag is found on the last WINDOW samples, then every sample after the chain is full is compared
    for (int chain = 0; chain < CHAINS && errors == 0; chain++) begin
      first_known = -1;
      for (int cycle = 0; cycle < cycles && first_known < 0; cycle++)
        if (!$isunknown(observed[cycle][chain]))
          first_known = cycle;

      found = 1'b0;
      measured_length = -1;
      measured_inverted = 1'b0;
      for (int length = 1; length <= cycles - WINDOW && !found; length++)
        for (int inverted = 0; inverted < 2 && !found; inverted++) begin
          hits = 0;
          for (int cycle = cycles - WINDOW; cycle < cycles; cycle++)
            hits += sample(chain, cycle, length, inverted[0], unknown);
          if (hits == WINDOW) begin
            found = 1'b1;
            measured_length = length;
            measured_inverted = inverted[0];
          end
        end

      unknown_count = 0;
      mismatch_count = 0;
      first_bad = -1;
      for (int cycle = expected_length[chain]; cycle < cycles; cycle++)
        if (!sample(chain, cycle, expected_length[chain], expected_inverted[chain], unknown)) begin
          if (unknown)
            unknown_count++;
          else
            mismatch_count++;
          if (first_bad < 0)
            first_bad = cycle;
        end

      $display("CHAIN %0d flops %0d lockups %0d expected %0d %s measured %0d %s first_known %0d unknown %0d mismatch %0d",
               chain, flops[chain], lockups[chain], expected_length[chain],
               expected_inverted[chain] ? "inverted" : "direct",
               measured_length, !found ? "none" : measured_inverted ? "inverted" : "direct",
               first_known, unknown_count, mismatch_count);

      if (!found || measured_length != expected_length[chain] || measured_inverted != expected_inverted[chain]) begin
        $error("chain %0d: measured length %0d, expected %0d %s", chain, measured_length,
               expected_length[chain], expected_inverted[chain] ? "inverted" : "direct");
        errors++;
      end
      if (unknown_count != 0 || mismatch_count != 0) begin
        $error("chain %0d: %0d unknown and %0d wrong bits after the chain is full, first before edge %0d",
               chain, unknown_count, mismatch_count, first_bad);
        errors++;
      end
    end

    $display("FIGURE scan_cycles %0d", cycles);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $fatal(1, "SCAN FAIL with %0d errors", errors);
    $finish;
  end

endmodule

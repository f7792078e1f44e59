`timescale 1ns/1ps

module ipcd_tb;

  // bench inputs change just after the edge that launches them
  localparam real SKEW = 0.05;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_WRITES = 32768;
  localparam int MAX_DESCRIPTORS = 4096;
  localparam int MAX_DICT_READS = 4096;
  localparam int MAX_REGISTERS = 1024;
  localparam int MAX_MESSAGES = 8192;
  localparam int DICT_QUEUE = 8192;
  localparam int DICT_OUTSTANDING = 256;
  // a response is set on the third edge after the accepting one, so it is sampled on the fourth
  localparam int DICT_RESPONSE_CYCLES = 4;
  localparam int ERROR_LIMIT = 25;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 2;
  localparam int FIRST_BEAT_CYCLES = 12;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int BODY_LATENCY_LIMIT = 24;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int SETTLE_CYCLES = 200;
  localparam logic [31:0] ID_VALUE = 32'h4950_4344;
  localparam logic [11:0] UNMAPPED_ADDRESS = 12'h024;

  localparam int DICT_EXACT = 0;
  localparam int DICT_LOOSE = 1;
  localparam int DICT_INVALID = 2;

  // clocks and static inputs
  real  period_ns = 0.888889;
  logic clk_core;
  logic pclk;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;

  // the forwarded clock is checked against the time and count of each core edge, which are set ahead of the
  // edge itself so that every process woken by it sees them
  real    core_high_ns = 0.444;
  real    core_rise_ns = -1.0;
  real    core_fall_ns = -1.0;
  longint core_rises = 0;

  // clock stops for the test_mode step, each in the low phase of its clock
  bit core_clock_run = 1'b1;
  bit apb_clock_run = 1'b1;
  bit scan_clock_run = 1'b1;

  initial begin
    real low_ns;
    real period;
    period = 0.888889;
    void'($value$plusargs("period_ns=%f", period));
    period_ns = period;
    core_high_ns = $floor(period * 500.0 + 0.5) / 1000.0;
    low_ns = $floor(period * 1000.0 + 0.5) / 1000.0 - core_high_ns;
    clk_core = 1'b0;
    forever begin
      #(low_ns);
      if (core_clock_run) begin
        core_rises = core_rises + 1;
        core_rise_ns = $realtime;
        clk_core = 1'b1;
      end
      #(core_high_ns);
      if (clk_core) begin
        core_fall_ns = $realtime;
        clk_core = 1'b0;
      end
    end
  end

  int core_cycle = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // pclk starts at an offset that has no simple ratio to the core period
  initial begin
    pclk = 1'b0;
    #(3.217);
    forever begin
      #5.0 pclk = apb_clock_run;
      #5.0 pclk = 1'b0;
    end
  end

  // scan_clk runs at 100 MHz with test_mode low, as a 1 ns pulse inside the low phase of pclk, so that a
  // clock mux that lets it through adds edges to pclk, and drifts across clk_core
  localparam real SCAN_HIGH_NS = 1.0;

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    scan_clk = 1'b0;
    #(5.0);
    forever begin
      scan_clk = scan_clock_run;
      #(SCAN_HIGH_NS) scan_clk = 1'b0;
      #(10.0 - SCAN_HIGH_NS);
    end
  end

  // design under test
  logic         rst_n;
  logic         presetn;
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

  // nothing is judged before the first reset has been asserted
  bit reset_seen = 1'b0;

  // low while test_mode is set, which leaves the rules of the functional clocks without a reference
  bit functional_checks = 1'b1;

  // write slave and query engine
  // with stray_inputs, every rst_n is followed by a write response and qe_batch_done pulses that nothing is owed
  logic        stray_inputs = 1'b0;
  logic [1:0]  slave_mode;
  logic [31:0] slave_seed;
  int          slave_error_beat;
  int          slave_pause_first = -1;
  int          slave_pause_last = -1;
  int          slave_pause_cycles = 0;
  int          slave_beats;
  int          slave_bursts;
  int          slave_outstanding;
  int          slave_errors;

  ipcd_tb_axi_slave u_slave (
    .clk            (clk_quarter_out),
    .aresetn        (m_axi_aresetn),
    .armed          (reset_seen),
    .mode           (slave_mode),
    .seed           (slave_seed),
    .error_beat     (slave_error_beat),
    .pause_first    (slave_pause_first),
    .pause_last     (slave_pause_last),
    .pause_cycles   (slave_pause_cycles),
    .stray_response (stray_inputs),
    .awvalid        (m_axi_awvalid),
    .awready        (m_axi_awready),
    .awaddr         (m_axi_awaddr),
    .awlen          (m_axi_awlen),
    .awsize         (m_axi_awsize),
    .awburst        (m_axi_awburst),
    .wvalid         (m_axi_wvalid),
    .wready         (m_axi_wready),
    .wdata          (m_axi_wdata),
    .wstrb          (m_axi_wstrb),
    .wlast          (m_axi_wlast),
    .bvalid         (m_axi_bvalid),
    .bready         (m_axi_bready),
    .bresp          (m_axi_bresp),
    .beats_accepted (slave_beats),
    .bursts_accepted(slave_bursts),
    .outstanding    (slave_outstanding),
    .error_count    (slave_errors)
  );

  logic        sink_random;
  logic        sink_hold;
  logic [31:0] sink_seed;
  int          sink_taken;
  int          sink_finished;
  int          sink_unfinished;
  int          sink_errors;

  ipcd_tb_batch_sink u_sink (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .armed       (reset_seen),
    .random_mode (sink_random),
    .hold_done   (sink_hold),
    .stray_done  (stray_inputs),
    .stream_ready(s_axis_tready),
    .seed        (sink_seed),
    .batch_valid (qe_batch_valid),
    .batch_ready (qe_batch_ready),
    .batch_data  (qe_batch_data),
    .batch_done  (qe_batch_done),
    .taken       (sink_taken),
    .finished    (sink_finished),
    .unfinished  (sink_unfinished),
    .error_count (sink_errors)
  );

  // errors and end of run
  int    error_count = 0;
  string test_name = "workload";
  string case_name = "workload";
  string case_folder = "tests/cases";
  int    seed_value = 1;
  int    core_reset_min = CORE_RESET_CYCLES;
  bit    register_rules = 1'b0;
  bit    region_rules = 1'b1;
  bit    config_read_back = 1'b0;
  int    start_phase = -1;

  function automatic int total_errors();
    return error_count + slave_errors + sink_errors;
  endfunction

  task automatic finish_run();
    int errors;
    errors = total_errors();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  task automatic report(input string message);
    if (!reset_seen)
      return;
    error_count = error_count + 1;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (total_errors() >= ERROR_LIMIT) begin
      $display("error limit reached");
      finish_run();
    end
  endtask

  // test vectors
  logic [159:0] stream_file [0:MAX_BEATS];
  logic [655:0] write_file [0:MAX_WRITES];
  logic [127:0] descriptor_file [0:MAX_DESCRIPTORS];
  logic [99:0]  dict_file [0:MAX_DICT_READS];
  logic [43:0]  register_file [0:MAX_REGISTERS];
  logic [43:0]  config_file [0:MAX_REGISTERS];
  int stream_count = 0;
  int write_count = 0;
  int descriptor_count = 0;
  int dict_count = 0;
  int register_count = 0;
  int config_count = 0;

  logic [127:0] descriptor_expected [0:MAX_DESCRIPTORS-1];
  logic [31:0]  register_expected [0:MAX_REGISTERS-1];
  logic [31:0]  register_care [0:MAX_REGISTERS-1];
  logic [31:0]  config_shadow [0:1023];
  logic         config_known [0:1023];

  // returns the hex digits of the first record, 0 when there is none, -1 for a missing file
  task automatic record_digits(input string path, output int digits);
    integer fd;
    integer got;
    logic [8*2048-1:0] line;
    int lines;
    int count;
    bit comment;
    digits = -1;
    fd = $fopen(path, "r");
    if (fd == 0)
      return;
    digits = 0;
    lines = 0;
    while (lines < 2) begin
      line = '0;
      got = $fgets(line, fd);
      if (got <= 0)
        break;
      count = 0;
      comment = 1'b0;
      for (int i = 0; i < 2048; i++) begin
        logic [7:0] character;
        character = line[8 * i +: 8];
        if (character == "/")
          comment = 1'b1;
        if ((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
            (character >= "A" && character <= "F"))
          count = count + 1;
      end
      if (comment || count == 0)
        continue;
      lines = lines + 1;
      if (lines == 2)
        digits = count;
    end
    $fclose(fd);
  endtask

  task automatic check_file(input string suffix, input int width, output string path, output bit usable);
    int digits;
    path = {case_folder, "/", case_name, ".", suffix, ".hex"};
    record_digits(path, digits);
    usable = 1'b0;
    if (digits < 0)
      report($sformatf("cannot open %s", path));
    else if (digits > 0 && digits != width / 4)
      report($sformatf("%s has %0d hex digits a record, expected %0d", path, digits, width / 4));
    else
      usable = 1'b1;
  endtask

  task automatic load_case(input string name);
    string path;
    bit usable;
    case_name = name;
    stream_count = 0;
    write_count = 0;
    descriptor_count = 0;
    dict_count = 0;
    register_count = 0;
    config_count = 0;

    check_file("in", 160, path, usable);
    if (usable) begin
      $readmemh(path, stream_file);
      stream_count = int'(stream_file[0]);
    end
    check_file("wr", 656, path, usable);
    if (usable) begin
      $readmemh(path, write_file);
      write_count = int'(write_file[0]);
    end
    check_file("desc", 128, path, usable);
    if (usable) begin
      $readmemh(path, descriptor_file);
      descriptor_count = int'(descriptor_file[0]);
    end
    check_file("dict", 100, path, usable);
    if (usable) begin
      $readmemh(path, dict_file);
      dict_count = int'(dict_file[0]);
    end
    check_file("regs", 44, path, usable);
    if (usable) begin
      $readmemh(path, register_file);
      register_count = int'(register_file[0]);
    end
    check_file("apb", 44, path, usable);
    if (usable) begin
      $readmemh(path, config_file);
      config_count = int'(config_file[0]);
    end

    if (stream_count < 0 || stream_count > MAX_BEATS ||
        write_count < 0 || write_count > MAX_WRITES ||
        descriptor_count < 0 || descriptor_count > MAX_DESCRIPTORS ||
        dict_count < 0 || dict_count > MAX_DICT_READS ||
        register_count < 0 || register_count > MAX_REGISTERS ||
        config_count < 0 || config_count > MAX_REGISTERS) begin
      report($sformatf("case %s is larger than the testbench holds", name));
      finish_run();
    end
    if (stream_count == 0)
      report($sformatf("case %s has no stream beats", name));

    for (int i = 0; i < descriptor_count; i++)
      descriptor_expected[i] = descriptor_file[i + 1];
    for (int i = 0; i < register_count; i++) begin
      register_expected[i] = register_file[i + 1][31:0];
      register_care[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < 1024; i++) begin
      config_shadow[i] = '0;
      config_known[i] = 1'b0;
    end
    for (int i = 0; i < config_count; i++) begin
      config_shadow[config_file[i + 1][43:34]] = config_file[i + 1][31:0];
      config_known[config_file[i + 1][43:34]] = 1'b1;
    end
    $display("case %s: %0d beats, %0d write beats, %0d descriptors, %0d dictionary reads, %0d register reads, %0d configuration writes",
             name, stream_count, write_count, descriptor_count, dict_count, register_count, config_count);
    parse_stream();
  endtask

  // message boundaries in the stream, for the latency figures, the write response test and the cut streams
  int     beat_message [0:MAX_BEATS-1];
  int     message_type [0:MAX_MESSAGES-1];
  longint message_start [0:MAX_MESSAGES-1];
  int     message_stream [0:MAX_MESSAGES-1];
  bit     message_cut [0:MAX_MESSAGES-1];
  // a stream that ends inside a prefix, noted under the index of the next message
  bit     prefix_cut [0:MAX_MESSAGES];
  int     prefix_stream [0:MAX_MESSAGES];
  int     message_count = 0;

  function automatic logic [7:0] stream_byte(input longint position);
    longint beat;
    beat = position >>> 4;
    if (position < 0 || beat >= longint'(stream_count))
      return 8'h00;
    return stream_file[int'(beat) + 1][8 * int'(position & 15) +: 8];
  endfunction

  function automatic logic [15:0] stream_half(input longint position);
    return {stream_byte(position + 1), stream_byte(position)};
  endfunction

  function automatic logic [31:0] stream_word(input longint position);
    return {stream_half(position + 2), stream_half(position)};
  endfunction

  function automatic logic [63:0] stream_double(input longint position);
    return {stream_word(position + 4), stream_word(position)};
  endfunction

  task automatic stream_end(input int first_beat, output longint limit, output int last_beat);
    int kept;
    last_beat = stream_count - 1;
    for (int i = first_beat; i < stream_count; i++) begin
      if (stream_file[i + 1][144]) begin
        last_beat = i;
        break;
      end
    end
    kept = 0;
    for (int i = 0; i < 16; i++)
      if (stream_file[last_beat + 1][128 + i])
        kept = kept + 1;
    limit = longint'(last_beat) * 16 + kept;
  endtask

  task automatic parse_stream();
    longint position;
    longint limit;
    longint meta;
    longint table_position;
    longint vtable;
    longint body_start;
    longint body_length;
    int last_beat;
    int stream_first;
    int message;
    int guard;
    int vtable_size;
    int type_offset;
    int length_offset;
    logic [31:0] marker;
    logic [31:0] length;

    for (int i = 0; i < stream_count; i++)
      beat_message[i] = -1;
    for (int i = 0; i <= MAX_MESSAGES; i++)
      prefix_cut[i] = 1'b0;
    message = 0;
    position = 0;
    guard = 0;
    stream_first = 0;
    stream_end(0, limit, last_beat);
    while (position < longint'(stream_count) * 16 && guard < 4 * MAX_MESSAGES) begin
      guard = guard + 1;
      if (position + 8 > limit) begin
        if (position < limit && message <= MAX_MESSAGES) begin
          prefix_cut[message] = 1'b1;
          prefix_stream[message] = stream_first;
        end
        position = longint'(last_beat + 1) * 16;
        stream_first = last_beat + 1;
        if (last_beat + 1 < stream_count)
          stream_end(last_beat + 1, limit, last_beat);
        continue;
      end
      marker = stream_word(position);
      length = stream_word(position + 4);
      if (marker != 32'hFFFF_FFFF) begin
        position = limit;
        continue;
      end
      if (length == 0) begin
        position = position + 8;
        continue;
      end

      meta = position + 8;
      table_position = meta + longint'(stream_word(meta));
      vtable = table_position - longint'(signed'(stream_word(table_position)));
      type_offset = 0;
      length_offset = 0;
      if (vtable >= meta && vtable + 4 <= meta + longint'(length) && table_position < meta + longint'(length)) begin
        vtable_size = int'(stream_half(vtable));
        if (vtable_size >= 8)
          type_offset = int'(stream_half(vtable + 6));
        if (vtable_size >= 12)
          length_offset = int'(stream_half(vtable + 10));
      end
      if (message < MAX_MESSAGES)
        message_type[message] = (type_offset != 0) ? int'(stream_byte(table_position + type_offset)) : 0;
      body_length = (length_offset != 0) ? longint'(stream_double(table_position + length_offset)) : 0;
      body_start = meta + longint'(length);
      if (message < MAX_MESSAGES) begin
        message_start[message] = position;
        message_stream[message] = stream_first;
        message_cut[message] = body_start > limit ||
                               (body_length >= 0 && body_length < 64'h1_0000_0000 && body_start + body_length > limit);
        // the header type of a cut message is known only when it arrived ahead of tlast
        if (message_cut[message] && (table_position + 4 > limit || vtable + 8 > limit ||
                                     table_position + longint'(type_offset) >= limit))
          message_type[message] = -1;
      end
      if (body_length < 0 || body_start + body_length > limit) begin
        position = limit;
        message = message + 1;
        continue;
      end
      if (body_length > 0 && message < MAX_MESSAGES)
        for (longint beat = body_start >>> 4; beat <= (body_start + body_length - 1) >>> 4; beat++)
          beat_message[int'(beat)] = message;
      position = body_start + body_length;
      message = message + 1;
    end
    message_count = message;
  endtask

  // stream source
  logic [159:0] stream_beat;
  bit     stream_run = 1'b0;
  int     stream_limit = 0;
  int     stream_gap = 0;
  int     stream_index = 0;
  real    accept_time [0:MAX_BEATS-1];
  logic [31:0] stream_random = 32'h2545_F491;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
  end

  always @(posedge clk_core) begin
    int next_index;
    bit hold;
    logic [31:0] state;
    next_index = stream_index;
    hold = 1'b0;
    state = next_random(stream_random);
    stream_random <= state;
    if (!rst_n) begin
      next_index = 0;
    end else if (s_axis_tvalid && s_axis_tready) begin
      accept_time[stream_index] = $realtime;
      next_index = stream_index + 1;
    end else if (s_axis_tvalid) begin
      hold = 1'b1;
    end
    stream_index <= next_index;
    if (!hold) begin
      if (stream_run && next_index < stream_limit && next_index < stream_count &&
          (next_index == 0 || int'(state % 100) >= stream_gap)) begin
        stream_beat = stream_file[next_index + 1];
        s_axis_tvalid <= #(SKEW) 1'b1;
        s_axis_tdata <= #(SKEW) stream_beat[127:0];
        s_axis_tkeep <= #(SKEW) stream_beat[143:128];
        s_axis_tlast <= #(SKEW) stream_beat[144];
      end else begin
        s_axis_tvalid <= #(SKEW) 1'b0;
      end
    end
  end

  // cut streams
  localparam int MAX_CUTS = 16;
  localparam int CUT_QUIET_CYCLES = 1000;
  localparam int CUT_MARGIN_CYCLES = 300;

  bit          cut_checks = 1'b0;
  int          cut_count = 0;
  int          cut_message [0:MAX_CUTS-1];
  bit          cut_prefix [0:MAX_CUTS-1];
  int          cut_start [0:MAX_CUTS-1];
  int          cut_resume [0:MAX_CUTS-1];
  int          cut_writes = 0;
  int          cut_descriptors = 0;
  int          cut_writes_before = 0;
  int          cut_descriptors_before = 0;
  logic [31:0] cut_floor [0:127];

  function automatic bit region_known(input int region);
    return config_known[512 + 4 * region] && config_known[513 + 4 * region] &&
           config_known[514 + 4 * region] && config_known[515 + 4 * region];
  endfunction

  function automatic logic [47:0] region_base(input int region);
    return {config_shadow[513 + 4 * region][15:0], config_shadow[512 + 4 * region][31:6], 6'd0};
  endfunction

  function automatic logic [31:0] region_size(input int region);
    return config_shadow[514 + 4 * region] & 32'hFFFF_FFC0;
  endfunction

  // write beat scoreboard; a W beat may come before its AW, so beats wait here for their address
  localparam int WRITE_QUEUE = 512;

  int           write_index = 0;
  real          last_write_time [0:MAX_MESSAGES-1];
  logic [47:0]  burst_address [0:WRITE_QUEUE-1];
  int           burst_tail = 0;
  int           burst_current = 0;
  int           beat_in_burst = 0;
  logic [576:0] beat_queue [0:WRITE_QUEUE-1];
  real          beat_time [0:WRITE_QUEUE-1];
  int           beat_head = 0;
  int           beat_tail = 0;

  task automatic check_write(input int index, input logic [47:0] address, input logic [576:0] beat, input real accepted);
    logic [655:0] expected;
    int wrong;
    if (index >= write_count) begin
      report($sformatf("write beat %0d at %h beyond the %0d expected", index, address, write_count));
      return;
    end
    expected = write_file[index + 1];
    wrong = 0;
    for (int i = 0; i < 64; i++)
      if (expected[512 + i] && beat[8 * i +: 8] !== expected[8 * i +: 8])
        wrong = wrong + 1;
    if (address !== expected[623:576])
      report($sformatf("write beat %0d (message %0d) at %h, expected %h", index, expected[655:640], address,
                       expected[623:576]));
    if (beat[575:512] !== expected[575:512])
      report($sformatf("write beat %0d (message %0d) strobes %h, expected %h", index, expected[655:640],
                       beat[575:512], expected[575:512]));
    if (wrong != 0)
      report($sformatf("write beat %0d (message %0d) at %h has %0d wrong bytes", index, expected[655:640],
                       expected[623:576], wrong));
    if (expected[639] && int'(expected[655:640]) < MAX_MESSAGES)
      last_write_time[int'(expected[655:640])] = accepted;
  endtask

  always @(posedge clk_quarter_out or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 0;
      burst_tail <= 0;
      burst_current <= 0;
      beat_in_burst <= 0;
      beat_head <= 0;
      beat_tail <= 0;
    end else if (m_axi_aresetn) begin
      int bursts;
      int beats;
      int head;
      int current;
      int offset;
      int index;
      bursts = burst_tail;
      beats = beat_tail;
      head = beat_head;
      current = burst_current;
      offset = beat_in_burst;
      index = write_index;
      if (m_axi_awvalid && m_axi_awready) begin
        burst_address[bursts % WRITE_QUEUE] = m_axi_awaddr;
        bursts = bursts + 1;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        beat_queue[beats % WRITE_QUEUE] = {m_axi_wlast, m_axi_wstrb, m_axi_wdata};
        beat_time[beats % WRITE_QUEUE] = $realtime;
        beats = beats + 1;
        if (beats - head > WRITE_QUEUE)
          report("too many W beats ahead of their AW for the testbench");
      end
      while (head < beats && current < bursts) begin
        check_write(index, burst_address[current % WRITE_QUEUE] + 48'(64 * offset), beat_queue[head % WRITE_QUEUE],
                    beat_time[head % WRITE_QUEUE]);
        index = index + 1;
        if (beat_queue[head % WRITE_QUEUE][576]) begin
          current = current + 1;
          offset = 0;
        end else begin
          offset = offset + 1;
        end
        head = head + 1;
      end
      burst_tail <= bursts;
      beat_tail <= beats;
      beat_head <= head;
      burst_current <= current;
      beat_in_burst <= offset;
      write_index <= index;
    end
  end

  // descriptor scoreboard
  int descriptor_index = 0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      descriptor_index <= 0;
    end else if (qe_batch_valid && qe_batch_ready) begin
      logic [127:0] expected;
      if (descriptor_index >= descriptor_count) begin
        report($sformatf("descriptor %0d beyond the %0d expected: %h", descriptor_index, descriptor_count, qe_batch_data));
      end else begin
        expected = descriptor_expected[descriptor_index];
        if (qe_batch_data !== expected)
          report($sformatf("descriptor %0d is %h, expected %h (sequence %0d, error %0d, expected error %0d)",
                           descriptor_index, qe_batch_data, expected, expected[127:120], qe_batch_data[115:112],
                           expected[115:112]));
      end
      descriptor_index <= descriptor_index + 1;
    end
  end

  // dictionary reads
  logic [99:0] dict_queue [0:DICT_QUEUE-1];
  int          dict_queue_mode [0:DICT_QUEUE-1];
  int          dict_head = 0;
  int          dict_tail = 0;
  int          dict_fill = 0;
  bit          dict_random = 1'b0;
  logic [99:0] dict_presented = '0;
  int          dict_presented_mode = 0;
  logic [99:0] dict_open [0:DICT_OUTSTANDING-1];
  int          dict_open_mode [0:DICT_OUTSTANDING-1];
  int          dict_open_cycle [0:DICT_OUTSTANDING-1];
  int          dict_open_head = 0;
  int          dict_open_tail = 0;
  int          dict_responses = 0;
  int          dict_loose_hits = 0;
  logic [31:0] dict_random_state = 32'h6C07_8965;

  initial begin
    qe_dict_req_valid = 1'b0;
    qe_dict_req_id = '0;
    qe_dict_req_slot = 1'b0;
    qe_dict_req_kind = 1'b0;
    qe_dict_req_index = '0;
  end

  always @(posedge clk_core) begin
    int open_head;
    int open_tail;
    int queue_head;
    logic [99:0] request;
    logic [99:0] expected;
    logic [31:0] state;
    bit present;
    int mode;

    open_head = dict_open_head;
    open_tail = dict_open_tail;
    queue_head = dict_head;
    state = next_random(dict_random_state);
    dict_random_state <= state;

    // responses, in request order; a reset drops every open request
    if (!rst_n) begin
      open_head = 0;
      open_tail = 0;
    end else begin
      if (qe_dict_rsp_valid) begin
        dict_responses <= dict_responses + 1;
        if (open_head == open_tail) begin
          report("dictionary response without a request");
        end else begin
          expected = dict_open[open_head % DICT_OUTSTANDING];
          mode = dict_open_mode[open_head % DICT_OUTSTANDING];
          if (core_cycle - dict_open_cycle[open_head % DICT_OUTSTANDING] != DICT_RESPONSE_CYCLES)
            report($sformatf("dictionary response %0d core cycles after its request, expected %0d",
                             core_cycle - dict_open_cycle[open_head % DICT_OUTSTANDING], DICT_RESPONSE_CYCLES));
          open_head = open_head + 1;
          if (qe_dict_rsp_error === 1'b1 && qe_dict_rsp_data !== 64'd0)
            report($sformatf("dictionary error response with data %h", qe_dict_rsp_data));
          if ($isunknown({qe_dict_rsp_error, qe_dict_rsp_data}))
            report("dictionary response unknown");
          if (mode == DICT_EXACT && ({qe_dict_rsp_error, qe_dict_rsp_data} !== {expected[92], expected[63:0]}))
            report($sformatf("dictionary read id %0d slot %0d kind %0d index %0d gave error %0d data %h, expected error %0d data %h",
                             expected[91:88], expected[84], expected[80], expected[72:64], qe_dict_rsp_error,
                             qe_dict_rsp_data, expected[92], expected[63:0]));
          if (mode == DICT_INVALID && ({qe_dict_rsp_error, qe_dict_rsp_data} !== {1'b1, 64'd0}))
            report($sformatf("dictionary read after reset gave error %0d data %h, expected an invalid version",
                             qe_dict_rsp_error, qe_dict_rsp_data));
          if (mode == DICT_LOOSE && {qe_dict_rsp_error, qe_dict_rsp_data} === {expected[92], expected[63:0]})
            dict_loose_hits <= dict_loose_hits + 1;
        end
      end
      if (qe_dict_req_valid && qe_dict_req_ready) begin
        dict_open[open_tail % DICT_OUTSTANDING] <= dict_presented;
        dict_open_mode[open_tail % DICT_OUTSTANDING] <= dict_presented_mode;
        dict_open_cycle[open_tail % DICT_OUTSTANDING] <= core_cycle;
        open_tail = open_tail + 1;
      end
    end
    dict_open_head <= open_head;
    dict_open_tail <= open_tail;

    // requests are held until accepted, also through a reset
    present = 1'b0;
    if (!(qe_dict_req_valid && !(qe_dict_req_ready && rst_n))) begin
      if (queue_head != dict_tail) begin
        request = dict_queue[queue_head % DICT_QUEUE];
        mode = dict_queue_mode[queue_head % DICT_QUEUE];
        queue_head = queue_head + 1;
        present = 1'b1;
      end else if (dict_random && rst_n && state[2:0] == 3'd0) begin
        if (dict_count > 0)
          request = dict_file[1 + int'((state >> 8) % dict_count)];
        else
          request = {8'd0, state[31:28], 3'd0, state[27], 3'd0, state[26], 7'd0, state[25:17], 64'd0};
        if (state[3])
          request[72:64] = state[16:8];
        mode = DICT_LOOSE;
        present = 1'b1;
      end
      if (present) begin
        qe_dict_req_valid <= #(SKEW) 1'b1;
        qe_dict_req_id <= #(SKEW) request[91:88];
        qe_dict_req_slot <= #(SKEW) request[84];
        qe_dict_req_kind <= #(SKEW) request[80];
        qe_dict_req_index <= #(SKEW) request[72:64];
        dict_presented <= request;
        dict_presented_mode <= mode;
      end else begin
        qe_dict_req_valid <= #(SKEW) 1'b0;
      end
    end
    dict_head <= queue_head;
  end

  task automatic dict_push(input logic [99:0] request, input int mode);
    dict_queue[dict_fill % DICT_QUEUE] = request;
    dict_queue_mode[dict_fill % DICT_QUEUE] = mode;
    dict_fill = dict_fill + 1;
    dict_tail <= #(SKEW) dict_fill;
  endtask

  // reset rules at the ports
  int  core_reset_edges = 0;
  int  since_release = 0;
  bit  first_beat_pending = 1'b0;
  bit  x_armed = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      if (core_reset_edges >= 1) begin
        if (s_axis_tready !== 1'b0)
          report("s_axis_tready high during reset");
        if (qe_dict_req_ready !== 1'b0)
          report("qe_dict_req_ready high during reset");
        if (qe_batch_valid !== 1'b0)
          report("qe_batch_valid high during reset");
        if (qe_dict_rsp_valid !== 1'b0)
          report("qe_dict_rsp_valid high during reset");
      end
      if ((x_armed || core_reset_edges >= 2) && m_axi_aresetn !== 1'b0)
        report("m_axi_aresetn high while rst_n is asserted");
      core_reset_edges <= core_reset_edges + 1;
      since_release <= 0;
      first_beat_pending <= 1'b1;
    end else begin
      core_reset_edges <= 0;
      since_release <= since_release + 1;
      if (first_beat_pending && s_axis_tvalid && s_axis_tready)
        first_beat_pending <= 1'b0;
      else if (first_beat_pending && since_release >= FIRST_BEAT_CYCLES) begin
        if (stream_run)
          report($sformatf("first beat not accepted within %0d core cycles of reset release", FIRST_BEAT_CYCLES));
        first_beat_pending <= 1'b0;
      end
    end
    if (m_axi_aresetn === 1'b0 && (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0))
      report("m_axi_awvalid or m_axi_wvalid high while m_axi_aresetn is low");
  end

  always @(negedge rst_n) begin
    #(0.05);
    if (x_armed && functional_checks && !rst_n && m_axi_aresetn !== 1'b0)
      report("m_axi_aresetn not asserted with rst_n");
  end

  // forwarded clock
  localparam int QUARTER_STOP_CYCLES = 6;
  localparam int QUARTER_RESTART_CYCLES = 5;
  localparam real EDGE_TOLERANCE_NS = 0.001;

  longint quarter_rise_core = -1;
  real    quarter_rise_ns = -1.0;
  longint reset_fall_core = -1;
  longint reset_rise_core = -1;
  bit     quarter_restarted = 1'b1;

  function automatic bit same_time(input real a, input real b);
    return (a - b) < EDGE_TOLERANCE_NS && (b - a) < EDGE_TOLERANCE_NS;
  endfunction

  always @(negedge rst_n)
    reset_fall_core = core_rises;

  always @(posedge rst_n) begin
    if (reset_seen) begin
      reset_rise_core = core_rises;
      quarter_restarted = 1'b0;
    end
  end

  // the divider starts from an arbitrary state, so its spacing is judged from the first release on
  always @(posedge clk_quarter_out) begin
    if (functional_checks) begin
      if (!same_time($realtime, core_rise_ns) || clk_core !== 1'b1)
        report("clk_quarter_out rose apart from a clk_core rising edge");
      if (!rst_n && reset_fall_core >= 0 && core_rises - reset_fall_core > QUARTER_STOP_CYCLES)
        report($sformatf("clk_quarter_out rose %0d core edges after rst_n fell", core_rises - reset_fall_core));
      if (rst_n && !quarter_restarted) begin
        if (core_rises - reset_rise_core > QUARTER_RESTART_CYCLES)
          report($sformatf("clk_quarter_out restarted %0d core edges after rst_n rose", core_rises - reset_rise_core));
        quarter_restarted = 1'b1;
      end else if (reset_rise_core >= 0 && quarter_rise_core >= 0 && core_rises - quarter_rise_core != 4) begin
        report($sformatf("clk_quarter_out rose %0d core edges after its last rising edge",
                         core_rises - quarter_rise_core));
      end
      quarter_rise_core = core_rises;
      quarter_rise_ns = $realtime;
    end
  end

  // gated from clk_core, so high for exactly its high phase
  always @(negedge clk_quarter_out) begin
    if (functional_checks && quarter_rise_ns >= 0.0 && (!same_time($realtime, core_fall_ns) ||
                                                         !same_time($realtime - quarter_rise_ns, core_high_ns)))
      report($sformatf("clk_quarter_out high for %0.3f ns, expected %0.3f ns", $realtime - quarter_rise_ns,
                       core_high_ns));
  end

  always @(negedge clk_core) begin
    #(EDGE_TOLERANCE_NS);
    if (clk_quarter_out !== 1'b0)
      report("clk_quarter_out high while clk_core is low");
  end

  always @(posedge clk_core) begin
    if (rst_n && !quarter_restarted && reset_rise_core >= 0 &&
        core_rises - reset_rise_core > QUARTER_RESTART_CYCLES) begin
      report($sformatf("clk_quarter_out not restarted within %0d core edges of rst_n rising",
                       QUARTER_RESTART_CYCLES));
      quarter_restarted = 1'b1;
    end
  end

  always @(posedge m_axi_aresetn) begin
    if (functional_checks && (!same_time($realtime, core_rise_ns) || clk_quarter_out !== 1'b1))
      report("m_axi_aresetn released apart from a clk_quarter_out rising edge");
  end

  // phase of the stream against clk_quarter_out
  // counted in core edges since its last rising edge, at the edge that takes the first beat behind the configuration.
  // at a rising edge the count is 0 or 4, whichever process runs first
  localparam int QUARTER_PHASES = 4;

  int stream_phase = -1;

  function automatic int quarter_phase();
    return int'((core_rises - quarter_rise_core) % QUARTER_PHASES);
  endfunction

  always @(posedge clk_core) begin
    if (!rst_n)
      stream_phase <= -1;
    else if (s_axis_tvalid && s_axis_tready && stream_index == 1)
      stream_phase <= quarter_phase();
  end

  // no unknown control output once the first reset has acted
  always @(posedge clk_core) begin
    if (x_armed) begin
      if ($isunknown({s_axis_tready, qe_batch_valid, qe_dict_req_ready, qe_dict_rsp_valid, m_axi_aresetn,
                      m_axi_awvalid, m_axi_wvalid, m_axi_bready, clk_quarter_out}))
        report($sformatf("unknown control output: tready %b batch_valid %b dict_ready %b rsp_valid %b aresetn %b awvalid %b wvalid %b bready %b clk_quarter_out %b",
                         s_axis_tready, qe_batch_valid, qe_dict_req_ready, qe_dict_rsp_valid, m_axi_aresetn,
                         m_axi_awvalid, m_axi_wvalid, m_axi_bready, clk_quarter_out));
      if (qe_batch_valid === 1'b1 && $isunknown(qe_batch_data))
        report("descriptor data unknown while valid");
    end
  end

  always @(posedge pclk) begin
    if (x_armed && $isunknown({apb_pready, apb_pslverr, apb_irq}))
      report($sformatf("unknown APB output: pready %b pslverr %b irq %b", apb_pready, apb_pslverr, apb_irq));
  end

  // APB master
  int presetn_low_edges = 0;
  int apb_completions = 0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      if (presetn_low_edges >= 1 && apb_psel && apb_penable && apb_pready === 1'b1)
        report("APB transfer completed while presetn is asserted");
      if (presetn_low_edges >= 1 && x_armed && apb_irq !== 1'b0)
        report("apb_irq high while presetn is asserted");
      presetn_low_edges <= presetn_low_edges + 1;
    end else begin
      presetn_low_edges <= 0;
    end
  end

  // wait states are judged only for accesses that start well clear of any reset edge
  localparam int APB_REGISTER_WAITS = 5;
  localparam int APB_REGION_WAITS = 7;
  localparam real APB_QUIET_NS = 50.0;

  real reset_edge_ns = 0.0;

  always @(posedge rst_n or negedge rst_n or posedge presetn or negedge presetn)
    reset_edge_ns = $realtime;

  // at_edge starts the setup phase on the current edge; an access cut by presetn leaves an access phase
  // presented through the reset, which must not complete
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, input bit at_edge,
                            output logic [31:0] read_data, output logic error, output bit completed);
    int waits;
    real start_ns;
    completed = 1'b0;
    read_data = '0;
    error = 1'b0;
    if (!at_edge) begin
      @(posedge pclk);
      while (!presetn)
        @(posedge pclk);
    end
    apb_psel <= #(SKEW) 1'b1;
    apb_penable <= #(SKEW) 1'b0;
    apb_pwrite <= #(SKEW) write;
    apb_paddr <= #(SKEW) address;
    apb_pwdata <= #(SKEW) data;
    @(posedge pclk);
    if (!presetn) begin
      apb_penable <= #(SKEW) 1'b1;
      return;
    end
    apb_penable <= #(SKEW) 1'b1;
    start_ns = $realtime;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (!presetn)
        return;
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        completed = 1'b1;
        apb_completions <= #(SKEW) apb_completions + 1;
        apb_psel <= #(SKEW) 1'b0;
        apb_penable <= #(SKEW) 1'b0;
        if (!write && error !== 1'b1 && $isunknown(read_data))
          report($sformatf("APB read of %h returned unknown data", address));
        if (reset_edge_ns < start_ns - APB_QUIET_NS) begin
          if (address < 12'h800 && waits != APB_REGISTER_WAITS)
            report($sformatf("APB access to %h took %0d wait states, expected %0d", address, waits,
                             APB_REGISTER_WAITS));
          if (address >= 12'h800 && waits > APB_REGION_WAITS)
            report($sformatf("APB access to region entry %h took %0d wait states, at most %0d", address, waits,
                             APB_REGION_WAITS));
        end
        return;
      end
      waits = waits + 1;
      if (waits > APB_WAIT_LIMIT) begin
        report($sformatf("APB access to %h not completed after %0d pclk cycles", address, waits));
        apb_psel <= #(SKEW) 1'b0;
        apb_penable <= #(SKEW) 1'b0;
        return;
      end
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    bit completed;
    apb_access(1'b1, address, data, 1'b0, read_data, error, completed);
    if (completed && error !== 1'b0)
      report($sformatf("APB write of %h to %h gave pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    bit completed;
    apb_access(1'b0, address, 32'd0, 1'b0, data, error, completed);
  endtask

  // read-back masks of the writable fields
  function automatic logic [31:0] register_mask(input logic [11:0] address);
    if (address == 12'h004)
      return 32'h0000_0001;
    if (address >= 12'h100 && address < 12'h180)
      return 32'h0000_FFFF;
    if (address >= 12'h800)
      return (address[3:0] == 4'h4) ? 32'h0000_FFFF : 32'hFFFF_FFC0;
    return 32'hFFFF_FFFF;
  endfunction

  task automatic first_apb_access(input bit at_edge);
    logic [31:0] data;
    logic error;
    bit completed;
    int tries;
    tries = 0;
    do begin
      apb_access(1'b0, 12'h000, 32'd0, at_edge && tries == 0, data, error, completed);
      tries = tries + 1;
      if (completed && error === 1'b0 && data !== ID_VALUE)
        report($sformatf("ID read %h after reset", data));
    end while (completed && error === 1'b1 && tries < 8);
    if (!completed || error !== 1'b0)
      report("APB accesses still refused after reset release");
  endtask

  task automatic apply_config();
    for (int i = 0; i < config_count; i++)
      apb_write(config_file[i + 1][43:32], config_file[i + 1][31:0]);
  endtask

  // newest first, so that the last region entry accessed is the first one written
  task automatic read_back_config();
    logic [11:0] address;
    logic [31:0] data;
    logic error;
    for (int i = config_count - 1; i >= 0; i--) begin
      address = config_file[i + 1][43:32];
      apb_read(address, data, error);
      if (error !== 1'b0)
        report($sformatf("configuration read of %h gave pslverr", address));
      else if ((data & register_mask(address)) !== (config_shadow[address[11:2]] & register_mask(address)))
        report($sformatf("configuration register %h reads %h, written %h", address, data,
                         config_shadow[address[11:2]]));
    end
  endtask

  // random reads during traffic check what cannot change, and counters never go back
  logic [31:0] counter_seen [0:15];
  logic [31:0] apb_random_state = 32'h0BAD_5EED;

  task automatic random_apb_read();
    logic [11:0] address;
    logic [31:0] data;
    logic error;
    logic [31:0] state;
    int pick;
    state = next_random(apb_random_state);
    apb_random_state = state;
    pick = int'(state % 8);
    if (pick < 3 && config_count > 0)
      address = config_file[1 + int'((state >> 8) % config_count)][43:32];
    else if (pick < 6)
      address = 12'h010 + 12'(4 * int'((state >> 8) % 5));
    else if (pick == 6)
      address = 12'h000;
    else
      address = UNMAPPED_ADDRESS;
    apb_read(address, data, error);
    if (address == UNMAPPED_ADDRESS) begin
      if (error !== 1'b1 || data !== 32'd0)
        report($sformatf("unmapped read gave pslverr %b data %h", error, data));
    end else if (error !== 1'b0) begin
      report($sformatf("APB read of %h during traffic gave pslverr", address));
    end else if (address == 12'h000) begin
      if (data !== ID_VALUE)
        report($sformatf("ID read %h during traffic", data));
    end else if (address >= 12'h010 && address <= 12'h020) begin
      if (data < counter_seen[address[5:2]])
        report($sformatf("counter %h went back from %0d to %0d", address, counter_seen[address[5:2]], data));
      counter_seen[address[5:2]] = data;
    end else if (address >= 12'h800 && address[3:0] == 4'hC) begin
      if ((data & register_mask(address)) < (config_shadow[address[11:2]] & register_mask(address)))
        report($sformatf("region offset %h read %h below its start %h", address, data, config_shadow[address[11:2]]));
    end else if (config_known[address[11:2]]) begin
      if ((data & register_mask(address)) !== (config_shadow[address[11:2]] & register_mask(address)))
        report($sformatf("register %h read %h during traffic, written %h", address, data, config_shadow[address[11:2]]));
    end
  endtask

  // region entries written again with their own values during traffic. the stream stops ahead of each record
  // batch until the write beats of the messages ahead of it are out, so that the command builder is free for the
  // batch. a write starts just behind a pclk edge, and the batch's metadata then streams without gaps from a swept
  // number of core cycles later, so that the write's turn at the region port sweeps over the cycle in which the
  // walker gives the command builder the batch's first region. random reads fill the gaps
  localparam int REWRITE_DELAY = 22;
  localparam int REWRITE_SWEEP = 8;
  localparam int REWRITE_MARGIN = 160;

  bit          region_rewrites = 1'b0;
  int          rewrite_beat [0:MAX_MESSAGES-1];
  int          rewrite_writes [0:MAX_MESSAGES-1];
  int          rewrite_batches = 0;
  int          rewrite_next = 0;
  int          rewrite_count = 0;
  logic [11:0] rewrite_entry [0:1023];
  int          rewrite_entries = 0;

  task automatic find_rewrites();
    rewrite_batches = 0;
    rewrite_next = 0;
    rewrite_count = 0;
    for (int m = 1; m < message_count && m < MAX_MESSAGES; m++)
      if (message_type[m] == 3 && !message_cut[m]) begin
        // a beat shared with the body ahead goes in, so that the writes ahead can finish
        rewrite_beat[rewrite_batches] = int'((message_start[m] + 15) >>> 4);
        rewrite_writes[rewrite_batches] = writes_before(m);
        rewrite_batches = rewrite_batches + 1;
      end
    rewrite_entries = 0;
    for (int i = 0; i < config_count; i++)
      if (config_file[i + 1][43:32] >= 12'h800 &&
          (config_file[i + 1][35:32] == 4'h0 || config_file[i + 1][35:32] == 4'h8)) begin
        rewrite_entry[rewrite_entries] = config_file[i + 1][43:32];
        rewrite_entries = rewrite_entries + 1;
      end
  endtask

  task automatic rewrite_region();
    logic [11:0] address;
    int delay;
    int gap;
    while (rewrite_next < rewrite_batches && rewrite_beat[rewrite_next] < stream_index)
      rewrite_next = rewrite_next + 1;
    if (rewrite_next >= rewrite_batches || rewrite_entries == 0 ||
        rewrite_beat[rewrite_next] - stream_index > REWRITE_MARGIN) begin
      random_apb_read();
      return;
    end
    stream_limit <= #(SKEW) rewrite_beat[rewrite_next];
    while (stream_index < rewrite_beat[rewrite_next] || write_index < rewrite_writes[rewrite_next])
      @(posedge clk_core);
    @(posedge pclk);
    @(posedge clk_core);
    delay = REWRITE_DELAY + (3 * rewrite_count) % REWRITE_SWEEP;
    address = rewrite_entry[rewrite_count % rewrite_entries];
    gap = stream_gap;
    fork
      apb_write(address, config_shadow[address[11:2]]);
      begin
        repeat (delay) @(posedge clk_core);
        stream_gap <= #(SKEW) 0;
        stream_limit <= #(SKEW) stream_count;
      end
    join
    stream_gap <= #(SKEW) gap;
    rewrite_next = rewrite_next + 1;
    rewrite_count = rewrite_count + 1;
  endtask

  // progress watchdog
  int  idle_cycles = 0;
  longint progress_last = 0;
  real time_limit_ns = 4.0e6;

  always @(posedge clk_core) begin
    longint progress;
    progress = longint'(stream_index) + 3 * longint'(write_index) + 5 * longint'(descriptor_index) +
               7 * longint'(dict_responses) + 11 * longint'(apb_completions) + 13 * longint'(sink_finished) +
               17 * longint'(core_reset_edges);
    if (progress != progress_last)
      idle_cycles <= 0;
    else
      idle_cycles <= idle_cycles + 1;
    progress_last <= progress;
    if (idle_cycles > WATCHDOG_CYCLES) begin
      report($sformatf("watchdog: no progress for %0d core cycles (beats %0d of %0d, writes %0d of %0d, descriptors %0d of %0d)",
                       idle_cycles, stream_index, stream_count, write_index, write_count, descriptor_index,
                       descriptor_count));
      finish_run();
    end
    if ($realtime > time_limit_ns) begin
      report("watchdog: simulated time limit reached");
      finish_run();
    end
  end

  // pass control
  real pass_start_ns = 0.0;

  function automatic bit pass_complete();
    return stream_index >= stream_count && write_index >= write_count && descriptor_index >= descriptor_count &&
           slave_outstanding == 0 && sink_unfinished == 0 && !s_axis_tvalid;
  endfunction

  task automatic set_traffic(input bit random_traffic);
    stream_gap <= #(SKEW) random_traffic ? 30 : 0;
    slave_mode <= #(SKEW) random_traffic ? 2'd1 : 2'd0;
    sink_random <= #(SKEW) random_traffic;
  endtask

  // called in the last cycle of a reset, so that every port is offered a transfer in the first cycle after it
  task automatic prepare_pass();
    stream_run <= #(SKEW) 1'b1;
    stream_limit <= #(SKEW) 1;
    for (int i = 0; i < 16; i++)
      counter_seen[i] = '0;
    if (dict_head == dict_tail)
      dict_push({8'd1, 4'd0, 4'd0, 4'd0, 16'd0, 64'd0}, DICT_INVALID);
  endtask

  // the register file is back at its reset values after rst_n
  task automatic begin_pass(input bit at_edge);
    logic [31:0] data;
    logic error;
    first_apb_access(at_edge);
    apb_read(12'h004, data, error);
    if (error !== 1'b0 || data !== 32'd0)
      report($sformatf("IRQ_ENABLE %h after reset, pslverr %b", data, error));
    apb_read(12'h008, data, error);
    if (error !== 1'b0 || data !== 32'd0)
      report($sformatf("ERROR_STATUS %h after reset, pslverr %b", data, error));
    apply_config();
    if (config_read_back)
      read_back_config();
    // the first beat behind the configuration is taken two core edges after the release
    @(posedge clk_core);
    while (start_phase >= 0 && quarter_phase() != (start_phase + 2) % QUARTER_PHASES)
      @(posedge clk_core);
    stream_limit <= #(SKEW) (cut_checks && cut_count > 0) ? cut_start[0] : stream_count;
    pass_start_ns = $realtime;
  endtask

  task automatic wait_pass(input bit random_apb);
    while (!pass_complete()) begin
      if (region_rewrites)
        rewrite_region();
      else if (random_apb)
        random_apb_read();
      else
        @(posedge clk_core);
    end
  endtask

  task automatic settle();
    int writes;
    int descriptors;
    writes = write_index;
    descriptors = descriptor_index;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    if (write_index != writes || descriptor_index != descriptors)
      report("write beats or descriptors after the expected end");
    if (beat_head != beat_tail || burst_current != burst_tail)
      report($sformatf("%0d W beats without an AW and %0d AW without W beats at the end", beat_tail - beat_head,
                       burst_tail - burst_current));
  endtask

  task automatic final_checks();
    logic [31:0] data;
    logic error;
    logic [31:0] status;
    logic [31:0] enable;
    int waits;

    // dictionary contents
    for (int i = 0; i < dict_count; i++)
      dict_push(dict_file[i + 1], DICT_EXACT);
    @(posedge clk_core);
    waits = 0;
    while ((dict_head != dict_tail || dict_open_head != dict_open_tail || qe_dict_req_valid) && waits < 100000) begin
      @(posedge clk_core);
      waits = waits + 1;
    end
    if (waits >= 100000)
      report("dictionary reads not answered");

    // registers
    status = '0;
    enable = '0;
    for (int i = 0; i < register_count; i++) begin
      apb_read(register_file[i + 1][43:32], data, error);
      if (error !== 1'b0)
        report($sformatf("register %h read gave pslverr", register_file[i + 1][43:32]));
      else if ((data & register_care[i]) !== (register_expected[i] & register_care[i]))
        report($sformatf("register %h is %h, expected %h", register_file[i + 1][43:32], data, register_expected[i]));
      if (register_file[i + 1][43:32] == 12'h008)
        status = data;
      if (register_file[i + 1][43:32] == 12'h004)
        enable = data;
    end
    apb_read(UNMAPPED_ADDRESS, data, error);
    if (error !== 1'b1 || data !== 32'd0)
      report($sformatf("unmapped read gave pslverr %b data %h", error, data));
    apb_read(12'h008, status, error);
    apb_read(12'h004, enable, error);
    repeat (4) @(posedge pclk);
    if (apb_irq !== (status != 0 && enable[0]))
      report($sformatf("apb_irq %b with ERROR_STATUS %h and IRQ_ENABLE %h", apb_irq, status, enable));
    if (!register_rules)
      return;

    // rewriting base and size keeps each offset, and an offset write replaces it
    for (int i = 0; i < config_count; i++)
      if (region_rules && config_file[i + 1][43:32] >= 12'h800 && config_file[i + 1][35:32] != 4'hC)
        apb_write(config_file[i + 1][43:32], config_file[i + 1][31:0]);
    for (int i = 0; i < register_count && region_rules; i++) begin
      logic [11:0] address;
      address = register_file[i + 1][43:32];
      if (address >= 12'h800 && address[3:0] == 4'hC) begin
        apb_read(address, data, error);
        if (error !== 1'b0 || (data & register_mask(address)) !== (register_expected[i] & register_mask(address)))
          report($sformatf("region offset %h reads %h after its base and size were written again, expected %h",
                           address, data, register_expected[i]));
        apb_write(address, config_shadow[address[11:2]] + 32'h40);
        apb_read(address, data, error);
        if (error !== 1'b0 || (data & register_mask(address)) !== ((config_shadow[address[11:2]] + 32'h40) & register_mask(address)))
          report($sformatf("region offset %h reads %h after a write of %h", address, data,
                           config_shadow[address[11:2]] + 32'h40));
      end
    end

    // a write to ID is ignored, and ERROR_STATUS clears by writing ones
    apb_write(12'h000, 32'hFFFF_FFFF);
    apb_read(12'h000, data, error);
    if (error !== 1'b0 || data !== ID_VALUE)
      report($sformatf("ID reads %h after a write to it", data));
    apb_write(12'h008, status);
    apb_read(12'h008, data, error);
    if (error !== 1'b0 || data !== 32'd0)
      report($sformatf("ERROR_STATUS %h after writing back %h", data, status));
    repeat (4) @(posedge pclk);
    if (apb_irq !== 1'b0)
      report("apb_irq still high after ERROR_STATUS was cleared");
  endtask

  task automatic run_clean_pass(input bit random_apb);
    begin_pass(1'b0);
    wait_pass(random_apb);
    dict_random = 1'b0;
    settle();
    final_checks();
  endtask

  // resets
  task automatic core_reset_pulse(input int cycles);
    @(posedge clk_core);
    rst_n <= #(SKEW) 1'b0;
    repeat (cycles - 1) @(posedge clk_core);
    prepare_pass();
    @(posedge clk_core);
    rst_n <= #(SKEW) 1'b1;
  endtask

  task automatic both_reset_pulse();
    @(posedge clk_core);
    rst_n <= #(SKEW) 1'b0;
    presetn <= #(SKEW) 1'b0;
    fork
      begin
        repeat (core_reset_min - 1) @(posedge clk_core);
        prepare_pass();
        @(posedge clk_core);
        rst_n <= #(SKEW) 1'b1;
      end
      begin
        #(10.0 * APB_RESET_CYCLES);
        @(posedge pclk);
        presetn <= #(SKEW) 1'b1;
      end
    join
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // figures
  int  body_last_beat [0:MAX_MESSAGES-1];

  task automatic body_figures(input int limit, input string label, output real beats_per_cycle, output int latency,
                              output int worst);
    int measured;
    longint beats;
    longint cycles;
    int first;
    int message;
    beats = 0;
    cycles = 0;
    first = -1;
    for (int i = 0; i < stream_count; i++) begin
      if (stream_file[i + 1][152]) begin
        if (first < 0)
          first = i;
        if (stream_file[i + 1][153]) begin
          beats = beats + (i - first + 1);
          cycles = cycles + longint'($floor((accept_time[i] - accept_time[first]) / period_ns + 0.5)) + 1;
          first = -1;
        end
      end
    end
    beats_per_cycle = (cycles > 0) ? real'(beats) / real'(cycles) : 0.0;

    for (int m = 0; m < MAX_MESSAGES; m++)
      body_last_beat[m] = -1;
    for (int i = 0; i < stream_count; i++) begin
      message = beat_message[i];
      if (stream_file[i + 1][152] && message < 0)
        report($sformatf("body beat %0d lies in no message of the stream", i));
      if (message >= 0 && message < MAX_MESSAGES)
        body_last_beat[message] = i;
    end
    latency = 0;
    measured = 0;
    worst = -1;
    for (int i = 0; i < write_count; i++) begin
      message = int'(write_file[i + 1][655:640]);
      if (write_file[i + 1][639] && message < MAX_MESSAGES) begin
        if (body_last_beat[message] < 0 || !stream_file[body_last_beat[message] + 1][153]) begin
          report($sformatf("message %0d has writes but no last body beat in the stream", message));
        end else begin
          int cycles_to_write;
          cycles_to_write = int'($floor((last_write_time[message] - accept_time[body_last_beat[message]]) / period_ns + 0.5));
          measured = measured + 1;
          if (limit > 0 && cycles_to_write > limit)
            report($sformatf("%smessage %0d: last W beat %0d core cycles after its last body beat, limit %0d", label,
                             message, cycles_to_write, limit));
          if (cycles_to_write > latency) begin
            latency = cycles_to_write;
            worst = message;
          end
        end
      end
    end
    if (measured == 0)
      report("no message with body writes to measure latency on");
    else
      $display("%slatency measured on %0d messages, largest on message %0d", label, measured, worst);
  endtask

  // the stream at every phase of clk_quarter_out: the first pass starts as a single pass does, and each later one
  // follows both resets and starts one phase further on
  int pass_phase [0:QUARTER_PHASES-1];

  task automatic run_phase_passes(output real beats_per_cycle, output int latency);
    real pass_beats;
    int pass_latency;
    int pass_worst;
    int worst_pass;
    int worst_message;
    int passes;

    beats_per_cycle = 0.0;
    latency = 0;
    worst_pass = 0;
    worst_message = -1;
    for (int pass = 0; pass < QUARTER_PHASES; pass++) begin
      if (pass > 0) begin
        stream_run <= #(SKEW) 1'b0;
        @(posedge clk_core);
        both_reset_pulse();
        register_rules = 1'b0;
        start_phase = (pass_phase[0] + pass) % QUARTER_PHASES;
      end
      run_clean_pass(1'b0);
      pass_phase[pass] = stream_phase;
      body_figures(BODY_LATENCY_LIMIT, $sformatf("pass %0d: ", pass), pass_beats, pass_latency, pass_worst);
      $display("pass %0d: stream at phase %0d of clk_quarter_out, %0.4f body beats a cycle, latency %0d on message %0d",
               pass, pass_phase[pass], pass_beats, pass_latency, pass_worst);
      if (pass == 0 || pass_beats < beats_per_cycle)
        beats_per_cycle = pass_beats;
      if (pass == 0 || pass_latency > latency) begin
        latency = pass_latency;
        worst_pass = pass;
        worst_message = pass_worst;
      end
    end
    start_phase = -1;

    for (int phase = 0; phase < QUARTER_PHASES; phase++) begin
      passes = 0;
      for (int pass = 0; pass < QUARTER_PHASES; pass++)
        if (pass_phase[pass] == phase)
          passes = passes + 1;
      if (passes != 1)
        report($sformatf("phase %0d of clk_quarter_out reached in %0d passes, expected 1", phase, passes));
    end
    $display("largest latency %0d core cycles, on message %0d in pass %0d at phase %0d", latency, worst_message,
             worst_pass, pass_phase[worst_pass]);
  endtask

  // drain of a batch of one-line buffers, one in each region, taken as the case's message with the most write
  // beats, and the cycles in which the stream behind it offers a beat that s_axis_tready refuses
  localparam int DRAIN_BUFFERS = 128;

  int drain_message = -1;
  int drain_body_beat = -1;
  int drain_last_write = -1;
  int drain_stalls = 0;

  always @(posedge clk_core) begin
    if (rst_n && drain_message >= 0 && stream_index > drain_body_beat && beat_tail <= drain_last_write &&
        s_axis_tvalid && !s_axis_tready)
      drain_stalls <= drain_stalls + 1;
  end

  task automatic find_drain_batch();
    int beats;
    int most;
    int regions;
    int region;
    bit used [0:127];
    int message;
    int body_beats;

    most = 0;
    for (int m = 0; m < message_count && m < MAX_MESSAGES; m++) begin
      beats = 0;
      for (int i = 0; i < write_count; i++)
        if (int'(write_file[i + 1][655:640]) == m)
          beats = beats + 1;
      if (beats > most) begin
        most = beats;
        drain_message = m;
      end
    end

    for (int r = 0; r < 128; r++)
      used[r] = 1'b0;
    regions = 0;
    for (int i = 0; i < write_count; i++) begin
      message = int'(write_file[i + 1][655:640]);
      if (message == drain_message) begin
        drain_last_write = i;
        region = -1;
        for (int r = 0; r < 128; r++)
          if (region_known(r) && write_file[i + 1][623:576] >= region_base(r) &&
              write_file[i + 1][623:576] < region_base(r) + 48'(region_size(r)))
            region = r;
        if (region >= 0 && !used[region]) begin
          used[region] = 1'b1;
          regions = regions + 1;
        end
      end
    end
    // the testbench numbers the messages from the stream, also those behind a lost walk that the model does not
    // count, so the batch must also have a body that holds its buffers
    body_beats = 0;
    for (int i = 0; i < stream_count; i++) begin
      if (beat_message[i] == drain_message && stream_file[i + 1][152]) begin
        body_beats = body_beats + 1;
        if (stream_file[i + 1][153])
          drain_body_beat = i;
      end
    end

    if (drain_message < 0 || most != DRAIN_BUFFERS || regions != DRAIN_BUFFERS || drain_body_beat < 0 || message_type[drain_message] != 3 ||
        body_beats < 4 * DRAIN_BUFFERS) begin
      report($sformatf("case %s has no batch of %0d one-line buffers in as many regions (message %0d, %0d write beats in %0d regions, %0d body beats)",
                       case_name, DRAIN_BUFFERS, drain_message, most, regions, body_beats));
      drain_message = -1;
    end
  endtask

  task automatic drain_figures();
    int cycles;
    int next;
    int next_cycles;
    int message;
    if (drain_message < 0)
      return;
    cycles = int'($floor((last_write_time[drain_message] - accept_time[drain_body_beat]) / period_ns + 0.5));
    next = -1;
    for (int i = drain_last_write + 1; i < write_count && next < 0; i++) begin
      message = int'(write_file[i + 1][655:640]);
      if (write_file[i + 1][639])
        next = message;
    end
    next_cycles = 0;
    for (int i = stream_count - 1; i >= 0 && next >= 0; i--) begin
      if (beat_message[i] == next && stream_file[i + 1][153]) begin
        next_cycles = int'($floor((last_write_time[next] - accept_time[i]) / period_ns + 0.5));
        break;
      end
    end
    $display("drain: message %0d, last of %0d one-line W beats %0d core cycles after its last body beat, %0d cycles of them with a beat refused, message %0d behind it %0d cycles",
             drain_message, DRAIN_BUFFERS, cycles, drain_stalls, next, next_cycles);
    $display("FIGURE rejected_batch_drain_cycles %0d", cycles);
    $display("FIGURE rejected_batch_stall_cycles %0d", drain_stalls);
    drain_message = -1;
  endtask

  // write response test: one burst of a clean record batch answers SLVERR
  task automatic inject_write_error(output bit armed);
    int batch;
    int target;
    int message;
    armed = 1'b0;
    target = -1;
    for (int i = 0; i < write_count && target < 0; i++) begin
      message = int'(write_file[i + 1][655:640]);
      if (message < message_count && message_type[message] == 3) begin
        batch = 0;
        for (int m = 0; m < message; m++)
          if (message_type[m] == 3)
            batch = batch + 1;
        if (batch < descriptor_count && descriptor_expected[batch][115:112] == 4'd0 &&
            descriptor_expected[batch][127:120] == 8'(batch))
          target = i;
      end
    end
    if (target < 0) begin
      report($sformatf("case %s has no clean record batch with writes for the write response test", case_name));
      return;
    end
    descriptor_expected[batch][115:112] = 4'd13;
    for (int i = 0; i < register_count; i++) begin
      case (register_file[i + 1][43:32])
        12'h008: register_expected[i] = register_expected[i] | 32'h0000_2000;
        12'h00C: begin
          if (register_expected[i][3:0] == 4'd0) begin
            register_expected[i] = {8'd0, write_file[target + 1][655:640], 8'd13};
          end else begin
            register_care[i] = 32'd0;
          end
        end
        12'h020: register_expected[i] = register_expected[i] + 1;
        default: ;
      endcase
    end
    slave_error_beat <= #(SKEW) target;
    $display("write response test: SLVERR on the burst of write beat %0d, message %0d, batch %0d",
             target, int'(write_file[target + 1][655:640]), batch);
    armed = 1'b1;
  endtask

  // with qe_batch_done withheld the walker stops before the 33rd unfinished batch,
  // so exactly 32 descriptors come out while the stream stands
  localparam int UNFINISHED_LIMIT = 32;
  localparam int HELD_QUIET_CYCLES = 3000;
  // a 33rd descriptor would follow at the pace of the stream, well inside the margin
  localparam int HELD_MARGIN_CYCLES = 300;

  task automatic run_held_pass();
    int quiet;
    int seen;
    begin_pass(1'b0);
    sink_hold <= #(SKEW) 1'b1;
    quiet = 0;
    seen = descriptor_index;
    while (quiet < (descriptor_index >= UNFINISHED_LIMIT ? HELD_MARGIN_CYCLES : HELD_QUIET_CYCLES) &&
           !pass_complete()) begin
      @(posedge clk_core);
      quiet = (descriptor_index == seen) ? quiet + 1 : 0;
      seen = descriptor_index;
    end
    if (descriptor_count >= UNFINISHED_LIMIT && descriptor_index != UNFINISHED_LIMIT)
      report($sformatf("%0d descriptors released with qe_batch_done withheld, expected %0d", descriptor_index,
                       UNFINISHED_LIMIT));
    $display("qe_batch_done withheld: %0d descriptors released", descriptor_index);
    sink_hold <= #(SKEW) 1'b0;
    wait_pass(1'b0);
    settle();
    final_checks();
  endtask

  // the hold must stop the command path ahead of a record batch with two dictionary batches right behind it, both
  // taken in full, so that on release the second finishes its walk while the buffers of the first are passed on
  task automatic check_held_batch();
    int held;
    int last_beat;
    if (beat_tail >= write_count) begin
      report("every write beat came with the write responses withheld");
      return;
    end
    held = int'(write_file[beat_tail + 1][655:640]);
    if (beat_tail > 0 && int'(write_file[beat_tail][655:640]) == held)
      report($sformatf("message %0d stopped after some of its write beats, with the write responses withheld", held));
    if (held + 2 >= message_count || held + 2 >= MAX_MESSAGES || message_type[held] != 3 ||
        message_type[held + 1] != 2 || message_type[held + 2] != 2) begin
      report($sformatf("the write responses withheld stop ahead of message %0d, which is not a record batch with two dictionary batches behind it",
                       held));
      return;
    end
    last_beat = -1;
    for (int i = 0; i < stream_count; i++)
      if (beat_message[i] == held + 2)
        last_beat = i;
    if (last_beat < 0 || !stream_file[last_beat + 1][153])
      report($sformatf("dictionary batch %0d has no body in the stream", held + 2));
    else if (stream_index <= last_beat)
      report($sformatf("the stream stood at beat %0d with the write responses withheld, short of beat %0d that ends dictionary batch %0d",
                       stream_index, last_beat, held + 2));
    $display("write responses withheld: %0d write beats ahead of record batch %0d, dictionary batches %0d and %0d end at beat %0d",
             beat_tail, held, held + 1, held + 2, last_beat);
  endtask

  // with the write responses withheld no event passes that of the first record batch, so the dictionary batches'
  // completions back up into the store, and the command path and then the stream stand still
  task automatic run_response_held_pass();
    int quiet;
    int seen;
    slave_mode <= #(SKEW) 2'd3;
    begin_pass(1'b0);
    quiet = 0;
    seen = stream_index;
    while (quiet < HELD_QUIET_CYCLES && stream_index < stream_count) begin
      @(posedge clk_core);
      quiet = (stream_index == seen) ? quiet + 1 : 0;
      seen = stream_index;
    end
    if (stream_index >= stream_count)
      report("stream ran to its end with the write responses withheld");
    if (descriptor_index != 0)
      report($sformatf("%0d descriptors released with the write responses withheld", descriptor_index));
    $display("write responses withheld: stream stood at beat %0d of %0d", stream_index, stream_count);
    check_held_batch();
    slave_mode <= #(SKEW) 2'd0;
    wait_pass(1'b0);
    dict_random = 1'b0;
    settle();
    final_checks();
  endtask

  // cut streams: the stream stops ahead of each cut stream and again ahead of the first record batch behind the
  // cut, until the block is quiet, so that the beats and descriptors in between can only be the cut message's
  task automatic add_cut(input int message, input bit prefix, input int first_beat);
    int resume;
    if (cut_count == MAX_CUTS) begin
      report($sformatf("case %s cuts more than %0d messages", case_name, MAX_CUTS));
      return;
    end
    if (!prefix && !(message_type[message] inside {1, 2, 3}))
      report($sformatf("message %0d is cut with header type %0d", message, message_type[message]));
    resume = stream_count;
    for (int n = prefix ? message : message + 1; n < message_count && n < MAX_MESSAGES && resume == stream_count; n++)
      if (message_type[n] == 3 && !message_cut[n])
        resume = int'(message_start[n] >>> 4);
    cut_message[cut_count] = message;
    cut_prefix[cut_count] = prefix;
    cut_start[cut_count] = first_beat;
    cut_resume[cut_count] = resume;
    // the first beat goes in with the reset, ahead of any stop
    if (first_beat == 0 || (cut_count > 0 && first_beat < cut_resume[cut_count - 1]))
      report($sformatf("message %0d is cut in the first stream or ahead of the record batch behind the last cut",
                       message));
    for (int n = 0; n < message_count && n < MAX_MESSAGES; n++)
      if ((prefix || n != message) && message_start[n] >= 16 * longint'(first_beat) &&
          message_start[n] < 16 * longint'(resume) && message_type[n] != 1 && message_type[n] != 2)
        report($sformatf("message %0d lies next to the cut of message %0d and is neither a Schema nor a dictionary batch",
                         n, message));
    cut_count = cut_count + 1;
  endtask

  task automatic find_cuts();
    cut_checks = 1'b1;
    cut_count = 0;
    for (int m = 0; m <= message_count && m < MAX_MESSAGES; m++) begin
      if (prefix_cut[m])
        add_cut(m, 1'b1, prefix_stream[m]);
      if (m < message_count && message_cut[m])
        add_cut(m, 1'b0, message_stream[m]);
    end
    if (cut_count == 0)
      report($sformatf("case %s cuts no message", case_name));
  endtask

  // the full quiet period applies until the write beats expected by then have arrived
  task automatic wait_quiet(input int beat, input int writes);
    int quiet;
    longint seen;
    longint now;
    while (stream_index < beat)
      @(posedge clk_core);
    quiet = 0;
    seen = -1;
    while (quiet < (write_index >= writes ? CUT_MARGIN_CYCLES : CUT_QUIET_CYCLES)) begin
      @(posedge clk_core);
      now = longint'(beat_tail) + longint'(burst_tail) + longint'(sink_taken) + longint'(sink_finished);
      quiet = (now == seen && slave_outstanding == 0 && sink_unfinished == 0) ? quiet + 1 : 0;
      seen = now;
    end
  endtask

  function automatic int writes_before(input int message);
    int count;
    count = 0;
    for (int i = 0; i < write_count; i++)
      if (int'(write_file[i + 1][655:640]) < message)
        count = count + 1;
    return count;
  endfunction

  task automatic open_cut(input int cut);
    logic [31:0] data;
    logic error;
    if (write_index != writes_before(cut_message[cut]))
      report($sformatf("%0d write beats ahead of the cut of message %0d, expected %0d", write_index,
                       cut_message[cut], writes_before(cut_message[cut])));
    apb_read(12'h008, data, error);
    if (error !== 1'b0 || data !== 32'd0)
      report($sformatf("ERROR_STATUS %h ahead of the cut of message %0d, expected 0", data, cut_message[cut]));
    for (int r = 0; r < 128; r++) begin
      if (region_known(r)) begin
        apb_read(12'(12'h80C + 16 * r), data, error);
        cut_floor[r] = data & 32'hFFFF_FFC0;
      end
    end
    cut_writes_before = write_index;
    cut_descriptors_before = descriptor_index;
  endtask

  // a cut record batch moves no offset. an offset that moved is written back, so that the good stream behind
  // the cut is still checked where the model writes it
  task automatic close_cut(input int cut);
    logic [31:0] status;
    logic [31:0] code;
    logic [31:0] data;
    logic [11:0] address;
    logic error;
    int message;
    int writes;
    int descriptors;
    int expected;
    int moved;
    int schemas;
    message = cut_message[cut];
    writes = write_index - cut_writes_before;
    descriptors = descriptor_index - cut_descriptors_before;
    cut_writes = cut_writes + writes;
    cut_descriptors = cut_descriptors + descriptors;
    if (write_index != writes_before(cut_prefix[cut] ? message : message + 1))
      report($sformatf("%0d write beats behind the cut of message %0d, expected %0d", write_index, message,
                       writes_before(cut_prefix[cut] ? message : message + 1)));
    // only a cut record batch can release a descriptor with STREAM_LOST
    expected = (!cut_prefix[cut] && cut_descriptors_before < descriptor_count &&
                descriptor_expected[cut_descriptors_before][115:112] == 4'd1) ? 1 : 0;
    if (descriptors != expected)
      report($sformatf("%0d descriptors of cut message %0d, expected %0d", descriptors, message, expected));

    apb_read(12'h008, status, error);
    apb_read(12'h00C, code, error);
    apb_read(12'h014, data, error);
    // the stop holds the record batch behind the cut, so the good stream's Schema is in
    schemas = 0;
    for (int n = 0; n < message_count && n < MAX_MESSAGES; n++)
      if (message_type[n] == 1 && message_start[n] < 16 * longint'(cut_resume[cut]))
        schemas = schemas + 1;
    if (error !== 1'b0 || data !== 32'(schemas))
      report($sformatf("SCHEMAS %0d after the cut of message %0d, expected %0d", data, message, schemas));
    if (status !== 32'h0000_0002)
      report($sformatf("ERROR_STATUS %h after the cut of message %0d, expected 00000002", status, message));
    if (code !== {24'(message), 8'h01})
      report($sformatf("ERROR_CODE %h after the cut of message %0d, expected %h", code, message,
                       {24'(message), 8'h01}));
    repeat (4) @(posedge pclk);
    if (apb_irq !== (status != 0 && config_shadow[1][0]))
      report($sformatf("apb_irq %b after the cut of message %0d with ERROR_STATUS %h", apb_irq, message, status));
    $display("cut %s%0d: ERROR_STATUS %h, ERROR_CODE %h, %0d write beats, %0d descriptors",
             cut_prefix[cut] ? "ahead of message " : "message ", message, status, code, writes, descriptors);

    moved = 0;
    for (int r = 0; r < 128; r++) begin
      if (region_known(r)) begin
        address = 12'(12'h80C + 16 * r);
        apb_read(address, data, error);
        data = data & 32'hFFFF_FFC0;
        if (error !== 1'b0 || data !== cut_floor[r]) begin
          if (moved == 0)
            report($sformatf("region offset %h reads %h after the cut of message %0d, expected %h", address, data,
                             message, cut_floor[r]));
          moved = moved + 1;
          apb_write(address, cut_floor[r]);
        end
      end
    end
    if (moved > 1)
      $display("%0d region offsets moved by the cut of message %0d", moved, message);

    apb_write(12'h008, status);
    apb_read(12'h008, data, error);
    if (error !== 1'b0 || data !== 32'd0)
      report($sformatf("ERROR_STATUS %h after writing back %h behind the cut of message %0d", data, status, message));
    repeat (4) @(posedge pclk);
    if (apb_irq !== 1'b0)
      report($sformatf("apb_irq still high after ERROR_STATUS was cleared behind the cut of message %0d", message));
  endtask

  // the last two W beats of a cut record batch wait for wready, so its close meets W backpressure
  localparam int CUT_PAUSE_CYCLES = 16;

  task automatic pause_cut_writes(input int cut);
    int first;
    int last;
    if (cut_prefix[cut])
      return;
    first = writes_before(cut_message[cut]);
    last = writes_before(cut_message[cut] + 1) - 1;
    if (last < first)
      return;
    slave_pause_first <= #(SKEW) (last > first) ? last - 1 : first;
    slave_pause_last <= #(SKEW) last;
    slave_pause_cycles <= #(SKEW) CUT_PAUSE_CYCLES;
    $display("cut message %0d: wready held for %0d cycles ahead of W beats %0d to %0d", cut_message[cut],
             CUT_PAUSE_CYCLES, (last > first) ? last - 1 : first, last);
  endtask

  task automatic run_cut_pass();
    find_cuts();
    begin_pass(1'b0);
    for (int cut = 0; cut < cut_count; cut++) begin
      wait_quiet(cut_start[cut], writes_before(cut_message[cut]));
      open_cut(cut);
      pause_cut_writes(cut);
      stream_limit <= #(SKEW) cut_resume[cut];
      wait_quiet(cut_resume[cut], writes_before(cut_prefix[cut] ? cut_message[cut] : cut_message[cut] + 1));
      slave_pause_first <= #(SKEW) -1;
      slave_pause_last <= #(SKEW) -1;
      close_cut(cut);
      stream_limit <= #(SKEW) (cut + 1 < cut_count) ? cut_start[cut + 1] : stream_count;
    end
    wait_pass(1'b0);
    settle();
    $display("cut streams: %0d cuts, %0d write beats and %0d descriptors of cut messages", cut_count, cut_writes,
             cut_descriptors);

    // ERROR_STATUS was cleared behind every cut, so ERROR_CODE holds no defined code at the end
    for (int i = 0; i < register_count; i++) begin
      case (register_file[i + 1][43:32])
        12'h008: register_expected[i] = '0;
        12'h00C: register_care[i] = '0;
        default: ;
      endcase
    end
    final_checks();
  endtask

  // runs
  task automatic run_reset_core();
    logic [31:0] data;
    logic error;
    bit completed;
    int sweep;

    // long reset in mid-traffic with an APB access while clk_core is in reset
    wait_until_writes(write_count / 2);
    @(posedge clk_core);
    rst_n <= #(SKEW) 1'b0;
    apb_access(1'b0, 12'h000, 32'd0, 1'b0, data, error, completed);
    if (!completed || error !== 1'b1 || data !== 32'd0)
      report($sformatf("APB read during clk_core reset: completed %0d pslverr %b data %h", completed, error, data));
    wait_core_cycles(core_reset_min);
    prepare_pass();
    @(posedge clk_core);
    rst_n <= #(SKEW) 1'b1;
    run_clean_pass(1'b0);

    // minimum length in mid-traffic
    core_reset_pulse(core_reset_min);
    begin_pass(1'b0);
    wait_until_writes((3 * write_count) / 4);
    core_reset_pulse(core_reset_min);
    run_clean_pass(1'b0);

    // in each cycle of a burst held by awready and wready
    for (sweep = 0; sweep < 8; sweep++) begin
      slave_mode <= #(SKEW) 2'd2;
      core_reset_pulse(core_reset_min);
      begin_pass(1'b0);
      while (m_axi_awvalid !== 1'b1 && !pass_complete())
        @(posedge clk_core);
      wait_core_cycles(sweep);
      slave_mode <= #(SKEW) 2'd0;
      core_reset_pulse(core_reset_min);
      run_clean_pass(1'b0);
    end
  endtask

  task automatic wait_until_writes(input int count);
    while (write_index < count && !pass_complete())
      @(posedge clk_core);
    if (write_count == 0)
      while (stream_index < stream_count / 2)
        @(posedge clk_core);
  endtask

  task automatic run_reset_apb();
    logic [31:0] data;
    logic [31:0] read_data;
    logic error;
    bit completed;
    int access_cycles;
    logic [31:0] enable;
    real start;

    enable = config_known[1] ? config_shadow[1] : 32'd0;
    stream_gap <= #(SKEW) 30;
    begin_pass(1'b0);

    // access length through the crossing
    start = $realtime;
    apb_read(12'h010, data, error);
    access_cycles = int'($floor(($realtime - start) / 10.0 + 0.5)) + 1;
    $display("APB access takes %0d pclk cycles", access_cycles);

    // alone in mid-traffic, then in each cycle of an access
    for (int sweep = -1; sweep <= access_cycles; sweep++) begin
      if (sweep < 0) begin
        @(posedge pclk);
        presetn <= #(SKEW) 1'b0;
        apb_psel <= #(SKEW) 1'b1;
        apb_penable <= #(SKEW) 1'b1;
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        presetn <= #(SKEW) 1'b1;
      end else begin
        fork
          apb_access(sweep[0], sweep[0] ? 12'h004 : 12'h010, enable, 1'b0, read_data, error, completed);
          begin
            repeat (sweep + 1) @(posedge pclk);
            presetn <= #(SKEW) 1'b0;
            apb_psel <= #(SKEW) 1'b1;
            apb_penable <= #(SKEW) 1'b1;
            repeat (APB_RESET_CYCLES) @(posedge pclk);
            presetn <= #(SKEW) 1'b1;
          end
        join
      end
      // a dictionary read in the first core cycle after presetn, whose data may still change with the stream
      if (dict_count > 0)
        dict_push(dict_file[1], DICT_LOOSE);
      apb_access(1'b0, 12'h000, 32'd0, 1'b1, data, error, completed);
      if (!completed || error !== 1'b0 || data !== ID_VALUE)
        report($sformatf("first APB access after presetn: completed %0d pslverr %b data %h", completed, error, data));
      apb_read(12'h004, data, error);
      if (error !== 1'b0 || (data & 32'h1) !== (enable & 32'h1))
        report($sformatf("IRQ_ENABLE %h after presetn, expected %h", data, enable));
    end

    wait_pass(1'b0);
    settle();
    final_checks();
    test_mode_hold();
  endtask

  // test_mode with scan_en low runs every domain on scan_clk with the resets held released. rst_n low there stops
  // the handoffs from clk_core into clk_half and clk_quarter, so the stream fills the clk_core side and stops.
  // clk_core and pclk are stopped for the step, and test_mode changes only while every clock is stopped
  localparam int TEST_MODE_CYCLES = 100;
  localparam int TEST_MODE_BEATS = 36;
  localparam int TEST_MODE_SETTLE = 60;

  task automatic stop_clocks();
    core_clock_run = 1'b0;
    apb_clock_run = 1'b0;
    scan_clock_run = 1'b0;
    #(20.0);
  endtask

  task automatic test_mode_hold();
    int taken;
    int ready_late;
    int outputs_seen;

    // idle behind a normal reset
    stream_run <= #(SKEW) 1'b0;
    @(posedge clk_core);
    rst_n <= #(SKEW) 1'b0;
    presetn <= #(SKEW) 1'b0;
    #(10.0 * (APB_RESET_CYCLES + 1));
    @(posedge clk_core);
    rst_n <= #(SKEW) 1'b1;
    presetn <= #(SKEW) 1'b1;
    repeat (4 * FIRST_BEAT_CYCLES) @(posedge clk_core);

    stop_clocks();
    functional_checks = 1'b0;
    test_mode = 1'b1;
    #(1.0);
    rst_n = 1'b0;
    scan_clock_run = 1'b1;
    taken = 0;
    ready_late = 0;
    outputs_seen = 0;
    for (int cycle = 0; cycle < TEST_MODE_CYCLES; cycle++) begin
      @(posedge scan_clk);
      if (s_axis_tvalid && s_axis_tready === 1'b1)
        taken = taken + 1;
      if (cycle >= TEST_MODE_SETTLE && s_axis_tready !== 1'b0)
        ready_late = ready_late + 1;
      if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || qe_batch_valid !== 1'b0 || qe_dict_rsp_valid !== 1'b0)
        outputs_seen = outputs_seen + 1;
      s_axis_tvalid <= #(SKEW) taken < stream_count;
      s_axis_tdata <= #(SKEW) stream_file[taken + 1][127:0];
      s_axis_tkeep <= #(SKEW) stream_file[taken + 1][143:128];
      s_axis_tlast <= #(SKEW) stream_file[taken + 1][144];
    end
    $display("test_mode with rst_n low: %0d beats taken in %0d scan_clk cycles", taken, TEST_MODE_CYCLES);
    if (taken != TEST_MODE_BEATS)
      report($sformatf("test_mode with rst_n low took %0d beats, expected %0d", taken, TEST_MODE_BEATS));
    if (ready_late != 0)
      report($sformatf("s_axis_tready high in %0d scan_clk cycles after cycle %0d with rst_n low in test_mode",
                       ready_late, TEST_MODE_SETTLE));
    if (outputs_seen != 0)
      report($sformatf("AW, W, descriptor or dictionary response valid in %0d scan_clk cycles with rst_n low in test_mode",
                       outputs_seen));

    // back to a normal reset
    stop_clocks();
    s_axis_tvalid = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    #(1.0);
    functional_checks = 1'b1;
    core_clock_run = 1'b1;
    apb_clock_run = 1'b1;
    scan_clock_run = 1'b1;
    #(10.0 * (APB_RESET_CYCLES + 1));
    @(posedge clk_core);
    rst_n <= #(SKEW) 1'b1;
    presetn <= #(SKEW) 1'b1;
    first_apb_access(1'b0);
  endtask

  task automatic run_reset_both();
    int duration;
    int point;
    int trigger_beat;
    logic [31:0] state;

    set_traffic(1'b1);
    begin_pass(1'b0);
    wait_pass(1'b0);
    duration = int'($floor(($realtime - pass_start_ns) / period_ns));
    settle();
    final_checks();

    // both resets at a random cycle of random traffic
    state = next_random(32'(seed_value) ^ 32'h9E37_79B9);
    for (int round = 0; round < 3; round++) begin
      state = next_random(state);
      slave_seed <= #(SKEW) state;
      sink_seed <= #(SKEW) state ^ 32'h5555_AAAA;
      both_reset_pulse();
      begin_pass(1'b0);
      state = next_random(state);
      wait_core_cycles(1 + int'(state % (duration > 0 ? duration : 1)));
      both_reset_pulse();
      run_clean_pass(1'b0);
    end

    // rst_n swept over four core cycles at three points of the stream
    set_traffic(1'b0);
    trigger_beat = -1;
    for (int i = 0; i < write_count && trigger_beat < 0; i++) begin
      int message;
      message = int'(write_file[i + 1][655:640]);
      for (int b = 0; b < stream_count; b++)
        if (beat_message[b] == message)
          trigger_beat = b;
    end
    if (trigger_beat < 0)
      trigger_beat = stream_count / 2;
    for (point = 0; point < 3; point++) begin
      for (int offset = 0; offset < 4; offset++) begin
        both_reset_pulse();
        begin_pass(1'b0);
        case (point)
          0: while (stream_index <= trigger_beat && !pass_complete()) @(posedge clk_core);
          1: while (write_index < 1 && !pass_complete()) @(posedge clk_core);
          default: while (qe_batch_valid !== 1'b1 && !pass_complete()) @(posedge clk_core);
        endcase
        wait_core_cycles(offset);
        core_reset_pulse(core_reset_min);
        run_clean_pass(1'b0);
      end
    end
  endtask

  // rst_n at its minimum length in one core cycle of an APB access. a write of 1 to IRQ_ENABLE still in flight
  // must not survive the reset
  task automatic apb_under_core_reset(input int offset, input bit write);
    logic [31:0] data;
    logic error;
    bit completed;
    real setup_ns;
    real fall_ns;
    string kind;
    kind = write ? "write of IRQ_ENABLE" : "read of ID";
    fork
      apb_access(write, write ? 12'h004 : 12'h000, 32'd1, 1'b0, data, error, completed);
      begin
        @(posedge pclk);
        setup_ns = $realtime;
        repeat (offset) @(posedge clk_core);
        @(posedge clk_core);
        fall_ns = $realtime + SKEW;
        rst_n <= #(SKEW) 1'b0;
        repeat (core_reset_min - 1) @(posedge clk_core);
        prepare_pass();
        @(posedge clk_core);
        rst_n <= #(SKEW) 1'b1;
      end
    join
    if (!completed)
      report($sformatf("APB %s with rst_n %0d core cycles into it not completed", kind, offset));
    else if (error === 1'b1 && data !== 32'd0)
      report($sformatf("APB %s with rst_n %0d core cycles into it: pslverr with data %h", kind, offset, data));
    else if (error !== 1'b1 && fall_ns < setup_ns + 10.0)
      report($sformatf("APB %s with rst_n before its access phase: pslverr %b data %h", kind, error, data));
    else if (error === 1'b0 && !write && data !== ID_VALUE)
      report($sformatf("APB %s with rst_n %0d core cycles into it: data %h", kind, offset, data));
    first_apb_access(1'b0);
    apb_read(12'h004, data, error);
    if (error !== 1'b0 || data !== 32'd0)
      report($sformatf("IRQ_ENABLE %h, pslverr %b after rst_n %0d core cycles into an APB %s", data, error, offset,
                       kind));
  endtask

  // middle beat of the longest body
  function automatic int longest_body_middle();
    int best;
    int best_beats;
    int beats;
    best = stream_count / 2;
    best_beats = 0;
    beats = 0;
    for (int i = 0; i < stream_count; i++) begin
      beats = (stream_file[i + 1][152] && i > 0 && beat_message[i] == beat_message[i - 1] && beat_message[i] >= 0) ?
              beats + 1 : 1;
      if (stream_file[i + 1][152] && beats > best_beats) begin
        best_beats = beats;
        best = i - beats / 2;
      end
    end
    return best;
  endfunction

  task automatic run_reset_crossings();
    real start;
    int access_cycles;
    int trigger_beat;
    logic [31:0] data;
    logic error;

    // rst_n in each core cycle of an APB access, a write and a read in turn
    start = $realtime;
    apb_read(12'h000, data, error);
    access_cycles = int'(($realtime - start) / period_ns) + 4;
    $display("APB access spans %0d core cycles", access_cycles);
    for (int offset = 0; offset < access_cycles; offset++)
      apb_under_core_reset(offset, offset[0]);
    run_clean_pass(1'b0);

    // rst_n in each core cycle of two clk_quarter periods inside a body, while words cross into clk_half and
    // lines and commands into clk_quarter
    trigger_beat = longest_body_middle();
    for (int offset = 0; offset < 8; offset++) begin
      core_reset_pulse(core_reset_min);
      begin_pass(1'b0);
      while (stream_index <= trigger_beat && !pass_complete())
        @(posedge clk_core);
      wait_core_cycles(offset);
      core_reset_pulse(core_reset_min);
      run_clean_pass(1'b0);
    end

    // both resets at their minimum lengths and overlapping in mid-traffic, presetn first and then rst_n first
    for (int round = 0; round < 2; round++) begin
      core_reset_pulse(core_reset_min);
      begin_pass(1'b0);
      wait_until_writes(write_count / 2);
      fork
        begin
          @(posedge pclk);
          repeat (round == 0 ? 2 : 5) @(posedge clk_core);
          @(posedge clk_core);
          rst_n <= #(SKEW) 1'b0;
          repeat (core_reset_min - 1) @(posedge clk_core);
          prepare_pass();
          @(posedge clk_core);
          rst_n <= #(SKEW) 1'b1;
        end
        begin
          @(posedge pclk);
          if (round == 1)
            @(posedge pclk);
          presetn <= #(SKEW) 1'b0;
          repeat (APB_RESET_CYCLES) @(posedge pclk);
          presetn <= #(SKEW) 1'b1;
        end
      join
      begin_pass(1'b1);
      wait_pass(1'b0);
      settle();
      final_checks();
    end
  endtask

  initial begin
    real beats_per_cycle;
    int latency;
    int worst;
    bit armed;
    string bresp_case;

    rst_n = 1'b1;
    presetn = 1'b1;
    slave_mode = 2'd0;
    slave_seed = 32'h1;
    slave_error_beat = -1;
    sink_random = 1'b0;
    sink_hold = 1'b0;
    sink_seed = 32'h1;
    for (int i = 0; i < 16; i++)
      counter_seen[i] = '0;
    for (int i = 0; i < MAX_MESSAGES; i++)
      last_write_time[i] = 0.0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("cases=%s", case_folder));
    bresp_case = "held";
    void'($value$plusargs("bresp_case=%s", bresp_case));
    slave_seed = 32'(seed_value) * 32'd2654435761 + 32'd1;
    sink_seed = 32'(seed_value) * 32'd40503 + 32'd7;
    stream_random = 32'(seed_value) * 32'd69069 + 32'd12345;
    dict_random_state = 32'(seed_value) * 32'd1103515245 + 32'd3;
    apb_random_state = 32'(seed_value) * 32'd214013 + 32'd11;

    case (test_name)
      "workload", "random_ready": case_name = "workload";
      "padding8", "dictionary", "errors", "wide", "short", "cuts": case_name = test_name;
      "reset_core", "reset_apb", "reset_both", "reset_crossings": case_name = "reset";
      default: begin
        report($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    // rst_n must also span three pclk cycles while pclk runs
    core_reset_min = CORE_RESET_CYCLES;
    $display("test %s, case %s, seed %0d, core period %0.6f ns, rst_n minimum %0d core cycles", test_name, case_name,
             seed_value, period_ns, core_reset_min);
    load_case(case_name);
    if (total_errors() != 0)
      finish_run();

    if (test_name == "random_ready")
      set_traffic(1'b1);
    if (test_name == "dictionary")
      dict_random = 1'b1;

    // power-on reset of both domains, asserted after time 0 so that the synchronizers see an edge
    #(1.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    reset_seen = 1'b1;
    fork
      begin
        repeat (15) @(posedge clk_core);
        prepare_pass();
        @(posedge clk_core);
        rst_n <= #(SKEW) 1'b1;
      end
      begin
        repeat (3) @(posedge pclk);
        presetn <= #(SKEW) 1'b1;
      end
    join
    repeat (2) @(posedge clk_core);
    x_armed = 1'b1;
    if (test_name == "reset_core" || test_name == "reset_both" || test_name == "reset_crossings")
      stray_inputs = 1'b1;
    if (test_name == "errors")
      find_drain_batch();

    case (test_name)
      "reset_core": begin
        begin_pass(1'b0);
        run_reset_core();
      end
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "reset_crossings": begin
        begin_pass(1'b0);
        run_reset_crossings();
      end
      default: begin
        // short starts without the read-back, so its first pass keeps the start it has always had.
        // errors and wide both configure all 128 regions: errors alone reads them back and wide alone
        // runs the region rules on them, which keeps each of the two runs within its time on the routed netlist
        register_rules = 1'b1;
        region_rules = test_name != "errors";
        config_read_back = test_name != "short" && test_name != "wide";
        if (test_name == "cuts")
          run_cut_pass();
        else if (test_name == "workload" || test_name == "short")
          run_phase_passes(beats_per_cycle, latency);
        else if (test_name == "random_ready") begin
          run_clean_pass(1'b1);

          // second pass with the region entries written again ahead of each record batch
          register_rules = 1'b0;
          config_read_back = 1'b0;
          stream_run <= #(SKEW) 1'b0;
          @(posedge clk_core);
          both_reset_pulse();
          find_rewrites();
          region_rewrites = 1'b1;
          run_clean_pass(1'b1);
          region_rewrites = 1'b0;
          $display("region entries written again during traffic: %0d of %0d record batches", rewrite_count,
                   rewrite_batches);
        end else
          run_clean_pass(1'b0);
        register_rules = 1'b0;
        config_read_back = 1'b0;
        dict_random = 1'b0;
        if (test_name == "workload") begin
          $display("FIGURE body_beats_per_cycle %0.4f", beats_per_cycle);
          $display("FIGURE body_latency_cycles %0d", latency);
        end
        if (test_name == "padding8") begin
          body_figures(0, "", beats_per_cycle, latency, worst);
          $display("FIGURE body_latency_8byte_cycles %0d", latency);
        end
        if (test_name == "short")
          $display("FIGURE body_latency_short_cycles %0d", latency);
        if (test_name == "errors") begin
          drain_figures();
          stream_run <= #(SKEW) 1'b0;
          @(posedge clk_core);
          load_case(bresp_case);
          stray_inputs = 1'b1;
          both_reset_pulse();
          inject_write_error(armed);
          if (armed)
            run_held_pass();
          slave_error_beat <= #(SKEW) -1;
        end
        if (test_name == "dictionary") begin
          stream_run <= #(SKEW) 1'b0;
          @(posedge clk_core);
          both_reset_pulse();
          dict_random = 1'b1;
          run_response_held_pass();
        end
      end
    endcase

    $display("last pass: %0d write beats in %0d bursts", slave_beats, slave_bursts);
    $display("run: %0d descriptors taken, %0d dictionary responses, %0d random reads matching the final contents",
             sink_taken, dict_responses, dict_loose_hits);
    $display("FIGURE cycles %0d", core_cycle);
    finish_run();
  end

endmodule

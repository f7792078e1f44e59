`timescale 1ns/1ps

module ipcd_tb_axi_slave (
  input  logic         clk,
  input  logic         armed,
  input  logic         aresetn,
  input  logic [1:0]   mode,
  input  logic [31:0]  seed,
  input  int           error_beat,
  input  int           pause_first,
  input  int           pause_last,
  input  int           pause_cycles,
  input  logic         stray_response,
  input  logic         awvalid,
  output logic         awready,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  output int           beats_accepted,
  output int           bursts_accepted,
  output int           outstanding,
  output int           error_count
);

  // bench inputs change just after the edge that launches them
  localparam real SKEW = 0.05;
  localparam int DEPTH = 256;
  localparam logic [1:0] MODE_RANDOM = 2'd1;
  localparam logic [1:0] MODE_HOLD = 2'd2;
  localparam logic [1:0] MODE_NO_RESPONSE = 2'd3;

  logic [7:0]  aw_length [0:DEPTH-1];
  logic [7:0]  wb_length [0:DEPTH-1];
  logic        wb_failed [0:DEPTH-1];
  int          aw_head;
  int          aw_tail;
  int          wb_tail;
  int          w_beats;
  logic        w_failed;

  int          response_due [0:DEPTH-1];
  logic [1:0]  response_code [0:DEPTH-1];
  int          response_head;
  int          response_tail;

  logic        aw_pending;
  logic [60:0] aw_held;
  logic        w_pending;
  logic [576:0] w_held;
  logic        first_edge;
  logic        stray_open;
  int          aw_stall;
  int          w_stall;
  int          cycle;
  logic [31:0] random_state;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic report(input string message);
    if (!armed)
      return;
    error_count = error_count + 1;
    $display("ERROR %0.3f ns: m_axi %s", $realtime, message);
  endtask

  // the write response of a finished burst, after a random delay in random mode
  int response_next;

  task automatic queue_response(input logic failed, inout logic [31:0] state);
    int due;
    due = cycle;
    if (mode == MODE_RANDOM) begin
      state = next_random(state);
      due = cycle + int'(state % 8);
    end
    response_due[response_next % DEPTH] = due;
    response_code[response_next % DEPTH] = failed ? 2'b10 : 2'b00;
    response_next = response_next + 1;
  endtask

  bit trace;

  initial begin
    trace = $test$plusargs("axi_trace");
    response_next = 0;
    error_count = 0;
    random_state = 32'h1234_5678;
    cycle = 0;
  end

  assign outstanding = (aw_tail - aw_head) + (wb_tail - aw_head) + w_beats + (response_tail - response_head);

  // a write response that no burst is owed, offered from the release on and held until bready; it lands after
  // the reset branch's own assignment to bvalid at the same edge
  always @(posedge aresetn) begin
    if (stray_response) begin
      stray_open <= #(2 * SKEW) 1'b1;
      bvalid <= #(2 * SKEW) 1'b1;
      bresp <= #(2 * SKEW) 2'b10;
    end
  end

  // the bridge side of the port resets with m_axi_aresetn; both readys are held high
  // so that any transfer during the reset or on the first edge after it is seen
  always @(posedge clk or negedge aresetn) begin
    if (!aresetn) begin
      aw_head <= 0;
      aw_tail <= 0;
      wb_tail <= 0;
      w_beats <= 0;
      w_failed <= 1'b0;
      response_head <= 0;
      response_tail <= 0;
      response_next = 0;
      stray_open <= 1'b0;
      bvalid <= #(SKEW) 1'b0;
      bresp <= #(SKEW) 2'b00;
      awready <= #(SKEW) 1'b1;
      wready <= #(SKEW) 1'b1;
      aw_pending <= 1'b0;
      w_pending <= 1'b0;
      first_edge <= 1'b1;
      aw_stall <= 0;
      w_stall <= 0;
      beats_accepted <= 0;
      bursts_accepted <= 0;
      random_state <= seed | 32'h1;
    end else begin
      logic aw_fire;
      logic w_fire;
      logic failed;
      int aw_next;
      int wb_next;
      logic [12:0] end_in_page;
      int head;
      logic [31:0] state;

      state = random_state;
      cycle = cycle + 1;
      aw_fire = awvalid && awready;
      w_fire = wvalid && wready;

      // handshake rules
      if ($isunknown(awvalid) || $isunknown(wvalid) || $isunknown(bready))
        report("control output unknown");
      if (first_edge && (aw_fire || w_fire))
        report("transfer on the first edge after reset");
      first_edge <= 1'b0;
      if (!bready && !first_edge)
        report("bready low outside reset");
      if (aw_pending && (!awvalid || {awaddr, awlen, awsize, awburst} !== aw_held))
        report("AW changed or dropped before awready");
      if (w_pending && (!wvalid || {wdata, wstrb, wlast} !== w_held))
        report("W changed or dropped before wready");
      aw_pending <= awvalid && !awready;
      aw_held <= {awaddr, awlen, awsize, awburst};
      w_pending <= wvalid && !wready;
      w_held <= {wdata, wstrb, wlast};

      // burst rules
      if (awvalid) begin
        end_in_page = {1'b0, awaddr[11:0]} + 13'(64 * (awlen + 1));
        if ($isunknown({awaddr, awlen, awsize, awburst}))
          report("AW fields unknown");
        else begin
          if (awsize != 3'd6)
            report($sformatf("awsize %0d, expected 6", awsize));
          if (awburst != 2'd1)
            report($sformatf("awburst %0d, expected INCR", awburst));
          if (awlen > 8'd63)
            report($sformatf("awlen %0d over 63", awlen));
          if (awaddr[5:0] != 6'd0)
            report($sformatf("awaddr %h not 64-byte aligned", awaddr));
          if (end_in_page > 13'd4096)
            report($sformatf("burst at %h of %0d beats crosses 4 KB", awaddr, awlen + 1));
        end
      end
      if (wvalid && $isunknown({wstrb, wlast}))
        report("W strobes or wlast unknown");
      if (w_fire)
        for (int i = 0; i < 64; i++)
          if (!wstrb[i] && wdata[8 * i +: 8] !== 8'd0) begin
            report($sformatf("W beat has byte %0d outside the strobes at %h", i, wdata[8 * i +: 8]));
            break;
          end

      if (trace && aw_fire)
        $display("%0.3f ns: AW %h len %0d", $realtime, awaddr, awlen);
      if (trace && w_fire)
        $display("%0.3f ns: W last %0d strb %h", $realtime, wlast, wstrb);

      // W may come before its AW, so the k-th W burst (up to wlast) pairs with the k-th AW
      aw_next = aw_tail;
      wb_next = wb_tail;
      if (aw_fire) begin
        aw_length[aw_next % DEPTH] = awlen;
        aw_next = aw_next + 1;
        bursts_accepted <= bursts_accepted + 1;
      end
      if (w_fire) begin
        beats_accepted <= beats_accepted + 1;
        failed = w_failed || beats_accepted == error_beat;
        if (wb_next < aw_next && 8'(w_beats) > aw_length[wb_next % DEPTH])
          report($sformatf("W burst %0d runs past its %0d beats", wb_next, aw_length[wb_next % DEPTH] + 1));
        if (w_beats >= 64)
          report("W burst longer than 64 beats");
        if (wlast) begin
          wb_length[wb_next % DEPTH] = 8'(w_beats);
          wb_failed[wb_next % DEPTH] = failed;
          wb_next = wb_next + 1;
          w_beats <= 0;
          w_failed <= 1'b0;
        end else begin
          w_beats <= w_beats + 1;
          w_failed <= failed;
        end
      end
      head = aw_head;
      while (head < aw_next && head < wb_next) begin
        if (wb_length[head % DEPTH] != aw_length[head % DEPTH])
          report($sformatf("wlast on beat %0d of burst %0d, whose awlen is %0d", wb_length[head % DEPTH], head,
                           aw_length[head % DEPTH]));
        queue_response(wb_failed[head % DEPTH], state);
        head = head + 1;
      end
      if (aw_next - head > DEPTH / 2 || wb_next - head > DEPTH / 2)
        report("too many bursts open for the testbench");
      aw_head <= head;
      aw_tail <= aw_next;
      wb_tail <= wb_next;

      // write responses in order
      response_tail <= response_next;
      if (bvalid && bready) begin
        bvalid <= #(SKEW) 1'b0;
        if (stray_open)
          stray_open <= 1'b0;
        else
          response_head <= response_head + 1;
      end else if (!bvalid && response_head != response_tail && response_due[response_head % DEPTH] <= cycle &&
                   mode != MODE_NO_RESPONSE) begin
        bvalid <= #(SKEW) 1'b1;
        bresp <= #(SKEW) response_code[response_head % DEPTH];
      end

      // ready patterns
      case (mode)
        MODE_RANDOM: begin
          state = next_random(state);
          // now and then a long address stall with the W channel open
          if (aw_stall > 0) begin
            awready <= #(SKEW) 1'b0;
            wready <= #(SKEW) 1'b1;
            aw_stall <= aw_stall - 1;
          end else begin
            awready <= #(SKEW) state[3:0] > 4'd5;
            wready <= #(SKEW) state[9:6] > 4'd3;
            if (state[17:12] == 6'd0)
              aw_stall <= 24 + int'(state[24:18]);
          end
        end
        MODE_HOLD: begin
          awready <= #(SKEW) 1'b0;
          wready <= #(SKEW) 1'b0;
        end
        default: begin
          // wready low for pause_cycles ahead of each W beat numbered pause_first to pause_last
          awready <= #(SKEW) 1'b1;
          if (w_stall > 0) begin
            wready <= #(SKEW) 1'b0;
            w_stall <= w_stall - 1;
          end else if (w_fire && beats_accepted + 1 >= pause_first && beats_accepted + 1 <= pause_last) begin
            wready <= #(SKEW) 1'b0;
            w_stall <= pause_cycles - 1;
          end else begin
            wready <= #(SKEW) 1'b1;
          end
        end
      endcase
      random_state <= state;
    end
  end

endmodule

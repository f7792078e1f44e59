module ipcd_scatter (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         clk_half,
  input  logic         half_reset,
  input  logic         clk_quarter,
  input  logic         quarter_reset,
  input  logic         quarter_reset_n,
  input  logic         core_half_next,
  input  logic         core_quarter_next,
  input  logic         half_quarter_next,
  input  logic         scan_en,

  input  logic         body_word_valid,
  output logic         body_word_ready,
  input  logic [255:0] body_word,
  input  logic         body_word_last,

  input  logic         item_valid,
  output logic         item_ready,
  input  logic [1:0]   item_kind,
  input  logic [1:0]   item_message_type,
  input  logic         item_rejected,
  input  logic [3:0]   item_error,
  input  logic [25:0]  item_body_lines,
  input  logic [7:0]   item_buffer_count,
  input  logic [3:0]   item_dict_id,
  input  logic         item_dict_slot,
  input  logic         item_dict_delta,
  input  logic [6:0]   item_index,
  input  logic [31:0]  item_offset,
  input  logic [31:0]  item_length,
  input  logic         hint_valid,
  input  logic [6:0]   hint_index,
  input  logic         batch_cut,

  input  logic         region_req_valid,
  output logic         region_req_ready,
  input  logic         region_req_write,
  input  logic [6:0]   region_req_index,
  input  logic [1:0]   region_req_field,
  input  logic [31:0]  region_req_wdata,
  output logic         region_rsp_valid,
  output logic [31:0]  region_rsp_rdata,

  output logic         dict_valid,
  input  logic         dict_ready,
  output logic [1:0]   dict_kind,
  output logic [3:0]   dict_id,
  output logic         dict_slot,
  output logic         dict_delta,
  output logic [9:0]   dict_entries,
  output logic [12:0]  dict_values_bytes,
  output logic         dict_reject,
  output logic [511:0] dict_data,
  output logic [6:0]   dict_bytes,
  input  logic         dict_done_valid,
  output logic         dict_done_ready,
  input  logic         dict_done_rejected,
  input  logic [3:0]   dict_done_error,

  output logic         event_valid,
  input  logic         event_ready,
  output logic [1:0]   event_message_type,
  output logic [3:0]   event_error,
  output logic [3:0]   event_dict_id,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [47:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp
);

  logic         core_command_valid;
  logic         core_command_ready;
  logic [140:0] core_command_data;
  logic         issue_valid;
  logic [140:0] issue_data;
  logic         issue_pop;
  logic         issue_started;
  logic [26:0]  issue_unissued;
  logic         write_valid;
  logic [140:0] write_data;
  logic         write_pop;
  logic         write_even;
  logic         write_ahead;
  logic         line_drop;
  logic         line_a_valid;
  logic [511:0] line_a;
  logic         line_b_valid;
  logic [511:0] line_b;

  ipcd_command_builder u_builder (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .core_quarter_next (core_quarter_next),
    .item_valid        (item_valid),
    .item_ready        (item_ready),
    .item_kind         (item_kind),
    .item_message_type (item_message_type),
    .item_rejected     (item_rejected),
    .item_error        (item_error),
    .item_body_lines   (item_body_lines),
    .item_buffer_count (item_buffer_count),
    .item_dict_id      (item_dict_id),
    .item_dict_slot    (item_dict_slot),
    .item_dict_delta   (item_dict_delta),
    .item_index        (item_index),
    .item_offset       (item_offset),
    .item_length       (item_length),
    .hint_valid        (hint_valid),
    .hint_index        (hint_index),
    .batch_cut         (batch_cut),
    .region_req_valid  (region_req_valid),
    .region_req_ready  (region_req_ready),
    .region_req_write  (region_req_write),
    .region_req_index  (region_req_index),
    .region_req_field  (region_req_field),
    .region_req_wdata  (region_req_wdata),
    .region_rsp_valid  (region_rsp_valid),
    .region_rsp_rdata  (region_rsp_rdata),
    .command_valid     (core_command_valid),
    .command_ready     (core_command_ready),
    .command_data      (core_command_data)
  );

  ipcd_scatter_command_queue u_command_queue (
    .clk_quarter   (clk_quarter),
    .quarter_reset (quarter_reset),
    .command_valid (core_command_valid),
    .command_ready (core_command_ready),
    .command_data  (core_command_data),
    .issue_valid   (issue_valid),
    .issue_data    (issue_data),
    .issue_pop     (issue_pop),
    .issue_started (issue_started),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_pop     (write_pop),
    .write_even    (write_even),
    .write_ahead   (write_ahead)
  );

  ipcd_staging u_staging (
    .clk_half        (clk_half),
    .half_reset      (half_reset),
    .clk_quarter     (clk_quarter),
    .quarter_reset   (quarter_reset),
    .scan_en         (scan_en),
    .body_word_valid (body_word_valid),
    .body_word_ready (body_word_ready),
    .body_word       (body_word),
    .body_word_last  (body_word_last),
    .line_drop       (line_drop),
    .line_a_valid    (line_a_valid),
    .line_a          (line_a),
    .line_b_valid    (line_b_valid),
    .line_b          (line_b)
  );

  ipcd_realigner u_realigner (
    .clk_quarter       (clk_quarter),
    .quarter_reset     (quarter_reset),
    .quarter_reset_n   (quarter_reset_n),
    .scan_en           (scan_en),
    .line_a_valid      (line_a_valid),
    .line_a            (line_a),
    .line_b_valid      (line_b_valid),
    .line_b            (line_b),
    .line_drop         (line_drop),
    .command_valid     (write_valid),
    .command_data      (write_data),
    .command_pop       (write_pop),
    .command_even      (write_even),
    .command_ahead     (write_ahead),
    .command_unissued  (issue_unissued),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .dict_valid        (dict_valid),
    .dict_ready        (dict_ready),
    .dict_kind         (dict_kind),
    .dict_id           (dict_id),
    .dict_slot         (dict_slot),
    .dict_delta        (dict_delta),
    .dict_entries      (dict_entries),
    .dict_values_bytes (dict_values_bytes),
    .dict_reject       (dict_reject),
    .dict_data         (dict_data),
    .dict_bytes        (dict_bytes)
  );

  ipcd_write_master u_write_master (
    .clk_quarter        (clk_quarter),
    .quarter_reset      (quarter_reset),
    .quarter_reset_n    (quarter_reset_n),
    .command_valid      (issue_valid),
    .command_data       (issue_data),
    .command_pop        (issue_pop),
    .command_started    (issue_started),
    .command_unissued   (issue_unissued),
    .m_axi_awvalid      (m_axi_awvalid),
    .m_axi_awready      (m_axi_awready),
    .m_axi_awaddr       (m_axi_awaddr),
    .m_axi_awlen        (m_axi_awlen),
    .m_axi_awsize       (m_axi_awsize),
    .m_axi_awburst      (m_axi_awburst),
    .m_axi_bvalid       (m_axi_bvalid),
    .m_axi_bready       (m_axi_bready),
    .m_axi_bresp        (m_axi_bresp),
    .dict_done_valid    (dict_done_valid),
    .dict_done_ready    (dict_done_ready),
    .dict_done_rejected (dict_done_rejected),
    .dict_done_error    (dict_done_error),
    .event_valid        (event_valid),
    .event_ready        (event_ready),
    .event_message_type (event_message_type),
    .event_error        (event_error),
    .event_dict_id      (event_dict_id)
  );

endmodule

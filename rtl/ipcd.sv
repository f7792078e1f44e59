module ipcd #(
  parameter int EXTRACTORS = 4
) (
  input  logic         clk_core,
  input  logic         pclk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,

  output logic         qe_batch_valid,
  input  logic         qe_batch_ready,
  output logic [127:0] qe_batch_data,
  input  logic         qe_batch_done,

  input  logic         qe_dict_req_valid,
  output logic         qe_dict_req_ready,
  input  logic [3:0]   qe_dict_req_id,
  input  logic         qe_dict_req_slot,
  input  logic         qe_dict_req_kind,
  input  logic [8:0]   qe_dict_req_index,
  output logic         qe_dict_rsp_valid,
  output logic [63:0]  qe_dict_rsp_data,
  output logic         qe_dict_rsp_error,

  output logic         clk_quarter_out,
  output logic         m_axi_aresetn,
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
  input  logic [1:0]   m_axi_bresp,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq
);

  // clocks and resets
  logic clk_core_internal;
  logic clk_half;
  logic clk_quarter;
  logic pclk_internal;
  logic core_reset;
  logic half_reset;
  logic quarter_reset;
  logic pclk_reset;
  logic all_released;
  logic core_half_next;
  logic core_quarter_next;
  logic half_quarter_next;

  // framer and walker
  logic         msg_valid;
  logic         msg_ready;
  logic [13:0]  msg_meta_length;
  logic         md_valid;
  logic         md_ready;
  logic [255:0] md_data;
  logic [8:0]   md_row;
  logic         md_last;
  logic         body_valid;
  logic         body_ready;
  logic [31:0]  body_length;
  logic         body_lost;

  // body words
  logic         body_word_valid;
  logic         body_word_ready;
  logic [255:0] body_word;
  logic         body_word_last;

  // checked messages
  logic         item_valid;
  logic         item_ready;
  logic [1:0]   item_kind;
  logic [1:0]   item_message_type;
  logic         item_rejected;
  logic [3:0]   item_error;
  logic [25:0]  item_body_lines;
  logic [7:0]   item_buffer_count;
  logic [3:0]   item_dict_id;
  logic         item_dict_slot;
  logic         item_dict_delta;
  logic [6:0]   item_index;
  logic [31:0]  item_offset;
  logic [31:0]  item_length;
  logic         hint_valid;
  logic [6:0]   hint_index;

  // slot binding
  logic         bind_valid;
  logic         bind_ready;
  logic [1:0]   bind_kind;
  logic [3:0]   bind_id;
  logic         bind_slot;
  logic [15:0]  bind_slot_vector;
  logic         finish_valid;
  logic [15:0]  finish_slot_vector;
  logic [15:0]  current_slot_vector;

  // batch allocation
  logic         alloc_valid;
  logic         alloc_ready;
  logic [63:0]  alloc_length;
  logic [7:0]   alloc_node_count;
  logic [7:0]   alloc_buffer_count;
  logic [15:0]  alloc_slot_vector;

  // dictionary lines
  logic         dict_valid;
  logic         dict_ready;
  logic [1:0]   dict_kind;
  logic [3:0]   dict_id;
  logic         dict_slot;
  logic         dict_delta;
  logic [9:0]   dict_entries;
  logic [12:0]  dict_values_bytes;
  logic         dict_reject;
  logic [511:0] dict_data;
  logic [6:0]   dict_bytes;
  logic         dict_done_valid;
  logic         dict_done_ready;
  logic         dict_done_rejected;
  logic [3:0]   dict_done_error;

  // message events
  logic         event_valid;
  logic         event_ready;
  logic [1:0]   event_message_type;
  logic [3:0]   event_error;
  logic [3:0]   event_dict_id;

  // configuration and status
  logic [127:0] cfg_dict_values_base;
  logic [127:0] cfg_dict_values_rows;
  logic [127:0] cfg_dict_offsets_base;
  logic [127:0] cfg_dict_offsets_rows;
  logic         region_req_valid;
  logic         region_req_ready;
  logic         region_req_write;
  logic [6:0]   region_req_index;
  logic [1:0]   region_req_field;
  logic [31:0]  region_req_wdata;
  logic         region_rsp_valid;
  logic [31:0]  region_rsp_rdata;
  logic         count_message;
  logic         message_cut;
  logic         batch_cut;
  logic         verdict_valid;
  logic         verdict_cut;
  logic         lost_valid;
  logic         count_schema;
  logic         count_record_batch;
  logic         count_dictionary_batch;
  logic         count_rejected;
  logic         error_valid;
  logic [3:0]   error_code;
  logic [23:0]  error_message;

  // the flow stitches the chains
  assign scan_out = '0;

  ipcd_clocks u_clocks (
    .clk_core_in       (clk_core),
    .pclk_in           (pclk),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .clk_core          (clk_core_internal),
    .clk_half          (clk_half),
    .clk_quarter       (clk_quarter),
    .pclk              (pclk_internal),
    .core_reset        (core_reset),
    .half_reset        (half_reset),
    .quarter_reset     (quarter_reset),
    .pclk_reset        (pclk_reset),
    .all_released      (all_released),
    .core_half_next    (core_half_next),
    .core_quarter_next (core_quarter_next),
    .half_quarter_next (half_quarter_next),
    .clk_quarter_out   (clk_quarter_out),
    .m_axi_aresetn     (m_axi_aresetn)
  );

  ipcd_framer u_framer (
    .clk_core        (clk_core_internal),
    .core_reset      (core_reset),
    .all_released    (all_released),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .msg_valid       (msg_valid),
    .msg_ready       (msg_ready),
    .msg_meta_length (msg_meta_length),
    .md_valid        (md_valid),
    .md_ready        (md_ready),
    .md_data         (md_data),
    .md_row          (md_row),
    .md_last         (md_last),
    .body_valid      (body_valid),
    .body_ready      (body_ready),
    .body_length     (body_length),
    .body_lost       (body_lost),
    .core_half_next  (core_half_next),
    .body_word_valid (body_word_valid),
    .body_word_ready (body_word_ready),
    .body_word       (body_word),
    .body_word_last  (body_word_last),
    .count_message   (count_message),
    .message_cut     (message_cut),
    .lost_valid      (lost_valid)
  );

  ipcd_walker #(
    .EXTRACTORS (EXTRACTORS)
  ) u_walker (
    .clk_core           (clk_core_internal),
    .core_reset         (core_reset),
    .clk_half           (clk_half),
    .half_reset         (half_reset),
    .core_half_next     (core_half_next),
    .scan_en            (scan_en),
    .msg_valid          (msg_valid),
    .msg_ready          (msg_ready),
    .msg_meta_length    (msg_meta_length),
    .md_valid           (md_valid),
    .md_ready           (md_ready),
    .md_data            (md_data),
    .md_row             (md_row),
    .md_last            (md_last),
    .body_valid         (body_valid),
    .body_ready         (body_ready),
    .body_length        (body_length),
    .body_lost          (body_lost),
    .message_done       (count_message),
    .message_cut        (message_cut),
    .item_valid         (item_valid),
    .item_ready         (item_ready),
    .item_kind          (item_kind),
    .item_message_type  (item_message_type),
    .item_rejected      (item_rejected),
    .item_error         (item_error),
    .item_body_lines    (item_body_lines),
    .item_buffer_count  (item_buffer_count),
    .item_dict_id       (item_dict_id),
    .item_dict_slot     (item_dict_slot),
    .item_dict_delta    (item_dict_delta),
    .item_index         (item_index),
    .item_offset        (item_offset),
    .item_length        (item_length),
    .hint_valid         (hint_valid),
    .hint_index         (hint_index),
    .batch_cut          (batch_cut),
    .verdict_valid      (verdict_valid),
    .verdict_cut        (verdict_cut),
    .bind_valid         (bind_valid),
    .bind_ready         (bind_ready),
    .bind_kind          (bind_kind),
    .bind_id            (bind_id),
    .bind_slot          (bind_slot),
    .bind_slot_vector   (bind_slot_vector),
    .alloc_valid        (alloc_valid),
    .alloc_ready        (alloc_ready),
    .alloc_length       (alloc_length),
    .alloc_node_count   (alloc_node_count),
    .alloc_buffer_count (alloc_buffer_count),
    .alloc_slot_vector  (alloc_slot_vector),
    .count_schema       (count_schema)
  );

  ipcd_scatter u_scatter (
    .clk_core           (clk_core_internal),
    .core_reset         (core_reset),
    .clk_half           (clk_half),
    .half_reset         (half_reset),
    .clk_quarter        (clk_quarter),
    .quarter_reset      (quarter_reset),
    .quarter_reset_n    (m_axi_aresetn),
    .core_half_next     (core_half_next),
    .core_quarter_next  (core_quarter_next),
    .half_quarter_next  (half_quarter_next),
    .scan_en            (scan_en),
    .body_word_valid    (body_word_valid),
    .body_word_ready    (body_word_ready),
    .body_word          (body_word),
    .body_word_last     (body_word_last),
    .item_valid         (item_valid),
    .item_ready         (item_ready),
    .item_kind          (item_kind),
    .item_message_type  (item_message_type),
    .item_rejected      (item_rejected),
    .item_error         (item_error),
    .item_body_lines    (item_body_lines),
    .item_buffer_count  (item_buffer_count),
    .item_dict_id       (item_dict_id),
    .item_dict_slot     (item_dict_slot),
    .item_dict_delta    (item_dict_delta),
    .item_index         (item_index),
    .item_offset        (item_offset),
    .item_length        (item_length),
    .hint_valid         (hint_valid),
    .hint_index         (hint_index),
    .batch_cut          (batch_cut),
    .region_req_valid   (region_req_valid),
    .region_req_ready   (region_req_ready),
    .region_req_write   (region_req_write),
    .region_req_index   (region_req_index),
    .region_req_field   (region_req_field),
    .region_req_wdata   (region_req_wdata),
    .region_rsp_valid   (region_rsp_valid),
    .region_rsp_rdata   (region_rsp_rdata),
    .dict_valid         (dict_valid),
    .dict_ready         (dict_ready),
    .dict_kind          (dict_kind),
    .dict_id            (dict_id),
    .dict_slot          (dict_slot),
    .dict_delta         (dict_delta),
    .dict_entries       (dict_entries),
    .dict_values_bytes  (dict_values_bytes),
    .dict_reject        (dict_reject),
    .dict_data          (dict_data),
    .dict_bytes         (dict_bytes),
    .dict_done_valid    (dict_done_valid),
    .dict_done_ready    (dict_done_ready),
    .dict_done_rejected (dict_done_rejected),
    .dict_done_error    (dict_done_error),
    .event_valid        (event_valid),
    .event_ready        (event_ready),
    .event_message_type (event_message_type),
    .event_error        (event_error),
    .event_dict_id      (event_dict_id),
    .m_axi_awvalid      (m_axi_awvalid),
    .m_axi_awready      (m_axi_awready),
    .m_axi_awaddr       (m_axi_awaddr),
    .m_axi_awlen        (m_axi_awlen),
    .m_axi_awsize       (m_axi_awsize),
    .m_axi_awburst      (m_axi_awburst),
    .m_axi_wvalid       (m_axi_wvalid),
    .m_axi_wready       (m_axi_wready),
    .m_axi_wdata        (m_axi_wdata),
    .m_axi_wstrb        (m_axi_wstrb),
    .m_axi_wlast        (m_axi_wlast),
    .m_axi_bvalid       (m_axi_bvalid),
    .m_axi_bready       (m_axi_bready),
    .m_axi_bresp        (m_axi_bresp)
  );

  ipcd_slot_table u_slot_table (
    .clk_core            (clk_core_internal),
    .core_reset          (core_reset),
    .bind_valid          (bind_valid),
    .bind_ready          (bind_ready),
    .bind_kind           (bind_kind),
    .bind_id             (bind_id),
    .bind_slot           (bind_slot),
    .bind_slot_vector    (bind_slot_vector),
    .finish_valid        (finish_valid),
    .finish_slot_vector  (finish_slot_vector),
    .current_slot_vector (current_slot_vector)
  );

  ipcd_dictionary u_dictionary (
    .clk_core              (clk_core_internal),
    .core_reset            (core_reset),
    .core_quarter_next     (core_quarter_next),
    .all_released          (all_released),
    .scan_en               (scan_en),
    .dict_valid            (dict_valid),
    .dict_ready            (dict_ready),
    .dict_kind             (dict_kind),
    .dict_id               (dict_id),
    .dict_slot             (dict_slot),
    .dict_delta            (dict_delta),
    .dict_entries          (dict_entries),
    .dict_values_bytes     (dict_values_bytes),
    .dict_reject           (dict_reject),
    .dict_data             (dict_data),
    .dict_bytes            (dict_bytes),
    .verdict_valid         (verdict_valid),
    .verdict_cut           (verdict_cut),
    .dict_done_valid       (dict_done_valid),
    .dict_done_ready       (dict_done_ready),
    .dict_done_rejected    (dict_done_rejected),
    .dict_done_error       (dict_done_error),
    .cfg_dict_values_base  (cfg_dict_values_base),
    .cfg_dict_values_rows  (cfg_dict_values_rows),
    .cfg_dict_offsets_base (cfg_dict_offsets_base),
    .cfg_dict_offsets_rows (cfg_dict_offsets_rows),
    .qe_dict_req_valid     (qe_dict_req_valid),
    .qe_dict_req_ready     (qe_dict_req_ready),
    .qe_dict_req_id        (qe_dict_req_id),
    .qe_dict_req_slot      (qe_dict_req_slot),
    .qe_dict_req_kind      (qe_dict_req_kind),
    .qe_dict_req_index     (qe_dict_req_index),
    .qe_dict_rsp_valid     (qe_dict_rsp_valid),
    .qe_dict_rsp_data      (qe_dict_rsp_data),
    .qe_dict_rsp_error     (qe_dict_rsp_error)
  );

  ipcd_sequencer u_sequencer (
    .clk_core               (clk_core_internal),
    .core_reset             (core_reset),
    .core_quarter_next      (core_quarter_next),
    .all_released           (all_released),
    .message_done           (count_message),
    .message_cut            (message_cut),
    .alloc_valid            (alloc_valid),
    .alloc_ready            (alloc_ready),
    .alloc_length           (alloc_length),
    .alloc_node_count       (alloc_node_count),
    .alloc_buffer_count     (alloc_buffer_count),
    .alloc_slot_vector      (alloc_slot_vector),
    .event_valid            (event_valid),
    .event_ready            (event_ready),
    .event_message_type     (event_message_type),
    .event_error            (event_error),
    .event_dict_id          (event_dict_id),
    .qe_batch_valid         (qe_batch_valid),
    .qe_batch_ready         (qe_batch_ready),
    .qe_batch_data          (qe_batch_data),
    .qe_batch_done          (qe_batch_done),
    .finish_valid           (finish_valid),
    .finish_slot_vector     (finish_slot_vector),
    .count_record_batch     (count_record_batch),
    .count_dictionary_batch (count_dictionary_batch),
    .count_rejected         (count_rejected),
    .error_valid            (error_valid),
    .error_code             (error_code),
    .error_message          (error_message)
  );

  ipcd_registers u_registers (
    .pclk                   (pclk_internal),
    .pclk_reset             (pclk_reset),
    .clk_core               (clk_core_internal),
    .core_reset             (core_reset),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (apb_pwdata),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .apb_irq                (apb_irq),
    .cfg_dict_values_base   (cfg_dict_values_base),
    .cfg_dict_values_rows   (cfg_dict_values_rows),
    .cfg_dict_offsets_base  (cfg_dict_offsets_base),
    .cfg_dict_offsets_rows  (cfg_dict_offsets_rows),
    .region_req_valid       (region_req_valid),
    .region_req_ready       (region_req_ready),
    .region_req_write       (region_req_write),
    .region_req_index       (region_req_index),
    .region_req_field       (region_req_field),
    .region_req_wdata       (region_req_wdata),
    .region_rsp_valid       (region_rsp_valid),
    .region_rsp_rdata       (region_rsp_rdata),
    .count_message          (count_message),
    .lost_valid             (lost_valid),
    .count_schema           (count_schema),
    .count_record_batch     (count_record_batch),
    .count_dictionary_batch (count_dictionary_batch),
    .count_rejected         (count_rejected),
    .error_valid            (error_valid),
    .error_code             (error_code),
    .error_message          (error_message)
  );

endmodule

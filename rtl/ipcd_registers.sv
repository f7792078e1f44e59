module ipcd_registers (
  input  logic         pclk,
  input  logic         pclk_reset,
  input  logic         clk_core,
  input  logic         core_reset,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  output logic [127:0] cfg_dict_values_base,
  output logic [127:0] cfg_dict_values_rows,
  output logic [127:0] cfg_dict_offsets_base,
  output logic [127:0] cfg_dict_offsets_rows,

  output logic         region_req_valid,
  input  logic         region_req_ready,
  output logic         region_req_write,
  output logic [6:0]   region_req_index,
  output logic [1:0]   region_req_field,
  output logic [31:0]  region_req_wdata,
  input  logic         region_rsp_valid,
  input  logic [31:0]  region_rsp_rdata,

  input  logic         count_message,
  input  logic         lost_valid,
  input  logic         count_schema,
  input  logic         count_record_batch,
  input  logic         count_dictionary_batch,
  input  logic         count_rejected,
  input  logic         error_valid,
  input  logic [3:0]   error_code,
  input  logic [23:0]  error_message
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  // apb inputs
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [9:0]  paddr;
  logic [31:0] pwdata;

  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      psel <= 1'b0;
      penable <= 1'b0;
    end
    else begin
      psel <= apb_psel;
      penable <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite <= apb_pwrite;
    paddr <= apb_paddr[11:2];
    pwdata <= apb_pwdata;
  end

  // crossings
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        core_down;
  logic        irq_level;
  logic        irq_sync;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic [31:0] response_data;
  logic        response_error;

  ipcd_sync #(.STAGES(2)) u_acknowledge_sync (
    .clk   (pclk),
    .reset (pclk_reset),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  ipcd_sync #(.STAGES(2)) u_irq_sync (
    .clk   (pclk),
    .reset (pclk_reset),
    .d     (irq_level),
    .q     (irq_sync)
  );

  // a core reset of any length is caught here and held for two pclk edges
  ipcd_reset_sync u_core_down_sync (
    .clk        (pclk),
    .reset_in_n (~core_reset),
    .test_mode  (1'b0),
    .reset      (core_down),
    .reset_n    ()
  );

  // apb access
  state_t state;
  logic   completed;
  logic   access;

  // the registered inputs still show a finished access for one cycle after pready
  assign access = psel && penable && !apb_pready && !completed;

  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      completed <= 1'b0;
      apb_irq <= 1'b0;
    end
    else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      completed <= apb_pready;
      apb_irq <= irq_sync;
      case (state)
        IDLE:
          if (access) begin
            if (core_down) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end
            else begin
              request <= 1'b1;
              state <= REQUEST;
            end
          end
        REQUEST:
          if (acknowledge_sync || core_down) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= !acknowledge_sync || response_error;
            state <= RELEASE;
          end
        RELEASE:
          if (!acknowledge_sync)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (state == IDLE && access) begin
      request_address <= paddr;
      request_write <= pwrite;
      request_data <= pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (pclk_reset || (state == IDLE && access && core_down))
      apb_prdata <= 32'd0;
    else if (state == REQUEST && (acknowledge_sync || core_down))
      apb_prdata <= (acknowledge_sync && !response_error) ? response_data : 32'd0;
  end

  // core side
  ipcd_registers_core u_core (
    .clk_core               (clk_core),
    .core_reset             (core_reset),
    .request                (request),
    .request_address        (request_address),
    .request_write          (request_write),
    .request_data           (request_data),
    .acknowledge            (acknowledge),
    .response_data          (response_data),
    .response_error         (response_error),
    .irq_level              (irq_level),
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

module ipcd_registers_core (
  input  logic         clk_core,
  input  logic         core_reset,

  input  logic         request,
  input  logic [9:0]   request_address,
  input  logic         request_write,
  input  logic [31:0]  request_data,
  output logic         acknowledge,
  output logic [31:0]  response_data,
  output logic         response_error,
  output logic         irq_level,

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

  localparam logic [31:0] ID_VALUE = 32'h49504344;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    REGION_REQUEST,
    REGION_RESPONSE,
    DONE
  } state_t;

  // request crossing
  // the request flop after reset is treated as already seen, so a request
  // left over from before the reset is never performed
  logic request_sync;
  logic request_seen;
  logic start;

  ipcd_sync #(.STAGES(2)) u_request_sync (
    .clk   (clk_core),
    .reset (1'b0),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk_core) begin
    if (core_reset)
      request_seen <= 1'b1;
    else
      request_seen <= request_sync;
  end

  state_t state;

  assign start = state == IDLE && request_sync && !request_seen;

  // captured access
  logic [9:0]  address;
  logic        write;
  logic [31:0] data;

  always_ff @(posedge clk_core) begin
    if (start) begin
      address <= request_address;
      write <= request_write;
      data <= request_data;
    end
  end

  // decode
  logic       region_access;
  logic       dictionary_access;
  logic [3:0] dictionary_id;
  logic       writable;
  logic       mapped;

  assign region_access = address[9];
  assign dictionary_access = address[9:5] == 5'b00010;
  assign dictionary_id = address[4:1];
  assign writable = region_access || dictionary_access || address == 10'd1 || address == 10'd2;
  assign mapped = region_access || dictionary_access || address <= 10'd8;

  // registers
  logic        irq_enable;
  logic [15:1] error_status;
  logic [31:0] error_first;
  logic [31:0] messages;
  logic [31:0] schemas;
  logic [31:0] record_batches;
  logic [31:0] dictionary_batches;
  logic [31:0] rejected;

  logic        local_write;
  logic [15:1] error_set;
  logic [15:1] error_clear;
  logic [15:1] error_kept;
  logic [3:0]  error_first_code;

  assign local_write = state == DECODE && write && mapped && writable && !region_access;

  always_comb begin
    error_set = '0;
    if (error_valid && error_code != 4'd0)
      error_set[error_code] = 1'b1;
    if (lost_valid)
      error_set[1] = 1'b1;
    error_clear = (local_write && address == 10'd2) ? data[15:1] : '0;
    error_kept = error_status & ~error_clear;
  end

  // a sequencer error and a lost stream in one cycle: the sequencer's message is the older
  // a lost stream takes the framer's own count, which a lost message reaches as it leaves
  logic        sequencer_error;
  logic [23:0] error_first_message;

  assign sequencer_error = error_valid && error_code != 4'd0;
  assign error_first_code = sequencer_error ? error_code : 4'd1;
  assign error_first_message = sequencer_error ? error_message : messages[23:0];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      irq_enable <= 1'b0;
      error_status <= '0;
      error_first <= '0;
      irq_level <= 1'b0;
    end
    else begin
      if (local_write && address == 10'd1)
        irq_enable <= data[0];
      error_status <= error_kept | error_set;
      if (error_kept == '0 && error_set != '0)
        error_first <= {error_first_message, 4'd0, error_first_code};
      irq_level <= irq_enable && error_status != '0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      messages <= '0;
      schemas <= '0;
      record_batches <= '0;
      dictionary_batches <= '0;
      rejected <= '0;
    end
    else begin
      messages <= messages + 32'(count_message);
      schemas <= schemas + 32'(count_schema);
      record_batches <= record_batches + 32'(count_record_batch);
      dictionary_batches <= dictionary_batches + 32'(count_dictionary_batch);
      rejected <= rejected + 32'(count_rejected);
    end
  end

  // dictionary shares
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_dict_values_base <= '0;
      cfg_dict_values_rows <= '0;
      cfg_dict_offsets_base <= '0;
      cfg_dict_offsets_rows <= '0;
    end
    else if (local_write && dictionary_access) begin
      for (int k = 0; k < 16; k++) begin
        if (dictionary_id == 4'(k) && !address[0]) begin
          cfg_dict_values_base[8*k +: 8] <= data[7:0];
          cfg_dict_values_rows[8*k +: 8] <= data[15:8];
        end
        if (dictionary_id == 4'(k) && address[0]) begin
          cfg_dict_offsets_base[8*k +: 8] <= data[7:0];
          cfg_dict_offsets_rows[8*k +: 8] <= data[15:8];
        end
      end
    end
  end

  // share of the addressed id
  logic [15:0] values_share;
  logic [15:0] offsets_share;

  always_comb begin
    values_share = 16'd0;
    offsets_share = 16'd0;
    for (int k = 0; k < 16; k++) begin
      if (dictionary_id == 4'(k)) begin
        values_share = {cfg_dict_values_rows[8*k +: 8], cfg_dict_values_base[8*k +: 8]};
        offsets_share = {cfg_dict_offsets_rows[8*k +: 8], cfg_dict_offsets_base[8*k +: 8]};
      end
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (dictionary_access) begin
      if (!address[0])
        read_data = {16'd0, values_share};
      else
        read_data = {16'd0, offsets_share};
    end
    else begin
      case (address)
        10'd0: read_data = ID_VALUE;
        10'd1: read_data = {31'd0, irq_enable};
        10'd2: read_data = {16'd0, error_status, 1'b0};
        10'd3: read_data = error_first;
        10'd4: read_data = messages;
        10'd5: read_data = schemas;
        10'd6: read_data = record_batches;
        10'd7: read_data = dictionary_batches;
        10'd8: read_data = rejected;
        default: read_data = 32'd0;
      endcase
    end
  end

  // access sequence
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      region_req_valid <= 1'b0;
    end
    else begin
      case (state)
        IDLE:
          if (start)
            state <= DECODE;
        DECODE:
          if (region_access) begin
            region_req_valid <= 1'b1;
            state <= REGION_REQUEST;
          end
          else begin
            acknowledge <= 1'b1;
            state <= DONE;
          end
        REGION_REQUEST:
          if (region_req_ready) begin
            region_req_valid <= 1'b0;
            state <= REGION_RESPONSE;
          end
        REGION_RESPONSE:
          if (region_rsp_valid) begin
            acknowledge <= 1'b1;
            state <= DONE;
          end
        DONE:
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == DECODE && !region_access) begin
      response_data <= (write || !mapped) ? 32'd0 : read_data;
      response_error <= !mapped;
    end
    else if (state == REGION_RESPONSE && region_rsp_valid) begin
      response_data <= write ? 32'd0 : region_rsp_rdata;
      response_error <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == DECODE) begin
      region_req_write <= write;
      region_req_index <= address[8:2];
      region_req_field <= address[1:0];
      region_req_wdata <= data;
    end
  end

endmodule

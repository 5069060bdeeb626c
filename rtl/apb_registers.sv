module apb_registers (
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        apb_reset_retimed_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // paddr[1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        apb_reset_core_retimed_n,
  input  logic        core_busy,
  input  logic        net_reset_n,
  input  logic        scan_en,

  output logic [9:0]  node_id,
  output logic [7:0]  credit_init,

  output logic        table_request,
  output logic        table_write,
  output logic [11:0] table_address,
  output logic [31:0] table_write_data,
  output logic [9:0]  credit_node,
  output logic [7:0]  handler_index,
  input  logic        table_done_transmit,
  input  logic [31:0] table_read_data_transmit,
  input  logic        table_done_receive,
  input  logic [31:0] table_read_data_receive
);

  localparam logic [31:0] IDENTIFIER = 32'h524F_4D31;

  logic [9:0]  word_address;
  logic        decode_direct;
  logic        decode_indirect;
  logic        decode_writable;
  logic [31:0] direct_read_data;
  logic        direct_legal;
  logic        indirect_legal;

  logic        setup_phase;
  logic        access_phase;
  logic        begin_access;
  logic        register_write;
  logic        indirect_start;

  logic [9:0]  credit_node_register;
  logic [7:0]  handler_index_register;

  logic        request;
  logic        waiting;
  logic        hold_open;
  logic        request_write;
  logic [9:0]  request_word_address;
  logic [31:0] request_write_data;
  logic [9:0]  request_credit_node;
  logic [7:0]  request_handler_index;

  logic        acknowledge;
  logic [31:0] response_data;
  logic        busy_registered;
  logic        acknowledge_synchronized;
  logic        core_busy_synchronized;
  logic        net_reset_synchronized_n;

  logic        request_next;
  logic        waiting_next;
  logic        ready_next;
  logic        error_next;
  logic        read_data_load;
  logic [31:0] read_data_next;

  // address decode
  assign word_address = paddr[11:2];

  always_comb begin
    decode_direct = 1'b0;
    decode_indirect = 1'b0;
    decode_writable = 1'b0;
    direct_read_data = '0;
    case (word_address)
      10'h000: begin
        decode_direct = 1'b1;
        direct_read_data = IDENTIFIER;
      end
      10'h001: begin
        decode_direct = 1'b1;
        decode_writable = 1'b1;
        direct_read_data = {22'd0, node_id};
      end
      10'h002: begin
        decode_direct = 1'b1;
        decode_writable = 1'b1;
        direct_read_data = {24'd0, credit_init};
      end
      10'h003: begin
        decode_direct = 1'b1;
        direct_read_data = {30'd0, ~net_reset_synchronized_n, core_busy_synchronized};
      end
      10'h004: begin
        decode_direct = 1'b1;
        decode_writable = 1'b1;
        direct_read_data = {22'd0, credit_node_register};
      end
      10'h005: begin
        decode_indirect = 1'b1;
        decode_writable = 1'b1;
      end
      10'h006: begin
        decode_direct = 1'b1;
        decode_writable = 1'b1;
        direct_read_data = {24'd0, handler_index_register};
      end
      10'h007: begin
        decode_indirect = 1'b1;
        decode_writable = 1'b1;
      end
      10'h010, 10'h011, 10'h012, 10'h013, 10'h014, 10'h015, 10'h016, 10'h017: begin
        decode_indirect = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign direct_legal = decode_direct & (~pwrite | decode_writable);
  assign indirect_legal = decode_indirect & (~pwrite | decode_writable);

  assign setup_phase = psel & ~penable;
  assign access_phase = psel & penable;

  // an access whose setup phase fell inside the reset is taken up in its access phase
  assign begin_access = setup_phase | (access_phase & ~waiting & ~pready);
  assign register_write = access_phase & pready & pwrite & direct_legal;
  assign indirect_start = begin_access & indirect_legal & ~core_busy_synchronized;

  // direct registers
  gated_register #(.WIDTH(10)) u_node_id (
    .clock       (pclk),
    .reset_n     (apb_reset_n),
    .enable      (register_write & (word_address == 10'h001)),
    .test_enable (scan_en),
    .d           (pwdata[9:0]),
    .q           (node_id)
  );

  gated_register #(.WIDTH(8), .RESET_VALUE(8'd8)) u_credit_init (
    .clock       (pclk),
    .reset_n     (apb_reset_n),
    .enable      (register_write & (word_address == 10'h002)),
    .test_enable (scan_en),
    .d           (pwdata[7:0]),
    .q           (credit_init)
  );

  gated_register #(.WIDTH(10)) u_credit_node (
    .clock       (pclk),
    .reset_n     (apb_reset_n),
    .enable      (register_write & (word_address == 10'h004)),
    .test_enable (scan_en),
    .d           (pwdata[9:0]),
    .q           (credit_node_register)
  );

  gated_register #(.WIDTH(8)) u_handler_index (
    .clock       (pclk),
    .reset_n     (apb_reset_n),
    .enable      (register_write & (word_address == 10'h006)),
    .test_enable (scan_en),
    .d           (pwdata[7:0]),
    .q           (handler_index_register)
  );

  // status and handshake synchronizers
  bit_sync u_acknowledge_sync (
    .clock (pclk),
    .d     (acknowledge),
    .q     (acknowledge_synchronized)
  );

  bit_sync u_core_busy_sync (
    .clock (pclk),
    .d     (busy_registered),
    .q     (core_busy_synchronized)
  );

  bit_sync u_net_reset_sync (
    .clock (pclk),
    .d     (net_reset_n),
    .q     (net_reset_synchronized_n)
  );

  // indirect request with its node and index, held until the next access
  // It has no reset and stops loading once the retimed presetn asserts, because the core half
  // may still take it at its first edge in reset, which comes after several PCLK edges when
  // CLK_CORE is slow, and must then see the fields of the access and not their reset values.
  assign hold_open = apb_reset_n | apb_reset_retimed_n;

  gated_register #(.WIDTH(61)) u_request_hold (
    .clock       (pclk),
    .reset_n     (1'b1),
    .enable      (indirect_start & hold_open),
    .test_enable (scan_en),
    .d           ({pwrite, word_address, pwdata, credit_node_register, handler_index_register}),
    .q           ({request_write, request_word_address, request_write_data, request_credit_node, request_handler_index})
  );

  // access sequencing
  always_comb begin
    request_next = request;
    waiting_next = waiting;
    ready_next = 1'b0;
    error_next = 1'b0;
    read_data_load = 1'b0;
    read_data_next = '0;
    if (begin_access) begin
      if (indirect_start) begin
        waiting_next = 1'b1;
        request_next = ~acknowledge_synchronized;
      end else begin
        ready_next = 1'b1;
        error_next = ~direct_legal;
        read_data_load = 1'b1;
        read_data_next = (direct_legal & ~pwrite) ? direct_read_data : '0;
      end
    end else if (waiting) begin
      if (request && acknowledge_synchronized) begin
        request_next = 1'b0;
        waiting_next = 1'b0;
        ready_next = 1'b1;
        read_data_load = 1'b1;
        read_data_next = request_write ? '0 : response_data;
      end else if (core_busy_synchronized) begin
        request_next = 1'b0;
        waiting_next = 1'b0;
        ready_next = 1'b1;
        error_next = 1'b1;
        read_data_load = 1'b1;
      end else if (!request && !acknowledge_synchronized) begin
        request_next = 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      request <= request_next;
      waiting <= waiting_next;
      pready <= ready_next;
      pslverr <= error_next;
    end
  end

  gated_register #(.WIDTH(32)) u_read_data (
    .clock       (pclk),
    .reset_n     (apb_reset_n),
    .enable      (read_data_load),
    .test_enable (scan_en),
    .d           (read_data_next),
    .q           (prdata)
  );

  // core half of the handshake
  table_access u_table_access (
    .clk_core                 (clk_core),
    .core_reset_n             (core_reset_n),
    .apb_reset_core_retimed_n (apb_reset_core_retimed_n),
    .core_busy                (core_busy),
    .scan_en                  (scan_en),
    .request                  (request),
    .request_write            (request_write),
    .request_word_address     (request_word_address),
    .request_write_data       (request_write_data),
    .request_credit_node      (request_credit_node),
    .request_handler_index    (request_handler_index),
    .acknowledge              (acknowledge),
    .response_data            (response_data),
    .busy_registered          (busy_registered),
    .table_request            (table_request),
    .table_write              (table_write),
    .table_address            (table_address),
    .table_write_data         (table_write_data),
    .credit_node              (credit_node),
    .handler_index            (handler_index),
    .table_done_transmit      (table_done_transmit),
    .table_read_data_transmit (table_read_data_transmit),
    .table_done_receive       (table_done_receive),
    .table_read_data_receive  (table_read_data_receive)
  );

endmodule

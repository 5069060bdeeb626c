module table_access (
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        apb_reset_core_retimed_n,
  input  logic        core_busy,
  input  logic        scan_en,

  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_word_address,
  input  logic [31:0] request_write_data,
  input  logic [9:0]  request_credit_node,
  input  logic [7:0]  request_handler_index,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        busy_registered,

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

  logic       handshake_reset_n;
  logic       request_synchronized;
  logic       answer_owed;
  logic       outstanding;
  logic       start;
  logic       done;
  logic [9:0] word_address;

  // presetn comes retimed, so that start and the request capture never split at the edge
  // after it asserts: a split would write a wrong entry into a table that presetn keeps
  assign handshake_reset_n = core_reset_n & apb_reset_core_retimed_n;
  assign done = table_done_transmit | table_done_receive;

  bit_sync u_request_sync (
    .clock (clk_core),
    .d     (request),
    .q     (request_synchronized)
  );

  // a request is taken only when no earlier operation is still in the data path,
  // which covers a table answer that arrives after presetn dropped its handshake
  assign start = handshake_reset_n & request_synchronized & ~acknowledge & ~answer_owed & ~outstanding & ~core_busy;

  always_ff @(posedge clk_core) begin
    if (!handshake_reset_n) begin
      table_request <= 1'b0;
      answer_owed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      table_request <= start;
      if (start) begin
        answer_owed <= 1'b1;
      end else if (done) begin
        answer_owed <= 1'b0;
      end
      if (!request_synchronized) begin
        acknowledge <= 1'b0;
      end else if (answer_owed && done) begin
        acknowledge <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      outstanding <= 1'b0;
    end else if (start) begin
      outstanding <= 1'b1;
    end else if (done) begin
      outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      busy_registered <= 1'b1;
    end else begin
      busy_registered <= core_busy;
    end
  end

  // request capture
  gated_register #(.WIDTH(61)) u_request_capture (
    .clock       (clk_core),
    .reset_n     (handshake_reset_n),
    .enable      (start),
    .test_enable (scan_en),
    .d           ({request_write, request_word_address, request_write_data, request_credit_node, request_handler_index}),
    .q           ({table_write, word_address, table_write_data, credit_node, handler_index})
  );

  assign table_address = {word_address, 2'b00};

  // response data is cleared only by presetn, so it stays stable while the
  // pclk side may still sample it after a core reset
  gated_register #(.WIDTH(32)) u_response (
    .clock       (clk_core),
    .reset_n     (apb_reset_core_retimed_n),
    .enable      (answer_owed & done),
    .test_enable (scan_en),
    .d           (table_done_transmit ? table_read_data_transmit : table_read_data_receive),
    .q           (response_data)
  );

endmodule

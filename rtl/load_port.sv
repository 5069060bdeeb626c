module load_port (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         reset_retimed_n,
  input  logic         core_busy,
  input  logic         test_enable,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [2:0]   load_core,
  input  logic         load_vc,
  output logic         load_data_valid,
  output logic         load_data_empty,
  output logic         load_data_head,
  output logic         load_data_tail,
  output logic [127:0] load_data,

  output logic         read_request,
  output logic [2:0]   read_core,
  output logic         read_vc,
  input  logic         read_empty,
  input  logic [127:0] read_data,

  input  logic [3:0]   credit_free,
  output logic [1:0]   credit_reserved,
  output logic         credit_valid,
  output logic [9:0]   credit_node,
  output logic         credit_vc
);

  logic         request_valid;
  logic [2:0]   request_core;
  logic         request_vc;
  logic         fetch_valid;
  logic         fetch_empty;
  logic [3:0]   fetch_queue;

  // flits left in the message being read, zero before a head
  logic [2:0]   queue_remaining [16];
  logic [9:0]   queue_source [16];
  logic [15:0]  queue_source_vc;

  logic         ready_next;
  logic         flit;
  logic [2:0]   remaining;
  logic [2:0]   length;
  logic         head;
  logic         tail;
  logic         data_clock;

  // the buffer decodes the queue in the transfer cycle
  assign read_request = load_valid & load_ready;
  assign read_core = load_core;
  assign read_vc = load_vc;

  // The load pipeline and its response register take the retimed reset, so that all of
  // them take a reset at one edge. A response is then either complete or absent, while
  // load_ready keeps the copy that asserts at once and still falls at the first edge.

  // read stage
  always_ff @(posedge clock) begin
    if (!reset_retimed_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= read_request;
    end
  end

  always_ff @(posedge clock) begin
    request_core <= load_core;
    request_vc <= load_vc;
  end

  // bank data in the next cycle
  always_ff @(posedge clock) begin
    if (!reset_retimed_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= request_valid;
    end
  end

  always_ff @(posedge clock) begin
    fetch_empty <= read_empty;
    fetch_queue <= {request_core, request_vc};
  end

  // head and tail from the length in the header flit
  assign flit = fetch_valid & ~fetch_empty;
  assign remaining = queue_remaining[fetch_queue];
  assign length = read_data[20:18];
  assign head = flit & (remaining == 3'd0);
  assign tail = flit & (head ? (length == 3'd1) : (remaining == 3'd1));

  for (genvar queue = 0; queue < 16; queue++) begin : g_queue
    logic       read_here;
    logic       source_clock;
    logic [9:0] source;
    logic       source_vc;

    assign read_here = flit & (fetch_queue == 4'(queue));

    always_ff @(posedge clock) begin
      if (!reset_retimed_n) begin
        queue_remaining[queue] <= 3'd0;
      end else if (read_here) begin
        queue_remaining[queue] <= head ? (length - 3'd1) : (remaining - 3'd1);
      end
    end

    clock_gate u_source_clock_gate (
      .clock       (clock),
      .enable      ((read_here & head) | ~reset_retimed_n),
      .test_enable (test_enable),
      .gated_clock (source_clock)
    );

    always_ff @(posedge source_clock) begin
      source <= read_data[31:22];
      source_vc <= read_data[21];
    end

    assign queue_source[queue] = source;
    assign queue_source_vc[queue] = source_vc;
  end

  // credit of a message whose tail is read
  assign credit_valid = tail;
  assign credit_node = head ? read_data[31:22] : queue_source[fetch_queue];
  assign credit_vc = head ? read_data[21] : queue_source_vc[fetch_queue];

  // response register, three cycles after the transfer
  always_ff @(posedge clock) begin
    if (!reset_retimed_n) begin
      load_data_valid <= 1'b0;
      load_data_empty <= 1'b0;
      load_data_head <= 1'b0;
      load_data_tail <= 1'b0;
    end else begin
      load_data_valid <= fetch_valid;
      load_data_empty <= fetch_valid & fetch_empty;
      load_data_head <= head;
      load_data_tail <= tail;
    end
  end

  // The data register also opens the cycle after a response, so load_data returns to
  // zero between responses. Its term takes the reset, because at the first edge of a
  // reset fetch_valid still holds the load that will get no response.
  clock_gate u_data_clock_gate (
    .clock       (clock),
    .enable      (fetch_valid | load_data_valid | ~reset_retimed_n),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    load_data <= {128{flit & reset_retimed_n}} & read_data;
  end

  // every load in flight keeps one entry of the credit queue
  assign credit_reserved = {1'b0, request_valid} + {1'b0, fetch_valid} + {1'b0, load_ready};
  assign ready_next = ~core_busy & (credit_free >= ({2'd0, credit_reserved} + 4'd2));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      load_ready <= 1'b0;
    end else begin
      load_ready <= ready_next;
    end
  end

endmodule

module network_interface (
  input  logic         clk_core,
  input  logic         clk_net,
  input  logic         core_reset_n,
  // the crossing resets already cover every FIFO end in the core domain
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         net_reset_core_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         crossing_reset_core_retimed_n,
  input  logic         crossing_reset_net_n,
  input  logic         crossing_reset_net_retimed_n,
  input  logic         net_reset_n,
  input  logic         core_reset_net_retimed_n,
  input  logic         core_busy,
  input  logic         scan_en,

  input  logic [1:0]   tx_flit_valid,
  output logic [1:0]   tx_flit_ready,
  input  logic [1:0]   tx_flit_head,
  input  logic [1:0]   tx_flit_tail,
  input  logic [127:0] tx_flit_data [2],

  output logic [1:0]   rx_flit_valid,
  input  logic [1:0]   rx_flit_ready,
  output logic [1:0]   rx_flit_head,
  output logic [1:0]   rx_flit_tail,
  output logic [1:0]   rx_flit_abort,
  output logic [127:0] rx_flit_data [2],

  output logic         core_credit_in_valid,
  input  logic         core_credit_in_ready,
  output logic [9:0]   core_credit_in_node,
  output logic         core_credit_in_vc,

  input  logic         core_credit_out_valid,
  output logic         core_credit_out_ready,
  input  logic [9:0]   core_credit_out_node,
  input  logic         core_credit_out_vc,

  output logic         flit_out_valid,
  input  logic [1:0]   flit_out_ready,
  output logic         flit_out_vc,
  output logic         flit_out_head,
  output logic         flit_out_tail,
  output logic         flit_out_abort,
  output logic [127:0] flit_out_data,

  input  logic         flit_in_valid,
  output logic [1:0]   flit_in_ready,
  input  logic         flit_in_vc,
  input  logic         flit_in_head,
  input  logic         flit_in_tail,
  input  logic         flit_in_abort,
  input  logic [127:0] flit_in_data,

  output logic         credit_out_valid,
  input  logic         credit_out_ready,
  output logic [9:0]   credit_out_node,
  output logic         credit_out_vc,

  input  logic         credit_in_valid,
  output logic         credit_in_ready,
  input  logic [9:0]   credit_in_node,
  input  logic         credit_in_vc
);

  logic         busy_core;
  logic         busy_net;

  logic [1:0]   transmit_valid;
  logic [1:0]   transmit_ready;
  logic [1:0]   transmit_head;
  logic [1:0]   transmit_tail;
  logic [127:0] transmit_data [2];

  logic [1:0]   receive_valid;
  logic [1:0]   receive_ready;
  logic [3:0]   receive_count [2];
  logic         receive_head;
  logic         receive_tail;
  logic         receive_abort;
  logic [127:0] receive_data;

  logic         credit_return_valid;
  logic         credit_return_ready;
  logic [9:0]   credit_return_node;
  logic         credit_return_vc;

  logic         credit_arrival_valid;
  logic         credit_arrival_ready;
  logic [3:0]   credit_arrival_count;
  logic [9:0]   credit_arrival_node;
  logic         credit_arrival_vc;

  // write counts of the core-written FIFOs have no reader
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   transmit_count [2];
  logic [3:0]   credit_return_count;
  /* verilator lint_on UNUSEDSIGNAL */

  // busy flag into the network domain, from a register so the synchronizer sees no glitch
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      busy_core <= 1'b1;
    end else begin
      busy_core <= core_busy;
    end
  end

  bit_sync u_busy_sync (
    .clock (clk_net),
    .d     (busy_core),
    .q     (busy_net)
  );

  // The FIFO ends take the retimed crossing resets. The staging queue, the coalescer and
  // net_transmit keep state through one of the resets and read the handshakes of their ends.
  // net_receive keeps the copy that asserts at once for its ready registers, and its ends stay
  // ready while it may still hold a flit or a credit. The core ends of the receive FIFOs stop
  // showing flits at the edge at which dispatch, on the same retimed flops, starts its flush,
  // so that their valid, which reaches the handler table's enable and address, never falls
  // inside a cycle.

  // flit FIFOs
  for (genvar vc = 0; vc < 2; vc++) begin : g_vc
    async_fifo #(.WIDTH(130)) u_transmit_fifo (
      .test_enable   (scan_en),
      .write_clock   (clk_core),
      .write_reset_n (crossing_reset_core_retimed_n),
      .write_valid   (tx_flit_valid[vc]),
      .write_ready   (tx_flit_ready[vc]),
      .write_data    ({tx_flit_head[vc], tx_flit_tail[vc], tx_flit_data[vc]}),
      .write_count   (transmit_count[vc]),
      .read_clock    (clk_net),
      .read_reset_n  (crossing_reset_net_retimed_n),
      .read_valid    (transmit_valid[vc]),
      .read_ready    (transmit_ready[vc]),
      .read_data     ({transmit_head[vc], transmit_tail[vc], transmit_data[vc]})
    );

    async_fifo #(.WIDTH(131)) u_receive_fifo (
      .test_enable   (scan_en),
      .write_clock   (clk_net),
      .write_reset_n (crossing_reset_net_retimed_n),
      .write_valid   (receive_valid[vc]),
      .write_ready   (receive_ready[vc]),
      .write_data    ({receive_head, receive_tail, receive_abort, receive_data}),
      .write_count   (receive_count[vc]),
      .read_clock    (clk_core),
      .read_reset_n  (crossing_reset_core_retimed_n),
      .read_valid    (rx_flit_valid[vc]),
      .read_ready    (rx_flit_ready[vc]),
      .read_data     ({rx_flit_head[vc], rx_flit_tail[vc], rx_flit_abort[vc], rx_flit_data[vc]})
    );
  end

  // credit FIFOs
  async_fifo #(.WIDTH(11)) u_credit_out_fifo (
    .test_enable   (scan_en),
    .write_clock   (clk_core),
    .write_reset_n (crossing_reset_core_retimed_n),
    .write_valid   (core_credit_out_valid),
    .write_ready   (core_credit_out_ready),
    .write_data    ({core_credit_out_vc, core_credit_out_node}),
    .write_count   (credit_return_count),
    .read_clock    (clk_net),
    .read_reset_n  (crossing_reset_net_retimed_n),
    .read_valid    (credit_return_valid),
    .read_ready    (credit_return_ready),
    .read_data     ({credit_return_vc, credit_return_node})
  );

  async_fifo #(.WIDTH(11)) u_credit_in_fifo (
    .test_enable   (scan_en),
    .write_clock   (clk_net),
    .write_reset_n (crossing_reset_net_retimed_n),
    .write_valid   (credit_arrival_valid),
    .write_ready   (credit_arrival_ready),
    .write_data    ({credit_arrival_vc, credit_arrival_node}),
    .write_count   (credit_arrival_count),
    .read_clock    (clk_core),
    .read_reset_n  (crossing_reset_core_retimed_n),
    .read_valid    (core_credit_in_valid),
    .read_ready    (core_credit_in_ready),
    .read_data     ({core_credit_in_vc, core_credit_in_node})
  );

  // link side
  net_transmit u_net_transmit (
    .clock                    (clk_net),
    .crossing_reset_retimed_n (crossing_reset_net_retimed_n),
    .net_reset_n              (net_reset_n),
    .core_reset_net_retimed_n (core_reset_net_retimed_n),
    .test_enable              (scan_en),
    .fifo_valid               (transmit_valid),
    .fifo_ready               (transmit_ready),
    .fifo_head                (transmit_head),
    .fifo_tail                (transmit_tail),
    .fifo_data                (transmit_data),
    .credit_fifo_valid        (credit_return_valid),
    .credit_fifo_ready        (credit_return_ready),
    .credit_fifo_node         (credit_return_node),
    .credit_fifo_vc           (credit_return_vc),
    .flit_out_valid           (flit_out_valid),
    .flit_out_ready           (flit_out_ready),
    .flit_out_vc              (flit_out_vc),
    .flit_out_head            (flit_out_head),
    .flit_out_tail            (flit_out_tail),
    .flit_out_abort           (flit_out_abort),
    .flit_out_data            (flit_out_data),
    .credit_out_valid         (credit_out_valid),
    .credit_out_ready         (credit_out_ready),
    .credit_out_node          (credit_out_node),
    .credit_out_vc            (credit_out_vc)
  );

  net_receive u_net_receive (
    .clock             (clk_net),
    .crossing_reset_n  (crossing_reset_net_n),
    .core_busy         (busy_net),
    .test_enable       (scan_en),
    .flit_in_valid     (flit_in_valid),
    .flit_in_ready     (flit_in_ready),
    .flit_in_vc        (flit_in_vc),
    .flit_in_head      (flit_in_head),
    .flit_in_tail      (flit_in_tail),
    .flit_in_abort     (flit_in_abort),
    .flit_in_data      (flit_in_data),
    .credit_in_valid   (credit_in_valid),
    .credit_in_ready   (credit_in_ready),
    .credit_in_node    (credit_in_node),
    .credit_in_vc      (credit_in_vc),
    .fifo_valid        (receive_valid),
    .fifo_ready        (receive_ready),
    .fifo_count        (receive_count),
    .fifo_head         (receive_head),
    .fifo_tail         (receive_tail),
    .fifo_abort        (receive_abort),
    .fifo_data         (receive_data),
    .credit_fifo_valid (credit_arrival_valid),
    .credit_fifo_ready (credit_arrival_ready),
    .credit_fifo_count (credit_arrival_count),
    .credit_fifo_node  (credit_arrival_node),
    .credit_fifo_vc    (credit_arrival_vc)
  );

endmodule

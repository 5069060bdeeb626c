module rosario_ami #(
  parameter int COALESCE_ENTRIES = 16
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_net,
  input  logic         rst_net_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  // unread until the scan step stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out,

  input  logic         store_valid,
  output logic [15:0]  store_ready,
  input  logic [2:0]   store_core,
  input  logic [5:0]   store_slot,
  input  logic [2:0]   store_offset,
  input  logic [127:0] store_data,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [2:0]   load_core,
  input  logic         load_vc,
  output logic         load_data_valid,
  output logic         load_data_empty,
  output logic         load_data_head,
  output logic         load_data_tail,
  output logic [127:0] load_data,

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
  input  logic         credit_in_vc,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr
);

  logic         clock_core;
  logic         clock_net;
  logic         clock_apb;

  logic         core_reset_n;
  logic         core_reset_retimed_n;
  logic         net_reset_core_n;
  logic         net_reset_core_retimed_n;
  logic         crossing_reset_core_retimed_n;
  logic         crossing_reset_net_n;
  logic         crossing_reset_net_retimed_n;
  logic         net_reset_n;
  logic         net_reset_retimed_n;
  logic         core_reset_net_n;
  logic         core_reset_net_retimed_n;
  logic         apb_reset_n;
  logic         apb_reset_retimed_n;
  logic         apb_reset_core_retimed_n;

  logic         walk_active_transmit;
  logic         walk_active_receive;
  logic         core_busy;

  logic [9:0]   node_id;
  logic [7:0]   credit_init;

  logic         table_request;
  logic         table_write;
  logic [11:0]  table_address;
  logic [31:0]  table_write_data;
  logic [9:0]   credit_node;
  logic [7:0]   handler_index;
  logic         table_done_transmit;
  logic [31:0]  table_read_data_transmit;
  logic         table_done_receive;
  logic [31:0]  table_read_data_receive;

  logic [1:0]   tx_flit_valid;
  logic [1:0]   tx_flit_ready;
  logic [1:0]   tx_flit_head;
  logic [1:0]   tx_flit_tail;
  logic [127:0] tx_flit_data [2];
  logic [1:0][127:0] tx_flit_data_packed;

  logic [1:0]   rx_flit_valid;
  logic [1:0]   rx_flit_ready;
  logic [1:0]   rx_flit_head;
  logic [1:0]   rx_flit_tail;
  logic [1:0]   rx_flit_abort;
  logic [127:0] rx_flit_data [2];

  logic         core_credit_in_valid;
  logic         core_credit_in_ready;
  logic [9:0]   core_credit_in_node;
  logic         core_credit_in_vc;

  logic         core_credit_out_valid;
  logic         core_credit_out_ready;
  logic [9:0]   core_credit_out_node;
  logic         core_credit_out_vc;

  // tree roots
  clock_mux u_clock_mux_core (
    .clock_functional (clk_core),
    .clock_test       (scan_clk),
    .select_test      (test_mode),
    .clock            (clock_core)
  );

  clock_mux u_clock_mux_net (
    .clock_functional (clk_net),
    .clock_test       (scan_clk),
    .select_test      (test_mode),
    .clock            (clock_net)
  );

  clock_mux u_clock_mux_apb (
    .clock_functional (pclk),
    .clock_test       (scan_clk),
    .select_test      (test_mode),
    .clock            (clock_apb)
  );

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clock           (clock_core),
    .reset_n_async   (rst_core_n),
    .reset_n         (core_reset_n),
    .reset_n_retimed (core_reset_retimed_n)
  );

  reset_sync u_net_reset_core_sync (
    .clock           (clock_core),
    .reset_n_async   (rst_net_n),
    .reset_n         (net_reset_core_n),
    .reset_n_retimed (net_reset_core_retimed_n)
  );

  reset_sync u_apb_reset_core_sync (
    .clock           (clock_core),
    .reset_n_async   (presetn),
    .reset_n         (),
    .reset_n_retimed (apb_reset_core_retimed_n)
  );

  reset_sync u_net_reset_sync (
    .clock           (clock_net),
    .reset_n_async   (rst_net_n),
    .reset_n         (net_reset_n),
    .reset_n_retimed (net_reset_retimed_n)
  );

  reset_sync u_core_reset_net_sync (
    .clock           (clock_net),
    .reset_n_async   (rst_core_n),
    .reset_n         (core_reset_net_n),
    .reset_n_retimed (core_reset_net_retimed_n)
  );

  reset_sync u_apb_reset_sync (
    .clock           (clock_apb),
    .reset_n_async   (presetn),
    .reset_n         (apb_reset_n),
    .reset_n_retimed (apb_reset_retimed_n)
  );

  // crossing resets, the AND of the copies of each pin, so that all copies of one pin in one
  // clock come from one flop and its retimed copies assert at the same edge
  assign crossing_reset_core_retimed_n = core_reset_retimed_n & net_reset_core_retimed_n;
  assign crossing_reset_net_n = net_reset_n & core_reset_net_n;
  assign crossing_reset_net_retimed_n = net_reset_retimed_n & core_reset_net_retimed_n;

  assign core_busy = walk_active_transmit | walk_active_receive;

  // transmit_path gives the flits packed, network_interface takes an array
  assign tx_flit_data[0] = tx_flit_data_packed[0];
  assign tx_flit_data[1] = tx_flit_data_packed[1];

  // the scan step connects the chain outputs
  assign scan_out = '0;

  transmit_path #(
    .COALESCE_ENTRIES (COALESCE_ENTRIES)
  ) u_transmit (
    .clk_core                 (clock_core),
    .core_reset_n             (core_reset_n),
    .net_reset_core_retimed_n (net_reset_core_retimed_n),
    .core_busy                (core_busy),
    .walk_active              (walk_active_transmit),
    .scan_en                  (scan_en),
    .node_id                  (node_id),
    .credit_init              (credit_init),
    .store_valid              (store_valid),
    .store_ready              (store_ready),
    .store_core               (store_core),
    .store_slot               (store_slot),
    .store_offset             (store_offset),
    .store_data               (store_data),
    .tx_flit_valid            (tx_flit_valid),
    .tx_flit_ready            (tx_flit_ready),
    .tx_flit_head             (tx_flit_head),
    .tx_flit_tail             (tx_flit_tail),
    .tx_flit_data             (tx_flit_data_packed),
    .credit_in_valid          (core_credit_in_valid),
    .credit_in_ready          (core_credit_in_ready),
    .credit_in_node           (core_credit_in_node),
    .credit_in_vc             (core_credit_in_vc),
    .table_request            (table_request),
    .table_write              (table_write),
    .table_address            (table_address),
    .table_write_data         (table_write_data),
    .credit_node              (credit_node),
    .table_done_transmit      (table_done_transmit),
    .table_read_data_transmit (table_read_data_transmit)
  );

  network_interface u_network (
    .clk_core                      (clock_core),
    .clk_net                       (clock_net),
    .core_reset_n                  (core_reset_n),
    .net_reset_core_n              (net_reset_core_n),
    .crossing_reset_core_retimed_n (crossing_reset_core_retimed_n),
    .crossing_reset_net_n          (crossing_reset_net_n),
    .crossing_reset_net_retimed_n  (crossing_reset_net_retimed_n),
    .net_reset_n                   (net_reset_n),
    .core_reset_net_retimed_n      (core_reset_net_retimed_n),
    .core_busy                     (core_busy),
    .scan_en                       (scan_en),
    .tx_flit_valid                 (tx_flit_valid),
    .tx_flit_ready                 (tx_flit_ready),
    .tx_flit_head                  (tx_flit_head),
    .tx_flit_tail                  (tx_flit_tail),
    .tx_flit_data                  (tx_flit_data),
    .rx_flit_valid                 (rx_flit_valid),
    .rx_flit_ready                 (rx_flit_ready),
    .rx_flit_head                  (rx_flit_head),
    .rx_flit_tail                  (rx_flit_tail),
    .rx_flit_abort                 (rx_flit_abort),
    .rx_flit_data                  (rx_flit_data),
    .core_credit_in_valid          (core_credit_in_valid),
    .core_credit_in_ready          (core_credit_in_ready),
    .core_credit_in_node           (core_credit_in_node),
    .core_credit_in_vc             (core_credit_in_vc),
    .core_credit_out_valid         (core_credit_out_valid),
    .core_credit_out_ready         (core_credit_out_ready),
    .core_credit_out_node          (core_credit_out_node),
    .core_credit_out_vc            (core_credit_out_vc),
    .flit_out_valid                (flit_out_valid),
    .flit_out_ready                (flit_out_ready),
    .flit_out_vc                   (flit_out_vc),
    .flit_out_head                 (flit_out_head),
    .flit_out_tail                 (flit_out_tail),
    .flit_out_abort                (flit_out_abort),
    .flit_out_data                 (flit_out_data),
    .flit_in_valid                 (flit_in_valid),
    .flit_in_ready                 (flit_in_ready),
    .flit_in_vc                    (flit_in_vc),
    .flit_in_head                  (flit_in_head),
    .flit_in_tail                  (flit_in_tail),
    .flit_in_abort                 (flit_in_abort),
    .flit_in_data                  (flit_in_data),
    .credit_out_valid              (credit_out_valid),
    .credit_out_ready              (credit_out_ready),
    .credit_out_node               (credit_out_node),
    .credit_out_vc                 (credit_out_vc),
    .credit_in_valid               (credit_in_valid),
    .credit_in_ready               (credit_in_ready),
    .credit_in_node                (credit_in_node),
    .credit_in_vc                  (credit_in_vc)
  );

  receive_path u_receive (
    .clk_core                 (clock_core),
    .core_reset_n             (core_reset_n),
    .net_reset_core_n         (net_reset_core_n),
    .core_reset_retimed_n     (core_reset_retimed_n),
    .net_reset_core_retimed_n (net_reset_core_retimed_n),
    .core_busy                (core_busy),
    .walk_active              (walk_active_receive),
    .scan_en                  (scan_en),
    .rx_flit_valid            (rx_flit_valid),
    .rx_flit_ready            (rx_flit_ready),
    .rx_flit_head             (rx_flit_head),
    .rx_flit_tail             (rx_flit_tail),
    .rx_flit_abort            (rx_flit_abort),
    .rx_flit_data             (rx_flit_data),
    .credit_out_valid         (core_credit_out_valid),
    .credit_out_ready         (core_credit_out_ready),
    .credit_out_node          (core_credit_out_node),
    .credit_out_vc            (core_credit_out_vc),
    .load_valid               (load_valid),
    .load_ready               (load_ready),
    .load_core                (load_core),
    .load_vc                  (load_vc),
    .load_data_valid          (load_data_valid),
    .load_data_empty          (load_data_empty),
    .load_data_head           (load_data_head),
    .load_data_tail           (load_data_tail),
    .load_data                (load_data),
    .table_request            (table_request),
    .table_write              (table_write),
    .table_address            (table_address),
    .table_write_data         (table_write_data),
    .handler_index            (handler_index),
    .table_done_receive       (table_done_receive),
    .table_read_data_receive  (table_read_data_receive)
  );

  apb_registers u_registers (
    .pclk                     (clock_apb),
    .apb_reset_n              (apb_reset_n),
    .apb_reset_retimed_n      (apb_reset_retimed_n),
    .psel                     (psel),
    .penable                  (penable),
    .pwrite                   (pwrite),
    .paddr                    (paddr),
    .pwdata                   (pwdata),
    .prdata                   (prdata),
    .pready                   (pready),
    .pslverr                  (pslverr),
    .clk_core                 (clock_core),
    .core_reset_n             (core_reset_n),
    .apb_reset_core_retimed_n (apb_reset_core_retimed_n),
    .core_busy                (core_busy),
    .net_reset_n              (net_reset_n),
    .scan_en                  (scan_en),
    .node_id                  (node_id),
    .credit_init              (credit_init),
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

module transmit_path #(
  parameter int COALESCE_ENTRIES = 16
) (
  input  logic                clk_core,
  input  logic                core_reset_n,
  input  logic                net_reset_core_retimed_n,
  input  logic                core_busy,
  input  logic                scan_en,
  output logic                walk_active,

  input  logic [9:0]          node_id,
  input  logic [7:0]          credit_init,

  input  logic                store_valid,
  output logic [15:0]         store_ready,
  input  logic [2:0]          store_core,
  input  logic [5:0]          store_slot,
  input  logic [2:0]          store_offset,
  input  logic [127:0]        store_data,

  output logic [1:0]          tx_flit_valid,
  input  logic [1:0]          tx_flit_ready,
  output logic [1:0]          tx_flit_head,
  output logic [1:0]          tx_flit_tail,
  output logic [1:0][127:0]   tx_flit_data,

  input  logic                credit_in_valid,
  output logic                credit_in_ready,
  input  logic [9:0]          credit_in_node,
  input  logic                credit_in_vc,

  input  logic                table_request,
  input  logic                table_write,
  // table_address[1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         table_address,
  input  logic [31:0]         table_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]          credit_node,
  output logic                table_done_transmit,
  output logic [31:0]         table_read_data_transmit
);

  logic              flush_n;

  logic              write_enable;
  logic [2:0]        write_word;
  logic [5:0]        write_slot;
  logic [127:0]      write_data;
  logic [63:0]       release_mask;
  logic              foreign_drop;
  logic              bad_drop;

  logic              launch_valid;
  logic              launch_vc;
  logic [5:0]        launch_slot;
  logic [9:0]        launch_destination;
  logic [2:0]        launch_length;

  logic [1:0]        candidate_valid;
  logic [5:0]        candidate_slot [2];
  logic [9:0]        candidate_destination [2];
  logic [2:0]        candidate_length [2];
  logic [1:0]        candidate_bank [2];
  logic [3:0]        candidate_onehot [2];
  logic [3:0]        candidate_onehot_next [2];
  logic [9:0]        candidate_destination_other [2];
  logic [1:0]        issue;
  logic [1:0]        pop;
  logic [1:0]        rewind;
  logic [1:0]        reload;

  logic              grant_valid;
  logic              grant_vc;
  logic [5:0]        grant_slot;
  logic [2:0]        grant_length;
  logic [1:0]        grant_room;

  logic              arrival_valid;
  logic [9:0]        arrival_node;
  logic              arrival_vc;
  logic [7:0]        fold_count [2];
  logic [3:0]        aged_banks;
  logic [3:0]        drain_allowed [3];
  logic [3:0]        drain_select;
  logic [5:0]        drain_word [4];
  logic [1:0]        drain_lane [4];
  logic [3:0]        drain_vc;
  logic [7:0]        drain_count [4];
  logic              merge_overflow;
  logic [9:0]        bank_overflow;
  logic [9:0]        overflow_amount;

  logic              credit_request;
  logic              credit_done;
  logic [15:0]       credit_read_data;

  logic              read_valid;
  logic              read_vc;
  logic              read_head;
  logic [2:0]        read_word;
  logic [2:0]        read_core;
  logic [4:0][127:0] read_data;
  logic              flit_valid;
  logic              flit_vc;
  logic              flit_head;
  logic [127:0]      flit_data;
  logic [1:0]        flit_sent;
  logic [1:0]        head_sent;

  // A network reset flushes everything granted and not yet in a transmit fifo. The flush
  // takes the retimed copy of the grant block, so a grant at the last edge before it is
  // flushed and counted with the others.
  assign flush_n = core_reset_n & net_reset_core_retimed_n;

  store_intake u_store_intake (
    .clock              (clk_core),
    .reset_n            (core_reset_n),
    .core_busy          (core_busy),
    .scan_en            (scan_en),
    .store_valid        (store_valid),
    .store_ready        (store_ready),
    .store_core         (store_core),
    .store_slot         (store_slot),
    .store_offset       (store_offset),
    .store_data         (store_data),
    .release_mask       (release_mask),
    .write_enable       (write_enable),
    .write_word         (write_word),
    .write_slot         (write_slot),
    .write_data         (write_data),
    .launch_valid       (launch_valid),
    .launch_vc          (launch_vc),
    .launch_slot        (launch_slot),
    .launch_destination (launch_destination),
    .launch_length      (launch_length),
    .foreign_drop       (foreign_drop),
    .bad_drop           (bad_drop)
  );

  for (genvar vc = 0; vc < 2; vc++) begin : g_vc
    launch_queue #(.VC(1'(vc))) u_launch_queue (
      .clock                       (clk_core),
      .reset_n                     (core_reset_n),
      .scan_en                     (scan_en),
      .push_valid                  (launch_valid & (launch_vc == 1'(vc))),
      .push_slot                   (launch_slot),
      .push_destination            (launch_destination),
      .push_length                 (launch_length),
      .candidate_valid             (candidate_valid[vc]),
      .candidate_slot              (candidate_slot[vc]),
      .candidate_destination       (candidate_destination[vc]),
      .candidate_length            (candidate_length[vc]),
      .candidate_bank              (candidate_bank[vc]),
      .candidate_onehot            (candidate_onehot[vc]),
      .candidate_onehot_next       (candidate_onehot_next[vc]),
      .candidate_destination_other (candidate_destination_other[vc]),
      .issue                       (issue[vc]),
      .grant                       (pop[vc]),
      .rewind                      (rewind[vc]),
      .reload                      (reload[vc])
    );
  end

  credit_coalescer #(.ENTRIES(COALESCE_ENTRIES)) u_credit_coalescer (
    .clock             (clk_core),
    .reset_n           (core_reset_n),
    .core_busy         (core_busy),
    .scan_en           (scan_en),
    .credit_in_valid   (credit_in_valid),
    .credit_in_ready   (credit_in_ready),
    .credit_in_node    (credit_in_node),
    .credit_in_vc      (credit_in_vc),
    .arrival_valid     (arrival_valid),
    .arrival_node      (arrival_node),
    .arrival_vc        (arrival_vc),
    .lookup_node_other (candidate_destination_other),
    .issue             (issue),
    .fold_count        (fold_count),
    .aged_banks        (aged_banks),
    .drain_allowed     (drain_allowed),
    .drain_select      (drain_select),
    .drain_word        (drain_word),
    .drain_lane        (drain_lane),
    .drain_vc          (drain_vc),
    .drain_count       (drain_count),
    .merge_overflow    (merge_overflow)
  );

  credit_stage u_credit_stage (
    .clock                 (clk_core),
    .reset_n               (core_reset_n),
    .net_reset_n           (net_reset_core_retimed_n),
    .scan_en               (scan_en),
    .credit_init           (credit_init),
    .walk_active           (walk_active),
    .candidate_valid       (candidate_valid),
    .candidate_slot        (candidate_slot),
    .candidate_destination (candidate_destination),
    .candidate_length      (candidate_length),
    .candidate_bank        (candidate_bank),
    .candidate_onehot      (candidate_onehot),
    .candidate_onehot_next (candidate_onehot_next),
    .issue                 (issue),
    .pop                   (pop),
    .rewind                (rewind),
    .reload                (reload),
    .grant_room            (grant_room),
    .grant_valid           (grant_valid),
    .grant_vc              (grant_vc),
    .grant_slot            (grant_slot),
    .grant_length          (grant_length),
    .arrival_valid         (arrival_valid),
    .arrival_node          (arrival_node),
    .arrival_vc            (arrival_vc),
    .fold_count            (fold_count),
    .aged_banks            (aged_banks),
    .drain_allowed         (drain_allowed),
    .drain_select          (drain_select),
    .drain_word            (drain_word),
    .drain_lane            (drain_lane),
    .drain_vc              (drain_vc),
    .drain_count           (drain_count),
    .credit_request        (credit_request),
    .table_write           (table_write),
    .credit_node           (credit_node),
    .table_write_data      (table_write_data[15:0]),
    .credit_done           (credit_done),
    .credit_read_data      (credit_read_data),
    .overflow_amount       (bank_overflow)
  );

  assign overflow_amount = bank_overflow + {9'd0, merge_overflow};

  slot_buffer u_slot_buffer (
    .clock        (clk_core),
    .flush_n      (flush_n),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_word   (write_word),
    .write_slot   (write_slot),
    .write_data   (write_data),
    .grant_valid  (grant_valid),
    .grant_vc     (grant_vc),
    .grant_slot   (grant_slot),
    .grant_length (grant_length),
    .grant_room   (grant_room),
    .flit_sent    (flit_sent),
    .release_mask (release_mask),
    .read_valid   (read_valid),
    .read_vc      (read_vc),
    .read_head    (read_head),
    .read_word    (read_word),
    .read_core    (read_core),
    .read_data    (read_data)
  );

  flit_formatter u_flit_formatter (
    .read_valid (read_valid),
    .read_vc    (read_vc),
    .read_head  (read_head),
    .read_word  (read_word),
    .read_core  (read_core),
    .read_data  (read_data),
    .node_id    (node_id),
    .flit_valid (flit_valid),
    .flit_vc    (flit_vc),
    .flit_head  (flit_head),
    .flit_data  (flit_data)
  );

  staging_queue u_staging_queue (
    .clock         (clk_core),
    .reset_n       (flush_n),
    .scan_en       (scan_en),
    .flit_valid    (flit_valid),
    .flit_vc       (flit_vc),
    .flit_head     (flit_head),
    .flit_data     (flit_data),
    .tx_flit_valid (tx_flit_valid),
    .tx_flit_ready (tx_flit_ready),
    .tx_flit_head  (tx_flit_head),
    .tx_flit_tail  (tx_flit_tail),
    .tx_flit_data  (tx_flit_data),
    .flit_sent     (flit_sent),
    .head_sent     (head_sent)
  );

  transmit_status u_transmit_status (
    .clock            (clk_core),
    .reset_n          (core_reset_n),
    .flush_n          (flush_n),
    .table_request    (table_request),
    .table_word       (table_address[11:2]),
    .table_done       (table_done_transmit),
    .table_read_data  (table_read_data_transmit),
    .credit_request   (credit_request),
    .credit_done      (credit_done),
    .credit_read_data (credit_read_data),
    .foreign_drop     (foreign_drop),
    .bad_drop         (bad_drop),
    .overflow_amount  (overflow_amount),
    .grant_valid      (grant_valid),
    .grant_vc         (grant_vc),
    .head_sent        (head_sent)
  );

endmodule

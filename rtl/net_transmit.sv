module net_transmit (
  input  logic         clock,
  // the two retimed resets reach the link registers and abort_owed, which rst_core_n keeps
  input  logic         crossing_reset_retimed_n,
  input  logic         net_reset_n,
  input  logic         core_reset_net_retimed_n,
  input  logic         test_enable,

  input  logic [1:0]   fifo_valid,
  output logic [1:0]   fifo_ready,
  input  logic [1:0]   fifo_head,
  input  logic [1:0]   fifo_tail,
  input  logic [127:0] fifo_data [2],

  input  logic         credit_fifo_valid,
  output logic         credit_fifo_ready,
  input  logic [9:0]   credit_fifo_node,
  input  logic         credit_fifo_vc,

  output logic         flit_out_valid,
  input  logic [1:0]   flit_out_ready,
  output logic         flit_out_vc,
  output logic         flit_out_head,
  output logic         flit_out_tail,
  output logic         flit_out_abort,
  output logic [127:0] flit_out_data,

  output logic         credit_out_valid,
  input  logic         credit_out_ready,
  output logic [9:0]   credit_out_node,
  output logic         credit_out_vc
);

  logic [1:0]   pending_valid;
  logic [1:0]   pending_head;
  logic [1:0]   pending_tail;
  logic [127:0] pending_data [2];
  logic [1:0]   pending_clock;

  logic [1:0]   message_open;
  logic [1:0]   abort_owed;
  logic         prefer_vc;

  logic         taken;

  // next state for both outcomes of the shown flit
  logic [1:0]   keep [2];
  logic [1:0]   fill [2];
  logic [1:0]   open_next [2];
  logic [1:0]   owed_next [2];
  logic [1:0]   candidate [2];
  logic [1:0]   any_candidate;
  logic [1:0]   pick_vc;
  logic [1:0]   select_pending [2];
  logic [1:0]   select_fifo [2];
  logic [1:0]   select_abort [2];

  logic [1:0]   load_pending;
  logic [1:0]   pending_valid_next;
  logic [1:0]   open_final;
  logic [1:0]   owed_final;
  logic [1:0]   candidate_head;
  logic [1:0]   candidate_tail;
  logic [1:0]   candidate_abort;
  logic         data_hold;
  logic         data_clock;
  logic         show_valid;
  logic         show_vc;
  logic         show_head;
  logic         show_tail;
  logic         show_abort;
  logic [127:0] show_data;
  logic [127:0] vc_data [2];
  logic [1:0]   picked_vc;

  logic         credit_taken;
  logic         credit_load;
  logic         credit_clock;

  assign taken = flit_out_valid & (flit_out_vc ? flit_out_ready[1] : flit_out_ready[0]);

  // flit_out_ready arrives late in the cycle, so every select line is computed for
  // both outcomes from registers and the port only drives the final 2:1 choice
  for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
    for (genvar vc = 0; vc < 2; vc++) begin : g_vc
      logic shown_taken;
      logic consumed;

      assign shown_taken = (outcome == 1) & flit_out_valid & (flit_out_vc == 1'(vc));
      assign consumed = shown_taken & ~flit_out_abort;

      assign keep[outcome][vc] = pending_valid[vc] & ~consumed;
      assign fill[outcome][vc] = ~keep[outcome][vc] & fifo_valid[vc];

      always_comb begin
        open_next[outcome][vc] = message_open[vc];
        if (!net_reset_n) begin
          open_next[outcome][vc] = 1'b0;
        end else if (shown_taken && flit_out_tail) begin
          open_next[outcome][vc] = 1'b0;
        end else if (shown_taken && flit_out_head) begin
          open_next[outcome][vc] = 1'b1;
        end
      end

      assign owed_next[outcome][vc] = open_next[outcome][vc] & (~core_reset_net_retimed_n | abort_owed[vc]);
      assign candidate[outcome][vc] = owed_next[outcome][vc] | keep[outcome][vc] | fill[outcome][vc];
    end

    // round robin, the VC not shown last goes first
    assign any_candidate[outcome] = candidate[outcome][0] | candidate[outcome][1];
    assign pick_vc[outcome] = candidate[outcome][1] & (~candidate[outcome][0] | prefer_vc);

    for (genvar vc = 0; vc < 2; vc++) begin : g_select
      logic picked;

      assign picked = candidate[outcome][vc] & (pick_vc[outcome] == 1'(vc));
      assign select_abort[outcome][vc] = picked & owed_next[outcome][vc];
      assign select_pending[outcome][vc] = picked & ~owed_next[outcome][vc] & keep[outcome][vc];
      assign select_fifo[outcome][vc] = picked & ~owed_next[outcome][vc] & ~keep[outcome][vc];
    end
  end

  // output candidates, all zero for an abort tail or an empty cycle
  for (genvar outcome = 0; outcome < 2; outcome++) begin : g_candidate
    assign candidate_abort[outcome] = select_abort[outcome][0] | select_abort[outcome][1];

    assign candidate_head[outcome] = (select_pending[outcome][0] & pending_head[0])
                                   | (select_pending[outcome][1] & pending_head[1])
                                   | (select_fifo[outcome][0] & fifo_head[0])
                                   | (select_fifo[outcome][1] & fifo_head[1]);

    assign candidate_tail[outcome] = (select_pending[outcome][0] & pending_tail[0])
                                   | (select_pending[outcome][1] & pending_tail[1])
                                   | (select_fifo[outcome][0] & fifo_tail[0])
                                   | (select_fifo[outcome][1] & fifo_tail[1])
                                   | candidate_abort[outcome];
  end

  // final choice by the port
  assign load_pending = taken ? fill[1] : fill[0];
  assign pending_valid_next = taken ? (keep[1] | fill[1]) : (keep[0] | fill[0]);
  assign open_final = taken ? open_next[1] : open_next[0];
  assign owed_final = taken ? owed_next[1] : owed_next[0];
  assign show_valid = taken ? any_candidate[1] : any_candidate[0];
  assign show_vc = taken ? pick_vc[1] : pick_vc[0];
  assign show_head = taken ? candidate_head[1] : candidate_head[0];
  assign show_tail = taken ? candidate_tail[1] : candidate_tail[0];
  assign show_abort = taken ? candidate_abort[1] : candidate_abort[0];

  assign fifo_ready = load_pending;

  // the shown data is a copy of its pending register, so when the refused flit
  // would be shown again the data register simply holds. In every case where it
  // loads, both outcomes pick the same word, so the data mux follows the taken
  // outcome and flit_out_ready reaches only the clock gate.
  assign data_hold = ~any_candidate[0]
                   | (flit_out_valid & ~flit_out_abort & select_pending[0][flit_out_vc])
                   | (flit_out_valid & flit_out_abort & candidate_abort[0]);

  // The word of each VC is chosen first, from terms that do not wait for the FIFO
  // outputs, and the VC picked last, so that the late pick drives a single and-or. The
  // pick takes the network reset, which opens the data gate, because at its first edge
  // the pending flits still look valid and flit_out_data would show one of them.
  for (genvar vc = 0; vc < 2; vc++) begin : g_word
    logic held;
    logic fresh;

    assign held = keep[1][vc] & ~owed_next[1][vc];
    assign fresh = ~keep[1][vc] & ~owed_next[1][vc];
    assign vc_data[vc] = ({128{held}} & pending_data[vc]) | ({128{fresh}} & fifo_data[vc]);
    assign picked_vc[vc] = net_reset_n & candidate[1][vc] & (pick_vc[1] == 1'(vc));
  end

  assign show_data = ({128{picked_vc[0]}} & vc_data[0]) | ({128{picked_vc[1]}} & vc_data[1]);

  // pending flit of each VC
  for (genvar vc = 0; vc < 2; vc++) begin : g_pending
    logic         head;
    logic         tail;
    logic [127:0] data;

    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (load_pending[vc] | ~crossing_reset_retimed_n),
      .test_enable (test_enable),
      .gated_clock (pending_clock[vc])
    );

    always_ff @(posedge pending_clock[vc]) begin
      head <= fifo_head[vc];
      tail <= fifo_tail[vc];
      data <= fifo_data[vc];
    end

    assign pending_head[vc] = head;
    assign pending_tail[vc] = tail;
    assign pending_data[vc] = data;
  end

  always_ff @(posedge clock) begin
    if (!crossing_reset_retimed_n) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= pending_valid_next;
    end
  end

  // link framing state, kept through a core-side reset
  always_ff @(posedge clock) begin
    if (!net_reset_n) begin
      message_open <= '0;
      abort_owed <= '0;
    end else begin
      message_open <= open_final;
      abort_owed <= owed_final;
    end
  end

  // kept through a core-side reset, so abort tails take turns as well
  always_ff @(posedge clock) begin
    if (!net_reset_n) begin
      prefer_vc <= 1'b0;
    end else if (show_valid) begin
      prefer_vc <= ~show_vc;
    end
  end

  // flit port register
  always_ff @(posedge clock) begin
    if (!net_reset_n) begin
      flit_out_valid <= 1'b0;
    end else begin
      flit_out_valid <= show_valid;
    end
  end

  always_ff @(posedge clock) begin
    flit_out_vc <= show_vc;
    flit_out_head <= show_head;
    flit_out_tail <= show_tail;
    flit_out_abort <= show_abort;
  end

  clock_gate u_data_clock_gate (
    .clock       (clock),
    .enable      (taken | ~data_hold | ~net_reset_n),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    flit_out_data <= show_data;
  end

  // The shown flit is always its pending register, an abort tail carries zeros. The
  // check starts at the second edge out of reset, because the retimed reset is unknown
  // until the first.
  shown_is_pending: assert property (@(posedge clock) disable iff (!crossing_reset_retimed_n)
    $past(crossing_reset_retimed_n) |-> ~flit_out_valid | flit_out_abort | (pending_valid[flit_out_vc] & (flit_out_data == pending_data[flit_out_vc])
      & (flit_out_head == pending_head[flit_out_vc]) & (flit_out_tail == pending_tail[flit_out_vc])));

  abort_is_empty: assert property (@(posedge clock) disable iff (!net_reset_n)
    ~flit_out_valid | ~flit_out_abort | ((flit_out_data == 128'd0) & ~flit_out_head & flit_out_tail));

  data_by_vc: assert property (@(posedge clock) disable iff (!crossing_reset_retimed_n || !net_reset_n) show_data == (({128{select_pending[1][0]}} & pending_data[0]) | ({128{select_pending[1][1]}} & pending_data[1]) | ({128{select_fifo[1][0]}} & fifo_data[0]) | ({128{select_fifo[1][1]}} & fifo_data[1])));

  // credit port register
  assign credit_taken = credit_out_valid & credit_out_ready;
  assign credit_load = crossing_reset_retimed_n & credit_fifo_valid & (~credit_out_valid | credit_taken);
  assign credit_fifo_ready = credit_load;

  always_ff @(posedge clock) begin
    if (!crossing_reset_retimed_n) begin
      credit_out_valid <= 1'b0;
    end else if (!credit_out_valid || credit_taken) begin
      credit_out_valid <= credit_fifo_valid;
    end
  end

  clock_gate u_credit_clock_gate (
    .clock       (clock),
    .enable      (credit_load | ~crossing_reset_retimed_n),
    .test_enable (test_enable),
    .gated_clock (credit_clock)
  );

  always_ff @(posedge credit_clock) begin
    if (!crossing_reset_retimed_n) begin
      credit_out_node <= '0;
      credit_out_vc <= 1'b0;
    end else begin
      credit_out_node <= credit_fifo_node;
      credit_out_vc <= credit_fifo_vc;
    end
  end

endmodule

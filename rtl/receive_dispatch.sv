module receive_dispatch (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         net_reset_n,
  input  logic         test_enable,

  input  logic [1:0]   rx_flit_valid,
  output logic [1:0]   rx_flit_ready,
  input  logic [1:0]   rx_flit_head,
  input  logic [1:0]   rx_flit_tail,
  input  logic [1:0]   rx_flit_abort,
  input  logic [127:0] rx_flit_data [2],

  input  logic         lookup_allowed,
  output logic         lookup_valid,
  output logic [7:0]   lookup_index,
  input  logic [31:0]  lookup_entry,

  input  logic [15:0]  read_taken,

  output logic [1:0]   write_valid,
  input  logic [1:0]   write_ready,
  output logic [3:0]   write_queue [2],
  output logic [1:0]   write_bank [2],
  output logic [7:0]   write_address [2],
  output logic [127:0] write_data [2],
  output logic [1:0]   write_commit,
  output logic [6:0]   write_end [2],

  input  logic         credit_allowed,
  output logic         credit_valid,
  output logic [9:0]   credit_node,
  output logic         credit_vc,

  output logic         count_unmapped,
  output logic         count_abort,
  output logic         count_delivered
);

  logic         flush;

  // two-entry skid of each VC, so that a pop depends on registers only
  logic [1:0]   first_valid;
  logic [1:0]   first_head;
  logic [1:0]   first_tail;
  logic [1:0]   first_abort;
  logic [127:0] first_data [2];
  logic [1:0]   first_captured;
  logic [31:0]  first_entry [2];
  logic [1:0]   second_valid;
  logic [1:0]   second_head;
  logic [1:0]   second_tail;
  logic [1:0]   second_abort;
  logic [127:0] second_data [2];
  logic [1:0]   second_captured;
  logic [31:0]  second_entry [2];

  // decision stage, header checks done on entry
  logic [1:0]   decide_valid;
  logic [1:0]   decide_head;
  logic [1:0]   decide_body;
  logic [1:0]   decide_tail;
  logic [1:0]   decide_abort;
  logic [127:0] decide_data [2];
  logic [1:0]   decide_mapped;
  logic [1:0]   decide_shape;
  logic [2:0]   decide_core [2];
  logic [2:0]   decide_length [2];
  logic [1:0]   decide_room;

  // message state of each VC
  logic [1:0]   message_open;
  logic [1:0]   message_mapped;
  logic [1:0]   message_good;
  logic [2:0]   message_core [2];
  logic [6:0]   message_pointer [2];
  logic [2:0]   message_remaining [2];
  logic [2:0]   message_length [2];
  logic [9:0]   message_source [2];
  logic [1:0]   message_source_vc;

  // write side of each queue
  logic [6:0]   queue_done [16];
  logic [6:0]   queue_free [16];

  logic [1:0]   pop_ok;
  logic [1:0]   pop;
  logic         pop_prefer;
  logic [1:0]   move;
  logic [1:0]   decide_free;

  logic [1:0]   act_ok;
  logic [1:0]   act;
  logic         act_prefer;
  logic         act_any;
  logic         act_vc;

  logic [1:0]   cut;
  logic [1:0]   start;
  logic [1:0]   needs_write;
  logic [1:0]   drop_end;
  logic [1:0]   drop_unmapped;
  logic [1:0]   commit;
  logic [1:0]   consume;
  logic [2:0]   target_core [2];
  logic [6:0]   target_pointer [2];
  logic [2:0]   target_length [2];
  logic [9:0]   drop_node [2];
  logic [1:0]   drop_vc;

  logic         credit_from_vc;
  logic [9:0]   credit_held_node [2];
  logic [1:0]   credit_held_vc;

  logic [1:0]   write_free;
  logic [1:0]   write_load;
  logic [6:0]   write_end_next [2];

  assign flush = ~reset_n | ~net_reset_n;

  // Pop one flit per cycle. Every pop waits while the table port is taken, so that
  // the head bit of the FIFO output stays off the pop decision. The reset is left out
  // of the pop because it arrives late: the receive FIFOs are reset with either domain
  // and show no flit then.
  for (genvar vc = 0; vc < 2; vc++) begin : g_pop
    assign pop_ok[vc] = lookup_allowed & rx_flit_valid[vc] & ~second_valid[vc];
  end

  assign pop[0] = pop_ok[0] & (~pop_ok[1] | ~pop_prefer);
  assign pop[1] = pop_ok[1] & (~pop_ok[0] | pop_prefer);
  assign rx_flit_ready = pop;

  assign lookup_valid = (pop[0] & rx_flit_head[0]) | (pop[1] & rx_flit_head[1]);
  assign lookup_index = pop[1] ? rx_flit_data[1][17:10] : rx_flit_data[0][17:10];

  always_ff @(posedge clock) begin
    if (flush) begin
      pop_prefer <= 1'b0;
    end else if (pop != 2'b00) begin
      pop_prefer <= pop[0];
    end
  end

  for (genvar vc = 0; vc < 2; vc++) begin : g_stage
    logic         first_load;
    logic         first_capture;
    logic         second_load;
    logic         second_capture;
    logic         first_clock;
    logic         first_entry_clock;
    logic         second_clock;
    logic         second_entry_clock;
    logic         decide_clock;
    logic [31:0]  entry_now;
    logic [2:0]   length_now;
    logic         shape_now;
    logic         head_1;
    logic         tail_1;
    logic         abort_1;
    logic [127:0] data_1;
    logic [31:0]  entry_1;
    logic         head_2;
    logic         tail_2;
    logic         abort_2;
    logic [127:0] data_2;
    logic [31:0]  entry_2;
    logic         head_d;
    logic         body_d;
    logic         tail_d;
    logic         abort_d;
    logic [127:0] data_d;
    logic         mapped_d;
    logic         shape_d;
    logic [2:0]   core_d;
    logic [2:0]   length_d;
    logic [6:0]   free_now;
    logic [6:0]   free_held;
    logic [3:0]   after_header;
    logic [3:0]   after_body;
    logic         room_alone;
    logic         room_after_header;
    logic         room_after_body;
    logic         room_entering;

    assign decide_free[vc] = ~decide_valid[vc] | (act[vc] & consume[vc]);
    assign move[vc] = first_valid[vc] & decide_free[vc];

    // the table answers in the cycle after the read only, so the flit popped last
    // keeps its entry at the next edge wherever it sits. A pop never meets a full
    // second entry, so the first entry loads from the second whenever it is valid.
    assign first_load = (move[vc] & (second_valid[vc] | pop[vc])) | (~first_valid[vc] & pop[vc]);
    assign first_capture = first_valid[vc] & ~first_captured[vc] & ~move[vc];
    assign second_load = pop[vc] & first_valid[vc] & ~move[vc];
    assign second_capture = second_valid[vc] & ~second_captured[vc] & ~move[vc];

    always_ff @(posedge clock) begin
      if (flush) begin
        first_valid[vc] <= 1'b0;
        first_captured[vc] <= 1'b0;
        second_valid[vc] <= 1'b0;
        second_captured[vc] <= 1'b0;
      end else begin
        if (first_load) begin
          first_valid[vc] <= 1'b1;
          first_captured[vc] <= second_valid[vc];
        end else if (move[vc]) begin
          first_valid[vc] <= 1'b0;
        end else if (first_capture) begin
          first_captured[vc] <= 1'b1;
        end
        if (second_load) begin
          second_valid[vc] <= 1'b1;
          second_captured[vc] <= 1'b0;
        end else if (move[vc]) begin
          second_valid[vc] <= 1'b0;
        end else if (second_capture) begin
          second_captured[vc] <= 1'b1;
        end
      end
    end

    clock_gate u_first_clock_gate (
      .clock       (clock),
      .enable      (first_load | ~reset_n),
      .test_enable (test_enable),
      .gated_clock (first_clock)
    );

    always_ff @(posedge first_clock) begin
      head_1 <= second_valid[vc] ? second_head[vc] : rx_flit_head[vc];
      tail_1 <= second_valid[vc] ? second_tail[vc] : rx_flit_tail[vc];
      abort_1 <= second_valid[vc] ? second_abort[vc] : rx_flit_abort[vc];
      data_1 <= second_valid[vc] ? second_data[vc] : rx_flit_data[vc];
    end

    clock_gate u_first_entry_clock_gate (
      .clock       (clock),
      .enable      (first_load | first_capture | ~reset_n),
      .test_enable (test_enable),
      .gated_clock (first_entry_clock)
    );

    always_ff @(posedge first_entry_clock) begin
      entry_1 <= (second_valid[vc] & second_captured[vc]) ? second_entry[vc] : lookup_entry;
    end

    clock_gate u_second_clock_gate (
      .clock       (clock),
      .enable      (second_load | ~reset_n),
      .test_enable (test_enable),
      .gated_clock (second_clock)
    );

    always_ff @(posedge second_clock) begin
      head_2 <= rx_flit_head[vc];
      tail_2 <= rx_flit_tail[vc];
      abort_2 <= rx_flit_abort[vc];
      data_2 <= rx_flit_data[vc];
    end

    clock_gate u_second_entry_clock_gate (
      .clock       (clock),
      .enable      (second_capture | ~reset_n),
      .test_enable (test_enable),
      .gated_clock (second_entry_clock)
    );

    always_ff @(posedge second_entry_clock) begin
      entry_2 <= lookup_entry;
    end

    assign first_head[vc] = head_1;
    assign first_tail[vc] = tail_1;
    assign first_abort[vc] = abort_1;
    assign first_data[vc] = data_1;
    assign first_entry[vc] = entry_1;
    assign second_head[vc] = head_2;
    assign second_tail[vc] = tail_2;
    assign second_abort[vc] = abort_2;
    assign second_data[vc] = data_2;
    assign second_entry[vc] = entry_2;

    // header checks on the way into the decision stage
    assign entry_now = first_captured[vc] ? first_entry[vc] : lookup_entry;
    assign length_now = first_data[vc][20:18];
    assign shape_now = (length_now != 3'd0) & (length_now <= 3'd5) & ~first_abort[vc] & (~first_tail[vc] | (length_now == 3'd1));

    // Room is checked on the way in, less the commit of the flit that leaves the
    // stage, then again every cycle while a header waits. Reads only add space,
    // so the check is never late by more than one cycle and never optimistic. The
    // check is made for every message the leaving flit can belong to, and the
    // commit only selects one.
    assign free_now = queue_free[{entry_now[30:28], 1'(vc)}];
    assign free_held = queue_free[{decide_core[vc], 1'(vc)}];
    assign after_header = {1'b0, length_now} + {1'b0, decide_length[vc]};
    assign after_body = {1'b0, length_now} + {1'b0, message_length[vc]};
    assign room_alone = free_now >= {4'd0, length_now};
    assign room_after_header = (decide_core[vc] == entry_now[30:28]) ? free_now >= {3'd0, after_header} : room_alone;
    assign room_after_body = (message_core[vc] == entry_now[30:28]) ? free_now >= {3'd0, after_body} : room_alone;

    always_comb begin
      if (!(decide_valid[vc] && commit[vc])) begin
        room_entering = room_alone;
      end else if (!decide_body[vc]) begin
        room_entering = room_after_header;
      end else begin
        room_entering = room_after_body;
      end
    end

    always_ff @(posedge clock) begin
      if (move[vc]) begin
        decide_room[vc] <= room_entering;
      end else begin
        decide_room[vc] <= free_held >= {4'd0, decide_length[vc]};
      end
    end

    always_ff @(posedge clock) begin
      if (flush) begin
        decide_valid[vc] <= 1'b0;
      end else if (move[vc]) begin
        decide_valid[vc] <= 1'b1;
      end else if (act[vc] && consume[vc]) begin
        decide_valid[vc] <= 1'b0;
      end
    end

    clock_gate u_decide_clock_gate (
      .clock       (clock),
      .enable      (move[vc] | ~reset_n),
      .test_enable (test_enable),
      .gated_clock (decide_clock)
    );

    // the header takes the handler address in bits 63:36
    always_ff @(posedge decide_clock) begin
      head_d <= first_head[vc];
      body_d <= ~first_head[vc];
      tail_d <= first_tail[vc];
      abort_d <= first_abort[vc];
      data_d[127:64] <= first_data[vc][127:64];
      data_d[63:36] <= first_head[vc] ? entry_now[27:0] : first_data[vc][63:36];
      data_d[35:0] <= first_data[vc][35:0];
      mapped_d <= entry_now[31];
      shape_d <= shape_now;
      core_d <= entry_now[30:28];
      length_d <= length_now;
    end

    assign decide_head[vc] = head_d;
    assign decide_body[vc] = body_d;
    assign decide_tail[vc] = tail_d;
    assign decide_abort[vc] = abort_d;
    assign decide_data[vc] = data_d;
    assign decide_mapped[vc] = mapped_d;
    assign decide_shape[vc] = shape_d;
    assign decide_core[vc] = core_d;
    assign decide_length[vc] = length_d;
  end

  // framing and admission
  for (genvar vc = 0; vc < 2; vc++) begin : g_decide
    logic [3:0]   header_queue;
    logic         start_good;
    logic         body;
    logic         body_good;
    logic         ending;
    logic         message_clock;
    logic         mapped_m;
    logic         good_m;
    logic [2:0]   core_m;
    logic [6:0]   pointer_m;
    logic [2:0]   remaining_m;
    logic [2:0]   length_m;
    logic [9:0]   source_m;
    logic         source_vc_m;
    logic         write_clock;
    logic [3:0]   queue_w;
    logic [1:0]   bank_w;
    logic [7:0]   address_w;
    logic [127:0] data_w;
    logic         commit_w;
    logic [6:0]   end_w;

    assign header_queue = {decide_core[vc], 1'(vc)};

    // the framing takes the head mark from its own inverted copy, away from the wide selects
    assign start[vc] = ~decide_body[vc] & ~message_open[vc];
    assign cut[vc] = ~decide_body[vc] & message_open[vc];
    assign start_good = start[vc] & decide_mapped[vc] & decide_shape[vc];

    assign body = decide_body[vc] & message_open[vc];
    assign body_good = body & message_good[vc] & ~decide_abort[vc]
                     & (decide_tail[vc] ? (message_remaining[vc] == 3'd1) : (message_remaining[vc] > 3'd1));

    assign ending = decide_tail[vc] & (start[vc] | body);
    assign needs_write[vc] = start_good | body_good;
    assign commit[vc] = needs_write[vc] & decide_tail[vc];
    assign drop_end[vc] = cut[vc] | (ending & ~needs_write[vc]);
    assign drop_unmapped[vc] = start[vc] ? ~decide_mapped[vc] : ~message_mapped[vc];
    assign consume[vc] = ~cut[vc];

    assign drop_node[vc] = start[vc] ? decide_data[vc][31:22] : message_source[vc];
    assign drop_vc[vc] = start[vc] ? decide_data[vc][21] : message_source_vc[vc];

    assign act_ok[vc] = decide_valid[vc]
                      & (~needs_write[vc] | write_free[vc])
                      & (~drop_end[vc] | credit_allowed)
                      & (~start_good | decide_room[vc]);

    // write target of this VC
    assign target_core[vc] = decide_head[vc] ? decide_core[vc] : message_core[vc];
    assign target_pointer[vc] = decide_head[vc] ? queue_done[header_queue] : message_pointer[vc];
    assign target_length[vc] = decide_head[vc] ? decide_length[vc] : message_length[vc];
    assign write_end_next[vc] = target_pointer[vc] + 7'd1;

    // message state
    always_ff @(posedge clock) begin
      if (flush) begin
        message_open[vc] <= 1'b0;
      end else if (act[vc]) begin
        if (cut[vc]) begin
          message_open[vc] <= 1'b0;
        end else if (start[vc]) begin
          message_open[vc] <= ~decide_tail[vc];
        end else if (body && decide_tail[vc]) begin
          message_open[vc] <= 1'b0;
        end
      end
    end

    clock_gate u_message_clock_gate (
      .clock       (clock),
      .enable      ((act[vc] & (start[vc] | body)) | ~reset_n),
      .test_enable (test_enable),
      .gated_clock (message_clock)
    );

    always_ff @(posedge message_clock) begin
      if (start[vc]) begin
        mapped_m <= decide_mapped[vc];
        good_m <= start_good;
        core_m <= decide_core[vc];
        pointer_m <= write_end_next[vc];
        remaining_m <= decide_length[vc] - 3'd1;
        length_m <= decide_length[vc];
        source_m <= decide_data[vc][31:22];
        source_vc_m <= decide_data[vc][21];
      end else if (body_good) begin
        pointer_m <= write_end_next[vc];
        remaining_m <= remaining_m - 3'd1;
      end else begin
        good_m <= 1'b0;
      end
    end

    assign message_mapped[vc] = mapped_m;
    assign message_good[vc] = good_m;
    assign message_core[vc] = core_m;
    assign message_pointer[vc] = pointer_m;
    assign message_remaining[vc] = remaining_m;
    assign message_length[vc] = length_m;
    assign message_source[vc] = source_m;
    assign message_source_vc[vc] = source_vc_m;

    // write register of this VC, free when empty or when its write leaves this cycle
    assign write_free[vc] = ~write_valid[vc] | write_ready[vc];
    assign write_load[vc] = act[vc] & needs_write[vc];

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        write_valid[vc] <= 1'b0;
      end else if (write_load[vc]) begin
        write_valid[vc] <= 1'b1;
      end else if (write_ready[vc]) begin
        write_valid[vc] <= 1'b0;
      end
    end

    clock_gate u_write_clock_gate (
      .clock       (clock),
      .enable      (write_load[vc] | ~reset_n),
      .test_enable (test_enable),
      .gated_clock (write_clock)
    );

    always_ff @(posedge write_clock) begin
      queue_w <= {target_core[vc], 1'(vc)};
      bank_w <= target_pointer[vc][1:0] + target_core[vc][1:0];
      address_w <= {target_core[vc], 1'(vc), target_pointer[vc][5:2]};
      data_w <= decide_data[vc];
      commit_w <= decide_tail[vc];
      end_w <= write_end_next[vc];
    end

    assign write_queue[vc] = queue_w;
    assign write_bank[vc] = bank_w;
    assign write_address[vc] = address_w;
    assign write_data[vc] = data_w;
    assign write_commit[vc] = commit_w;
    assign write_end[vc] = end_w;
  end

  // one VC acts per cycle, round robin
  assign act[0] = act_ok[0] & (~act_ok[1] | ~act_prefer);
  assign act[1] = act_ok[1] & (~act_ok[0] | act_prefer);
  assign act_any = act[0] | act[1];
  assign act_vc = act[1];

  always_ff @(posedge clock) begin
    if (flush) begin
      act_prefer <= 1'b0;
    end else if (act_any) begin
      act_prefer <= act[0];
    end
  end

  // queue write pointers and free space, queue 2c+v belongs to VC v; both sums are
  // formed ahead of the commit, which only selects one
  for (genvar queue = 0; queue < 16; queue++) begin : g_queue
    localparam int VC = queue % 2;

    logic       committed;
    logic       freed;
    logic [6:0] free_kept;
    logic [6:0] free_taken;

    assign committed = act[VC] & commit[VC] & (target_core[VC] == 3'(queue / 2));
    assign freed = read_taken[queue];
    assign free_kept = queue_free[queue] + {6'd0, freed};
    assign free_taken = free_kept - {4'd0, target_length[VC]};

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        queue_done[queue] <= 7'd0;
        queue_free[queue] <= 7'd64;
      end else begin
        if (committed) begin
          queue_done[queue] <= write_end_next[VC];
        end
        queue_free[queue] <= committed ? free_taken : free_kept;
      end
    end
  end

  // drop credit, pushed one cycle after its decision
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credit_valid <= 1'b0;
      credit_from_vc <= 1'b0;
    end else begin
      credit_valid <= act_any & drop_end[act_vc];
      credit_from_vc <= act_vc;
    end
  end

  for (genvar vc = 0; vc < 2; vc++) begin : g_credit
    logic       credit_clock;
    logic [9:0] node;
    logic       source_vc;

    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      ((act[vc] & drop_end[vc]) | ~reset_n),
      .test_enable (test_enable),
      .gated_clock (credit_clock)
    );

    always_ff @(posedge credit_clock) begin
      node <= drop_node[vc];
      source_vc <= drop_vc[vc];
    end

    assign credit_held_node[vc] = node;
    assign credit_held_vc[vc] = source_vc;
  end

  assign credit_node = credit_held_node[credit_from_vc];
  assign credit_vc = credit_held_vc[credit_from_vc];

  // counts
  assign count_unmapped = act_any & drop_end[act_vc] & drop_unmapped[act_vc];
  assign count_abort = act_any & drop_end[act_vc] & ~drop_unmapped[act_vc];
  assign count_delivered = act_any & commit[act_vc];

  no_flit_in_reset: assert property (@(posedge clock) !(flush && (rx_flit_valid != 2'b00)));

endmodule

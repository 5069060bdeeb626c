module credit_stage (
  input  logic        clock,
  input  logic        reset_n,
  // rst_net_n retimed, because the launch queues that the grant decision loads are kept through it
  input  logic        net_reset_n,
  input  logic        scan_en,
  input  logic [7:0]  credit_init,
  output logic        walk_active,

  input  logic [1:0]  candidate_valid,
  input  logic [5:0]  candidate_slot [2],
  input  logic [9:0]  candidate_destination [2],
  input  logic [2:0]  candidate_length [2],
  input  logic [1:0]  candidate_bank [2],
  input  logic [3:0]  candidate_onehot [2],
  input  logic [3:0]  candidate_onehot_next [2],
  output logic [1:0]  issue,
  output logic [1:0]  pop,
  output logic [1:0]  rewind,
  output logic [1:0]  reload,

  input  logic [1:0]  grant_room,
  output logic        grant_valid,
  output logic        grant_vc,
  output logic [5:0]  grant_slot,
  output logic [2:0]  grant_length,

  input  logic        arrival_valid,
  input  logic [9:0]  arrival_node,
  input  logic        arrival_vc,
  input  logic [7:0]  fold_count [2],
  input  logic [3:0]  aged_banks,
  output logic [3:0]  drain_allowed [3],
  input  logic [3:0]  drain_select,
  input  logic [5:0]  drain_word [4],
  input  logic [1:0]  drain_lane [4],
  input  logic [3:0]  drain_vc,
  input  logic [7:0]  drain_count [4],

  input  logic        credit_request,
  input  logic        table_write,
  input  logic [9:0]  credit_node,
  input  logic [15:0] table_write_data,
  output logic        credit_done,
  output logic [15:0] credit_read_data,

  output logic [9:0]  overflow_amount
);

  localparam logic [1:0] LAUNCH = 2'd0;
  localparam logic [1:0] DRAIN  = 2'd1;
  localparam logic [1:0] WRITE  = 2'd2;
  localparam logic [1:0] READ   = 2'd3;

  // init walk
  logic [6:0]  walk_index;
  logic        walking;
  logic        walk_write;
  logic        run;
  logic        run_next;

  // software access waiting for its bank
  logic        request_valid;
  logic        request_write;
  logic [9:2]  request_node;
  logic [15:0] request_value;
  logic [1:0]  node_bank;
  logic [3:0]  request_onehot;
  logic        request_issue;
  logic        request_next;
  logic [3:0]  request_banks_next;
  logic [3:0]  request_banks;
  logic [3:0]  request_idle;
  logic [3:0]  drain_open_next;

  // stage A
  logic [3:0]  bank_open;
  logic [1:0]  eligible;
  logic        prefer;
  logic        prefer_other;
  logic        chosen;
  logic        chosen_here;
  logic        launch;
  logic [1:0]  issue_here;
  logic [3:0]  launch_at [2];
  logic [1:0]  launch_bank;
  logic [1:0]  seen;
  logic        live;
  logic        stopped;
  logic        a_valid [4];
  logic [1:0]  a_kind [4];
  logic [5:0]  a_word [4];
  logic [1:0]  a_lane [4];
  logic        a_vc [4];

  // stage E
  logic        e_valid [4];
  logic [1:0]  e_kind [4];
  logic [5:0]  e_word [4];
  logic [1:0]  e_lane [4];
  logic        e_vc [4];
  logic        e_vc_other [4];
  logic [1:0]  e_lane_other [4];
  logic [1:0]  e_touch [4];
  logic [1:0]  e_bypass [4];
  logic [1:0]  e_launch_last [4];
  logic        e_drain_last [4];
  logic [7:0]  e_drain_count [4];
  logic        e_drain_some [4];
  logic [7:0]  e_fold [2];
  logic [1:0]  e_fold_some;
  logic [1:0]  fold_some;
  logic [7:0]  last_value [4][2];
  logic [15:0] e_value;
  logic        e_launch_valid;
  logic        e_launch_vc;
  logic        e_launch_other;
  logic [1:0]  e_launch_bank;
  logic [5:0]  e_slot [2];
  logic [2:0]  e_length [2];
  logic [9:0]  e_node [2];
  logic [1:0]  e_seen;
  logic [9:0]  e_launch_node;
  logic        e_launch_live;
  logic        e_launch_seen;

  logic [3:0]  bank_grant;
  logic [3:0]  bank_credit;
  logic [3:0]  bank_written;
  logic [3:0]  bank_read;
  logic [15:0] bank_result [4];
  logic [8:0]  bank_lost [4];
  logic [8:0]  lost_held [4];
  logic        granted;
  logic        has_credit;
  logic        checked;
  logic        denied;
  logic        held;
  logic        written;
  logic        arrival_for_head;
  logic [1:0]  parked;
  logic [3:0]  launch_here;
  logic [9:0]  park_node [2];

  // init walk, every counter to credit_init in 64 cycles
  assign walking = ~walk_index[6];
  assign walk_active = ~reset_n | walking;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      walk_index <= '0;
    end else if (walking) begin
      walk_index <= walk_index + 7'd1;
    end
  end

  // The write pins and stage A each take the walk state from their own register
  // (walk_write is walking, run is its inverse), so that stage A never waits for
  // the buffer tree of the wide write-pin select.
  assign run_next = ~walking | (walk_index[5:0] == 6'h3F);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      walk_write <= 1'b1;
      run <= 1'b0;
    end else begin
      walk_write <= ~run_next;
      run <= run_next;
    end
  end

  // software access
  assign request_issue = request_valid & run;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else if (credit_request) begin
      request_valid <= 1'b1;
    end else if (request_issue) begin
      request_valid <= 1'b0;
    end
  end

  // the bank is decoded on capture to keep it off the stage A paths
  assign node_bank = credit_node[1:0] ^ credit_node[3:2] ^ credit_node[5:4] ^ credit_node[7:6] ^ credit_node[9:8];

  gated_register #(.WIDTH(29)) u_request (
    .clock       (clock),
    .reset_n     (1'b1),
    .enable      (credit_request),
    .test_enable (scan_en),
    .d           ({table_write, credit_node[9:2], table_write_data, 4'b0001 << node_bank}),
    .q           ({request_write, request_node, request_value, request_onehot})
  );

  // The banks that a waiting access takes in stage A are registered, as is an inverted
  // copy that keeps the launch decision apart from the wide selects of the banks.
  assign request_next = credit_request | (request_valid & ~run);
  assign request_banks_next = {4{request_next & run_next}} & (credit_request ? (4'b0001 << node_bank) : request_onehot);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_banks <= '0;
      request_idle <= '1;
    end else begin
      request_banks <= request_banks_next;
      request_idle <= ~request_banks_next;
    end
  end

  // stage A: a software access first, then an aged entry, then the launch, then a drain
  assign bank_open = request_idle & ~aged_banks;

  for (genvar vc = 0; vc < 2; vc++) begin : g_eligible
    assign eligible[vc] = candidate_valid[vc] & ~parked[vc] & grant_room[vc] & net_reset_n & run & |(bank_open & candidate_onehot[vc]);
  end

  // The decision is made twice, from two copies of the round-robin state, so that the
  // bank selects here and the queues and coalescer each see a lighter load.
  assign launch = |eligible;
  assign chosen = (eligible == 2'b11) ? ~prefer_other : eligible[1];
  assign chosen_here = (eligible == 2'b11) ? prefer : eligible[1];
  assign issue = {launch & chosen, launch & ~chosen};
  assign issue_here = {launch & chosen_here, launch & ~chosen_here};
  assign launch_bank = candidate_bank[chosen_here];

  for (genvar vc = 0; vc < 2; vc++) begin : g_launch_at
    assign launch_at[vc] = {4{issue_here[vc]}} & candidate_onehot[vc];
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      prefer <= 1'b0;
      prefer_other <= 1'b1;
    end else if (launch) begin
      prefer <= ~chosen_here;
      prefer_other <= chosen_here;
    end
  end

  // The drain is chosen for each possible launch ahead of the launch decision. The
  // masks come from their own registers, which load nothing else, and are closed
  // during the walk, when the coalescer is empty.
  assign drain_open_next = {4{run_next}} & ~request_banks_next;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      drain_allowed[0] <= '0;
      drain_allowed[1] <= '0;
      drain_allowed[2] <= '0;
    end else begin
      drain_allowed[0] <= drain_open_next;
      drain_allowed[1] <= drain_open_next & ~candidate_onehot_next[0];
      drain_allowed[2] <= drain_open_next & ~candidate_onehot_next[1];
    end
  end

  // a credit arriving while the launch is in stage A is missed by its fold, and the
  // younger launch of a vc whose head is denied now is squashed
  assign stopped = denied | held;
  assign live = ~(stopped & (e_launch_vc == chosen_here));

  for (genvar vc = 0; vc < 2; vc++) begin : g_seen
    assign seen[vc] = arrival_valid & (arrival_vc == 1'(vc)) & (arrival_node == candidate_destination[vc]);
    assign fold_some[vc] = fold_count[vc] != 8'd0;
  end

  // Only the operation, address and vc of each bank wait for the launch decision.
  // Counts, bypass hits and the fields of both candidates are registered as they are,
  // and stage E picks the ones of its operation.
  for (genvar bank = 0; bank < 4; bank++) begin : g_stage_a
    logic       same_request;
    logic [1:0] launch_last;
    logic       drain_last;

    assign same_request = e_valid[bank] & (e_word[bank] == request_node[9:4]) & (e_lane[bank] == request_node[3:2]);
    assign drain_last = e_valid[bank] & (e_word[bank] == drain_word[bank]) & (e_lane[bank] == drain_lane[bank]) & e_touch[bank][drain_vc[bank]];
    for (genvar vc = 0; vc < 2; vc++) begin : g_last
      assign launch_last[vc] = e_valid[bank] & (e_word[bank] == candidate_destination[vc][9:4]) & (e_lane[bank] == candidate_destination[vc][3:2]) & e_touch[bank][vc];
    end

    always_comb begin
      a_valid[bank] = 1'b1;
      a_kind[bank] = DRAIN;
      a_word[bank] = drain_word[bank];
      a_lane[bank] = drain_lane[bank];
      a_vc[bank] = drain_vc[bank];
      if (request_banks[bank]) begin
        a_kind[bank] = request_write ? WRITE : READ;
        a_word[bank] = request_node[9:4];
        a_lane[bank] = request_node[3:2];
        a_vc[bank] = 1'b0;
      end else if (launch_at[0][bank]) begin
        a_kind[bank] = LAUNCH;
        a_word[bank] = candidate_destination[0][9:4];
        a_lane[bank] = candidate_destination[0][3:2];
        a_vc[bank] = 1'b0;
      end else if (launch_at[1][bank]) begin
        a_kind[bank] = LAUNCH;
        a_word[bank] = candidate_destination[1][9:4];
        a_lane[bank] = candidate_destination[1][3:2];
        a_vc[bank] = 1'b1;
      end else if (!drain_select[bank]) begin
        a_valid[bank] = 1'b0;
      end
    end

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        e_valid[bank] <= 1'b0;
      end else begin
        e_valid[bank] <= a_valid[bank];
      end
    end

    // the previous operation of the bank writes at the edge where this one reads;
    // a table read uses both counters of the bypass, the others one count
    // e_vc_other and e_lane_other are inverted copies for the zero test and the byte
    // decode, so that the wide selects on e_vc and e_lane do not load them
    always_ff @(posedge clock) begin
      e_kind[bank] <= a_kind[bank];
      e_word[bank] <= a_word[bank];
      e_lane[bank] <= a_lane[bank];
      e_lane_other[bank] <= ~a_lane[bank];
      e_vc[bank] <= a_vc[bank];
      e_vc_other[bank] <= ~a_vc[bank];
      e_bypass[bank] <= {2{same_request}} & e_touch[bank];
      e_launch_last[bank] <= launch_last;
      e_drain_last[bank] <= drain_last;
      e_drain_count[bank] <= drain_count[bank];
      e_drain_some[bank] <= drain_count[bank] != 8'd0;
    end

    // counters the operation in stage E writes, for the bypass of the next one
    always_comb begin
      case (e_kind[bank])
        WRITE: e_touch[bank] = 2'b11;
        READ: e_touch[bank] = 2'b00;
        default: e_touch[bank] = e_vc_other[bank] ? 2'b01 : 2'b10;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      e_launch_valid <= 1'b0;
    end else begin
      e_launch_valid <= launch;
    end
  end

  always_ff @(posedge clock) begin
    e_launch_vc <= chosen_here;
    e_launch_other <= ~chosen_here;
    e_launch_bank <= launch_bank;
    e_fold <= fold_count;
    e_fold_some <= fold_some;
    e_slot <= candidate_slot;
    e_length <= candidate_length;
    e_node <= candidate_destination;
    e_launch_live <= live;
    e_seen <= seen;
    if (request_issue) begin
      e_value <= request_value;
    end
  end

  assign e_launch_node = e_node[e_launch_vc];
  assign e_launch_seen = e_seen[e_launch_vc];

  // Stage E: bypass, zero test, grant and write back in one cycle. The byte of the
  // operation, its addend and the decrement of a live launch are formed from registers
  // while the macro reads, so the read data meets only the byte select, one add and
  // the zero test.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [63:0] read_data;
    logic [15:0] lane_data;
    logic [7:0]  old [2];
    logic        is_launch;
    logic [7:0]  bytes;
    logic        use_last;
    logic [7:0]  stored;
    logic        stored_nonzero;
    logic [7:0]  last;
    logic        last_nonzero;
    logic        vc_test;
    logic [1:0]  lane_test;
    logic [7:0]  count;
    logic        count_nonzero;
    logic [7:0]  addend_raw;
    logic        addend_nonzero;
    logic        launch_ok;
    logic        decrement;
    logic [7:0]  addend;
    logic [8:0]  total;
    logic [7:0]  lowered;
    logic [7:0]  updated;
    logic        credit;
    logic        grant_here;
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;
    logic [63:0] byte_mask;

    sram_2p_64x64 u_ram (
      .clock         (clock),
      .read_enable   (a_valid[bank] & (a_kind[bank] != WRITE)),
      .read_address  (a_word[bank]),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );

    // both counters of the lane, for a table read
    assign lane_data = read_data[e_lane[bank] * 16 +: 16];
    assign old[0] = e_bypass[bank][0] ? last_value[bank][0] : lane_data[7:0];
    assign old[1] = e_bypass[bank][1] ? last_value[bank][1] : lane_data[15:8];

    // operands of a launch or a drain
    assign is_launch = e_valid[bank] & (e_kind[bank] == LAUNCH);
    assign vc_test = ~e_vc_other[bank];
    assign lane_test = ~e_lane_other[bank];
    assign bytes = e_kind[bank][1] ? (8'b0000_0011 << {lane_test, 1'b0}) : (8'b0000_0001 << {lane_test, vc_test});
    assign use_last = (e_kind[bank] == LAUNCH) ? e_launch_last[bank][vc_test] : e_drain_last[bank];
    assign last = last_value[bank][e_vc[bank]];
    assign last_nonzero = vc_test ? (last_value[bank][1] != 8'd0) : (last_value[bank][0] != 8'd0);
    assign addend_raw = (e_kind[bank] == LAUNCH) ? e_fold[e_vc[bank]] : e_drain_count[bank];
    assign addend_nonzero = (e_kind[bank] == LAUNCH) ? e_fold_some[vc_test] : e_drain_some[bank];

    always_comb begin
      stored = '0;
      stored_nonzero = 1'b0;
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        stored = stored | ({8{bytes[byte_index]}} & read_data[byte_index * 8 +: 8]);
        stored_nonzero = stored_nonzero | (bytes[byte_index] & (read_data[byte_index * 8 +: 8] != 8'd0));
      end
    end

    assign count = use_last ? last : stored;
    assign count_nonzero = use_last ? last_nonzero : stored_nonzero;

    // a live launch takes a credit when old + coalesced is non-zero
    assign launch_ok = is_launch & e_launch_live & net_reset_n;
    assign decrement = launch_ok & ~addend_nonzero;
    assign addend = (launch_ok & addend_nonzero) ? addend_raw - 8'd1 : addend_raw;
    assign total = {1'b0, count} + {1'b0, addend};
    assign lowered = count_nonzero ? count - 8'd1 : 8'd0;
    assign updated = decrement ? lowered : (total[8] ? 8'hFF : total[7:0]);
    assign credit = count_nonzero | addend_nonzero;
    assign grant_here = launch_ok & credit;

    // only a written count can lose credits, a denied, read or idle stage carries stale data
    assign bank_lost[bank] = (e_valid[bank] & ~e_kind[bank][1] & ~decrement & total[8]) ? total - 9'd255 : 9'd0;
    assign bank_grant[bank] = grant_here;
    assign bank_credit[bank] = is_launch & credit;
    assign bank_written[bank] = e_valid[bank] & (e_kind[bank] == WRITE);
    assign bank_read[bank] = e_valid[bank] & (e_kind[bank] == READ);
    assign bank_result[bank] = {old[1], old[0]};

    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_mask
      assign byte_mask[byte_index * 8 +: 8] = {8{bytes[byte_index]}};
    end

    // A denied launch writes nothing, and a squashed one writes only its fold. The walk
    // takes the write port outright from its own register.
    always_comb begin
      write_address = e_word[bank];
      write_data = {8{updated}};
      write_mask = byte_mask;
      write_enable = 1'b0;
      if (e_valid[bank]) begin
        case (e_kind[bank])
          LAUNCH: write_enable = addend_nonzero | (launch_ok & count_nonzero);
          DRAIN: write_enable = 1'b1;
          WRITE: begin
            write_enable = 1'b1;
            write_data = {4{e_value}};
          end
          default: write_enable = 1'b0;
        endcase
      end
      if (walk_write) begin
        write_enable = 1'b1;
        write_address = walk_index[5:0];
        write_data = {8{credit_init}};
        write_mask = '1;
      end
    end

    // new counts of this operation, for the next one of the bank
    always_ff @(posedge clock) begin
      if (e_valid[bank] && (e_kind[bank] == WRITE)) begin
        last_value[bank][0] <= e_value[7:0];
        last_value[bank][1] <= e_value[15:8];
      end else if (e_valid[bank] && (e_kind[bank] != READ)) begin
        last_value[bank][e_vc[bank]] <= updated;
      end
    end
  end

  // grant, denial and squash of the launch in stage E
  assign granted = |bank_grant;
  assign has_credit = |bank_credit;
  assign checked = e_launch_valid & e_launch_live;
  assign denied = checked & net_reset_n & ~has_credit;
  assign held = checked & ~net_reset_n;
  assign pop = {2{granted}} & {e_launch_vc, ~e_launch_vc};
  assign rewind = {2{stopped}} & {e_launch_vc, ~e_launch_vc};

  // the same rewind from an inverted copy of the vc, for the wide reload of the candidate
  assign reload = {2{stopped}} & {~e_launch_other, e_launch_other};
  assign grant_valid = granted;
  assign grant_vc = e_launch_vc;
  assign grant_slot = e_slot[e_launch_vc];
  assign grant_length = e_length[e_launch_vc];

  // parking: a denied head waits for a credit of its own unless one is on its way
  assign written = |bank_written;
  assign arrival_for_head = arrival_valid & (arrival_vc == e_launch_vc) & (arrival_node == e_launch_node);

  for (genvar vc = 0; vc < 2; vc++) begin : g_park
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        parked[vc] <= 1'b0;
      end else if (denied && (e_launch_vc == 1'(vc))) begin
        parked[vc] <= ~(written | e_launch_seen | arrival_for_head);
      end else if (written || (arrival_valid && (arrival_vc == 1'(vc)) && (arrival_node == park_node[vc]))) begin
        parked[vc] <= 1'b0;
      end
    end

    always_ff @(posedge clock) begin
      if (denied && (e_launch_vc == 1'(vc))) begin
        park_node[vc] <= e_launch_node;
      end
    end
  end

  // software access answer and saturation losses
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credit_done <= 1'b0;
      credit_read_data <= '0;
      overflow_amount <= '0;
    end else begin
      credit_done <= |(bank_written | bank_read);
      if (|bank_read) begin
        credit_read_data <= (bank_read[0] ? bank_result[0] : 16'd0) | (bank_read[1] ? bank_result[1] : 16'd0) | (bank_read[2] ? bank_result[2] : 16'd0) | (bank_read[3] ? bank_result[3] : 16'd0);
      end else if (|bank_written) begin
        credit_read_data <= '0;
      end
      overflow_amount <= {1'b0, lost_held[0]} + {1'b0, lost_held[1]} + {1'b0, lost_held[2]} + {1'b0, lost_held[3]};
    end
  end

  // losses are summed a cycle later to keep the adder off stage E
  for (genvar bank = 0; bank < 4; bank++) begin : g_lost
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        lost_held[bank] <= '0;
      end else begin
        lost_held[bank] <= bank_lost[bank];
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    assign launch_here[bank] = e_valid[bank] & (e_kind[bank] == LAUNCH);
  end

  launch_in_its_bank: assert property (@(posedge clock) disable iff (!reset_n) !(e_launch_valid && !launch_here[e_launch_bank]));
  one_launch_in_stage_e: assert property (@(posedge clock) disable iff (!reset_n) (launch_here & (launch_here - 4'd1)) == 4'd0);
  no_grant_in_network_reset: assert property (@(posedge clock) disable iff (!reset_n) !(grant_valid && !net_reset_n));
  no_operation_in_walk: assert property (@(posedge clock) disable iff (!reset_n) !(walking && (launch || request_issue || (drain_select != 4'd0))));
  vc_copies_agree: assert property (@(posedge clock) disable iff (!reset_n) (e_launch_other == ~e_launch_vc) && (e_lane_other[0] == ~e_lane[0]) && (e_lane_other[3] == ~e_lane[3]) && (e_vc_other[0] == ~e_vc[0]) && (e_vc_other[1] == ~e_vc[1]) && (e_vc_other[2] == ~e_vc[2]) && (e_vc_other[3] == ~e_vc[3]));
  decision_copies_agree: assert property (@(posedge clock) disable iff (!reset_n) (prefer_other == ~prefer) && (issue == issue_here));
  walk_copies_agree: assert property (@(posedge clock) disable iff (!reset_n) (walk_write == walking) && (run == ~walking));
  drain_masks_agree: assert property (@(posedge clock) disable iff (!reset_n) !run || ((drain_allowed[0] == request_idle) && (drain_allowed[1] == (request_idle & ~candidate_onehot[0])) && (drain_allowed[2] == (request_idle & ~candidate_onehot[1]))));
  request_banks_agree: assert property (@(posedge clock) disable iff (!reset_n) (request_banks == ({4{request_issue}} & request_onehot)) && (request_idle == ~request_banks));

endmodule

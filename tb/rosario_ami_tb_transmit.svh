  // store port driver

  int store_stream [16][$];
  int store_pick;
  int store_count [16];
  int store_rate;
  int header_store_count;
  realtime last_header_store_time;
  logic [15:0] ready_low_mask;
  logic [15:0] ready_high_mask;
  int ready_high_misses;

  function automatic bit store_streams_empty();
    for (int s = 0; s < 16; s++) begin
      if (store_stream[s].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void store_present(int stream, bit taken);
    int index;
    logic [55:0] arg;
    index = store_stream[stream][0];
    arg = arg_of(index);
    store_valid = 1'b1;
    store_core = arg[2:0];
    store_slot = arg[8:3];
    store_offset = arg[11:9];
    store_data = data_of(index);
    if (!taken) return;
    void'(store_stream[stream].pop_front());
    store_count[stream]++;
    if (arg[11:9] == 3'd0) begin
      header_store_count++;
      last_header_store_time = $realtime - SAMPLE + core_period;
      probe_store(data_of(index), last_header_store_time);
    end
  endfunction

  function automatic void store_step();
    int chosen;
    int fallback;
    chosen = -1;
    fallback = -1;

    if (checks_on) begin
      if ($isunknown(store_ready)) fail("store_ready is unknown");
      if (core_low_edges >= 2 && store_ready != 16'h0)
        fail($sformatf("store_ready %h while rst_core_n is asserted", store_ready));
      if (rst_core_n && core_high_edges < WALK_CYCLES && store_ready != 16'h0)
        fail($sformatf("store_ready %h %0d cycles after rst_core_n, before the init walk can end", store_ready, core_high_edges));
      if (ready_low_mask != 16'h0 && (store_ready & ready_low_mask) != 16'h0)
        fail($sformatf("store_ready %h: a parked (core, VC) shows ready", store_ready));
      if (ready_high_mask != 16'h0 && (store_ready & ready_high_mask) != ready_high_mask) begin
        ready_high_misses++;
        if (ready_high_misses == 2)
          fail($sformatf("store_ready %h: (core, VC) pairs that do not park are held off for two cycles", store_ready));
      end else begin
        ready_high_misses = 0;
      end
    end

    if (!checks_on) begin
      store_valid = 1'b0;
      return;
    end

    for (int k = 0; k < 16; k++) begin
      int s;
      s = (store_pick + k) % 16;
      if (store_stream[s].size() == 0) continue;
      if (fallback < 0) fallback = s;
      if (store_ready[s]) begin
        chosen = s;
        break;
      end
    end
    if (store_rate != 0 && ($urandom % 2) == 0) begin
      chosen = -1;
      fallback = -1;
    end

    if (chosen >= 0) begin
      store_present(chosen, 1'b1);
      store_pick = (chosen + 1) % 16;
    end else if (fallback >= 0) begin
      // shown with its ready bit low: the store must not be taken
      store_present(fallback, 1'b0);
    end else begin
      store_valid = 1'b0;
    end
  endfunction

  initial begin
    store_valid = 1'b0;
    store_core = '0;
    store_slot = '0;
    store_offset = '0;
    store_data = '0;
  end

  always @(posedge clk_core) begin
    #(SAMPLE);
    store_step();
  end

  // expected link traffic, one queue of messages for each (core, VC)

  int tx_queue [16][$];
  int tx_strict;
  // messages that a reset left open and that never left, since the last TX_FLUSHED base read
  int tx_unsent;
  bit link_open [2];
  bit link_strict [2];
  bit link_cut [2];
  int link_message [2];
  int link_word [2];
  logic [9:0] link_destination [2];
  int head_count [2];
  int flit_count [2];
  int abort_count [2];
  int flit_out_mode [2];

  function automatic bit tx_header_matches(int index, logic [127:0] header);
    logic [127:0] mask;
    mask = '1;
    if (any_node_entry[index]) mask[31:22] = '0;
    return ((data_of(index) ^ header) & mask) == '0;
  endfunction

  function automatic int tx_find(int queue, logic [127:0] header);
    while (tx_queue[queue].size() != 0) begin
      int index;
      index = tx_queue[queue][0];
      if (tx_header_matches(index, header)) return index;
      if (!optional_entry[index]) return -1;
      // an optional message passed over never leaves
      void'(tx_queue[queue].pop_front());
      tx_unsent++;
    end
    return -1;
  endfunction

  function automatic void link_close(int vc, bit delivered);
    if (link_strict[vc]) tx_strict--;
    link_open[vc] = 1'b0;
    link_strict[vc] = 1'b0;
    if (delivered) network_return(link_destination[vc], vc[0]);
  endfunction

  function automatic void flit_out_seen(int vc, logic head, logic tail, logic abort, logic [127:0] data);
    logic [55:0] arg;
    flit_count[vc]++;

    if (abort) begin
      abort_count[vc]++;
      if (head || !tail || data != '0) fail($sformatf("abort flit on VC%0d is not a bare tail (head %0d tail %0d data %h)", vc, head, tail, data));
      if (!link_open[vc]) begin
        fail($sformatf("abort tail on VC%0d with no message open", vc));
      end else begin
        if (!link_cut[vc]) fail($sformatf("abort tail on VC%0d for a message that no core reset cut", vc));
        link_close(vc, 1'b0);
      end
      return;
    end

    if (head) begin
      int queue;
      int index;
      head_count[vc]++;
      if (link_open[vc]) begin
        fail($sformatf("head flit on VC%0d while a message is open (no tail or abort tail sent)", vc));
        link_close(vc, 1'b0);
      end
      if (data[21] != vc[0]) fail($sformatf("header VC bit %0d differs from flit_out_vc %0d", data[21], vc));
      queue = int'(data[34:32]) * 2 + vc;
      index = tx_find(queue, data);
      if (index < 0) begin
        if (tx_queue[queue].size() != 0)
          fail($sformatf("VC%0d head %h from core %0d, expected %h", vc, data, data[34:32], data_of(tx_queue[queue][0])));
        else
          fail($sformatf("VC%0d head %h from core %0d, no message expected", vc, data, data[34:32]));
        return;
      end
      void'(tx_queue[queue].pop_front());
      link_open[vc] = 1'b1;
      link_strict[vc] = !optional_entry[index];
      link_cut[vc] = cut_entry[index];
      link_message[vc] = index;
      link_word[vc] = 0;
      link_destination[vc] = data[9:0];
      probe_flit(data, $realtime - SAMPLE);
    end else begin
      int index;
      if (!link_open[vc]) begin
        fail($sformatf("VC%0d body flit %h with no message open", vc, data));
        return;
      end
      index = link_message[vc] + link_word[vc];
      if (op_of(index) != OP_EXPECT_TX || arg_of(index)[4]) begin
        fail($sformatf("VC%0d message longer than expected: extra flit %h", vc, data));
        link_close(vc, 1'b0);
        return;
      end
      if (data != data_of(index))
        fail($sformatf("VC%0d word %0d of message %h: got %h, expected %h", vc, link_word[vc], data_of(link_message[vc]), data, data_of(index)));
    end

    arg = arg_of(link_message[vc] + link_word[vc]);
    if (tail != arg[5])
      fail($sformatf("VC%0d word %0d of message %h: tail %0d, expected %0d", vc, link_word[vc], data_of(link_message[vc]), tail, arg[5]));
    link_word[vc]++;
    if (tail || arg[5]) link_close(vc, tail && arg[5]);
  endfunction

  function automatic logic flit_out_ready_for(int mode);
    case (mode)
      0: return 1'b1;
      1: return 1'($urandom % 2);
      2: return 1'b0;
      default: return 1'(($urandom % 10) != 0);
    endcase
  endfunction

  initial flit_out_ready = 2'b11;

  // Abort tails after rst_core_n alone. From the third CLK_NET edge after the assertion, flit_out
  // shows only abort tails, in every cycle until each VC with a cut message has had its own taken,
  // and it takes turns between the VCs while both wait. An edge at the time of the assertion counts
  // as one before it.
  bit abort_watch;
  realtime abort_watch_since;
  int abort_edges;
  int abort_shown_vc;

  function automatic void abort_order_check();
    int waiting;
    string open_vcs;
    if ($realtime - SAMPLE > abort_watch_since + 0.001) abort_edges++;
    waiting = int'(link_open[0]) + int'(link_open[1]);
    open_vcs = waiting == 2 ? "VC0 and VC1 wait" : (link_open[0] ? "VC0 waits" : "VC1 waits");
    if (abort_edges >= 3) begin
      if (flit_out_valid && !flit_out_abort)
        fail($sformatf("%0d CLK_NET edges into rst_core_n, flit_out shows a flit that is not an abort tail", abort_edges));
      else if (waiting != 0 && !flit_out_valid)
        fail($sformatf("%0d CLK_NET edges into rst_core_n, flit_out shows nothing while %s for the abort tail of a cut message",
                       abort_edges, open_vcs));
      else if (waiting == 2 && flit_out_valid && abort_shown_vc == int'(flit_out_vc))
        fail($sformatf("%0d CLK_NET edges into rst_core_n, flit_out shows VC%0d twice in a row while both VCs wait for their abort tails",
                       abort_edges, flit_out_vc));
    end
    abort_shown_vc = flit_out_valid ? int'(flit_out_vc) : -1;
  endfunction

  always @(posedge clk_net) begin
    logic [1:0] ready;
    #(SAMPLE);
    // the router's side of the link is held in reset with rst_net_n
    ready[0] = rst_net_n && flit_out_ready_for(flit_out_mode[0]);
    ready[1] = rst_net_n && flit_out_ready_for(flit_out_mode[1]);
    flit_out_ready = ready;
    if (checks_on) begin
      if ($isunknown({flit_out_valid, flit_out_vc, flit_out_head, flit_out_tail, flit_out_abort}))
        fail("flit_out control is unknown");
      if (net_low_edges >= 2 && flit_out_valid) fail("flit_out_valid high while rst_net_n is asserted");
      if (rst_net_n && net_high_edges < 3 && flit_out_valid) fail("flit_out_valid high before the network reset can have left its synchronizer");
      if (abort_watch) begin
        if (!rst_core_n && rst_net_n) abort_order_check();
        else abort_watch = 1'b0;
      end
      if (flit_out_valid && ready[flit_out_vc])
        flit_out_seen(int'(flit_out_vc), flit_out_head, flit_out_tail, flit_out_abort, flit_out_data);
    end
  end

  // network model: each delivered message returns its credit after a delay

  int credit_return_delay;
  logic [10:0] return_key [$];
  int return_due [$];

  function automatic void network_return(logic [9:0] node, logic vc);
    if (credit_return_delay == 0) return;
    return_key.push_back({vc, node});
    return_due.push_back(net_cycle + credit_return_delay);
  endfunction

  // credit_in driver

  logic [10:0] credit_stream [$];
  int credit_in_rate;
  int credit_in_count;
  realtime last_credit_in_time;
  int core_low_net_edges;

  always @(posedge clk_net) begin
    if (!rst_core_n) core_low_net_edges <= core_low_net_edges + 1;
    else core_low_net_edges <= 0;
  end

  // the network side leaves reset through two synchronizer flops, and its ready outputs are registers
  function automatic bit net_ready_must_be_low();
    if (net_low_edges >= 3) return 1'b1;
    if (rst_net_n && net_high_edges < 3) return 1'b1;
    if (core_low_net_edges >= 4) return 1'b1;
    if (rst_core_n && core_resets > 0 && $realtime - core_release_time < WALK_CYCLES * core_period) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    credit_in_valid = 1'b0;
    credit_in_node = '0;
    credit_in_vc = 1'b0;
  end

  always @(posedge clk_net) begin
    bit have;
    bit from_return;
    logic [10:0] key;
    #(SAMPLE);
    have = 1'b0;
    from_return = 1'b0;
    key = '0;
    if (checks_on) begin
      if ($isunknown(credit_in_ready)) fail("credit_in_ready is unknown");
      if (net_ready_must_be_low() && credit_in_ready) fail("credit_in_ready high during a reset or the init walk");
      if (credit_stream.size() != 0) begin
        key = credit_stream[0];
        have = 1'b1;
      end else if (return_key.size() != 0 && return_due[0] <= net_cycle) begin
        key = return_key[0];
        have = 1'b1;
        from_return = 1'b1;
      end
      if (have && credit_in_rate != 0 && ($urandom % 2) == 0) have = 1'b0;
    end
    credit_in_valid = have;
    credit_in_node = key[9:0];
    credit_in_vc = key[10];
    if (have && credit_in_ready) begin
      if (from_return) begin
        void'(return_key.pop_front());
        void'(return_due.pop_front());
      end else begin
        void'(credit_stream.pop_front());
      end
      credit_in_count++;
      last_credit_in_time = $realtime - SAMPLE + NET_PERIOD;
      probe_credit(last_credit_in_time);
    end
  end

  // launch latency probe

  bit probe_armed;
  bit probe_started;
  bit probe_after_credit;
  bit probe_stored;
  bit probe_credited;
  logic [127:0] probe_header;
  realtime probe_start;
  realtime probe_store_time;
  realtime probe_credit_time;
  realtime probe_limit;
  realtime latency_worst;
  int latency_probes;

  // a probe after a credit counts from the later of the header store and the credit transfer
  function automatic void probe_check_start();
    if (!probe_stored || (probe_after_credit && !probe_credited)) return;
    probe_started = 1'b1;
    probe_start = probe_store_time;
    if (probe_after_credit && probe_credit_time > probe_start) probe_start = probe_credit_time;
  endfunction

  function automatic void probe_store(logic [127:0] data, realtime at);
    if (!probe_armed || probe_started || probe_stored) return;
    if (data[21:0] != probe_header[21:0] || data[127:36] != probe_header[127:36]) return;
    probe_stored = 1'b1;
    probe_store_time = at;
    probe_check_start();
  endfunction

  function automatic void probe_credit(realtime at);
    if (!probe_armed || !probe_after_credit || probe_credited) return;
    probe_credited = 1'b1;
    probe_credit_time = at;
    probe_check_start();
  endfunction

  function automatic void probe_flit(logic [127:0] data, realtime at);
    realtime latency;
    if (!probe_started || data != probe_header) return;
    latency = at - probe_start;
    latency_probes++;
    if (latency > latency_worst) latency_worst = latency;
    $display("latency %0.3f ns from %s to head flit (limit %0.3f ns)", latency,
             probe_after_credit ? "header store or credit" : "header store", probe_limit);
    if (latency > probe_limit + 0.001)
      fail($sformatf("launch latency %0.3f ns exceeds %0.3f ns", latency, probe_limit));
    probe_armed = 1'b0;
    probe_started = 1'b0;
    probe_stored = 1'b0;
    probe_credited = 1'b0;
  endfunction

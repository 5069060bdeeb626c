  // measurement windows

  localparam int WINDOWS = 4;
  bit window_active [WINDOWS];
  bit window_started [WINDOWS];
  int window_kind [WINDOWS];
  int window_mask [WINDOWS];
  int window_start [WINDOWS];
  int window_end [WINDOWS];
  int window_base [WINDOWS];
  int window_min [WINDOWS];
  int window_figure [WINDOWS];
  int window_role [WINDOWS];
  int window_fewer [WINDOWS];
  int window_reference;

  function automatic int window_events(int kind, int mask);
    int total;
    total = 0;
    case (kind)
      0: for (int s = 0; s < 16; s++) if (mask[s]) total += store_count[s];
      1: for (int v = 0; v < 2; v++) if (mask[v]) total += head_count[v];
      2: for (int v = 0; v < 2; v++) if (mask[v]) total += flit_count[v];
      // loads that returned a flit, from the queues in the mask or from all with mask 0
      3: begin
        if (mask == 0) total = load_nonempty_count;
        else for (int q = 0; q < 16; q++) if (mask[q]) total += load_nonempty_queue[q];
      end
      4: total = flit_in_count;
      5: total = credit_in_count;
      default: total = credit_out_count;
    endcase
    return total;
  endfunction

  function automatic string event_name(int kind);
    case (kind)
      0: return "stores";
      1: return "head flits out";
      2: return "flits out";
      3: return "loads that returned a flit";
      4: return "flits in";
      5: return "credits in";
      default: return "credits out";
    endcase
  endfunction

  function automatic void window_close(int w);
    real rate;
    string name;
    int count;
    count = window_events(window_kind[w], window_mask[w]) - window_base[w];
    rate = real'(count) / real'(window_end[w] - window_start[w]);
    // a window may be held to an earlier one of the same length and phase
    if (window_role[w] == 1) window_reference = count;
    if (window_role[w] == 2 && count != window_reference - window_fewer[w])
      fail($sformatf("%0d events of kind %0d in the window, expected %0d fewer than the %0d of the reference window",
                     count, window_kind[w], window_fewer[w], window_reference));
    case (window_figure[w])
      1: name = "inject_flits_per_cycle";
      2: name = "launches_per_cycle";
      3: name = "receive_flits_per_cycle";
      default: name = "";
    endcase
    if (name != "") begin
      $display("FIGURE %s %0.4f", name, rate);
    end else begin
      $display("rate of %s (mask %h) over %0d cycles: %0.4f per CLK_CORE cycle",
               event_name(window_kind[w]), window_mask[w], window_end[w] - window_start[w], rate);
    end
    if (window_min[w] != 0 && rate * 10000.0 < real'(window_min[w]))
      fail($sformatf("rate of %s (mask %h) is %0.4f per CLK_CORE cycle, below %0.4f", event_name(window_kind[w]), window_mask[w], rate,
                     real'(window_min[w]) / 10000.0));
    window_active[w] = 1'b0;
  endfunction

  always @(posedge clk_core) begin
    #(SAMPLE);
    for (int w = 0; w < WINDOWS; w++) begin
      if (!window_active[w]) continue;
      if (!window_started[w] && core_cycle >= window_start[w]) begin
        window_started[w] = 1'b1;
        window_base[w] = window_events(window_kind[w], window_mask[w]);
        if (window_figure[w] == 1) $display("FIGURE window_start_ns %0.3f", $realtime);
      end
      if (window_started[w] && core_cycle >= window_end[w]) begin
        if (window_figure[w] == 1) $display("FIGURE window_end_ns %0.3f", $realtime);
        window_close(w);
      end
    end
  end

  function automatic void window_open(int index);
    logic [55:0] arg;
    logic [127:0] data;
    arg = arg_of(index);
    data = data_of(index);
    for (int w = 0; w < WINDOWS; w++) begin
      if (window_active[w]) continue;
      window_active[w] = 1'b1;
      window_started[w] = 1'b0;
      window_kind[w] = int'(arg[7:0]);
      window_mask[w] = int'(arg[23:8]);
      window_start[w] = core_cycle + int'(arg[55:24]);
      window_end[w] = window_start[w] + int'(data[31:0]);
      window_min[w] = int'(data[63:32]);
      window_figure[w] = int'(data[71:64]);
      window_role[w] = int'(data[79:72]);
      window_fewer[w] = int'(data[87:80]);
      return;
    end
    fail("more than four measurement windows open");
  endfunction

  function automatic bit windows_open();
    for (int w = 0; w < WINDOWS; w++) if (window_active[w]) return 1'b1;
    return 1'b0;
  endfunction

  // knobs

  function automatic void set_knob(int knob, int value);
    case (knob)
      KNOB_FLIT_OUT_READY0: flit_out_mode[0] = value;
      KNOB_FLIT_OUT_READY1: flit_out_mode[1] = value;
      KNOB_CREDIT_RETURN: credit_return_delay = value;
      KNOB_POLL: poll_mode = value;
      KNOB_POLL_MASK: poll_mask = 16'(value);
      KNOB_CREDIT_OUT_READY: credit_out_mode = value;
      KNOB_FLIT_IN_RATE: flit_in_rate = value;
      KNOB_READY_LOW: ready_low_mask = 16'(value);
      KNOB_STORE_RATE: store_rate = value;
      KNOB_READY_HIGH: begin
        ready_high_mask = 16'(value);
        ready_high_misses = 0;
      end
      KNOB_CREDIT_IN_RATE: credit_in_rate = value;
      KNOB_LAG_PROBE: lag_probe_cycles = value;
      KNOB_CORE_PERIOD: begin
        core_period = value != 0 ? real'(value) / 1000.0 : run_core_period;
        $display("%0.3f ns: CLK_CORE period %0.3f ns", $realtime, core_period);
      end
      default: fail($sformatf("unknown knob %0d", knob));
    endcase
  endfunction

  // quiescence

  // stalled stimulus that the case expects to stay behind may be left in its streams
  bit stores_may_wait;
  bit flits_may_wait;

  function automatic bit quiet();
    if (!rst_core_n || !rst_net_n || !presetn || core_busy) return 1'b0;
    if (!stores_may_wait && !store_streams_empty()) return 1'b0;
    if (!flits_may_wait && !flit_streams_empty()) return 1'b0;
    if (credit_stream.size() != 0 || return_key.size() != 0) return 1'b0;
    if (apb_outstanding != 0 || load_script.size() != 0) return 1'b0;
    if (tx_strict != 0 || link_open[0] || link_open[1]) return 1'b0;
    if (rx_waiting() != 0) return 1'b0;
    if (credit_strict_total != 0 || early_key.size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void describe_pending();
    string text;
    text = $sformatf("resets %0d%0d%0d busy %0d stores %0d store_ready %h flits %0d/%0d credits %0d+%0d apb %0d",
                     rst_core_n, rst_net_n, presetn, core_busy, !store_streams_empty(), store_ready, flit_stream[0].size(),
                     flit_stream[1].size(), credit_stream.size(), return_key.size(), apb_outstanding);
    text = {text, $sformatf(" link messages %0d open %0d%0d, load queues waiting %0d, credits %0d early %0d",
                            tx_strict, link_open[0], link_open[1], rx_waiting(), credit_strict_total, early_key.size())};
    for (int q = 0; q < 16; q++) begin
      if (store_stream[q].size() != 0 && !store_ready[q])
        text = {text, $sformatf("; core %0d VC%0d holds a store to slot %0d with its store_ready low", q / 2, q % 2,
                                arg_of(store_stream[q][0])[8:3])};
      if (tx_queue[q].size() != 0 && !optional_entry[tx_queue[q][0]])
        text = {text, $sformatf("; core %0d VC%0d awaits %h", q / 2, q % 2, data_of(tx_queue[q][0]))};
      if (rx_queue[q].size() != 0 && !optional_entry[rx_queue[q][0]])
        text = {text, $sformatf("; load queue %0d awaits %h", q, data_of(rx_queue[q][0]))};
    end
    for (int k = 0; k < 2048; k++) begin
      if (credit_strict[k] != 0) begin
        text = {text, $sformatf("; %0d credits for node %0d VC%0d", credit_strict[k], k % 1024, k / 1024)};
        break;
      end
    end
    fail({"not quiet in time: ", text});
  endfunction

  // optional outcomes that have not shown up by now never will
  function automatic void expire_optional();
    for (int q = 0; q < 16; q++) begin
      int kept [$];
      kept = {};
      foreach (tx_queue[q][k]) begin
        if (!optional_entry[tx_queue[q][k]]) kept.push_back(tx_queue[q][k]);
        else tx_unsent++;
      end
      tx_queue[q] = kept;
      kept = {};
      begin
        bit dropping;
        dropping = 1'b0;
        foreach (rx_queue[q][k]) begin
          if (arg_of(rx_queue[q][k])[4]) dropping = optional_entry[rx_queue[q][k]];
          if (!dropping) kept.push_back(rx_queue[q][k]);
        end
      end
      rx_queue[q] = kept;
    end
    for (int k = 0; k < 2048; k++) credit_optional[k] = 0;
    rx_arrival.delete();
    inflight_arrival = 0;
    for (int k = 0; k < 3; k++) pipe_arrival[k] = 1'b0;
  endfunction

  task automatic wait_idle(int timeout, int settle);
    int waited;
    waited = 0;
    while (!quiet()) begin
      @(posedge clk_core);
      waited++;
      if (waited > timeout) begin
        describe_pending();
        return;
      end
    end
    repeat (settle) @(posedge clk_core);
    if (!quiet()) begin
      waited = 0;
      while (!quiet() && waited <= timeout) begin
        @(posedge clk_core);
        waited++;
      end
      if (!quiet()) describe_pending();
    end
    expire_optional();
  endtask

  task automatic wait_sync(logic [3:0] what);
    int waited;
    waited = 0;
    forever begin
      if ((!what[0] || store_streams_empty()) && (!what[1] || flit_streams_empty()) &&
          (!what[2] || credit_stream.size() == 0) && (!what[3] || apb_outstanding == 0)) break;
      @(posedge clk_core);
      if (++waited == 20000) begin
        fail("stimulus still waiting at a synchronization point");
        break;
      end
    end
    repeat (2) @(posedge clk_core);
  endtask

  // bench state starts from zero whatever the simulator filled it with
  function automatic void clear_state();
    errors = 0;
    checks_on = 1'b0;
    walk_done = 1'b0;
    core_cycle = 0;
    net_cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    net_low_edges = 0;
    net_high_edges = 0;
    net_low_edges_core = 0;
    net_high_edges_core = 0;
    apb_low_edges = 0;
    core_low_net_edges = 0;
    core_busy = 1'b1;
    core_busy_since = 0.0;
    core_busy_until = 0.0;
    core_release_time = 0.0;
    net_reset_since = 0.0;
    net_reset_until = 0.0;
    apb_release_time = 0.0;
    core_resets = 0;
    net_resets = 0;
    apb_resets = 0;
    core_release_pending = 1'b0;
    net_release_pending = 1'b0;
    apb_release_pending = 1'b0;
    rx_cut_pending = 1'b0;
    reset_responses = 0;
    store_pick = 0;
    store_rate = 0;
    header_store_count = 0;
    last_header_store_time = 0.0;
    ready_low_mask = '0;
    ready_high_mask = '0;
    ready_high_misses = 0;
    tx_strict = 0;
    tx_unsent = 0;
    abort_watch = 1'b0;
    abort_watch_since = 0.0;
    abort_edges = 0;
    abort_shown_vc = -1;
    flushed_base = 0;
    phase_errors = -1;
    phase_skipping = 1'b0;
    credit_return_delay = 0;
    credit_in_rate = 0;
    credit_in_count = 0;
    last_credit_in_time = 0.0;
    visible_armed = 1'b0;
    visible_latency.delete();
    timed_load_armed = 1'b0;
    timed_load_edge = 0.0;
    probe_armed = 1'b0;
    probe_started = 1'b0;
    probe_after_credit = 1'b0;
    probe_stored = 1'b0;
    probe_credited = 1'b0;
    probe_header = '0;
    probe_start = 0.0;
    probe_limit = 0.0;
    latency_worst = 0.0;
    latency_probes = 0;
    flit_in_rate = 0;
    flit_in_count = 0;
    flit_in_pick = 0;
    last_flit_in_time = 0.0;
    load_nonempty_count = 0;
    for (int q = 0; q < 16; q++) load_nonempty_queue[q] = 0;
    load_count = 0;
    poll_mode = 0;
    poll_mask = '0;
    poll_pick = 0;
    inflight_arrival = 0;
    last_load_time = 0.0;
    credit_strict_total = 0;
    stores_may_wait = 1'b0;
    flits_may_wait = 1'b0;
    credit_out_mode = 0;
    credit_out_count = 0;
    apb_outstanding = 0;
    apb_phase = 0;
    apb_index = 0;
    apb_waits = 0;
    apb_count = 0;
    apb_busy_errors = 0;
    cut_reads = 0;
    cut_written = 0;
    apb_start = 0.0;
    apb_start_busy = 1'b0;
    for (int s = 0; s < 16; s++) begin
      store_count[s] = 0;
      rx_open[s] = 1'b0;
      rx_open_strict[s] = 1'b0;
      rx_open_head[s] = '0;
      rx_word[s] = 0;
      inflight[s] = 0;
    end
    for (int v = 0; v < 2; v++) begin
      link_open[v] = 1'b0;
      link_strict[v] = 1'b0;
      link_cut[v] = 1'b0;
      link_message[v] = 0;
      link_word[v] = 0;
      link_destination[v] = '0;
      head_count[v] = 0;
      flit_count[v] = 0;
      abort_count[v] = 0;
      flit_out_mode[v] = 0;
    end
    for (int k = 0; k < 3; k++) begin
      pipe_valid[k] = 1'b0;
      pipe_check[k] = 1'b0;
      pipe_optional[k] = 1'b0;
      pipe_arrival[k] = 1'b0;
      pipe_queue[k] = 0;
    end
    for (int k = 0; k < 2048; k++) begin
      credit_strict[k] = 0;
      credit_optional[k] = 0;
    end
    for (int w = 0; w < WINDOWS; w++) begin
      window_active[w] = 1'b0;
      window_started[w] = 1'b0;
    end
    for (int i = 0; i < RECORDS; i++) begin
      record[i] = '0;
      optional_entry[i] = 1'b0;
      cut_entry[i] = 1'b0;
      any_node_entry[i] = 1'b0;
    end
  endfunction

  // A phase that failed gives up the rest of its records, and what it left waiting is dropped, so
  // that the next phase, which starts from a core reset, is judged on its own.
  int phase_errors;
  bit phase_skipping;

  function automatic void drop_stimulus();
    for (int q = 0; q < 16; q++) begin
      store_stream[q].delete();
      tx_queue[q].delete();
      rx_queue[q].delete();
      rx_open[q] = 1'b0;
    end
    flit_stream[0].delete();
    flit_stream[1].delete();
    credit_stream.delete();
    return_key.delete();
    return_due.delete();
    apb_queue.delete();
    apb_outstanding = apb_phase != 0 ? 1 : 0;
    load_script.delete();
    poll_mode = 0;
    tx_strict = 0;
    for (int v = 0; v < 2; v++) link_strict[v] = 1'b0;
    for (int k = 0; k < 2048; k++) begin
      credit_strict[k] = 0;
      credit_optional[k] = 0;
    end
    credit_strict_total = 0;
    early_key.delete();
    early_deadline.delete();
    rx_arrival.delete();
    inflight_arrival = 0;
    rx_cut_pending = 1'b0;
    ready_low_mask = '0;
    ready_high_mask = '0;
    probe_armed = 1'b0;
    for (int w = 0; w < WINDOWS; w++) window_active[w] = 1'b0;
  endfunction

  task automatic finish_run();
    $display("summary: %0d stores, %0d flits out (%0d aborts), %0d flits in, %0d loads (%0d answered after rst_core_n asserted), %0d credits in, %0d credits out, %0d APB accesses (%0d refused while busy)",
             header_store_count, flit_count[0] + flit_count[1], abort_count[0] + abort_count[1], flit_in_count, load_count, reset_responses,
             credit_in_count, credit_out_count, apb_count, apb_busy_errors);
    if (cut_reads != 0) $display("%0d table writes cut by presetn: %0d carried out, %0d not", cut_reads, cut_written, cut_reads - cut_written);
    if (latency_probes != 0) $display("worst launch latency %0.3f ns over %0d probes", latency_worst, latency_probes);
    if (reset_lag_on) $display("reset model: %0d reset copies forced, %0d of them one edge late; %0d retimed copies drawn beside another of their pin and clock, %0d of them one edge late; %0d split registers drawn, %0d of them one edge late, %0d of those loading a value other than 0",
                               reset_lag_copies, reset_lag_late, retimed_copies, retimed_late, split_registers, split_late, split_held);
    $display("FIGURE cycles %0d", scan_clock_on ? scan_cycles : core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // sequencer: applies the case's records in order

  initial begin : sequencer
    string path;
    int index;
    logic [7:0] op;
    logic [55:0] arg;
    logic [127:0] data;

    // a falling edge on each reset pin, so the asynchronous assert acts before the first clock edge
    rst_core_n = 1'b1;
    rst_net_n = 1'b1;
    presetn = 1'b1;
    #(0.01);
    rst_core_n = 1'b0;
    rst_net_n = 1'b0;
    presetn = 1'b0;
    clear_state();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (test_name == "test_mode") begin
      test_mode_run();
      finish_run();
      disable sequencer;
    end
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, record);
    $display("case %s", path);
    if (op_of(0) != OP_BEGIN || arg_of(0)[31:0] != CASE_MAGIC) begin
      fail($sformatf("%s is missing or does not start with its BEGIN record", path));
      finish_run();
    end

    // power-on reset, all three together; nothing is judged before it has acted
    #(10.0 - 0.01);
    checks_on = 1'b1;
    core_resets = 1;
    net_resets = 1;
    apb_resets = 1;
    #(MIN_CORE_RESET - 10.0);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    rst_net_n = 1'b1;
    net_reset_until = $realtime;
    presetn = 1'b1;
    apb_release_time = $realtime;
    while (core_busy) @(posedge clk_core);

    for (index = 1; index < RECORDS; index++) begin
      op = op_of(index);
      arg = arg_of(index);
      data = data_of(index);
      if (op == OP_END) break;
      if (phase_skipping && op != OP_PHASE) continue;
      case (op)
        OP_STORE: store_stream[int'(arg[2:0]) * 2 + int'(arg[5])].push_back(index);
        OP_FLIT: flit_stream[arg[0]].push_back(index);
        OP_CREDIT: repeat (int'(arg[26:11])) credit_stream.push_back(arg[10:0]);
        OP_APB_WRITE, OP_APB_READ: begin
          apb_queue.push_back(index);
          apb_outstanding++;
          if (!arg[14]) begin
            wait (apb_outstanding == 0);
            // the access ends at the next PCLK edge, and static registers then cross into CLK_CORE
            @(posedge pclk);
            repeat (8) @(posedge clk_core);
          end
        end
        OP_EXPECT_TX: begin
          if (arg[4]) begin
            tx_queue[int'(arg[2:0]) * 2 + int'(arg[3])].push_back(index);
            tx_strict++;
          end
        end
        OP_EXPECT_RX: begin
          rx_queue[int'(arg[2:0]) * 2 + int'(arg[3])].push_back(index);
        end
        OP_EXPECT_CREDIT: repeat (int'(arg[26:11])) credit_earned(arg[9:0], arg[10]);
        OP_IDLE: begin
          flits_may_wait = arg[48];
          stores_may_wait = arg[49];
          wait_idle(int'(arg[31:0]), int'(arg[47:32]));
          flits_may_wait = 1'b0;
          stores_may_wait = 1'b0;
        end
        OP_WAIT: begin
          // all three clocks come back to the same phase every eight CLK_CORE cycles
          if (arg[32]) while (core_cycle % 8 != 0) @(posedge clk_core);
          repeat (int'(arg[31:0])) @(posedge clk_core);
        end
        OP_SET: set_knob(int'(arg[7:0]), int'(arg[39:8]));
        OP_RESET: apply_reset(index);
        OP_WINDOW: window_open(index);
        OP_LATENCY: begin
          probe_armed = 1'b1;
          probe_started = 1'b0;
          probe_stored = 1'b0;
          probe_credited = 1'b0;
          probe_after_credit = arg[32];
          probe_header = data;
          probe_limit = real'(arg[31:0]) / 1000.0;
        end
        OP_LOAD: load_script.push_back(int'(arg[2:0]) * 2 + int'(arg[3]));
        OP_SYNC: wait_sync(arg[3:0]);
        OP_NOTE: $display("%0.3f ns: step %0d", $realtime, arg[31:0]);
        OP_SAME_VISIBILITY: begin
          if (arg[0]) begin
            visible_latency.delete();
          end else if (visible_armed || visible_latency.size() < 2) begin
            fail("a visibility probe saw no data");
          end else begin
            if (visible_latency[$] - visible_latency[$ - 1] > 0.001 || visible_latency[$ - 1] - visible_latency[$] > 0.001)
              fail($sformatf("visibility takes %0.3f ns and then %0.3f ns at the same clock phase",
                             visible_latency[$ - 1], visible_latency[$]));
            visible_latency.delete(0);
          end
          visible_armed = 1'b0;
        end
        OP_MARK: begin
          mark_flits_in = flit_in_count;
          mark_flits_out = flit_count[0] + flit_count[1];
        end
        OP_PHASE: begin
          if (phase_skipping) begin
            drop_stimulus();
            $display("%0.3f ns: the rest of the phase before was skipped after its errors", $realtime);
          end
          phase_skipping = 1'b0;
          phase_errors = errors;
          $display("%0.3f ns: phase %0d", $realtime, arg[31:0]);
        end
        default: begin
          fail($sformatf("record %0d has an unknown op %h", index, op));
          break;
        end
      endcase
      if (errors > 30) break;
      if (phase_errors >= 0 && errors > phase_errors) phase_skipping = 1'b1;
    end

    if (phase_skipping) drop_stimulus();
    if (errors <= 30) begin
      wait_idle(20000, 64);
      while (windows_open()) @(posedge clk_core);
      if (probe_armed) fail("a latency probe saw no head flit");
    end
    finish_run();
  end

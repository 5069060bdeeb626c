  // reset pins

  bit core_release_pending;
  bit net_release_pending;
  bit apb_release_pending;
  realtime core_release_at;
  realtime net_release_at;
  realtime apb_release_at;

  initial forever begin
    wait (core_release_pending);
    if (core_release_at > $realtime) #(core_release_at - $realtime);
    rst_core_n = 1'b1;
    core_release_pending = 1'b0;
    core_release_time = $realtime;
  end

  initial forever begin
    wait (net_release_pending);
    if (net_release_at > $realtime) #(net_release_at - $realtime);
    rst_net_n = 1'b1;
    net_release_pending = 1'b0;
    net_reset_until = $realtime;
  end

  initial forever begin
    wait (apb_release_pending);
    if (apb_release_at > $realtime) #(apb_release_at - $realtime);
    presetn = 1'b1;
    apb_release_pending = 1'b0;
    apb_release_time = $realtime;
    $display("%0.3f ns: presetn released", $realtime);
  end

  // the init walk is over once any port that it holds off shows ready
  always @(posedge clk_core) begin
    #(SAMPLE);
    if (core_busy && rst_core_n && checks_on && core_high_edges > 0 && (store_ready != 16'h0 || load_ready)) begin
      core_busy = 1'b0;
      core_busy_until = $realtime;
      walk_done = 1'b1;
      if (core_high_edges > WALK_CYCLES + 64)
        $display("note: init walk took %0d cycles after rst_core_n", core_high_edges);
    end
  end

  // scoreboard consequences of a reset, applied when its pin falls

  function automatic void tx_uncertain(bit cut);
    for (int q = 0; q < 16; q++) begin
      foreach (tx_queue[q][k]) begin
        optional_entry[tx_queue[q][k]] = 1'b1;
        if (cut) cut_entry[tx_queue[q][k]] = 1'b1;
      end
    end
    for (int v = 0; v < 2; v++) begin
      if (link_open[v]) begin
        link_strict[v] = 1'b0;
        if (cut) link_cut[v] = 1'b1;
      end
    end
    tx_strict = 0;
  endfunction

  // a message caught in flight may instead be dropped, which returns its credit at once
  function automatic void rx_uncertain();
    for (int q = 0; q < 16; q++) begin
      foreach (rx_queue[q][k]) begin
        int index;
        index = rx_queue[q][k];
        if (!arg_of(index)[4]) continue;
        optional_entry[index] = 1'b1;
        credit_optional[{data_of(index)[21], data_of(index)[31:22]}]++;
      end
    end
  endfunction

  function automatic void credits_uncertain();
    for (int k = 0; k < 2048; k++) begin
      credit_optional[k] += credit_strict[k];
      credit_strict[k] = 0;
    end
    credit_strict_total = 0;
    early_key.delete();
    early_deadline.delete();
  endfunction

  function automatic void on_core_reset();
    core_resets++;
    abort_watch = rst_net_n;
    abort_watch_since = $realtime;
    abort_edges = 0;
    abort_shown_vc = -1;
    core_busy = 1'b1;
    core_busy_since = $realtime;
    walk_done = 1'b0;
    tx_uncertain(1'b1);
    rx_uncertain();
    credits_uncertain();
    // a load in flight gets its whole response or none
    for (int k = 0; k < 3; k++) begin
      pipe_optional[k] = 1'b1;
      pipe_arrival[k] = 1'b0;
    end
    rx_cut_pending = 1'b1;
    rx_arrival.delete();
    inflight_arrival = 0;
    return_key.delete();
    return_due.delete();
    probe_armed = 1'b0;
    probe_started = 1'b0;
    probe_stored = 1'b0;
    probe_credited = 1'b0;
  endfunction

  function automatic void on_net_reset(bit keep_tx, bit keep_rx);
    net_resets++;
    abort_watch = 1'b0;
    net_reset_since = $realtime;
    // the router side of the link is reset with this block's network side
    for (int v = 0; v < 2; v++) begin
      if (link_open[v] && link_strict[v]) tx_strict--;
      link_open[v] = 1'b0;
      link_strict[v] = 1'b0;
    end
    if (!keep_tx) tx_uncertain(1'b0);
    if (!keep_rx) rx_uncertain();
    credits_uncertain();
    return_key.delete();
    return_due.delete();
    probe_armed = 1'b0;
    probe_started = 1'b0;
    probe_stored = 1'b0;
    probe_credited = 1'b0;
  endfunction

  function automatic void on_apb_reset();
    apb_resets++;
    // NODE_ID returns to 0, so a message formatted around the reset may carry either
    for (int q = 0; q < 16; q++) begin
      foreach (tx_queue[q][k]) any_node_entry[tx_queue[q][k]] = 1'b1;
    end
  endfunction

  int mark_flits_in;
  int mark_flits_out;

  task automatic apply_reset(int index);
    logic [55:0] arg;
    logic [127:0] data;
    realtime base;
    realtime at;
    realtime core_length;
    realtime net_length;
    realtime apb_length;
    int waited;
    arg = arg_of(index);
    waited = 0;
    data = data_of(index);
    core_length = data[31:0] != 0 ? real'(data[31:0]) / 1000.0 : MIN_CORE_RESET;
    net_length = data[63:32] != 0 ? real'(data[63:32]) / 1000.0 : MIN_NET_RESET;
    apb_length = data[95:64] != 0 ? real'(data[95:64]) / 1000.0 : MIN_APB_RESET;

    // the offset counts from the last transfer of the chosen kind
    case (arg[5:3])
      3'd1: begin
        while ((!store_streams_empty() || !flit_streams_empty()) && waited < 20000) begin
          @(posedge clk_core);
          waited++;
        end
        base = last_header_store_time;
      end
      3'd2: begin
        while (!flit_streams_empty()) @(posedge clk_net);
        base = last_flit_in_time;
      end
      3'd3: begin
        while (credit_stream.size() != 0) @(posedge clk_net);
        base = last_credit_in_time;
      end
      3'd4: base = last_load_time;
      3'd5: begin
        while (flit_in_count < mark_flits_in + int'(arg[55:40]) && waited < 20000) begin
          @(posedge clk_net);
          waited++;
        end
        base = last_flit_in_time;
      end
      3'd6: begin
        while (flit_count[0] + flit_count[1] < mark_flits_out + int'(arg[55:40]) && waited < 20000) begin
          @(posedge clk_net);
          waited++;
        end
        base = $realtime;
      end
      3'd7: begin
        while (apb_queue.size() != 0) @(posedge pclk);
        base = apb_start;
      end
      default: base = $realtime;
    endcase
    if (waited >= 20000) fail("the transfers that trigger a reset never came");
    at = base + real'(arg[37:6]) / 1000.0;
    if (reset_lag_on) at = away_from_edges(at > $realtime ? at : $realtime);
    if (at > $realtime) #(at - $realtime);

    reset_lag_capture(arg[2:0]);
    if (arg[0]) begin
      rst_core_n = 1'b0;
      on_core_reset();
      core_release_at = $realtime + core_length;
      core_release_pending = 1'b1;
    end
    if (arg[1]) begin
      rst_net_n = 1'b0;
      on_net_reset(arg[38], arg[39]);
      net_release_at = $realtime + net_length;
      net_release_pending = 1'b1;
    end
    if (arg[2]) begin
      presetn = 1'b0;
      on_apb_reset();
      apb_release_at = $realtime + apb_length;
      apb_release_pending = 1'b1;
    end
    reset_lag_apply();
    // later records are applied while the reset is still asserted
    #(5.0);
  endtask

  // flit_in driver

  int flit_stream [2][$];
  int flit_in_rate;
  int flit_in_count;
  int flit_in_pick;
  realtime last_flit_in_time;
  int rx_arrival [$];

  // visibility probe, from a marked flit's transfer to the first data that its queue returns
  bit visible_armed;
  int visible_queue;
  realtime visible_start;
  realtime visible_latency [$];

  // A timed probe loads its queue once, as long after its flit as the load that first saw the flit
  // of the probe before, so it finds its flit only when that flit is visible no later.
  bit timed_load_armed;
  realtime timed_load_edge;

  function automatic bit flit_streams_empty();
    return flit_stream[0].size() == 0 && flit_stream[1].size() == 0;
  endfunction

  initial begin
    flit_in_valid = 1'b0;
    flit_in_vc = 1'b0;
    flit_in_head = 1'b0;
    flit_in_tail = 1'b0;
    flit_in_abort = 1'b0;
    flit_in_data = '0;
  end

  // A VC whose ready is low is shown anyway when the other VC has nothing, and is
  // replaced by the other VC's flit as soon as that one is ready.
  always @(posedge clk_net) begin
    int chosen;
    int fallback;
    #(SAMPLE);
    chosen = -1;
    fallback = -1;
    if (checks_on) begin
      if ($isunknown(flit_in_ready)) fail("flit_in_ready is unknown");
      if (net_ready_must_be_low() && flit_in_ready != 2'b00) fail("flit_in_ready high during a reset or the init walk");
      for (int k = 0; k < 2; k++) begin
        int v;
        v = (flit_in_pick + k) % 2;
        if (flit_stream[v].size() == 0) continue;
        if (fallback < 0) fallback = v;
        if (flit_in_ready[v]) begin
          chosen = v;
          break;
        end
      end
      if (flit_in_rate != 0 && ($urandom % 2) == 0) begin
        chosen = -1;
        fallback = -1;
      end
    end
    if (chosen < 0) chosen = fallback;
    if (chosen < 0) begin
      flit_in_valid = 1'b0;
    end else begin
      int index;
      logic [55:0] arg;
      index = flit_stream[chosen][0];
      arg = arg_of(index);
      flit_in_valid = 1'b1;
      flit_in_vc = arg[0];
      flit_in_head = arg[1];
      flit_in_tail = arg[2];
      flit_in_abort = arg[3];
      flit_in_data = data_of(index);
      if (flit_in_ready[chosen]) begin
        void'(flit_stream[chosen].pop_front());
        flit_in_count++;
        flit_in_pick = (chosen + 1) % 2;
        last_flit_in_time = $realtime - SAMPLE + NET_PERIOD;
        if (arg[4]) rx_arrival.push_back(int'(arg[8:5]));
        if (arg[9]) begin
          visible_armed = 1'b1;
          visible_queue = int'(arg[8:5]);
          visible_start = last_flit_in_time;
          if (arg[10]) begin
            if (visible_latency.size() == 0) begin
              fail("a timed visibility probe has no probe before it");
            end else begin
              timed_load_armed = 1'b1;
              timed_load_edge = visible_start + visible_latency[$] - 3.0 * core_period;
            end
          end
        end
      end else begin
        flit_in_pick = (chosen + 1) % 2;
      end
    end
  end

  // expected load responses: each (core, VC) queue holds its expected flits in order,
  // a message running from a head record to a tail record

  int rx_queue [16][$];
  bit rx_open [16];
  bit rx_open_strict [16];
  logic [127:0] rx_open_head [16];
  int rx_word [16];
  int load_nonempty_count;
  int load_nonempty_queue [16];
  int load_count;
  int reset_responses;

  // the number of queues that still expect a flit the case relies on
  function automatic int rx_waiting();
    int count;
    count = 0;
    for (int q = 0; q < 16; q++) begin
      bit strict;
      strict = rx_open[q] && rx_open_strict[q];
      foreach (rx_queue[q][k]) begin
        if (arg_of(rx_queue[q][k])[4]) strict = !optional_entry[rx_queue[q][k]];
        if (strict) begin
          count++;
          break;
        end
      end
    end
    return count;
  endfunction

  function automatic void rx_skip_message(int queue);
    while (rx_queue[queue].size() != 0) begin
      int index;
      index = rx_queue[queue].pop_front();
      if (arg_of(index)[5]) break;
    end
  endfunction

  function automatic bit rx_find(int queue, logic [127:0] data);
    while (rx_queue[queue].size() != 0) begin
      int index;
      index = rx_queue[queue][0];
      if (data_of(index) == data) return 1'b1;
      if (!optional_entry[index]) return 1'b0;
      rx_skip_message(queue);
    end
    return 1'b0;
  endfunction

  function automatic void load_response(int queue, logic empty, logic head, logic tail, logic [127:0] data);
    int index;
    logic [55:0] arg;
    if (empty) begin
      if (head || tail || data != '0) fail($sformatf("empty response for queue %0d carries head %0d tail %0d data %h", queue, head, tail, data));
      if (rx_open[queue]) fail($sformatf("queue %0d answered empty in the middle of a visible message", queue));
      return;
    end
    load_nonempty_count++;
    load_nonempty_queue[queue]++;
    if (!rx_open[queue]) begin
      if (!rx_find(queue, data)) begin
        if (rx_queue[queue].size() != 0)
          fail($sformatf("core %0d VC%0d loaded %h, expected the head %h", queue / 2, queue % 2, data, data_of(rx_queue[queue][0])));
        else
          fail($sformatf("core %0d VC%0d loaded %h (head %0d tail %0d), no message expected", queue / 2, queue % 2, data, head, tail));
        return;
      end
      rx_open[queue] = 1'b1;
      rx_open_strict[queue] = !optional_entry[rx_queue[queue][0]];
      rx_open_head[queue] = data;
      rx_word[queue] = 0;
    end
    if (rx_queue[queue].size() == 0) begin
      fail($sformatf("core %0d VC%0d message %h longer than expected: extra flit %h", queue / 2, queue % 2, rx_open_head[queue], data));
      rx_open[queue] = 1'b0;
      return;
    end
    index = rx_queue[queue].pop_front();
    arg = arg_of(index);
    if (data != data_of(index))
      fail($sformatf("core %0d VC%0d flit %0d of message %h: got %h, expected %h", queue / 2, queue % 2, rx_word[queue], rx_open_head[queue], data, data_of(index)));
    if (head != arg[4] || tail != arg[5])
      fail($sformatf("core %0d VC%0d flit %0d: head %0d tail %0d, expected %0d %0d", queue / 2, queue % 2, rx_word[queue], head, tail, arg[4], arg[5]));
    rx_word[queue]++;
    if (arg[5]) begin
      rx_open[queue] = 1'b0;
      credit_earned(arg[15:6], arg[16]);
    end
  endfunction

  // load port driver

  int poll_mode;
  logic [15:0] poll_mask;
  int poll_pick;
  int load_script [$];
  bit pipe_valid [3];
  bit pipe_check [3];
  bit pipe_optional [3];
  bit pipe_arrival [3];
  int pipe_queue [3];
  int inflight [16];
  int inflight_arrival;
  bit rx_cut_pending;
  realtime last_load_time;

  function automatic bit rx_pending(int queue);
    return rx_queue[queue].size() != 0;
  endfunction

  function automatic int poll_choice();
    if (load_script.size() != 0) return load_script[0];
    case (poll_mode)
      1: begin
        if (rx_arrival.size() > inflight_arrival) return rx_arrival[inflight_arrival];
        return -1;
      end
      2, 3: begin
        for (int k = 0; k < 16; k++) begin
          int q;
          q = (poll_pick + k) % 16;
          if (!poll_mask[q]) continue;
          if (poll_mode == 3) return q;
          if (rx_pending(q) && inflight[q] < rx_queue[q].size()) return q;
        end
        return -1;
      end
      default: return -1;
    endcase
  endfunction

  function automatic void remove_arrival(int queue);
    for (int k = 0; k < rx_arrival.size(); k++) begin
      if (rx_arrival[k] == queue) begin
        rx_arrival.delete(k);
        return;
      end
    end
  endfunction

  initial begin
    load_valid = 1'b0;
    load_core = '0;
    load_vc = 1'b0;
  end

  always @(posedge clk_core) begin
    int queue;
    bit timed;
    #(SAMPLE);
    if (checks_on) begin
      if ($isunknown({load_ready, load_data_valid})) fail("load_ready or load_data_valid is unknown");
      // the response outputs are 0 in every cycle without a response, the cycle after a reset edge too
      if (!load_data_valid && (load_data_empty || load_data_head || load_data_tail || load_data != '0))
        fail($sformatf("load_data_valid 0 with load_data_empty %0d head %0d tail %0d load_data %h%s", load_data_empty,
                       load_data_head, load_data_tail, load_data, core_low_edges != 0 ? " in rst_core_n" : ""));
      if (core_low_edges >= 2 && load_ready) fail("load_ready high while rst_core_n is asserted");
      if (rst_core_n && core_high_edges < WALK_CYCLES && load_ready)
        fail($sformatf("load_ready high %0d cycles after rst_core_n, before the init walk can end", core_high_edges));

      // the response shown now answers the load that transferred three cycles ago
      if (pipe_valid[2]) begin
        inflight[pipe_queue[2]]--;
        if (pipe_arrival[2] && inflight_arrival > 0) inflight_arrival--;
        if (!load_data_valid) begin
          if (pipe_check[2] && !pipe_optional[2]) fail($sformatf("no response three cycles after the load of queue %0d", pipe_queue[2]));
        end else if (!pipe_check[2]) begin
          fail($sformatf("a response to a load of queue %0d transferred after rst_core_n asserted", pipe_queue[2]));
        end else begin
          if ($isunknown({load_data_empty, load_data_head, load_data_tail})) fail("load response flags are unknown");
          if (pipe_optional[2]) reset_responses++;
          load_response(pipe_queue[2], load_data_empty, load_data_head, load_data_tail, load_data);
          if (!load_data_empty) remove_arrival(pipe_queue[2]);
          if (!load_data_empty && visible_armed && pipe_queue[2] == visible_queue) begin
            visible_armed = 1'b0;
            visible_latency.push_back($realtime - SAMPLE - visible_start);
            $display("visibility %0.3f ns from flit_in to the first data of queue %0d", visible_latency[$], visible_queue);
          end
        end
      end else if (load_data_valid) begin
        fail("load_data_valid without a load three cycles before");
      end
    end
    pipe_valid[2] = pipe_valid[1];
    pipe_check[2] = pipe_check[1];
    pipe_optional[2] = pipe_optional[1];
    pipe_arrival[2] = pipe_arrival[1];
    pipe_queue[2] = pipe_queue[1];
    pipe_valid[1] = pipe_valid[0];
    pipe_check[1] = pipe_check[0];
    pipe_optional[1] = pipe_optional[0];
    pipe_arrival[1] = pipe_arrival[0];
    pipe_queue[1] = pipe_queue[0];
    pipe_valid[0] = 1'b0;
    pipe_check[0] = 1'b0;
    pipe_optional[0] = 1'b0;
    pipe_arrival[0] = 1'b0;

    // a message half read is lost with its queue once the loads from before the reset are answered
    if (rx_cut_pending && !pipe_check[1] && !pipe_check[2]) begin
      rx_cut_pending = 1'b0;
      for (int q = 0; q < 16; q++) begin
        if (rx_open[q]) begin
          rx_open[q] = 1'b0;
          rx_skip_message(q);
        end
      end
    end

    timed = 1'b0;
    if (timed_load_armed && $realtime - SAMPLE > timed_load_edge - 0.001) begin
      timed_load_armed = 1'b0;
      if ($realtime - SAMPLE > timed_load_edge + 0.001) fail("the timed visibility probe missed the cycle of its load");
      else timed = 1'b1;
      if (timed && !load_ready) fail("load_ready is low in the cycle of the timed visibility probe");
    end
    queue = !checks_on ? -1 : (timed ? visible_queue : poll_choice());
    if (queue < 0) begin
      load_valid = 1'b0;
    end else begin
      load_valid = 1'b1;
      load_core = 3'(queue / 2);
      load_vc = 1'(queue % 2);
      if (load_ready) begin
        load_count++;
        pipe_valid[0] = 1'b1;
        pipe_check[0] = rst_core_n;
        pipe_queue[0] = queue;
        inflight[queue]++;
        last_load_time = $realtime - SAMPLE + core_period;
        // the timed load puts the scripted loads off by one cycle
        if (!timed) begin
          if (load_script.size() != 0) begin
            void'(load_script.pop_front());
          end else if (poll_mode == 1) begin
            inflight_arrival++;
            pipe_arrival[0] = 1'b1;
          end else begin
            poll_pick = (queue + 1) % 16;
          end
        end
      end
    end
  end

  // credits out: each must match a delivered message's tail read or a drop

  int credit_strict [2048];
  int credit_optional [2048];
  int credit_strict_total;
  int credit_out_mode;
  int credit_out_count;
  int early_key [$];
  int early_deadline [$];

  function automatic void credit_earned(logic [9:0] node, logic vc);
    int key;
    key = {vc, node};
    // a credit that enters the return path while either side is in reset may be lost with it
    if (!rst_net_n || net_high_edges_core < 8 || !rst_core_n) begin
      credit_optional[key]++;
      return;
    end
    for (int k = 0; k < early_key.size(); k++) begin
      if (early_key[k] == key) begin
        early_key.delete(k);
        early_deadline.delete(k);
        return;
      end
    end
    credit_strict[key]++;
    credit_strict_total++;
  endfunction

  function automatic void credit_out_seen(logic [9:0] node, logic vc);
    int key;
    key = {vc, node};
    credit_out_count++;
    if (credit_strict[key] > 0) begin
      credit_strict[key]--;
      credit_strict_total--;
    end else if (credit_optional[key] > 0) begin
      credit_optional[key]--;
    end else begin
      // the tail read that earns it may not have been answered yet
      early_key.push_back(key);
      early_deadline.push_back(core_cycle + 12);
    end
  endfunction

  always @(posedge clk_core) begin
    #(SAMPLE);
    if (early_key.size() != 0 && early_deadline[0] < core_cycle) begin
      fail($sformatf("credit_out for node %0d VC%0d that no drop or tail read accounts for", early_key[0] % 1024, early_key[0] / 1024));
      void'(early_key.pop_front());
      void'(early_deadline.pop_front());
    end
  end

  initial credit_out_ready = 1'b1;

  always @(posedge clk_net) begin
    logic ready;
    #(SAMPLE);
    case (credit_out_mode)
      0: ready = 1'b1;
      1: ready = 1'($urandom % 2);
      default: ready = 1'b0;
    endcase
    if (!rst_net_n) ready = 1'b0;
    credit_out_ready = ready;
    if (checks_on) begin
      if ($isunknown(credit_out_valid)) fail("credit_out_valid is unknown");
      if (net_low_edges >= 2 && credit_out_valid) fail("credit_out_valid high while rst_net_n is asserted");
      if (rst_net_n && net_high_edges < 3 && credit_out_valid) fail("credit_out_valid high before the network reset can have left its synchronizer");
      if (credit_out_valid && ready) credit_out_seen(credit_out_node, credit_out_vc);
    end
  end

  // APB master

  // A network reset loses the messages whose head was in a transmit FIFO, in a pending register or in the
  // flit output register without a count, and counts every other granted message that did not leave.
  localparam int UNCOUNTED_MOST = 2 * (8 + 1) + 1;
  int flushed_base;

  int apb_queue [$];
  int apb_outstanding;
  int apb_phase;
  int apb_index;
  int apb_waits;
  int apb_count;
  int apb_busy_errors;
  int cut_reads;
  int cut_written;
  realtime apb_start;
  realtime apb_release_time;
  bit apb_start_busy;
  realtime net_reset_since;
  realtime net_reset_until;

  function automatic bit is_table_address(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word == 12'h014 || word == 12'h01C || (word >= 12'h040 && word <= 12'h05C);
  endfunction

  // PCLK edges since the network reset left its synchronizer (the second CLK_NET edge after
  // the pin) and since the pin fell; the two domains' edges never coincide
  int status_release_edges;
  int status_reset_edges;

  always @(posedge pclk) begin
    if (rst_net_n && net_high_edges >= 2) status_release_edges++;
    else status_release_edges = 0;
    if (!rst_net_n) status_reset_edges++;
    else status_reset_edges = 0;
  end

  // the core domain has been busy for long enough that PCLK must know it
  function automatic bit core_busy_settled(realtime at);
    return core_busy && at - core_busy_since >= CROSSING_MARGIN;
  endfunction

  // the core domain was not busy from a margin before start until now
  function automatic bit core_quiet_since(realtime start);
    return !core_busy && core_busy_until <= start - CROSSING_MARGIN;
  endfunction

  // The request rises at the first access-phase edge, so no PCLK edge before the one that
  // ends that cycle can see the answer. A rst_core_n assertion more than a CLK_CORE cycle
  // earlier clears the core half first, and the access is still pending at the reset.
  function automatic bit core_reset_caught(realtime start);
    return core_resets > 0 && core_busy_since >= start &&
           core_busy_since + core_period + 0.1 < start + 2 * PCLK_PERIOD;
  endfunction

  // The wait bound holds at the nominal periods. On a slower CLK_CORE every step of the core half
  // takes longer by at most the ratio of the periods, so the bound grows by that ratio.
  function automatic int apb_wait_limit();
    if (core_period <= NOMINAL_CORE_PERIOD) return APB_WAIT_LIMIT;
    return int'($ceil(real'(APB_WAIT_LIMIT) * core_period / NOMINAL_CORE_PERIOD));
  endfunction

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  function automatic void apb_begin();
    logic [55:0] arg;
    if (apb_queue.size() == 0 || !checks_on) begin
      psel = 1'b0;
      penable = 1'b0;
      apb_phase = 0;
      return;
    end
    apb_index = apb_queue.pop_front();
    arg = arg_of(apb_index);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = op_of(apb_index) == OP_APB_WRITE;
    paddr = arg[11:0];
    pwdata = data_of(apb_index)[31:0];
    apb_phase = 1;
    apb_start = $realtime - SAMPLE;
    // in reset, or far enough inside the walk that it cannot end during the access
    apb_start_busy = core_busy_settled(apb_start) && (!rst_core_n ||
                     (apb_start - core_release_time >= CROSSING_MARGIN &&
                      apb_start + 6 * PCLK_PERIOD <= core_release_time + WALK_CYCLES * core_period));
  endfunction

  function automatic void apb_complete();
    logic [55:0] arg;
    logic [127:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    bit write;
    bit table_access;
    bit expect_error;
    bit may_error;
    bit settled;
    bit fresh;
    arg = arg_of(apb_index);
    data = data_of(apb_index);
    write = op_of(apb_index) == OP_APB_WRITE;
    table_access = is_table_address(arg[11:0]);
    expect_error = arg[12];
    may_error = arg[13];
    apb_count++;
    apb_outstanding--;
    // an access that starts while presetn is still leaving the synchronizer may wait
    fresh = apb_start - apb_release_time < 4 * PCLK_PERIOD;

    if ($isunknown(pslverr) || (!write && $isunknown(prdata))) begin
      fail($sformatf("APB %h: pslverr or prdata unknown", arg[11:0]));
      return;
    end
    if ((write || pslverr) && prdata != '0)
      fail($sformatf("APB %s %h: prdata %h with pslverr %0d, expected 0", write ? "write" : "read", arg[11:0], prdata, pslverr));

    if (expect_error) begin
      if (!pslverr) fail($sformatf("APB %s %h: pslverr expected", write ? "write" : "read", arg[11:0]));
      if (!fresh && apb_waits != 0) fail($sformatf("APB %h: error answered after %0d wait cycles, not at once", arg[11:0], apb_waits));
      return;
    end

    if (table_access) begin
      if (apb_start_busy) begin
        apb_busy_errors++;
        if (!pslverr) fail($sformatf("APB %h started during rst_core_n or the init walk did not fail", arg[11:0]));
        if (apb_waits > 1) fail($sformatf("APB %h started during rst_core_n or the init walk took %0d wait cycles, not at once", arg[11:0], apb_waits));
        return;
      end
      if (core_reset_caught(apb_start)) begin
        apb_busy_errors++;
        if (!pslverr) fail($sformatf("APB %h pending when rst_core_n asserted at %0.3f ns did not fail", arg[11:0], core_busy_since));
        if ($realtime - SAMPLE - core_busy_since > 4 * PCLK_PERIOD + 0.001)
          fail($sformatf("APB %h pending when rst_core_n asserted at %0.3f ns ended more than 4 PCLK cycles later", arg[11:0], core_busy_since));
        return;
      end
      if (!core_quiet_since(apb_start)) begin
        if (pslverr) apb_busy_errors++;
        if (pslverr && write && !may_error) fail($sformatf("APB write %h refused near a core reset, and later records rely on it", arg[11:0]));
        return;
      end
    end else if (!fresh && apb_waits != 0) begin
      fail($sformatf("APB %h: direct register answered after %0d wait cycles", arg[11:0], apb_waits));
    end

    if (pslverr) begin
      if (!may_error) fail($sformatf("APB %s %h: unexpected pslverr", write ? "write" : "read", arg[11:0]));
      return;
    end
    if (write) return;

    if (arg[16]) begin
      // STATUS[1] to the PCLK edge: prdata takes the bit at the edge that ends the setup phase,
      // two PCLK flops behind the network reset synchronizer
      value = prdata;
      if (rst_net_n && status_release_edges >= 3 && value[1] != 1'b0)
        fail($sformatf("STATUS %h: bit 1 still high %0d PCLK edges after the network reset left its synchronizer", value, status_release_edges));
      if (status_release_edges < 3 && status_reset_edges != 1 && status_reset_edges != 2 && value[1] != 1'b1)
        fail($sformatf("STATUS %h: bit 1 low %0d PCLK edges after the network reset left its synchronizer", value, status_release_edges));
      return;
    end

    if (arg[15]) begin
      // STATUS, judged from the reset pins with a margin for the synchronizers
      value = prdata;
      if (core_busy_settled(apb_start) && core_busy && value[0] != 1'b1) fail($sformatf("STATUS %h: bit 0 low while the core domain is busy", value));
      if (core_quiet_since(apb_start) && value[0] != 1'b0) fail($sformatf("STATUS %h: bit 0 high with the core domain idle", value));
      settled = !rst_net_n && apb_start - net_reset_since >= CROSSING_MARGIN;
      if (settled && value[1] != 1'b1) fail($sformatf("STATUS %h: bit 1 low during rst_net_n", value));
      if (rst_net_n && net_reset_until <= apb_start - CROSSING_MARGIN && value[1] != 1'b0) fail($sformatf("STATUS %h: bit 1 high after rst_net_n", value));
      return;
    end

    if (arg[17] || arg[18]) begin
      // TX_FLUSHED against the messages that left open since the base read
      value = prdata & 32'hFFFF;
      if (arg[18]) begin
        if (int'(value) - flushed_base > tx_unsent)
          fail($sformatf("TX_FLUSHED rose by %0d, but only %0d granted messages did not leave", int'(value) - flushed_base, tx_unsent));
        else if (tx_unsent - (int'(value) - flushed_base) > UNCOUNTED_MOST)
          fail($sformatf("TX_FLUSHED rose by %0d, but %0d messages did not leave", int'(value) - flushed_base, tx_unsent));
        else
          $display("TX_FLUSHED rose by %0d, %0d messages did not leave", int'(value) - flushed_base, tx_unsent);
      end
      flushed_base = int'(value);
      tx_unsent = 0;
    end

    mask = data[95:64];
    value = prdata & mask;
    if (arg[19]) begin
      // the table entry after a write that presetn cut, written in full or not at all
      cut_reads++;
      if (value == data[63:32]) cut_written++;
      else if (value != data[31:0])
        fail($sformatf("APB read %h: %h, expected %h (not written) or %h (written)", arg[11:0], prdata, data[31:0], data[63:32]));
      return;
    end
    if (value < data[31:0] || value > data[63:32]) begin
      if (data[31:0] == data[63:32])
        fail($sformatf("APB read %h: %h, expected %h (mask %h)", arg[11:0], prdata, data[31:0], mask));
      else
        fail($sformatf("APB read %h: %h, expected %0d to %0d (mask %h)", arg[11:0], prdata, data[31:0], data[63:32], mask));
    end
  endfunction

  always @(posedge pclk) begin
    #(SAMPLE);
    if (checks_on && apb_low_edges >= 2 && (pready || pslverr || prdata != '0))
      fail($sformatf("pready %0d pslverr %0d prdata %h in presetn, expected all 0", pready, pslverr, prdata));
    if (!presetn) begin
      // the access in flight is lost with the reset
      if (apb_phase != 0) apb_outstanding--;
      psel = 1'b0;
      penable = 1'b0;
      apb_phase = 0;
    end else begin
      case (apb_phase)
        0: apb_begin();
        1: begin
          penable = 1'b1;
          apb_phase = 2;
          apb_waits = 0;
        end
        default: apb_waits++;
      endcase
      if (apb_phase == 2 && checks_on) begin
        if ($isunknown(pready)) begin
          fail("pready is unknown in an access phase");
        end else if (pready) begin
          apb_complete();
          apb_phase = 3;
        end else if (apb_waits > apb_wait_limit()) begin
          fail($sformatf("APB access to %h, set up at %0.3f ns, hung for %0d cycles", paddr, apb_start, apb_waits));
          apb_outstanding--;
          apb_phase = 3;
        end
      end
      if (apb_phase == 3) apb_phase = 0;
    end
    // pready only in an access phase, and the bus has just been driven for the cycle that pready is for;
    // the first edge in presetn may still end the access that the reset cut
    if (checks_on && pready && !(psel && penable) && apb_low_edges != 1)
      fail($sformatf("pready 1 outside an access phase (psel %0d penable %0d)", psel, penable));
  end

  // reset synchronizer model (+reset_lag, +reset_lag_verbose prints each draw)
  // The output of reset_sync falls at once, so flops that it reaches late in a cycle may take the reset
  // at the next edge or one edge later. At each assertion every listed copy of that reset draws one of
  // the two, and a late copy is forced to 1 until just after the first edge of its clock. Where one pin
  // reaches two reset_sync instances in one clock, their retimed flops each take the falling output at
  // the first edge or the next, so one can assert one edge after the other. The retimed flops of the
  // pins that fell draw together for each clock, every combination equally likely except all of them
  // late, which would only move the whole reset by an edge. A late retimed flop is forced to 1 until
  // just after the second edge of its clock. A listed group of flops of one register draws in the same
  // way whether it takes the pin at the first edge with the rest of the register or one edge later, and
  // a late group loads at the first edge what it would load out of reset. The forces reach inside the
  // design, so the model is built only with RESET_SPLIT, which tb/run.sh defines and the sign-off build
  // does not.

  localparam realtime LAG_SETTLE = 0.001;
  localparam realtime LAG_RELEASE = 0.01;
  localparam realtime EDGE_MARGIN = 0.002;

  bit reset_lag_on;
  bit reset_lag_verbose;
  int reset_lag_copies;
  int reset_lag_late;
  int retimed_copies;
  int retimed_late;
  int split_registers;
  int split_late;
  int split_held;
  int lag_probe_cycles;

  initial begin
    reset_lag_on = $test$plusargs("reset_lag");
    reset_lag_verbose = $test$plusargs("reset_lag_verbose");
  end

  // a pin that falls on a clock edge would leave the order of the edge and the force to the simulator
  function automatic bit near_edge(realtime at, realtime first, realtime period);
    realtime phase;
    phase = (at - first) - period * $floor((at - first) / period);
    return phase < EDGE_MARGIN || phase > period - EDGE_MARGIN;
  endfunction

  function automatic realtime away_from_edges(realtime at);
    realtime moved;
    moved = at;
    while (near_edge(moved, core_period / 2.0, core_period) || near_edge(moved, net_phase + NET_PERIOD / 2.0, NET_PERIOD) ||
           near_edge(moved, 1.1 + PCLK_PERIOD / 2.0, PCLK_PERIOD))
      moved += 2.0 * EDGE_MARGIN;
    return moved;
  endfunction

`ifdef RESET_SPLIT

  // A released port keeps its forced value in Verilator until its driver changes, so each force ends by
  // forcing the value of the driver first.
  `define RESET_COPY(NAME, PORT, SOURCE, CLOCK, PINS) \
    bit lag_``NAME``_high; \
    bit lag_``NAME``_forced; \
    bit lag_``NAME``_late; \
    always @(posedge CLOCK) begin \
      if (lag_``NAME``_forced) begin \
        #(LAG_RELEASE); \
        force PORT = 1'b0; \
        release PORT; \
        lag_``NAME``_forced = 1'b0; \
        wait ((SOURCE) === 1'b1); \
        #(LAG_SETTLE); \
        if (PORT !== 1'b1) fail(`"reset copy NAME does not follow its source after the force`"); \
      end \
    end
  `define RETIMED_COPY(NAME, SYNC, LOAD, CLOCK, PINS)
  `define SPLIT_REGISTER(NAME, WIDTH, FLOPS, LOADS, SOURCE, CLOCK, PINS)
  `include "rosario_ami_tb_reset_copies.svh"
  `undef SPLIT_REGISTER
  `undef RETIMED_COPY
  `undef RESET_COPY

  // A late retimed flop is released from its force after the second edge, when its own value is 0 too.
  // At the first edge every drawn flop and the port that it reaches must show its draw.
  `define RESET_COPY(NAME, PORT, SOURCE, CLOCK, PINS)
  `define SPLIT_REGISTER(NAME, WIDTH, FLOPS, LOADS, SOURCE, CLOCK, PINS)
  `define RETIMED_COPY(NAME, SYNC, LOAD, CLOCK, PINS) \
    bit retimed_``NAME``_high; \
    bit retimed_``NAME``_armed; \
    bit retimed_``NAME``_late; \
    int retimed_``NAME``_place; \
    int retimed_``NAME``_edges; \
    always @(posedge CLOCK) begin \
      if (retimed_``NAME``_armed) begin \
        #(LAG_SETTLE); \
        retimed_``NAME``_edges++; \
        if (retimed_``NAME``_edges == 1) begin \
          if (!retimed_``NAME``_late && (SYNC.reset_n_retimed !== 1'b0 || LOAD !== 1'b0)) \
            fail(`"retimed copy NAME did not assert at the first edge of its clock`"); \
          if (retimed_``NAME``_late && (SYNC.reset_n_retimed !== 1'b1 || LOAD !== 1'b1)) \
            fail(`"the force on retimed copy NAME does not reach LOAD`"); \
        end else begin \
          if (retimed_``NAME``_late) begin \
            #(LAG_RELEASE - LAG_SETTLE); \
            if (SYNC.reset_n !== 1'b0) fail(`"the reset ended before retimed copy NAME took it`"); \
            force SYNC.reset_n_retimed = 1'b0; \
            release SYNC.reset_n_retimed; \
            #(LAG_SETTLE); \
            if (SYNC.reset_n_retimed !== 1'b0 || LOAD !== 1'b0) fail(`"retimed copy NAME is not asserted after the force`"); \
          end \
          retimed_``NAME``_armed = 1'b0; \
        end \
      end \
    end
  `include "rosario_ami_tb_reset_copies.svh"
  `undef SPLIT_REGISTER
  `undef RETIMED_COPY
  `undef RESET_COPY

  // A late group reads its loads at the edge before the design's flops update, and is released at the
  // falling edge after. A released register keeps its forced value until its next assignment, so a
  // release after the second edge would hold the value for one more cycle.
  `define RESET_COPY(NAME, PORT, SOURCE, CLOCK, PINS)
  `define RETIMED_COPY(NAME, SYNC, LOAD, CLOCK, PINS)
  `define SPLIT_REGISTER(NAME, WIDTH, FLOPS, LOADS, SOURCE, CLOCK, PINS) \
    logic [WIDTH-1:0] split_``NAME``_value; \
    bit split_``NAME``_high; \
    bit split_``NAME``_armed; \
    bit split_``NAME``_late; \
    always @(posedge CLOCK) begin \
      if (split_``NAME``_armed) begin \
        split_``NAME``_armed = 1'b0; \
        if (split_``NAME``_late) begin \
          split_``NAME``_value = LOADS; \
          force FLOPS = split_``NAME``_value; \
          if (split_``NAME``_value != '0) split_held++; \
          if (reset_lag_verbose) $display(`"%0.3f ns: split register NAME loads %b at the first edge`", $realtime, split_``NAME``_value); \
          #(LAG_SETTLE); \
          if (FLOPS !== split_``NAME``_value) fail(`"the force on split register NAME does not hold`"); \
          @(negedge CLOCK); \
          release FLOPS; \
          #(LAG_SETTLE); \
          if (FLOPS !== split_``NAME``_value) fail(`"split register NAME lost its value at the release`"); \
        end \
      end \
    end
  `include "rosario_ami_tb_reset_copies.svh"
  `undef SPLIT_REGISTER
  `undef RETIMED_COPY
  `undef RESET_COPY

  int retimed_group_size [string];
  int retimed_group_late [string];

  // just before the pins of mask fall: which copies are out of reset
  function automatic void reset_lag_capture(logic [2:0] mask);
    if (!reset_lag_on) return;
  `define RESET_COPY(NAME, PORT, SOURCE, CLOCK, PINS) \
    lag_``NAME``_high = (mask & 3'(PINS)) != 3'd0 && !lag_``NAME``_forced && PORT === 1'b1;
  `define SPLIT_REGISTER(NAME, WIDTH, FLOPS, LOADS, SOURCE, CLOCK, PINS) \
    split_``NAME``_high = (mask & 3'(PINS)) != 3'd0 && !split_``NAME``_armed && (SOURCE) === 1'b1;
  `define RETIMED_COPY(NAME, SYNC, LOAD, CLOCK, PINS) \
    retimed_``NAME``_high = (mask & 3'(PINS)) != 3'd0 && !retimed_``NAME``_armed && SYNC.reset_n_retimed === 1'b1;
  `include "rosario_ami_tb_reset_copies.svh"
  `undef SPLIT_REGISTER
  `undef RETIMED_COPY
  `undef RESET_COPY
  endfunction

  // LAG_SETTLE after the pins fell: each copy must have asserted at once, and a forced port must
  // hold apart from its source, which an alias of the two would not
  task automatic reset_lag_apply();
    if (!reset_lag_on) return;
    #(LAG_SETTLE);
  `define RESET_COPY(NAME, PORT, SOURCE, CLOCK, PINS) \
    if (lag_``NAME``_high) begin \
      if (PORT !== 1'b0) begin \
        fail(`"reset copy NAME did not assert at once; take it off the list in tb/rosario_ami_tb_reset_copies.svh`"); \
      end else begin \
        lag_``NAME``_late = 1'($urandom % 2); \
        if (lag_``NAME``_late) force PORT = 1'b1; \
        else force PORT = 1'b0; \
        lag_``NAME``_forced = 1'b1; \
        reset_lag_copies++; \
        if (lag_``NAME``_late) reset_lag_late++; \
        if (reset_lag_verbose) $display(`"%0.3f ns: reset copy NAME %s`", $realtime, lag_``NAME``_late ? "one edge late" : "at once"); \
      end \
    end
  `define RETIMED_COPY(NAME, SYNC, LOAD, CLOCK, PINS)
  `define SPLIT_REGISTER(NAME, WIDTH, FLOPS, LOADS, SOURCE, CLOCK, PINS) \
    if (split_``NAME``_high) begin \
      if ((SOURCE) !== 1'b0) begin \
        fail(`"the source of split register NAME did not assert at once`"); \
      end else begin \
        split_``NAME``_late = 1'($urandom % 2); \
        split_``NAME``_armed = 1'b1; \
        split_registers++; \
        if (split_``NAME``_late) split_late++; \
        if (reset_lag_verbose) $display(`"%0.3f ns: split register NAME %s`", $realtime, split_``NAME``_late ? "one edge late" : "at once"); \
      end \
    end
  `include "rosario_ami_tb_reset_copies.svh"
  `undef SPLIT_REGISTER
  `undef RETIMED_COPY
  `undef RESET_COPY

    // retimed flops in groups by clock, each flop's draw one bit of its group's
    retimed_group_size.delete();
  `define RESET_COPY(NAME, PORT, SOURCE, CLOCK, PINS)
  `define SPLIT_REGISTER(NAME, WIDTH, FLOPS, LOADS, SOURCE, CLOCK, PINS)
  `define RETIMED_COPY(NAME, SYNC, LOAD, CLOCK, PINS) \
    if (retimed_``NAME``_high) begin \
      if (SYNC.reset_n_retimed !== 1'b1) begin \
        fail(`"retimed copy NAME asserted before an edge of its clock`"); \
        retimed_``NAME``_high = 1'b0; \
      end else begin \
        if (!retimed_group_size.exists(`"CLOCK`")) retimed_group_size[`"CLOCK`"] = 0; \
        retimed_``NAME``_place = retimed_group_size[`"CLOCK`"]; \
        retimed_group_size[`"CLOCK`"]++; \
      end \
    end
  `include "rosario_ami_tb_reset_copies.svh"
  `undef SPLIT_REGISTER
  `undef RETIMED_COPY
  `undef RESET_COPY
    foreach (retimed_group_size[clock]) retimed_group_late[clock] = int'($urandom % ((1 << retimed_group_size[clock]) - 1));
  `define RESET_COPY(NAME, PORT, SOURCE, CLOCK, PINS)
  `define SPLIT_REGISTER(NAME, WIDTH, FLOPS, LOADS, SOURCE, CLOCK, PINS)
  `define RETIMED_COPY(NAME, SYNC, LOAD, CLOCK, PINS) \
    if (retimed_``NAME``_high) begin \
      retimed_``NAME``_late = 1'((retimed_group_late[`"CLOCK`"] >> retimed_``NAME``_place) & 1); \
      if (retimed_``NAME``_late) force SYNC.reset_n_retimed = 1'b1; \
      retimed_``NAME``_edges = 0; \
      retimed_``NAME``_armed = 1'b1; \
      if (retimed_group_size[`"CLOCK`"] > 1) begin \
        retimed_copies++; \
        if (retimed_``NAME``_late) retimed_late++; \
      end \
      if (reset_lag_verbose && retimed_``NAME``_late) $display(`"%0.3f ns: retimed copy NAME one edge late`", $realtime); \
      if (reset_lag_verbose && !retimed_``NAME``_late) $display(`"%0.3f ns: retimed copy NAME at the first edge`", $realtime); \
    end
  `include "rosario_ami_tb_reset_copies.svh"
  `undef SPLIT_REGISTER
  `undef RETIMED_COPY
  `undef RESET_COPY
    #(LAG_SETTLE);
  `define RESET_COPY(NAME, PORT, SOURCE, CLOCK, PINS) \
    if (lag_``NAME``_high && lag_``NAME``_forced) begin \
      if ((SOURCE) !== 1'b0) fail(`"the force on reset copy NAME reached its source`"); \
      if (PORT !== lag_``NAME``_late) fail(`"the force on reset copy NAME does not hold`"); \
    end
  `define RETIMED_COPY(NAME, SYNC, LOAD, CLOCK, PINS)
  `define SPLIT_REGISTER(NAME, WIDTH, FLOPS, LOADS, SOURCE, CLOCK, PINS)
  `include "rosario_ami_tb_reset_copies.svh"
  `undef SPLIT_REGISTER
  `undef RETIMED_COPY
  `undef RESET_COPY
  endtask

  // Probe of the split: the grant block alone held in network reset, with the pin high. Grants stop,
  // so no head leaves once the granted flits are out, while the flush and its source stay high. An
  // alias of the port with transmit_path's would flush, and a port that its logic did not read would
  // let heads through.
  initial forever begin
    int heads;
    wait (lag_probe_cycles != 0);
    @(posedge clk_core);
    #(SAMPLE);
    force dut.u_transmit.u_credit_stage.net_reset_n = 1'b0;
    for (int cycle = 0; cycle < lag_probe_cycles; cycle++) begin
      if (cycle == 24) heads = head_count[0] + head_count[1];
      if (dut.u_transmit.flush_n !== 1'b1 || dut.net_reset_core_n !== 1'b1)
        fail("reset model probe: holding the grant block in network reset flushed the transmit path");
      @(posedge clk_core);
      #(SAMPLE);
    end
    force dut.u_transmit.u_credit_stage.net_reset_n = 1'b1;
    release dut.u_transmit.u_credit_stage.net_reset_n;
    #(LAG_SETTLE);
    if (dut.u_transmit.u_credit_stage.net_reset_n !== 1'b1) fail("reset model probe: the grant block stays in network reset after the release");
    if (lag_probe_cycles > 24 && head_count[0] + head_count[1] != heads)
      fail($sformatf("reset model probe: %0d heads left while the grant block was held in network reset",
                     head_count[0] + head_count[1] - heads));
    else
      $display("reset model probe: the grant block was held in network reset for %0d cycles, no head left after cycle 24",
               lag_probe_cycles);
    lag_probe_cycles = 0;
  end

`else

  function automatic void reset_lag_capture(logic [2:0] mask);
  endfunction

  task automatic reset_lag_apply();
  endtask

  initial begin
    if (reset_lag_on)
      $display("note: the reset synchronizer model is not in this build (tb/run.sh builds it), so every reset copy reaches its flops at once");
  end

  initial forever begin
    wait (lag_probe_cycles != 0);
    $display("note: no reset model probe in this build");
    lag_probe_cycles = 0;
  end

`endif

module rosario_ami_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk_core;
  logic rst_core_n;
  logic clk_net;
  logic rst_net_n;
  logic pclk;
  logic presetn;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  logic store_valid;
  logic [15:0] store_ready;
  logic [2:0] store_core;
  logic [5:0] store_slot;
  logic [2:0] store_offset;
  logic [127:0] store_data;

  logic load_valid;
  logic load_ready;
  logic [2:0] load_core;
  logic load_vc;
  logic load_data_valid;
  logic load_data_empty;
  logic load_data_head;
  logic load_data_tail;
  logic [127:0] load_data;

  logic flit_out_valid;
  logic [1:0] flit_out_ready;
  logic flit_out_vc;
  logic flit_out_head;
  logic flit_out_tail;
  logic flit_out_abort;
  logic [127:0] flit_out_data;

  logic flit_in_valid;
  logic [1:0] flit_in_ready;
  logic flit_in_vc;
  logic flit_in_head;
  logic flit_in_tail;
  logic flit_in_abort;
  logic [127:0] flit_in_data;

  logic credit_out_valid;
  logic credit_out_ready;
  logic [9:0] credit_out_node;
  logic credit_out_vc;
  logic credit_in_valid;
  logic credit_in_ready;
  logic [9:0] credit_in_node;
  logic credit_in_vc;

  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  rosario_ami dut (.*);

  // record layout shared with the case generator
  localparam int RECORDS = 65536;
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEGIN = 8'h01;
  localparam logic [7:0] OP_STORE = 8'h02;
  localparam logic [7:0] OP_FLIT = 8'h03;
  localparam logic [7:0] OP_CREDIT = 8'h04;
  localparam logic [7:0] OP_APB_WRITE = 8'h05;
  localparam logic [7:0] OP_APB_READ = 8'h06;
  localparam logic [7:0] OP_EXPECT_TX = 8'h07;
  localparam logic [7:0] OP_EXPECT_RX = 8'h08;
  localparam logic [7:0] OP_EXPECT_CREDIT = 8'h09;
  localparam logic [7:0] OP_IDLE = 8'h0A;
  localparam logic [7:0] OP_WAIT = 8'h0B;
  localparam logic [7:0] OP_SET = 8'h0C;
  localparam logic [7:0] OP_RESET = 8'h0D;
  localparam logic [7:0] OP_WINDOW = 8'h0E;
  localparam logic [7:0] OP_LATENCY = 8'h0F;
  localparam logic [7:0] OP_LOAD = 8'h10;
  localparam logic [7:0] OP_SYNC = 8'h11;
  localparam logic [7:0] OP_NOTE = 8'h12;
  localparam logic [7:0] OP_MARK = 8'h13;
  localparam logic [7:0] OP_SAME_VISIBILITY = 8'h14;
  localparam logic [7:0] OP_PHASE = 8'h15;
  localparam logic [31:0] CASE_MAGIC = 32'h524F_4D31;

  localparam int KNOB_FLIT_OUT_READY0 = 1;
  localparam int KNOB_FLIT_OUT_READY1 = 2;
  localparam int KNOB_CREDIT_RETURN = 3;
  localparam int KNOB_POLL = 4;
  localparam int KNOB_POLL_MASK = 5;
  localparam int KNOB_CREDIT_OUT_READY = 6;
  localparam int KNOB_FLIT_IN_RATE = 7;
  localparam int KNOB_READY_LOW = 8;
  localparam int KNOB_STORE_RATE = 9;
  localparam int KNOB_READY_HIGH = 10;
  localparam int KNOB_CREDIT_IN_RATE = 11;
  localparam int KNOB_LAG_PROBE = 12;
  localparam int KNOB_CORE_PERIOD = 13;

  localparam realtime SAMPLE = 0.05;
  localparam realtime NOMINAL_CORE_PERIOD = 1.25;
  localparam realtime NET_PERIOD = 1.0;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime MIN_CORE_RESET = 60.0;
  localparam realtime MIN_NET_RESET = 8.0;
  localparam realtime MIN_APB_RESET = 60.0;
  localparam int WALK_CYCLES = 256;
  localparam realtime CROSSING_MARGIN = 40.0;
  localparam int APB_WAIT_LIMIT = 16;
  localparam realtime WATCHDOG = 400000.0;

  logic [191:0] record [0:RECORDS-1];
  bit optional_entry [0:RECORDS-1];
  bit cut_entry [0:RECORDS-1];
  bit any_node_entry [0:RECORDS-1];

  function automatic logic [7:0] op_of(int index);
    return record[index][191:184];
  endfunction

  function automatic logic [55:0] arg_of(int index);
    return record[index][183:128];
  endfunction

  function automatic logic [127:0] data_of(int index);
    return record[index][127:0];
  endfunction

  // verdict
  int errors;
  string test_name;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // clocks, the functional ones held low while scan_clk drives the trees; a case may slow CLK_CORE
  // for a while, and each half cycle takes the period set at its start
  realtime core_period;
  realtime run_core_period;
  bit scan_clock_on = 1'b0;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    run_core_period = core_period;
    forever #(core_period / 2.0) clk_core = ~clk_core & ~scan_clock_on;
  end

  // the phase of CLK_NET against CLK_CORE can be moved for a measurement
  realtime net_phase;

  initial begin
    clk_net = 1'b0;
    if (!$value$plusargs("net_phase_ns=%f", net_phase)) net_phase = 0.3;
    #(net_phase);
    forever #(NET_PERIOD / 2.0) clk_net = ~clk_net & ~scan_clock_on;
  end

  initial begin
    pclk = 1'b0;
    #1.1;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk & ~scan_clock_on;
  end

  initial begin
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // cycle counts and reset history
  int core_cycle;
  int net_cycle;
  int core_low_edges;
  int core_high_edges;
  int net_low_edges;
  int net_high_edges;
  int net_high_edges_core;
  int net_low_edges_core;
  int apb_low_edges;
  bit checks_on;
  bit walk_done;
  realtime core_release_time;
  realtime core_busy_since;
  realtime core_busy_until;
  bit core_busy;
  int core_resets;
  int net_resets;
  int apb_resets;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (!rst_core_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
    end
    if (!rst_net_n) begin
      net_low_edges_core <= net_low_edges_core + 1;
      net_high_edges_core <= 0;
    end else begin
      net_low_edges_core <= 0;
      net_high_edges_core <= net_high_edges_core + 1;
    end
  end

  always @(posedge clk_net) begin
    net_cycle <= net_cycle + 1;
    if (!rst_net_n) begin
      net_low_edges <= net_low_edges + 1;
      net_high_edges <= 0;
    end else begin
      net_low_edges <= 0;
      net_high_edges <= net_high_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if (!presetn) apb_low_edges <= apb_low_edges + 1;
    else apb_low_edges <= 0;
  end

  `include "rosario_ami_tb_transmit.svh"
  `include "rosario_ami_tb_receive.svh"
  `include "rosario_ami_tb_apb.svh"
  `include "rosario_ami_tb_reset_model.svh"
  `include "rosario_ami_tb_reset.svh"
  `include "rosario_ami_tb_test_mode.svh"
  `include "rosario_ami_tb_sequencer.svh"

  // port protocol

  property held_off_in_core_reset;
    @(posedge clk_core) disable iff (!checks_on)
      core_low_edges >= 2 |-> store_ready == 16'h0 && !load_ready;
  endproperty
  assert property (held_off_in_core_reset) else fail("store or load port ready in rst_core_n");

  // A pin that falls on an edge is counted from that edge, while the design can take it at the next edge
  // and load one more response there. That response is sampled here with core_low_edges at 2, so the
  // outputs must be 0 from a count of 3.
  property responses_cleared_in_core_reset;
    @(posedge clk_core) disable iff (!checks_on)
      core_low_edges >= 3 |-> !load_data_valid && !load_data_empty && !load_data_head && !load_data_tail && load_data == '0;
  endproperty
  assert property (responses_cleared_in_core_reset) else fail("a load response shown in rst_core_n");

  property load_answered_in_three;
    @(posedge clk_core) disable iff (!checks_on || !rst_core_n || core_high_edges < 4)
      $past(load_valid && load_ready, 3) |-> load_data_valid;
  endproperty
  assert property (load_answered_in_three) else fail("a load got no response in its third cycle");

  property empty_response_is_bare;
    @(posedge clk_core) disable iff (!checks_on)
      load_data_valid && load_data_empty |-> !load_data_head && !load_data_tail && load_data == '0;
  endproperty
  assert property (empty_response_is_bare) else fail("an empty load response carries data");

  property abort_tail_is_bare;
    @(posedge clk_net) disable iff (!checks_on)
      flit_out_valid && flit_out_abort |-> !flit_out_head && flit_out_tail && flit_out_data == '0;
  endproperty
  assert property (abort_tail_is_bare) else fail("an abort flit is not a bare tail");

  property scan_out_quiet;
    @(posedge clk_core) disable iff (!checks_on)
      !test_mode |-> scan_out == '0;
  endproperty
  assert property (scan_out_quiet) else fail("scan_out not 0 while test_mode is 0");

  property link_quiet_in_net_reset;
    @(posedge clk_net) disable iff (!checks_on)
      net_low_edges >= 2 |-> !flit_out_valid && !credit_out_valid && flit_in_ready == 2'b00 && !credit_in_ready;
  endproperty
  assert property (link_quiet_in_net_reset) else fail("a network port active in rst_net_n");

  property parked_pair_held;
    @(posedge clk_core) disable iff (!checks_on)
      (store_ready & ready_low_mask) == 16'h0;
  endproperty
  assert property (parked_pair_held) else fail("a parked (core, VC) shows store_ready");

  initial begin
    #(WATCHDOG);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", WATCHDOG));
    $display("BENCH FAIL");
    $finish;
  end

endmodule

module receive_path (
  input  logic         clk_core,
  input  logic         core_reset_n,
  input  logic         net_reset_core_n,
  input  logic         core_reset_retimed_n,
  input  logic         net_reset_core_retimed_n,
  input  logic         core_busy,
  output logic         walk_active,
  input  logic         scan_en,

  input  logic [1:0]   rx_flit_valid,
  output logic [1:0]   rx_flit_ready,
  input  logic [1:0]   rx_flit_head,
  input  logic [1:0]   rx_flit_tail,
  input  logic [1:0]   rx_flit_abort,
  input  logic [127:0] rx_flit_data [2],

  output logic         credit_out_valid,
  input  logic         credit_out_ready,
  output logic [9:0]   credit_out_node,
  output logic         credit_out_vc,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [2:0]   load_core,
  input  logic         load_vc,
  output logic         load_data_valid,
  output logic         load_data_empty,
  output logic         load_data_head,
  output logic         load_data_tail,
  output logic [127:0] load_data,

  input  logic         table_request,
  input  logic         table_write,
  // word addresses only, bits 1:0 are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  table_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  table_write_data,
  input  logic [7:0]   handler_index,
  output logic         table_done_receive,
  output logic [31:0]  table_read_data_receive
);

  localparam logic [9:0] HANDLER_DATA = 10'h007;
  localparam logic [7:0] COUNTERS = 8'h05;

  logic         lookup_allowed;
  logic         lookup_valid;
  logic [7:0]   lookup_index;
  logic [31:0]  table_entry;

  logic [15:0]  read_taken;
  logic         read_request;
  logic [2:0]   read_core;
  logic         read_vc;
  logic         read_empty;
  logic [127:0] read_data;

  logic [1:0]   write_valid;
  logic [1:0]   write_ready;
  logic [3:0]   write_queue [2];
  logic [1:0]   write_bank [2];
  logic [7:0]   write_address [2];
  logic [127:0] write_data [2];
  logic [1:0]   write_commit;
  logic [6:0]   write_end [2];

  logic         drop_credit_valid;
  logic [9:0]   drop_credit_node;
  logic         drop_credit_vc;
  logic         drop_credit_allowed;
  logic         load_credit_valid;
  logic [9:0]   load_credit_node;
  logic         load_credit_vc;
  // the load port keeps its own share of the queue
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]   load_credit_reserved;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         count_unmapped;
  logic         count_abort;
  logic         count_delivered;

  logic [7:0]   walk_address;
  logic         walk_write;

  logic         access_pending;
  logic         access_write;
  logic [7:0]   access_index;
  logic [31:0]  access_data;
  logic         access_read_wait;
  logic         request_handler;
  logic         request_counter;
  logic [31:0]  counter_selected;

  logic         table_enable;
  logic         table_write_enable;
  logic [7:0]   table_address_port;
  logic [31:0]  table_write_port;

  logic         queue_reset_n;
  logic [2:0]   queue_write;
  logic [2:0]   queue_read;
  logic [3:0]   queue_count;
  logic [3:0]   queue_free;
  logic         drop_push;
  logic [10:0]  drop_push_data;
  logic         push_first;
  logic         push_second;
  logic [10:0]  push_first_data;
  logic [10:0]  push_second_data;
  logic [10:0]  queue_entry [8];
  logic         queue_pop;

  logic         event_unmapped;
  logic         event_abort;
  logic         event_delivered;
  logic         event_returned;
  logic [15:0]  drop_unmapped_counter;
  logic [15:0]  drop_abort_counter;
  logic [15:0]  delivered_counter;
  logic [15:0]  credit_returned_counter;

  // handler clear after a core reset
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      walk_active <= 1'b1;
      walk_address <= 8'd0;
    end else if (walk_active) begin
      walk_address <= walk_address + 8'd1;
      if (walk_address == 8'd255) begin
        walk_active <= 1'b0;
      end
    end
  end

  assign walk_write = walk_active & core_reset_n;

  // table accesses from the register block
  assign request_handler = table_request & (table_address[11:2] == HANDLER_DATA);
  assign request_counter = table_request & (table_address[11:4] == COUNTERS);

  always_comb begin
    case (table_address[3:2])
      2'd0: counter_selected = {16'd0, drop_unmapped_counter};
      2'd1: counter_selected = {16'd0, drop_abort_counter};
      2'd2: counter_selected = {16'd0, delivered_counter};
      default: counter_selected = {16'd0, credit_returned_counter};
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      access_pending <= 1'b0;
      access_read_wait <= 1'b0;
    end else begin
      access_pending <= request_handler & ~walk_active;
      access_read_wait <= access_pending & ~access_write;
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_handler) begin
      access_write <= table_write;
      access_index <= handler_index;
      access_data <= table_write_data;
    end
  end

  // a handler access during the clear answers at once without touching the table
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      table_done_receive <= 1'b0;
      table_read_data_receive <= '0;
    end else begin
      table_done_receive <= request_counter | (request_handler & walk_active) | (access_pending & access_write) | access_read_wait;
      if (request_counter) begin
        table_read_data_receive <= table_write ? '0 : counter_selected;
      end else if (access_read_wait) begin
        table_read_data_receive <= table_entry;
      end else if (request_handler || access_pending) begin
        table_read_data_receive <= '0;
      end
    end
  end

  // handler table port: clear, then register access, then lookups
  assign lookup_allowed = ~walk_active & ~access_pending;
  assign table_enable = walk_write | access_pending | lookup_valid;
  assign table_write_enable = walk_write | (access_pending & access_write);
  assign table_address_port = walk_active ? walk_address : (access_pending ? access_index : lookup_index);
  assign table_write_port = walk_active ? 32'd0 : access_data;

  sram_1p_256x32 u_handler_table (
    .clock        (clk_core),
    .enable       (table_enable),
    .write_enable (table_write_enable),
    .address      (table_address_port),
    .write_data   (table_write_port),
    .read_data    (table_entry)
  );

  // Dispatch pops without a reset term, because the core ends of the receive FIFOs show no
  // flit while either reset is low. It takes both resets retimed, so that its flush never
  // starts at an edge before the one at which those FIFO ends stop.
  receive_dispatch u_receive_dispatch (
    .clock           (clk_core),
    .reset_n         (core_reset_retimed_n),
    .net_reset_n     (net_reset_core_retimed_n),
    .test_enable     (scan_en),
    .rx_flit_valid   (rx_flit_valid),
    .rx_flit_ready   (rx_flit_ready),
    .rx_flit_head    (rx_flit_head),
    .rx_flit_tail    (rx_flit_tail),
    .rx_flit_abort   (rx_flit_abort),
    .rx_flit_data    (rx_flit_data),
    .lookup_allowed  (lookup_allowed),
    .lookup_valid    (lookup_valid),
    .lookup_index    (lookup_index),
    .lookup_entry    (table_entry),
    .read_taken      (read_taken),
    .write_valid     (write_valid),
    .write_ready     (write_ready),
    .write_queue     (write_queue),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_commit    (write_commit),
    .write_end       (write_end),
    .credit_allowed  (drop_credit_allowed),
    .credit_valid    (drop_credit_valid),
    .credit_node     (drop_credit_node),
    .credit_vc       (drop_credit_vc),
    .count_unmapped  (count_unmapped),
    .count_abort     (count_abort),
    .count_delivered (count_delivered)
  );

  receive_buffer u_receive_buffer (
    .clock           (clk_core),
    .reset_n         (core_reset_n),
    .test_enable     (scan_en),
    .write_valid     (write_valid),
    .write_ready     (write_ready),
    .write_queue     (write_queue),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_commit    (write_commit),
    .write_end       (write_end),
    .read_request    (read_request),
    .read_core       (read_core),
    .read_vc         (read_vc),
    .read_empty      (read_empty),
    .read_taken      (read_taken),
    .read_data       (read_data)
  );

  load_port u_load_port (
    .clock           (clk_core),
    .reset_n         (core_reset_n),
    .reset_retimed_n (core_reset_retimed_n),
    .core_busy       (core_busy),
    .test_enable     (scan_en),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_core       (load_core),
    .load_vc         (load_vc),
    .load_data_valid (load_data_valid),
    .load_data_empty (load_data_empty),
    .load_data_head  (load_data_head),
    .load_data_tail  (load_data_tail),
    .load_data       (load_data),
    .read_request    (read_request),
    .read_core       (read_core),
    .read_vc         (read_vc),
    .read_empty      (read_empty),
    .read_data       (read_data),
    .credit_free     (queue_free),
    .credit_reserved (load_credit_reserved),
    .credit_valid    (load_credit_valid),
    .credit_node     (load_credit_node),
    .credit_vc       (load_credit_vc)
  );

  // credit return queue, up to two pushes a cycle. A drop credit arrives one cycle
  // after its decision and holds an entry meanwhile. The queue is emptied by a network
  // reset, since the credit-out FIFO loses its contents then as well.
  // Loads in flight and the pending drop credit hold at most four entries, so a new
  // drop credit is allowed while the queue holds three or fewer.
  assign queue_reset_n = core_reset_n & net_reset_core_n;
  assign queue_free = 4'd8 - queue_count - {3'd0, drop_credit_valid};
  assign drop_credit_allowed = queue_count <= 4'd3;

  assign drop_push = queue_reset_n & drop_credit_valid;
  assign drop_push_data = {drop_credit_vc, drop_credit_node};

  assign push_first = queue_reset_n & (load_credit_valid | drop_push);
  assign push_second = queue_reset_n & load_credit_valid & drop_push;
  assign push_first_data = load_credit_valid ? {load_credit_vc, load_credit_node} : drop_push_data;
  assign push_second_data = drop_push_data;

  assign credit_out_valid = queue_count != 4'd0;
  assign {credit_out_vc, credit_out_node} = queue_entry[queue_read[2:0]];
  assign queue_pop = credit_out_valid & credit_out_ready;

  always_ff @(posedge clk_core) begin
    if (!queue_reset_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_write <= queue_write + {2'd0, push_first} + {2'd0, push_second};
      queue_read <= queue_read + {2'd0, queue_pop};
      queue_count <= queue_count + {3'd0, push_first} + {3'd0, push_second} - {3'd0, queue_pop};
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_credit_entry
    logic        first_here;
    logic        second_here;
    logic        entry_clock;
    logic [10:0] word;

    assign first_here = push_first & (queue_write == 3'(entry));
    assign second_here = push_second & ((queue_write + 3'd1) == 3'(entry));

    clock_gate u_clock_gate (
      .clock       (clk_core),
      .enable      (first_here | second_here | ~core_reset_n),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= first_here ? push_first_data : push_second_data;
    end

    assign queue_entry[entry] = word;
  end

  credit_queue_fits: assert property (@(posedge clk_core) disable iff (!queue_reset_n)
    queue_count + {3'd0, push_first} + {3'd0, push_second} <= 4'd8 + {3'd0, queue_pop});

  // counts one cycle after their events
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      event_unmapped <= 1'b0;
      event_abort <= 1'b0;
      event_delivered <= 1'b0;
      event_returned <= 1'b0;
    end else begin
      event_unmapped <= count_unmapped;
      event_abort <= count_abort;
      event_delivered <= count_delivered;
      event_returned <= queue_pop;
    end
  end

  // status counters, saturating
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      drop_unmapped_counter <= '0;
      drop_abort_counter <= '0;
      delivered_counter <= '0;
      credit_returned_counter <= '0;
    end else begin
      if (event_unmapped && drop_unmapped_counter != 16'hFFFF) begin
        drop_unmapped_counter <= drop_unmapped_counter + 16'd1;
      end
      if (event_abort && drop_abort_counter != 16'hFFFF) begin
        drop_abort_counter <= drop_abort_counter + 16'd1;
      end
      if (event_delivered && delivered_counter != 16'hFFFF) begin
        delivered_counter <= delivered_counter + 16'd1;
      end
      if (event_returned && credit_returned_counter != 16'hFFFF) begin
        credit_returned_counter <= credit_returned_counter + 16'd1;
      end
    end
  end

endmodule

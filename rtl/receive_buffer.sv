module receive_buffer (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_enable,

  input  logic [1:0]   write_valid,
  output logic [1:0]   write_ready,
  input  logic [3:0]   write_queue [2],
  input  logic [1:0]   write_bank [2],
  input  logic [7:0]   write_address [2],
  input  logic [127:0] write_data [2],
  input  logic [1:0]   write_commit,
  input  logic [6:0]   write_end [2],

  input  logic         read_request,
  input  logic [2:0]   read_core,
  input  logic         read_vc,
  output logic         read_empty,
  output logic [15:0]  read_taken,
  output logic [127:0] read_data
);

  // read side of each queue
  logic [6:0]   queue_read [16];
  logic [6:0]   queue_visible [16];
  logic [6:0]   queue_written [16];

  // write buffer, four entries shared by the banks
  logic [3:0]   entry_valid;
  logic [1:0]   entry_bank [4];
  logic [3:0]   entry_queue [4];
  logic [7:0]   entry_address [4];
  logic [127:0] entry_data [4];
  logic [3:0]   entry_after [4];

  logic [15:0]  queue_empty;
  logic [3:0]   next_bank [16];
  logic [15:0]  read_select;
  logic [3:0]   read_queue;
  logic [6:0]   read_pointer;
  logic [7:0]   read_address;
  logic [3:0]   read_here;
  logic [3:0]   read_here_held;
  logic [1:0]   write_first;
  logic         write_prefer;
  logic [1:0]   write_direct;
  logic [1:0]   write_park;
  logic [1:0]   write_leaves;
  logic [3:0]   entry_free;
  logic [3:0]   entry_lowest;
  logic [3:0]   entry_highest;
  logic [3:0]   entry_target [2];
  logic [1:0]   entry_room;
  logic [1:0]   park_room;
  logic [3:0]   valid_next;
  logic [3:0]   entry_head;
  logic [3:0]   entry_drain;
  logic [3:0]   entry_load;
  logic [3:0]   bank_waiting;
  logic [127:0] bank_data [4];

  // the transfer cycle only decodes the queue. The read stage then picks the
  // precomputed empty test, pointer and bank of that queue.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_select <= '0;
    end else begin
      for (int queue = 0; queue < 16; queue++) begin
        read_select[queue] <= read_request & ({read_core, read_vc} == 4'(queue));
      end
    end
  end

  always_ff @(posedge clock) begin
    read_queue <= {read_core, read_vc};
  end

  assign read_taken = read_select & ~queue_empty;
  assign read_empty = (read_select & queue_empty) != 16'd0;

  always_comb begin
    read_pointer = '0;
    read_here = '0;
    for (int queue = 0; queue < 16; queue++) begin
      read_pointer = read_pointer | ({7{read_select[queue]}} & queue_read[queue]);
      read_here = read_here | ({4{read_taken[queue]}} & next_bank[queue]);
    end
  end

  // bank read, ahead of every write
  assign read_address = {read_queue, read_pointer[5:2]};

  always_ff @(posedge clock) begin
    if (read_here != 4'd0) begin
      read_here_held <= read_here;
    end
  end

  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      read_data = read_data | ({128{read_here_held[bank]}} & bank_data[bank]);
    end
  end

  // Each VC has its own write register, and the two never share an address. A write goes
  // straight to its bank when the read leaves the bank idle and no entry waits for it, and
  // otherwise parks in any free entry. A bank takes its oldest entry first, which keeps the
  // order of two writes to one address after a dropped message. The entry that a write
  // parks in and the entry that a bank takes are chosen from registers alone, so that no
  // mux select waits for the read decision.
  assign entry_free = ~entry_valid;
  assign entry_lowest = entry_free & ~(entry_free - 4'd1);

  always_comb begin
    entry_highest = '0;
    for (int entry = 3; entry >= 0; entry--) begin
      if (entry_free[entry] && entry_highest == 4'd0) begin
        entry_highest[entry] = 1'b1;
      end
    end
  end

  // park targets, the last free entry for VC0 while it holds a write
  assign entry_target[0] = entry_lowest;
  assign entry_target[1] = (entry_highest == entry_lowest && write_valid[0]) ? 4'd0 : entry_highest;

  // The free entries are counted again in a register, as at least one and at least two,
  // because the valid bits reach too many loads for a park decision late in the cycle.
  assign park_room[0] = entry_room[0];
  assign park_room[1] = entry_room[1] | (entry_room[0] & ~write_valid[0]);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_room <= 2'b11;
    end else begin
      entry_room[0] <= valid_next != 4'hF;
      entry_room[1] <= $countones(valid_next) <= 2;
    end
  end

  room_kept: assert property (@(posedge clock) disable iff (!reset_n)
    entry_room == {$countones(entry_valid) <= 2, entry_valid != 4'hF});

  // oldest entry of each bank
  for (genvar entry = 0; entry < 4; entry++) begin : g_head
    logic [3:0] same_bank;

    for (genvar other = 0; other < 4; other++) begin : g_other
      assign same_bank[other] = entry_bank[other] == entry_bank[entry];
    end

    assign entry_head[entry] = entry_valid[entry] & ((entry_after[entry] & entry_valid & same_bank) == 4'd0);
    assign entry_drain[entry] = entry_head[entry] & ~read_here[entry_bank[entry]];
  end

  for (genvar vc = 0; vc < 2; vc++) begin : g_write
    logic rival;
    logic bank_read;

    // one bank wanted by both, only the first by turn writes it
    assign rival = write_valid[1 - vc] & (write_bank[1 - vc] == write_bank[vc]);
    assign write_first[vc] = write_valid[vc] & (~rival | (write_prefer == 1'(vc)));
    assign bank_read = read_here[write_bank[vc]];
    assign write_direct[vc] = write_first[vc] & ~bank_waiting[write_bank[vc]] & ~bank_read;
    assign write_park[vc] = write_valid[vc] & ~write_direct[vc] & park_room[vc];
    assign write_leaves[vc] = write_direct[vc] | write_park[vc];
  end

  assign write_ready = write_leaves;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_prefer <= 1'b0;
    end else if (write_valid == 2'b11 && write_bank[0] == write_bank[1]) begin
      write_prefer <= ~write_prefer;
    end
  end

  // write buffer entries
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic         park_vc;
    logic         entry_clock;
    logic [1:0]   bank_e;
    logic [3:0]   queue_e;
    logic [7:0]   address_e;
    logic [127:0] data_e;
    logic [3:0]   after_e;
    logic [3:0]   ahead;
    logic         behind_vc0;

    assign park_vc = entry_target[1][entry];
    assign entry_load[entry] = park_vc ? write_park[1] : (entry_target[0][entry] & write_park[0]);

    // entries of the same bank drain first, and so does VC0's write when both park at once
    for (genvar other = 0; other < 4; other++) begin : g_ahead
      assign ahead[other] = entry_valid[other] & (entry_bank[other] == write_bank[park_vc]);
    end

    assign behind_vc0 = park_vc & write_park[0] & (write_bank[0] == write_bank[1]);
    assign valid_next[entry] = (entry_valid[entry] & ~entry_drain[entry]) | entry_load[entry];

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        entry_valid[entry] <= 1'b0;
      end else begin
        entry_valid[entry] <= valid_next[entry];
      end
    end

    clock_gate u_entry_clock_gate (
      .clock       (clock),
      .enable      (entry_load[entry] | ~reset_n),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      bank_e <= write_bank[park_vc];
      queue_e <= write_queue[park_vc];
      address_e <= write_address[park_vc];
      data_e <= write_data[park_vc];
    end

    // an entry that is empty at an edge is older than no other
    always_ff @(posedge clock) begin
      if (entry_load[entry]) begin
        after_e <= ahead | ({4{behind_vc0}} & entry_target[0]);
      end else begin
        after_e <= after_e & entry_valid;
      end
    end

    assign entry_bank[entry] = bank_e;
    assign entry_queue[entry] = queue_e;
    assign entry_address[entry] = address_e;
    assign entry_data[entry] = data_e;
    assign entry_after[entry] = after_e;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic         enable;
    logic         write_enable;
    logic [7:0]   address;
    logic [127:0] data;
    logic [1:0]   here;
    logic [3:0]   entry_here;
    logic [3:0]   drain_here;
    logic         write_vc;
    logic         direct;
    logic [7:0]   entry_address_here;
    logic [127:0] entry_data_here;
    logic [3:0]   waiting_here;

    assign here[0] = write_first[0] & (write_bank[0] == 2'(bank));
    assign here[1] = write_first[1] & (write_bank[1] == 2'(bank));
    assign write_vc = here[1];

    for (genvar entry = 0; entry < 4; entry++) begin : g_drain
      assign entry_here[entry] = entry_bank[entry] == 2'(bank);
      assign drain_here[entry] = entry_head[entry] & entry_here[entry];
      assign waiting_here[entry] = entry_valid[entry] & entry_here[entry] & (entry_address[entry] == read_address);
    end

    assign bank_waiting[bank] = (entry_valid & entry_here) != 4'd0;

    always_comb begin
      entry_address_here = '0;
      entry_data_here = '0;
      for (int entry = 0; entry < 4; entry++) begin
        entry_address_here = entry_address_here | ({8{drain_here[entry]}} & entry_address[entry]);
        entry_data_here = entry_data_here | ({128{drain_here[entry]}} & entry_data[entry]);
      end
    end

    // the oldest waiting entry writes the bank ahead of a write register
    assign direct = ~read_here[bank] & ~bank_waiting[bank] & (here[0] | here[1]);
    assign enable = read_here[bank] | bank_waiting[bank] | direct;
    assign write_enable = ~read_here[bank];
    assign address = read_here[bank] ? read_address : (bank_waiting[bank] ? entry_address_here : write_address[write_vc]);
    assign data = bank_waiting[bank] ? entry_data_here : write_data[write_vc];

    sram_1p_256x128 u_ram (
      .clock        (clock),
      .enable       (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (data),
      .read_data    (bank_data[bank])
    );

    // a load never reads a word whose write is still waiting
    read_after_write: assert property (@(posedge clock) disable iff (!reset_n)
      ~read_here[bank] | (waiting_here == 4'd0));

    one_head_per_bank: assert property (@(posedge clock) disable iff (!reset_n)
      $onehot0(drain_here));
  end

  // visibility, a message shows once its tail has left the write register and no
  // flit of its queue waits in the buffer
  for (genvar queue = 0; queue < 16; queue++) begin : g_queue
    logic       pending;
    logic [1:0] bank_index;
    logic [6:0] read_next;
    logic [6:0] visible_next;

    assign bank_index = queue_read[queue][1:0] + 2'(queue / 2);
    assign next_bank[queue] = 4'b0001 << bank_index;

    assign pending = (entry_valid[0] & (entry_queue[0] == 4'(queue)))
                   | (entry_valid[1] & (entry_queue[1] == 4'(queue)))
                   | (entry_valid[2] & (entry_queue[2] == 4'(queue)))
                   | (entry_valid[3] & (entry_queue[3] == 4'(queue)));

    // the empty flag is kept with the pointers, so the read stage starts from it
    assign read_next = queue_read[queue] + {6'd0, read_taken[queue]};
    assign visible_next = pending ? queue_visible[queue] : queue_written[queue];

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        queue_read[queue] <= 7'd0;
        queue_visible[queue] <= 7'd0;
        queue_written[queue] <= 7'd0;
        queue_empty[queue] <= 1'b1;
      end else begin
        queue_read[queue] <= read_next;
        queue_visible[queue] <= visible_next;
        queue_empty[queue] <= read_next == visible_next;
        if (write_valid[queue % 2] && write_leaves[queue % 2] && write_commit[queue % 2] && write_queue[queue % 2] == 4'(queue)) begin
          queue_written[queue] <= write_end[queue % 2];
        end
      end
    end
  end

endmodule

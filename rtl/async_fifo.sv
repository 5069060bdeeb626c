module async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             test_enable,

  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic [3:0]       write_count,

  input  logic             read_clock,
  input  logic             read_reset_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  logic [3:0]       write_binary;
  logic [3:0]       write_binary_next;
  logic [3:0]       write_gray;
  logic [3:0]       write_gray_next;
  logic [3:0]       write_gray_synchronized;
  logic             write_enable;

  logic [3:0]       read_binary;
  logic [3:0]       read_binary_next;
  logic [3:0]       read_gray;
  logic [3:0]       read_gray_next;
  logic [3:0]       read_gray_synchronized;
  logic [3:0]       read_binary_synchronized;
  logic             read_enable;
  logic [7:0]       read_select;

  logic [7:0]       entry_enable;
  logic [7:0]       entry_clock;
  logic [WIDTH-1:0] storage [8];

  // write pointer
  assign write_ready = write_reset_n & (write_gray != {~read_gray_synchronized[3:2], read_gray_synchronized[1:0]});
  assign write_enable = write_valid & write_ready;
  assign write_binary_next = write_binary + 4'd1;
  assign write_gray_next = write_binary_next ^ {1'b0, write_binary_next[3:1]};

  always_ff @(posedge write_clock) begin
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
    end
  end

  // occupancy seen from the write side, never below the true count
  assign read_binary_synchronized[3] = read_gray_synchronized[3];
  assign read_binary_synchronized[2] = read_binary_synchronized[3] ^ read_gray_synchronized[2];
  assign read_binary_synchronized[1] = read_binary_synchronized[2] ^ read_gray_synchronized[1];
  assign read_binary_synchronized[0] = read_binary_synchronized[1] ^ read_gray_synchronized[0];
  assign write_count = write_binary - read_binary_synchronized;

  // storage, written in the write domain
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    assign entry_enable[entry] = (write_enable & (write_binary[2:0] == 3'(entry))) | ~write_reset_n;

    clock_gate u_clock_gate (
      .clock       (write_clock),
      .enable      (entry_enable[entry]),
      .test_enable (test_enable),
      .gated_clock (entry_clock[entry])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clock[entry]) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  // pointer synchronizers
  bit_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clock (read_clock),
    .d     (write_gray),
    .q     (write_gray_synchronized)
  );

  bit_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clock (write_clock),
    .d     (read_gray),
    .q     (read_gray_synchronized)
  );

  // read pointer
  assign read_valid = read_reset_n & (read_gray != write_gray_synchronized);
  assign read_enable = read_valid & read_ready;
  assign read_binary_next = read_binary + 4'd1;
  assign read_gray_next = read_binary_next ^ {1'b0, read_binary_next[3:1]};

  always_ff @(posedge read_clock) begin
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
    end
  end

  // An entry is read only after its pointer update has passed the synchronizer,
  // so the read mux needs no synchronizer of its own. The pointer is decoded first
  // and the mux is a flat and-or, so each pointer bit loads only the decoder.
  assign read_select = 8'd1 << read_binary[2:0];

  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < 8; entry++) begin
      read_data = read_data | ({WIDTH{read_select[entry]}} & storage[entry]);
    end
  end

  // Checks, from the second edge out of reset: an end on a retimed reset holds its
  // power-up state until the first edge, where that reset is still unknown.
  write_gray_one_bit: assert property (@(posedge write_clock) disable iff (!write_reset_n)
    $past(write_reset_n) |-> ~write_enable | (((write_gray_next ^ write_gray) & ((write_gray_next ^ write_gray) - 4'd1)) == 4'd0));

  read_gray_one_bit: assert property (@(posedge read_clock) disable iff (!read_reset_n)
    $past(read_reset_n) |-> ~read_enable | (((read_gray_next ^ read_gray) & ((read_gray_next ^ read_gray) - 4'd1)) == 4'd0));

  write_never_overfills: assert property (@(posedge write_clock) disable iff (!write_reset_n)
    $past(write_reset_n) |-> write_count <= 4'd8);

endmodule

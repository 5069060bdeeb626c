module reset_check (
  input  logic clock,
  input  logic reset_pin_n
);

  logic       reset_n;
  logic [1:0] run = 2'd0;
  logic       short_run = 1'b0;
  logic       powered = 1'b0;

  reset_sync u_reset_sync (
    .clock           (clock),
    .reset_n_async   (reset_pin_n),
    .reset_n         (reset_n),
    .reset_n_retimed ()
  );

  // the pin is low at power-up
  always_ff @(posedge clock) begin
    powered <= 1'b1;
  end

  always_comb begin
    if (!powered) begin
      reset_at_power_up: assume (!reset_pin_n);
    end
  end

  // low samples of the synchronized reset in a row
  always_ff @(posedge clock) begin
    if (reset_n) begin
      if (run == 2'd1) short_run <= 1'b1;
      run <= 2'd0;
    end else if (run != 2'd2) begin
      run <= run + 2'd1;
    end
  end

  always_comb begin
    two_edges_at_least: assert (!short_run);
  end

endmodule

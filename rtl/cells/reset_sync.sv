module reset_sync (
  input  logic clock,
  input  logic reset_n_async,
  output logic reset_n,
  output logic reset_n_retimed
);

  logic first_stage;

  // the only asynchronous-reset flops of the design
  always_ff @(posedge clock or negedge reset_n_async) begin
    if (!reset_n_async) begin
      first_stage <= 1'b0;
      reset_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      reset_n <= first_stage;
    end
  end

  // reset_n reaches its loads on either side of the first edge after the assertion. This
  // copy asserts at that edge instead, so that all its loads see one value at every edge,
  // and logic that must keep state through the reset takes it.
  always_ff @(posedge clock) begin
    reset_n_retimed <= reset_n;
  end

endmodule

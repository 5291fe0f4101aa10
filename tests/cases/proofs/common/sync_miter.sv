// ============================================================================
// sync_miter.sv    Request synchronizer against a mutated copy
// ============================================================================

module sync_miter (
  input  logic clk,
  input  logic reset_n,
  input  logic d
);

  logic q_frozen;
  logic q_mutant;

  mde_sync u_frozen (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (d),
    .q       (q_frozen)
  );

  mde_sync_mutant u_mutant (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (d),
    .q       (q_mutant)
  );

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
    assert (q_frozen == q_mutant);
  end

endmodule

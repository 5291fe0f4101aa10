// ============================================================================
// emitter_miter.sv    Decision emitter against a mutated copy
// ============================================================================

module emitter_miter (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             port_reset_n,
  input  logic [3:0]       record_valid,
  input  logic [3:0][13:0] record_ctu,
  input  logic [3:0][11:0] record_mode,
  input  logic [3:0][31:0] record_cost,
  input  logic             unsplit_record_valid,
  input  logic [13:0]      unsplit_record_ctu,
  input  logic [11:0]      unsplit_record_mode,
  input  logic [31:0]      unsplit_record_cost,
  input  logic             summary_valid,
  input  logic [63:0]      summary_a,
  input  logic [63:0]      summary_b,
  input  logic             dec_ready
);

  typedef struct packed {
    logic        summary_space;
    logic        dec_valid;
    logic [63:0] dec_data;
    logic [31:0] ctu_count;
  } outputs_t;

  outputs_t frozen;
  outputs_t mutant;

  mde_decision_emitter u_frozen (
    .scan_en       (1'b0),
    .summary_space (frozen.summary_space),
    .dec_valid     (frozen.dec_valid),
    .dec_data      (frozen.dec_data),
    .ctu_count     (frozen.ctu_count),
    .*
  );

  mde_decision_emitter_mutant u_mutant (
    .scan_en       (1'b0),
    .summary_space (mutant.summary_space),
    .dec_valid     (mutant.dec_valid),
    .dec_data      (mutant.dec_data),
    .ctu_count     (mutant.ctu_count),
    .*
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
  end

  always_comb begin
    assert (frozen.summary_space == mutant.summary_space);
    assert (frozen.dec_valid == mutant.dec_valid);
    assert (!frozen.dec_valid || frozen.dec_data == mutant.dec_data);
    assert (frozen.ctu_count == mutant.ctu_count);
  end

endmodule

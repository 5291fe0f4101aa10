// ============================================================================
// window_miter.sv    Window pipe against a mutated copy
// ============================================================================

// Every input is free, reset included, so resets fall in mid-run. D is
// compared while valid.
module window_miter (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         in_valid,
  input  logic [6:0]   in_beat,
  input  logic [159:0] in_source,
  input  logic [159:0] in_recon,
  input  logic [127:0] in_weights
);

  logic        valid_frozen;
  logic [33:0] dist_frozen;
  logic        valid_mutant;
  logic [33:0] dist_mutant;

  mde_window_pipe u_frozen (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_beat    (in_beat),
    .in_source  (in_source),
    .in_recon   (in_recon),
    .in_weights (in_weights),
    .out_valid  (valid_frozen),
    .out_dist   (dist_frozen)
  );

  mde_window_pipe_mutant u_mutant (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_beat    (in_beat),
    .in_source  (in_source),
    .in_recon   (in_recon),
    .in_weights (in_weights),
    .out_valid  (valid_mutant),
    .out_dist   (dist_mutant)
  );

  // Start in reset, beats in range
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
    assume (!in_valid || in_beat < 7'd96);
    assert (valid_frozen == valid_mutant);
    assert (!valid_frozen || dist_frozen == dist_mutant);
  end

endmodule

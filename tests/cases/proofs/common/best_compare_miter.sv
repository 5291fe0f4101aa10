// ============================================================================
// best_compare_miter.sv    Best compare against a mutated copy
// ============================================================================

// D_AT_HEAD assumes the RTL's own checks that a D finds a candidate at the
// head and a settled threshold (mde_best_compare.sv, lines 252 and 254).
module best_compare_miter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        head_valid,
  input  logic [50:0] head_entry,
  input  logic        distortion_valid,
  input  logic [33:0] distortion,
  input  logic        last_beat_taken
);

  typedef struct packed {
    logic        head_pop;
    logic        cost_valid;
    logic [2:0]  cost_slot;
    logic [1:0]  cost_role;
    logic        retire_valid;
    logic [2:0]  retire_slot;
    logic        msg_valid;
    logic [57:0] msg_data;
  } outputs_t;

  outputs_t frozen;
  outputs_t mutant;

  mde_best_compare u_frozen (
    .clk              (clk),
    .reset_n          (reset_n),
    .head_valid       (head_valid),
    .head_entry       (head_entry),
    .head_pop         (frozen.head_pop),
    .distortion_valid (distortion_valid),
    .distortion       (distortion),
    .last_beat_taken  (last_beat_taken),
    .cost_valid       (frozen.cost_valid),
    .cost_slot        (frozen.cost_slot),
    .cost_role        (frozen.cost_role),
    .retire_valid     (frozen.retire_valid),
    .retire_slot      (frozen.retire_slot),
    .msg_valid        (frozen.msg_valid),
    .msg_data         (frozen.msg_data)
  );

  mde_best_compare_mutant u_mutant (
    .clk              (clk),
    .reset_n          (reset_n),
    .head_valid       (head_valid),
    .head_entry       (head_entry),
    .head_pop         (mutant.head_pop),
    .distortion_valid (distortion_valid),
    .distortion       (distortion),
    .last_beat_taken  (last_beat_taken),
    .cost_valid       (mutant.cost_valid),
    .cost_slot        (mutant.cost_slot),
    .cost_role        (mutant.cost_role),
    .retire_valid     (mutant.retire_valid),
    .retire_slot      (mutant.retire_slot),
    .msg_valid        (mutant.msg_valid),
    .msg_data         (mutant.msg_data)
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
`ifdef D_AT_HEAD
    if (reset_n && distortion_valid) begin
      assume (head_valid && head_entry[2] && (!head_entry[0] || u_frozen.free_sent));
      assume (u_frozen.head_age == 3'd4);
    end
`endif
  end

  // Lemma of the frozen copy: BANK_FREE follows CLOSE
  always_comb begin
    assert (!u_frozen.free_sent || u_frozen.close_sent);
  end

  always_comb begin
    if (reset_n) begin
      assert (frozen.head_pop == mutant.head_pop);
      assert (frozen.cost_valid == mutant.cost_valid);
      assert (!frozen.cost_valid || {frozen.cost_slot, frozen.cost_role} == {mutant.cost_slot, mutant.cost_role});
      assert (frozen.retire_valid == mutant.retire_valid);
      assert (!frozen.retire_valid || frozen.retire_slot == mutant.retire_slot);
      assert (frozen.msg_valid == mutant.msg_valid);
      assert (!frozen.msg_valid || frozen.msg_data == mutant.msg_data);
    end
  end

endmodule

// ============================================================================
// queue_compare_miter.sv    Event queue and best compare against a mutant
// ============================================================================

// MUTANT_QUEUE takes the queue from the mutated copy, MUTANT_COMPARE the
// best compare. The events and D follow the sequencer and window pipe:
// one candidate at a time, its last beat at least 95 cycles after its
// first, and its D within 16 cycles of the last beat (E8).
module queue_compare_miter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        push,
  input  logic [50:0] push_entry,
  input  logic        last_beat_taken,
  input  logic        distortion_valid,
  input  logic [33:0] distortion
);

  typedef struct packed {
    logic        head_valid;
    logic [50:0] head_entry;
    logic        head_pop;
    logic        cost_valid;
    logic [2:0]  cost_slot;
    logic [1:0]  cost_role;
    logic        retire_valid;
    logic [2:0]  retire_slot;
    logic        msg_valid;
    logic [57:0] msg_data;
  } side_t;

  side_t frozen;
  side_t mutant;

  mde_message_queue u_frozen_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (push),
    .push_entry (push_entry),
    .pop        (frozen.head_pop),
    .head_valid (frozen.head_valid),
    .head_entry (frozen.head_entry)
  );

  mde_best_compare u_frozen_compare (
    .clk              (clk),
    .reset_n          (reset_n),
    .head_valid       (frozen.head_valid),
    .head_entry       (frozen.head_entry),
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

`ifdef MUTANT_QUEUE
  mde_message_queue_mutant u_mutant_queue (
`else
  mde_message_queue u_mutant_queue (
`endif
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (push),
    .push_entry (push_entry),
    .pop        (mutant.head_pop),
    .head_valid (mutant.head_valid),
    .head_entry (mutant.head_entry)
  );

`ifdef MUTANT_COMPARE
  mde_best_compare_mutant u_mutant_compare (
`else
  mde_best_compare u_mutant_compare (
`endif
    .clk              (clk),
    .reset_n          (reset_n),
    .head_valid       (mutant.head_valid),
    .head_entry       (mutant.head_entry),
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

  // Candidate in the port, its beats, and the D it is owed
  logic       candidate_open;
  logic [6:0] candidate_beats;
  logic       d_owed;
  logic [4:0] d_age;
  logic [2:0] depth;
  logic       candidate_push;

  assign candidate_push = push && push_entry[2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_open <= 1'b0;
      candidate_beats <= 7'd0;
      d_owed <= 1'b0;
      d_age <= 5'd0;
      depth <= 3'd0;
    end else begin
      depth <= depth + 3'(push) - 3'(frozen.head_pop);
      if (candidate_push) begin
        candidate_open <= 1'b1;
        candidate_beats <= 7'd1;
      end else if (last_beat_taken) begin
        candidate_open <= 1'b0;
      end else if (candidate_open && candidate_beats != 7'd127) begin
        candidate_beats <= candidate_beats + 7'd1;
      end
      if (last_beat_taken) begin
        d_owed <= 1'b1;
        d_age <= 5'd1;
      end else if (distortion_valid) begin
        d_owed <= 1'b0;
      end else if (d_owed) begin
        d_age <= d_age + 5'd1;
      end
    end
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
    if (reset_n) begin
      assume (!(candidate_push && candidate_open));
      assume (!(last_beat_taken && !(candidate_open && candidate_beats >= 7'd95)));
      assume (!(distortion_valid && !d_owed));
      assume (!(d_owed && d_age >= 5'd16 && !distortion_valid));
      assume (!(push && !frozen.head_pop && depth == 3'd4));
    end
  end

  // Lemmas of the frozen copy, proved with the rest
  always_comb begin
    assert (!u_frozen_compare.free_sent || u_frozen_compare.close_sent);
    assert (depth == u_frozen_queue.count);
  end

  always_comb begin
    if (reset_n) begin
      assert (frozen.cost_valid == mutant.cost_valid);
      assert (!frozen.cost_valid || {frozen.cost_slot, frozen.cost_role} == {mutant.cost_slot, mutant.cost_role});
      assert (frozen.retire_valid == mutant.retire_valid);
      assert (!frozen.retire_valid || frozen.retire_slot == mutant.retire_slot);
      assert (frozen.msg_valid == mutant.msg_valid);
      assert (!frozen.msg_valid || frozen.msg_data == mutant.msg_data);
    end
  end

endmodule

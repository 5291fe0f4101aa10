// ============================================================================
// sequencer_watch.sv    Properties of the frozen candidate sequencer
// ============================================================================

// NEVER_HELD_CLOSE asserts that no close token waits in the port register,
// COVER_HOLD covers a first beat waiting there. USED_BEAT_READ asserts that
// a beat entering the pipe had its source bank read one cycle earlier, and
// USED_BEAT_UNREAD the negation.
module sequencer_watch (
  input  logic         clk,
  input  logic         pin_reset_n,
  input  logic         cand_valid,
  input  logic [191:0] cand_data,
  input  logic [1:0]   source_loaded,
  input  logic [15:0]  source_lambda,
  input  logic         slot_available,
  input  logic [2:0]   alloc_slot,
  input  logic [2:0]   output_count,
  input  logic         ctu_verdict
);

  logic reset_n = 1'b0;

  always_ff @(posedge clk) begin
    reset_n <= pin_reset_n;
  end

  logic       cand_ready;
  logic       release_valid;
  logic       release_bank;
  logic       beat_valid;
  logic [6:0] beat_index;
  logic [1:0] source_read;
  logic       source_bank;

  mde_candidate_sequencer u_sequencer (
    .clk             (clk),
    .reset_n         (reset_n),
    .pin_reset_n     (pin_reset_n),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_data       (cand_data),
    .source_loaded   (source_loaded),
    .source_lambda   (source_lambda),
    .source_read     (source_read),
    .source_address  (),
    .source_bank     (source_bank),
    .release_valid   (release_valid),
    .release_bank    (release_bank),
    .slot_available  (slot_available),
    .alloc_slot      (alloc_slot),
    .output_count    (output_count),
    .ctu_verdict     (ctu_verdict),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_recon      (),
    .beat_ctu        (),
    .event_valid     (),
    .event_entry     (),
    .last_beat_taken ()
  );

  sequencer_env u_env (
    .clk            (clk),
    .pin_reset_n    (pin_reset_n),
    .reset_n        (reset_n),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_data      (cand_data),
    .source_loaded  (source_loaded),
    .release_valid  (release_valid),
    .release_bank   (release_bank),
    .slot_available (slot_available),
    .output_count   (output_count),
    .ctu_verdict    (ctu_verdict),
    .closed_waiting (u_sequencer.undecided[0]),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index)
  );

  logic [1:0] was_read;

  always_ff @(posedge clk) begin
    was_read <= source_read;
  end

  always_comb begin
    assert (u_sequencer.position <= 7'd95);
    assert (u_sequencer.undecided != 2'b10);
`ifdef NEVER_HELD_CLOSE
    assert (!(reset_n && u_sequencer.hold && u_sequencer.held_close));
`endif
`ifdef USED_BEAT_READ
    assert (!(reset_n && beat_valid && !was_read[source_bank]));
`endif
`ifdef USED_BEAT_UNREAD
    assert (!(reset_n && beat_valid && was_read[source_bank]));
`endif
`ifdef COVER_HOLD
    cover (reset_n && u_sequencer.hold);
`endif
  end

endmodule

// ============================================================================
// sequencer_miter.sv    Candidate sequencer against a mutated copy
// ============================================================================

// The outputs are compared in every cycle, the data outputs while valid.
// SOURCE_BANK_AT_BEATS compares source_bank only while a beat enters the
// pipe, and SOURCE_BANK_AT_EVENTS only with an event.
module sequencer_miter (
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

  // The partition registers its reset once
  logic reset_n = 1'b0;

  always_ff @(posedge clk) begin
    reset_n <= pin_reset_n;
  end

  typedef struct packed {
    logic         cand_ready;
    logic [1:0]   source_read;
    logic [6:0]   source_address;
    logic         source_bank;
    logic         release_valid;
    logic         release_bank;
    logic         beat_valid;
    logic [6:0]   beat_index;
    logic [159:0] beat_recon;
    logic [1:0]   beat_ctu;
    logic         event_valid;
    logic [50:0]  event_entry;
    logic         last_beat_taken;
  } outputs_t;

  outputs_t frozen;
  outputs_t mutant;

  mde_candidate_sequencer u_frozen (
    .clk             (clk),
    .reset_n         (reset_n),
    .pin_reset_n     (pin_reset_n),
    .cand_valid      (cand_valid),
    .cand_ready      (frozen.cand_ready),
    .cand_data       (cand_data),
    .source_loaded   (source_loaded),
    .source_lambda   (source_lambda),
    .source_read     (frozen.source_read),
    .source_address  (frozen.source_address),
    .source_bank     (frozen.source_bank),
    .release_valid   (frozen.release_valid),
    .release_bank    (frozen.release_bank),
    .slot_available  (slot_available),
    .alloc_slot      (alloc_slot),
    .output_count    (output_count),
    .ctu_verdict     (ctu_verdict),
    .beat_valid      (frozen.beat_valid),
    .beat_index      (frozen.beat_index),
    .beat_recon      (frozen.beat_recon),
    .beat_ctu        (frozen.beat_ctu),
    .event_valid     (frozen.event_valid),
    .event_entry     (frozen.event_entry),
    .last_beat_taken (frozen.last_beat_taken)
  );

  mde_candidate_sequencer_mutant u_mutant (
    .clk             (clk),
    .reset_n         (reset_n),
    .pin_reset_n     (pin_reset_n),
    .cand_valid      (cand_valid),
    .cand_ready      (mutant.cand_ready),
    .cand_data       (cand_data),
    .source_loaded   (source_loaded),
    .source_lambda   (source_lambda),
    .source_read     (mutant.source_read),
    .source_address  (mutant.source_address),
    .source_bank     (mutant.source_bank),
    .release_valid   (mutant.release_valid),
    .release_bank    (mutant.release_bank),
    .slot_available  (slot_available),
    .alloc_slot      (alloc_slot),
    .output_count    (output_count),
    .ctu_verdict     (ctu_verdict),
    .beat_valid      (mutant.beat_valid),
    .beat_index      (mutant.beat_index),
    .beat_recon      (mutant.beat_recon),
    .beat_ctu        (mutant.beat_ctu),
    .event_valid     (mutant.event_valid),
    .event_entry     (mutant.event_entry),
    .last_beat_taken (mutant.last_beat_taken)
  );

  sequencer_env u_env (
    .clk            (clk),
    .pin_reset_n    (pin_reset_n),
    .reset_n        (reset_n),
    .cand_valid     (cand_valid),
    .cand_ready     (frozen.cand_ready),
    .cand_data      (cand_data),
    .source_loaded  (source_loaded),
    .release_valid  (frozen.release_valid),
    .release_bank   (frozen.release_bank),
    .slot_available (slot_available),
    .output_count   (output_count),
    .ctu_verdict    (ctu_verdict),
    .closed_waiting (u_frozen.undecided[0]),
    .beat_valid     (frozen.beat_valid),
    .beat_index     (frozen.beat_index)
  );

  // Lemmas of the frozen copy, proved with the rest. HELD_CHANGE
  // asks that only a sequence change waits in the port register.
  always_comb begin
    assert (u_frozen.position <= 7'd95);
    assert (u_frozen.undecided != 2'b10);
    assert (u_frozen.first_position || u_frozen.candidate_bank == u_frozen.open_bank);
`ifdef HELD_CHANGE
    assert (!reset_n || !u_frozen.hold || u_frozen.held_change);
`endif
  end

  // The units that take these outputs share the sequencer's reset, so
  // outputs in a reset cycle are not compared, except ready at the port.
  always_comb begin
    assert (frozen.cand_ready == mutant.cand_ready);
    if (reset_n) begin
      assert (frozen.source_read == mutant.source_read);
      assert (frozen.source_address == mutant.source_address);
`ifdef SOURCE_BANK_AT_BEATS
      assert (!frozen.beat_valid || frozen.source_bank == mutant.source_bank);
`elsif SOURCE_BANK_AT_EVENTS
      assert (!frozen.event_valid || frozen.source_bank == mutant.source_bank);
`else
      assert (frozen.source_bank == mutant.source_bank);
`endif
      assert (frozen.release_valid == mutant.release_valid);
      assert (!frozen.release_valid || frozen.release_bank == mutant.release_bank);
      assert (frozen.beat_valid == mutant.beat_valid);
      assert (!frozen.beat_valid || {frozen.beat_index, frozen.beat_recon, frozen.beat_ctu}
                                    == {mutant.beat_index, mutant.beat_recon, mutant.beat_ctu});
      assert (frozen.event_valid == mutant.event_valid);
      assert (!frozen.event_valid || frozen.event_entry == mutant.event_entry);
      assert (frozen.last_beat_taken == mutant.last_beat_taken);
    end
  end

endmodule

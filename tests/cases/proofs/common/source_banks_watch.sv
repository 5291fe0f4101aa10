// ============================================================================
// source_banks_watch.sv    Table writes against table loads into the pipe
// ============================================================================

module source_banks_watch (
  input  logic         clk,
  input  logic         pin_reset_n,
  input  logic         spine_valid,
  input  logic         spine_kind,
  input  logic [159:0] spine_data,
  input  logic         cand_valid,
  input  logic [191:0] cand_data,
  input  logic         slot_available,
  input  logic [2:0]   alloc_slot,
  input  logic [2:0]   output_count,
  input  logic         ctu_verdict
);

  logic reset_n = 1'b0;

  always_ff @(posedge clk) begin
    reset_n <= pin_reset_n;
  end

  logic [1:0]   source_loaded;
  logic [1:0]   source_read;
  logic [6:0]   source_address;
  logic         source_bank;
  logic         release_valid;
  logic         release_bank;
  logic [15:0]  lambda;
  logic         cand_ready;
  logic         beat_valid;
  logic [6:0]   beat_index;

  mde_source_banks u_source_banks (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .spine_valid   (spine_valid),
    .spine_kind    (spine_kind),
    .spine_data    (spine_data),
    .read_enable   (source_read),
    .read_address  (source_address),
    .read_bank     (source_bank),
    .release_valid (release_valid),
    .release_bank  (release_bank),
    .loaded        (source_loaded),
    .source_data   (),
    .weights       (),
    .lambda        (lambda)
  );

  mde_candidate_sequencer u_sequencer (
    .clk             (clk),
    .reset_n         (reset_n),
    .pin_reset_n     (pin_reset_n),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_data       (cand_data),
    .source_loaded   (source_loaded),
    .source_lambda   (lambda),
    .source_read     (source_read),
    .source_address  (source_address),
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

  // Spine protocol, as the source banks assert it
  always_comb begin
    if (reset_n) begin
      assume (!(spine_valid && source_loaded[u_source_banks.fill_bank]));
      assume (!(spine_valid && !spine_kind && u_source_banks.fill_count != 7'd0));
    end
  end

  // A table beat into bank 0 never meets the first beat of a candidate of
  // bank 0 entering the pipe, which loads that table.
  logic table_beat;
  logic table_load;

  assign table_beat = spine_valid && !spine_kind && !u_source_banks.fill_bank;
  assign table_load = beat_valid && beat_index == 7'd0 && !source_bank;

  always_comb begin
    assert (u_sequencer.position <= 7'd95);
    assert (u_sequencer.undecided != 2'b10);
    assert (u_sequencer.first_position || u_sequencer.candidate_bank == u_sequencer.open_bank);
    if (reset_n) begin
      assert (!(table_beat && table_load));
    end
  end

endmodule

// ============================================================================
// combiner_miter.sv    Combiner against its lane 2 share mutant
// ============================================================================

module combiner_miter (
  input  logic             clk,
  input  logic             rst_n,

  // Partition 2 behind lane 2
  input  logic             event_valid,
  input  logic [50:0]      event_entry,
  input  logic             distortion_next,
  input  logic [33:0]      distortion,
  input  logic             last_beat_taken,

  // Other lanes and ports
  input  logic [3:0]       other_valid,
  input  logic [3:0][57:0] other_data,
  input  logic [3:0]       cand_valid,
  input  logic [3:0]       cand_ready,
  input  logic [3:0][3:0]  cand_tag,
  input  logic             summary_space
);

  // Reset pipeline of the top
  // The combiner and the partitions each register reset_sync_n once, so one
  // register stands for both.
  logic meta_n;
  logic reset_sync_n;
  logic reset_n;

  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    reset_sync_n <= meta_n;
    reset_n <= reset_sync_n;
  end

  // Partition 2 message source
  logic        distortion_valid;
  logic        head_valid;
  logic [50:0] head_entry;
  logic        head_pop;
  logic        msg_valid;
  logic [57:0] msg_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      distortion_valid <= 1'b0;
    end else begin
      distortion_valid <= distortion_next;
    end
  end

  mde_message_queue u_message_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (event_valid),
    .push_entry (event_entry),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_entry (head_entry)
  );

  mde_best_compare u_best_compare (
    .clk              (clk),
    .reset_n          (reset_n),
    .head_valid       (head_valid),
    .head_entry       (head_entry),
    .head_pop         (head_pop),
    .distortion_valid (distortion_valid),
    .distortion       (distortion),
    .last_beat_taken  (last_beat_taken),
    .cost_valid       (),
    .cost_slot        (),
    .cost_role        (),
    .retire_valid     (),
    .retire_slot      (),
    .msg_valid        (msg_valid),
    .msg_data         (msg_data)
  );

  logic [3:0]       lane_valid;
  logic [3:0][57:0] lane_data;

  always_comb begin
    lane_valid = other_valid;
    lane_data = other_data;
    lane_valid[2] = msg_valid;
    lane_data[2] = msg_data;
  end

  // Both combiners
  typedef struct packed {
    logic [3:0]       bank_free;
    logic [3:0]       share_verdict;
    logic [3:0]       share_keep;
    logic             ctu_verdict;
    logic [1:0]       ctu_code;
    logic [3:0]       record_valid;
    logic [3:0][13:0] record_ctu;
    logic [3:0][11:0] record_mode;
    logic [3:0][31:0] record_cost;
    logic             unsplit_record_valid;
    logic [13:0]      unsplit_record_ctu;
    logic [11:0]      unsplit_record_mode;
    logic [31:0]      unsplit_record_cost;
    logic             summary_valid;
    logic [63:0]      summary_a;
    logic [63:0]      summary_b;
    logic [8:0]       status_set;
  } outputs_t;

  outputs_t frozen;
  outputs_t mutant;

  mde_combiner u_frozen (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (1'b0),
    .lane_valid           (lane_valid),
    .lane_data            (lane_data),
    .cand_valid           (cand_valid),
    .cand_ready           (cand_ready),
    .cand_tag             (cand_tag),
    .bank_free            (frozen.bank_free),
    .share_verdict        (frozen.share_verdict),
    .share_keep           (frozen.share_keep),
    .ctu_verdict          (frozen.ctu_verdict),
    .ctu_code             (frozen.ctu_code),
    .record_valid         (frozen.record_valid),
    .record_ctu           (frozen.record_ctu),
    .record_mode          (frozen.record_mode),
    .record_cost          (frozen.record_cost),
    .unsplit_record_valid (frozen.unsplit_record_valid),
    .unsplit_record_ctu   (frozen.unsplit_record_ctu),
    .unsplit_record_mode  (frozen.unsplit_record_mode),
    .unsplit_record_cost  (frozen.unsplit_record_cost),
    .summary_space        (summary_space),
    .summary_valid        (frozen.summary_valid),
    .summary_a            (frozen.summary_a),
    .summary_b            (frozen.summary_b),
    .status_set           (frozen.status_set)
  );

  mde_combiner_mutant u_mutant (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (1'b0),
    .lane_valid           (lane_valid),
    .lane_data            (lane_data),
    .cand_valid           (cand_valid),
    .cand_ready           (cand_ready),
    .cand_tag             (cand_tag),
    .bank_free            (mutant.bank_free),
    .share_verdict        (mutant.share_verdict),
    .share_keep           (mutant.share_keep),
    .ctu_verdict          (mutant.ctu_verdict),
    .ctu_code             (mutant.ctu_code),
    .record_valid         (mutant.record_valid),
    .record_ctu           (mutant.record_ctu),
    .record_mode          (mutant.record_mode),
    .record_cost          (mutant.record_cost),
    .unsplit_record_valid (mutant.unsplit_record_valid),
    .unsplit_record_ctu   (mutant.unsplit_record_ctu),
    .unsplit_record_mode  (mutant.unsplit_record_mode),
    .unsplit_record_cost  (mutant.unsplit_record_cost),
    .summary_space        (summary_space),
    .summary_valid        (mutant.summary_valid),
    .summary_a            (mutant.summary_a),
    .summary_b            (mutant.summary_b),
    .status_set           (mutant.status_set)
  );

  // rst_n is low at two clk edges or more. With ONE_EDGE defined a single
  // low sample is allowed too.
  // The other partitions clear their message registers with the same
  // reset when LANES_RESET is defined.
  logic reset_n_before;

  always_ff @(posedge clk) begin
    reset_n_before <= reset_n;
  end

  always_comb begin
`ifndef ONE_EDGE
    assume (!(reset_sync_n && !meta_n && rst_n));
`endif
`ifdef LANES_RESET
    assume (!(!reset_n_before && other_valid != 4'd0));
`endif
  end

  // Data outputs count while their valid is high
  logic [3:0] record_equal;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      record_equal[q] = !frozen.record_valid[q]
                        || {frozen.record_ctu[q], frozen.record_mode[q], frozen.record_cost[q]}
                           == {mutant.record_ctu[q], mutant.record_mode[q], mutant.record_cost[q]};
    end
  end

  // With OUT_OF_RESET defined the outputs count only once the combiner
  // has left reset.
  logic judged;

`ifdef OUT_OF_RESET
  assign judged = reset_n;
`else
  assign judged = 1'b1;
`endif

  always_comb begin
    if (judged) begin
      assert (frozen.bank_free == mutant.bank_free);
      assert (frozen.share_verdict == mutant.share_verdict);
      assert ((frozen.share_keep & frozen.share_verdict) == (mutant.share_keep & mutant.share_verdict));
      assert (frozen.ctu_verdict == mutant.ctu_verdict);
      assert (!frozen.ctu_verdict || frozen.ctu_code == mutant.ctu_code);
      assert (frozen.record_valid == mutant.record_valid);
      assert (&record_equal);
      assert (frozen.unsplit_record_valid == mutant.unsplit_record_valid);
      assert (!frozen.unsplit_record_valid
              || {frozen.unsplit_record_ctu, frozen.unsplit_record_mode, frozen.unsplit_record_cost}
                 == {mutant.unsplit_record_ctu, mutant.unsplit_record_mode, mutant.unsplit_record_cost});
      assert (frozen.summary_valid == mutant.summary_valid);
      assert (!frozen.summary_valid || {frozen.summary_a, frozen.summary_b} == {mutant.summary_a, mutant.summary_b});
      assert (frozen.status_set == mutant.status_set);
    end
  end

endmodule

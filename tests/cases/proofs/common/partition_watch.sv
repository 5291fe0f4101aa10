// ============================================================================
// partition_watch.sv    Partition under E1 and E5 to E8, events bounded
// ============================================================================

// Asserts that the event queue never holds four events. E2 to E4 are kept
// by the partition's own logic and are not assumed.
module partition_watch (
  input  logic         clk,
  input  logic         pin_reset_n,
  input  logic         cand_valid,
  input  logic [191:0] cand_data,
  input  logic         spine_in_valid,
  input  logic         spine_in_hop,
  input  logic         spine_in_kind,
  input  logic [159:0] spine_in_data,
  input  logic         ctrl_in_valid,
  input  logic         ctrl_in_hop,
  input  logic [1:0]   ctrl_in_kind,
  input  logic [6:0]   ctrl_in_data,
  input  logic         recon_in_valid,
  input  logic [159:0] recon_in_data,
  input  logic         msg_in_valid,
  input  logic [57:0]  msg_in_data
);

  logic        cand_ready;
  logic        msg_own_valid;
  logic [57:0] msg_own_data;

  mde_partition u_partition (
    .clk             (clk),
    .reset_n         (pin_reset_n),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_data       (cand_data),
    .spine_in_valid  (spine_in_valid),
    .spine_in_hop    (spine_in_hop),
    .spine_in_kind   (spine_in_kind),
    .spine_in_data   (spine_in_data),
    .spine_out_valid (),
    .spine_out_hop   (),
    .spine_out_kind  (),
    .spine_out_data  (),
    .ctrl_in_valid   (ctrl_in_valid),
    .ctrl_in_hop     (ctrl_in_hop),
    .ctrl_in_kind    (ctrl_in_kind),
    .ctrl_in_data    (ctrl_in_data),
    .ctrl_out_valid  (),
    .ctrl_out_hop    (),
    .ctrl_out_kind   (),
    .ctrl_out_data   (),
    .recon_in_valid  (recon_in_valid),
    .recon_in_data   (recon_in_data),
    .recon_out_valid (),
    .recon_out_data  (),
    .msg_in_valid    (msg_in_valid),
    .msg_in_data     (msg_in_data),
    .msg_own_valid   (msg_own_valid),
    .msg_own_data    (msg_own_data),
    .msg_fwd_valid   (),
    .msg_fwd_data    ()
  );

  logic reset_n;

  assign reset_n = u_partition.partition_reset_n;

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Previous cycle, for E1
  logic         was_offered;
  logic         was_pin_reset_n;
  logic [191:0] was_data;

  always_ff @(posedge clk) begin
    was_offered <= cand_valid && !cand_ready;
    was_pin_reset_n <= pin_reset_n;
    was_data <= cand_data;
  end

  // Released banks that wait for their BANK_FREE message, in release order
  logic [1:0] free_owed;
  logic       free_next;
  logic       bank_free_message;
  logic       release_valid;
  logic       release_bank;

  assign release_valid = u_partition.release_valid;
  assign release_bank = u_partition.release_bank;
  assign bank_free_message = msg_own_valid && msg_own_data[57:56] == 2'd2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_owed <= 2'b00;
      free_next <= 1'b0;
    end else begin
      if (release_valid) begin
        free_owed[release_bank] <= 1'b1;
      end
      if (bank_free_message) begin
        free_owed[free_next] <= 1'b0;
        free_next <= !free_next;
      end
    end
  end

  always_comb begin
    if (!started) begin
      assume (!pin_reset_n);
    end
    // E1: a beat offered and not taken stays offered and unchanged
    if (started && was_offered && was_pin_reset_n && pin_reset_n) begin
      assume (cand_valid && cand_data == was_data);
    end
    if (reset_n) begin
      // E5: a verdict answers a closed CTU
      if (u_partition.ctu_verdict) begin
        assume (u_partition.u_candidate_sequencer.undecided[0]);
      end
      // E6: at most one output in the top
      assume (u_partition.output_count <= 3'd1);
      // E7: beats fill a free bank in order, a table beat first, and a
      // bank fills again only after its BANK_FREE message
      if (u_partition.spine_local_valid) begin
        assume (!u_partition.u_source_banks.loaded[u_partition.u_source_banks.fill_bank]);
        assume (!free_owed[u_partition.u_source_banks.fill_bank]);
        assume (u_partition.spine_local_kind || u_partition.u_source_banks.fill_count == 7'd0);
      end
      // E8: each D within 16 cycles of its candidate's last beat
      assume (!(u_partition.u_best_compare.bound_open && !u_partition.u_best_compare.send_cost
                && u_partition.u_best_compare.bound_age >= 5'd16));
    end
  end

  always_comb begin
    if (reset_n) begin
      assert (u_partition.u_message_queue.count != 3'd4);
    end
  end

endmodule

// ============================================================================
// sequencer_env.sv    Assumptions E1 to E9 on the sequencer's inputs
// ============================================================================

// Each assumption is compiled in by its macro (E1 to E7, E9). OUTPUTS_TOP
// bounds the output count by 1 instead of 4 under E6.
module sequencer_env (
  input  logic         clk,
  input  logic         pin_reset_n,
  input  logic         reset_n,
  input  logic         cand_valid,
  input  logic         cand_ready,
  input  logic [191:0] cand_data,
  input  logic [1:0]   source_loaded,
  input  logic         release_valid,
  input  logic         release_bank,
  input  logic         slot_available,
  input  logic [2:0]   output_count,
  input  logic         ctu_verdict,
  input  logic         closed_waiting,
  input  logic         beat_valid,
  input  logic [6:0]   beat_index
);

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!pin_reset_n);
    end
  end

  // Previous cycle
  logic         was_pin_reset_n;
  logic         was_reset_n;
  logic         was_offered;
  logic [191:0] was_data;
  logic [1:0]   was_loaded;
  logic         was_release;
  logic         was_release_bank;
  logic         was_available;
  logic         was_fill_start;
  logic [2:0]   was_output_count;
  logic         was_verdict;

  always_ff @(posedge clk) begin
    was_pin_reset_n <= pin_reset_n;
    was_reset_n <= reset_n;
    was_offered <= cand_valid && !cand_ready;
    was_data <= cand_data;
    was_loaded <= source_loaded;
    was_release <= release_valid;
    was_release_bank <= release_bank;
    was_available <= slot_available;
    was_fill_start <= beat_valid && beat_index == 7'd0;
    was_output_count <= output_count;
    was_verdict <= ctu_verdict;
  end

  // Fill order of the source banks
  logic next_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_load <= 1'b0;
    end else if (source_loaded != was_loaded && (source_loaded & ~was_loaded) != 2'b00) begin
      next_load <= !next_load;
    end
  end

  always_comb begin
    if (started) begin
`ifdef E1
      // E1: a beat offered and not taken stays offered and unchanged
      if (was_offered && was_pin_reset_n && pin_reset_n) begin
        assume (cand_valid && cand_data == was_data);
      end
`endif
`ifdef E2
      // E2: a slot is taken only by the fill of an admitted candidate
      if (was_available && !slot_available && was_reset_n) begin
        assume (was_fill_start);
      end
`endif
`ifdef E3
      // E3: a loaded source bank empties only on its own release
      for (int bank = 0; bank < 2; bank++) begin
        if (was_loaded[bank] && !source_loaded[bank] && was_reset_n) begin
          assume (was_release && was_release_bank == 1'(bank));
        end
      end
`endif
`ifdef E4
      // E4: the output count rises only with a verdict, by one
      if (!was_reset_n) begin
        assume (output_count == 3'd0);
      end else if (output_count > was_output_count) begin
        assume (was_verdict && output_count == was_output_count + 3'd1);
      end
`endif
`ifdef E9
      // E9: a released source bank is empty in the next cycle, since the
      // source banks clear its flag and never fill a loaded bank
      if (was_release && was_reset_n) begin
        assume (!source_loaded[was_release_bank]);
      end
`endif
`ifdef E7
      // E7: banks load in fill order, one load for each free bank
      if (!was_reset_n) begin
        assume (source_loaded == 2'b00);
      end else begin
        assume ((source_loaded & ~was_loaded) == 2'b00
                || (source_loaded & ~was_loaded) == (next_load ? 2'b10 : 2'b01));
      end
`endif
    end
`ifdef E5
    // E5: a verdict answers a closed CTU, as the sequencer asserts
    if (ctu_verdict) begin
      assume (reset_n && closed_waiting);
    end
`endif
`ifdef E6
    // E6: the output count is at most 4, and at most 1 in the top
`ifdef OUTPUTS_TOP
    assume (output_count <= 3'd1);
`else
    assume (output_count <= 3'd4);
`endif
`endif
  end

endmodule

// ============================================================================
// mde_decision_emitter.sv    Summaries and best-update records
// ============================================================================

module mde_decision_emitter (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             port_reset_n,
  input  logic             scan_en,

  // Best-update records of streams 0 to 3 and of the unsplit candidates
  input  logic [3:0]       record_valid,
  input  logic [3:0][13:0] record_ctu,
  input  logic [3:0][11:0] record_mode,
  input  logic [3:0][31:0] record_cost,
  input  logic             unsplit_record_valid,
  input  logic [13:0]      unsplit_record_ctu,
  input  logic [11:0]      unsplit_record_mode,
  input  logic [31:0]      unsplit_record_cost,

  // CTU summaries
  input  logic             summary_valid,
  input  logic [63:0]      summary_a,
  input  logic [63:0]      summary_b,
  output logic             summary_space,

  // Decision port
  output logic             dec_valid,
  input  logic             dec_ready,
  output logic [63:0]      dec_data,

  // Early termination threshold
  input  logic [31:0]      early_threshold,

  output logic [31:0]      ctu_count
);

  // ==========================================================================
  // Waiting records
  // ==========================================================================

  // One record waits per stream and one for unsplit candidates. A newer best
  // of the same kind takes the place of one that has not left yet.
  logic [4:0]       waiting;
  logic [4:0][13:0] waiting_ctu;
  logic [4:0][11:0] waiting_mode;
  logic [4:0][31:0] waiting_cost;
  logic [4:0]       arrive;
  logic [4:0][13:0] arrive_ctu;
  logic [4:0][11:0] arrive_mode;
  logic [4:0][31:0] arrive_cost;
  logic [4:0]       leave;
  logic [4:0]       discard;

  assign arrive = {unsplit_record_valid, record_valid};
  assign arrive_ctu = {unsplit_record_ctu, record_ctu};
  assign arrive_mode = {unsplit_record_mode, record_mode};
  assign arrive_cost = {unsplit_record_cost, record_cost};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      if (!reset_n) begin
        waiting[k] <= 1'b0;
      end else if (arrive[k]) begin
        waiting[k] <= 1'b1;
      end else if (leave[k] || discard[k]) begin
        waiting[k] <= 1'b0;
      end
    end
  end

  // Early termination flag
  // A record is compared with the threshold when it arrives, a cycle after
  // its cost left a register, which keeps the compare off the long pick path
  // to the port. An unsplit record is compared with four times the
  // threshold, saturated at 2^32-1. Below the saturation that is the cost
  // without its two low bits against the threshold, so no shifted copy of
  // the threshold stands in front of the compare.
  logic [4:0] arrive_below;
  logic [4:0] waiting_below;
  logic       unsplit_saturated;

  assign unsplit_saturated = early_threshold[31:30] != 2'd0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      arrive_below[k] = arrive_cost[k] < early_threshold;
    end
    if (unsplit_saturated) begin
      arrive_below[4] = arrive_cost[4] != 32'hFFFF_FFFF;
    end else begin
      arrive_below[4] = arrive_cost[4][31:2] < early_threshold[29:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      if (arrive[k]) begin
        waiting_ctu[k] <= arrive_ctu[k];
        waiting_mode[k] <= arrive_mode[k];
        waiting_cost[k] <= arrive_cost[k];
        waiting_below[k] <= arrive_below[k];
      end
    end
  end

  // ==========================================================================
  // Summary queue
  // ==========================================================================

  logic [1:0][63:0] summary_entry_a;
  logic [1:0][63:0] summary_entry_b;
  logic             summary_read;
  logic             summary_write;
  logic [1:0]       summary_count;
  logic             summary_pop;
  logic [63:0]      head_a;
  logic [63:0]      head_b;

  assign head_a = summary_entry_a[summary_read];
  assign head_b = summary_entry_b[summary_read];
  assign summary_space = summary_count != 2'd2;

  always_ff @(posedge clk) begin
    if (summary_valid) begin
      summary_entry_a[summary_write] <= summary_a;
      summary_entry_b[summary_write] <= summary_b;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      summary_read <= 1'b0;
      summary_write <= 1'b0;
      summary_count <= 2'd0;
    end else begin
      if (summary_valid) begin
        summary_write <= !summary_write;
      end
      if (summary_pop) begin
        summary_read <= !summary_read;
      end
      summary_count <= summary_count + {1'b0, summary_valid} - {1'b0, summary_pop};
    end
  end

  // Checks start once reset has been held for eight cycles. The reset
  // pipeline powers up unknown, so its first cycles can show a short false
  // reset while the state behind it is still random.
  logic [3:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_cycles <= '0;
    end else if (!reset_cycles[3]) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles[3]) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      assert (!(summary_valid && summary_count == 2'd2))
        else $error("summary queue overflowed");
    end
  end

  // A summary leaves ahead of waiting records. It first gives the records of
  // its own CTU 16 cycles to leave, which they always do with dec_ready high.
  logic [4:0] head_age;
  logic       own_records;
  logic       summary_eligible;

  always_comb begin
    own_records = 1'b0;
    for (int k = 0; k < 5; k++) begin
      if (waiting[k] && waiting_ctu[k] == head_a[61:48]) begin
        own_records = 1'b1;
      end
    end
  end

  assign summary_eligible = summary_count != 2'd0 && (!own_records || head_age == 5'd16);

  always_ff @(posedge clk) begin
    if (!reset_n || summary_pop) begin
      head_age <= 5'd0;
    end else if (summary_count != 2'd0 && head_age != 5'd16) begin
      head_age <= head_age + 5'd1;
    end
  end

  // ==========================================================================
  // Decision port
  // ==========================================================================

  logic       load;
  logic       second_beat;
  logic [2:0] pick;
  logic       pick_valid;

  assign load = !dec_valid || dec_ready;

  always_comb begin
    pick = 3'd0;
    pick_valid = 1'b0;
    for (int k = 4; k >= 0; k--) begin
      if (waiting[k]) begin
        pick = 3'(k);
        pick_valid = 1'b1;
      end
    end
  end

  assign summary_pop = load && second_beat;

  always_comb begin
    leave = 5'd0;
    discard = 5'd0;
    if (load && !second_beat && summary_eligible) begin
      for (int k = 0; k < 5; k++) begin
        discard[k] = waiting[k] && waiting_ctu[k] == head_a[61:48];
      end
    end else if (load && !second_beat && pick_valid) begin
      leave[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_beat <= 1'b0;
    end else if (load) begin
      second_beat <= !second_beat && summary_eligible;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n || !reset_n) begin
      dec_valid <= 1'b0;
    end else if (load) begin
      dec_valid <= second_beat || summary_eligible || pick_valid;
    end
  end

  // The port data register loads on a gated clock, so dec_ready only has to
  // reach the gate.
  logic data_clk;

  mde_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (second_beat) begin
      dec_data <= head_b;
    end else if (summary_eligible) begin
      dec_data <= head_a;
    end else begin
      dec_data <= {2'b01, waiting_ctu[pick], pick == 3'd4 ? 2'd0 : pick[1:0], pick == 3'd4, waiting_below[pick],
                   waiting_mode[pick], waiting_cost[pick]};
    end
  end

  // Summaries sent since rst_n, counted one cycle after beat B leaves
  logic summary_sent;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      summary_sent <= 1'b0;
      ctu_count <= 32'd0;
    end else begin
      summary_sent <= dec_valid && dec_ready && dec_data[63:62] == 2'b11;
      if (summary_sent) begin
        ctu_count <= ctu_count + 32'd1;
      end
    end
  end

endmodule

// ============================================================================
// mde_combiner.sv    Unsplit share sums and CTU decisions
// ============================================================================

module mde_combiner (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // Message lanes of streams 0 to 3, straight from the inner partitions
  input  logic [3:0]       lane_valid,
  input  logic [3:0][57:0] lane_data,

  // Candidate ports, watched for the unsplit latency bound
  input  logic [3:0]       cand_valid,
  input  logic [3:0]       cand_ready,
  input  logic [3:0][3:0]  cand_tag,

  // Source bank releases
  output logic [3:0]       bank_free,

  // Verdicts to the partitions
  output logic [3:0]       share_verdict,
  output logic [3:0]       share_keep,
  output logic             ctu_verdict,
  output logic [1:0]       ctu_code,

  // Best-update records
  output logic [3:0]       record_valid,
  output logic [3:0][13:0] record_ctu,
  output logic [3:0][11:0] record_mode,
  output logic [3:0][31:0] record_cost,
  output logic             unsplit_record_valid,
  output logic [13:0]      unsplit_record_ctu,
  output logic [11:0]      unsplit_record_mode,
  output logic [31:0]      unsplit_record_cost,

  // CTU summaries
  input  logic             summary_space,
  output logic             summary_valid,
  output logic [63:0]      summary_a,
  output logic [63:0]      summary_b,

  output logic [9:0]       status_set
);

  // ==========================================================================
  // Lane decode
  // ==========================================================================

  logic [3:0]       lane_share;
  logic [3:0]       lane_close;
  logic [3:0][34:0] lane_cost;
  logic [3:0][11:0] lane_mode;

  for (genvar q = 0; q < 4; q++) begin : g_lane
    assign lane_share[q] = lane_valid[q] && lane_data[q][57:56] == 2'd0 && lane_data[q][47];
    assign lane_close[q] = lane_valid[q] && lane_data[q][57:56] == 2'd1;
    assign lane_cost[q] = lane_data[q][34:0];
    assign lane_mode[q] = lane_data[q][46:35];
  end

  // Share index and CTU parity of the next share on each lane
  logic [3:0]      arrival_parity;
  logic [3:0][5:0] arrival_index;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (!reset_n) begin
        arrival_parity[q] <= 1'b0;
        arrival_index[q] <= 6'd0;
      end else if (lane_close[q]) begin
        arrival_parity[q] <= !arrival_parity[q];
        arrival_index[q] <= 6'd0;
      end else if (lane_share[q] && arrival_index[q] != 6'd63) begin
        arrival_index[q] <= arrival_index[q] + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Message registers
  // ==========================================================================

  // Everything except the share sums works one cycle behind the lanes
  logic [3:0]       message_cost;
  logic [3:0]       message_close;
  logic [3:0][57:0] message_data;
  logic [3:0][5:0]  message_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      message_cost <= 4'd0;
      message_close <= 4'd0;
      bank_free <= 4'd0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        message_cost[q] <= lane_valid[q] && lane_data[q][57:56] == 2'd0;
        message_close[q] <= lane_close[q];
        bank_free[q] <= lane_valid[q] && lane_data[q][57:56] == 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    message_data <= lane_data;
    message_count <= arrival_index;
  end

  logic [3:0][13:0] stream_ctu;

  for (genvar q = 0; q < 4; q++) begin : g_message
    // New best of a stream
    assign record_valid[q] = message_cost[q] && !message_data[q][47] && message_data[q][48];
    assign record_ctu[q] = stream_ctu[q];
    assign record_mode[q] = message_data[q][46:35];
    assign record_cost[q] = message_data[q][34:32] != 3'd0 ? 32'hFFFF_FFFF : message_data[q][31:0];
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (!reset_n) begin
        stream_ctu[q] <= 14'd0;
      end else if (message_close[q]) begin
        stream_ctu[q] <= stream_ctu[q] + 14'd1;
      end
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
    for (int q = 0; q < 4; q++) begin
      if (checks_armed && reset_n && message_close[q]) begin
        assert (message_data[q][52:49] == (message_count[q] > 6'd15 ? 4'd15 : message_count[q][3:0]))
          else $error("stream %0d closed with a share count the lane did not show", q);
      end
    end
  end

  // ==========================================================================
  // CTU slots
  // ==========================================================================

  // Two CTUs are open or undecided at most, so a slot per CTU parity holds
  // what each stream reported at its close.
  logic [1:0][3:0]       slot_closed;
  logic [1:0][3:0][5:0]  slot_count;
  logic [1:0][3:0][34:0] slot_cost;
  logic [1:0][3:0][11:0] slot_mode;
  logic [1:0][3:0]       slot_empty;
  logic [1:0][3:0]       slot_sequence;
  logic [1:0][3:0]       slot_orphan;

  logic [13:0] decide_ctu;
  logic        decide_parity;
  logic        resolve_next;
  logic        resolve_parity;
  logic [13:0] resolve_ctu;
  logic [5:0]  completed;

  assign decide_parity = decide_ctu[0];
  assign resolve_parity = resolve_ctu[0];

  logic decision_write;
  logic [3:0] orphan_pop;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (message_close[q]) begin
        slot_count[stream_ctu[q][0]][q] <= message_count[q];
        slot_cost[stream_ctu[q][0]][q] <= message_data[q][34:0];
        slot_mode[stream_ctu[q][0]][q] <= message_data[q][46:35];
        slot_empty[stream_ctu[q][0]][q] <= message_data[q][47];
        slot_sequence[stream_ctu[q][0]][q] <= message_data[q][48];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_closed <= '0;
      slot_orphan <= '0;
    end else begin
      if (decision_write) begin
        slot_closed[decide_parity] <= 4'd0;
        slot_orphan[decide_parity] <= 4'd0;
      end
      for (int q = 0; q < 4; q++) begin
        if (message_close[q]) begin
          slot_closed[stream_ctu[q][0]][q] <= 1'b1;
        end
        if (orphan_pop[q]) begin
          slot_orphan[resolve_parity][q] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Share queues
  // ==========================================================================

  // Each queue keeps its oldest share in a head register, so the sum path
  // starts from flops. Four more entries stand behind it.
  localparam int BODY = 4;

  logic [3:0]       head_valid;
  logic [3:0][34:0] head_cost;
  logic [3:0][11:0] head_mode;
  logic [3:0]       head_parity;
  logic [3:0][5:0]  head_index;

  logic [3:0][BODY-1:0][34:0] body_cost;
  logic [3:0][BODY-1:0][11:0] body_mode;
  logic [3:0][BODY-1:0]       body_parity;
  logic [3:0][BODY-1:0][5:0]  body_index;
  logic [3:0][2:0]            body_read;
  logic [3:0][2:0]            body_write;

  logic [3:0] push;
  logic [3:0] pop;

  for (genvar q = 0; q < 4; q++) begin : g_queue
    logic body_empty;
    logic body_take;
    logic body_push;
    logic body_pop;
    logic head_load;
    logic head_clk;

    // A push goes to the head when the head is empty or leaves in the same
    // cycle with nothing behind it. A lane share is never summed straight
    // from the lane while the head is valid, so a body entry takes it before
    // the completion is known and the pointer moves only on a real push.
    assign body_take = lane_share[q] && head_valid[q];
    assign body_empty = body_write[q] == body_read[q];
    assign body_push = push[q] && head_valid[q] && !(pop[q] && body_empty);
    assign body_pop = pop[q] && !body_empty;
    assign head_load = pop[q] || (push[q] && !head_valid[q]);

    mde_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    logic [34:0] oldest_cost;
    logic [11:0] oldest_mode;
    logic        oldest_parity;
    logic [5:0]  oldest_index;

    always_ff @(posedge head_clk) begin
      if (body_pop) begin
        oldest_cost <= body_cost[q][body_read[q][1:0]];
        oldest_mode <= body_mode[q][body_read[q][1:0]];
        oldest_parity <= body_parity[q][body_read[q][1:0]];
        oldest_index <= body_index[q][body_read[q][1:0]];
      end else begin
        oldest_cost <= lane_cost[q];
        oldest_mode <= lane_mode[q];
        oldest_parity <= arrival_parity[q];
        oldest_index <= arrival_index[q];
      end
    end

    assign head_cost[q] = oldest_cost;
    assign head_mode[q] = oldest_mode;
    assign head_parity[q] = oldest_parity;
    assign head_index[q] = oldest_index;

    for (genvar i = 0; i < BODY; i++) begin : g_entry
      logic        entry_enable;
      logic        entry_clk;
      logic [34:0] entry_cost;
      logic [11:0] entry_mode;
      logic        entry_parity;
      logic [5:0]  entry_index;

      assign entry_enable = (body_take && body_write[q][1:0] == i) || !reset_n;

      mde_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_cost <= lane_cost[q];
        entry_mode <= lane_mode[q];
        entry_parity <= arrival_parity[q];
        entry_index <= arrival_index[q];
      end

      assign body_cost[q][i] = entry_cost;
      assign body_mode[q][i] = entry_mode;
      assign body_parity[q][i] = entry_parity;
      assign body_index[q][i] = entry_index;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_valid[q] <= 1'b0;
        body_read[q] <= 3'd0;
        body_write[q] <= 3'd0;
      end else begin
        if (head_load) begin
          head_valid[q] <= body_pop || push[q];
        end
        if (body_push) begin
          body_write[q] <= body_write[q] + 3'd1;
        end
        if (body_pop) begin
          body_read[q] <= body_read[q] + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (checks_armed && reset_n) begin
        assert (!(body_push && !body_pop && body_write[q] - body_read[q] == 3'(BODY)))
          else $error("share queue of stream %0d overflowed", q);
        assert (!(complete && lane_match[q] && head_valid[q]))
          else $error("stream %0d summed a lane share past a waiting one", q);
      end
    end
  end

  // ==========================================================================
  // Share completion
  // ==========================================================================

  // The lanes feed the sum register without an input register: a share's
  // COST leaves the outer partition 18 cycles after its last beat and must
  // reach the compare by cycle 20.
  logic [3:0]       head_match;
  logic [3:0]       lane_match;
  logic             complete;
  logic [3:0][34:0] operand_cost;
  logic [3:0][11:0] operand_mode;

  for (genvar q = 0; q < 4; q++) begin : g_operand
    assign head_match[q] = head_valid[q] && head_parity[q] == resolve_parity && head_index[q] == completed;
    assign lane_match[q] = lane_share[q] && arrival_parity[q] == resolve_parity && arrival_index[q] == completed;
    assign operand_cost[q] = head_match[q] ? head_cost[q] : lane_cost[q];
    assign operand_mode[q] = head_match[q] ? head_mode[q] : lane_mode[q];
    assign push[q] = lane_share[q] && !(complete && lane_match[q]);
    assign pop[q] = (complete && head_match[q]) || orphan_pop[q];
  end

  assign complete = &(head_match | lane_match);

  // Carry-save sum of the four shares
  logic [36:0] first_sum;
  logic [36:0] first_carry;
  logic [36:0] second_sum;
  logic [36:0] second_carry;
  logic [36:0] addend [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      addend[q] = {2'd0, operand_cost[q]};
    end
    first_sum = addend[0] ^ addend[1] ^ addend[2];
    first_carry = ((addend[0] & addend[1]) | (addend[0] & addend[2]) | (addend[1] & addend[2])) << 1;
    second_sum = first_sum ^ first_carry ^ addend[3];
    second_carry = ((first_sum & first_carry) | (first_sum & addend[3]) | (first_carry & addend[3])) << 1;
  end

  logic        sum_valid;
  logic [36:0] sum_save;
  logic [36:0] sum_carry;
  logic [47:0] sum_modes;
  logic        sum_parity;
  logic [13:0] sum_ctu;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    sum_save <= second_sum;
    sum_carry <= second_carry;
    sum_modes <= {operand_mode[3], operand_mode[2], operand_mode[1], operand_mode[0]};
    sum_parity <= resolve_parity;
    sum_ctu <= resolve_ctu;
  end

  // ==========================================================================
  // Unsplit compare
  // ==========================================================================

  logic [1:0]       best_valid;
  logic [1:0][36:0] best_cost;
  logic [1:0][47:0] best_modes;

  logic [36:0] sum_total;
  logic [38:0] compare_save;
  logic [38:0] compare_carry;
  logic [38:0] compare_difference;
  logic        better;

  // The best of the sum's CTU is taken into a register beside the sum. A
  // compare result of the same CTU in that cycle is passed around it.
  logic        sum_best_valid;
  logic [36:0] sum_best;

  always_ff @(posedge clk) begin
    if (sum_valid && better && sum_parity == resolve_parity) begin
      sum_best_valid <= 1'b1;
      sum_best <= sum_total;
    end else begin
      sum_best_valid <= best_valid[resolve_parity];
      sum_best <= best_cost[resolve_parity];
    end
  end

  // Sign of sum + carry - best from one carry-save row and one adder
  always_comb begin
    logic [38:0] a;
    logic [38:0] b;
    logic [38:0] c;
    a = {2'd0, sum_save};
    b = {2'd0, sum_carry};
    c = ~{2'd0, sum_best};
    compare_save = a ^ b ^ c;
    compare_carry = {((a[37:0] & b[37:0]) | (a[37:0] & c[37:0]) | (b[37:0] & c[37:0])), 1'b1};
    compare_difference = compare_save + compare_carry;
    sum_total = sum_save + sum_carry;
    better = !sum_best_valid || compare_difference[38];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      best_valid <= 2'b00;
    end else begin
      if (decision_write) begin
        best_valid[decide_parity] <= 1'b0;
      end
      if (sum_valid && better) begin
        best_valid[sum_parity] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && better) begin
      best_cost[sum_parity] <= sum_total;
      best_modes[sum_parity] <= sum_modes;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unsplit_record_valid <= 1'b0;
    end else begin
      unsplit_record_valid <= sum_valid && better;
    end
  end

  always_ff @(posedge clk) begin
    unsplit_record_ctu <= sum_ctu;
    unsplit_record_mode <= sum_modes[11:0];
    unsplit_record_cost <= sum_total[36:32] != 5'd0 ? 32'hFFFF_FFFF : sum_total[31:0];
  end

  // ==========================================================================
  // Orphan shares
  // ==========================================================================

  // A share whose index reaches the share count of a stream that has closed
  // the CTU can never be matched.
  logic [1:0][5:0] limit;
  logic [3:0]      orphan_head;

  // The least count of each slot is registered. It trails a close by a
  // cycle, which only delays an orphan.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [5:0] least;
      least = 6'd63;
      for (int q = 0; q < 4; q++) begin
        if (slot_closed[p][q] && slot_count[p][q] < least) begin
          least = slot_count[p][q];
        end
      end
      limit[p] <= least;
    end
  end

  // Orphans wait while a compare result is on its way, so that every
  // partition sees its verdicts in share order.
  for (genvar q = 0; q < 4; q++) begin : g_orphan
    assign orphan_head[q] = head_valid[q] && head_parity[q] == resolve_parity && head_index[q] >= limit[resolve_parity];
    assign orphan_pop[q] = orphan_head[q] && !sum_valid && !decision_write;
  end

  // ==========================================================================
  // Resolution pointer
  // ==========================================================================

  // Shares are summed for the older undecided CTU until all its streams have
  // closed and its queues are empty, then for the next one.
  logic resolved;

  always_comb begin
    resolved = !resolve_next && &slot_closed[decide_parity] && !sum_valid;
    for (int q = 0; q < 4; q++) begin
      if (head_valid[q] && head_parity[q] == decide_parity) begin
        resolved = 1'b0;
      end
    end
  end

  // The resolved CTU is decide_ctu or the one after it, and has a register
  // of its own to keep the parity off the sum path.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decide_ctu <= 14'd0;
      resolve_ctu <= 14'd0;
      resolve_next <= 1'b0;
      completed <= 6'd0;
    end else begin
      if (decision_write) begin
        decide_ctu <= decide_ctu + 14'd1;
        resolve_next <= 1'b0;
      end else if (resolved) begin
        resolve_next <= 1'b1;
      end

      if (resolved) begin
        resolve_ctu <= resolve_ctu + 14'd1;
        completed <= 6'd0;
      end else if (complete) begin
        completed <= completed + 6'd1;
      end
    end
  end

  // ==========================================================================
  // CTU decision
  // ==========================================================================

  typedef enum logic [2:0] {
    DECIDE_IDLE,
    DECIDE_PAIRS,
    DECIDE_SUM,
    DECIDE_PICK,
    DECIDE_WRITE
  } decide_state_t;

  decide_state_t decide_state;

  logic [36:0] split_cost;
  logic        split_exists;
  logic        unsplit_wins;
  logic        split_wins;
  logic [36:0] winner_cost;
  logic [63:0] pick_a;
  logic [63:0] pick_b;
  logic [1:0]  pick_code;
  logic [8:0]  pick_flags;

  assign decision_write = decide_state == DECIDE_WRITE && !sum_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decide_state <= DECIDE_IDLE;
    end else begin
      case (decide_state)
        DECIDE_IDLE: begin
          if (resolve_next && summary_space) begin
            decide_state <= DECIDE_PAIRS;
          end
        end
        DECIDE_PAIRS: begin
          decide_state <= DECIDE_SUM;
        end
        DECIDE_SUM: begin
          decide_state <= DECIDE_PICK;
        end
        DECIDE_PICK: begin
          decide_state <= DECIDE_WRITE;
        end
        DECIDE_WRITE: begin
          if (decision_write) begin
            decide_state <= DECIDE_IDLE;
          end
        end
        default: begin
          decide_state <= DECIDE_IDLE;
        end
      endcase
    end
  end

  // Split cost, taken from the slot one cycle ahead and added in two steps
  logic [3:0][34:0] split_part;
  logic [35:0]      split_low;
  logic [35:0]      split_high;

  always_ff @(posedge clk) begin
    split_part <= slot_cost[decide_parity];
    split_low <= {1'b0, split_part[0]} + {1'b0, split_part[1]};
    split_high <= {1'b0, split_part[2]} + {1'b0, split_part[3]};
    split_cost <= {1'b0, split_low} + {1'b0, split_high};
    split_exists <= !(|slot_empty[decide_parity]);
  end

  // Winner and record
  always_comb begin
    unsplit_wins = best_valid[decide_parity] && (!split_exists || best_cost[decide_parity] < split_cost);
    split_wins = !unsplit_wins && split_exists;
    winner_cost = unsplit_wins ? best_cost[decide_parity] : split_cost;
  end

  always_ff @(posedge clk) begin
    if (decide_state == DECIDE_PICK) begin
      pick_flags <= {!unsplit_wins && !split_wins, slot_orphan[decide_parity], slot_sequence[decide_parity]};
      pick_code <= unsplit_wins ? 2'd0 : (split_wins ? 2'd1 : 2'd2);
      pick_a[63:62] <= 2'b10;
      pick_a[61:48] <= decide_ctu;
      pick_a[47] <= split_wins;
      pick_a[46:42] <= 5'd0;
      pick_a[41] <= (unsplit_wins || split_wins) && winner_cost[36:32] != 5'd0;
      pick_a[40] <= !unsplit_wins && !split_wins;
      pick_a[39:36] <= slot_orphan[decide_parity];
      pick_a[35:32] <= slot_sequence[decide_parity];
      if ((!unsplit_wins && !split_wins) || winner_cost[36:32] != 5'd0) begin
        pick_a[31:0] <= 32'hFFFF_FFFF;
      end else begin
        pick_a[31:0] <= winner_cost[31:0];
      end
      pick_b[63:62] <= 2'b11;
      pick_b[61:48] <= decide_ctu;
      if (unsplit_wins) begin
        pick_b[47:0] <= best_modes[decide_parity];
      end else if (split_wins) begin
        pick_b[47:0] <= {slot_mode[decide_parity][3], slot_mode[decide_parity][2],
                         slot_mode[decide_parity][1], slot_mode[decide_parity][0]};
      end else begin
        pick_b[47:0] <= 48'd0;
      end
    end
  end

  assign summary_valid = decision_write;
  assign summary_a = pick_a;
  assign summary_b = pick_b;

  // ==========================================================================
  // Verdicts and status
  // ==========================================================================

  // Compare results, orphan drops and CTU verdicts never meet in one cycle
  // Bit 9 comes from pick_a[41], the saturation bit of the summary itself,
  // so it needs no flop of its own in pick_flags.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      share_verdict <= 4'd0;
      ctu_verdict <= 1'b0;
      status_set <= 10'd0;
    end else begin
      share_verdict <= sum_valid ? 4'hF : orphan_pop;
      ctu_verdict <= decision_write;
      status_set <= {decision_write && pick_a[41],
                     decision_write && pick_flags[8],
                     orphan_pop | (decision_write ? pick_flags[7:4] : 4'd0),
                     decision_write ? pick_flags[3:0] : 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    share_keep <= sum_valid && better ? 4'hF : 4'h0;
    ctu_code <= pick_code;
  end

  // ==========================================================================
  // Unsplit latency bound
  // ==========================================================================

  // Assertion support only: the cycle of each unsplit share's last beat is
  // kept per stream and checked when its sum reaches the compare.
  logic [15:0]           cycle;
  logic [3:0][6:0]       watch_beat;
  logic [3:0]            watch_unsplit;
  logic [3:0][7:0][15:0] watch_time;
  logic [3:0][2:0]       watch_write;
  logic [3:0][2:0]       watch_read;
  logic [3:0][15:0]      watch_head;
  logic [15:0]           watch_latest;
  logic [15:0]           sum_time;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle <= 16'd0;
      watch_beat <= '0;
      watch_write <= '0;
      watch_read <= '0;
    end else begin
      cycle <= cycle + 16'd1;
      for (int q = 0; q < 4; q++) begin
        if (cand_valid[q] && cand_ready[q]) begin
          if (watch_beat[q] == 7'd0) begin
            watch_unsplit[q] <= cand_tag[q][1];
          end
          if (watch_beat[q] == 7'd0 && cand_tag[q][3]) begin
            watch_beat[q] <= 7'd0;
          end else if (watch_beat[q] == 7'd95) begin
            watch_beat[q] <= 7'd0;
            if (watch_unsplit[q]) begin
              watch_time[q][watch_write[q]] <= cycle;
              watch_write[q] <= watch_write[q] + 3'd1;
            end
          end else begin
            watch_beat[q] <= watch_beat[q] + 7'd1;
          end
        end
        if (pop[q] || (complete && lane_match[q])) begin
          watch_read[q] <= watch_read[q] + 3'd1;
        end
      end
    end
  end

  always_comb begin
    watch_latest = 16'd0;
    for (int q = 0; q < 4; q++) begin
      watch_head[q] = watch_time[q][watch_read[q]];
      if (cycle - watch_head[q] < cycle - watch_latest || q == 0) begin
        watch_latest = watch_head[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_time <= watch_latest;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && reset_n && sum_valid) begin
      assert (cycle - sum_time <= 16'd20)
        else $error("unsplit sum of CTU %0d reached the compare %0d cycles after its last beat",
                    sum_ctu, cycle - sum_time);
    end
  end

endmodule

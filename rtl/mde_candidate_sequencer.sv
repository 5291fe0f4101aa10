// ============================================================================
// mde_candidate_sequencer.sv    Candidate port, admission and beat sequencing
// ============================================================================

module mde_candidate_sequencer #(
  parameter int COLUMNS = 16
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         pin_reset_n,
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [191:0] cand_data,
  input  logic [1:0]   source_loaded,
  input  logic [15:0]  source_lambda,
  output logic [1:0]   source_read,
  output logic [6:0]   source_address,
  output logic         source_bank,
  output logic         release_valid,
  output logic         release_bank,
  input  logic         slot_available,
  input  logic [2:0]   alloc_slot,
  input  logic [2:0]   output_count,
  input  logic         ctu_verdict,
  output logic         beat_valid,
  output logic [6:0]   beat_index,
  output logic [159:0] beat_recon,
  output logic [1:0]   beat_ctu,
  output logic         event_valid,
  output logic [50:0]  event_entry,
  output logic         last_beat_taken
);

  localparam bit FULL_RATE = COLUMNS >= 16;

  // Candidate beat fields
  localparam int CLOSE_BIT = 191;
  localparam int LAST_BIT = 190;
  localparam int UNSPLIT_BIT = 189;
  localparam int SEQ_BIT = 188;

  logic         ready;
  logic [6:0]   position;
  logic         hold;
  logic         expected_seq;
  logic         open_bank;
  logic         candidate_bank;
  logic [1:0]   open_ctu;
  logic [1:0]   undecided;
  logic         last_flag;
  logic [191:0] port_data;
  logic         port_valid;
  logic         port_first;
  logic         port_close;
  logic         port_change;
  logic         port_end;
  logic [6:0]   port_beat;

  // --------------------------------------------------------------------------
  // Admission conditions
  // --------------------------------------------------------------------------

  logic       open_loaded;
  logic       next_loaded;
  logic [2:0] backlog;
  logic       room_open;
  logic       room_next;
  logic       admit_same;
  logic       admit_close;
  logic       admit_change;
  logic       admit_after_close;

  assign open_loaded = source_loaded[open_bank];
  assign next_loaded = source_loaded[~open_bank];

  // A CTU holds its slots and one output entry until it is read out, so the
  // closed and decided CTUs together are kept within the output queue.
  assign backlog = 3'(undecided[0]) + 3'(undecided[1]) + output_count;
  assign room_open = !undecided[1] && backlog <= 3'd3;
  assign room_next = !undecided[0] && backlog <= 3'd2;

  assign admit_same = open_loaded & slot_available & room_open;
  assign admit_close = open_loaded & room_open;
  assign admit_change = open_loaded & next_loaded & slot_available & room_next;
  assign admit_after_close = next_loaded & slot_available & room_next;

  // --------------------------------------------------------------------------
  // Beat decisions
  // --------------------------------------------------------------------------

  // Everything that the candidate pins can change is formed from registers
  // once for each kind of beat (none, close token, sequence change, same
  // sequence). The pins then steer only the last multiplexers, which keeps
  // the input paths short.
  typedef struct packed {
    logic       ready;
    logic       hold;
    logic [6:0] position;
    logic       expected_seq;
    logic       open_bank;
    logic       candidate_bank;
    logic [1:0] open_ctu;
    logic [1:0] undecided;
    logic       port_valid;
    logic       port_first;
    logic       port_close;
    logic       port_change;
    logic       port_end;
    logic       ctu_close;
    logic       last_beat;
  } step_t;

  logic held_close;
  logic held_change;
  logic held_admit;
  logic first_position;

  assign held_close = port_data[CLOSE_BIT];
  assign held_change = ~held_close & (port_data[SEQ_BIT] ^ expected_seq);
  assign held_admit = held_close ? admit_close : held_change ? admit_change : admit_same;
  assign first_position = position == 7'd0;

  // A waiting first beat is judged from the port register, any other from
  // the pins.
  function automatic step_t step(input logic valid, input logic close, input logic change);
    step_t      next;
    logic       accept;
    logic       first_close;
    logic       first_change;
    logic       first_admit;
    logic       first_try;
    logic       first_go;
    logic       first_wait;
    logic       first_offer;
    logic       change_close;
    logic       beat_go;
    logic       end_by_last;
    logic       ctu_close;
    logic [1:0] undecided_kept;
    logic [1:0] undecided_raised;

    accept = valid & ready;
    first_close = hold ? held_close : close;
    first_change = hold ? held_change : change;
    first_admit = first_close ? admit_close : first_change ? admit_change : admit_same;
    first_try = first_position & (hold | accept);
    first_go = first_try & first_admit;
    first_wait = first_try & ~first_admit;
    first_offer = (first_close | first_change) ? admit_close : admit_same;
    beat_go = accept & ~first_position;
    end_by_last = beat_go & position == 7'd95 & last_flag;

    // A sequence change closes the open CTU on the conditions of a close
    // token. When its own CTU cannot take it yet, it closes alone and stays
    // in the port register, where it comes back as a first beat of the new
    // open CTU.
    change_close = first_try & first_change & ~admit_change & admit_close;
    ctu_close = (first_go & (first_close | first_change)) | change_close | end_by_last;

    // Ready is a register, so the first beat after a candidate or a close
    // token is offered ready ahead of time on the conditions for the open
    // CTU. A first beat that then turns out to change the sequence bit while
    // the next source is still loading waits in the port register.
    if (first_wait) begin
      next.ready = 1'b0;
    end else if (first_go) begin
      next.ready = FULL_RATE & (~first_close | admit_after_close);
    end else if (beat_go) begin
      if (position == 7'd95) begin
        next.ready = FULL_RATE & (last_flag ? admit_after_close : admit_same);
      end else begin
        next.ready = FULL_RATE;
      end
    end else if (first_position) begin
      next.ready = valid ? first_offer : admit_same;
    end else begin
      next.ready = 1'b1;
    end

    next.hold = first_wait;

    if (first_go && !first_close) begin
      next.position = 7'd1;
    end else if (beat_go) begin
      next.position = position == 7'd95 ? 7'd0 : position + 7'd1;
    end else begin
      next.position = position;
    end

    // Closed CTUs that wait for a verdict are a thermometer code.
    undecided_kept = ctu_verdict ? {1'b0, undecided[1]} : undecided;
    undecided_raised = ctu_verdict ? undecided : {undecided[0], 1'b1};
    next.undecided = ctu_close ? undecided_raised : undecided_kept;
    next.expected_seq = expected_seq ^ ctu_close;
    next.open_bank = open_bank ^ ctu_close;
    next.open_ctu = ctu_close ? open_ctu + 2'd1 : open_ctu;
    next.candidate_bank = (first_go && !first_close) ? open_bank ^ first_change : candidate_bank;

    next.port_valid = first_go | beat_go | change_close;
    next.port_first = first_go & ~first_close;
    next.port_close = (first_go & first_close) | change_close;
    next.port_change = (first_go & first_change) | change_close;
    next.port_end = end_by_last;
    next.ctu_close = ctu_close;
    next.last_beat = beat_go & position == 7'd95;
    return next;
  endfunction

  step_t step_idle;
  step_t step_close;
  step_t step_change;
  step_t step_same;
  step_t step_next;

  always_comb begin
    step_idle = step(1'b0, 1'b0, 1'b0);
    step_close = step(1'b1, 1'b1, 1'b0);
    step_change = step(1'b1, 1'b0, 1'b1);
    step_same = step(1'b1, 1'b0, 1'b0);
  end

  always_comb begin
    if (!cand_valid) begin
      step_next = step_idle;
    end else if (cand_data[CLOSE_BIT]) begin
      step_next = step_close;
    end else if (cand_data[SEQ_BIT] ^ expected_seq) begin
      step_next = step_change;
    end else begin
      step_next = step_same;
    end
  end

  assign cand_ready = ready;

  // --------------------------------------------------------------------------
  // Sequence state
  // --------------------------------------------------------------------------

  // Ready also falls on the unregistered reset pin, one cycle ahead of the
  // rest, so that it is low within three cycles of the engine's reset.

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      hold <= 1'b0;
      position <= 7'd0;
      expected_seq <= 1'b0;
      open_bank <= 1'b0;
      candidate_bank <= 1'b0;
      open_ctu <= 2'd0;
      undecided <= 2'd0;
      last_flag <= 1'b0;
    end else begin
      ready <= step_next.ready & pin_reset_n;
      hold <= step_next.hold;
      position <= step_next.position;
      expected_seq <= step_next.expected_seq;
      open_bank <= step_next.open_bank;
      candidate_bank <= step_next.candidate_bank;
      open_ctu <= step_next.open_ctu;
      undecided <= step_next.undecided;
      if (port_valid && port_first) begin
        last_flag <= port_data[LAST_BIT];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      port_close <= 1'b0;
      port_change <= 1'b0;
      port_end <= 1'b0;
    end else begin
      port_valid <= step_next.port_valid;
      port_first <= step_next.port_first;
      port_close <= step_next.port_close;
      port_change <= step_next.port_change;
      port_end <= step_next.port_end;
    end
  end

  // A waiting first beat keeps the register because ready is low.
  always_ff @(posedge clk) begin
    if (ready) begin
      port_data <= cand_data;
    end
    port_beat <= position;
  end

  // --------------------------------------------------------------------------
  // Source read
  // --------------------------------------------------------------------------

  // The source is read in every cycle that could take a beat, so the data
  // meets the port register one cycle later and cand_valid reaches no SRAM
  // pin from the south edge. A read for a beat that does not come is not
  // used. The bank of a first beat is not known before its sequence bit is
  // seen, so every loaded bank is read then.
  logic read_now;

  assign read_now = ready | (hold & held_admit);
  assign source_read[0] = read_now & source_loaded[0] & (first_position | ~candidate_bank);
  assign source_read[1] = read_now & source_loaded[1] & (first_position | candidate_bank);
  assign source_address = position;
  assign source_bank = candidate_bank;

  assign release_valid = step_next.ctu_close;
  assign release_bank = open_bank;

  // --------------------------------------------------------------------------
  // Beats to the pipe and events
  // --------------------------------------------------------------------------

  assign beat_valid = port_valid & ~port_close;
  assign beat_index = port_beat;
  assign beat_recon = port_data[159:0];
  assign beat_ctu = open_ctu;

  // Entry: [0] close, [1] sequence error, [2] candidate, [3] unsplit,
  // [15:4] mode, [31:16] lambda, [47:32] rate, [50:48] slot
  assign event_valid = port_valid & (port_first | port_close | port_end);
  assign event_entry = {
    alloc_slot,
    port_data[175:160],
    source_lambda,
    port_data[187:176],
    port_data[UNSPLIT_BIT],
    port_first,
    port_change,
    port_close | port_end | port_change
  };

  assign last_beat_taken = step_next.last_beat;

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

  // Protocol checks
  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      assert (!(ctu_verdict && !undecided[0])) else $error("CTU verdict with no closed CTU");
      assert (!(step_next.ctu_close && !ctu_verdict && undecided[1]))
        else $error("third undecided CTU");
      assert (!(port_first && !slot_available && port_valid))
        else $error("candidate without a free slot");
    end
  end

endmodule

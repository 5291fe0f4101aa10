// ============================================================================
// queue_miter.sv    Event queue against its partition 1 mutant
// ============================================================================

module queue_miter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        push,
  input  logic [50:0] push_entry,
  input  logic        pop
);

  logic        head_valid_frozen;
  logic [50:0] head_entry_frozen;
  logic        head_valid_mutant;
  logic [50:0] head_entry_mutant;

  mde_message_queue u_frozen (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (push),
    .push_entry (push_entry),
    .pop        (pop),
    .head_valid (head_valid_frozen),
    .head_entry (head_entry_frozen)
  );

  mde_message_queue u_mutant (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (push),
    .push_entry (push_entry),
    .pop        (pop),
    .head_valid (head_valid_mutant),
    .head_entry (head_entry_mutant)
  );

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Depth, as the queue counts it
  logic [2:0] depth;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      depth <= 3'd0;
    end else begin
      depth <= depth + 3'(push) - 3'(pop);
    end
  end

  // The queue's own overflow and underflow checks hold. With FOUR_EVENTS
  // defined the depth may also reach 4.
  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
    if (reset_n) begin
      assume (!(pop && depth == 3'd0));
      assume (!(push && !pop && depth == 3'd4));
`ifndef FOUR_EVENTS
      assume (!(push && !pop && depth == 3'd3));
`endif
    end
  end

  // The head entry is compared while it is valid, unless EVERY_CYCLE is
  // defined. An empty queue shows stale entries at its head.
  always_comb begin
    assert (head_valid_frozen == head_valid_mutant);
`ifdef EVERY_CYCLE
    assert (head_entry_frozen == head_entry_mutant);
`else
    assert (!head_valid_frozen || head_entry_frozen == head_entry_mutant);
`endif
  end

endmodule

// ============================================================================
// slot_miter.sv    Slot manager against a mutated copy
// ============================================================================

// Every input is free, reset included. The SRAMs read a word made from
// their address, so both copies read alike while their addresses agree.
// OUTPUTS_TOP allows a CTU verdict only while no output waits, as the top
// keeps each verdict until the partition's previous output is read out.
module slot_miter (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         fill_valid,
  input  logic [6:0]   fill_beat,
  input  logic [159:0] fill_data,
  input  logic [1:0]   fill_ctu,
  input  logic         cost_valid,
  input  logic [2:0]   cost_slot,
  input  logic [1:0]   cost_role,
  input  logic         retire_valid,
  input  logic [2:0]   retire_slot,
  input  logic         command_valid,
  input  logic [1:0]   command_kind,
  input  logic [6:0]   command_data
);

  logic         available_frozen;
  logic [2:0]   alloc_frozen;
  logic [2:0]   count_frozen;
  logic         valid_frozen;
  logic [159:0] data_frozen;
  logic         available_mutant;
  logic [2:0]   alloc_mutant;
  logic [2:0]   count_mutant;
  logic         valid_mutant;
  logic [159:0] data_mutant;

  mde_slot_manager u_frozen (
    .clk, .reset_n, .fill_valid, .fill_beat, .fill_data, .fill_ctu,
    .slot_available (available_frozen),
    .alloc_slot     (alloc_frozen),
    .cost_valid, .cost_slot, .cost_role, .retire_valid, .retire_slot,
    .command_valid, .command_kind, .command_data,
    .output_count   (count_frozen),
    .read_valid     (valid_frozen),
    .read_data      (data_frozen)
  );

  mde_slot_manager_mutant u_mutant (
    .clk, .reset_n, .fill_valid, .fill_beat, .fill_data, .fill_ctu,
    .slot_available (available_mutant),
    .alloc_slot     (alloc_mutant),
    .cost_valid, .cost_slot, .cost_role, .retire_valid, .retire_slot,
    .command_valid, .command_kind, .command_data,
    .output_count   (count_mutant),
    .read_valid     (valid_mutant),
    .read_data      (data_mutant)
  );

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
`ifdef OUTPUTS_TOP
    assume (!(command_valid && command_kind == 2'd2 && count_frozen != 3'd0));
`endif
    assert (available_frozen == available_mutant);
    assert (alloc_frozen == alloc_mutant);
    assert (count_frozen == count_mutant);
    assert (valid_frozen == valid_mutant);
    assert (!valid_frozen || data_frozen == data_mutant);
  end

endmodule

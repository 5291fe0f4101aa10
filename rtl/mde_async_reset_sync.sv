// ============================================================================
// mde_async_reset_sync.sv    Reset synchronizer with asynchronous assertion
// ============================================================================

module mde_async_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset_n
);

  // The pin clears both flops at once, and its release leaves through both.
  // No scan flop of the library has an asynchronous clear, so these two
  // stay off the scan chains.
  logic meta_n;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      meta_n <= 1'b0;
      reset_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      reset_n <= meta_n;
    end
  end

endmodule

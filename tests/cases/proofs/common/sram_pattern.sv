// ============================================================================
// sram_pattern.sv    SRAM macros that read a word made from its address
// ============================================================================

// Both copies of a miter write the same data to the same addresses, so a
// read of one address in one cycle returns the same word in both. The word
// is taken as its address, repeated.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= {16{addr_in}};
    end
  end

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= {4{addr_in}};
    end
  end

endmodule

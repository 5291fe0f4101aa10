// ============================================================================
// gate_stub.sv    Clock gate as a box, for the gate_enables pass
// ============================================================================

(* blackbox *)
module mde_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule

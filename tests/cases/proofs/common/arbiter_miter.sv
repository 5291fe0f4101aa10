// ============================================================================
// arbiter_miter.sv    Verdict arbiter against a mutated copy
// ============================================================================

// LANE_WHILE_VALID compares the lane's hop, kind and data only while
// ctrl_valid is high, and DEPTH_BELOW_8 keeps each verdict queue of the
// frozen copy under eight entries.
module arbiter_miter (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       inner_share_verdict,
  input  logic       inner_share_keep,
  input  logic       outer_share_verdict,
  input  logic       outer_share_keep,
  input  logic       ctu_verdict,
  input  logic [1:0] ctu_code,
  input  logic       inner_readout_done,
  input  logic       outer_readout_done,
  input  logic       read_request,
  input  logic       read_outer,
  input  logic [6:0] read_beat
);

  typedef struct packed {
    logic       read_grant;
    logic       ctrl_valid;
    logic       ctrl_hop;
    logic [1:0] ctrl_kind;
    logic [6:0] ctrl_data;
  } outputs_t;

  outputs_t frozen;
  outputs_t mutant;

  mde_ctrl_arbiter u_frozen (
    .read_grant (frozen.read_grant),
    .ctrl_valid (frozen.ctrl_valid),
    .ctrl_hop   (frozen.ctrl_hop),
    .ctrl_kind  (frozen.ctrl_kind),
    .ctrl_data  (frozen.ctrl_data),
    .*
  );

  mde_ctrl_arbiter_mutant u_mutant (
    .read_grant (mutant.read_grant),
    .ctrl_valid (mutant.ctrl_valid),
    .ctrl_hop   (mutant.ctrl_hop),
    .ctrl_kind  (mutant.ctrl_kind),
    .ctrl_data  (mutant.ctrl_data),
    .*
  );

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // A share verdict and a CTU verdict never meet
  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
    assume (!(ctu_verdict && (inner_share_verdict || outer_share_verdict)));
`ifdef DEPTH_BELOW_8
    assume (!((inner_share_verdict || ctu_verdict) && u_frozen.queue_count[0] >= 4'd7));
    assume (!((outer_share_verdict || ctu_verdict) && u_frozen.queue_count[1] >= 4'd7));
`endif
  end

  always_comb begin
    assert (frozen.read_grant == mutant.read_grant);
    assert (frozen.ctrl_valid == mutant.ctrl_valid);
`ifdef LANE_WHILE_VALID
    assert (!frozen.ctrl_valid || {frozen.ctrl_hop, frozen.ctrl_kind, frozen.ctrl_data}
                                  == {mutant.ctrl_hop, mutant.ctrl_kind, mutant.ctrl_data});
`else
    assert ({frozen.ctrl_hop, frozen.ctrl_kind, frozen.ctrl_data}
            == {mutant.ctrl_hop, mutant.ctrl_kind, mutant.ctrl_data});
`endif
  end

endmodule

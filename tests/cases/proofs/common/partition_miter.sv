// ============================================================================
// partition_miter.sv    Partition against a mutated copy, inputs free
// ============================================================================

// Every output is compared, data while valid.
module partition_miter (
  input  logic         clk,
  input  logic         pin_reset_n,
  input  logic         cand_valid,
  input  logic [191:0] cand_data,
  input  logic         spine_in_valid,
  input  logic         spine_in_hop,
  input  logic         spine_in_kind,
  input  logic [159:0] spine_in_data,
  input  logic         ctrl_in_valid,
  input  logic         ctrl_in_hop,
  input  logic [1:0]   ctrl_in_kind,
  input  logic [6:0]   ctrl_in_data,
  input  logic         recon_in_valid,
  input  logic [159:0] recon_in_data,
  input  logic         msg_in_valid,
  input  logic [57:0]  msg_in_data
);

  typedef struct packed {
    logic         cand_ready;
    logic         spine_out_valid;
    logic         spine_out_kind;
    logic [159:0] spine_out_data;
    logic         ctrl_out_valid;
    logic [1:0]   ctrl_out_kind;
    logic [6:0]   ctrl_out_data;
    logic         recon_out_valid;
    logic [159:0] recon_out_data;
    logic         msg_own_valid;
    logic [57:0]  msg_own_data;
    logic         msg_fwd_valid;
    logic [57:0]  msg_fwd_data;
  } outputs_t;

  outputs_t frozen;
  outputs_t mutant;

`define PARTITION_PORTS(side) \
    .clk             (clk), \
    .reset_n         (pin_reset_n), \
    .scan_en         (1'b0), \
    .scan_in         (4'd0), \
    .scan_out        (), \
    .cand_valid      (cand_valid), \
    .cand_ready      (side.cand_ready), \
    .cand_data       (cand_data), \
    .spine_in_valid  (spine_in_valid), \
    .spine_in_hop    (spine_in_hop), \
    .spine_in_kind   (spine_in_kind), \
    .spine_in_data   (spine_in_data), \
    .spine_out_valid (side.spine_out_valid), \
    .spine_out_hop   (), \
    .spine_out_kind  (side.spine_out_kind), \
    .spine_out_data  (side.spine_out_data), \
    .ctrl_in_valid   (ctrl_in_valid), \
    .ctrl_in_hop     (ctrl_in_hop), \
    .ctrl_in_kind    (ctrl_in_kind), \
    .ctrl_in_data    (ctrl_in_data), \
    .ctrl_out_valid  (side.ctrl_out_valid), \
    .ctrl_out_hop    (), \
    .ctrl_out_kind   (side.ctrl_out_kind), \
    .ctrl_out_data   (side.ctrl_out_data), \
    .recon_in_valid  (recon_in_valid), \
    .recon_in_data   (recon_in_data), \
    .recon_out_valid (side.recon_out_valid), \
    .recon_out_data  (side.recon_out_data), \
    .msg_in_valid    (msg_in_valid), \
    .msg_in_data     (msg_in_data), \
    .msg_own_valid   (side.msg_own_valid), \
    .msg_own_data    (side.msg_own_data), \
    .msg_fwd_valid   (side.msg_fwd_valid), \
    .msg_fwd_data    (side.msg_fwd_data)

  mde_partition u_frozen (
    `PARTITION_PORTS(frozen)
  );

  mde_partition_mutant u_mutant (
    `PARTITION_PORTS(mutant)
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
    assert (frozen.cand_ready == mutant.cand_ready);
    assert (frozen.spine_out_valid == mutant.spine_out_valid);
    assert (!frozen.spine_out_valid || {frozen.spine_out_kind, frozen.spine_out_data}
                                       == {mutant.spine_out_kind, mutant.spine_out_data});
    assert (frozen.ctrl_out_valid == mutant.ctrl_out_valid);
    assert (!frozen.ctrl_out_valid || {frozen.ctrl_out_kind, frozen.ctrl_out_data}
                                      == {mutant.ctrl_out_kind, mutant.ctrl_out_data});
    assert (frozen.recon_out_valid == mutant.recon_out_valid);
    assert (!frozen.recon_out_valid || frozen.recon_out_data == mutant.recon_out_data);
    assert (frozen.msg_own_valid == mutant.msg_own_valid);
    assert (!frozen.msg_own_valid || frozen.msg_own_data == mutant.msg_own_data);
    assert (frozen.msg_fwd_valid == mutant.msg_fwd_valid);
    assert (!frozen.msg_fwd_valid || frozen.msg_fwd_data == mutant.msg_fwd_data);
  end

endmodule

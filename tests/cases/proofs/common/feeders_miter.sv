// ============================================================================
// feeders_miter.sv    Ingest and feeders with the west read stuck at 1
// ============================================================================

// Two copies of the source ingest and both feeders, wired as in the top.
// The mutated copy has the west read of the source buffers tied high.
// Spine data is compared while valid, in every cycle under EVERY_CYCLE.
module feeders_miter (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         src_valid,
  input  logic [159:0] src_data,
  input  logic [15:0]  committed_lambda,
  input  logic [127:0] committed_weights,
  input  logic [3:0]   bank_free
);

  typedef struct packed {
    logic         valid;
    logic         hop;
    logic         kind;
    logic [159:0] data;
  } spine_t;

  spine_t [1:0] frozen_west_east;
  spine_t [1:0] mutant_west_east;
  logic         ready_frozen;
  logic         ready_mutant;

  feeders_side #(.WEST_READ_STUCK(1'b0)) u_frozen (
    .src_ready (ready_frozen),
    .spine     (frozen_west_east),
    .*
  );

  feeders_side #(.WEST_READ_STUCK(1'b1)) u_mutant (
    .src_ready (ready_mutant),
    .spine     (mutant_west_east),
    .*
  );

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n && !port_reset_n);
    end
    assert (ready_frozen == ready_mutant);
    for (int side = 0; side < 2; side++) begin
      assert (frozen_west_east[side].valid == mutant_west_east[side].valid);
`ifdef EVERY_CYCLE
      assert (frozen_west_east[side] == mutant_west_east[side]);
`else
      assert (!frozen_west_east[side].valid || frozen_west_east[side] == mutant_west_east[side]);
`endif
    end
  end

endmodule

module feeders_side #(
  parameter bit WEST_READ_STUCK = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             port_reset_n,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [159:0]     src_data,
  input  logic [15:0]      committed_lambda,
  input  logic [127:0]     committed_weights,
  input  logic [3:0]       bank_free,
  output logic [1:0][162:0] spine
);

  logic [143:0] buffer_table_0;
  logic [143:0] buffer_table_1;
  logic [1:0]   west_pending;
  logic [1:0]   east_pending;
  logic [1:0]   west_sent;
  logic [1:0]   east_sent;
  logic         west_read;
  logic         west_read_buffer;
  logic [7:0]   west_read_addr;
  logic         east_read;
  logic         east_read_buffer;
  logic [7:0]   east_read_addr;
  logic [159:0] west_rdata_0;
  logic [159:0] west_rdata_1;
  logic [159:0] east_rdata_0;
  logic [159:0] east_rdata_1;

  mde_source_ingest u_source_ingest (
    .clk               (clk),
    .reset_n           (reset_n),
    .port_reset_n      (port_reset_n),
    .scan_en           (1'b0),
    .src_valid         (src_valid),
    .src_ready         (src_ready),
    .src_data          (src_data),
    .committed_lambda  (committed_lambda),
    .committed_weights (committed_weights),
    .buffer_table_0    (buffer_table_0),
    .buffer_table_1    (buffer_table_1),
    .west_pending      (west_pending),
    .east_pending      (east_pending),
    .west_sent         (west_sent),
    .east_sent         (east_sent),
    .west_read         (west_read || WEST_READ_STUCK),
    .west_read_buffer  (west_read_buffer),
    .west_read_addr    (west_read_addr),
    .east_read         (east_read),
    .east_read_buffer  (east_read_buffer),
    .east_read_addr    (east_read_addr),
    .west_rdata_0      (west_rdata_0),
    .west_rdata_1      (west_rdata_1),
    .east_rdata_0      (east_rdata_0),
    .east_rdata_1      (east_rdata_1)
  );

  mde_spine_feeder u_west_feeder (
    .clk             (clk),
    .reset_n         (reset_n),
    .inner_upper     (1'b1),
    .buffer_pending  (west_pending),
    .buffer_sent     (west_sent),
    .buffer_table_0  (buffer_table_0),
    .buffer_table_1  (buffer_table_1),
    .read            (west_read),
    .read_buffer     (west_read_buffer),
    .read_addr       (west_read_addr),
    .rdata_0         (west_rdata_0),
    .rdata_1         (west_rdata_1),
    .inner_bank_free (bank_free[1]),
    .outer_bank_free (bank_free[0]),
    .spine_valid     (spine[0][162]),
    .spine_hop       (spine[0][161]),
    .spine_kind      (spine[0][160]),
    .spine_data      (spine[0][159:0])
  );

  mde_spine_feeder u_east_feeder (
    .clk             (clk),
    .reset_n         (reset_n),
    .inner_upper     (1'b0),
    .buffer_pending  (east_pending),
    .buffer_sent     (east_sent),
    .buffer_table_0  (buffer_table_0),
    .buffer_table_1  (buffer_table_1),
    .read            (east_read),
    .read_buffer     (east_read_buffer),
    .read_addr       (east_read_addr),
    .rdata_0         (east_rdata_0),
    .rdata_1         (east_rdata_1),
    .inner_bank_free (bank_free[2]),
    .outer_bank_free (bank_free[3]),
    .spine_valid     (spine[1][162]),
    .spine_hop       (spine[1][161]),
    .spine_kind      (spine[1][160]),
    .spine_data      (spine[1][159:0])
  );

endmodule

// ============================================================================
// feeder_watch.sv    Done flags of the east feeder, other inputs free
// ============================================================================

// DONE_NEEDS_ACTIVE asserts !(inner_done && outer_done && !active), and
// NEVER_BOTH_DONE the false !(inner_done && outer_done).
module feeder_watch (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         src_valid,
  input  logic [159:0] src_data,
  input  logic [15:0]  committed_lambda,
  input  logic [127:0] committed_weights,
  input  logic [1:0]   west_sent,
  input  logic         west_read,
  input  logic         west_read_buffer,
  input  logic [7:0]   west_read_addr,
  input  logic         inner_bank_free,
  input  logic         outer_bank_free
);

  logic [143:0] buffer_table_0;
  logic [143:0] buffer_table_1;
  logic [1:0]   east_pending;
  logic [1:0]   east_sent;
  logic         east_read;
  logic         east_read_buffer;
  logic [7:0]   east_read_addr;
  logic [159:0] east_rdata_0;
  logic [159:0] east_rdata_1;

  mde_source_ingest u_source_ingest (
    .clk               (clk),
    .reset_n           (reset_n),
    .port_reset_n      (port_reset_n),
    .scan_en           (1'b0),
    .src_valid         (src_valid),
    .src_ready         (),
    .src_data          (src_data),
    .committed_lambda  (committed_lambda),
    .committed_weights (committed_weights),
    .buffer_table_0    (buffer_table_0),
    .buffer_table_1    (buffer_table_1),
    .west_pending      (),
    .east_pending      (east_pending),
    .west_sent         (west_sent),
    .east_sent         (east_sent),
    .west_read         (west_read),
    .west_read_buffer  (west_read_buffer),
    .west_read_addr    (west_read_addr),
    .east_read         (east_read),
    .east_read_buffer  (east_read_buffer),
    .east_read_addr    (east_read_addr),
    .west_rdata_0      (),
    .west_rdata_1      (),
    .east_rdata_0      (east_rdata_0),
    .east_rdata_1      (east_rdata_1)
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
    .inner_bank_free (inner_bank_free),
    .outer_bank_free (outer_bank_free),
    .spine_valid     (),
    .spine_hop       (),
    .spine_kind      (),
    .spine_data      ()
  );

  always_comb begin
`ifdef DONE_NEEDS_ACTIVE
    assert (!(u_east_feeder.inner_done && u_east_feeder.outer_done && !u_east_feeder.active));
`endif
`ifdef NEVER_BOTH_DONE
    assert (!(u_east_feeder.inner_done && u_east_feeder.outer_done));
`endif
  end

endmodule

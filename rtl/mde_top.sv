// ============================================================================
// mde_top.sv    Johor-MDE engine top level
// ============================================================================

module mde_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic [159:0] src_data,

  input  logic         cand0_valid,
  output logic         cand0_ready,
  input  logic [191:0] cand0_data,
  input  logic         cand1_valid,
  output logic         cand1_ready,
  input  logic [191:0] cand1_data,
  input  logic         cand2_valid,
  output logic         cand2_ready,
  input  logic [191:0] cand2_data,
  input  logic         cand3_valid,
  output logic         cand3_ready,
  input  logic [191:0] cand3_data,

  output logic         recon_valid,
  input  logic         recon_ready,
  output logic [159:0] recon_data,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:0]  dec_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The partitions register reset_sync_n once, and so does the top, so both
  // levels leave reset in the same cycle. Port valid and ready flops clear
  // from reset_sync_n directly to drop within three cycles of rst_n.
  logic reset_sync_n;
  logic reset_n;
  logic register_reset_sync_n;
  logic register_reset_n;
  logic host_reset_sync_n;
  logic host_reset_n;
  logic host_port_reset_n;
  logic handshake_reset_n;
  logic host_pin_reset_n;

  mde_reset_sync u_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset_n       (reset_sync_n)
  );

  mde_reset_sync u_register_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_reg_n),
    .reset_n       (register_reset_sync_n)
  );

  mde_reset_sync u_host_reset_sync (
    .clk           (clk_reg),
    .async_reset_n (rst_reg_n),
    .reset_n       (host_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_n <= reset_sync_n;
    register_reset_n <= register_reset_sync_n;
  end

  always_ff @(posedge clk_reg) begin
    host_reset_n <= host_reset_sync_n;
  end

  // Register handshake reset
  // Both sides of the handshake follow the clk_reg sample of rst_reg_n, so
  // a pulse that no clk_reg edge sees leaves the handshake alone, and the clk
  // side cannot leave reset while a cut request is still up. The host side
  // is held from the synchronizer output to the end of the register stage
  // behind it, and the clk side is released from that register, a whole
  // clk_reg cycle after the host has dropped its request.
  assign host_port_reset_n = host_reset_sync_n & host_reset_n;

  mde_reset_sync u_handshake_reset_sync (
    .clk           (clk),
    .async_reset_n (host_reset_n),
    .reset_n       (handshake_reset_n)
  );

  // Register pin reset
  // The acknowledge and read data pins are cleared by the fall of rst_reg_n
  // itself. A synchronized reset acts only from the second clk_reg edge
  // that sees the pin low, and an access that completes on the first one
  // would otherwise show its acknowledge to a request raised after a pulse
  // that only that edge sees.
  mde_async_reset_sync u_host_pin_reset_sync (
    .clk           (clk_reg),
    .async_reset_n (rst_reg_n),
    .reset_n       (host_pin_reset_n)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic         host_req;
  logic         host_write;
  logic [11:0]  host_addr;
  logic [31:0]  host_wdata;
  logic         engine_ack;
  logic [31:0]  engine_rdata;
  logic [9:0]   status_set;
  logic [31:0]  ctu_count;
  logic [15:0]  committed_lambda;
  logic [127:0] committed_weights;
  logic [31:0]  early_threshold;

  mde_register_host u_register_host (
    .clk_reg      (clk_reg),
    .reset_n      (host_port_reset_n),
    .pin_reset_n  (host_pin_reset_n),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .host_req     (host_req),
    .host_write   (host_write),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .engine_ack   (engine_ack),
    .engine_rdata (engine_rdata)
  );

  mde_register_port u_register_port (
    .clk               (clk),
    .reset_n           (reset_n),
    .register_reset_n  (register_reset_n),
    .handshake_reset_n (handshake_reset_n),
    .scan_en           (scan_en),
    .host_req          (host_req),
    .host_write        (host_write),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .engine_ack        (engine_ack),
    .engine_rdata      (engine_rdata),
    .status_set        (status_set),
    .ctu_count         (ctu_count),
    .committed_lambda  (committed_lambda),
    .committed_weights (committed_weights),
    .early_threshold   (early_threshold)
  );

  // ==========================================================================
  // Source ingest and spine feeders
  // ==========================================================================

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
  logic [3:0]   bank_free;

  mde_source_ingest u_source_ingest (
    .clk               (clk),
    .reset_n           (reset_n),
    .port_reset_n      (reset_sync_n),
    .scan_en           (scan_en),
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
    .west_read         (west_read),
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

  logic         west_spine_valid;
  logic         west_spine_hop;
  logic         west_spine_kind;
  logic [159:0] west_spine_data;
  logic         east_spine_valid;
  logic         east_spine_hop;
  logic         east_spine_kind;
  logic [159:0] east_spine_data;

  // West: partition 1 inner with Q1 at 96 to 191, partition 0 outer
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
    .spine_valid     (west_spine_valid),
    .spine_hop       (west_spine_hop),
    .spine_kind      (west_spine_kind),
    .spine_data      (west_spine_data)
  );

  // East: partition 2 inner with Q2 at 0 to 95, partition 3 outer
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
    .spine_valid     (east_spine_valid),
    .spine_hop       (east_spine_hop),
    .spine_kind      (east_spine_kind),
    .spine_data      (east_spine_data)
  );

  // ==========================================================================
  // Combiner
  // ==========================================================================

  logic [3:0]       lane_valid;
  logic [3:0][57:0] lane_data;
  logic [3:0]       cand_valid;
  logic [3:0]       cand_ready;
  logic [3:0][3:0]  cand_tag;
  logic [3:0]       share_verdict;
  logic [3:0]       share_keep;
  logic             ctu_verdict;
  logic [1:0]       ctu_code;
  logic [3:0]       record_valid;
  logic [3:0][13:0] record_ctu;
  logic [3:0][11:0] record_mode;
  logic [3:0][31:0] record_cost;
  logic             unsplit_record_valid;
  logic [13:0]      unsplit_record_ctu;
  logic [11:0]      unsplit_record_mode;
  logic [31:0]      unsplit_record_cost;
  logic             summary_space;
  logic             summary_valid;
  logic [63:0]      summary_a;
  logic [63:0]      summary_b;

  assign cand_valid = {cand3_valid, cand2_valid, cand1_valid, cand0_valid};
  assign cand_ready = {cand3_ready, cand2_ready, cand1_ready, cand0_ready};
  assign cand_tag = {cand3_data[191:188], cand2_data[191:188], cand1_data[191:188], cand0_data[191:188]};

  mde_combiner u_combiner (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .lane_valid           (lane_valid),
    .lane_data            (lane_data),
    .cand_valid           (cand_valid),
    .cand_ready           (cand_ready),
    .cand_tag             (cand_tag),
    .bank_free            (bank_free),
    .share_verdict        (share_verdict),
    .share_keep           (share_keep),
    .ctu_verdict          (ctu_verdict),
    .ctu_code             (ctu_code),
    .record_valid         (record_valid),
    .record_ctu           (record_ctu),
    .record_mode          (record_mode),
    .record_cost          (record_cost),
    .unsplit_record_valid (unsplit_record_valid),
    .unsplit_record_ctu   (unsplit_record_ctu),
    .unsplit_record_mode  (unsplit_record_mode),
    .unsplit_record_cost  (unsplit_record_cost),
    .summary_space        (summary_space),
    .summary_valid        (summary_valid),
    .summary_a            (summary_a),
    .summary_b            (summary_b),
    .status_set           (status_set)
  );

  // ==========================================================================
  // Ctrl lanes
  // ==========================================================================

  logic       west_read_request;
  logic       east_read_request;
  logic       read_outer;
  logic [6:0] read_beat;
  logic       west_read_grant;
  logic       east_read_grant;
  logic [3:0] readout_done;
  logic       ctu_decided;

  logic       west_ctrl_valid;
  logic       west_ctrl_hop;
  logic [1:0] west_ctrl_kind;
  logic [6:0] west_ctrl_data;
  logic       east_ctrl_valid;
  logic       east_ctrl_hop;
  logic [1:0] east_ctrl_kind;
  logic [6:0] east_ctrl_data;

  mde_ctrl_arbiter u_west_arbiter (
    .clk                 (clk),
    .reset_n             (reset_n),
    .inner_share_verdict (share_verdict[1]),
    .inner_share_keep    (share_keep[1]),
    .outer_share_verdict (share_verdict[0]),
    .outer_share_keep    (share_keep[0]),
    .ctu_verdict         (ctu_verdict),
    .ctu_code            (ctu_code),
    .inner_readout_done  (readout_done[1]),
    .outer_readout_done  (readout_done[0]),
    .read_request        (west_read_request),
    .read_outer          (read_outer),
    .read_beat           (read_beat),
    .read_grant          (west_read_grant),
    .ctrl_valid          (west_ctrl_valid),
    .ctrl_hop            (west_ctrl_hop),
    .ctrl_kind           (west_ctrl_kind),
    .ctrl_data           (west_ctrl_data)
  );

  mde_ctrl_arbiter u_east_arbiter (
    .clk                 (clk),
    .reset_n             (reset_n),
    .inner_share_verdict (share_verdict[2]),
    .inner_share_keep    (share_keep[2]),
    .outer_share_verdict (share_verdict[3]),
    .outer_share_keep    (share_keep[3]),
    .ctu_verdict         (ctu_verdict),
    .ctu_code            (ctu_code),
    .inner_readout_done  (readout_done[2]),
    .outer_readout_done  (readout_done[3]),
    .read_request        (east_read_request),
    .read_outer          (read_outer),
    .read_beat           (read_beat),
    .read_grant          (east_read_grant),
    .ctrl_valid          (east_ctrl_valid),
    .ctrl_hop            (east_ctrl_hop),
    .ctrl_kind           (east_ctrl_kind),
    .ctrl_data           (east_ctrl_data)
  );

  // Reads of a CTU start one cycle after its verdicts are queued, so the
  // verdicts are always ahead of them on the lane.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctu_decided <= 1'b0;
    end else begin
      ctu_decided <= ctu_verdict;
    end
  end

  // ==========================================================================
  // Emitters
  // ==========================================================================

  logic         west_recon_valid;
  logic [159:0] west_recon_data;
  logic         east_recon_valid;
  logic [159:0] east_recon_data;

  mde_result_emitter u_result_emitter (
    .clk               (clk),
    .reset_n           (reset_n),
    .port_reset_n      (reset_sync_n),
    .scan_en           (scan_en),
    .ctu_decided       (ctu_decided),
    .west_read_request (west_read_request),
    .east_read_request (east_read_request),
    .read_outer        (read_outer),
    .read_beat         (read_beat),
    .west_read_grant   (west_read_grant),
    .east_read_grant   (east_read_grant),
    .readout_done      (readout_done),
    .west_valid        (west_recon_valid),
    .west_data         (west_recon_data),
    .east_valid        (east_recon_valid),
    .east_data         (east_recon_data),
    .recon_valid       (recon_valid),
    .recon_ready       (recon_ready),
    .recon_data        (recon_data)
  );

  mde_decision_emitter u_decision_emitter (
    .clk                  (clk),
    .reset_n              (reset_n),
    .port_reset_n         (reset_sync_n),
    .scan_en              (scan_en),
    .record_valid         (record_valid),
    .record_ctu           (record_ctu),
    .record_mode          (record_mode),
    .record_cost          (record_cost),
    .unsplit_record_valid (unsplit_record_valid),
    .unsplit_record_ctu   (unsplit_record_ctu),
    .unsplit_record_mode  (unsplit_record_mode),
    .unsplit_record_cost  (unsplit_record_cost),
    .summary_valid        (summary_valid),
    .summary_a            (summary_a),
    .summary_b            (summary_b),
    .summary_space        (summary_space),
    .dec_valid            (dec_valid),
    .dec_ready            (dec_ready),
    .dec_data             (dec_data),
    .early_threshold      (early_threshold),
    .ctu_count            (ctu_count)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // West chain: partition 1 faces the top, partition 0 sits outside it.
  // An outer partition only ever receives hop 0, so its hop inputs are tied.
  logic         p0_recon_valid;
  logic [159:0] p0_recon_data;
  logic         p0_msg_valid;
  logic [57:0]  p0_msg_data;
  logic         p1_spine_valid;
  logic         p1_spine_kind;
  logic [159:0] p1_spine_data;
  logic         p1_ctrl_valid;
  logic [1:0]   p1_ctrl_kind;
  logic [6:0]   p1_ctrl_data;

  mde_partition u_partition_0 (
    .clk             (clk),
    .reset_n         (reset_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .cand_valid      (cand0_valid),
    .cand_ready      (cand0_ready),
    .cand_data       (cand0_data),
    .spine_in_valid  (p1_spine_valid),
    .spine_in_hop    (1'b0),
    .spine_in_kind   (p1_spine_kind),
    .spine_in_data   (p1_spine_data),
    .spine_out_valid (),
    .spine_out_hop   (),
    .spine_out_kind  (),
    .spine_out_data  (),
    .ctrl_in_valid   (p1_ctrl_valid),
    .ctrl_in_hop     (1'b0),
    .ctrl_in_kind    (p1_ctrl_kind),
    .ctrl_in_data    (p1_ctrl_data),
    .ctrl_out_valid  (),
    .ctrl_out_hop    (),
    .ctrl_out_kind   (),
    .ctrl_out_data   (),
    .recon_in_valid  (1'b0),
    .recon_in_data   (160'd0),
    .recon_out_valid (p0_recon_valid),
    .recon_out_data  (p0_recon_data),
    .msg_in_valid    (1'b0),
    .msg_in_data     (58'd0),
    .msg_own_valid   (p0_msg_valid),
    .msg_own_data    (p0_msg_data),
    .msg_fwd_valid   (),
    .msg_fwd_data    ()
  );

  mde_partition u_partition_1 (
    .clk             (clk),
    .reset_n         (reset_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .cand_valid      (cand1_valid),
    .cand_ready      (cand1_ready),
    .cand_data       (cand1_data),
    .spine_in_valid  (west_spine_valid),
    .spine_in_hop    (west_spine_hop),
    .spine_in_kind   (west_spine_kind),
    .spine_in_data   (west_spine_data),
    .spine_out_valid (p1_spine_valid),
    .spine_out_hop   (),
    .spine_out_kind  (p1_spine_kind),
    .spine_out_data  (p1_spine_data),
    .ctrl_in_valid   (west_ctrl_valid),
    .ctrl_in_hop     (west_ctrl_hop),
    .ctrl_in_kind    (west_ctrl_kind),
    .ctrl_in_data    (west_ctrl_data),
    .ctrl_out_valid  (p1_ctrl_valid),
    .ctrl_out_hop    (),
    .ctrl_out_kind   (p1_ctrl_kind),
    .ctrl_out_data   (p1_ctrl_data),
    .recon_in_valid  (p0_recon_valid),
    .recon_in_data   (p0_recon_data),
    .recon_out_valid (west_recon_valid),
    .recon_out_data  (west_recon_data),
    .msg_in_valid    (p0_msg_valid),
    .msg_in_data     (p0_msg_data),
    .msg_own_valid   (lane_valid[1]),
    .msg_own_data    (lane_data[1]),
    .msg_fwd_valid   (lane_valid[0]),
    .msg_fwd_data    (lane_data[0])
  );

  // East chain: partition 2 faces the top, partition 3 sits outside it
  logic         p3_recon_valid;
  logic [159:0] p3_recon_data;
  logic         p3_msg_valid;
  logic [57:0]  p3_msg_data;
  logic         p2_spine_valid;
  logic         p2_spine_kind;
  logic [159:0] p2_spine_data;
  logic         p2_ctrl_valid;
  logic [1:0]   p2_ctrl_kind;
  logic [6:0]   p2_ctrl_data;

  mde_partition u_partition_2 (
    .clk             (clk),
    .reset_n         (reset_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .cand_valid      (cand2_valid),
    .cand_ready      (cand2_ready),
    .cand_data       (cand2_data),
    .spine_in_valid  (east_spine_valid),
    .spine_in_hop    (east_spine_hop),
    .spine_in_kind   (east_spine_kind),
    .spine_in_data   (east_spine_data),
    .spine_out_valid (p2_spine_valid),
    .spine_out_hop   (),
    .spine_out_kind  (p2_spine_kind),
    .spine_out_data  (p2_spine_data),
    .ctrl_in_valid   (east_ctrl_valid),
    .ctrl_in_hop     (east_ctrl_hop),
    .ctrl_in_kind    (east_ctrl_kind),
    .ctrl_in_data    (east_ctrl_data),
    .ctrl_out_valid  (p2_ctrl_valid),
    .ctrl_out_hop    (),
    .ctrl_out_kind   (p2_ctrl_kind),
    .ctrl_out_data   (p2_ctrl_data),
    .recon_in_valid  (p3_recon_valid),
    .recon_in_data   (p3_recon_data),
    .recon_out_valid (east_recon_valid),
    .recon_out_data  (east_recon_data),
    .msg_in_valid    (p3_msg_valid),
    .msg_in_data     (p3_msg_data),
    .msg_own_valid   (lane_valid[2]),
    .msg_own_data    (lane_data[2]),
    .msg_fwd_valid   (lane_valid[3]),
    .msg_fwd_data    (lane_data[3])
  );

  mde_partition u_partition_3 (
    .clk             (clk),
    .reset_n         (reset_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .cand_valid      (cand3_valid),
    .cand_ready      (cand3_ready),
    .cand_data       (cand3_data),
    .spine_in_valid  (p2_spine_valid),
    .spine_in_hop    (1'b0),
    .spine_in_kind   (p2_spine_kind),
    .spine_in_data   (p2_spine_data),
    .spine_out_valid (),
    .spine_out_hop   (),
    .spine_out_kind  (),
    .spine_out_data  (),
    .ctrl_in_valid   (p2_ctrl_valid),
    .ctrl_in_hop     (1'b0),
    .ctrl_in_kind    (p2_ctrl_kind),
    .ctrl_in_data    (p2_ctrl_data),
    .ctrl_out_valid  (),
    .ctrl_out_hop    (),
    .ctrl_out_kind   (),
    .ctrl_out_data   (),
    .recon_in_valid  (1'b0),
    .recon_in_data   (160'd0),
    .recon_out_valid (p3_recon_valid),
    .recon_out_data  (p3_recon_data),
    .msg_in_valid    (1'b0),
    .msg_in_data     (58'd0),
    .msg_own_valid   (p3_msg_valid),
    .msg_own_data    (p3_msg_data),
    .msg_fwd_valid   (),
    .msg_fwd_data    ()
  );

  // The top's own scan chains are stitched by the flow
  assign scan_out[19:16] = 4'd0;

endmodule

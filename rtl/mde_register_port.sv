// ============================================================================
// mde_register_port.sv    Register map, tables and status on clk
// ============================================================================

module mde_register_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         register_reset_n,
  input  logic         handshake_reset_n,
  input  logic         scan_en,

  // Crossing from the clk_reg side
  input  logic         host_req,
  input  logic         host_write,
  input  logic [11:0]  host_addr,
  input  logic [31:0]  host_wdata,
  output logic         engine_ack,
  output logic [31:0]  engine_rdata,

  // Engine status
  input  logic [9:0]   status_set,
  input  logic [31:0]  ctu_count,

  // Committed tables
  output logic [15:0]  committed_lambda,
  output logic [127:0] committed_weights,

  // Early termination threshold
  output logic [31:0]  early_threshold
);

  // Request synchronizer
  logic req_sync;

  mde_sync u_req_sync (
    .clk     (clk),
    .reset_n (handshake_reset_n),
    .d       (host_req),
    .q       (req_sync)
  );

  // Access strobe
  // A request waits while the engine is in reset. The handshake itself
  // belongs to the register port and only rst_reg_n clears it, through the
  // clk_reg side's view of the pin.
  logic access;
  logic write;

  assign access = req_sync && !engine_ack && reset_n;
  assign write = access && host_write;

  always_ff @(posedge clk) begin
    if (!handshake_reset_n) begin
      engine_ack <= 1'b0;
    end else if (access) begin
      engine_ack <= 1'b1;
    end else if (!req_sync) begin
      engine_ack <= 1'b0;
    end
  end

  // Address decode
  logic select_lambda;
  logic select_commit;
  logic select_status;
  logic select_count;
  logic select_id;
  logic select_threshold;
  logic select_weight;
  logic select_lambda_active;
  logic select_weight_active;

  assign select_lambda = host_addr == 12'h000;
  assign select_commit = host_addr == 12'h001;
  assign select_status = host_addr == 12'h002;
  assign select_count = host_addr == 12'h003;
  assign select_id = host_addr == 12'h004;
  assign select_threshold = host_addr == 12'h005;
  assign select_weight = host_addr[11:4] == 8'h01;
  assign select_lambda_active = host_addr == 12'h020;
  assign select_weight_active = host_addr[11:4] == 8'h03;

  // Power-on values
  // The tables return to their power-on values only while both resets are
  // active together. rst_n alone keeps them.
  logic table_reset;

  assign table_reset = !reset_n && !register_reset_n;

  // Shadow tables
  logic         shadow_enable;
  logic         shadow_clk;
  logic [15:0]  shadow_lambda;
  logic [127:0] shadow_weights;

  assign shadow_enable = (write && (select_lambda || select_weight)) || table_reset;

  mde_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (table_reset) begin
      shadow_lambda <= 16'h0010;
      shadow_weights <= {16{8'h80}};
    end else begin
      if (write && select_lambda) begin
        shadow_lambda <= host_wdata[15:0];
      end
      for (int k = 0; k < 16; k++) begin
        if (write && select_weight && host_addr[3:0] == k[3:0]) begin
          shadow_weights[8*k +: 8] <= host_wdata[7:0];
        end
      end
    end
  end

  // Committed tables
  logic commit_enable;
  logic commit_clk;

  assign commit_enable = (write && select_commit) || table_reset;

  mde_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_enable),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (table_reset) begin
      committed_lambda <= 16'h0010;
      committed_weights <= {16{8'h80}};
    end else if (write && select_commit) begin
      committed_lambda <= shadow_lambda;
      committed_weights <= shadow_weights;
    end
  end

  // Early termination threshold
  // It loads through an enable on ungated flops, so it adds no clock gate
  // to the tree. Like the tables it is cleared only by both resets.
  always_ff @(posedge clk) begin
    if (table_reset) begin
      early_threshold <= 32'd0;
    end else if (write && select_threshold) begin
      early_threshold <= host_wdata;
    end
  end

  // Sticky status
  // A flag raised in the cycle of a clear stays set.
  logic [9:0] status;
  logic [9:0] status_clear;

  assign status_clear = (write && select_status) ? host_wdata[9:0] : 10'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status <= 10'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (select_lambda) begin
      read_value = {16'd0, shadow_lambda};
    end
    if (select_status) begin
      read_value = {22'd0, status};
    end
    if (select_count) begin
      read_value = ctu_count;
    end
    if (select_id) begin
      read_value = 32'h4D44_4502;
    end
    if (select_threshold) begin
      read_value = early_threshold;
    end
    if (select_weight) begin
      read_value = {24'd0, shadow_weights[8*host_addr[3:0] +: 8]};
    end
    if (select_lambda_active) begin
      read_value = {16'd0, committed_lambda};
    end
    if (select_weight_active) begin
      read_value = {24'd0, committed_weights[8*host_addr[3:0] +: 8]};
    end
  end

  always_ff @(posedge clk) begin
    if (access && !host_write) begin
      engine_rdata <= read_value;
    end
  end

endmodule

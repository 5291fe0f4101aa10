// ============================================================================
// mde_register_host.sv    Register port handshake on clk_reg
// ============================================================================

module mde_register_host (
  input  logic        clk_reg,
  input  logic        reset_n,
  input  logic        pin_reset_n,

  // Register port pins
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Crossing to the engine side
  output logic        host_req,
  output logic        host_write,
  output logic [11:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        engine_ack,
  input  logic [31:0] engine_rdata
);

  // Input registers
  logic        req_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk_reg) begin
    if (!reset_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk_reg) begin
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // Acknowledge from the engine
  logic ack_sync;

  mde_sync u_ack_sync (
    .clk     (clk_reg),
    .reset_n (reset_n),
    .d       (engine_ack),
    .q       (ack_sync)
  );

  // Four-phase sequence
  logic        start;
  logic        finish;
  logic        acknowledge;
  logic [31:0] read_data;

  assign start = req_q && !acknowledge && !host_req && !ack_sync;
  assign finish = host_req && ack_sync;

  always_ff @(posedge clk_reg) begin
    if (!reset_n) begin
      host_req <= 1'b0;
      acknowledge <= 1'b0;
      read_data <= 32'd0;
    end else begin
      if (start) begin
        host_req <= 1'b1;
      end else if (finish) begin
        host_req <= 1'b0;
      end

      if (finish) begin
        acknowledge <= 1'b1;
        read_data <= host_write ? 32'd0 : engine_rdata;
      end else if (acknowledge && !req_q) begin
        acknowledge <= 1'b0;
        read_data <= 32'd0;
      end
    end
  end

  // Acknowledge and read data pins
  // These are gated with both resets rather than taken straight from the
  // flops. The pin reset clears them from the fall of rst_reg_n, before the
  // synchronized reset acts, and the synchronized reset holds them low until
  // the flops behind them are cleared. An acknowledge that completes on an
  // edge inside the reset is never shown after it.
  // They are also gated with the sampled request. A pulse that no edge sees
  // hides a finished acknowledge while the requester may lower its request
  // and raise the next one, so the acknowledge is never shown again once the
  // request is seen low.
  logic pins_shown;

  assign pins_shown = req_q && reset_n && pin_reset_n;
  assign reg_ack = acknowledge && pins_shown;
  assign reg_rdata = pins_shown ? read_data : 32'd0;

  // Request hold registers
  // These are left out of the reset on purpose. A write that the engine has
  // already seen is then carried out with the values it was raised with, even
  // when rst_reg_n strikes in the middle of the handshake.
  always_ff @(posedge clk_reg) begin
    if (start) begin
      host_write <= write_q;
      host_addr <= addr_q;
      host_wdata <= wdata_q;
    end
  end

endmodule

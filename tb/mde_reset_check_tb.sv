// ============================================================================
// mde_reset_check_tb.sv    Four-state reset and unknown-output check
// ============================================================================

`timescale 1ns/1ps

module mde_reset_check_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int RESET_REG_CYCLES = 6;
  localparam int ARM_REG_CYCLES   = 4;
  localparam int READY_DELAY      = 40;
  localparam int CANDIDATE_DELAY  = 300;
  localparam int TIMEOUT_CYCLES   = 20000;
  localparam int ACCESS_TIMEOUT   = 200;
  localparam int MAX_PROBLEMS     = 10;

  localparam int SOURCE_BEATS    = 384;
  localparam int CANDIDATE_BEATS = 96;
  localparam int RECON_BEATS     = 384;

  localparam logic [11:0] REG_LAMBDA        = 12'h000;
  localparam logic [11:0] REG_COMMIT        = 12'h001;
  localparam logic [11:0] REG_CTU_COUNT     = 12'h003;
  localparam logic [11:0] REG_ID            = 12'h004;
  localparam logic [11:0] REG_LAMBDA_ACTIVE = 12'h020;
  localparam logic [31:0] ID_VALUE          = 32'h4D44_4502;
  localparam logic [31:0] LAMBDA_VALUE      = 32'h0000_0024;

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         clk_reg;
  logic         rst_reg_n;
  logic         src_valid;
  wire          src_ready;
  logic [159:0] src_data;
  logic [3:0]   cand_valid;
  wire  [3:0]   cand_ready;
  logic [191:0] cand_data [4];
  wire          recon_valid;
  logic         recon_ready;
  wire  [159:0] recon_data;
  wire          dec_valid;
  logic         dec_ready;
  wire  [63:0]  dec_data;
  logic         reg_req;
  wire          reg_ack;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic [19:0]  scan_in;
  wire  [19:0]  scan_out;

  mde_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .src_data    (src_data),
    .cand0_valid (cand_valid[0]),
    .cand0_ready (cand_ready[0]),
    .cand0_data  (cand_data[0]),
    .cand1_valid (cand_valid[1]),
    .cand1_ready (cand_ready[1]),
    .cand1_data  (cand_data[1]),
    .cand2_valid (cand_valid[2]),
    .cand2_ready (cand_ready[2]),
    .cand2_data  (cand_data[2]),
    .cand3_valid (cand_valid[3]),
    .cand3_ready (cand_ready[3]),
    .cand3_data  (cand_data[3]),
    .recon_valid (recon_valid),
    .recon_ready (recon_ready),
    .recon_data  (recon_data),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_data    (dec_data),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #355ps clk = 1'b1;
      #354ps clk = 1'b0;
    end
  end

  initial begin
    clk_reg = 1'b0;
    forever begin
      #5ns clk_reg = !clk_reg;
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int  problems;
  int  cycle;
  bit  armed;
  bit  released;

  function automatic void problem(string message);
    problems++;
    if (problems <= MAX_PROBLEMS && released) begin
      $display("xcheck: %0t, cycle %0d after reset: %s", $realtime, cycle, message);
    end else if (problems <= MAX_PROBLEMS) begin
      $display("xcheck: %0t, in reset: %s", $realtime, message);
    end
  endfunction

  function automatic string unknown_controls();
    string names;
    names = "";
    if ($isunknown(src_ready)) names = {names, " src_ready"};
    for (int q = 0; q < 4; q++) begin
      if ($isunknown(cand_ready[q])) names = {names, $sformatf(" cand%0d_ready", q)};
    end
    if ($isunknown(recon_valid)) names = {names, " recon_valid"};
    if ($isunknown(dec_valid)) names = {names, " dec_valid"};
    return names;
  endfunction

  // ==========================================================================
  // Beat contents
  // ==========================================================================

  function automatic logic [159:0] pixels(int seed);
    logic [159:0] beat;
    for (int i = 0; i < 16; i++) begin
      beat[10 * i +: 10] = 10'((seed * 13 + i * 41) % 1024);
    end
    return beat;
  endfunction

  // The tag and rate are read from the first beat only. The other beats
  // carry their inverse rather than X, because the synthesized sequencer
  // merges the close bit with its complement and gate-level simulation then
  // turns an X there into an X on the port valid.
  function automatic logic [191:0] candidate_beat(int q, int beat);
    logic [31:0] tag;
    tag = {1'b0, 1'b1, 1'b0, 1'b0, 12'(q + 1), 16'(100 + 25 * q)};
    if (beat != 0) begin
      tag = ~tag;
    end
    return {tag, pixels(beat * 3 + q + 7)};
  endfunction

  // ==========================================================================
  // Port drivers
  // ==========================================================================

  // Inputs change on the falling edge of their clock. Each handshake is
  // sampled 200 ps later, which is the value the next rising edge sees.
  bit       source_on;
  bit       candidates_on;
  bit       sinks_on;
  int       source_sent;
  int       candidate_sent [4];
  bit       source_take;
  bit [3:0] candidate_take;
  int       last_source_cycle;

  always @(negedge clk) begin
    if (source_take) begin
      source_sent++;
      if (source_sent == SOURCE_BEATS) begin
        last_source_cycle = cycle;
      end
    end
    if (source_on && source_sent < SOURCE_BEATS) begin
      src_valid <= 1'b1;
      src_data <= pixels(source_sent);
    end else begin
      src_valid <= 1'b0;
      src_data <= 'x;
    end

    for (int q = 0; q < 4; q++) begin
      if (candidate_take[q]) begin
        candidate_sent[q]++;
      end
      if (candidates_on && candidate_sent[q] < CANDIDATE_BEATS) begin
        cand_valid[q] <= 1'b1;
        cand_data[q] <= candidate_beat(q, candidate_sent[q]);
      end else begin
        cand_valid[q] <= 1'b0;
        cand_data[q] <= 'x;
      end
    end

    // Every seventh cycle holds the reconstruction back
    recon_ready <= sinks_on && (cycle % 7 != 3);
    dec_ready <= sinks_on;
  end

  // ==========================================================================
  // Output monitors
  // ==========================================================================

  int recon_count;
  int recon_zero;
  int dec_count;
  int summary_count;

  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    #200ps;
    source_take = src_valid && src_ready === 1'b1;
    for (int q = 0; q < 4; q++) begin
      candidate_take[q] = cand_valid[q] && cand_ready[q] === 1'b1;
    end

    if (armed) begin
      string names;
      names = unknown_controls();
      if (names != "") begin
        problem({"unknown control output:", names});
      end
      if (recon_valid === 1'b1 && $isunknown(recon_data)) begin
        problem($sformatf("recon_data unknown while recon_valid is high: %h", recon_data));
      end
      if (dec_valid === 1'b1 && $isunknown(dec_data)) begin
        problem($sformatf("dec_data unknown while dec_valid is high: %h", dec_data));
      end
    end

    if (recon_valid === 1'b1 && recon_ready) begin
      recon_count++;
      if (recon_data === '0) begin
        recon_zero++;
      end
    end
    if (dec_valid === 1'b1 && dec_ready) begin
      dec_count++;
      if (dec_data[63:62] === 2'b11) begin
        summary_count++;
      end
    end
  end

  always @(negedge clk_reg) begin
    if (armed) begin
      if ($isunknown(reg_ack)) begin
        problem("unknown control output: reg_ack");
      end
      if ($isunknown(reg_rdata)) begin
        problem($sformatf("reg_rdata unknown: %h", reg_rdata));
      end
    end
  end

  // ==========================================================================
  // Register accesses
  // ==========================================================================

  int access_count;

  // Request fields are X whenever reg_req is low, and reg_wdata is X on reads
  task automatic register_access(input bit write, input logic [11:0] address,
                                 input logic [31:0] wdata, output logic [31:0] rdata);
    int wait_cycles;
    @(negedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= write ? wdata : 'x;

    wait_cycles = 0;
    do begin
      @(negedge clk_reg);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < ACCESS_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      problem($sformatf("no reg_ack for the access to %03h", address));
    end
    rdata = reg_rdata;

    reg_req <= 1'b0;
    reg_write <= 1'bx;
    reg_addr <= 'x;
    reg_wdata <= 'x;
    wait_cycles = 0;
    do begin
      @(negedge clk_reg);
      wait_cycles++;
    end while (reg_ack !== 1'b0 && wait_cycles < ACCESS_TIMEOUT);
    if (reg_ack !== 1'b0) begin
      problem($sformatf("reg_ack stays high after the access to %03h", address));
    end
    access_count++;
  endtask

  task automatic register_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    register_access(1'b0, address, 'x, rdata);
    if (rdata !== expected) begin
      problem($sformatf("register %03h read %h, expected %h", address, rdata, expected));
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    register_access(1'b1, address, wdata, rdata);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  function automatic void finish_run();
    $display("xcheck: source %0d, candidates %0d/%0d/%0d/%0d, recon %0d (%0d zero), decision %0d (%0d summaries), register accesses %0d",
             source_sent, candidate_sent[0], candidate_sent[1], candidate_sent[2],
             candidate_sent[3], recon_count, recon_zero, dec_count, summary_count, access_count);
    if (problems == 0) begin
      $display("XCHECK PASS: no unknown control output after reset");
      $finish;
    end else begin
      $display("XCHECK FAIL: %0d problems", problems);
      $fatal(1, "reset check failed");
    end
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 10);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    src_valid = 1'b0;
    src_data = 'x;
    cand_valid = 4'd0;
    for (int q = 0; q < 4; q++) begin
      cand_data[q] = 'x;
    end
    recon_ready = 1'b0;
    dec_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;

    // Four clk_reg cycles are also more than four clk cycles. The check
    // starts there, while both resets are still held.
    repeat (ARM_REG_CYCLES) @(posedge clk_reg);
    armed = 1'b1;
    repeat (RESET_REG_CYCLES - ARM_REG_CYCLES) @(posedge clk_reg);
    #2ns;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    released = 1'b1;
    cycle = 0;
    $display("xcheck: resets released at %0t", $realtime);

    source_on = 1'b1;
    fork
      begin
        register_write(REG_LAMBDA, LAMBDA_VALUE);
        register_write(REG_COMMIT, 32'd0);
        register_read(REG_LAMBDA_ACTIVE, LAMBDA_VALUE);
        register_read(REG_ID, ID_VALUE);
      end
      begin
        // recon_ready and dec_ready stay low for a while, so an output valid
        // left out of reset keeps its X instead of being flushed.
        while (cycle < READY_DELAY) @(posedge clk);
        sinks_on = 1'b1;
        while (source_sent < SOURCE_BEATS && cycle < TIMEOUT_CYCLES) @(posedge clk);
        while (cycle < last_source_cycle + CANDIDATE_DELAY && cycle < TIMEOUT_CYCLES) @(posedge clk);
        candidates_on = 1'b1;
      end
    join

    while ((recon_count < RECON_BEATS || summary_count < 1) && cycle < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    if (cycle >= TIMEOUT_CYCLES) begin
      problem($sformatf("traffic did not finish: source %0d, recon %0d, summaries %0d",
                        source_sent, recon_count, summary_count));
    end
    register_read(REG_CTU_COUNT, 32'd1);
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule

// ============================================================================
// mde_tb.sv    Self-checking top-level testbench of the engine
// ============================================================================

`timescale 1ns/1ps

module mde_tb;

  // ==========================================================================
  // Limits and register map
  // ==========================================================================

  localparam int MAX_CTUS     = 160;
  localparam int MAX_SOURCE   = MAX_CTUS * 384;
  localparam int MAX_BEATS    = 8192;
  localparam int MAX_UPDATES  = 1024;
  localparam int MAX_COSTS    = 1024;
  localparam int MAX_REQUESTS = 512;
  localparam int MAX_ERRORS   = 12;
  localparam int MAX_CANDIDATES = MAX_BEATS / 96 + 1;
  localparam int MAX_JUDGED     = 1024;
  localparam int MAX_THRESHOLDS = 64;
  localparam longint MAX_CYCLES   = 40000;
  localparam longint LONG_CYCLES  = 100000;
  localparam longint STALL_CYCLES = 6000;

  localparam logic [11:0] REG_LAMBDA        = 12'h000;
  localparam logic [11:0] REG_COMMIT        = 12'h001;
  localparam logic [11:0] REG_STATUS        = 12'h002;
  localparam logic [11:0] REG_CTU_COUNT     = 12'h003;
  localparam logic [11:0] REG_ID            = 12'h004;
  localparam logic [11:0] REG_ETHRESH       = 12'h005;
  localparam logic [11:0] REG_UNMAPPED      = 12'h006;
  localparam logic [11:0] REG_WEIGHT        = 12'h010;
  localparam logic [11:0] REG_LAMBDA_ACTIVE = 12'h020;
  localparam logic [11:0] REG_WEIGHT_ACTIVE = 12'h030;
  localparam logic [31:0] ID_VALUE          = 32'h4D44_4502;

  localparam logic [143:0] POWER_ON_TABLES = {{16{8'h80}}, 16'h0010};

  localparam int CHECK_NONE   = 0;
  localparam int CHECK_EQUAL  = 1;
  localparam int CHECK_EITHER = 2;

  // Threshold aims: the relation of a chosen record's cost to ETHRESH, or to
  // 4 x ETHRESH for an unsplit record
  localparam int AIM_QUAD_EQUAL    = 0;
  localparam int AIM_QUAD_BELOW    = 1;
  localparam int AIM_QUAD_ABOVE    = 2;
  localparam int AIM_UNSPLIT_EQUAL = 3;
  localparam int AIM_UNSPLIT_BELOW = 4;
  localparam int AIM_UNSPLIT_ABOVE = 5;
  localparam int AIM_SATURATED     = 6;
  localparam int AIM_KINDS         = 7;

  // Record groups a run must reach, as bits of expected_groups
  localparam int GROUP_WINDOW  = AIM_KINDS;
  localparam int GROUP_DECIDED = AIM_KINDS + 1;
  localparam int GROUP_DROPPED = AIM_KINDS + 2;
  localparam int GROUP_PROMPT  = AIM_KINDS + 3;
  localparam int GROUP_KINDS   = AIM_KINDS + 4;

  // A last beat at most this many cycles after an ETHRESH acknowledge
  localparam int PROMPT_CYCLES = 4;

  // ==========================================================================
  // Ports of the engine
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
  // Case data
  // ==========================================================================

  logic [31:0]  params_mem  [8];
  logic [159:0] source_mem  [MAX_SOURCE];
  logic [191:0] stream0_mem [MAX_BEATS];
  logic [191:0] stream1_mem [MAX_BEATS];
  logic [191:0] stream2_mem [MAX_BEATS];
  logic [191:0] stream3_mem [MAX_BEATS];
  logic [143:0] tables_mem  [MAX_CTUS];
  logic [63:0]  summary_mem [2 * MAX_CTUS];
  logic [159:0] recon_mem   [MAX_SOURCE];
  logic [63:0]  updates_mem [MAX_UPDATES];
  logic [63:0]  costs_mem   [MAX_COSTS];

  string case_name;
  int    ctu_total;
  int    source_total;
  int    recon_total;
  int    update_total;
  int    cost_total;
  int    stream_total [4];
  int    beat_ctu     [4][MAX_BEATS];
  bit    beat_head    [4][MAX_BEATS];
  bit    beat_reopen  [4][MAX_BEATS];
  int    beat_closes  [4][MAX_BEATS];
  int    head_open    [4][MAX_BEATS];
  int    head_slots   [4][MAX_BEATS];
  int    candidates_in_ctu [4][MAX_CTUS];
  bit    closed_by_parity  [4][MAX_CTUS];
  int    update_start [MAX_CTUS * 5];
  int    update_end   [MAX_CTUS * 5];
  logic [9:0] expected_status;

  // candidates of each stream, and those that each expected record follows
  int    candidate_total   [4];
  int    candidate_head    [4][MAX_CANDIDATES];
  int    candidate_of_last [4][MAX_BEATS];
  int    record_candidate  [MAX_UPDATES][4];

  // ==========================================================================
  // Run state
  // ==========================================================================

  string  test_name;
  int     seed;
  real    period_ns;
  int     period_ps;
  longint cycle;
  int     error_count;
  longint cycle_limit;
  bit     [31:0] prng [8];

  // port drivers
  bit drivers_on;
  bit judging;
  bit reg_judging;
  bit sweeping;
  bit strict_records;
  int case_generation;

  int src_pos;
  bit src_pending;
  int src_hold;
  int src_ctu_limit;
  int src_gap_pct;
  bit tables_ready      [MAX_CTUS];
  bit src_first_done    [MAX_CTUS];
  longint quad_done_cycle [MAX_CTUS][4];
  longint ctu_start_cycle [4][MAX_CTUS];

  int st_pos       [4];
  bit st_pending   [4];
  int st_delay     [4];
  int st_ctu_limit [4];
  int st_stop      [4];
  int prompt_wait  [4];
  bit beat1_may_wait [4];
  int held_gap [4];
  longint closed_cycle [4][MAX_CTUS];

  // Gaps of SWEEP_FIRST to SWEEP_FIRST + SWEEP_SPAN - 1 cycles after every
  // last beat, in turn, while sweep_gaps is set
  localparam int SWEEP_FIRST = 10;
  localparam int SWEEP_SPAN  = 8;
  bit sweep_gaps;
  int sweep_count [4];
  int st_gap_pct;

  int recon_ready_pct;

  // Beats 1 to 95 of a candidate offered with every tag and rate bit set,
  // which the engine must ignore (Interface, section 4.1)
  bit tags_set;

  // Throughput bound of the workload run at 16 columns
  localparam real CANDIDATE_CYCLES_LIMIT = 96.0;

  // Reconstruction readout span of each CTU, bounded in the workload run
  localparam int READOUT_LIMIT = 416;
  bit readout_checked = 1'b0;
  int readout_beats = 0;
  longint readout_first = 0;
  int readout_worst = 0;
  int dec_ready_pct;
  int stall_start_pct;
  int recon_stall;
  int dec_stall;

  // output checking
  int  recon_count;
  int  summary_ctu;
  bit  expect_beat_b;
  int  update_next [MAX_CTUS * 5];
  bit  recon_hold;
  logic [159:0] recon_hold_data;
  bit  dec_hold;
  logic [63:0] dec_hold_data;
  longint summary_a_cycle [MAX_CTUS];
  int  records_ahead;

  // Order of a waiting summary before best-update records. A summary is
  // taken to wait SUMMARY_WAIT cycles after every stream closed its CTU.
  localparam int SUMMARY_WAIT = 200;
  longint dec_offer_cycle;
  int  kind_latest [5];

  int  transfer_count;
  longint last_transfer_cycle;
  longint first_source_cycle;
  longint last_candidate_cycle;
  longint last_output_cycle;
  bit  x_reported;
  realtime edge_time;

  // resets
  int  rst_low_samples;
  int  rst_high_samples;
  bit  rst_n_request;
  bit  rst_n_change;
  bit  watch_source_after_reset;
  int  source_taken_after_reset;
  int  reg_low_samples;
  bit  reg_reset_fell;

  // tables as the testbench knows them
  logic [143:0] shadow_tables;
  logic [143:0] committed_tables;
  int  table_hold_from;
  bit  table_readback;
  bit  shadow_junk;

  // register requests
  bit          rq_write      [MAX_REQUESTS];
  logic [11:0] rq_addr       [MAX_REQUESTS];
  logic [31:0] rq_wdata      [MAX_REQUESTS];
  int          rq_check      [MAX_REQUESTS];
  logic [31:0] rq_expect     [MAX_REQUESTS];
  logic [31:0] rq_expect_alt [MAX_REQUESTS];
  logic [31:0] rq_result     [MAX_REQUESTS];
  bit          rq_in_reset   [MAX_REQUESTS];
  int          rq_raised_at   [MAX_REQUESTS];
  int          rq_released_at [MAX_REQUESTS];
  int rq_tail;
  int rq_head;
  int rq_done;
  int reg_state;
  bit reg_ack_seen;
  int reg_wait;
  int rq_threshold [MAX_REQUESTS];
  realtime reg_ack_rise;

  // reg_ack and the request as the last sample saw them, and the request
  // that reg_ack answered when it last rose (-1 for none)
  logic reg_ack_before;
  logic reg_req_before;
  int   request_before;
  int   reg_ack_request;

  // The requester lowers reg_req as soon as it sees rst_reg_n, which the
  // port sees only after its synchronizer. An acknowledge that the cut
  // request still got may stay high until the port sees reg_req low or its
  // reset acts, and the next request waits for it to fall.
  localparam int STALE_ACK_SAMPLES = 4;
  int stale_ack_samples;
  int stale_acks;

  // After a fall of rst_reg_n the pins are judged from the requester's
  // sample at the second clk_reg edge behind it, taken 2 ns before that
  // edge, and the sample at the first edge is not judged. They then stay
  // low up to the second edge after a pulse that no edge sees
  // (hidden_until_edge), or until the first access after a pulse that an
  // edge sees is acknowledged (reg_hold_low).
  int reg_fall_edges;
  int hidden_until_edge;
  bit reg_low_due;
  bit reg_hold_low;

  // With edge_sampling set, the requester takes reg_ack and rst_reg_n only
  // at its samples. It raises the next request on the sample that saw
  // reg_ack low, even where the pin has risen again by the time it drives,
  // and it ignores a pulse of rst_reg_n that no clk_reg edge sees.
  bit edge_sampling;

  // acknowledges the requester has taken
  int reg_answers;

  // A slow requester keeps reg_req high for up to reg_release_max - 1
  // clk_reg cycles after it sees reg_ack (none at 0)
  int reg_release_max;
  int reg_release_wait;

  // Clock edges in ps, for timing a request against the clk domain. They
  // are counted, since Verilator rounds $realtime to the time unit.
  localparam longint CLK_START_PS     = 1000;
  localparam longint REG_START_PS     = 3217;
  localparam longint REG_PERIOD_PS    = 10000;
  longint clk_edge_ps;
  int     reg_edges;
  longint reg_edge_ps;

  // A STATUS write raised so that the clk_reg edge clear_edge samples it,
  // and a CTU whose source and streams are released in cycle release_cycle
  logic [31:0] clear_mask;
  int          clear_edge;
  longint      clear_edge_cycle;
  longint      clear_ack_cycle;
  int          release_ctu;
  longint      release_cycle;

  // ETHRESH writes: raised, acknowledged (-1 before) and value. A write cut
  // by rst_reg_n is not in force, and the read that decides it adds the
  // value that holds from its acknowledge on.
  logic [31:0] threshold_now;
  int          threshold_total;
  realtime     threshold_raise    [MAX_THRESHOLDS];
  realtime     threshold_ack      [MAX_THRESHOLDS];
  logic [31:0] threshold_value    [MAX_THRESHOLDS];
  bit          threshold_in_force [MAX_THRESHOLDS];
  bit          threshold_decided  [MAX_THRESHOLDS];
  bit          threshold_dropped  [MAX_THRESHOLDS];
  int          threshold_cut;
  int          threshold_cuts;
  logic [31:0] threshold_before_cut;

  // best-update records judged for bit 44 at the end of the run
  realtime     last_beat_time [4][MAX_CANDIDATES];
  int          judged_total;
  logic [63:0] judged_record [MAX_JUDGED];
  realtime     judged_last   [MAX_JUDGED];
  realtime     judged_leave  [MAX_JUDGED];
  longint      judged_cycle  [MAX_JUDGED];
  logic [31:0] choice [MAX_THRESHOLDS + 1];
  int          choice_total;
  int          choice_base;
  int          aim_list [AIM_KINDS];
  int          aim_total;
  bit [GROUP_KINDS-1:0] expected_groups;
  bit          groups_missed;

  // ==========================================================================
  // Messages
  // ==========================================================================

  function automatic void fail(string message);
    error_count++;
    $display("ERROR [%s cycle %0d] %s", test_name, cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void dump_state();
    $display("  source %0d/%0d valid %b ready %b", src_pos, source_total, src_valid, src_ready);
    for (int q = 0; q < 4; q++) begin
      $display("  stream %0d %0d/%0d next CTU %0d valid %b ready %b", q, st_pos[q],
               stream_total[q], st_pos[q] < stream_total[q] ? beat_ctu[q][st_pos[q]] : -1,
               cand_valid[q], cand_ready[q]);
    end
    $display("  recon %0d/%0d, summaries %0d/%0d, register requests %0d/%0d state %0d",
             recon_count, recon_total, summary_ctu, ctu_total, rq_done, rq_tail, reg_state);
  endfunction

  function automatic void show_costs(int ctu);
    for (int i = 0; i < cost_total; i++) begin
      if (int'(costs_mem[i][61:48]) == ctu) begin
        $display("    stream %0d %0s mode %03h J %0d", costs_mem[i][63:62],
                 costs_mem[i][47] ? "share   " : "quadrant", costs_mem[i][46:35], costs_mem[i][34:0]);
      end
    end
  endfunction

  // ==========================================================================
  // Random numbers, one generator per channel
  // ==========================================================================

  localparam int CH_SOURCE   = 0;
  localparam int CH_STREAM   = 1;
  localparam int CH_RECON    = 2;
  localparam int CH_DEC      = 3;
  localparam int CH_SCENE    = 4;
  localparam int CH_REGISTER = 5;

  function automatic int unsigned next_random(int channel);
    bit [31:0] x;
    x = prng[channel];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    prng[channel] = x;
    return x;
  endfunction

  function automatic bit chance(int channel, int percent);
    return (next_random(channel) % 100) < percent;
  endfunction

  // ==========================================================================
  // Case loading
  // ==========================================================================

  function automatic logic [191:0] stream_word(int q, int i);
    case (q)
      0: return stream0_mem[i];
      1: return stream1_mem[i];
      2: return stream2_mem[i];
      default: return stream3_mem[i];
    endcase
  endfunction

  function automatic int update_key(logic [63:0] record);
    return int'(record[61:48]) * 5 + (record[45] ? 4 : int'(record[47:46]));
  endfunction

  // Mirrors the closing rules of the candidate streams, so that every beat
  // knows its CTU for the source-order check and the pause scenarios. A first
  // beat also knows the CTU that is open when it arrives and how many slots
  // that CTU can hold at most: the best quadrant candidate, every share, and
  // the previous quadrant candidate while its cost is pending.
  function automatic void parse_stream(int q);
    int i;
    int ctu;
    bit parity;
    int quads;
    int shares;
    bit last_quad;
    logic [191:0] word;
    i = 0;
    ctu = 0;
    parity = 1'b0;
    quads = 0;
    shares = 0;
    last_quad = 1'b0;
    for (int c = 0; c < MAX_CTUS; c++) begin
      candidates_in_ctu[q][c] = 0;
      closed_by_parity[q][c] = 1'b0;
    end
    candidate_total[q] = 0;
    for (int b = 0; b < MAX_BEATS; b++) candidate_of_last[q][b] = -1;
    while (i < stream_total[q]) begin
      word = stream_word(q, i);
      if (word[191]) begin
        beat_ctu[q][i] = ctu;
        beat_head[q][i] = 1'b1;
        beat_reopen[q][i] = 1'b0;
        beat_closes[q][i] = ctu;
        head_open[q][i] = ctu;
        head_slots[q][i] = 0;
        ctu++;
        parity = ~parity;
        quads = 0;
        shares = 0;
        last_quad = 1'b0;
        i++;
      end else begin
        for (int j = 0; j < 96 && i + j < MAX_BEATS; j++) beat_closes[q][i + j] = -1;
        beat_reopen[q][i] = (word[188] != parity);
        head_open[q][i] = ctu;
        head_slots[q][i] = int'(quads > 0) + shares + int'(last_quad);
        if (word[188] != parity) begin
          if (ctu < MAX_CTUS) closed_by_parity[q][ctu] = 1'b1;
          beat_closes[q][i] = ctu;
          ctu++;
          parity = ~parity;
          quads = 0;
          shares = 0;
        end
        if (ctu < MAX_CTUS) candidates_in_ctu[q][ctu]++;
        if (word[189]) shares++;
        else quads++;
        last_quad = !word[189];
        for (int j = 0; j < 96 && i + j < MAX_BEATS; j++) begin
          beat_ctu[q][i + j] = ctu;
          beat_head[q][i + j] = (j == 0);
        end
        if (candidate_total[q] < MAX_CANDIDATES) begin
          candidate_head[q][candidate_total[q]] = i;
          if (i + 95 < MAX_BEATS) candidate_of_last[q][i + 95] = candidate_total[q];
          candidate_total[q]++;
        end
        if (word[190]) begin
          if (i + 95 < MAX_BEATS) beat_closes[q][i + 95] = ctu;
          ctu++;
          parity = ~parity;
          quads = 0;
          shares = 0;
          last_quad = 1'b0;
        end
        i += 96;
      end
    end
    if (i != stream_total[q] || ctu != ctu_total) begin
      fail($sformatf("case %s: stream %0d does not parse into %0d CTUs", case_name, q, ctu_total));
    end
  endfunction

  // Ties each expected record to the candidates it follows, by replaying
  // the best compares on the candidate costs. costs.hex lists the candidates
  // by CTU, then by stream in stream order.
  function automatic void attach_record(int key, int candidates [4], longint cost, ref int made [MAX_CTUS * 5]);
    int index;
    index = update_start[key] + made[key];
    if (index >= update_end[key] || updates_mem[index][31:0] != (cost > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : cost[31:0])) begin
      fail($sformatf("case %s: record %0d of CTU %0d kind %0d does not follow from the costs", case_name,
                     made[key], key / 5, key % 5));
      return;
    end
    for (int q = 0; q < 4; q++) record_candidate[index][q] = candidates[q];
    made[key]++;
  endfunction

  function automatic void link_records();
    int made [MAX_CTUS * 5];
    int next_candidate [4];
    int share_count [4];
    int share_candidate [4][MAX_CANDIDATES];
    longint share_cost [4][MAX_CANDIDATES];
    longint best [4];
    longint best_unsplit;
    longint total;
    int candidates [4];
    int ctu;
    int q;
    int number;
    for (int k = 0; k < MAX_CTUS * 5; k++) made[k] = 0;
    for (int i = 0; i < MAX_UPDATES; i++) record_candidate[i] = '{default: -1};
    next_candidate = '{default: 0};
    ctu = -1;
    for (int i = 0; i <= cost_total; i++) begin

      // unsplit compares of the CTU just read
      if (ctu >= 0 && (i == cost_total || int'(costs_mem[i][61:48]) != ctu)) begin
        number = share_count[0];
        for (int p = 1; p < 4; p++) if (share_count[p] < number) number = share_count[p];
        best_unsplit = -1;
        for (int k = 0; k < number; k++) begin
          total = 0;
          for (int p = 0; p < 4; p++) begin
            total += share_cost[p][k];
            candidates[p] = share_candidate[p][k];
          end
          if (best_unsplit < 0 || total < best_unsplit) begin
            best_unsplit = total;
            attach_record(ctu * 5 + 4, candidates, total, made);
          end
        end
      end
      if (i == cost_total) break;
      if (int'(costs_mem[i][61:48]) != ctu) begin
        ctu = int'(costs_mem[i][61:48]);
        share_count = '{default: 0};
        best = '{default: -1};
      end

      // quadrant compares
      q = int'(costs_mem[i][63:62]);
      number = next_candidate[q]++;
      if (number >= candidate_total[q] || beat_ctu[q][candidate_head[q][number]] != ctu) begin
        fail($sformatf("case %s: costs.hex does not follow stream %0d", case_name, q));
        return;
      end
      if (costs_mem[i][47]) begin
        share_candidate[q][share_count[q]] = number;
        share_cost[q][share_count[q]] = longint'(costs_mem[i][34:0]);
        share_count[q]++;
      end else if (best[q] < 0 || longint'(costs_mem[i][34:0]) < best[q]) begin
        best[q] = longint'(costs_mem[i][34:0]);
        candidates = '{default: -1};
        candidates[q] = number;
        attach_record(ctu * 5 + q, candidates, best[q], made);
      end
    end
    for (int k = 0; k < MAX_CTUS * 5; k++) begin
      if (update_end[k] - update_start[k] != made[k]) begin
        fail($sformatf("case %s: %0d records of CTU %0d kind %0d, but the costs make %0d", case_name,
                       update_end[k] - update_start[k], k / 5, k % 5, made[k]));
      end
    end
  endfunction

  // STATUS bits 0 to 9 copy error bits 0 to 9 of summary beat A
  function automatic logic [9:0] status_through(int last_ctu);
    logic [9:0] flags;
    flags = '0;
    for (int c = 0; c <= last_ctu && c < ctu_total; c++) flags |= summary_mem[2 * c][41:32];
    return flags;
  endfunction

  task automatic load_case(string name);
    string folder;
    int key;
    folder = {"tests/cases/", name};
    case_name = name;
    for (int i = 0; i < 8; i++) params_mem[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "/params.hex"}, params_mem);
    if (params_mem[0] == 0 || params_mem[0] > MAX_CTUS || params_mem[5] > MAX_UPDATES
        || params_mem[6] > MAX_COSTS || $isunknown(params_mem[0])) begin
      fail($sformatf("case %s cannot be read", folder));
      $display("BENCH FAIL");
      $finish;
    end
    ctu_total = params_mem[0];
    source_total = ctu_total * 384;
    recon_total = ctu_total * 384;
    update_total = params_mem[5];
    cost_total = params_mem[6];
    for (int q = 0; q < 4; q++) begin
      stream_total[q] = params_mem[1 + q];
      if (stream_total[q] > MAX_BEATS) begin
        fail($sformatf("case %s: stream %0d too long", name, q));
        $display("BENCH FAIL");
        $finish;
      end
    end
    $readmemh({folder, "/source.hex"}, source_mem);
    $readmemh({folder, "/stream0.hex"}, stream0_mem);
    $readmemh({folder, "/stream1.hex"}, stream1_mem);
    $readmemh({folder, "/stream2.hex"}, stream2_mem);
    $readmemh({folder, "/stream3.hex"}, stream3_mem);
    $readmemh({folder, "/tables.hex"}, tables_mem);
    $readmemh({folder, "/summary.hex"}, summary_mem);
    $readmemh({folder, "/recon.hex"}, recon_mem);
    if (update_total > 0) $readmemh({folder, "/updates.hex"}, updates_mem);
    $readmemh({folder, "/costs.hex"}, costs_mem);

    for (int q = 0; q < 4; q++) parse_stream(q);

    // expected best-update records are grouped by CTU and kind
    for (int k = 0; k < MAX_CTUS * 5; k++) begin
      update_start[k] = 0;
      update_end[k] = 0;
    end
    for (int i = 0; i < update_total; i++) begin
      key = update_key(updates_mem[i]);
      if (update_end[key] == 0) update_start[key] = i;
      else if (update_end[key] != i) fail($sformatf("case %s: records not grouped", name));
      update_end[key] = i + 1;
    end

    link_records();

    expected_status = status_through(ctu_total - 1);
    $display("case %s: %0d CTUs, %0d/%0d/%0d/%0d stream beats, %0d best-update records",
             name, ctu_total, stream_total[0], stream_total[1], stream_total[2],
             stream_total[3], update_total);
  endtask

  // ==========================================================================
  // Case start
  // ==========================================================================

  task automatic start_case(string name);
    load_case(name);
    case_generation++;
    src_pos = 0;
    src_pending = 1'b0;
    src_ctu_limit = MAX_CTUS;
    for (int c = 0; c < MAX_CTUS; c++) begin
      tables_ready[c] = 1'b0;
      src_first_done[c] = 1'b0;
      summary_a_cycle[c] = -1;
      for (int q = 0; q < 4; q++) begin
        quad_done_cycle[c][q] = -1;
        ctu_start_cycle[q][c] = -1;
        closed_cycle[q][c] = -1;
      end
    end
    for (int q = 0; q < 4; q++) begin
      st_pos[q] = 0;
      st_pending[q] = 1'b0;
      st_ctu_limit[q] = MAX_CTUS;
      prompt_wait[q] = 0;
      beat1_may_wait[q] = 1'b0;
      for (int k = 0; k < MAX_CANDIDATES; k++) last_beat_time[q][k] = -1;
    end
    recon_count = 0;
    summary_ctu = 0;
    expect_beat_b = 1'b0;
    for (int k = 0; k < MAX_CTUS * 5; k++) update_next[k] = update_start[k];
    for (int k = 0; k < 5; k++) kind_latest[k] = -1;
    first_source_cycle = -1;
    last_candidate_cycle = -1;
    last_output_cycle = -1;

    // a CTU whose tables are already committed may start at once
    if (tables_mem[0] == committed_tables) tables_ready[0] = 1'b1;
    fork
      program_tables(case_generation);
    join_none
    drivers_on = 1'b1;
  endtask

  function automatic bit case_done();
    bit done;
    done = summary_ctu == ctu_total && recon_count == recon_total && src_pos == source_total;
    for (int q = 0; q < 4; q++) done &= st_pos[q] == stream_total[q];
    return done;
  endfunction

  task automatic wait_case_done(longint limit);
    longint start;
    start = cycle;
    while (!case_done()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("case %s not finished after %0d cycles", case_name, limit));
        dump_state();
        return;
      end
    end
    // anything that leaves later is extra
    repeat (300) @(posedge clk);
  endtask

  // ==========================================================================
  // Clock domain clk: drive after the edge, sample before the next
  // ==========================================================================

  function automatic bit source_may_offer();
    int ctu;
    if (!drivers_on || src_pos >= source_total || src_hold != 0) return 1'b0;
    ctu = src_pos / 384;
    if (src_pos % 384 == 0 && (!tables_ready[ctu] || ctu > src_ctu_limit)) return 1'b0;
    if (src_gap_pct > 0 && chance(CH_SOURCE, src_gap_pct)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit stream_may_offer(int q);
    if (!drivers_on || st_pos[q] >= stream_total[q] || st_pos[q] >= st_stop[q]) return 1'b0;
    if (st_delay[q] > 0) begin
      st_delay[q]--;
      return 1'b0;
    end
    if (beat_head[q][st_pos[q]] && beat_ctu[q][st_pos[q]] > st_ctu_limit[q]) return 1'b0;
    if (st_gap_pct > 0 && chance(CH_STREAM, st_gap_pct)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic ready_pattern(int channel, int percent, inout int stall);
    if (stall > 0) begin
      stall--;
      return 1'b0;
    end
    if (stall_start_pct > 0 && (next_random(channel) % 1000) < stall_start_pct) begin
      stall = 50 + next_random(channel) % 350;
      return 1'b0;
    end
    return percent >= 100 || chance(channel, percent);
  endfunction

  function automatic void drive_clk();
    bit rising;
    rising = 1'b0;
    if (release_ctu >= 0 && cycle == release_cycle) begin
      src_ctu_limit = release_ctu;
      for (int q = 0; q < 4; q++) st_ctu_limit[q] = release_ctu;
      release_ctu = -1;
    end
    if (rst_n_change) begin
      rising = rst_n_request && !rst_n;
      rst_n = rst_n_request;
      rst_n_change = 1'b0;
    end

    if (!src_pending) begin
      src_valid = 1'b0;
      if (source_may_offer()) begin
        src_valid = 1'b1;
        src_data = source_mem[src_pos];
        src_pending = 1'b1;
      end
    end

    for (int q = 0; q < 4; q++) begin
      if (!st_pending[q]) begin
        cand_valid[q] = 1'b0;
        if (stream_may_offer(q)) begin
          cand_valid[q] = 1'b1;
          cand_data[q] = stream_word(q, st_pos[q]);
          if (tags_set && !beat_head[q][st_pos[q]]) cand_data[q][191:160] = '1;
          st_pending[q] = 1'b1;
        end
      end
    end

    recon_ready = ready_pattern(CH_RECON, recon_ready_pct, recon_stall);
    dec_ready = ready_pattern(CH_DEC, dec_ready_pct, dec_stall);

    // a source beat offered as rst_n rises is watched for 4 cycles
    if (rising) begin
      watch_source_after_reset = src_valid;
      source_taken_after_reset = 0;
    end
  endfunction

  function automatic void take_source();
    int ctu;
    int beat;
    ctu = src_pos / 384;
    beat = src_pos % 384;
    if (beat == 0) begin
      src_first_done[ctu] = 1'b1;
      if (first_source_cycle < 0) first_source_cycle = cycle + 1;
    end
    case (beat)
      350: quad_done_cycle[ctu][0] = cycle + 1;
      351: quad_done_cycle[ctu][1] = cycle + 1;
      382: quad_done_cycle[ctu][2] = cycle + 1;
      383: quad_done_cycle[ctu][3] = cycle + 1;
      default: ;
    endcase
    src_pos++;
  endfunction

  function automatic void take_candidate(int q);
    int ctu;
    int closes;
    closes = beat_closes[q][st_pos[q]];
    if (closes >= 0 && closes < MAX_CTUS) closed_cycle[q][closes] = cycle;
    if (beat_head[q][st_pos[q]]) begin
      ctu = beat_ctu[q][st_pos[q]];
      if (ctu_start_cycle[q][ctu] < 0) ctu_start_cycle[q][ctu] = cycle + 1;
      // A first beat that closes the open CTU by its sequence bit may be taken
      // early and held (Johor-MDE Interface, section 4.4).
      if (!beat_reopen[q][st_pos[q]] && (quad_done_cycle[ctu][q] < 0 || quad_done_cycle[ctu][q] > cycle)) begin
        fail($sformatf("stream %0d beat %0d of CTU %0d accepted before quadrant %0d of its source (source at beat %0d of %0d)",
                       q, st_pos[q], ctu, q, src_pos, source_total));
      end

      // At most two CTUs are open or undecided, so CTU n - 2 must have been
      // closed on every stream before a first beat of CTU n is admitted.
      if (!beat_reopen[q][st_pos[q]] && ctu >= 2) begin
        for (int p = 0; p < 4; p++) begin
          if (closed_cycle[p][ctu - 2] < 0 || closed_cycle[p][ctu - 2] >= cycle) begin
            fail($sformatf("stream %0d beat %0d of CTU %0d accepted before stream %0d closed CTU %0d",
                           q, st_pos[q], ctu, p, ctu - 2));
          end
        end
      end
      beat1_may_wait[q] = beat_reopen[q][st_pos[q]] && !admission_known(q, st_pos[q]);

      // A stream may offer nothing behind a first beat that the partition
      // holds, which leaves the held beat to be admitted on its own.
      if (beat1_may_wait[q] && held_gap[q] > 0) st_delay[q] = held_gap[q];
    end else begin
      beat1_may_wait[q] = 1'b0;
    end
    if (candidate_of_last[q][st_pos[q]] >= 0) begin
      last_beat_time[q][candidate_of_last[q][st_pos[q]]] = edge_time + period_ps / 1000.0;
      if (sweep_gaps) begin
        st_delay[q] = SWEEP_FIRST + sweep_count[q] % SWEEP_SPAN;
        sweep_count[q]++;
      end
    end
    st_pos[q]++;
    last_candidate_cycle = cycle + 1;
  endfunction

  function automatic void check_recon();
    int ctu;
    int part;
    if (recon_count >= recon_total) begin
      fail($sformatf("extra reconstruction beat %h", recon_data));
      return;
    end
    if (recon_data !== recon_mem[recon_count]) begin
      ctu = recon_count / 384;
      part = recon_count % 384;
      fail($sformatf("reconstruction CTU %0d quadrant %0d beat %0d: expected %h got %h",
                     ctu, part / 96, part % 96, recon_mem[recon_count], recon_data));
    end
    recon_count++;
  endfunction

  // Keeps a record for the check of its bit 44, with the time its latest
  // candidate's last beat was accepted and the time it left
  function automatic void note_judged(logic [63:0] record, int index);
    realtime last;
    int candidate;
    last = -1;
    for (int q = 0; q < 4; q++) begin
      candidate = record_candidate[index][q];
      if (candidate >= 0) begin
        if (last_beat_time[q][candidate] < 0) begin
          fail($sformatf("best-update record %h before the last beat of its candidate on stream %0d", record, q));
          return;
        end
        if (last_beat_time[q][candidate] > last) last = last_beat_time[q][candidate];
      end
    end
    if (last < 0) begin
      fail($sformatf("best-update record %h follows no candidate", record));
      return;
    end
    if (judged_total >= MAX_JUDGED) begin
      fail("too many best-update records to judge");
      return;
    end
    judged_record[judged_total] = record;
    judged_last[judged_total] = last;
    judged_leave[judged_total] = edge_time + period_ps / 1000.0;
    judged_cycle[judged_total] = cycle;
    judged_total++;
  endfunction

  // Bit 44 is judged apart, so the records are compared without it
  function automatic void check_update(logic [63:0] record);
    int ctu;
    int key;
    int found;
    logic [63:0] plain;
    plain = record;
    plain[44] = 1'b0;
    ctu = int'(record[61:48]);
    if (ctu >= ctu_total) begin
      fail($sformatf("best-update record %h for CTU %0d beyond the case", record, ctu));
      return;
    end
    if (ctu < summary_ctu) begin
      fail($sformatf("best-update record %h after the summary of its CTU", record));
      return;
    end
    key = update_key(record);
    found = -1;
    for (int i = update_next[key]; i < update_end[key] && found < 0; i++) begin
      if (updates_mem[i] == plain) found = i;
    end
    if (found < 0) begin
      if (record[45]) begin
        fail($sformatf("unexpected best-update record %h (CTU %0d unsplit mode %03h cost %0d)",
                       record, ctu, record[43:32], record[31:0]));
      end else begin
        fail($sformatf("unexpected best-update record %h (CTU %0d stream %0d mode %03h cost %0d)",
                       record, ctu, record[47:46], record[43:32], record[31:0]));
      end
      if (update_next[key] < update_end[key]) begin
        $display("    next expected of its kind: %h", updates_mem[update_next[key]]);
      end
      show_costs(ctu);
      return;
    end
    if (strict_records && found != update_next[key]) begin
      fail($sformatf("best-update record %h arrived, but %h before it is missing", record,
                     updates_mem[update_next[key]]));
    end
    update_next[key] = found + 1;
    note_judged(record, found);
  endfunction

  function automatic bit summary_waiting(int ctu, longint at);
    if (ctu >= ctu_total) return 1'b0;
    for (int q = 0; q < 4; q++) begin
      if (closed_cycle[q][ctu] < 0 || at - closed_cycle[q][ctu] < SUMMARY_WAIT) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A record of a later CTU may pass the waiting summary of CTU n only while
  // a record of CTU n can still be waiting. That one is of a kind with an
  // expected record of CTU n still due and no record of a later CTU seen,
  // since a newer best replaces the waiting record of its kind.
  function automatic void check_record_order(logic [63:0] record);
    int ctu;
    int kind;
    ctu = int'(record[61:48]);
    kind = record[45] ? 4 : int'(record[47:46]);
    if (ctu > kind_latest[kind]) kind_latest[kind] = ctu;
    if (ctu <= summary_ctu || expect_beat_b || !summary_waiting(summary_ctu, dec_offer_cycle)) return;
    for (int k = 0; k < 5; k++) begin
      if (kind_latest[k] <= summary_ctu && update_next[summary_ctu * 5 + k] != update_end[summary_ctu * 5 + k]) return;
    end
    fail($sformatf("best-update record %h of CTU %0d left ahead of the waiting summary of CTU %0d",
                   record, ctu, summary_ctu));
  endfunction

  function automatic void check_summary(logic [63:0] beat, bit is_b);
    logic [63:0] expected;
    int key;
    if (summary_ctu >= ctu_total) begin
      fail($sformatf("extra summary beat %h", beat));
      return;
    end
    expected = summary_mem[2 * summary_ctu + (is_b ? 1 : 0)];
    if (beat !== expected) begin
      if (!is_b) begin
        fail($sformatf("summary A of CTU %0d: expected %h (split %b flags %03h cost %0d) got %h (CTU %0d split %b flags %03h cost %0d)",
                       summary_ctu, expected, expected[47], expected[46:32], expected[31:0],
                       beat, beat[61:48], beat[47], beat[46:32], beat[31:0]));
      end else begin
        fail($sformatf("summary B of CTU %0d: expected modes %03h %03h %03h %03h got %h",
                       summary_ctu, expected[11:0], expected[23:12], expected[35:24],
                       expected[47:36], beat));
      end
      show_costs(summary_ctu);
    end
    if (!is_b) begin
      summary_a_cycle[summary_ctu] = cycle + 1;
      if (strict_records) begin
        for (int kind = 0; kind < 5; kind++) begin
          key = summary_ctu * 5 + kind;
          if (update_next[key] != update_end[key]) begin
            fail($sformatf("summary of CTU %0d left before best-update record %h", summary_ctu,
                           updates_mem[update_next[key]]));
            update_next[key] = update_end[key];
          end
        end
      end
    end else begin
      summary_ctu++;
    end
  endfunction

  function automatic void check_decision();
    case (dec_data[63:62])
      2'b10: begin
        if (expect_beat_b) fail($sformatf("summary A %h while B was due", dec_data));
        check_summary(dec_data, 1'b0);
        expect_beat_b = 1'b1;
      end
      2'b11: begin
        if (!expect_beat_b) fail($sformatf("summary B %h without A before it", dec_data));
        check_summary(dec_data, 1'b1);
        expect_beat_b = 1'b0;
      end
      2'b01: begin
        if (expect_beat_b) fail($sformatf("best-update record %h between summary A and B", dec_data));
        if (int'(dec_data[61:48]) == summary_ctu) records_ahead++;
        check_record_order(dec_data);
        check_update(dec_data);
      end
      default: fail($sformatf("decision beat %h of unknown kind", dec_data));
    endcase
  endfunction

  // True where the Johor-MDE Interface, section 4.4, leaves a first beat or
  // a close token no reason to wait: the last source beat of its CTU was
  // accepted at least 256 cycles ago, every CTU older than the open one has
  // been decided and read out, and the open CTU holds at most four of the
  // partition's five slots (Johor-MDE Specification, section 4.2).
  function automatic bit admission_known(int q, int i);
    int ctu;
    int open_ctu;
    ctu = beat_ctu[q][i];
    open_ctu = head_open[q][i];
    if (!judging || !rst_n || rst_high_samples < 8 || ctu >= MAX_CTUS) return 1'b0;
    if (quad_done_cycle[ctu][3] < 0 || cycle - quad_done_cycle[ctu][3] < 256) return 1'b0;
    if (summary_ctu < open_ctu || recon_count < open_ctu * 384) return 1'b0;
    return head_slots[q][i] <= 4;
  endfunction

  // Beats 1 to 95 of a candidate are accepted at full rate, except beat 1
  // behind a first beat that the partition holds. A first beat or a close
  // token is accepted within three cycles once nothing can hold it.
  function automatic void check_pace(int q);
    int i;
    i = st_pos[q];
    if (!cand_valid[q] || i >= stream_total[q]) begin
      prompt_wait[q] = 0;
      return;
    end
    if (!beat_head[q][i]) begin
      if (cand_ready[q] !== 1'b1 && !beat1_may_wait[q]) begin
        fail($sformatf("stream %0d beat %0d (CTU %0d) of a candidate not accepted at full rate", q, i,
                       beat_ctu[q][i]));
      end
      return;
    end
    if (cand_ready[q] === 1'b1 || !admission_known(q, i)) begin
      prompt_wait[q] = 0;
    end else if (++prompt_wait[q] == 4) begin
      fail($sformatf("stream %0d first beat %0d of CTU %0d held for no reason of the interface", q, i,
                     beat_ctu[q][i]));
    end
  endfunction

  function automatic void sample_clk();
    bit any;

    // reset windows
    if (!rst_n) begin
      rst_low_samples++;
      rst_high_samples = 0;
    end else begin
      rst_high_samples++;
      rst_low_samples = 0;
    end
    if (!rst_n && rst_low_samples >= 4) begin
      if (src_ready !== 1'b0 || cand_ready !== 4'b0 || recon_valid !== 1'b0 || dec_valid !== 1'b0) begin
        fail($sformatf("ready or valid output not low %0d cycles into rst_n (src %b cand %b recon %b dec %b)",
                       rst_low_samples, src_ready, cand_ready, recon_valid, dec_valid));
      end
      judging = 1'b1;
      recon_hold = 1'b0;
      dec_hold = 1'b0;
    end
    if (!rst_n || !judging) return;

    // unknown outputs
    if (!x_reported && ($isunknown({src_ready, cand_ready, recon_valid, dec_valid})
                        || (recon_valid === 1'b1 && $isunknown(recon_data))
                        || (dec_valid === 1'b1 && $isunknown(dec_data)))) begin
      fail($sformatf("unknown output after reset: src_ready %b cand_ready %b recon_valid %b dec_valid %b recon_data %0s dec_data %0s",
                     src_ready, cand_ready, recon_valid, dec_valid,
                     $isunknown(recon_data) ? "unknown" : "known", $isunknown(dec_data) ? "unknown" : "known"));
      x_reported = 1'b1;
    end

    // output handshake rules
    if (recon_hold && (recon_valid !== 1'b1 || recon_data !== recon_hold_data)) begin
      fail("recon_valid fell or recon_data changed while recon_ready was low");
    end
    if (dec_hold && (dec_valid !== 1'b1 || dec_data !== dec_hold_data)) begin
      fail("dec_valid fell or dec_data changed while dec_ready was low");
    end
    recon_hold = recon_valid && !recon_ready;
    recon_hold_data = recon_data;
    if (dec_valid === 1'b1 && !dec_hold) dec_offer_cycle = cycle;
    dec_hold = dec_valid && !dec_ready;
    dec_hold_data = dec_data;

    for (int q = 0; q < 4; q++) check_pace(q);

    // transfers
    any = 1'b0;
    if (src_valid && src_ready) begin
      src_pending = 1'b0;
      any = 1'b1;
      take_source();
      source_taken_after_reset++;
    end
    for (int q = 0; q < 4; q++) begin
      if (cand_valid[q] && cand_ready[q]) begin
        st_pending[q] = 1'b0;
        any = 1'b1;
        take_candidate(q);
      end
    end
    if (recon_valid && recon_ready) begin
      any = 1'b1;
      last_output_cycle = cycle + 1;
      check_readout_span();
      check_recon();
    end
    if (dec_valid && dec_ready) begin
      any = 1'b1;
      last_output_cycle = cycle + 1;
      check_decision();
    end
    if (any) begin
      transfer_count++;
      last_transfer_cycle = cycle;
    end

    // a source beat offered as the reset ends is taken within 4 cycles
    if (watch_source_after_reset && rst_high_samples >= 4) begin
      if (source_taken_after_reset == 0) fail("source not accepted within 4 cycles after rst_n rose");
      watch_source_after_reset = 1'b0;
    end
  endfunction

  initial begin : clock_main
    int t_drive;
    int t_fall;
    int t_sample;
    clk = 1'b0;
    #1;
    forever begin
      clk = 1'b1;
      edge_time = $realtime;
      clk_edge_ps = CLK_START_PS + cycle * period_ps;
      cycle++;
      t_drive = period_ps / 5;
      t_fall = period_ps / 2;
      t_sample = period_ps * 17 / 20;
      #(t_drive * 1ps);
      drive_clk();
      #((t_fall - t_drive) * 1ps);
      clk = 1'b0;
      #((t_sample - t_fall) * 1ps);
      sample_clk();
      #((period_ps - t_sample) * 1ps);
    end
  end

  // ==========================================================================
  // Clock domain clk_reg: four-phase requester
  // ==========================================================================

  function automatic void reg_enqueue(bit write, logic [11:0] address, logic [31:0] data,
                                      int check, logic [31:0] expected, logic [31:0] alternative);
    int slot;
    slot = rq_tail % MAX_REQUESTS;
    rq_write[slot] = write;
    rq_addr[slot] = address;
    rq_wdata[slot] = data;
    rq_check[slot] = check;
    rq_expect[slot] = expected;
    rq_expect_alt[slot] = alternative;
    rq_tail++;
  endfunction

  function automatic void raise_request();
    int slot;
    slot = rq_head % MAX_REQUESTS;
    reg_write = rq_write[slot];
    reg_addr = rq_addr[slot];
    reg_wdata = rq_wdata[slot];
    reg_req = 1'b1;
    rq_in_reset[slot] = !rst_n && rst_low_samples >= 4;
    rq_raised_at[slot] = reg_edges;
    rq_released_at[slot] = -1;
    rq_threshold[slot] = -1;
    if (rq_write[slot] && rq_addr[slot] == REG_ETHRESH) rq_threshold[slot] = open_threshold(rq_wdata[slot]);
    reg_state = 1;
    reg_wait = 0;
    reg_ack_seen = 1'b0;
    reg_release_wait = reg_release_max > 0 ? next_random(CH_REGISTER) % reg_release_max : 0;
  endfunction

  // Requester after a pulse that one clk_reg edge sees, run shortly after
  // that edge. It ends the access in progress and raises the next one at
  // once, in the cycle in which rst_reg_n rose, whatever reg_ack shows.
  // Returns the request cut before its reg_ack was seen, or -1.
  function automatic int restart_after_pulse();
    int slot;
    int cut;
    cut = -1;
    if (reg_state != 0) begin
      slot = rq_head % MAX_REQUESTS;
      if (reg_state == 1 && !reg_ack_seen) begin
        cut = rq_head;
        if (rq_threshold[slot] >= 0) cut_threshold(rq_threshold[slot]);
      end
      rq_head++;
      rq_done++;
    end
    reg_state = 0;
    reg_req = 1'b0;
    if (rq_head < rq_tail) raise_request();
    return cut;
  endfunction

  function automatic void drive_reg();
    int slot;
    if (!rst_reg_n && !edge_sampling) begin
      // A slow requester that still holds reg_req after reg_ack lowers it
      // three clk_reg cycles into rst_reg_n
      if (reg_state == 1 && reg_ack_seen && reg_release_wait > 0 && reg_low_samples < 3) return;
      if (reg_state != 0) begin
        slot = rq_head % MAX_REQUESTS;
        if (!reg_ack_seen && rq_threshold[slot] >= 0) cut_threshold(rq_threshold[slot]);
        rq_head++;
        rq_done++;
      end
      reg_state = 0;
      reg_req = 1'b0;

      // the next request is set up while reg_req is low
      if (rq_head < rq_tail) begin
        slot = rq_head % MAX_REQUESTS;
        reg_write = rq_write[slot];
        reg_addr = rq_addr[slot];
        reg_wdata = rq_wdata[slot];
      end
      return;
    end
    if (clear_edge > 0 && reg_edges == clear_edge - 1) begin
      if (reg_state != 0 || rq_head != rq_tail) fail("register port busy at a timed STATUS write");
      reg_enqueue(1'b1, REG_STATUS, clear_mask, CHECK_NONE, '0, '0);
    end
    case (reg_state)
      0: if (rq_head < rq_tail && (edge_sampling ? reg_ack_before !== 1'b1 : reg_ack !== 1'b1)) raise_request();
      1: if (reg_ack_seen) begin
        if (reg_release_wait > 0) begin
          reg_release_wait--;
        end else begin
          reg_req = 1'b0;
          rq_released_at[rq_head % MAX_REQUESTS] = reg_edges;
          reg_state = 2;
          reg_wait = 0;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void finish_request(int slot, logic [31:0] value);
    string access;
    if (rq_write[slot]) access = $sformatf("write %03h", rq_addr[slot]);
    else access = $sformatf("read %03h", rq_addr[slot]);
    rq_result[slot] = value;
    reg_answers++;
    if (threshold_cut >= 0) begin
      decide_threshold(slot, value);
    end else if (rq_threshold[slot] >= 0) begin
      threshold_ack[rq_threshold[slot]] = reg_ack_rise;
      threshold_now = rq_wdata[slot];
    end
    if (clear_edge > 0 && rq_write[slot] && rq_addr[slot] == REG_STATUS) begin
      clear_ack_cycle = cycle;
      clear_edge = 0;
    end
    if (rq_in_reset[slot] && !rst_n) fail($sformatf("%s acknowledged while rst_n is low", access));
    if (rq_write[slot] && value !== 32'h0) fail($sformatf("%s: reg_rdata %h, not 0", access, value));
    case (rq_check[slot])
      CHECK_EQUAL: if (value !== rq_expect[slot]) begin
        fail($sformatf("%s: expected %h got %h", access, rq_expect[slot], value));
      end
      CHECK_EITHER: if (value !== rq_expect[slot] && value !== rq_expect_alt[slot]) begin
        fail($sformatf("%s: expected %h or %h got %h", access, rq_expect[slot],
                       rq_expect_alt[slot], value));
      end
      default: ;
    endcase
  endfunction

  // reg_rdata holds the read value in every cycle of reg_ack
  function automatic void check_held_rdata();
    int slot;
    slot = rq_head % MAX_REQUESTS;
    if (reg_rdata !== rq_result[slot]) begin
      fail($sformatf("%s %03h: reg_rdata changed from %h to %h while reg_ack is high",
                     rq_write[slot] ? "write" : "read", rq_addr[slot], rq_result[slot], reg_rdata));
    end
  endfunction

  // reg_ack rises only on a clk_reg edge that saw reg_req high. The
  // requester drives 2 ns after an edge, so the edge saw the reg_req of the
  // sample before.
  function automatic void check_ack_rise(bit judged);
    if (reg_ack === 1'b1 && reg_ack_before !== 1'b1) begin
      reg_ack_request = -1;
      if (reg_req_before === 1'b1) begin
        reg_ack_request = request_before;
      end else if (judged && judging && reg_judging) begin
        fail($sformatf("reg_ack rose on a clk_reg edge that saw reg_req low (%0d of %0d requests done)", rq_done, rq_tail));
      end
    end
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
    request_before = reg_state == 1 ? rq_head : -1;
  endfunction

  function automatic void sample_reg();
    bit early;
    bit second;
    bit hidden;

    // first and second clk_reg edge after a fall of rst_reg_n
    early = reg_reset_fell && reg_edges == reg_fall_edges;
    second = reg_low_due || (reg_reset_fell && !early);
    reg_low_due = early;
    reg_reset_fell = 1'b0;
    hidden = !early && reg_edges < hidden_until_edge;
    check_ack_rise(!early);

    // pins low at the second edge (Interface, section 8)
    if (second && !hidden && judging && reg_judging) begin
      if (reg_ack !== 1'b0) fail("reg_ack not low at the second clk_reg edge after rst_reg_n fell");
      if (reg_rdata !== 32'h0) fail($sformatf("reg_rdata %h at the second clk_reg edge after rst_reg_n fell", reg_rdata));
    end

    if (!rst_reg_n && !edge_sampling) begin
      reg_low_samples++;
      // later samples in the reset, at power-on from the fourth
      if (judging && !early && !second && (reg_judging || reg_low_samples >= 4)) begin
        if (reg_ack !== 1'b0) fail("reg_ack not low during rst_reg_n");
        if (reg_rdata !== 32'h0) fail($sformatf("reg_rdata %h during rst_reg_n", reg_rdata));
      end
      if (reg_low_samples >= 3) reg_judging = 1'b1;
      return;
    end
    reg_low_samples = 0;
    if (!judging || !reg_judging) return;

    // held low behind a pulse that an edge saw
    if (reg_hold_low) begin
      if (reg_ack === 1'b1 && reg_state == 1 && reg_ack_request == rq_head) begin
        reg_hold_low = 1'b0;
      end else if (!second && (reg_ack !== 1'b0 || reg_rdata !== 32'h0)) begin
        fail($sformatf("reg_ack %b reg_rdata %h after rst_reg_n, before the first access behind it was acknowledged",
                       reg_ack, reg_rdata));
      end
    end

    if (hidden && (reg_ack !== 1'b0 || reg_rdata !== 32'h0)) begin
      fail($sformatf("reg_ack %b reg_rdata %h within two clk_reg edges of a pulse that no edge saw", reg_ack, reg_rdata));
    end
    if (!early && $isunknown({reg_ack, reg_rdata})) fail("unknown value on reg_ack or reg_rdata");
    if (!early && reg_ack !== 1'b1 && reg_rdata !== 32'h0) fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));

    // At the first edge after a fall the requester still ends a handshake
    // whose reg_ack it sees low, but takes no acknowledge there.
    if (early && reg_ack !== 1'b0) return;
    case (reg_state)
      0: if (reg_ack !== 1'b1) begin
        stale_ack_samples = 0;
      end else if (reg_ack_request < 0 || reg_ack_request >= rq_head) begin
        fail("reg_ack high without a request");
      end else begin
        stale_ack_samples++;
        if (stale_ack_samples == 1) stale_acks++;
        if (stale_ack_samples > STALE_ACK_SAMPLES) begin
          fail($sformatf("reg_ack of a request cut by rst_reg_n still high %0d clk_reg cycles after reg_req fell",
                         stale_ack_samples));
          stale_ack_samples = 0;
        end
      end
      1: begin
        if (reg_ack === 1'b1) begin
          if (!reg_ack_seen && reg_ack_request >= 0 && reg_ack_request != rq_head) begin
            fail($sformatf("reg_ack of an earlier request taken by the %s to %03h",
                           reg_write ? "write" : "read", reg_addr));
          end
          if (!reg_ack_seen) finish_request(rq_head % MAX_REQUESTS, reg_rdata);
          else check_held_rdata();
          reg_ack_seen = 1'b1;
        end else if (reg_ack_seen) begin
          // the acknowledge is only hidden, and shows again after the pulse
          if (!hidden && !early) begin
            fail($sformatf("reg_ack fell while reg_req is high for the request to %03h", reg_addr));
            reg_ack_seen = 1'b0;
          end
        end else if (++reg_wait > 200) begin
          fail($sformatf("no reg_ack for the request to %03h", reg_addr));
          reg_wait = 0;
        end
      end
      default: begin
        if (reg_ack !== 1'b1) begin
          rq_head++;
          rq_done++;
          reg_state = 0;
        end else begin
          check_held_rdata();
          if (++reg_wait > 200) begin
            fail("reg_ack stays high after reg_req fell");
            reg_wait = 0;
          end
        end
      end
    endcase
  endfunction

  always @(posedge reg_ack) reg_ack_rise = $realtime;
  always @(negedge rst_reg_n) begin
    reg_reset_fell = 1'b1;
    reg_fall_edges = reg_edges;
  end

  always @(posedge clk_reg) begin
    if (rst_reg_n !== 1'b1) reg_hold_low = 1'b1;
  end

  always @(posedge rst_reg_n) begin
    if (reg_edges == reg_fall_edges) hidden_until_edge = reg_edges + 2;
  end

  initial begin : clock_register
    clk_reg = 1'b0;
    #3.217ns;
    forever begin
      clk_reg = 1'b1;
      reg_edges++;
      reg_edge_ps = REG_START_PS + longint'(reg_edges - 1) * REG_PERIOD_PS;
      if (reg_edges == clear_edge) clear_edge_cycle = (reg_edge_ps - clk_edge_ps) % period_ps == 0 ? -1 : cycle + 1;
      #2ns;
      drive_reg();
      #3ns;
      clk_reg = 1'b0;
      #3ns;
      sample_reg();
      #2ns;
    end
  end

  task automatic reg_wait_idle();
    while (rq_done < rq_tail) @(posedge clk_reg);
  endtask

  task automatic reg_write_word(logic [11:0] address, logic [31:0] data);
    reg_enqueue(1'b1, address, data, CHECK_NONE, '0, '0);
    reg_wait_idle();
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected);
    reg_enqueue(1'b0, address, '0, CHECK_EQUAL, expected, expected);
    reg_wait_idle();
  endtask

  task automatic reg_read_word(logic [11:0] address, output logic [31:0] value);
    int slot;
    slot = rq_tail % MAX_REQUESTS;
    reg_enqueue(1'b0, address, '0, CHECK_NONE, '0, '0);
    reg_wait_idle();
    value = rq_result[slot];
  endtask

  // ==========================================================================
  // Tables
  // ==========================================================================

  function automatic bit register_mapped(logic [11:0] address);
    return address <= REG_ETHRESH || address[11:4] == 8'h01 || address == REG_LAMBDA_ACTIVE
           || address[11:4] == 8'h03;
  endfunction

  function automatic logic [7:0] weight_of(logic [143:0] tables, int k);
    return tables[16 + 8 * k +: 8];
  endfunction

  // Writes only the registers whose shadow differs, then commits.
  function automatic void queue_tables(logic [143:0] target);
    if (target[15:0] != shadow_tables[15:0]) begin
      reg_enqueue(1'b1, REG_LAMBDA, {16'h0, target[15:0]}, CHECK_NONE, '0, '0);
    end
    for (int k = 0; k < 16; k++) begin
      if (weight_of(target, k) != weight_of(shadow_tables, k)) begin
        reg_enqueue(1'b1, REG_WEIGHT + 12'(k), {24'h0, weight_of(target, k)}, CHECK_NONE, '0, '0);
      end
    end
    shadow_tables = target;
    reg_enqueue(1'b1, REG_COMMIT, next_random(CH_SCENE), CHECK_NONE, '0, '0);
    committed_tables = target;
  endfunction

  function automatic void queue_readback();
    reg_enqueue(1'b0, REG_LAMBDA_ACTIVE, '0, CHECK_EQUAL, {16'h0, committed_tables[15:0]}, '0);
    for (int k = 0; k < 16; k += 5) begin
      reg_enqueue(1'b0, REG_WEIGHT_ACTIVE + 12'(k), '0, CHECK_EQUAL,
                  {24'h0, weight_of(committed_tables, k)}, '0);
    end
    reg_enqueue(1'b0, REG_LAMBDA, '0, CHECK_EQUAL, {16'h0, shadow_tables[15:0]}, '0);
  endfunction

  // Shadow writes with no commit; bits above a register's width are set too.
  function automatic void queue_junk();
    logic [31:0] junk;
    int k;
    junk = next_random(CH_SCENE);
    reg_enqueue(1'b1, REG_LAMBDA, junk, CHECK_NONE, '0, '0);
    shadow_tables[15:0] = junk[15:0];
    k = next_random(CH_SCENE) % 16;
    junk = next_random(CH_SCENE);
    reg_enqueue(1'b1, REG_WEIGHT + 12'(k), junk, CHECK_NONE, '0, '0);
    shadow_tables[16 + 8 * k +: 8] = junk[7:0];
    reg_enqueue(1'b0, REG_LAMBDA, '0, CHECK_EQUAL, {16'h0, shadow_tables[15:0]}, '0);
    reg_enqueue(1'b0, REG_WEIGHT + 12'(k), '0, CHECK_EQUAL, {24'h0, junk[7:0]}, '0);
  endfunction

  // A CTU may start once its tables are committed; they are programmed while
  // the previous CTU streams in, after that CTU has taken its own.
  task automatic program_tables(int generation);
    for (int n = 0; n < ctu_total; n++) begin
      while (generation == case_generation && ((n > 0 && !src_first_done[n - 1]) || n >= table_hold_from)) begin
        @(posedge clk_reg);
      end
      if (generation != case_generation) return;
      if (tables_mem[n] != committed_tables) begin
        queue_tables(tables_mem[n]);
        if (table_readback) queue_readback();
        reg_wait_idle();
      end else if (shadow_junk) begin
        queue_junk();
        reg_wait_idle();
      end
      if (generation != case_generation) return;
      tables_ready[n] = 1'b1;
    end
  endtask

  // ==========================================================================
  // Early termination threshold
  // ==========================================================================

  function automatic bit below_flag(logic [31:0] cost, logic [31:0] threshold, bit unsplit);
    longint limit;
    limit = {32'h0, threshold};
    if (unsplit) limit = 4 * limit;
    if (limit > 64'hFFFF_FFFF) limit = 64'hFFFF_FFFF;
    return {32'h0, cost} < limit;
  endfunction

  function automatic int open_threshold(logic [31:0] value);
    if (threshold_total >= MAX_THRESHOLDS) begin
      fail("too many ETHRESH writes to follow");
      return -1;
    end
    threshold_raise[threshold_total] = $realtime;
    threshold_ack[threshold_total] = -1;
    threshold_value[threshold_total] = value;
    threshold_in_force[threshold_total] = 1'b1;
    threshold_decided[threshold_total] = 1'b0;
    threshold_dropped[threshold_total] = 1'b0;
    threshold_total++;
    return threshold_total - 1;
  endfunction

  function automatic void cut_threshold(int entry);
    threshold_in_force[entry] = 1'b0;
    threshold_cut = entry;
    threshold_cuts++;
    threshold_before_cut = threshold_now;
    $display("note: ETHRESH write of %h cut by rst_reg_n at cycle %0d", threshold_value[entry], cycle);
  endfunction

  // The first access acknowledged after a cut write must read ETHRESH. The
  // value it shows holds from its acknowledge on.
  function automatic void decide_threshold(int slot, logic [31:0] value);
    int entry;
    int decided;
    entry = threshold_cut;
    threshold_cut = -1;
    threshold_ack[entry] = reg_ack_rise;
    if (rq_write[slot] || rq_addr[slot] != REG_ETHRESH) begin
      fail($sformatf("access to %03h came first after the cut ETHRESH write, so no read decides it", rq_addr[slot]));
      return;
    end
    if (value !== threshold_before_cut && value !== threshold_value[entry]) return;
    decided = open_threshold(value);
    if (decided < 0) return;
    threshold_raise[decided] = threshold_raise[entry];
    threshold_ack[decided] = reg_ack_rise;
    threshold_decided[decided] = 1'b1;
    threshold_dropped[decided] = value != threshold_value[entry];
    threshold_now = value;
    $display("note: the cut ETHRESH write %0s, read at cycle %0d",
             value == threshold_value[entry] ? "took effect" : "was dropped", cycle);
  endfunction

  // Both resets together
  function automatic void clear_threshold();
    int entry;
    entry = open_threshold(32'h0);
    if (entry < 0) return;
    threshold_ack[entry] = $realtime;
    threshold_now = 32'h0;
  endfunction

  // Values of ETHRESH that a record may carry: the one in force when the
  // last beat of its candidate was accepted, and that of every write raised
  // before the record left but not acknowledged before that last beat
  function automatic void threshold_choices(realtime last, realtime leave);
    realtime base_ack;
    bit known;
    choice[0] = 32'h0;
    choice_base = -1;
    base_ack = -1;
    for (int e = 0; e < threshold_total; e++) begin
      if (threshold_in_force[e] && threshold_ack[e] >= 0 && threshold_ack[e] < last && threshold_ack[e] >= base_ack) begin
        choice[0] = threshold_value[e];
        choice_base = e;
        base_ack = threshold_ack[e];
      end
    end
    choice_total = 1;
    for (int e = 0; e < threshold_total; e++) begin
      if (threshold_raise[e] < leave && (threshold_ack[e] < 0 || threshold_ack[e] >= last)) begin
        known = 1'b0;
        for (int c = 0; c < choice_total; c++) known |= choice[c] == threshold_value[e];
        if (!known) begin
          choice[choice_total] = threshold_value[e];
          choice_total++;
        end
      end
    end
  endfunction

  function automatic string group_name(int group);
    case (group)
      AIM_QUAD_EQUAL:    return "record with a quadrant cost equal to ETHRESH";
      AIM_QUAD_BELOW:    return "record with a quadrant cost one below ETHRESH";
      AIM_QUAD_ABOVE:    return "record with a quadrant cost one above ETHRESH";
      AIM_UNSPLIT_EQUAL: return "record with an unsplit cost equal to 4 x ETHRESH";
      AIM_UNSPLIT_BELOW: return "record with an unsplit cost one below 4 x ETHRESH";
      AIM_UNSPLIT_ABOVE: return "record with an unsplit cost one above 4 x ETHRESH";
      AIM_SATURATED:     return "unsplit record with 4 x ETHRESH over 2^32-1";
      GROUP_WINDOW:      return "record inside an ETHRESH write window";
      GROUP_DECIDED:     return "record after the read that decides a cut ETHRESH write";
      GROUP_DROPPED:     return "record after the read that shows a cut ETHRESH write dropped";
      default:           return "record whose last beat just follows an ETHRESH acknowledge";
    endcase
  endfunction

  // Bit 44 of every record that left, against each value it may carry
  function automatic void judge_thresholds();
    int hits [GROUP_KINDS];
    int quadrant;
    int unsplit;
    int flagged;
    bit may_clear;
    bit may_set;
    logic [63:0] record;
    longint cost;
    longint limit;
    string values;
    hits = '{default: 0};
    quadrant = 0;
    unsplit = 0;
    flagged = 0;
    for (int r = 0; r < judged_total && error_count < MAX_ERRORS; r++) begin
      record = judged_record[r];
      threshold_choices(judged_last[r], judged_leave[r]);
      may_clear = 1'b0;
      may_set = 1'b0;
      for (int c = 0; c < choice_total; c++) begin
        if (below_flag(record[31:0], choice[c], record[45])) may_set = 1'b1;
        else may_clear = 1'b1;
      end
      if (record[45]) unsplit++;
      else quadrant++;
      if (record[44]) flagged++;
      if (record[44] ? !may_set : !may_clear) begin
        values = $sformatf("%h", choice[0]);
        for (int c = 1; c < choice_total; c++) values = {values, $sformatf(" or %h", choice[c])};
        fail($sformatf("best-update record %h (CTU %0d %0s cost %0d) left at cycle %0d with bit 44 %b, but ETHRESH %0s gives %b",
                       record, record[61:48], record[45] ? "unsplit" : $sformatf("stream %0d", record[47:46]),
                       record[31:0], judged_cycle[r], record[44], values, !record[44]));
      end

      // exact edges
      if (choice_total > 1) begin
        hits[GROUP_WINDOW]++;
      end else begin
        if (choice_base >= 0 && threshold_decided[choice_base]) hits[GROUP_DECIDED]++;
        if (choice_base >= 0 && threshold_dropped[choice_base]) hits[GROUP_DROPPED]++;

        // Times are kept to 1 ns in Verilator, hence the extra nanosecond
        if (choice_base >= 0 && !threshold_decided[choice_base]
            && judged_last[r] - threshold_ack[choice_base] <= PROMPT_CYCLES * period_ps / 1000.0 + 1.0) begin
          hits[GROUP_PROMPT]++;
        end
        cost = {32'h0, record[31:0]};
        limit = {32'h0, choice[0]};
        if (record[45]) begin
          limit = 4 * limit;
          if (limit > 64'hFFFF_FFFF) hits[AIM_SATURATED]++;
          else if (cost == limit) hits[AIM_UNSPLIT_EQUAL]++;
          else if (cost + 1 == limit) hits[AIM_UNSPLIT_BELOW]++;
          else if (cost == limit + 1) hits[AIM_UNSPLIT_ABOVE]++;
        end else begin
          if (cost == limit) hits[AIM_QUAD_EQUAL]++;
          else if (cost + 1 == limit) hits[AIM_QUAD_BELOW]++;
          else if (cost == limit + 1) hits[AIM_QUAD_ABOVE]++;
        end
      end
    end

    $display("ETHRESH below checks: %0d records, %0d quadrant, %0d unsplit, %0d flagged, %0d inside a write window",
             judged_total, quadrant, unsplit, flagged, hits[GROUP_WINDOW]);
    $display("ETHRESH exact edges: quadrant equal %0d, one below %0d, one above %0d; unsplit equal %0d, one below %0d, one above %0d, limit over 2^32-1 %0d; decided after a cut write %0d, of them dropped %0d; just after an acknowledge %0d",
             hits[AIM_QUAD_EQUAL], hits[AIM_QUAD_BELOW], hits[AIM_QUAD_ABOVE], hits[AIM_UNSPLIT_EQUAL],
             hits[AIM_UNSPLIT_BELOW], hits[AIM_UNSPLIT_ABOVE], hits[AIM_SATURATED], hits[GROUP_DECIDED],
             hits[GROUP_DROPPED], hits[GROUP_PROMPT]);
    if (judged_total == 0) begin
      fail("no best-update record was checked against ETHRESH");
      groups_missed = 1'b1;
    end
    for (int group = 0; group < GROUP_KINDS; group++) begin
      if (expected_groups[group] && hits[group] == 0) begin
        fail($sformatf("no %0s was checked", group_name(group)));
        groups_missed = 1'b1;
      end
    end
  endfunction

  // The expected record whose candidate starts soonest but still at least
  // margin beats ahead on its stream (the latest share for an unsplit
  // record), and the ETHRESH value that sets up the aimed relation for it
  function automatic int aim_target(int aim, int margin, output logic [31:0] value, output int lead);
    logic [31:0] cost;
    logic [31:0] aimed;
    bit unsplit;
    bit fits;
    int ahead;
    int candidate;
    int target;
    value = 32'h0;
    lead = -1;
    target = -1;
    for (int u = 0; u < update_total; u++) begin
      cost = updates_mem[u][31:0];
      unsplit = updates_mem[u][45];
      case (aim)
        AIM_QUAD_EQUAL: begin
          fits = !unsplit;
          aimed = cost;
        end
        AIM_QUAD_BELOW: begin
          fits = !unsplit && cost != 32'hFFFF_FFFF;
          aimed = cost + 1;
        end
        AIM_QUAD_ABOVE: begin
          fits = !unsplit && cost != 32'h0;
          aimed = cost - 1;
        end
        AIM_UNSPLIT_EQUAL: begin
          fits = unsplit && cost[1:0] == 2'd0;
          aimed = cost >> 2;
        end
        AIM_UNSPLIT_BELOW: begin
          fits = unsplit && cost[1:0] == 2'd3 && cost != 32'hFFFF_FFFF;
          aimed = (cost >> 2) + 1;
        end
        AIM_UNSPLIT_ABOVE: begin
          fits = unsplit && cost[1:0] == 2'd1;
          aimed = cost >> 2;
        end
        default: begin
          // the low bits are those of the cost, so a limit that wraps
          // instead of saturating falls to or under it
          fits = unsplit && cost != 32'hFFFF_FFFF;
          aimed = 32'h4000_0000 | (cost >> 2);
        end
      endcase
      ahead = -MAX_BEATS;
      for (int q = 0; q < 4; q++) begin
        candidate = record_candidate[u][q];
        if (candidate >= 0 && candidate_head[q][candidate] - st_pos[q] > ahead) begin
          ahead = candidate_head[q][candidate] - st_pos[q];
        end
      end
      fits &= u >= update_next[update_key(updates_mem[u])];
      if (fits && ahead >= margin && (target < 0 || ahead < lead)) begin
        target = u;
        lead = ahead;
        value = aimed;
      end
    end
    return target;
  endfunction

  // One write before the traffic of a case
  function automatic void aim_now(int aim);
    int target;
    int lead;
    logic [31:0] value;
    target = aim_target(aim, 0, value, lead);
    if (target < 0) begin
      fail($sformatf("case %s offers no %0s", case_name, group_name(aim)));
      return;
    end
    reg_enqueue(1'b1, REG_ETHRESH, value, CHECK_NONE, '0, '0);
    $display("note: ETHRESH %h for record %h", value, updates_mem[target]);
  endfunction

  // The nearest quadrant record whose candidate has not started and whose
  // CTU has its tables, with the stream and the beat before which it waits
  function automatic int next_quadrant_record(output int q, output int last);
    int target;
    int lead;
    int ahead;
    int stream;
    target = -1;
    lead = 0;
    for (int u = 0; u < update_total; u++) begin
      if (updates_mem[u][45] || u < update_next[update_key(updates_mem[u])]) continue;
      if (!tables_ready[updates_mem[u][61:48]]) continue;
      stream = int'(updates_mem[u][47:46]);
      ahead = candidate_head[stream][record_candidate[u][stream]] - st_pos[stream];
      if (ahead >= 0 && (target < 0 || ahead < lead)) begin
        target = u;
        lead = ahead;
        q = stream;
        last = candidate_head[stream][record_candidate[u][stream]] + 95;
      end
    end
    return target;
  endfunction

  // The nearest quadrant record waits before the last beat of its candidate
  // while an ETHRESH write is carried out. The beat is offered two cycles
  // after reg_ack is seen high, so that only the written value applies. The
  // value gives the record the flag that the value before it does not, so a
  // value that comes into force late shows in the record.
  task automatic aim_at_acknowledge(int generation);
    int target;
    int q;
    int last;
    int index;
    logic [31:0] cost;
    logic [31:0] value;
    longint start;
    target = next_quadrant_record(q, last);
    if (target < 0 || updates_mem[target][31:0] == 32'hFFFF_FFFF) begin
      fail($sformatf("case %s offers no quadrant record for a write held to its last beat", case_name));
      return;
    end
    cost = updates_mem[target][31:0];
    value = below_flag(cost, threshold_now, 1'b0) ? cost : cost + 1;
    st_stop[q] = last;
    start = cycle;
    while (generation == case_generation && st_pos[q] != last) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("stream %0d never reached beat %0d for the held ETHRESH write", q, last));
        st_stop[q] = MAX_BEATS;
        return;
      end
    end
    if (generation != case_generation) return;

    index = rq_tail;
    reg_enqueue(1'b1, REG_ETHRESH, value, CHECK_NONE, '0, '0);
    while (!(rq_head == index && reg_ack === 1'b1)) @(posedge clk);
    repeat (2) @(posedge clk);
    st_stop[q] = MAX_BEATS;
    $display("note: ETHRESH %h acknowledged at cycle %0d, last beat of the candidate of record %h offered at %0d",
             value, cycle - 2, updates_mem[target], cycle);
  endtask

  // Writes during the traffic of a case. Each write sets up one aim for the
  // record it can reach soonest, once that record's candidate starts from
  // margin to reach beats ahead, and the next write waits until the record
  // has left or its CTU is decided. A write is planned only while no other
  // request waits, since table writes ahead of it could hold it past the
  // last beat of the record. A margin a few beats under 0 puts the
  // acknowledge shortly before that last beat, where a value that comes
  // into force late would show.
  task automatic aim_thresholds(int generation, int margin, int reach);
    bit [AIM_KINDS-1:0] open;
    int target;
    int lead;
    int best_target;
    int best_lead;
    int best_aim;
    logic [31:0] value;
    logic [31:0] best_value;
    int key;
    longint start;
    open = '0;
    for (int a = 0; a < aim_total; a++) open[aim_list[a]] = 1'b1;
    while (open != '0 && generation == case_generation) begin
      while (rq_done < rq_tail && generation == case_generation) @(posedge clk_reg);
      best_target = -1;
      best_lead = 0;
      best_aim = 0;
      best_value = 32'h0;
      for (int aim = 0; aim < AIM_KINDS; aim++) begin
        if (open[aim]) begin
          target = aim_target(aim, margin, value, lead);
          if (target >= 0 && (best_target < 0 || lead < best_lead)) begin
            best_target = target;
            best_lead = lead;
            best_aim = aim;
            best_value = value;
          end
        end
      end
      if (best_target < 0) break;
      if (best_lead > reach) begin
        @(posedge clk);
        continue;
      end
      open[best_aim] = 1'b0;
      reg_enqueue(1'b1, REG_ETHRESH, best_value, CHECK_NONE, '0, '0);
      $display("note: ETHRESH %h written from cycle %0d for record %h", best_value, cycle, updates_mem[best_target]);
      key = update_key(updates_mem[best_target]);
      start = cycle;
      while (generation == case_generation && update_next[key] <= best_target
             && summary_ctu <= int'(updates_mem[best_target][61:48]) && cycle - start < 20000) begin
        @(posedge clk);
      end
    end
    for (int aim = 0; aim < AIM_KINDS; aim++) begin
      if (open[aim]) $display("note: no %0s left to aim at", group_name(aim));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic set_rst_n(bit level);
    rst_n_request = level;
    rst_n_change = 1'b1;
    while (rst_n_change) @(posedge clk);
  endtask

  // Both resets from time 0; rst_n is released by the run, after the inputs
  // of its first case are offered.
  task automatic power_on_reset();
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (6) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  task automatic check_counters();
    reg_expect(REG_CTU_COUNT, ctu_total);
    reg_expect(REG_STATUS, {22'h0, expected_status});
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // With recon_ready held high, a CTU's 384 reconstruction beats leave
  // within READOUT_LIMIT cycles of its first beat.
  function automatic void check_readout_span();
    int span;
    if (readout_beats % 384 == 0) readout_first = cycle;
    if (readout_beats % 384 == 383) begin
      span = int'(cycle - readout_first) + 1;
      if (span > readout_worst) readout_worst = span;
      if (readout_checked && span > READOUT_LIMIT)
        fail($sformatf("CTU %0d reconstruction took %0d cycles from its first beat, over %0d",
                       readout_beats / 384, span, READOUT_LIMIT));
    end
    readout_beats++;
  endfunction

  task automatic run_workload();
    real per_candidate;
    int candidates;
    int last;
    start_case("workload");
    readout_checked = 1'b1;
    expected_groups[AIM_QUAD_EQUAL] = 1'b1;
    set_rst_n(1'b1);
    wait_case_done(30000);
    check_counters();
    if (readout_worst == 0) fail("reconstruction readout not measured");
    $display("note: reconstruction readout took at most %0d cycles per CTU", readout_worst);
    last = ctu_total - 1;
    candidates = 0;
    for (int c = 3; c <= last; c++) candidates += candidates_in_ctu[0][c];
    if (summary_a_cycle[2] < 0 || summary_a_cycle[last] < 0 || candidates == 0) begin
      fail("throughput not measured");
      return;
    end
    per_candidate = real'(summary_a_cycle[last] - summary_a_cycle[2]) / real'(candidates);
    $display("FIGURE cycles_per_candidate %0.2f", per_candidate);
    if (per_candidate > CANDIDATE_CYCLES_LIMIT)
      fail($sformatf("%0.2f cycles per candidate, over %0.0f", per_candidate, CANDIDATE_CYCLES_LIMIT));
    $display("FIGURE fill_cycles %0d", summary_a_cycle[0] - first_source_cycle);
    $display("FIGURE drain_cycles %0d", last_output_cycle - last_candidate_cycle);
  endtask

  // The decision port stalls from the close of CTU n - 1 until CTU n has been
  // closed for SUMMARY_WAIT cycles and every stream has sent its first
  // unsplit share of CTU n + 1. Both summaries then wait, and records of CTU
  // n + 1 have replaced every waiting record of CTU n, so no record may come
  // between the two summaries (Interface, section 6.3).
  task automatic summary_stall(int ctu);
    int share [4];
    int ready_pct;
    longint start;
    bit waiting;
    for (int q = 0; q < 4; q++) begin
      share[q] = -1;
      for (int i = 0; i < stream_total[q] && share[q] < 0; i++) begin
        if (beat_head[q][i] && beat_ctu[q][i] == ctu + 1 && !stream_word(q, i)[191] && stream_word(q, i)[189]) begin
          share[q] = i + 95;
        end
      end
      if (share[q] < 0) fail($sformatf("no unsplit share of CTU %0d on stream %0d", ctu + 1, q));
    end

    while (!(closed_cycle[0][ctu - 1] >= 0 && closed_cycle[1][ctu - 1] >= 0
             && closed_cycle[2][ctu - 1] >= 0 && closed_cycle[3][ctu - 1] >= 0)) @(posedge clk);
    dec_stall = MAX_CYCLES;
    start = cycle;
    do begin
      @(posedge clk);
      waiting = summary_waiting(ctu, cycle);
      for (int q = 0; q < 4; q++) waiting &= st_pos[q] > share[q];
    end while (!waiting && cycle - start < 10000);
    if (!waiting) fail($sformatf("streams did not pass CTU %0d during the decision port stall", ctu + 1));
    repeat (64) @(posedge clk);
    $display("note: decision port stalled from cycle %0d to %0d, summaries of CTUs %0d and %0d waiting",
             start, cycle, ctu - 1, ctu);

    ready_pct = dec_ready_pct;
    dec_ready_pct = 100;
    dec_stall = 0;
    while (summary_ctu <= ctu) @(posedge clk);
    dec_ready_pct = ready_pct;
  endtask

  // The last CTU starts once the summaries before it have left. The decision
  // port then stalls from before the costs of its final candidates until long
  // after its summary must be waiting, so the summary leaves ahead of the
  // records still waiting (Interface, section 6.3). Only the beat held in the
  // port may precede it.
  task automatic run_backpressure();
    int last;
    recon_ready_pct = 50;
    dec_ready_pct = 35;
    stall_start_pct = 4;
    src_gap_pct = 5;
    st_gap_pct = 5;
    strict_records = 1'b0;
    start_case("backpressure");
    aim_now(AIM_UNSPLIT_ABOVE);
    expected_groups[AIM_UNSPLIT_ABOVE] = 1'b1;
    expected_groups[GROUP_WINDOW] = 1'b1;
    last = ctu_total - 1;
    src_ctu_limit = last - 1;
    for (int q = 0; q < 4; q++) begin
      st_ctu_limit[q] = last - 1;
      st_stop[q] = stream_total[q] - 96;
    end
    set_rst_n(1'b1);
    summary_stall(2);
    while (summary_ctu < last) @(posedge clk);
    src_ctu_limit = MAX_CTUS;
    for (int q = 0; q < 4; q++) st_ctu_limit[q] = MAX_CTUS;

    // stall with every stream before its final candidate
    while (!(st_pos[0] == st_stop[0] && st_pos[1] == st_stop[1] && st_pos[2] == st_stop[2]
             && st_pos[3] == st_stop[3])) @(posedge clk);
    dec_stall = MAX_CYCLES;
    repeat (2) @(posedge clk);
    for (int q = 0; q < 4; q++) st_stop[q] = MAX_BEATS;
    while (!(st_pos[0] == stream_total[0] && st_pos[1] == stream_total[1]
             && st_pos[2] == stream_total[2] && st_pos[3] == stream_total[3])) @(posedge clk);

    // the records held back by the stall meet a new ETHRESH
    reg_enqueue(1'b1, REG_ETHRESH, ~threshold_now, CHECK_NONE, '0, '0);
    repeat (300) @(posedge clk);
    records_ahead = 0;
    dec_stall = 0;
    while (summary_a_cycle[last] < 0) @(posedge clk);
    $display("note: %0d best-update records of CTU %0d left after the stall, ahead of its summary",
             records_ahead, last);
    if (records_ahead > 1) begin
      fail($sformatf("%0d best-update records of CTU %0d left ahead of its waiting summary",
                     records_ahead, last));
    end
    wait_case_done(30000);
    check_counters();
  endtask

  function automatic int first_beat_of(int q, int ctu);
    for (int i = 0; i < stream_total[q]; i++) begin
      if (beat_ctu[q][i] >= ctu) return i;
    end
    return stream_total[q];
  endfunction

  function automatic void show_starts(int ctu);
    $display("note: CTU %0d first taken on streams 0-3 at cycles %0d %0d %0d %0d", ctu,
             ctu_start_cycle[0][ctu], ctu_start_cycle[1][ctu], ctu_start_cycle[2][ctu],
             ctu_start_cycle[3][ctu]);
  endfunction

  function automatic bit streams_at(int ctu);
    bit ready;
    ready = 1'b1;
    for (int q = 0; q < 4; q++) begin
      ready &= st_pos[q] < stream_total[q] && beat_ctu[q][st_pos[q]] >= ctu;
    end
    return ready;
  endfunction

  task automatic run_offsets();
    start_case("offsets");
    aim_now(AIM_UNSPLIT_BELOW);
    expected_groups[AIM_UNSPLIT_BELOW] = 1'b1;
    for (int q = 0; q < 4; q++) st_ctu_limit[q] = -1;
    set_rst_n(1'b1);

    // streams tens of cycles apart once the first source is in place
    while (quad_done_cycle[0][3] < 0) @(posedge clk);
    repeat (300) @(posedge clk);
    for (int q = 0; q < 4; q++) begin
      st_delay[q] = 40 * q;
      st_ctu_limit[q] = 1;
    end

    // streams one cycle apart, then in the reverse order
    for (int ctu = 2; ctu < 4; ctu++) begin
      while (!streams_at(ctu)) @(posedge clk);
      for (int q = 0; q < 4; q++) begin
        st_delay[q] = ctu == 2 ? q : 3 - q;
        st_ctu_limit[q] = ctu;
      end
    end

    // CTU 4 starts together on every stream with all slots free, so that
    // its slots are taken in the order the case plans
    while (!streams_at(4)) @(posedge clk);
    wait_drained(3, 3000);
    for (int q = 0; q < 4; q++) st_ctu_limit[q] = MAX_CTUS;
    wait_case_done(30000);
    for (int ctu = 0; ctu < 5; ctu++) show_starts(ctu);
    check_counters();
    queue_shares();
  endtask

  // The queues case follows rst_n alone. Each of its CTUs starts on one
  // stream while the others wait at their first beat of it, until that
  // stream has closed it and its last cost has reached the partition. The
  // partition then holds five unresolved shares when the first verdict
  // comes. The gaps after last beats let a first beat enter the event
  // queue in the cycle that the cost of the candidate before it leaves.
  task automatic queue_shares();
    longint start;
    int lead;
    set_rst_n(1'b0);
    repeat (8) @(posedge clk);
    drivers_on = 1'b0;
    src_pending = 1'b0;
    st_pending = '{default: 1'b0};
    repeat (40) @(posedge clk);
    start_case("queues");
    for (int q = 0; q < 4; q++) st_ctu_limit[q] = -1;
    sweep_gaps = 1'b1;
    set_rst_n(1'b1);

    for (int ctu = 0; ctu < ctu_total; ctu++) begin
      lead = ctu % 4;
      start = cycle;
      while (!streams_at(ctu)) begin
        @(posedge clk);
        if (cycle - start > 5000) begin
          fail($sformatf("streams do not reach CTU %0d of case queues", ctu));
          dump_state();
          return;
        end
      end
      st_ctu_limit[lead] = ctu;
      while (closed_cycle[lead][ctu] < 0) begin
        @(posedge clk);
        if (cycle - start > 5000) begin
          fail($sformatf("stream %0d does not close CTU %0d of case queues alone", lead, ctu));
          dump_state();
          return;
        end
      end
      repeat (40) @(posedge clk);
      for (int q = 0; q < 4; q++) st_ctu_limit[q] = ctu;
      $display("note: queues CTU %0d closed by stream %0d alone at cycle %0d, the others follow", ctu, lead,
               closed_cycle[lead][ctu]);
    end
    wait_case_done(30000);
    sweep_gaps = 1'b0;
    $display("note: gaps of %0d to %0d cycles after %0d/%0d/%0d/%0d last beats", SWEEP_FIRST,
             SWEEP_FIRST + SWEEP_SPAN - 1, sweep_count[0], sweep_count[1], sweep_count[2], sweep_count[3]);
    check_counters();
  endtask

  task automatic run_early();
    src_hold = 1;
    start_case("early");
    aim_now(AIM_QUAD_ABOVE);
    expected_groups[AIM_QUAD_ABOVE] = 1'b1;
    expected_groups[GROUP_PROMPT] = 1'b1;
    src_ctu_limit = 1;
    set_rst_n(1'b1);
    repeat (600) @(posedge clk);
    src_hold = 0;

    // the source of CTU 2 comes only after every stream has offered CTU 2
    while (!(streams_at(2) && cand_valid == 4'b1111)) @(posedge clk);
    repeat (300) @(posedge clk);
    src_ctu_limit = MAX_CTUS;
    $display("note: source of CTU 2 offered at cycle %0d, after its candidates", cycle);
    aim_at_acknowledge(case_generation);
    wait_case_done(30000);
    show_starts(0);
    show_starts(2);
    check_counters();
  endtask

  // Every weight register is read back after a write, each shadow bit at 0
  // and at 1, with bits above the register's width set on write. No clk
  // traffic runs meanwhile, so the stall watchdog restarts at each pass.
  task automatic check_weight_registers();
    logic [7:0]  pattern;
    logic [31:0] data;
    for (int pass = 0; pass < 2; pass++) begin
      last_transfer_cycle = cycle;
      for (int k = 0; k < 16; k++) begin
        pattern = {4'(k), ~4'(k)};
        if (pass == 1) pattern = ~pattern;
        data = next_random(CH_REGISTER) | 32'h8000_0100;
        data[7:0] = pattern;
        reg_enqueue(1'b1, REG_WEIGHT + 12'(k), data, CHECK_NONE, '0, '0);
        shadow_tables[16 + 8 * k +: 8] = pattern;
      end
      for (int k = 0; k < 16; k++) begin
        reg_enqueue(1'b0, REG_WEIGHT + 12'(k), '0, CHECK_EQUAL, {24'h0, weight_of(shadow_tables, k)}, '0);
      end
      if (pass == 0) begin
        reg_enqueue(1'b1, REG_COMMIT, next_random(CH_REGISTER), CHECK_NONE, '0, '0);
        committed_tables = shadow_tables;
        for (int k = 0; k < 16; k++) begin
          reg_enqueue(1'b0, REG_WEIGHT_ACTIVE + 12'(k), '0, CHECK_EQUAL,
                      {24'h0, weight_of(committed_tables, k)}, '0);
        end
      end
      reg_wait_idle();
      last_transfer_cycle = cycle;
    end
  endtask

  task automatic run_tables();
    set_rst_n(1'b1);

    // register map before any traffic, from a requester slow to lower reg_req
    reg_release_max = 12;
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_COMMIT, 32'h0);
    reg_expect(REG_UNMAPPED, 32'h0);
    reg_expect(12'h040, 32'h0);
    reg_expect(12'hFFF, 32'h0);

    // address decode
    // Every address one bit away from a single register lies outside the
    // map and reads 0, so a register that also answers there is caught.
    // The sweep moves no data, so the stall watchdog waits for it.
    sweeping = 1'b1;
    for (int register = 0; register <= 5; register++) begin
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        logic [11:0] neighbour;
        neighbour = 12'(register) ^ (12'd1 << bit_index);
        if (!register_mapped(neighbour)) begin
          reg_enqueue(1'b0, neighbour, '0, CHECK_EQUAL, 32'h0, 32'h0);
        end
      end
    end
    reg_wait_idle();
    last_transfer_cycle = cycle;
    sweeping = 1'b0;
    reg_write_word(REG_LAMBDA_ACTIVE, 32'h0000_1234);
    reg_write_word(REG_WEIGHT_ACTIVE + 12'd3, 32'h0000_0011);
    reg_write_word(REG_ID, 32'h0);
    reg_write_word(REG_CTU_COUNT, 32'h0000_0005);
    reg_write_word(12'h7FF, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTU_COUNT, 32'h0);
    reg_expect(REG_LAMBDA_ACTIVE, {16'h0, committed_tables[15:0]});
    reg_expect(REG_WEIGHT_ACTIVE + 12'd3, {24'h0, weight_of(committed_tables, 3)});
    reg_expect(REG_LAMBDA, {16'h0, shadow_tables[15:0]});
    reg_expect(REG_WEIGHT + 12'd15, {24'h0, weight_of(shadow_tables, 15)});
    reg_expect(REG_STATUS, 32'h0);

    // ETHRESH keeps all 32 bits, and neither an unmapped write nor a commit
    // touches it
    reg_expect(REG_ETHRESH, 32'h0);
    reg_write_word(REG_ETHRESH, 32'hAAAA_5555);
    reg_expect(REG_ETHRESH, 32'hAAAA_5555);
    reg_write_word(REG_ETHRESH, 32'h5555_AAAA);
    reg_expect(REG_ETHRESH, 32'h5555_AAAA);
    reg_write_word(REG_UNMAPPED, 32'hFFFF_FFFF);
    reg_expect(REG_UNMAPPED, 32'h0);
    reg_write_word(REG_COMMIT, 32'hFFFF_FFFF);
    committed_tables = shadow_tables;
    reg_expect(REG_ETHRESH, 32'h5555_AAAA);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_LAMBDA_ACTIVE, {16'h0, committed_tables[15:0]});
    reg_release_max = 0;
    check_weight_registers();

    table_readback = 1'b1;
    shadow_junk = 1'b1;
    start_case("tables");
    aim_list[0] = AIM_QUAD_EQUAL;
    aim_list[1] = AIM_QUAD_BELOW;
    aim_list[2] = AIM_QUAD_ABOVE;
    aim_list[3] = AIM_UNSPLIT_EQUAL;
    aim_total = 4;
    for (int a = 0; a < aim_total; a++) expected_groups[aim_list[a]] = 1'b1;
    fork
      aim_thresholds(case_generation, 96, MAX_BEATS);
    join_none
    wait_case_done(30000);
    check_counters();
    reg_expect(REG_LAMBDA_ACTIVE, {16'h0, committed_tables[15:0]});
    reg_expect(REG_LAMBDA, {16'h0, shadow_tables[15:0]});
    reg_expect(REG_ETHRESH, threshold_now);
    reciprocal_entries();
  endtask

  // The reciprocal case follows rst_n alone. Every cost it makes leaves in a
  // best-update record, so an entry of the reciprocal table that is off by
  // one shows there.
  task automatic reciprocal_entries();
    // The tables case alone takes most of MAX_CYCLES, so the limit restarts.
    cycle_limit = cycle + MAX_CYCLES;
    set_rst_n(1'b0);
    repeat (8) @(posedge clk);
    drivers_on = 1'b0;
    src_pending = 1'b0;
    st_pending = '{default: 1'b0};
    repeat (40) @(posedge clk);
    start_case("reciprocal");
    set_rst_n(1'b1);
    wait_case_done(30000);
    check_counters();
  endtask

  task automatic run_reset_main();
    logic [31:0] junk;
    logic [143:0] committed_before;
    start_case("reset_a");
    aim_now(AIM_QUAD_BELOW);
    expected_groups[AIM_QUAD_BELOW] = 1'b1;
    set_rst_n(1'b1);
    while (summary_ctu < 1) @(posedge clk);
    reg_expect(REG_STATUS, {22'h0, status_through(0)});
    reg_expect(REG_CTU_COUNT, 32'h1);

    // a shadow write that is never committed
    junk = next_random(CH_SCENE);
    reg_write_word(REG_LAMBDA, junk);
    shadow_tables[15:0] = junk[15:0];

    // rst_n in mid-CTU with a write in flight
    while (!(summary_ctu >= 2 && st_pos[0] >= first_beat_of(0, 2) + 150)) @(posedge clk);
    junk = next_random(CH_SCENE);
    reg_enqueue(1'b1, REG_WEIGHT + 12'd7, junk, CHECK_NONE, '0, '0);
    shadow_tables[16 + 8 * 7 +: 8] = junk[7:0];
    while (reg_req !== 1'b1) @(posedge clk);
    repeat (2) @(posedge clk);
    committed_before = committed_tables;
    set_rst_n(1'b0);
    $display("note: rst_n asserted at cycle %0d, stream 0 at beat %0d, register request %0s",
             cycle, st_pos[0], reg_ack === 1'b1 ? "acknowledged" : "in flight");
    repeat (8) @(posedge clk);
    drivers_on = 1'b0;
    src_pending = 1'b0;
    st_pending = '{default: 1'b0};

    // a request raised during the reset waits for its end
    repeat (40) @(posedge clk);
    reg_enqueue(1'b0, REG_LAMBDA_ACTIVE, '0, CHECK_EQUAL, {16'h0, committed_before[15:0]}, '0);
    repeat (250) @(posedge clk);

    // every port is offered a transfer in the first cycle after the reset
    rst_n_request = 1'b1;
    rst_n_change = 1'b1;
    start_case("reset_b");
    if (!tables_ready[0]) fail("case reset_b must start with the committed tables");
    while (rst_n_change) @(posedge clk);
    $display("note: rst_n released at cycle %0d", cycle);
    if (!watch_source_after_reset) fail("source not offered in the first cycle after rst_n");
    reg_enqueue(1'b0, REG_ETHRESH, '0, CHECK_EQUAL, threshold_now, '0);
    reg_enqueue(1'b0, REG_CTU_COUNT, '0, CHECK_EQUAL, 32'h0, '0);
    reg_enqueue(1'b0, REG_STATUS, '0, CHECK_EQUAL, 32'h0, '0);
    reg_enqueue(1'b0, REG_LAMBDA, '0, CHECK_EQUAL, {16'h0, shadow_tables[15:0]}, '0);
    reg_wait_idle();
    wait_case_done(30000);
    check_counters();
    threshold_resets();
  endtask

  // rst_n alone, then both resets together, on the idle engine, each
  // followed by a read of ETHRESH in the first clk_reg cycle after it
  task automatic threshold_resets();
    logic [31:0] kept;
    kept = threshold_now;
    if (kept == 32'h0) fail("ETHRESH must be set before the resets");
    set_rst_n(1'b0);
    repeat (20) @(posedge clk);
    set_rst_n(1'b1);
    reg_expect(REG_ETHRESH, kept);

    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    set_rst_n(1'b0);
    repeat (6) @(posedge clk_reg);
    clear_threshold();
    shadow_tables = POWER_ON_TABLES;
    committed_tables = POWER_ON_TABLES;
    set_rst_n(1'b1);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_expect(REG_ETHRESH, 32'h0);
    reg_expect(REG_LAMBDA_ACTIVE, {16'h0, POWER_ON_TABLES[15:0]});
    $display("note: ETHRESH %h kept after rst_n alone and cleared after both resets", kept);
  endtask

  // rst_reg_n cuts an ETHRESH write, and the read after it decides which
  // value holds. The caller holds back table writes, so that no other
  // access comes between. A late cut falls after two clk_reg edges have
  // sampled the request, an early one before the first, where a host side
  // that is reset at once never sees it. The candidate of the nearest
  // quadrant record waits before its last beat until the read is done, so
  // that the record takes the decided value.
  task automatic cut_threshold_write(bit early);
    logic [31:0] value;
    logic [31:0] inverted;
    int cuts;
    int target;
    int q;
    int last;
    while (rq_done != rq_tail) @(posedge clk);
    target = next_quadrant_record(q, last);
    if (target < 0) begin
      fail("no quadrant record left for a cut ETHRESH write");
      return;
    end
    st_stop[q] = last;
    while (st_pos[q] != last) @(posedge clk);

    value = threshold_now;
    inverted = ~value;
    cuts = threshold_cuts;
    reg_enqueue(1'b1, REG_ETHRESH, inverted, CHECK_NONE, '0, '0);
    while (!(reg_req === 1'b1 && rq_head == rq_tail - 1)) @(posedge clk);
    if (!early) begin
      @(posedge clk_reg);
      @(posedge clk_reg);
    end
    #1ns;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    @(negedge clk_reg);
    #2ns;
    rst_reg_n = 1'b1;
    reg_enqueue(1'b0, REG_ETHRESH, '0, CHECK_EITHER, value, inverted);
    reg_wait_idle();
    if (threshold_cuts == cuts) fail("the ETHRESH write was acknowledged before rst_reg_n");
    st_stop[q] = MAX_BEATS;
    $display("note: record %h held to the read of ETHRESH", updates_mem[target]);
  endtask

  // --------------------------------------------------------------------------
  // Accesses cut by short rst_reg_n pulses
  // --------------------------------------------------------------------------

  int cut_writes_kept;
  int cut_writes_dropped;
  int cuts_acknowledged;
  int next_delayed;

  // clk_reg edges from the one after which a read of ID is raised to the one
  // after which the requester is idle again
  task automatic measure_access(output int edges);
    int index;
    reg_wait_idle();
    @(posedge clk_reg);
    index = rq_tail;
    reg_enqueue(1'b0, REG_ID, '0, CHECK_EQUAL, ID_VALUE, '0);
    edges = 0;
    while (rq_done <= index) begin
      @(posedge clk_reg);
      edges++;
    end
  endtask

  // An access raised 2 ns after clk_reg edge 0 is cut by an rst_reg_n pulse
  // that exactly the edges phase to phase + width - 1 see low. The pulse
  // falls and rises 3 ns after an edge, once the requester has driven, so
  // the requester lowers reg_req on the first edge in the pulse and raises
  // the next request on the first edge behind it that leaves reg_ack low.
  // That next access is a write of LAMBDA or a read of ID, followed by reads
  // of LAMBDA and of the weight register that a cut write aimed at.
  task automatic cut_access(bit cut_write, int width, int phase, bit next_write);
    int index;
    int next;
    int weight;
    int weight_read;
    int errors;
    int waited;
    logic [31:0] data;
    logic [7:0] previous;
    logic [15:0] lambda;
    errors = error_count;
    weight = (cut_writes_kept + cut_writes_dropped) % 16;
    previous = weight_of(shadow_tables, weight);
    data = next_random(CH_REGISTER);
    data[7:0] = ~previous;

    @(posedge clk_reg);
    index = rq_tail;
    if (cut_write) reg_enqueue(1'b1, REG_WEIGHT + 12'(weight), data, CHECK_NONE, '0, '0);
    else reg_enqueue(1'b0, REG_LAMBDA, '0, CHECK_EQUAL, {16'h0, shadow_tables[15:0]}, '0);
    #3ns;
    if (!(reg_req === 1'b1 && rq_head == index)) fail("cut access not raised after its clk_reg edge");
    repeat (phase - 1) @(posedge clk_reg);
    if (phase > 1) #3ns;
    rst_reg_n = 1'b0;

    next = rq_tail;
    lambda = shadow_tables[15:0];
    if (next_write) begin
      lambda = 16'(next_random(CH_REGISTER));
      if (lambda == shadow_tables[15:0]) lambda = ~lambda;
      reg_enqueue(1'b1, REG_LAMBDA, {16'hFFFF, lambda}, CHECK_NONE, '0, '0);
    end else begin
      reg_enqueue(1'b0, REG_ID, '0, CHECK_EQUAL, ID_VALUE, '0);
    end
    repeat (width) @(posedge clk_reg);
    #3ns;
    rst_reg_n = 1'b1;

    // next request
    waited = 0;
    forever begin
      @(posedge clk_reg);
      #3ns;
      if (reg_req === 1'b1 && rq_head == next) break;
      if (reg_ack !== 1'b1 || waited == STALE_ACK_SAMPLES) begin
        fail("access after the rst_reg_n pulse not raised once reg_ack is low");
        break;
      end
      waited++;
    end
    if (waited > 0) next_delayed++;

    // A cut write whose reg_ack rose is in the table registers
    reg_enqueue(1'b0, REG_LAMBDA, '0, CHECK_EQUAL, {16'h0, lambda}, '0);
    weight_read = rq_tail;
    if (!cut_write) reg_enqueue(1'b0, REG_WEIGHT + 12'(weight), '0, CHECK_EQUAL, {24'h0, previous}, '0);
    else if (reg_ack_request == index) reg_enqueue(1'b0, REG_WEIGHT + 12'(weight), '0, CHECK_EQUAL, {24'h0, data[7:0]}, '0);
    else reg_enqueue(1'b0, REG_WEIGHT + 12'(weight), '0, CHECK_EITHER, {24'h0, previous}, {24'h0, data[7:0]});
    if (reg_ack_request == index) cuts_acknowledged++;
    reg_wait_idle();
    if (reg_ack !== 1'b0 || rq_head != rq_tail) fail("register handshake not at rest after the accesses behind a cut");

    shadow_tables[15:0] = lambda;
    data = rq_result[weight_read % MAX_REQUESTS];
    shadow_tables[16 + 8 * weight +: 8] = data[7:0];
    if (cut_write && data[7:0] == previous) cut_writes_dropped++;
    else if (cut_write) cut_writes_kept++;
    if (error_count > errors) begin
      $display("  in the %0s cut at edge %0d by a pulse over %0d edges, with a %0s behind it",
               cut_write ? "write" : "read", phase, width, next_write ? "write" : "read");
    end
  endtask

  // Every phase of a write and of a read, from the edge that first samples
  // the request to two edges after the requester is idle again, with pulses
  // over one and over two clk_reg edges. Nothing moves on the clk ports, so
  // the stall watchdog waits.
  task automatic cut_every_phase();
    int span;
    sweeping = 1'b1;
    cut_writes_kept = 0;
    cut_writes_dropped = 0;
    cuts_acknowledged = 0;
    next_delayed = 0;
    measure_access(span);
    for (int kind = 0; kind < 2; kind++) begin
      for (int width = 1; width <= 2; width++) begin
        for (int phase = 1; phase <= span + 2; phase++) begin
          for (int next_write = 0; next_write < 2; next_write++) begin
            cut_access(kind == 0, width, phase, next_write == 1);
          end
        end
      end
    end
    last_transfer_cycle = cycle;
    sweeping = 1'b0;
    $display("note: %0d accesses cut at edges 1 to %0d of a %0d-edge access, by pulses over 1 and 2 clk_reg edges; cut writes took effect %0d times, dropped %0d",
             2 * 2 * (span + 2) * 2, span + 2, span, cut_writes_kept, cut_writes_dropped);
    $display("note: %0d cut accesses acknowledged, %0d with reg_ack still high after the pulse, %0d of them into its first cycle",
             cuts_acknowledged, stale_acks, next_delayed);
  endtask

  // --------------------------------------------------------------------------
  // Accesses cut by pulses that one clk_reg edge sees
  // --------------------------------------------------------------------------

  int edge_cuts;
  int edge_writes_kept;
  int edge_writes_dropped;

  // An access raised 2 ns after clk_reg edge 0 is cut by an rst_reg_n pulse
  // that falls 1 ns before edge phase and rises 1 ps after it. The requester
  // raises the next access 0.65 ns after that edge, ahead of its usual drive
  // point, so that the port sees reg_req high at both edges. The next access
  // is a write of LAMBDA and its read-back, or a read of ID followed by a
  // read of LAMBDA. The cut access is a write or read of LAMBDA as well, so
  // a cut write carried out late would show in the read-back.
  task automatic cut_at_edge(bit cut_write, int phase, bit next_write);
    int index;
    int next;
    int cut;
    int lambda_read;
    int errors;
    logic [15:0] cut_lambda;
    logic [15:0] lambda;
    logic [31:0] data;
    errors = error_count;
    cut_lambda = 16'(next_random(CH_REGISTER));
    if (cut_lambda == shadow_tables[15:0]) cut_lambda = ~cut_lambda;
    lambda = 16'(next_random(CH_REGISTER));
    while (lambda == shadow_tables[15:0] || lambda == cut_lambda) lambda++;

    @(posedge clk_reg);
    index = rq_tail;
    if (cut_write) reg_enqueue(1'b1, REG_LAMBDA, {16'hFFFF, cut_lambda}, CHECK_NONE, '0, '0);
    else reg_enqueue(1'b0, REG_LAMBDA, '0, CHECK_EQUAL, {16'h0, shadow_tables[15:0]}, '0);
    #3ns;
    if (!(reg_req === 1'b1 && rq_head == index)) fail("cut access not raised after its clk_reg edge");
    if (phase > 1) begin
      repeat (phase - 1) @(posedge clk_reg);
      #9ns;
    end else begin
      #6ns;
    end

    // pulse over one edge
    rst_reg_n = 1'b0;
    next = rq_tail;
    if (next_write) reg_enqueue(1'b1, REG_LAMBDA, {16'hFFFF, lambda}, CHECK_NONE, '0, '0);
    else reg_enqueue(1'b0, REG_ID, '0, CHECK_EQUAL, ID_VALUE, '0);
    @(posedge clk_reg);
    #1ps;
    rst_reg_n = 1'b1;

    // Next access in the same cycle. The pins need not be low yet, because
    // the requester's sample of this edge came before the fall.
    #649ps;
    cut = restart_after_pulse();
    if (!(reg_req === 1'b1 && rq_head == next)) fail("access after the rst_reg_n pulse not raised in its cycle");
    if (cut >= 0) edge_cuts++;

    // LAMBDA read-back. A cut write that the requester saw acknowledged
    // before the pulse is in the table registers.
    lambda_read = rq_tail;
    if (next_write) begin
      reg_enqueue(1'b0, REG_LAMBDA, '0, CHECK_EQUAL, {16'h0, lambda}, '0);
    end else if (!cut_write) begin
      lambda = shadow_tables[15:0];
      reg_enqueue(1'b0, REG_LAMBDA, '0, CHECK_EQUAL, {16'h0, lambda}, '0);
    end else if (cut < 0) begin
      lambda = cut_lambda;
      reg_enqueue(1'b0, REG_LAMBDA, '0, CHECK_EQUAL, {16'h0, lambda}, '0);
    end else begin
      reg_enqueue(1'b0, REG_LAMBDA, '0, CHECK_EITHER, {16'h0, shadow_tables[15:0]}, {16'h0, cut_lambda});
    end
    reg_wait_idle();
    repeat (2) @(posedge clk_reg);
    #9ns;
    if (reg_req !== 1'b0 || reg_ack !== 1'b0 || reg_rdata !== 32'h0 || rq_head != rq_tail) begin
      fail("register handshake not at rest after the accesses behind a pulse");
    end

    data = rq_result[lambda_read % MAX_REQUESTS];
    if (cut_write && !next_write && cut >= 0) begin
      lambda = data[15:0];
      if (lambda == cut_lambda) edge_writes_kept++;
      else edge_writes_dropped++;
    end
    shadow_tables[15:0] = lambda;
    if (error_count > errors) begin
      $display("  in the %0s cut at edge %0d by a pulse that edge alone sees, with a %0s behind it",
               cut_write ? "write" : "read", phase, next_write ? "write" : "read");
    end
  endtask

  // Every phase of a write and of a read, as in cut_every_phase, each
  // followed once by a write and once by a read
  task automatic cut_every_edge();
    int span;
    sweeping = 1'b1;
    edge_cuts = 0;
    edge_writes_kept = 0;
    edge_writes_dropped = 0;
    measure_access(span);
    for (int kind = 0; kind < 2; kind++) begin
      for (int phase = 1; phase <= span + 2; phase++) begin
        for (int next_write = 0; next_write < 2; next_write++) begin
          cut_at_edge(kind == 0, phase, next_write == 1);
        end
      end
    end
    last_transfer_cycle = cycle;
    sweeping = 1'b0;
    $display("note: %0d accesses cut at edges 1 to %0d of a %0d-edge access by pulses one edge sees, next access raised in the same cycle; %0d cut before reg_ack, cut writes took effect %0d times, dropped %0d",
             2 * 2 * (span + 2), span + 2, span, edge_cuts, edge_writes_kept, edge_writes_dropped);
  endtask

  // --------------------------------------------------------------------------
  // Pulses that no clk_reg edge sees
  // --------------------------------------------------------------------------

  // Called 3 ns after a clk_reg edge, once the requester has driven. The
  // pulse ends 3 ns before its sample.
  task automatic unseen_pulse();
    rst_reg_n = 1'b0;
    #2ns;
    rst_reg_n = 1'b1;
  endtask

  // The requester holds reg_req on a read of ID while reg_ack is high. The
  // pulse hides reg_ack and reg_rdata at the sample after the next edge, and
  // the second edge shows them again. The sample of its own cycle is left
  // alone.
  task automatic hidden_read_ack();
    int index;
    int answers;
    reg_wait_idle();
    @(posedge clk_reg);
    index = rq_tail;
    answers = reg_answers;
    reg_enqueue(1'b0, REG_ID, '0, CHECK_EQUAL, ID_VALUE, '0);
    #3ns;
    reg_release_wait = 1000;
    while (!(rq_head == index && reg_ack_seen)) @(posedge clk_reg);

    #3ns;
    if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE) begin
      fail($sformatf("read 004: reg_ack %b reg_rdata %h before the pulse", reg_ack, reg_rdata));
    end
    unseen_pulse();
    @(posedge clk_reg);
    #8ns;
    if (reg_ack !== 1'b0 || reg_rdata !== 32'h0) begin
      fail($sformatf("read 004: reg_ack %b reg_rdata %h at the sample after the first edge behind the pulse",
                     reg_ack, reg_rdata));
    end
    @(posedge clk_reg);
    #8ns;
    if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE) begin
      fail($sformatf("read 004: reg_ack %b reg_rdata %h at the sample after the second edge behind the pulse",
                     reg_ack, reg_rdata));
    end
    if (!(reg_state == 1 && reg_ack_seen && rq_head == index)) fail("read 004 not held through the pulse");

    reg_release_wait = 0;
    reg_wait_idle();
    if (reg_answers - answers != 1) fail($sformatf("read 004 answered %0d times", reg_answers - answers));
  endtask

  // A write of LAMBDA raised 2 ns after clk_reg edge 0 is hit by the pulse
  // after edge phase. No pulse is given once the requester has seen
  // reg_ack, because it would then lower reg_req while reg_ack is hidden.
  task automatic hidden_write(int phase, output bit hit, output bit acknowledged);
    int index;
    int answers;
    int errors;
    logic [15:0] lambda;
    errors = error_count;
    lambda = 16'(next_random(CH_REGISTER));
    if (lambda == shadow_tables[15:0]) lambda = ~lambda;
    reg_wait_idle();
    @(posedge clk_reg);
    index = rq_tail;
    answers = reg_answers;
    reg_enqueue(1'b1, REG_LAMBDA, {16'hFFFF, lambda}, CHECK_NONE, '0, '0);
    #3ns;
    if (!(reg_req === 1'b1 && rq_head == index)) fail("write not raised after its clk_reg edge");
    repeat (phase) @(posedge clk_reg);

    hit = rq_head == index && !reg_ack_seen;
    #3ns;
    acknowledged = hit && reg_ack === 1'b1;
    if (hit) unseen_pulse();
    reg_wait_idle();
    if (reg_answers - answers != 1) fail($sformatf("write 000 answered %0d times", reg_answers - answers));
    if (reg_ack_request != index) fail("reg_ack of the write not raised for it");

    reg_expect(REG_LAMBDA, {16'h0, lambda});
    shadow_tables[15:0] = lambda;
    if (error_count > errors) $display("  in the write hit at edge %0d by a pulse that no edge sees", phase);
  endtask

  // Pulses at every edge of a write, up to the one that raises reg_ack
  task automatic hide_every_edge();
    int phase;
    int writes;
    bit hit;
    bit acknowledged;
    sweeping = 1'b1;
    hidden_read_ack();

    // The clocks drift, so reg_ack can come an edge earlier than in the
    // write before. A write seen acknowledged ahead of its pulse is tried
    // again at the same edge.
    phase = 1;
    writes = 0;
    acknowledged = 1'b0;
    while (!acknowledged && writes < 16) begin
      hidden_write(phase, hit, acknowledged);
      writes++;
      if (hit) phase++;
    end
    if (!acknowledged) fail("no pulse that no edge sees fell while reg_ack of the write was high");
    last_transfer_cycle = cycle;
    sweeping = 1'b0;
    $display("note: pulses that no clk_reg edge sees hid reg_ack of a held read of ID up to the second edge after them, and hit a write of LAMBDA at each of edges 1 to %0d (%0d writes), the last with reg_ack high, each checked for a single answer",
             phase - 1, writes);
  endtask

  // --------------------------------------------------------------------------
  // Requests lowered behind a pulse that no clk_reg edge sees
  // --------------------------------------------------------------------------

  localparam int PULSE_SHAPES = 4;

  // where a pulse fell in the handshake
  localparam int PLACE_WAITING  = 0;
  localparam int PLACE_RISEN    = 1;
  localparam int PLACE_LOWERING = 2;
  localparam int PLACE_RELEASED = 3;
  localparam int PLACE_ACCESS   = 4;
  localparam int PLACES         = 5;

  int release_reads;
  int release_writes;
  int release_places   [PLACES];
  int release_lowering [4];

  // A read of ID is held hold clk_reg cycles after the requester sees its
  // reg_ack, and a read or write of LAMBDA follows on the sample that sees
  // reg_ack low. One pulse that no edge sees lies in the cycle after edge
  // phase, counted from the edge after which ID is raised, or from the
  // first edge after which reg_ack of ID is high where from_rise is set.
  // Returns that edge relative to the rise (-1 before it), the place of the
  // pulse, and whether the requester had seen reg_ack of LAMBDA when it fell.
  task automatic release_trial(int hold, bit write, bit from_rise, int phase, int shape,
                               output int offset, output int place, output bit past);
    int id;
    int access;
    int errors;
    int base;
    int edges;
    int rise_edge;
    int pulse_edge;
    int released;
    int raised;
    realtime start;
    realtime width;
    logic [15:0] lambda;
    errors = error_count;

    // The requester drives 2 ns and samples 8 ns after an edge. The shapes
    // fall before its drive, after it, after its sample, and over both.
    case (shape)
      0:       begin start = 0.5ns; width = 0.1ns; end
      1:       begin start = 2.4ns; width = 1.1ns; end
      2:       begin start = 8.9ns; width = 0.1ns; end
      default: begin start = 0.5ns; width = 9.0ns; end
    endcase
    lambda = shadow_tables[15:0];
    if (write) begin
      lambda = 16'(next_random(CH_REGISTER));
      if (lambda == shadow_tables[15:0]) lambda = ~lambda;
    end

    // The write is read back as soon as its reg_ack is seen low
    reg_wait_idle();
    base = reg_edges;
    id = rq_tail;
    access = id + 1;
    reg_enqueue(1'b0, REG_ID, '0, CHECK_EQUAL, ID_VALUE, '0);
    if (write) reg_enqueue(1'b1, REG_LAMBDA, {16'hFFFF, lambda}, CHECK_NONE, '0, '0);
    reg_enqueue(1'b0, REG_LAMBDA, '0, CHECK_EQUAL, {16'h0, lambda}, '0);
    #3ns;
    if (!(reg_req === 1'b1 && rq_head == id)) fail("read 004 not raised after its clk_reg edge");
    reg_release_wait = hold;

    // cycle of the pulse, with reg_ack looked at ahead of every shape
    edges = 0;
    rise_edge = -1;
    pulse_edge = -1;
    while (pulse_edge < 0 && edges < 100) begin
      @(posedge clk_reg);
      edges++;
      #0.4ns;
      if (rise_edge < 0 && rq_head == id && reg_ack === 1'b1) rise_edge = edges;
      if (from_rise ? rise_edge >= 0 && edges == rise_edge + phase : edges == phase) pulse_edge = edges;
    end
    if (pulse_edge < 0) fail("no reg_ack of the read of ID to place a pulse after");

    #(start - 0.4ns);
    past = rq_head > access || (rq_head == access && reg_state != 0 && reg_ack_seen);
    rst_reg_n = 1'b0;
    #width;
    rst_reg_n = 1'b1;

    reg_wait_idle();
    if (reg_ack !== 1'b0 || rq_head != rq_tail) fail("register handshake not at rest after the accesses behind a pulse");
    shadow_tables[15:0] = lambda;

    offset = rise_edge < 0 ? -1 : pulse_edge - rise_edge;
    released = rq_released_at[id % MAX_REQUESTS] - base;
    raised = rq_raised_at[access % MAX_REQUESTS] - base;
    if (rise_edge < 0) place = PLACE_WAITING;
    else if (pulse_edge == released - 1) place = PLACE_LOWERING;
    else if (pulse_edge < released) place = PLACE_RISEN;
    else if (pulse_edge < raised) place = PLACE_RELEASED;
    else place = PLACE_ACCESS;
    release_places[place]++;
    if (place == PLACE_LOWERING) release_lowering[hold]++;
    if (write) release_writes++;
    else release_reads++;
    if (error_count > errors) begin
      $display("  in the %0s of LAMBDA behind a read of ID held %0d cycles, pulse of %0.1f ns at %0.1f ns after edge %0d; reg_ack of ID rose at edge %0d, reg_req fell after edge %0d",
               write ? "write" : "read", hold, width, start, pulse_edge, rise_edge, released);
    end
  endtask

  // Every cycle from the raise of ID to the acknowledge of LAMBDA, with no
  // hold. Before reg_ack of ID rises and once LAMBDA is up a hold changes
  // nothing, so holds of 1 to 3 cycles take the cycles from that rise to the
  // first one with LAMBDA up. The pulse shapes take turns, except in the cycle
  // before reg_req falls, which gets each of them.
  task automatic release_every_edge();
    int shape;
    int phase;
    int offset;
    int place;
    bit past;
    bit finished;
    sweeping = 1'b1;
    edge_sampling = 1'b1;
    cycle_limit = cycle + MAX_CYCLES;
    release_reads = 0;
    release_writes = 0;
    release_places = '{default: 0};
    release_lowering = '{default: 0};
    shape = 0;
    for (int hold = 0; hold < 4; hold++) begin
      for (int write = 0; write < 2; write++) begin
        phase = 0;
        if (hold == 0) begin
          offset = -1;
          while (offset < 0) begin
            phase++;
            release_trial(hold, write == 1, 1'b0, phase, shape, offset, place, past);
            shape = (shape + 1) % PULSE_SHAPES;
          end
          phase = 0;
        end

        finished = 1'b0;
        while (!finished && phase < 40) begin
          if (phase == hold) begin
            for (int each = 0; each < PULSE_SHAPES; each++) begin
              release_trial(hold, write == 1, 1'b1, phase, each, offset, place, past);
            end
          end else begin
            release_trial(hold, write == 1, 1'b1, phase, shape, offset, place, past);
            shape = (shape + 1) % PULSE_SHAPES;
          end
          finished = hold == 0 ? past : place == PLACE_ACCESS;
          phase++;
        end
      end
      if (release_lowering[hold] == 0) fail($sformatf("no pulse fell in the cycle before reg_req of ID fell, held %0d cycles", hold));
    end
    edge_sampling = 1'b0;
    last_transfer_cycle = cycle;
    sweeping = 1'b0;
    $display("note: %0d pulses that no clk_reg edge sees, 0.1 to 9 ns wide, in the handshakes of a read of ID and of the read (%0d) or write (%0d) of LAMBDA raised once its reg_ack is seen low: %0d before reg_ack of ID rose, %0d after it, %0d in the cycle before reg_req of ID fell (%0d, %0d, %0d, %0d with it held 0 to 3 cycles), %0d before the raise of LAMBDA, %0d with LAMBDA up",
             release_reads + release_writes, release_reads, release_writes, release_places[PLACE_WAITING],
             release_places[PLACE_RISEN], release_places[PLACE_LOWERING], release_lowering[0], release_lowering[1],
             release_lowering[2], release_lowering[3], release_places[PLACE_RELEASED], release_places[PLACE_ACCESS]);
  endtask

  task automatic run_reset_reg();
    logic [31:0] junk;
    logic [31:0] value;
    logic [31:0] again;
    logic [15:0] lambda_before;
    int transfers;
    int weight;
    cycle_limit = LONG_CYCLES;
    table_hold_from = 2;
    start_case("reset_reg");
    aim_now(AIM_QUAD_EQUAL);
    expected_groups[AIM_QUAD_EQUAL] = 1'b1;
    expected_groups[GROUP_WINDOW] = 1'b1;
    expected_groups[GROUP_DECIDED] = 1'b1;
    set_rst_n(1'b1);
    while (summary_ctu < 1) @(posedge clk);

    // an ETHRESH write cut before the host side samples it, while the
    // tables of CTU 2 wait
    cut_threshold_write(1'b1);

    // rst_reg_n with a shadow write in flight
    junk = next_random(CH_SCENE);
    lambda_before = shadow_tables[15:0];
    reg_enqueue(1'b1, REG_LAMBDA, junk, CHECK_NONE, '0, '0);
    while (reg_req !== 1'b1) @(posedge clk);
    @(posedge clk_reg);
    @(posedge clk_reg);
    #1ns;
    rst_reg_n = 1'b0;
    $display("note: rst_reg_n asserted at cycle %0d, register request %0s", cycle,
             reg_ack === 1'b1 ? "acknowledged" : "in flight");
    transfers = transfer_count;
    repeat (30) @(posedge clk_reg);
    if (transfer_count == transfers) fail("no transfer on the clk ports during rst_reg_n");
    @(negedge clk_reg);
    #2ns;
    rst_reg_n = 1'b1;

    // the write took effect whole or not at all, and stays so
    reg_enqueue(1'b0, REG_ETHRESH, '0, CHECK_EQUAL, threshold_now, '0);
    reg_enqueue(1'b0, REG_LAMBDA, '0, CHECK_EITHER, {16'h0, lambda_before}, {16'h0, junk[15:0]});
    reg_wait_idle();
    value = rq_result[(rq_tail - 1) % MAX_REQUESTS];
    shadow_tables[15:0] = value[15:0];
    $display("note: the write in flight at rst_reg_n %0s", value[15:0] == junk[15:0] ? "took effect" : "was dropped");
    reg_expect(REG_LAMBDA_ACTIVE, {16'h0, committed_tables[15:0]});
    repeat (20) @(posedge clk_reg);
    reg_read_word(REG_LAMBDA, again);
    if (again !== value) fail($sformatf("LAMBDA changed from %h to %h after rst_reg_n", value, again));

    // A pulse of two clk_reg edges ends before the host side drops the write,
    // so the engine side still carries it out. The requester has meanwhile
    // set up a weight read, and the write must keep its own address.
    weight = 1 + next_random(CH_SCENE) % 15;
    junk = next_random(CH_SCENE);
    junk[7:0] = ~weight_of(shadow_tables, weight);
    lambda_before = shadow_tables[15:0];
    reg_enqueue(1'b1, REG_LAMBDA, junk, CHECK_NONE, '0, '0);
    reg_enqueue(1'b0, REG_WEIGHT + 12'(weight), '0, CHECK_EQUAL,
                {24'h0, weight_of(shadow_tables, weight)}, '0);
    while (reg_req !== 1'b1) @(posedge clk);
    @(posedge clk_reg);
    #1ns;
    rst_reg_n = 1'b0;
    repeat (2) @(posedge clk_reg);
    #5ns;
    rst_reg_n = 1'b1;
    reg_enqueue(1'b0, REG_LAMBDA, '0, CHECK_EITHER, {16'h0, lambda_before}, {16'h0, junk[15:0]});
    reg_wait_idle();
    value = rq_result[(rq_tail - 1) % MAX_REQUESTS];
    shadow_tables[15:0] = value[15:0];
    $display("note: the write in flight at the short rst_reg_n %0s",
             value[15:0] == junk[15:0] ? "took effect" : "was dropped");
    reg_expect(REG_WEIGHT + 12'(weight), {24'h0, weight_of(shadow_tables, weight)});

    // rst_reg_n while reg_ack of a read is high, with reg_req held into the
    // reset
    reg_enqueue(1'b0, REG_ID, '0, CHECK_EQUAL, ID_VALUE, '0);
    while (reg_req !== 1'b1) @(posedge clk);
    reg_release_wait = 1000;
    while (reg_ack !== 1'b1) @(posedge clk);

    // Asserted 1 ns before a clk_reg edge, so that the host side is in reset
    // by the fourth sample, while reg_req is still seen high at that edge
    repeat (2) @(posedge clk_reg);
    #9ns;
    if (reg_rdata !== ID_VALUE) fail($sformatf("read 004: reg_rdata %h before rst_reg_n", reg_rdata));
    rst_reg_n = 1'b0;
    repeat (8) @(posedge clk_reg);
    #1ns;
    rst_reg_n = 1'b1;
    reg_expect(REG_ID, ID_VALUE);

    // an ETHRESH write cut after the host side sampled it, once every CTU
    // has its tables
    table_hold_from = MAX_CTUS;
    while (!tables_ready[ctu_total - 1]) @(posedge clk);
    cut_threshold_write(1'b0);
    wait_case_done(30000);
    check_counters();
    reg_expect(REG_ETHRESH, threshold_now);
    cut_every_phase();
    cut_every_edge();
    hide_every_edge();
    release_every_edge();
  endtask

  // --------------------------------------------------------------------------
  // STATUS clears timed against the raise of a flag
  // --------------------------------------------------------------------------

  // Bit 8 of CTU 2 and bit 9 of CTU 4 of the errors case each meet a write
  // of 1. Its offset runs from summary beat A of the CTU to the first clk
  // edge after the clk_reg edge that samples the request. The CTU starts
  // on a drained engine in a chosen cycle, so that its summary follows by
  // the same number of cycles in every replay and the offset is exact.
  localparam int CLEAR_TARGETS = 2;
  localparam int CLEAR_REPLAYS = 16;
  localparam int CLEAR_LATE    = 48;

  int     clear_ctu       [CLEAR_TARGETS];
  int     clear_bit       [CLEAR_TARGETS];
  longint clear_lead      [CLEAR_TARGETS];
  int     clear_offset    [CLEAR_TARGETS];
  int     clear_kept      [CLEAR_TARGETS];
  int     clear_lost      [CLEAR_TARGETS];
  bit     clear_kept_seen [CLEAR_TARGETS];
  bit     clear_lost_seen [CLEAR_TARGETS];
  int     clear_early     [CLEAR_TARGETS];
  int     sticky_resets;

  function automatic bit clears_found();
    bit found;
    found = 1'b1;
    for (int t = 0; t < CLEAR_TARGETS; t++) begin
      found &= clear_kept_seen[t] && clear_lost_seen[t] && clear_lost[t] - clear_kept[t] == 1;
    end
    return found;
  endfunction

  // The clk_reg edge that samples the write and the cycle that releases the
  // CTU, for an offset from its summary. An edge that falls on a clk edge is
  // skipped, since the order of the two is then a race.
  function automatic void plan_clear(int target, int offset, output int sample_edge, output longint start_cycle);
    longint edge_ps;
    longint after;
    sample_edge = reg_edges + 3;
    forever begin
      edge_ps = reg_edge_ps + longint'(sample_edge - reg_edges) * REG_PERIOD_PS;
      if ((edge_ps - clk_edge_ps) % period_ps != 0) begin
        after = cycle + (edge_ps - clk_edge_ps) / period_ps + 1;
        start_cycle = after - clear_lead[target] - offset;
        if (start_cycle >= cycle + 4) return;
      end
      sample_edge++;
    end
  endfunction

  // In replay 0 the write is raised as the CTU starts and sets the lead of
  // its summary; later replays place it at the offset asked for.
  task automatic clear_target(int target, int replay, int offset, output bit good);
    int ctu;
    int sample_edge;
    longint start;
    longint start_cycle;
    longint closed;
    ctu = clear_ctu[target];
    good = 1'b0;
    start = cycle;
    while (!(summary_ctu >= ctu && recon_count >= ctu * 384 && tables_ready[ctu] && rq_done == rq_tail)) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail($sformatf("engine not drained before CTU %0d", ctu));
        dump_state();
        return;
      end
    end
    if (replay == 0) begin
      sample_edge = reg_edges + 3;
      start_cycle = cycle + 4;
    end else begin
      plan_clear(target, offset, sample_edge, start_cycle);
    end
    clear_mask = 32'h1 << clear_bit[target];
    clear_edge_cycle = -1;
    clear_ack_cycle = -1;
    clear_edge = sample_edge;
    release_cycle = start_cycle;
    release_ctu = ctu;

    start = cycle;
    while (summary_a_cycle[ctu] < 0 || clear_ack_cycle < 0) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail($sformatf("no summary of CTU %0d or no acknowledge of the STATUS write", ctu));
        dump_state();
        return;
      end
    end
    if (clear_edge_cycle < 0) begin
      fail("the clk_reg edge of the STATUS write fell on a clk edge");
      return;
    end
    clear_offset[target] = int'(clear_edge_cycle - summary_a_cycle[ctu]);
    if (replay == 0) begin
      clear_lead[target] = summary_a_cycle[ctu] - start_cycle;
      closed = 0;
      for (int q = 0; q < 4; q++) if (closed_cycle[q][ctu] > closed) closed = closed_cycle[q][ctu];
      clear_early[target] = int'(closed - summary_a_cycle[ctu] - (clear_ack_cycle - clear_edge_cycle));
      if (clear_ack_cycle >= closed) begin
        fail($sformatf("STATUS write acknowledged at cycle %0d, not before CTU %0d closed at %0d", clear_ack_cycle, ctu, closed));
        return;
      end
    end else if (summary_a_cycle[ctu] - start_cycle != clear_lead[target] || clear_offset[target] != offset) begin
      fail($sformatf("CTU %0d summary %0d cycles after its start and write at offset %0d, not %0d and %0d as planned",
                     ctu, summary_a_cycle[ctu] - start_cycle, clear_offset[target], clear_lead[target], offset));
      return;
    end
    good = 1'b1;
  endtask

  // CTUs 0 to 4, then a read of STATUS. Replay 0 must keep both flags and
  // replay 1, whose writes come CLEAR_LATE cycles after the summaries,
  // must clear them. Replay 2 places each write so that it is acknowledged
  // as its CTU closes, and later replays halve the offsets between the
  // latest offset that kept a flag and the earliest that cleared it.
  task automatic clear_replay(int replay, output bit good);
    int offset [CLEAR_TARGETS];
    logic [31:0] status;
    logic [9:0] others;
    bit kept;
    good = 1'b0;
    for (int t = 0; t < CLEAR_TARGETS; t++) begin
      if (replay <= 1) offset[t] = CLEAR_LATE;
      else if (replay == 2) offset[t] = clear_early[t];
      else if (clear_lost[t] - clear_kept[t] > 1) offset[t] = clear_kept[t] + (clear_lost[t] - clear_kept[t]) / 2;
      else offset[t] = clear_kept[t];
    end
    src_ctu_limit = 1;
    for (int q = 0; q < 4; q++) st_ctu_limit[q] = 1;
    clear_target(0, replay, offset[0], good);
    if (!good) return;
    src_ctu_limit = clear_ctu[1] - 1;
    for (int q = 0; q < 4; q++) st_ctu_limit[q] = clear_ctu[1] - 1;
    clear_target(1, replay, offset[1], good);
    if (!good) return;
    wait_drained(clear_ctu[1], 5000);
    reg_read_word(REG_STATUS, status);

    others = status_through(clear_ctu[1]);
    for (int t = 0; t < CLEAR_TARGETS; t++) others[clear_bit[t]] = 1'b0;
    if ((status & ~(32'h1 << clear_bit[0]) & ~(32'h1 << clear_bit[1])) !== {22'h0, others}) begin
      fail($sformatf("STATUS %h after CTU %0d, expected %h with bits %0d and %0d free", status, clear_ctu[1],
                     others, clear_bit[0], clear_bit[1]));
    end
    for (int t = 0; t < CLEAR_TARGETS; t++) begin
      kept = status[clear_bit[t]];
      if (replay == 0 && !kept) begin
        fail($sformatf("STATUS bit %0d not set after CTU %0d, although its clear was acknowledged before the CTU closed",
                       clear_bit[t], clear_ctu[t]));
        good = 1'b0;
      end
      if (replay == 1 && kept) begin
        fail($sformatf("STATUS bit %0d still set after a write of 1 %0d cycles after the summary of CTU %0d",
                       clear_bit[t], clear_offset[t], clear_ctu[t]));
        good = 1'b0;
      end
      if (kept && (!clear_kept_seen[t] || clear_offset[t] > clear_kept[t])) clear_kept[t] = clear_offset[t];
      if (!kept && (!clear_lost_seen[t] || clear_offset[t] < clear_lost[t])) clear_lost[t] = clear_offset[t];
      clear_kept_seen[t] |= kept;
      clear_lost_seen[t] |= !kept;
      if (clear_kept_seen[t] && clear_lost_seen[t] && clear_kept[t] >= clear_lost[t]) begin
        fail($sformatf("STATUS bit %0d kept by a write at offset %0d but cleared by one at %0d", clear_bit[t],
                       clear_kept[t], clear_lost[t]));
        good = 1'b0;
      end
    end
    $display("note: replay %0d: STATUS %h, bit %0d met a write at offset %0d and bit %0d one at offset %0d", replay,
             status, clear_bit[0], clear_offset[0], clear_bit[1], clear_offset[1]);
    if (status[9]) sticky_resets++;
  endtask

  // rst_n alone while CTU 5 streams in, then STATUS read first
  task automatic reset_in_traffic();
    longint start;
    table_hold_from = MAX_CTUS;
    src_ctu_limit = MAX_CTUS;
    for (int q = 0; q < 4; q++) st_ctu_limit[q] = MAX_CTUS;
    start = cycle;
    while (!(tables_ready[5] && rq_done == rq_tail && st_pos[0] >= first_beat_of(0, 5) + 100)) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail("CTU 5 does not stream in before rst_n");
        dump_state();
        break;
      end
    end
    set_rst_n(1'b0);
    repeat (8) @(posedge clk);
    drivers_on = 1'b0;
    src_pending = 1'b0;
    st_pending = '{default: 1'b0};
    repeat (40) @(posedge clk);
    set_rst_n(1'b1);
    reg_expect(REG_STATUS, 32'h0);
  endtask

  // The replays come first. The whole errors case then runs to 129 CTUs,
  // most of them empty, so that the CTU count of every stream passes 127
  // before the candidates of the last one.
  task automatic run_errors();
    logic [31:0] remaining;
    bit good;
    int replay;
    cycle_limit = 2 * LONG_CYCLES;
    clear_ctu = '{2, 4};
    clear_bit = '{8, 9};
    clear_kept_seen = '{default: 1'b0};
    clear_lost_seen = '{default: 1'b0};
    sticky_resets = 0;
    set_rst_n(1'b1);
    reg_expect(REG_STATUS, 32'h0);

    // replays
    good = 1'b1;
    for (replay = 0; replay < CLEAR_REPLAYS && good && !clears_found(); replay++) begin
      if (replay > 0) reset_in_traffic();
      table_hold_from = clear_ctu[1] + 1;
      start_case("errors");
      if (replay == 0) begin
        aim_now(AIM_SATURATED);
        expected_groups[AIM_SATURATED] = 1'b1;
      end
      clear_replay(replay, good);
    end
    if (!clears_found()) begin
      fail($sformatf("no pair of STATUS writes one cycle apart that keep and clear each flag after %0d replays", replay));
    end else if (clear_kept[1] != clear_kept[0]) begin
      fail($sformatf("STATUS bit 9 is kept by a write at offset %0d at most, bit 8 at %0d: bit 9 is not raised in the cycle of the other flags, or loses to a write in that cycle",
                     clear_kept[1], clear_kept[0]));
    end else begin
      $display("note: a STATUS write at offset %0d lands in the cycle the flags are raised and keeps bits 8 and 9, one at offset %0d clears them (%0d replays)",
               clear_kept[0], clear_lost[0], replay);
    end
    if (sticky_resets == 0) fail("no rst_n met a set STATUS bit 9");

    // the whole case
    reset_in_traffic();
    table_hold_from = MAX_CTUS;
    start_case("errors");
    wait_case_done(LONG_CYCLES - 10000);
    check_counters();

    // rst_reg_n alone keeps every flag
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (6) @(posedge clk_reg);
    @(negedge clk_reg);
    #2ns;
    rst_reg_n = 1'b1;
    reg_expect(REG_STATUS, {22'h0, expected_status});

    // writes of 1 clear bit by bit
    remaining = {22'h0, expected_status} & ~32'h100;
    reg_write_word(REG_STATUS, 32'h0000_0100);
    reg_expect(REG_STATUS, remaining);
    remaining &= ~32'h200;
    reg_write_word(REG_STATUS, 32'h0000_0200);
    reg_expect(REG_STATUS, remaining);
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_CTU_COUNT, ctu_total);
  endtask

  task automatic wait_drained(int ctu, longint limit);
    longint start;
    start = cycle;
    while (!(summary_ctu > ctu && recon_count >= (ctu + 1) * 384)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("CTU %0d not decided while the streams pause", ctu));
        dump_state();
        return;
      end
    end
  endtask

  // The sequence_close case follows rst_n alone, with the source of CTU 0
  // alone on offer. Stream 0 ends CTU 0 by the sequence bit of its first
  // beat of CTU 1, which is taken on the conditions of CTU 0 and held
  // (Johor-MDE Interface, section 4.4). The close needs no source of CTU 1,
  // so CTU 0 must be decided and read out while that source waits. Its
  // summary is due within SUMMARY_WAIT cycles of the last close, the bound
  // at which the testbench takes any summary as waiting, and its last
  // reconstruction beat READOUT_LIMIT cycles later.
  localparam longint SUMMARY_DUE = longint'(SUMMARY_WAIT);
  localparam longint READOUT_DUE = longint'(SUMMARY_WAIT) + longint'(READOUT_LIMIT);

  task automatic close_without_next_source();
    longint start;
    longint closed;
    longint readout_done;
    bit late;
    set_rst_n(1'b0);
    repeat (8) @(posedge clk);
    drivers_on = 1'b0;
    src_pending = 1'b0;
    st_pending = '{default: 1'b0};
    repeat (40) @(posedge clk);
    start_case("sequence_close");
    if (!closed_by_parity[0][0] || !summary_mem[0][32]) fail("case sequence_close: stream 0 must close CTU 0 by its sequence bit");
    src_ctu_limit = 0;
    for (int q = 0; q < 4; q++) st_ctu_limit[q] = q == 0 ? 1 : 0;
    set_rst_n(1'b1);

    start = cycle;
    while (!(closed_cycle[0][0] >= 0 && closed_cycle[1][0] >= 0 && closed_cycle[2][0] >= 0
             && closed_cycle[3][0] >= 0)) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail("CTU 0 of case sequence_close not closed on every stream, or stream 0's first beat of CTU 1 not taken");
        dump_state();
        break;
      end
    end
    closed = closed_cycle[0][0];
    for (int q = 1; q < 4; q++) if (closed_cycle[q][0] > closed) closed = closed_cycle[q][0];

    readout_done = -1;
    while (summary_ctu < 1 || readout_done < 0) begin
      @(posedge clk);
      if (recon_count >= 384 && readout_done < 0) readout_done = cycle;
      if (cycle - closed > READOUT_DUE) break;
    end
    late = 1'b0;
    if (summary_a_cycle[0] < 0 || summary_a_cycle[0] - closed > SUMMARY_DUE) begin
      fail($sformatf("summary of CTU 0 not sent within %0d cycles of its close by the sequence bit of stream 0 at cycle %0d, with the source of CTU 1 held back",
                     SUMMARY_WAIT, closed));
      late = 1'b1;
    end
    if (readout_done < 0 || readout_done - closed > READOUT_DUE) begin
      fail($sformatf("%0d of 384 reconstruction beats of CTU 0 sent within %0d cycles of its close by the sequence bit of stream 0",
                     recon_count, READOUT_DUE));
      late = 1'b1;
    end
    if (!late) begin
      $display("note: CTU 0 closed by stream 0's sequence bit at cycle %0d, summary %0d and last reconstruction beat %0d cycles later",
               closed, summary_a_cycle[0] - closed, readout_done - closed);
    end

    // the source of CTU 1 only now
    start = cycle;
    src_ctu_limit = MAX_CTUS;
    for (int q = 0; q < 4; q++) st_ctu_limit[q] = MAX_CTUS;
    if (late) begin
      while (summary_a_cycle[0] < 0 && cycle - start < 5000) @(posedge clk);
      $display("note: summary of CTU 0 sent %0d cycles after the source of CTU 1 was offered and %0d after its last beat was taken",
               summary_a_cycle[0] - start, summary_a_cycle[0] - quad_done_cycle[1][3]);
    end
    wait_case_done(30000);
    check_counters();
  endtask

  task automatic run_pause();
    longint start;
    tags_set = 1'b1;
    held_gap[2] = 16;
    start_case("pause");
    aim_now(AIM_UNSPLIT_EQUAL);
    expected_groups[AIM_UNSPLIT_EQUAL] = 1'b1;
    src_ctu_limit = 3;
    for (int q = 0; q < 4; q++) st_ctu_limit[q] = q == 2 ? 0 : 1;
    set_rst_n(1'b1);

    // stream 2 waits after its last candidate of CTU 0
    while (!(st_pos[2] < stream_total[2] && beat_ctu[2][st_pos[2]] >= 1)) @(posedge clk);
    repeat (400) @(posedge clk);
    st_ctu_limit[2] = 1;

    // all streams stop after a CTU: by its last flag, then by close tokens
    for (int ctu = 1; ctu < 3; ctu++) begin
      for (int q = 0; q < 4; q++) begin
        if (closed_by_parity[q][ctu]) fail($sformatf("case %s: stream %0d must close CTU %0d itself", case_name, q, ctu));
      end
      while (!streams_at(ctu + 1)) @(posedge clk);
      start = cycle;
      wait_drained(ctu, 3000);
      $display("note: CTU %0d decided and sent %0d cycles into the pause", ctu, cycle - start);
      for (int q = 0; q < 4; q++) st_ctu_limit[q] = ctu + 1;
    end
    for (int q = 0; q < 4; q++) st_ctu_limit[q] = q == 1 ? 4 : MAX_CTUS;
    st_stop[3] = first_beat_of(3, 4) + 1;

    // The source of CTU 4 comes only after stream 1 has offered the first
    // beat that ends its CTU 3 by a sequence change, so that beat is taken
    // on the open CTU's conditions and waits for the next source, while
    // beat 1 is offered with its tag bits set. Stream 2 ends its CTU 3 the
    // same way but offers nothing for a while behind its waiting beat.
    while (!(st_pos[1] < stream_total[1] && beat_ctu[1][st_pos[1]] >= 4 && cand_valid[1])) @(posedge clk);
    repeat (200) @(posedge clk);
    src_ctu_limit = MAX_CTUS;
    $display("note: source of CTU 4 offered at cycle %0d, after stream 1 changed its sequence bit", cycle);

    // Stream 3 ends CTU 3 the same way but offers nothing behind that first
    // beat until well after stream 1 has gone on, so the beat leaves the port
    // register in a cycle without a beat on the pins
    while (st_pos[1] < first_beat_of(1, 4) + 2) @(posedge clk);
    repeat (100) @(posedge clk);
    st_stop[3] = MAX_BEATS;

    // Stream 1 ends CTU 4 the same way, but offers that first beat only once
    // nothing can hold it, so the beat and beat 1 behind it go at full rate
    start = cycle;
    while (!admission_known(1, first_beat_of(1, 5))) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail("first beat of CTU 5 on stream 1 never free to go");
        dump_state();
        break;
      end
    end
    st_ctu_limit[1] = MAX_CTUS;
    $display("note: stream 1 offers CTU 5 from cycle %0d", cycle);
    wait_case_done(30000);
    check_counters();
    close_without_next_source();
  endtask

  // The tables change at every CTU while the source and the streams run at
  // full rate. Later stream 2 stops inside CTU 11 and the reconstruction port
  // stalls, so that the other streams run two CTUs ahead and wait for the
  // decision of CTU 11 while the reads of older CTUs resume.
  task automatic run_ahead();
    longint start;
    start_case("ahead");
    aim_now(AIM_QUAD_EQUAL);
    expected_groups[AIM_QUAD_EQUAL] = 1'b1;
    st_stop[2] = first_beat_of(2, 11) + 96;
    set_rst_n(1'b1);

    // Stream 3 runs 90 cycles behind the others from CTU 1 until they start
    // CTU 5. The summary of each CTU then leaves as the first records of the
    // next one arrive from streams 0 to 2.
    while (ctu_start_cycle[3][1] < 0) @(posedge clk);
    st_delay[3] = 90;
    while (ctu_start_cycle[0][5] < 0 || ctu_start_cycle[1][5] < 0 || ctu_start_cycle[2][5] < 0) @(posedge clk);
    for (int q = 0; q < 3; q++) st_delay[q] = 90;

    // Stall once quadrant 0 of CTU 9 has left, so that partition 0 keeps one
    // output and its stream is held by the undecided CTUs alone.
    while (recon_count < 9 * 384 + 96) @(posedge clk);
    recon_ready_pct = 0;
    start = cycle;
    while (!(st_pos[0] == first_beat_of(0, 13) && cand_valid[0])) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        fail("stream 0 does not reach CTU 13 while stream 2 stops in CTU 11");
        dump_state();
        break;
      end
    end
    repeat (100) @(posedge clk);
    $display("note: stream 0 offers CTU 13 from cycle %0d with stream 2 stopped in CTU 11", cycle - 100);
    recon_ready_pct = 100;
    repeat (1500) @(posedge clk);
    st_stop[2] = MAX_BEATS;
    wait_case_done(30000);
    for (int ctu = 1; ctu < 7; ctu++) show_starts(ctu);
    check_counters();
  endtask

  task automatic run_mix(string name);
    recon_ready_pct = 70;
    dec_ready_pct = 60;
    stall_start_pct = 2;
    src_gap_pct = 10;
    st_gap_pct = 10;
    strict_records = 1'b0;
    for (int q = 0; q < 4; q++) st_delay[q] = next_random(CH_SCENE) % 100;
    start_case(name);
    for (int aim = 0; aim < AIM_KINDS; aim++) aim_list[aim] = aim;
    aim_total = AIM_KINDS;
    expected_groups[GROUP_WINDOW] = 1'b1;
    fork
      aim_thresholds(case_generation, -8, 0);
    join_none
    set_rst_n(1'b1);
    wait_case_done(30000);
    check_counters();
  endtask

  // ==========================================================================
  // Clock gates of the window pipes
  // ==========================================================================

  // Reaches inside the design, so it is compiled only by the project's own
  // clock-gate run and never into the sign-off bench. A window pipe has no
  // work once its partition has taken no candidate beat for longer than
  // the 20-cycle cost bound, and its three gated clocks must then stay low.
  // A first beat held in the port register enters the pipe later, so a beat
  // into the pipe also counts as taken.
`ifdef GATE_CHECK
  localparam int GATE_IDLE_CYCLES = 64;
  int gate_idle_cycles_seen;

`define MDE_GATE_WATCH(q) \
  int gate_idle_``q; \
  int gate_edges_``q; \
  int gate_edges_seen_``q; \
  always @(posedge dut.u_partition_``q.u_window_pipe.operand_clk) gate_edges_``q++; \
  always @(posedge dut.u_partition_``q.u_window_pipe.front_clk) gate_edges_``q++; \
  always @(posedge dut.u_partition_``q.u_window_pipe.distortion_clk) gate_edges_``q++; \
  always @(negedge clk) begin \
    if (!dut.u_partition_``q.reset_n || scan_en || dut.u_partition_``q.u_window_pipe.in_valid || \
        (dut.u_partition_``q.cand_valid && dut.u_partition_``q.cand_ready)) begin \
      gate_idle_``q = 0; \
    end else begin \
      gate_idle_``q++; \
    end \
    if (gate_idle_``q > GATE_IDLE_CYCLES) begin \
      gate_idle_cycles_seen++; \
      if (gate_edges_``q != gate_edges_seen_``q) \
        fail($sformatf("partition %0d: window pipe clock ran %0d cycles after its last candidate beat", q, gate_idle_``q)); \
    end \
    gate_edges_seen_``q = gate_edges_``q; \
  end

  `MDE_GATE_WATCH(0)
  `MDE_GATE_WATCH(1)
  `MDE_GATE_WATCH(2)
  `MDE_GATE_WATCH(3)

  final begin
    $display("gatecheck: %0d idle partition cycles checked", gate_idle_cycles_seen);
  end
`endif

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    longint start;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    period_ps = int'(period_ns * 1000.0);
    for (int i = 0; i < 8; i++) prng[i] = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * i + 1;

    // inputs and bench state at rest
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    src_valid = 1'b0;
    src_data = '0;
    cand_valid = '0;
    for (int q = 0; q < 4; q++) begin
      cand_data[q] = '0;
      st_delay[q] = 0;
      held_gap[q] = 0;
      sweep_count[q] = 0;
      st_ctu_limit[q] = MAX_CTUS;
      st_stop[q] = MAX_BEATS;
      st_pos[q] = 0;
      st_pending[q] = 1'b0;
      stream_total[q] = 0;
    end
    recon_ready = 1'b0;
    dec_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    error_count = 0;
    cycle_limit = MAX_CYCLES;
    drivers_on = 1'b0;
    judging = 1'b0;
    reg_judging = 1'b0;
    strict_records = 1'b1;
    case_generation = 0;
    src_pos = 0;
    src_pending = 1'b0;
    src_hold = 0;
    src_ctu_limit = MAX_CTUS;
    src_gap_pct = 0;
    st_gap_pct = 0;
    sweep_gaps = 1'b0;
    recon_ready_pct = 100;
    dec_ready_pct = 100;
    stall_start_pct = 0;
    recon_stall = 0;
    dec_stall = 0;
    ctu_total = 0;
    source_total = 0;
    recon_total = 0;
    recon_count = 0;
    summary_ctu = 0;
    records_ahead = 0;
    dec_offer_cycle = 0;
    for (int k = 0; k < 5; k++) kind_latest[k] = -1;
    expect_beat_b = 1'b0;
    recon_hold = 1'b0;
    dec_hold = 1'b0;
    transfer_count = 0;
    last_transfer_cycle = 0;
    x_reported = 1'b0;
    rst_low_samples = 0;
    rst_high_samples = 0;
    rst_n_request = 1'b0;
    rst_n_change = 1'b0;
    watch_source_after_reset = 1'b0;
    source_taken_after_reset = 0;
    reg_low_samples = 0;
    reg_reset_fell = 1'b0;
    reg_low_due = 1'b0;
    reg_hold_low = 1'b0;
    shadow_tables = POWER_ON_TABLES;
    committed_tables = POWER_ON_TABLES;
    table_hold_from = MAX_CTUS;
    table_readback = 1'b0;
    shadow_junk = 1'b0;
    rq_tail = 0;
    rq_head = 0;
    rq_done = 0;
    reg_state = 0;
    reg_ack_seen = 1'b0;
    reg_wait = 0;
    reg_ack_rise = 0;
    reg_ack_before = 1'b0;
    reg_req_before = 1'b0;
    request_before = -1;
    reg_ack_request = -1;
    stale_ack_samples = 0;
    stale_acks = 0;
    reg_release_max = 0;
    reg_release_wait = 0;
    edge_sampling = 1'b0;
    edge_time = 0;
    clk_edge_ps = 0;
    reg_edges = 0;
    reg_edge_ps = 0;
    clear_mask = '0;
    clear_edge = 0;
    clear_edge_cycle = -1;
    clear_ack_cycle = -1;
    release_ctu = -1;
    release_cycle = -1;
    threshold_now = 32'h0;
    threshold_total = 0;
    threshold_cut = -1;
    threshold_cuts = 0;
    threshold_before_cut = 32'h0;
    judged_total = 0;
    aim_total = 0;
    expected_groups = '0;
    groups_missed = 1'b0;
    $display("test %s seed %0d clk period %0d ps", test_name, seed, period_ps);

    fork
      begin : watchdog
        while (cycle < cycle_limit) begin
          repeat (1000) @(posedge clk);
          if (judging && !sweeping && cycle - last_transfer_cycle > STALL_CYCLES) begin
            fail($sformatf("no transfer for %0d cycles", cycle - last_transfer_cycle));
            dump_state();
            last_transfer_cycle = cycle;
          end
        end
        fail("watchdog: run too long");
        dump_state();
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    power_on_reset();
    start = cycle;
    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "offsets":      run_offsets();
      "early":        run_early();
      "tables":       run_tables();
      "reset_main":   run_reset_main();
      "reset_reg":    run_reset_reg();
      "errors":       run_errors();
      "pause":        run_pause();
      "mix_a":        run_mix("mix_a");
      "mix_b":        run_mix("mix_b");
      "ahead":        run_ahead();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    reg_wait_idle();
    judge_thresholds();

    $display("FIGURE cycles %0d", cycle - start);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      if (groups_missed) $error("an expected group of ETHRESH checks checked nothing");
    end
    $finish;
  end

endmodule

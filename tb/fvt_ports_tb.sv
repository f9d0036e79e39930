// ============================================================================
// fvt_ports_tb.sv : partition resets under traffic, at its ports
// ============================================================================

module fvt_ports_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int     MISS_VERDICT  = 4;
  localparam int     CLEAR_CYCLES  = 256;
  localparam int     CLEAR_SLACK   = 4;
  localparam int     READY_BOUND   = 4;
  localparam int     ORDER_GAP     = 24;
  localparam int     FIRST_LOW     = 8;
  localparam int     MIN_LOW       = 2;
  localparam int     MAX_LOW       = 12;
  localparam int     MIN_RESETS    = 6;
  localparam int     MAX_RESETS    = 10;
  localparam int     MIN_TRAFFIC   = 60;
  localparam int     MAX_TRAFFIC   = 400;
  localparam int     IDLE_CYCLES   = 8;
  localparam int     PROBE_TIMEOUT = 127;
  localparam int     WAIT_LIMIT    = 400;
  localparam int     MAX_ERRORS    = 10;
  localparam longint WATCHDOG      = 40000;

  // Offered load in per cent of cycles with ready high
  localparam int DESC_PCT = 80;
  localparam int UPD_PCT  = 60;
  localparam int EXP_PCT  = 70;

  // Flow 0 is the probe, alone in its set. Flows 1 to GROUP share one set,
  // so that installs there evict and send events. The rest have a set each.
  localparam int GROUP  = 6;
  localparam int SPREAD = 4;
  localparam int FLOWS  = 1 + GROUP + SPREAD;
  localparam int PROBE  = 0;

  // Register reset values, except SWEEP_EN. The sweep stays off so that the
  // probe's install and its hit 24 cycles later are ordered as the commit
  // order's bound promises, which holds only with SWEEP_EN at 0. The tick
  // stands still, so no entry expires either way.
  localparam bit [7:0]  SWEEP_INTERVAL  = 8'd16;
  localparam bit [7:0]  IDLE_TIMEOUT    = 8'd64;
  localparam bit [15:0] REINSPECT_BYTES = 16'd1500;
  localparam bit        SWEEP_EN        = 1'b0;

  // ==========================================================================
  // Clock and the partition
  // ==========================================================================
  realtime     period_ns;
  logic        core_clk;
  logic        rst_n;
  logic        req_valid;
  logic        req_ready;
  logic [69:0] req_data;
  logic        upd_valid;
  logic        upd_ready;
  logic [61:0] upd_data;
  logic        rsp_valid;
  logic [47:0] rsp_data;
  logic        exp_valid;
  logic        exp_ready;
  logic [37:0] exp_data;
  logic        stat_clear_done;
  logic [5:0]  stat_window_occupancy;
  logic        stat_sweep_blocked;
  logic [7:0]  scan_out;

  fvt_part dut (
    .core_clk              (core_clk),
    .rst_n                 (rst_n),
    .req_valid             (req_valid),
    .req_ready             (req_ready),
    .req_data              (req_data),
    .upd_valid             (upd_valid),
    .upd_ready             (upd_ready),
    .upd_data              (upd_data),
    .rsp_valid             (rsp_valid),
    .rsp_data              (rsp_data),
    .exp_valid             (exp_valid),
    .exp_ready             (exp_ready),
    .exp_data              (exp_data),
    .tick_now              (8'd0),
    .cfg_sweep_interval    (SWEEP_INTERVAL),
    .cfg_idle_timeout      (IDLE_TIMEOUT),
    .cfg_reinspect_bytes   (REINSPECT_BYTES),
    .cfg_miss_verdict      (3'(MISS_VERDICT)),
    .cfg_sweep_en          (SWEEP_EN),
    .stat_clear_done       (stat_clear_done),
    .stat_window_occupancy (stat_window_occupancy),
    .stat_sweep_blocked    (stat_sweep_blocked),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               (8'd0),
    .scan_out              (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // ==========================================================================
  // Failures and random numbers
  // ==========================================================================
  int        errors = 0;
  longint    cycle  = 0;
  int        seed;
  bit [63:0] rng;

  function automatic void fail(string check, string text);
    errors++;
    $display("BENCH FAIL %s: %s (cycle %0d)", check, text, cycle);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int draw(int range);
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return int'((rng >> 33) % 64'(range));
  endfunction

  // ==========================================================================
  // Flows
  // ==========================================================================
  // A key is h[31:2]: the tag above, bank and row in its low 9 bits
  bit [29:0] keys [FLOWS];
  bit [3:0]  seqs [FLOWS];

  function automatic void choose_flows();
    int        group_set;
    int        probe_set;
    int        set;
    bit [20:0] tag;
    bit        clash;
    group_set = draw(512);
    probe_set = (group_set + 1 + draw(511)) % 512;
    keys[PROBE] = {21'(draw(1 << 21)), 9'(probe_set)};
    for (int k = 1; k < FLOWS; k++) begin
      do begin
        tag = 21'(draw(1 << 21));
        set = k <= GROUP ? group_set : draw(512);
        clash = (k > GROUP && (set == group_set || set == probe_set));
        for (int j = 0; j < k; j++)
          if (keys[j][8:0] == 9'(set) && (keys[j][29:9] == tag || k > GROUP))
            clash = 1'b1;
      end while (clash);
      keys[k] = {tag, 9'(set)};
    end
    foreach (seqs[k])
      seqs[k] = 4'(draw(16));
  endfunction

  function automatic int flow_of(bit [29:0] key);
    foreach (keys[k])
      if (keys[k] == key)
        return k;
    return -1;
  endfunction

  // ==========================================================================
  // Descriptors in flight
  // ==========================================================================
  typedef enum bit [1:0] {ANY, HIT, MISS} expect_kind_t;

  typedef struct packed {
    expect_kind_t kind;
    bit [2:0]     verdict;
    bit [3:0]     seq;
    bit [15:0]    pkt_len;
  } expect_t;

  expect_t   in_flight [bit [23:0]];
  bit [23:0] next_tag = '0;
  bit [2:0]  probe_verdict;
  bit [3:0]  probe_seq;

  longint descriptors = 0;
  longint updates     = 0;
  longint verdicts    = 0;
  longint events      = 0;
  longint lost        = 0;
  longint probe_hits  = 0;

  function automatic void judge_verdict(bit [47:0] word);
    bit [23:0] tag;
    expect_t   want;
    string     seen;
    tag = word[47:24];
    verdicts++;
    if (!in_flight.exists(tag)) begin
      fail("verdicts", $sformatf("verdict %h for tag %h, which no descriptor in flight carries", word, tag));
      return;
    end
    want = in_flight[tag];
    in_flight.delete(tag);
    seen = $sformatf("verdict %0d, hit %0d, seq %0d, inspect_len %0d", word[23:21], word[20], word[19:16], word[15:0]);
    case (want.kind)
      HIT: begin
        probe_hits++;
        if (word[23:21] != want.verdict || word[20] != 1'b1 || word[19:16] != want.seq || word[15:0] != 16'd0)
          fail("probe", $sformatf("descriptor of the installed probe flow got %s, expected a hit with verdict %0d, seq %0d",
                                  seen, want.verdict, want.seq));
      end
      MISS: begin
        if (word[23:21] != 3'(MISS_VERDICT) || word[20] != 1'b0 || word[19:16] != 4'd0 || word[15:0] != want.pkt_len)
          fail("probe", $sformatf("first descriptor of the probe flow after the reset got %s, expected a miss (verdict %0d, inspect_len %0d), since the table was cleared",
                                  seen, MISS_VERDICT, want.pkt_len));
      end
      default: ;
    endcase
  endfunction

  // Events come only from installs into the crowded set, since nothing expires
  function automatic void judge_event(bit [37:0] word);
    int flow;
    events++;
    flow = flow_of(word[37:8]);
    if (flow < 1 || flow > GROUP || word[0] != 1'b1)
      fail("events", $sformatf("event %h, expected an eviction or a rejected install in the crowded set", word));
  endfunction

  // ==========================================================================
  // Reset and clear judge
  // ==========================================================================
  // Rising edges of a reset count from the first that samples rst_n at 0,
  // which only loads the port flop of rst_n. Registers take the reset from
  // edge 2, and those behind the root clock gates from edge 3. Which output
  // flops sit behind a root gate is not given, so an output may keep its
  // value after edge 2, and must be 0 after edge 3; either edge is accepted.
  //
  // The clear writes one row a cycle after the last reset edge (the first
  // that samples rst_n at 1), so stat_clear_done cannot be 1 before
  // CLEAR_CYCLES edges after it. The readies may rise with it.
  bit in_reset     = 1'b0;
  int reset_edge   = 0;
  int release_edge = 0;
  int ready_wait   = -1;
  bit req_ready_up;
  bit upd_ready_up;
  int reset_count  = 0;
  int clear_min    = 1 << 30;
  int clear_max    = -1;

  function automatic void judge_reset();
    string text;
    int    clear_cycles;

    if (rst_n === 1'b0 && !in_reset) begin
      in_reset     = 1'b1;
      reset_edge   = 0;
      release_edge = 0;
      ready_wait   = -1;
      reset_count++;
    end

    // Outside a reset and its clear
    if (!in_reset) begin
      if ($isunknown({req_ready, upd_ready, rsp_valid, exp_valid, stat_clear_done}))
        fail("ports", $sformatf("unknown output: req_ready %b, upd_ready %b, rsp_valid %b, exp_valid %b, stat_clear_done %b",
                                req_ready, upd_ready, rsp_valid, exp_valid, stat_clear_done));
      else if (stat_clear_done !== 1'b1)
        fail("clear", "stat_clear_done fell outside a reset");
      if (ready_wait >= 0) begin
        req_ready_up |= req_ready === 1'b1;
        upd_ready_up |= upd_ready === 1'b1;
        if (req_ready_up && upd_ready_up) begin
          ready_wait = -1;
        end else if (++ready_wait > READY_BOUND) begin
          fail("clear", $sformatf("req_ready and upd_ready not both up within %0d cycles of stat_clear_done", READY_BOUND));
          ready_wait = -1;
        end
      end
      return;
    end

    reset_edge++;
    if (rst_n === 1'b1 || release_edge > 0)
      release_edge++;
    if (rst_n !== 1'b0 && rst_n !== 1'b1)
      fail("reset", "rst_n unknown");

    // Clear done
    if (release_edge >= 1 && stat_clear_done === 1'b1) begin
      clear_cycles = release_edge - 1;
      if (clear_cycles < CLEAR_CYCLES)
        fail("clear", $sformatf("stat_clear_done 1 %0d cycles out of reset, the clear takes %0d", clear_cycles, CLEAR_CYCLES));
      if (clear_cycles < clear_min)
        clear_min = clear_cycles;
      if (clear_cycles > clear_max)
        clear_max = clear_cycles;
      in_reset     = 1'b0;
      ready_wait   = 0;
      req_ready_up = req_ready === 1'b1;
      upd_ready_up = upd_ready === 1'b1;
      return;
    end

    if (release_edge > CLEAR_CYCLES + CLEAR_SLACK) begin
      fail("clear", $sformatf("stat_clear_done still %b %0d cycles out of reset", stat_clear_done, release_edge - 1));
      in_reset = 1'b0;
      return;
    end

    // Outputs low from edge 3 until the clear is done
    if (reset_edge >= 3) begin
      text = "";
      if (req_ready !== 1'b0)       text = {text, $sformatf(", req_ready %b", req_ready)};
      if (upd_ready !== 1'b0)       text = {text, $sformatf(", upd_ready %b", upd_ready)};
      if (rsp_valid !== 1'b0)       text = {text, $sformatf(", rsp_valid %b", rsp_valid)};
      if (exp_valid !== 1'b0)       text = {text, $sformatf(", exp_valid %b", exp_valid)};
      if (stat_clear_done !== 1'b0) text = {text, $sformatf(", stat_clear_done %b", stat_clear_done)};
      if (text != "")
        fail("reset", $sformatf("outputs not 0 after edge %0d of reset %0d (%s)%s",
                                reset_edge, reset_count,
                                release_edge == 0 ? "rst_n low" : $sformatf("rst_n high from edge %0d", reset_edge - release_edge + 1),
                                text));
    end
  endfunction

  // ==========================================================================
  // Monitor, before the inputs change
  // ==========================================================================
  function automatic void monitor();
    cycle++;
    if (cycle > WATCHDOG) begin
      fail("watchdog", $sformatf("run still going after %0d cycles", WATCHDOG));
      $finish;
    end

    judge_reset();

    // Whatever is in flight after edge 3 is lost
    if (in_reset && reset_edge == 3) begin
      lost += in_flight.num();
      in_flight.delete();
    end

    if (rsp_valid === 1'b1 && words_judged())
      judge_verdict(rsp_data);
  endfunction

  // Words before the power-up reset acts are noise, and after edge 3 of a
  // reset the valids alone are judged
  function automatic bit words_judged();
    return !in_reset || (reset_count > 1 && reset_edge < 3);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Inputs change at the falling edge. A valid is raised only with its ready
  // high in that cycle, as the top acts on the ready without a register, so
  // every word offered is taken at the next rising edge.
  bit traffic = 1'b0;

  function automatic void offer_descriptor(int flow, expect_kind_t kind);
    bit [15:0] pkt_len;
    bit [23:0] tag;
    pkt_len        = 16'(64 + draw(1437));
    next_tag       = next_tag + 24'd1;
    tag            = next_tag;
    req_valid      = 1'b1;
    req_data       = {keys[flow], pkt_len, tag};
    in_flight[tag] = '{kind: kind, verdict: probe_verdict, seq: probe_seq, pkt_len: pkt_len};
    descriptors++;
  endfunction

  function automatic void offer_update(int flow, bit [2:0] verdict, bit delete, bit [7:0] timeout);
    seqs[flow] = seqs[flow] + 4'd1;
    upd_valid  = 1'b1;
    upd_data   = {keys[flow], verdict, seqs[flow], delete, timeout, 16'(draw(1 << 16))};
    updates++;
  endfunction

  // Draws in a fixed order, since simulators order argument calls freely
  function automatic void offer_random_update(int flow, bit may_delete);
    bit [2:0] verdict;
    bit       delete;
    bit [7:0] timeout;
    verdict = 3'(draw(5));
    delete  = may_delete && draw(16) == 0;
    timeout = 8'(1 + draw(127));
    offer_update(flow, verdict, delete, timeout);
  endfunction

  // One cycle. In traffic the probe flow is only looked up, and the others
  // are also updated.
  task automatic step();
    int pick;
    @(negedge core_clk);
    monitor();
    req_valid = 1'b0;
    upd_valid = 1'b0;
    exp_ready = 1'b1;
    if (traffic) begin
      if (req_ready === 1'b1 && draw(100) < DESC_PCT) begin
        pick = draw(4);
        if (pick == 0)
          offer_descriptor(PROBE, HIT);
        else if (pick == 3)
          offer_descriptor(1 + GROUP + draw(SPREAD), ANY);
        else
          offer_descriptor(1 + draw(GROUP), ANY);
      end
      if (upd_ready === 1'b1 && draw(100) < UPD_PCT) begin
        pick = draw(3) == 0 ? 1 + GROUP + draw(SPREAD) : 1 + draw(GROUP);
        offer_random_update(pick, 1'b1);
      end
      exp_ready = draw(100) < EXP_PCT;
    end
    if (exp_valid === 1'b1 && exp_ready && words_judged())
      judge_event(exp_data);
  endtask

  task automatic pause(int cycles);
    traffic = 1'b0;
    repeat (cycles) step();
  endtask

  // Quiet until every verdict is back
  task automatic settle(string what);
    int waited;
    traffic = 1'b0;
    waited  = 0;
    do begin
      step();
      if (++waited > WAIT_LIMIT) begin
        fail("stimulus", $sformatf("%0d verdicts still missing %0d cycles after %s", in_flight.num(), WAIT_LIMIT, what));
        $finish;
      end
    end while (in_flight.num() != 0);
  endtask

  // Probe flow after the clear: its descriptor in the first cycle with
  // req_ready up misses, an update installs the flow again, and a
  // descriptor ORDER_GAP cycles later hits
  task automatic probe(int epoch);
    int waited;
    traffic = 1'b0;
    waited  = 0;
    do begin
      step();
      if (++waited > CLEAR_CYCLES + WAIT_LIMIT) begin
        fail("stimulus", $sformatf("req_ready not up %0d cycles after the reset", waited));
        $finish;
      end
    end while (req_ready !== 1'b1 || in_reset);
    offer_descriptor(PROBE, MISS);
    settle("the probe's miss");

    while (upd_ready !== 1'b1)
      step();
    probe_verdict = 3'(epoch % 2);
    probe_seq     = seqs[PROBE] + 4'd1;
    offer_update(PROBE, probe_verdict, 1'b0, 8'(PROBE_TIMEOUT));
    pause(ORDER_GAP);
    while (req_ready !== 1'b1)
      step();
    offer_descriptor(PROBE, HIT);
    settle("the probe's install");
  endtask

  // Reset in full traffic, once a descriptor is in flight and a ready is
  // up, or on a partition left idle, as new work arrives. Only the idle kind
  // shows a ready flop that skips its reset: busy write-backs keep the
  // clear's clock running, so the done flag that the ready follows clears
  // at edge 2 and the ready falls at edge 3 even then.
  int low_cycles [$];
  int busy_resets  = 0;
  int idle_resets  = 0;
  int ready_resets = 0;

  task automatic reset_in_traffic(int low, bit on_idle);
    int waited;
    int calm;
    waited = 0;
    if (on_idle) begin
      traffic = 1'b0;
      calm    = 0;
      while (calm < IDLE_CYCLES && waited < WAIT_LIMIT) begin
        step();
        waited++;
        calm = in_flight.num() == 0 && stat_window_occupancy === '0 ? calm + 1 : 0;
      end
      if (calm == IDLE_CYCLES)
        idle_resets++;
      if (req_ready === 1'b1)
        offer_descriptor(1 + draw(GROUP), ANY);
      if (upd_ready === 1'b1)
        offer_random_update(1 + draw(GROUP), 1'b0);
    end else begin
      while ((in_flight.num() == 0 || (req_ready !== 1'b1 && upd_ready !== 1'b1)) && waited < 64) begin
        step();
        waited++;
      end
      if (in_flight.num() != 0)
        busy_resets++;
    end
    if (req_ready === 1'b1 || upd_ready === 1'b1)
      ready_resets++;
    rst_n = 1'b0;
    low_cycles.push_back(low);
    repeat (low) step();
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int    resets;
    int    low;
    string held;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    void'(draw(2));
    choose_flows();

    rst_n     = 1'b0;
    req_valid = 1'b0;
    req_data  = '0;
    upd_valid = 1'b0;
    upd_data  = '0;
    exp_ready = 1'b1;

    // Power-up reset, as long as the top holds it
    repeat (FIRST_LOW) step();
    rst_n = 1'b1;

    resets = MIN_RESETS + draw(MAX_RESETS - MIN_RESETS + 1);
    for (int epoch = 0; epoch <= resets; epoch++) begin
      probe(epoch);
      traffic = 1'b1;
      repeat (MIN_TRAFFIC + draw(MAX_TRAFFIC - MIN_TRAFFIC + 1)) step();
      if (epoch == resets)
        break;

      // The shortest and the longest reset come first, one busy, one idle
      if (epoch == 0)
        reset_in_traffic(MIN_LOW, 1'b0);
      else if (epoch == 1)
        reset_in_traffic(MAX_LOW, 1'b1);
      else begin
        low = MIN_LOW + draw(MAX_LOW - MIN_LOW + 1);
        reset_in_traffic(low, draw(2) == 1);
      end
    end
    settle("the last traffic");
    pause(16);

    // The run must have done what it claims
    if (reset_count != resets + 1)
      fail("stimulus", $sformatf("%0d resets seen, %0d applied", reset_count, resets + 1));
    if (busy_resets + idle_resets != resets || ready_resets != resets)
      fail("stimulus", $sformatf("of %0d resets, %0d came with a descriptor in flight, %0d on an idle partition, %0d with a ready up",
                                 resets, busy_resets, idle_resets, ready_resets));
    if (lost == 0 || events == 0 || probe_hits < 2 * (resets + 1))
      fail("stimulus", $sformatf("too little traffic: %0d descriptors lost in resets, %0d events, %0d probe hits",
                                 lost, events, probe_hits));

    held = "";
    foreach (low_cycles[k])
      held = {held, k == 0 ? "" : " ", $sformatf("%0d", low_cycles[k])};
    $display("ports: seed %0d, %0d resets (%0d busy, %0d idle) held %s cycles, %0d descriptors, %0d updates, %0d verdicts, %0d events",
             seed, resets, busy_resets, idle_resets, held, descriptors, updates, verdicts, events);
    $display("FIGURE resets %0d", resets);
    $display("FIGURE lost_descriptors %0d", lost);
    $display("FIGURE probe_hits %0d", probe_hits);
    $display("FIGURE clear_cycles_min %0d", clear_min);
    $display("FIGURE clear_cycles_max %0d", clear_max);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule

// ============================================================================
// fvt_pending_tb.sv : expiry of flows whose update writes land late
// ============================================================================

module fvt_pending_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Registers and load
  // ==========================================================================
  localparam bit [11:0] A_STATUS   = 12'h004;
  localparam bit [11:0] A_PRESCALE = 12'h008;
  localparam bit [11:0] A_SWEEP    = 12'h00C;
  localparam bit [11:0] A_IDLE     = 12'h010;
  localparam bit [11:0] A_TICK     = 12'h020;

  localparam realtime FABRIC_PERIOD = 2.0;
  localparam int      INTERVAL      = 1;
  localparam int      IDLE_TIMEOUT  = 127;

  localparam int SPREAD_FLOWS = 150;
  localparam int HOT_SETS     = 2;
  localparam int HOT_FLOWS    = 5;
  localparam int FLOWS        = SPREAD_FLOWS + HOT_SETS * HOT_FLOWS;
  localparam int SETS         = 512;
  localparam int DESC_HOT_PCT = 10;
  localparam int UPD_HOT_PCT  = 20;
  localparam int SET_GAP      = 300;

  localparam int VRD_PERIOD = 85;
  localparam int VRD_ON     = 60;
  localparam int EXP_PERIOD = 100;
  localparam int EXP_ON     = 60;

  // Tick allowances. The partition sees the tick up to 7 cycles late, and
  // one more tick can pass while it holds the tick of a sweep read, so the
  // partition's tick is taken as up to 3 below TICK_NOW. An event is taken
  // to have left the sweep at most EXIT_CYCLES before the last cycle in
  // which the event port was empty.
  localparam int     PART_LAG     = 3;
  localparam int     EXIT_CYCLES  = 40;
  localparam int     REMOVE_BOUND = 127;
  localparam int     EVENT_SLACK  = 16;
  localparam int     MAX_ERRORS   = 10;
  localparam int     QUIET_LIMIT  = 4000;
  localparam longint NEVER        = longint'(1) << 40;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================
  realtime     period_ns;
  logic        core_clk;
  logic        fabric_clk;
  logic        core_rst_n;
  logic        fabric_rst_n;

  logic        desc_valid;
  logic        desc_ready;
  logic [71:0] desc_data;
  logic        vrd_valid;
  logic        vrd_ready;
  logic [47:0] vrd_data;
  logic        upd_valid;
  logic        upd_ready;
  logic [63:0] upd_data;
  logic        exp_valid;
  logic        exp_ready;
  logic [39:0] exp_data;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        scan_en;
  logic        test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  fvt_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .vrd_valid     (vrd_valid),
    .vrd_ready     (vrd_ready),
    .vrd_data      (vrd_data),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_data      (upd_data),
    .exp_valid     (exp_valid),
    .exp_ready     (exp_ready),
    .exp_data      (exp_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  assign ahb_hready = ahb_hreadyout;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #0.29;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  int          seed;
  int          prescale;
  int          run_cycles;
  int          drain_ticks;
  int          timeout_min;
  int          timeout_max;
  int          delete_pct;
  int          hit_margin;
  int          errors;
  longint      cycle;
  bit [63:0]   rng;

  // Flows: the spread ones first, then the hot sets
  int          part;
  bit [31:0]   flow_id [FLOWS];
  int          set_of [FLOWS];
  int          index_of [bit [31:0]];
  int          hot_set [HOT_SETS];
  longint      set_last [SETS];

  // Per flow: next seq, newest update for each seq, outstanding descriptors
  bit [3:0]    next_seq [FLOWS];
  int          update_of_seq [FLOWS][16];
  int          newest_update [FLOWS];
  longint      flow_out [FLOWS][$];
  int          desc_taken [FLOWS];
  int          desc_done [FLOWS];
  bit          flow_failed [FLOWS];

  // Updates in the order taken, which is the partition's apply order
  int          upd_flow[$];
  int          upd_timeout[$];
  bit          upd_delete[$];
  int          upd_next[$];
  longint      upd_taken[$];
  longint      upd_low[$];
  longint      upd_applied[$];
  longint      upd_hit_low[$];
  longint      upd_hit_high[$];
  bit          upd_closed[$];
  int          applied_upto;
  int          open_from;

  // Port sources
  bit          traffic_on;
  bit          desc_offered;
  bit [71:0]   desc_word;
  int          desc_flow;
  bit          upd_offered;
  bit [63:0]   upd_word;
  int          upd_flow_offered;
  bit [23:0]   desc_tag;
  bit          desc_fire;
  bit          upd_fire;
  bit          vrd_fire;
  bit          exp_fire;
  int          vrd_phase;
  int          exp_phase;
  longint      exp_empty;
  longint      last_result;

  // Descriptors taken, in order
  int          out_flow[$];
  longint      out_taken[$];
  bit [23:0]   out_tag[$];

  // Expiry events that wait for the verdicts of earlier descriptors
  int          wait_flow[$];
  int          wait_update[$];
  longint      wait_cycle[$];
  longint      wait_empty[$];
  int          wait_desc[$];

  // TICK_NOW samples: the core read the value between start and finish
  longint      sample_start[$];
  longint      sample_finish[$];
  longint      sample_tick[$];

  // Results
  int          hits_checked;
  int          misses_seen;
  int          events_checked;
  int          evictions_seen;
  int          updates_taken;
  int          deletes_taken;
  longint      worst_hit;
  longint      worst_event;
  longint      worst_event_possible;
  longint      desc_taken_total;

  // ==========================================================================
  // Failure reporting and random numbers
  // ==========================================================================
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL [cycle %0d] %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[cycle %0d] %s", cycle, text);
  endfunction

  function automatic int draw(int range);
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return int'((rng >> 33) % 64'(range));
  endfunction

  // ==========================================================================
  // Flow hash
  // ==========================================================================
  function automatic bit [31:0] mix(bit [31:0] x);
    bit [31:0] a;
    bit [31:0] b;
    a = x ^ (x << 13);
    b = a ^ (a >> 17);
    return b ^ (b << 5);
  endfunction

  function automatic bit [31:0] unmix(bit [31:0] h);
    bit [31:0] a;
    bit [31:0] b;
    b = h ^ (h << 5) ^ (h << 10) ^ (h << 15) ^ (h << 20) ^ (h << 25) ^ (h << 30);
    a = b ^ (b >> 17);
    return a ^ (a << 13) ^ (a << 26);
  endfunction

  function automatic void hash_check();
    bit [31:0] flows  [5] = '{32'h0000_0001, 32'h1234_5678, 32'hDEAD_BEEF, 32'h8000_0000, 32'hFFFF_FFFF};
    bit [31:0] hashes [5] = '{32'h0004_2021, 32'h8798_5AA5, 32'h477D_20B7, 32'h8008_4000, 32'h0003_E01F};
    foreach (flows[k])
      if (mix(flows[k]) != hashes[k] || unmix(hashes[k]) != flows[k])
        fail($sformatf("bench hash: %h gives %h, expected %h", flows[k], mix(flows[k]), hashes[k]));
  endfunction

  // Set s is bank s[0] and row s[8:1] of the partition
  function automatic bit [31:0] flow_in_set(int set, bit [20:0] tag);
    return unmix({tag, 8'(set >> 1), 1'(set), 2'(part)});
  endfunction

  // ==========================================================================
  // Tick brackets
  // ==========================================================================
  // The tick at a cycle is at least the value of any read that finished by
  // then, and at most the value of the last read that started by then plus
  // one step for every TICK_PRESCALE cycles since, and one for the edge.
  function automatic int last_finished(longint at);
    int low;
    int high;
    low  = 0;
    high = sample_finish.size() - 1;
    if (high < 0 || sample_finish[0] > at)
      return -1;
    while (low < high) begin
      int middle;
      middle = (low + high + 1) / 2;
      if (sample_finish[middle] <= at)
        low = middle;
      else
        high = middle - 1;
    end
    return low;
  endfunction

  function automatic int last_started(longint at);
    int low;
    int high;
    low  = 0;
    high = sample_start.size() - 1;
    if (high < 0 || sample_start[0] > at)
      return -1;
    while (low < high) begin
      int middle;
      middle = (low + high + 1) / 2;
      if (sample_start[middle] <= at)
        low = middle;
      else
        high = middle - 1;
    end
    return low;
  endfunction

  function automatic longint tick_low(longint at);
    int k;
    k = last_finished(at);
    return k < 0 ? 0 : sample_tick[k];
  endfunction

  function automatic longint tick_high(longint at);
    int k;
    k = last_started(at);
    if (k < 0)
      return NEVER;
    return sample_tick[k] + (at - sample_start[k] + prescale - 1) / prescale + 1;
  endfunction

  // Lowest tick that the partition can have used at or after a cycle
  function automatic longint part_low(longint at);
    return tick_low(at) - PART_LAG;
  endfunction

  // ==========================================================================
  // Expiry brackets
  // ==========================================================================
  // An update's expiry is its tick at P1 plus its timeout, and a hit's is its
  // tick plus IDLE_TIMEOUT. The entry of update n expires at the later of
  // the update itself and the last hit that found it.
  function automatic longint expiry_low(int n);
    if (upd_hit_low[n] != -NEVER)
      return upd_hit_low[n] + IDLE_TIMEOUT;
    return upd_low[n] + upd_timeout[n];
  endfunction

  function automatic longint expiry_high(int n);
    if (upd_hit_high[n] != -NEVER)
      return upd_hit_high[n] + IDLE_TIMEOUT;
    if (upd_applied[n] < 0)
      return NEVER;
    return tick_high(upd_applied[n]) + upd_timeout[n];
  endfunction

  // The partition applies updates in the order taken, so an update seen to
  // have acted was applied no later than every update before it
  function automatic void applied_by(int n, longint at);
    while (applied_upto < n) begin
      applied_upto++;
      upd_applied[applied_upto] = at;
    end
  endfunction

  // ==========================================================================
  // Core-clock driver and monitor
  // ==========================================================================
  // Inputs change a quarter period after the edge, and outputs are sampled
  // just before the next edge, which takes the words
  initial begin : core_loop
    cycle = 0;
    forever begin
      @(posedge core_clk);
      cycle++;
      #(period_ns * 0.25);
      drive_core();
      #(period_ns * 0.60);
      sample_core();
    end
  end

  function automatic void drive_core();
    if (desc_fire)
      desc_offered = 1'b0;
    if (upd_fire)
      upd_offered = 1'b0;
    if (!traffic_on) begin
      desc_offered = 1'b0;
      upd_offered  = 1'b0;
    end else begin
      if (!desc_offered)
        offer_descriptor();
      if (!upd_offered)
        offer_update();
    end
    desc_valid = desc_offered;
    desc_data  = desc_offered ? desc_word : '0;
    upd_valid  = upd_offered;
    upd_data   = upd_offered ? upd_word : '0;
    vrd_ready  = (cycle + vrd_phase) % VRD_PERIOD < VRD_ON;
    exp_ready  = (cycle + exp_phase) % EXP_PERIOD < EXP_ON;
  endfunction

  function automatic void sample_core();
    desc_fire = desc_valid && desc_ready === 1'b1;
    upd_fire  = upd_valid && upd_ready === 1'b1;
    vrd_fire  = vrd_valid === 1'b1 && vrd_ready;
    exp_fire  = exp_valid === 1'b1 && exp_ready;

    if (traffic_on && $isunknown({exp_valid, vrd_valid, desc_ready, upd_ready}))
      fail("a valid or ready output is unknown");
    if (exp_valid !== 1'b1)
      exp_empty = cycle;
    if (desc_fire)
      descriptor_taken();
    if (upd_fire)
      update_taken();
    if (vrd_fire)
      verdict_in(vrd_data);
    if (exp_fire)
      event_in(exp_data);
    if (vrd_fire || exp_fire || out_flow.size() == 0)
      last_result = cycle;
    if (cycle - last_result > QUIET_LIMIT) begin
      fail($sformatf("watchdog: %0d descriptors outstanding and no verdict or event for %0d cycles",
                     out_flow.size(), QUIET_LIMIT));
      $finish;
    end
    if (wait_flow.size() != 0)
      close_events();
    if (cycle % 32 == 0)
      check_open();
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================
  function automatic void offer_descriptor();
    int k;
    if (draw(100) < DESC_HOT_PCT)
      k = SPREAD_FLOWS + draw(HOT_SETS * HOT_FLOWS);
    else
      k = draw(SPREAD_FLOWS);
    desc_tag++;
    desc_flow    = k;
    desc_word    = {flow_id[k], 16'(64 + draw(1437)), desc_tag};
    desc_offered = 1'b1;
  endfunction

  // One flow is drawn each cycle, and offered only when its set has had no
  // update taken for SET_GAP cycles. A flow's seqs run in order and the
  // partition applies its updates in order, so no update is ever stale and
  // the rules for the update source hold.
  function automatic void offer_update();
    int       k;
    bit       delete;
    int       timeout;
    bit [2:0] verdict;
    if (draw(100) < UPD_HOT_PCT)
      k = SPREAD_FLOWS + draw(HOT_SETS * HOT_FLOWS);
    else
      k = draw(SPREAD_FLOWS);
    if (cycle - set_last[set_of[k]] < SET_GAP)
      return;
    delete  = draw(100) < delete_pct;
    timeout = timeout_min + draw(timeout_max - timeout_min + 1);
    verdict = 3'(draw(5));
    upd_flow_offered = k;
    upd_word    = {flow_id[k], verdict, next_seq[k], delete, 8'(timeout), 16'(1 + draw(3000))};
    upd_offered = 1'b1;

    // The set stays barred while its update waits at the port
    set_last[set_of[k]] = NEVER;
  endfunction

  function automatic void descriptor_taken();
    desc_taken[desc_flow]++;
    desc_taken_total++;
    flow_out[desc_flow].push_back(cycle);
    out_flow.push_back(desc_flow);
    out_taken.push_back(cycle);
    out_tag.push_back(desc_word[23:0]);
  endfunction

  function automatic void update_taken();
    int n;
    int k;
    k = upd_flow_offered;
    n = upd_flow.size();
    upd_flow.push_back(k);
    upd_timeout.push_back(int'(upd_word[23:16]));
    upd_delete.push_back(upd_word[24]);
    upd_next.push_back(-1);
    upd_taken.push_back(cycle);
    upd_low.push_back(part_low(cycle));
    upd_applied.push_back(-1);
    upd_hit_low.push_back(-NEVER);
    upd_hit_high.push_back(-NEVER);
    upd_closed.push_back(upd_word[24]);
    if (newest_update[k] >= 0)
      upd_next[newest_update[k]] = n;
    newest_update[k]              = n;
    update_of_seq[k][next_seq[k]] = n;
    next_seq[k]++;
    set_last[set_of[k]] = cycle;
    updates_taken++;
    if (upd_word[24])
      deletes_taken++;
  endfunction

  // ==========================================================================
  // Verdicts
  // ==========================================================================
  // A hit is judged at P1 or later, so no earlier than the partition's tick
  // when it was taken, and refreshes the entry's expiry. A hit needs a live
  // entry, so one judged after the latest expiry that the entry can hold is
  // wrong. It fails only from hit_margin ticks on, which keeps the check
  // clear of bracket errors, because an entry that reads as live again is
  // hit 128 or more ticks after its expiry.
  function automatic void verdict_in(bit [47:0] word);
    int     k;
    int     n;
    longint taken;
    longint judged_low;
    longint judged_high;
    longint expiry;
    if (out_flow.size() == 0) begin
      fail($sformatf("verdict %h with no descriptor outstanding", word));
      return;
    end
    k     = out_flow.pop_front();
    taken = out_taken.pop_front();
    if (word[47:24] != out_tag.pop_front()) begin
      fail($sformatf("verdict %h out of order", word));
      return;
    end
    void'(flow_out[k].pop_front());
    desc_done[k]++;
    if (!word[20]) begin
      misses_seen++;
      return;
    end

    // Update that wrote the entry
    n = update_of_seq[k][word[19:16]];
    if (flow_failed[k])
      return;
    if (n < 0) begin
      fail($sformatf("flow %h: verdict %h is a hit with seq %0d, which no update carried",
                     flow_id[k], word, word[19:16]));
      flow_failed[k] = 1'b1;
      return;
    end
    if (upd_delete[n]) begin
      fail($sformatf("flow %h: verdict %h is a hit on the tombstone of delete seq %0d",
                     flow_id[k], word, word[19:16]));
      flow_failed[k] = 1'b1;
      return;
    end

    applied_by(n, cycle);
    judged_low  = part_low(taken);
    judged_high = tick_high(cycle + 1);
    expiry      = expiry_high(n);
    hits_checked++;
    if (judged_low - expiry > worst_hit)
      worst_hit = judged_low - expiry;
    if (judged_low - expiry >= hit_margin) begin
      fail($sformatf("flow %h, set %0d: descriptor taken at cycle %0d hit (verdict %h, seq %0d) at tick %0d or later, %0d ticks after its expiry at tick %0d or earlier (update %0d, timeout %0d, taken at cycle %0d%s)",
                     flow_id[k], set_of[k], taken, word, word[19:16], judged_low, judged_low - expiry,
                     expiry, n, upd_timeout[n], upd_taken[n],
                     upd_hit_high[n] != -NEVER ? ", refreshed by a hit" : ""));
      flow_failed[k] = 1'b1;
    end
    if (judged_low > upd_hit_low[n])
      upd_hit_low[n] = judged_low;
    upd_hit_high[n] = judged_high;
  endfunction

  // ==========================================================================
  // Events
  // ==========================================================================
  function automatic void event_in(bit [39:0] word);
    int k;
    int n;
    if (!index_of.exists(word[39:8])) begin
      fail($sformatf("event %h of a flow that was never sent", word));
      return;
    end
    k = index_of[word[39:8]];
    n = update_of_seq[k][word[4:1]];
    if (n < 0) begin
      fail($sformatf("event %h: flow %h never had an update with seq %0d", word, flow_id[k], word[4:1]));
      return;
    end
    if (upd_delete[n]) begin
      fail($sformatf("event %h: seq %0d is that of a delete", word, word[4:1]));
      return;
    end
    applied_by(n, cycle);
    upd_closed[n] = 1'b1;
    if (word[0]) begin
      evictions_seen++;
      return;
    end

    // Hits of descriptors taken before the event may still be on their way
    wait_flow.push_back(k);
    wait_update.push_back(n);
    wait_cycle.push_back(cycle);
    wait_empty.push_back(exp_empty);
    wait_desc.push_back(desc_taken[k]);
  endfunction

  // The sweep made the event no earlier than EXIT_CYCLES before the port was
  // last empty, and must have found the entry within REMOVE_BOUND ticks of
  // its latest expiry. It cannot have found it before its earliest expiry.
  function automatic void close_events();
    int k;
    k = 0;
    while (k < wait_flow.size()) begin
      int     flow;
      int     n;
      longint found_low;
      longint found_high;
      longint late;
      flow = wait_flow[k];
      if (desc_done[flow] < wait_desc[k]) begin
        k++;
        continue;
      end
      n          = wait_update[k];
      if (flow_failed[flow]) begin
        drop_wait(k);
        continue;
      end
      found_low  = part_low(wait_empty[k] - EXIT_CYCLES);
      found_high = tick_high(wait_cycle[k] + 1);
      late       = found_low - expiry_high(n);
      events_checked++;
      if (late > worst_event)
        worst_event = late;
      if (found_high - expiry_low(n) > worst_event_possible)
        worst_event_possible = found_high - expiry_low(n);
      if (late > REMOVE_BOUND)
        fail($sformatf("flow %h, set %0d: expiry event at cycle %0d, found at tick %0d or later, %0d ticks after its expiry at tick %0d or earlier (update %0d, timeout %0d)",
                       flow_id[flow], set_of[flow], wait_cycle[k], found_low, late,
                       expiry_high(n), n, upd_timeout[n]));
      else if (found_high < expiry_low(n))
        fail($sformatf("flow %h, set %0d: expiry event at cycle %0d, at tick %0d or earlier, before its expiry at tick %0d or later (update %0d)",
                       flow_id[flow], set_of[flow], wait_cycle[k], found_high, expiry_low(n), n));
      drop_wait(k);
    end
  endfunction

  function automatic void drop_wait(int k);
    wait_flow.delete(k);
    wait_update.delete(k);
    wait_cycle.delete(k);
    wait_empty.delete(k);
    wait_desc.delete(k);
  endfunction

  // ==========================================================================
  // Entries that must have left
  // ==========================================================================
  // The entry of update n has no event yet. It may be excused by the next
  // update of its flow, when that update can have reached P1 before the
  // entry's removal bound, or be refreshed by a hit still on its way from a
  // descriptor taken before that bound. Otherwise its event is due once the
  // tick is EVENT_SLACK past the bound.
  function automatic void check_open();
    longint now_low;
    now_low = part_low(cycle);
    while (open_from < upd_flow.size() && upd_closed[open_from])
      open_from++;
    for (int n = open_from; n < upd_flow.size(); n++) begin
      int     k;
      longint bound;
      if (upd_closed[n])
        continue;
      k = upd_flow[n];
      if (flow_failed[k]) begin
        upd_closed[n] = 1'b1;
        continue;
      end
      bound = expiry_high(n);
      if (bound == NEVER)
        continue;
      bound += REMOVE_BOUND;
      if (upd_next[n] >= 0 && upd_low[upd_next[n]] <= bound) begin
        upd_closed[n] = 1'b1;
        continue;
      end
      if (flow_out[k].size() != 0 && part_low(flow_out[k][0]) <= bound)
        continue;
      if (now_low > bound + EVENT_SLACK) begin
        fail($sformatf("flow %h, set %0d: no event by tick %0d, though its expiry was at tick %0d or earlier (update %0d, timeout %0d, taken at cycle %0d%s)",
                       flow_id[k], set_of[k], now_low, bound - REMOVE_BOUND, n, upd_timeout[n],
                       upd_taken[n], upd_hit_high[n] != -NEVER ? ", refreshed by a hit" : ""));
        flow_failed[k] = 1'b1;
        upd_closed[n]  = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  // One transfer at a time: address phase, then the data phase until
  // hreadyout. Values are sampled shortly before each fabric edge.
  task automatic bus_transfer(bit write, bit [11:0] address, bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error,
                              output longint start, output longint finish);
    int waits;
    @(posedge fabric_clk);
    #0.3;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
    #(FABRIC_PERIOD - 0.6);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge fabric_clk);
      #(FABRIC_PERIOD - 0.3);
    end
    start = cycle;

    @(posedge fabric_clk);
    #0.3;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr  = '0;
    ahb_hwdata = write ? wdata : '0;
    waits      = 0;
    #(FABRIC_PERIOD - 0.6);
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      if (waits > 64) begin
        fail($sformatf("AHB access to %h not finished in 64 fabric cycles", address));
        break;
      end
      @(posedge fabric_clk);
      #(FABRIC_PERIOD - 0.3);
    end
    rdata  = ahb_hrdata;
    error  = ahb_hresp !== 1'b0;
    finish = cycle;
  endtask

  // TICK_NOW is read back to back whenever no other access waits
  bit          access_pending;
  bit          access_write;
  bit [11:0]   access_address;
  bit [31:0]   access_wdata;
  bit [31:0]   access_rdata;
  bit          access_error;
  bit          polling;

  initial begin : bus
    bit [31:0] data;
    bit        error;
    longint    start;
    longint    finish;
    forever begin
      if (access_pending) begin
        bus_transfer(access_write, access_address, access_wdata, data, error, start, finish);
        access_rdata   = data;
        access_error   = error;
        access_pending = 1'b0;
      end else if (polling) begin
        bus_transfer(1'b0, A_TICK, '0, data, error, start, finish);
        if (error || data[31:8] != 0) begin
          fail($sformatf("TICK_NOW read gave %h, error %b", data, error));
        end else begin
          longint last;
          last = sample_tick.size() ? sample_tick[sample_tick.size() - 1] : 0;
          sample_start.push_back(start);
          sample_finish.push_back(finish);
          sample_tick.push_back(last + longint'(8'(data[7:0] - 8'(last))));
        end
      end else begin
        @(posedge fabric_clk);
      end
    end
  end

  task automatic reg_access(bit write, bit [11:0] address, bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error);
    access_write   = write;
    access_address = address;
    access_wdata   = wdata;
    access_pending = 1'b1;
    wait (!access_pending);
    rdata = access_rdata;
    error = access_error;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] data;
    bit        error;
    reg_access(1'b1, address, value, data, error);
    if (error)
      fail($sformatf("write of %h to %h gave ERROR", value, address));
  endtask

  // The core is ready at the first STATUS read that ends OKAY
  task automatic wait_ready();
    bit [31:0] status;
    bit        error;
    longint    start;
    start = cycle;
    do begin
      reg_access(1'b0, A_STATUS, '0, status, error);
      if (cycle - start > 3000) begin
        fail("core not ready 3000 cycles after reset");
        $finish;
      end
    end while (error);
    if (status[8] !== 1'b1 || status[3:0] !== 4'hF)
      fail($sformatf("STATUS %h after the first OKAY read", status));
    wait (desc_ready === 1'b1 && upd_ready === 1'b1);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Flows
  // ==========================================================================
  // The hot sets first, then one spread flow in each of SPREAD_FLOWS other
  // sets. Tags within a hot set differ, so its five flows are distinct.
  function automatic void choose_flows();
    bit used [SETS];
    int k;
    foreach (used[s])
      used[s] = 1'b0;
    for (int h = 0; h < HOT_SETS; h++) begin
      do
        hot_set[h] = draw(SETS);
      while (used[hot_set[h]]);
      used[hot_set[h]] = 1'b1;
    end
    for (k = 0; k < SPREAD_FLOWS; k++) begin
      int set;
      do
        set = draw(SETS);
      while (used[set]);
      used[set] = 1'b1;
      set_of[k]  = set;
      flow_id[k] = flow_in_set(set, 21'(draw(1 << 21)));
    end
    for (int h = 0; h < HOT_SETS; h++)
      for (int w = 0; w < HOT_FLOWS; w++) begin
        k          = SPREAD_FLOWS + h * HOT_FLOWS + w;
        set_of[k]  = hot_set[h];
        flow_id[k] = flow_in_set(hot_set[h], 21'(draw(1 << 19)) * 4 + 21'(w));
      end
    for (k = 0; k < FLOWS; k++) begin
      index_of[flow_id[k]] = k;
      next_seq[k]          = 4'(1 + draw(15));
      newest_update[k]     = -1;
      desc_taken[k]        = 0;
      desc_done[k]         = 0;
      flow_failed[k]       = 1'b0;
      for (int s = 0; s < 16; s++)
        update_of_seq[k][s] = -1;
    end
    foreach (set_last[s])
      set_last[s] = -NEVER;
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    longint start;
    longint stop_tick;
    longint stop_cycle;
    int     open_left;

    errors               = 0;
    hits_checked         = 0;
    misses_seen          = 0;
    events_checked       = 0;
    evictions_seen       = 0;
    updates_taken        = 0;
    deletes_taken        = 0;
    desc_taken_total     = 0;
    worst_hit            = -NEVER;
    worst_event          = -NEVER;
    worst_event_possible = -NEVER;
    applied_upto         = -1;
    open_from            = 0;
    desc_tag             = '0;
    traffic_on           = 1'b0;
    desc_offered         = 1'b0;
    upd_offered          = 1'b0;
    desc_fire            = 1'b0;
    upd_fire             = 1'b0;
    exp_empty            = 0;
    last_result          = 0;
    access_pending       = 1'b0;
    polling              = 1'b0;

    desc_valid   = 1'b0;
    desc_data    = '0;
    upd_valid    = 1'b0;
    upd_data     = '0;
    vrd_ready    = 1'b1;
    exp_ready    = 1'b1;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    ahb_hsel     = 1'b0;
    ahb_haddr    = '0;
    ahb_htrans   = 2'b00;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'b010;
    ahb_hwdata   = '0;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("prescale=%d", prescale))
      prescale = 8 * INTERVAL;
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 12000;
    if (!$value$plusargs("drain_ticks=%d", drain_ticks))
      drain_ticks = 160;
    if (!$value$plusargs("timeout_min=%d", timeout_min))
      timeout_min = 1;
    if (!$value$plusargs("timeout_max=%d", timeout_max))
      timeout_max = 6;
    if (!$value$plusargs("delete_pct=%d", delete_pct))
      delete_pct = 3;
    if (!$value$plusargs("hit_margin=%d", hit_margin))
      hit_margin = 64;
    if (prescale < 8 * INTERVAL) begin
      fail($sformatf("bench: +prescale=%0d below %0d", prescale, 8 * INTERVAL));
      $finish;
    end
    if (timeout_min < 1 || timeout_max > 127 || timeout_min > timeout_max) begin
      fail($sformatf("bench: timeouts %0d to %0d outside 1 to 127", timeout_min, timeout_max));
      $finish;
    end

    rng       = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(draw(2));
    part      = draw(4);
    vrd_phase = draw(VRD_PERIOD);
    exp_phase = draw(EXP_PERIOD);
    hash_check();
    choose_flows();

    // Resets from time zero, the fabric side first
    repeat (12) @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
    wait_ready();

    reg_write(A_SWEEP, INTERVAL);
    reg_write(A_IDLE, IDLE_TIMEOUT);
    reg_write(A_PRESCALE, prescale);
    polling = 1'b1;
    wait_cycles(100);
    note($sformatf("seed %0d: partition %0d, hot sets %0d and %0d, timeouts %0d to %0d, %0d%% deletes, %0d cycles of traffic",
                   seed, part, hot_set[0], hot_set[1], timeout_min, timeout_max, delete_pct, run_cycles));

    // Traffic
    start       = cycle;
    last_result = cycle;
    traffic_on  = 1'b1;
    wait_cycles(run_cycles);
    traffic_on = 1'b0;

    // Drain, then give the last entries time to leave
    while (out_flow.size() != 0)
      wait_cycles(1);
    stop_tick  = tick_low(cycle);
    stop_cycle = cycle;
    while (tick_low(cycle) < stop_tick + drain_ticks) begin
      if (cycle - stop_cycle > 4 * drain_ticks * prescale) begin
        fail($sformatf("TICK_NOW at %0d, %0d cycles after the traffic stopped at tick %0d",
                       tick_low(cycle), cycle - stop_cycle, stop_tick));
        break;
      end
      wait_cycles(16);
    end
    check_open();

    open_left = 0;
    for (int n = open_from; n < upd_flow.size(); n++)
      if (!upd_closed[n])
        open_left++;
    note($sformatf("%0d descriptors (%0d misses), %0d updates (%0d deletes), %0d expiry events, %0d evictions, %0d entries left open, ticks %0d to %0d",
                   desc_taken_total, misses_seen, updates_taken, deletes_taken, events_checked, evictions_seen,
                   open_left, sample_tick.size() ? sample_tick[0] : 0, tick_low(cycle)));

    // A run that saw nothing to check fails
    if (wait_flow.size() != 0)
      fail($sformatf("%0d expiry events still wait for verdicts", wait_flow.size()));
    if (hits_checked == 0 || events_checked == 0)
      fail($sformatf("only %0d hits and %0d expiry events checked", hits_checked, events_checked));
    if (sample_tick.size() < 2 || tick_low(cycle) - sample_tick[0] < drain_ticks)
      fail("TICK_NOW did not move through the run");

    $display("FIGURE pending_events_checked %0d", events_checked);
    $display("FIGURE pending_hits_checked %0d", hits_checked);
    $display("FIGURE pending_worst_event_ticks %0d", worst_event);
    $display("FIGURE pending_worst_event_possible_ticks %0d", worst_event_possible);
    $display("FIGURE pending_worst_hit_ticks %0d", worst_hit);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

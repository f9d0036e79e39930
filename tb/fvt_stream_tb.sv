// ============================================================================
// fvt_stream_tb.sv : descriptor streams on an expired or deleted flow
// ============================================================================

module fvt_stream_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Registers and settings
  // ==========================================================================
  localparam bit [11:0] A_CTRL     = 12'h000;
  localparam bit [11:0] A_STATUS   = 12'h004;
  localparam bit [11:0] A_PRESCALE = 12'h008;
  localparam bit [11:0] A_SWEEP    = 12'h00C;
  localparam bit [11:0] A_IDLE     = 12'h010;
  localparam bit [11:0] A_TICK     = 12'h020;
  localparam bit [11:0] A_HOLD_LO  = 12'h138;

  localparam realtime FABRIC_PERIOD = 2.0;
  localparam int      LONG_TIMEOUT  = 127;
  localparam int      MISS_VERDICT  = 4;

  localparam int POOL_FLOWS   = 48;
  localparam int SETS         = 512;
  localparam int PARTS        = 4;
  localparam int BG_DESC_PCT  = 50;
  localparam int DELETE_AFTER = 32;
  localparam int PROBE_DESCS  = 16;
  localparam int PROBE_GAP    = 4;

  // Progress bounds, in per mille of one tick per TICK_PRESCALE cycles and
  // of the offered update slots. A blocked sweep holds the tick for about
  // five cycles for each due way that it reads, and this load has at most
  // one expiring flow, so a correct partition loses a few per cent at most.
  localparam int WINDOW_TICKS   = 64;
  localparam int TICK_BOUND     = 500;
  localparam int UPD_BOUND      = 900;
  localparam int UPD_WIN_BOUND  = 500;

  // Tick allowances, as in the other sweep benches. The partition sees the
  // tick up to 7 cycles late and can hold one more tick through a sweep
  // read, so its tick is taken as up to 3 below TICK_NOW. An event is taken
  // to have left the sweep at most EXIT_CYCLES before the last cycle in
  // which the event port was empty.
  localparam int     PART_LAG     = 3;
  localparam int     EXIT_CYCLES  = 40;
  localparam int     REMOVE_BOUND = 127;
  localparam int     TICK_SLACK   = 16;
  localparam int     SETTLE       = 64;
  localparam int     STREAM_TICKS = 200;
  localparam int     MAX_ERRORS   = 10;
  localparam int     QUIET_LIMIT  = 2000;
  localparam longint NEVER        = longint'(1) << 40;

  // Spread load (spread). Over SPREAD_CYCLES the nominal figures are 6,000
  // update slots and 187.5 ticks. The update queue is 64 deep, so upd_ready
  // falls only after the partitions have fallen 64 updates behind, and
  // SPREAD_LOW_CYCLES (1% of the run) allows a short stretch of that. The
  // tick count can lose one tick at each end, where TICK_NOW reads bracket
  // it, and the sweep holds the tick for some tens of cycles when it removes
  // the streamed flow, so SPREAD_TICK_LOSS is 4 ticks.
  localparam int SPREAD_FLOWS      = 1500;
  localparam int SPREAD_CYCLES     = 12000;
  localparam int SPREAD_PRESCALE   = 64;
  localparam int SPREAD_INTERVAL   = 8;
  localparam int SPREAD_UPD_PERIOD = 2;
  localparam int SPREAD_UPD_PCT    = 95;
  localparam int SPREAD_LOW_CYCLES = 120;
  localparam int SPREAD_TICK_LOSS  = 4;
  localparam int SPREAD_MIN_LIFE   = 100;

  // Installs into one set (reuse_tombstone, evict_expired), with the sweep
  // off so that the way choice is exact. The set is bank 1 row 126 of
  // partition 0. The installs come once the partition's tick has passed the
  // streamed flow's expiry by REUSE_TICKS or EVICT_TICKS.
  localparam int INSTALLS        = 4;
  localparam int INSTALL_SET     = 253;
  localparam int INSTALL_VERDICT = 1;
  localparam int INSTALL_TIMEOUT = 100;
  localparam int INSTALL_GAP     = 2;
  localparam int INSTALL_IDLE    = 64;
  localparam int STREAM_LEAD     = 300;
  localparam int DELETE_LEAD     = 200;
  localparam int REUSE_TICKS     = 3;
  localparam int EVICT_TICKS     = 8;
  localparam int EVENT_SETTLE    = 256;

  // Newer update over a tombstone (reinstall), with the sweep off and one
  // set of bank 1 of partition 0 in each phase. Descriptors of other flows
  // of the bank come every cycle, so that the delete's write-back waits for
  // the bank. The flow's descriptor is offered DESC_OFFSET cycles after the
  // delete is taken, and the update UPD_FIRST + phase cycles after it.
  //
  // A waiting update takes the first cycle in which no descriptor reads its
  // bank, and a descriptor whose flow has an older operation in flight reads
  // none, so the update would enter P1 beside the flow's descriptor. The
  // second descriptor after the flow's repeats the flow of the first, which
  // leaves the bank to the update two cycles behind the flow's descriptor.
  localparam int PHASES         = 16;
  localparam int PHASE_ROW      = 32;
  localparam int SET_FLOWS      = 4;
  localparam int REVIVE_VERDICT = 2;
  localparam int REVIVE_BUDGET  = 2047;
  localparam int REVIVE_CHECKS  = 2;
  localparam int FILL_LEAD      = 16;
  localparam int DESC_OFFSET    = 12;
  localparam int UPD_FIRST      = 4;
  localparam int FILL_AFTER     = 48;
  localparam int QUIET_CYCLES   = 256;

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
  string       case_name;
  bit          tombstone;
  bit          spread;
  bit          install_case;
  bit          reinstall;
  bit          removal;
  int          gap;
  int          seed;
  int          prescale;
  int          interval;
  int          upd_period;
  int          idle_timeout;
  int          errors;
  longint      cycle;
  bit [63:0]   rng;

  // The streamed flow and the pool of other flows in its partition
  int          part;
  bit [31:0]   flow;
  int          flow_set;
  bit [3:0]    flow_seq;
  int          pool_flows;
  bit [31:0]   pool_id [];
  bit [3:0]    pool_seq [];
  int          pool_next;
  bit          known [bit [31:0]];

  // Port sources
  bit          stream_on;
  bit          background_on;
  bit          probe_on;
  int          probe_left;
  int          desc_gap;
  longint      flow_last;
  bit          desc_offered;
  bit          desc_is_flow;
  int          desc_check;
  bit [71:0]   desc_word;
  bit [23:0]   desc_tag;
  bit          special_pending;
  bit [63:0]   special_word;
  longint      special_taken;
  bit          upd_offered;
  bit          upd_is_special;
  bit [63:0]   upd_word;
  longint      next_slot;
  bit          desc_fire;
  bit          upd_fire;
  bit          vrd_fire;
  bit          exp_fire;
  longint      exp_empty;
  longint      last_result;

  // Descriptors taken, in order
  bit          out_is_flow[$];
  int          out_check[$];
  longint      out_taken[$];
  bit [23:0]   out_tag[$];
  int          out_epoch[$];
  longint      taken_total;
  longint      done_total;

  // Verdicts of the streamed flow. Epoch 0 is the stream, 1 and 2 the
  // installs after it, whose seq every descriptor must hit.
  int          epoch;
  bit [3:0]    epoch_seq;
  int          flow_taken;
  int          flow_hits;
  int          flow_misses;
  int          probe_hits;
  int          probe_bad;
  string       probe_first;
  bit          flow_missed;
  longint      first_miss;
  longint      delete_taken;
  longint      expiry_low;
  longint      expiry_high;

  // Expiry event of the streamed flow (idle1)
  bit          event_seen;
  bit          event_judged;
  longint      event_cycle;
  longint      event_empty;
  longint      event_desc;
  longint      event_late;

  // Installs into the streamed flow's set, the events of those cases, and
  // one descriptor of each flow of the set afterwards
  bit [31:0]   install_id [INSTALLS];
  longint      install_taken [INSTALLS];
  bit [39:0]   event_word[$];
  longint      event_at[$];
  bit [31:0]   check_flow[$];
  bit          check_hit[$];
  bit [2:0]    check_verdict[$];
  bit [3:0]    check_seq[$];
  int          check_next;
  int          check_done;
  int          check_bad;

  // Reinstall phases: the set's other flows, the flow's descriptor between
  // the delete and the update, and what each phase saw
  int          phases;
  int          phase;
  bit [31:0]   set_flows [SET_FLOWS];
  bit          filler_on;
  int          filler_step;
  bit [31:0]   filler_last;
  bit          single_pending;
  longint      single_taken;
  string       single_order;
  int          phase_events;
  int          phases_failed;
  int          orders_seen [3];

  // TICK_NOW samples: the core read the value between start and finish
  longint      sample_start[$];
  longint      sample_finish[$];
  longint      sample_tick[$];

  // Progress over the stream, whole and in windows of WINDOW_TICKS ticks
  bit          window_on;
  longint      window_start;
  longint      window_tick;
  int          window_updates;
  int          window_count;
  int          slow_tick_windows;
  int          slow_upd_windows;
  int          worst_tick_rate;
  int          worst_upd_rate;
  longint      stream_start;
  longint      stream_stop;
  longint      stream_tick;
  int          stream_updates;
  int          tick_rate;
  int          upd_rate;
  int          upd_low_cycles;
  longint      hold_first;
  longint      hold_last;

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

  // Set s is bank s[0] and row s[8:1] of a partition
  function automatic bit [31:0] flow_at(int partition, int set, bit [20:0] tag);
    return unmix({tag, 8'(set >> 1), 1'(set), 2'(partition)});
  endfunction

  function automatic bit [31:0] flow_in_set(int set, bit [20:0] tag);
    return flow_at(part, set, tag);
  endfunction

  // ==========================================================================
  // Tick brackets
  // ==========================================================================
  // The tick at a cycle is at least the value of any read that finished by
  // then, and at most the value of the last read that started by then plus
  // one step for every TICK_PRESCALE cycles since, and one for the edge.
  function automatic int last_before(ref longint times[$], input longint at);
    int low;
    int high;
    low  = 0;
    high = times.size() - 1;
    if (high < 0 || times[0] > at)
      return -1;
    while (low < high) begin
      int middle;
      middle = (low + high + 1) / 2;
      if (times[middle] <= at)
        low = middle;
      else
        high = middle - 1;
    end
    return low;
  endfunction

  function automatic longint tick_low(longint at);
    int k;
    k = last_before(sample_finish, at);
    return k < 0 ? 0 : sample_tick[k];
  endfunction

  function automatic longint tick_high(longint at);
    int k;
    k = last_before(sample_start, at);
    if (k < 0)
      return NEVER;
    return sample_tick[k] + (at - sample_start[k] + prescale - 1) / prescale + 1;
  endfunction

  // Lowest tick that the partition can have used at or after a cycle
  function automatic longint part_low(longint at);
    return tick_low(at) - PART_LAG;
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
    if (upd_fire)
      upd_offered = 1'b0;
    offer_descriptor();
    if (!upd_offered)
      offer_update();
    desc_valid = desc_offered;
    desc_data  = desc_offered ? desc_word : '0;
    upd_valid  = upd_offered;
    upd_data   = upd_offered ? upd_word : '0;
    vrd_ready  = 1'b1;
    exp_ready  = 1'b1;
  endfunction

  function automatic void sample_core();
    desc_fire = desc_valid && desc_ready === 1'b1;
    upd_fire  = upd_valid && upd_ready === 1'b1;
    vrd_fire  = vrd_valid === 1'b1 && vrd_ready;
    exp_fire  = exp_valid === 1'b1 && exp_ready;

    if (core_rst_n && $isunknown({exp_valid, vrd_valid, desc_ready, upd_ready}))
      fail("a valid or ready output is unknown");
    if (exp_valid !== 1'b1)
      exp_empty = cycle;
    if (stream_on && core_rst_n && upd_ready !== 1'b1)
      upd_low_cycles++;
    if (desc_fire)
      descriptor_taken();
    if (upd_fire)
      update_taken();
    if (vrd_fire)
      verdict_in(vrd_data);
    if (exp_fire)
      event_in(exp_data);
    if (vrd_fire || out_tag.size() == 0)
      last_result = cycle;
    if (cycle - last_result > QUIET_LIMIT) begin
      fail($sformatf("watchdog: %0d descriptors outstanding and no verdict for %0d cycles",
                     out_tag.size(), QUIET_LIMIT));
      $finish;
    end
    if (event_seen && !event_judged && done_total >= event_desc)
      judge_event();
    if (window_on && cycle - window_start >= WINDOW_TICKS * prescale)
      close_window();
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================
  // The streamed flow is offered once its last descriptor is desc_gap cycles
  // old. Other cycles carry other flows' descriptors, drawn afresh in every
  // cycle, since the block does not need a word held while ready is 0.
  // Check descriptors go first, PROBE_GAP cycles apart.
  function automatic void offer_descriptor();
    bit [31:0] other;
    desc_offered = 1'b0;
    desc_is_flow = 1'b0;
    desc_check   = -1;
    if (check_next < check_flow.size() && cycle - flow_last >= PROBE_GAP) begin
      desc_check = check_next;
      other      = check_flow[check_next];
    end else if ((stream_on || (probe_on && probe_left > 0)) && cycle - flow_last >= desc_gap) begin
      desc_is_flow = 1'b1;
      other        = flow;
    end else if (single_pending) begin
      desc_is_flow = 1'b1;
      other        = flow;
    end else if (filler_on) begin
      other = filler_step == 2 ? filler_last : filler_flow();
    end else if (background_on && !spread && draw(100) < BG_DESC_PCT) begin
      if (tombstone && draw(2) == 0)
        other = pool_id[draw(pool_flows)];
      else
        do
          other = {16'(draw(1 << 16)), 16'(draw(1 << 16))};
        while (known.exists(other));
    end else begin
      return;
    end
    desc_tag++;
    desc_word    = {other, 16'(64 + draw(1437)), desc_tag};
    desc_offered = 1'b1;
  endfunction

  // A flow of bank 1 of the partition outside the phases' rows, which no
  // update ever names, so that its descriptor misses and reads the bank
  function automatic bit [31:0] filler_flow();
    int row;
    do
      row = draw(SETS / 2);
    while (row >= PHASE_ROW && row < PHASE_ROW + phases);
    return flow_at(part, 2 * row + 1, 21'(draw(1 << 21)));
  endfunction

  // The streamed flow's own updates go first. Pool updates come one every
  // upd_period cycles, round the pool, with a newer seq, so none is stale.
  // Timeouts are 127, or 100 to 127 for the spread load, whose pool takes
  // about 47 ticks to come round, so no pool flow expires.
  function automatic void offer_update();
    int k;
    int timeout;
    if (special_pending) begin
      upd_word       = special_word;
      upd_is_special = 1'b1;
      upd_offered    = 1'b1;
      return;
    end
    if (!background_on || cycle < next_slot)
      return;
    k = pool_next;
    pool_next = (pool_next + 1) % pool_flows;
    pool_seq[k]++;
    timeout = spread ? SPREAD_MIN_LIFE + draw(LONG_TIMEOUT - SPREAD_MIN_LIFE + 1) : LONG_TIMEOUT;
    upd_word       = {pool_id[k], 3'(draw(5)), pool_seq[k], 1'b0, 8'(timeout), 16'(1 + draw(3000))};
    upd_is_special = 1'b0;
    upd_offered    = 1'b1;
    next_slot      = cycle + upd_period;
  endfunction

  function automatic void descriptor_taken();
    out_is_flow.push_back(desc_is_flow);
    out_check.push_back(desc_check);
    out_taken.push_back(cycle);
    out_tag.push_back(desc_word[23:0]);
    out_epoch.push_back(epoch);
    taken_total++;
    if (desc_check >= 0) begin
      check_next++;
      flow_last = cycle;
    end
    if (desc_is_flow) begin
      flow_last = cycle;
      flow_taken++;
      if (probe_on)
        probe_left--;
      if (single_pending) begin
        single_pending = 1'b0;
        single_taken   = cycle;
        filler_step    = 1;
      end
    end else if (filler_on && desc_check < 0) begin
      filler_last = filler_step == 1 ? desc_word[71:40] : filler_last;
      filler_step = filler_step == 1 ? 2 : 0;
    end
  endfunction

  function automatic void update_taken();
    if (upd_is_special) begin
      special_pending = 1'b0;
      special_taken   = cycle;
    end else if (window_on) begin
      window_updates++;
      stream_updates++;
    end
  endfunction

  // ==========================================================================
  // Verdicts
  // ==========================================================================
  function automatic void verdict_in(bit [47:0] word);
    bit     is_flow;
    int     check;
    longint taken;
    int     at_epoch;
    if (out_tag.size() == 0) begin
      fail($sformatf("verdict %h with no descriptor outstanding", word));
      return;
    end
    is_flow  = out_is_flow.pop_front();
    check    = out_check.pop_front();
    taken    = out_taken.pop_front();
    at_epoch = out_epoch.pop_front();
    done_total++;
    if (word[47:24] != out_tag.pop_front()) begin
      fail($sformatf("verdict %h out of order", word));
      return;
    end
    if (!word[20] && (word[23:21] != 3'(MISS_VERDICT) || word[19:16] != 0))
      fail($sformatf("miss %h without MISS_VERDICT and seq 0", word));
    if (check >= 0) begin
      check_done++;
      if (check_hit[check] ? !word[20] || word[23:21] != check_verdict[check] || word[19:16] != check_seq[check]
                           : word[20]) begin
        check_bad++;
        if (check_hit[check])
          fail($sformatf("check: flow %h, descriptor taken at cycle %0d got %h, expected a hit with verdict %0d and seq %0d",
                         check_flow[check], taken, word, check_verdict[check], check_seq[check]));
        else
          fail($sformatf("check: flow %h, descriptor taken at cycle %0d got %h, expected a miss",
                         check_flow[check], taken, word));
      end
      return;
    end
    if (!is_flow)
      return;

    if (reinstall) begin
      single_verdict(word, taken);
      return;
    end

    if (at_epoch > 0) begin
      if (word[20] && word[19:16] == epoch_seq && word[23:21] == 3'd0)
        probe_hits++;
      else if (probe_bad++ == 0)
        probe_first = $sformatf("taken at cycle %0d got %h", taken, word);
      return;
    end

    if (!word[20]) begin
      flow_misses++;
      if (!flow_missed) begin
        flow_missed = 1'b1;
        first_miss  = cycle;
        if (tombstone) begin
          // The delete was applied before this miss
          expiry_low  = part_low(delete_taken) + LONG_TIMEOUT;
          expiry_high = tick_high(cycle + 1) + LONG_TIMEOUT;
        end
      end
      return;
    end

    flow_hits++;
    if (word[19:16] != flow_seq || word[23:21] != 3'd0)
      fail($sformatf("flow %h: hit %h, expected allow with seq %0d", flow, word, flow_seq));
    if (flow_missed)
      fail($sformatf("flow %h: descriptor taken at cycle %0d hit (%h) after a miss at cycle %0d",
                     flow, taken, word, first_miss));
    if (tombstone && delete_taken >= 0 && taken >= delete_taken + SETTLE)
      fail($sformatf("flow %h: descriptor taken at cycle %0d hit (%h), %0d cycles after its delete was taken",
                     flow, taken, word, taken - delete_taken));

    // A hit sets expiry to its tick plus IDLE_TIMEOUT, so the next hit must
    // come before that
    if (!tombstone) begin
      if (flow_hits > 1 && part_low(taken) >= expiry_high)
        fail($sformatf("flow %h: descriptor taken at cycle %0d hit (%h) at tick %0d or later, after its expiry at tick %0d or earlier",
                       flow, taken, word, part_low(taken), expiry_high));
      expiry_low  = part_low(taken) + idle_timeout;
      expiry_high = tick_high(cycle + 1) + idle_timeout;
    end
  endfunction

  // The flow's descriptor in a reinstall phase may be ordered before the
  // delete, between the delete and the update, or after the update
  function automatic void single_verdict(bit [47:0] word, longint taken);
    int order;
    if (word[20] && word[23:21] == 3'd0 && word[19:16] == flow_seq)
      order = 0;
    else if (!word[20])
      order = 1;
    else if (word[20] && word[23:21] == 3'(REVIVE_VERDICT) && word[19:16] == flow_seq + 4'd2)
      order = 2;
    else
      order = -1;
    if (order < 0) begin
      single_order = "wrong";
      fail($sformatf("reinstall: flow %h in phase %0d, descriptor taken at cycle %0d got %h, expected allow with seq %0d, a miss, or verdict %0d with seq %0d",
                     flow, phase, taken, word, flow_seq, REVIVE_VERDICT, flow_seq + 4'd2));
      return;
    end
    orders_seen[order]++;
    single_order = order == 0 ? "before the delete" : order == 1 ? "between the delete and the update" : "after the update";
  endfunction

  // ==========================================================================
  // Events
  // ==========================================================================
  // Pool flows never expire and share no set, and a deleted flow leaves
  // without an event, so the only event is the expiry of the flow streamed
  // at IDLE_TIMEOUT 1. The install cases judge their events at the end, and
  // the reinstall case makes none.
  function automatic void event_in(bit [39:0] word);
    if (reinstall) begin
      phase_events++;
      fail($sformatf("reinstall: event %h at cycle %0d in phase %0d, where the delete and the newer update of flow %h make none",
                     word, cycle, phase, flow));
      return;
    end
    if (install_case) begin
      event_word.push_back(word);
      event_at.push_back(cycle);
      return;
    end
    if (word[39:8] != flow) begin
      fail($sformatf("event %h of flow %h, which can neither expire nor be evicted", word, word[39:8]));
      return;
    end
    if (tombstone) begin
      fail($sformatf("event %h of the deleted flow %h", word, flow));
      return;
    end
    if (event_seen) begin
      fail($sformatf("second event %h of flow %h", word, flow));
      return;
    end
    if (word[7:5] != 3'd0 || word[4:1] != flow_seq || word[0] != 1'b0)
      fail($sformatf("event %h of flow %h, expected allow, seq %0d, evicted 0", word, flow, flow_seq));
    event_seen  = 1'b1;
    event_cycle = cycle;
    event_empty = exp_empty;
    event_desc  = taken_total;
  endfunction

  // Judged once every descriptor taken before the event has its verdict,
  // so that the last hit, and with it the expiry, is known
  function automatic void judge_event();
    longint found_low;
    longint found_high;
    event_judged = 1'b1;
    if (flow_hits == 0) begin
      fail($sformatf("flow %h: expiry event at cycle %0d before any hit", flow, event_cycle));
      return;
    end
    found_low  = part_low(event_empty - EXIT_CYCLES);
    found_high = tick_high(event_cycle + 1);
    event_late = found_low - expiry_high;
    if (event_late > REMOVE_BOUND)
      fail($sformatf("flow %h, set %0d: expiry event at cycle %0d, found at tick %0d or later, %0d ticks after its expiry at tick %0d or earlier",
                     flow, flow_set, event_cycle, found_low, event_late, expiry_high));
    else if (found_high < expiry_low)
      fail($sformatf("flow %h, set %0d: expiry event at cycle %0d, at tick %0d or earlier, before its expiry at tick %0d or later",
                     flow, flow_set, event_cycle, found_high, expiry_low));
  endfunction

  // ==========================================================================
  // Progress windows
  // ==========================================================================
  function automatic int per_mille(longint part_value, longint whole);
    return whole <= 0 ? 0 : int'(part_value * 1000 / whole);
  endfunction

  function automatic void close_window();
    longint cycles;
    longint ticks;
    int     tick_pm;
    int     upd_pm;
    cycles  = cycle - window_start;
    ticks   = tick_low(cycle) - window_tick;
    tick_pm = per_mille(ticks * prescale, cycles);
    upd_pm  = per_mille(longint'(window_updates) * upd_period, cycles);
    window_count++;
    if (tick_pm < worst_tick_rate)
      worst_tick_rate = tick_pm;
    if (upd_pm < worst_upd_rate)
      worst_upd_rate = upd_pm;

    // Only the first slow window of each kind is reported, so that a held
    // tick still leaves the run's figures
    if (tick_pm < TICK_BOUND) begin
      slow_tick_windows++;
      if (slow_tick_windows == 1)
        fail($sformatf("tick: TICK_NOW moved %0d ticks in the %0d cycles from cycle %0d, %0d per mille of one per %0d cycles, bound %0d",
                       ticks, cycles, window_start, tick_pm, prescale, TICK_BOUND));
    end
    if (upd_pm < UPD_WIN_BOUND) begin
      slow_upd_windows++;
      if (slow_upd_windows == 1)
        fail($sformatf("updates: %0d updates taken in the %0d cycles from cycle %0d, %0d per mille of one per %0d cycles, bound %0d",
                       window_updates, cycles, window_start, upd_pm, upd_period, UPD_WIN_BOUND));
    end
    window_start   = cycle;
    window_tick    = tick_low(cycle);
    window_updates = 0;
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

  task automatic reg_read(bit [11:0] address, output bit [31:0] value);
    bit error;
    reg_access(1'b0, address, '0, value, error);
    if (error)
      fail($sformatf("read of %h gave ERROR", address));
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
  // Phases
  // ==========================================================================
  // An update of the streamed flow, offered ahead of the pool's
  task automatic flow_update(bit [3:0] seq, bit delete);
    send_update({flow, 3'd0, seq, delete, 8'(LONG_TIMEOUT), 16'd0});
  endtask

  task automatic send_update(bit [63:0] word);
    longint start;
    special_word    = word;
    special_taken   = -1;
    special_pending = 1'b1;
    start           = cycle;
    while (special_pending) begin
      if (cycle - start > QUIET_LIMIT) begin
        fail($sformatf("update %h not taken in %0d cycles", special_word, QUIET_LIMIT));
        $finish;
      end
      wait_cycles(1);
    end
  endtask

  // Waits until the partition's lowest tick passes a mark, or fails after
  // twice the nominal cycles
  task automatic wait_tick(longint mark, string what);
    longint start;
    longint limit;
    start = cycle;
    limit = 2 * (mark - part_low(cycle) + 2) * prescale + 1000;
    while (part_low(cycle) <= mark) begin
      if (cycle - start > limit) begin
        fail($sformatf("TICK_NOW at %0d, %0d cycles after cycle %0d, short of tick %0d for %s",
                       tick_low(cycle), cycle - start, start, mark + PART_LAG, what));
        return;
      end
      wait_cycles(16);
    end
  endtask

  // Verdicts of every descriptor taken so far
  task automatic wait_verdicts();
    longint mark;
    mark = taken_total;
    while (done_total < mark)
      wait_cycles(1);
  endtask

  // Descriptors of the flow after an install, each of which must hit
  task automatic probe(bit [3:0] seq, string after);
    epoch_seq   = seq;
    probe_bad   = 0;
    probe_first = "";
    flow_update(seq, 1'b0);
    wait_cycles(SETTLE);
    epoch++;
    desc_gap   = PROBE_GAP;
    probe_left = PROBE_DESCS;
    probe_on   = 1'b1;
    wait (probe_left == 0);
    probe_on = 1'b0;
    wait_verdicts();
    if (probe_bad != 0)
      fail($sformatf("flow %h: %0d of %0d descriptors missed the update with seq %0d taken at cycle %0d, tick %0d%s (first %s)",
                     flow, probe_bad, PROBE_DESCS, seq, special_taken, tick_low(special_taken), after, probe_first));
  endtask

  task automatic start_stream();
    desc_gap       = gap;
    flow_last      = -NEVER;
    stream_on      = 1'b1;
    stream_start   = cycle;
    stream_tick    = tick_low(cycle);
    stream_updates = 0;
    upd_low_cycles = 0;
    window_start   = cycle;
    window_tick    = stream_tick;
    window_updates = 0;
    window_on      = 1'b1;
  endtask

  task automatic stop_stream();
    longint cycles;
    longint ticks;
    longint slots;
    stream_on   = 1'b0;
    window_on   = 1'b0;
    stream_stop = cycle;
    cycles      = cycle - stream_start;
    ticks       = tick_low(cycle) - stream_tick;
    tick_rate   = per_mille(ticks * prescale, cycles);
    upd_rate    = per_mille(longint'(stream_updates) * upd_period, cycles);
    if (spread) begin
      slots = (cycles + upd_period - 1) / upd_period;
      if (ticks < cycles / prescale - SPREAD_TICK_LOSS)
        fail($sformatf("tick: TICK_NOW moved %0d ticks in the %0d cycles of the stream, bound %0d (%0d nominal less %0d)",
                       ticks, cycles, cycles / prescale - SPREAD_TICK_LOSS, cycles / prescale, SPREAD_TICK_LOSS));
      if (longint'(stream_updates) * 100 < slots * SPREAD_UPD_PCT)
        fail($sformatf("updates: %0d updates taken in the %0d cycles of the stream, bound %0d (%0d per cent of %0d offered slots)",
                       stream_updates, cycles, slots * SPREAD_UPD_PCT / 100, SPREAD_UPD_PCT, slots));
      if (upd_low_cycles > SPREAD_LOW_CYCLES)
        fail($sformatf("updates: upd_ready low in %0d of the %0d cycles of the stream, bound %0d",
                       upd_low_cycles, cycles, SPREAD_LOW_CYCLES));
      return;
    end
    if (tick_rate < TICK_BOUND)
      fail($sformatf("tick: TICK_NOW moved %0d ticks in the %0d cycles of the stream, %0d per mille of one per %0d cycles, bound %0d",
                     tick_low(cycle) - stream_tick, cycle - stream_start, tick_rate, prescale, TICK_BOUND));
    if (upd_rate < UPD_BOUND)
      fail($sformatf("updates: %0d updates taken in the %0d cycles of the stream, %0d per mille of one per %0d cycles, bound %0d",
                     stream_updates, cycle - stream_start, upd_rate, upd_period, UPD_BOUND));
  endtask

  // The stream runs until the partition's tick passes a mark, or for twice
  // the nominal cycles when the tick is held back
  task automatic run_stream(longint ticks_after_start);
    longint limit;
    longint mark;
    limit = 2 * ticks_after_start * prescale;
    while (cycle - stream_start < limit) begin
      mark = stream_tick + ticks_after_start;
      if (tombstone)
        mark = flow_missed ? expiry_high + REMOVE_BOUND + TICK_SLACK : NEVER;
      if (part_low(cycle) > mark)
        break;
      wait_cycles(16);
    end
  endtask

  // ==========================================================================
  // Flows
  // ==========================================================================
  // One pool flow in each of pool_flows sets, none of them the streamed
  // flow's set. The spread pool covers all partitions, the others only the
  // streamed flow's.
  function automatic void choose_flows();
    bit used [PARTS * SETS];
    foreach (used[s])
      used[s] = 1'b0;
    flow_set = draw(SETS);
    flow     = flow_in_set(flow_set, 21'(draw(1 << 21)));
    flow_seq = 4'(draw(16));
    used[part * SETS + flow_set] = 1'b1;
    known[flow] = 1'b1;
    pool_id  = new[pool_flows];
    pool_seq = new[pool_flows];
    for (int k = 0; k < pool_flows; k++) begin
      int partition;
      int set;
      do begin
        partition = spread ? draw(PARTS) : part;
        set       = draw(SETS);
      end while (used[partition * SETS + set]);
      used[partition * SETS + set] = 1'b1;
      pool_id[k]        = flow_at(partition, set, 21'(draw(1 << 21)));
      pool_seq[k]       = 4'(draw(16));
      known[pool_id[k]] = 1'b1;
    end
  endfunction

  // The streamed flow and the installed flows share one set, each with a
  // tag of its own
  function automatic void choose_set_flows();
    bit [20:0] tag;
    bit        taken [bit [20:0]];
    flow_set = INSTALL_SET;
    flow_seq = 4'd1;
    tag      = 21'(draw(1 << 21));
    taken[tag] = 1'b1;
    flow     = flow_in_set(flow_set, tag);
    for (int k = 0; k < INSTALLS; k++) begin
      do
        tag = 21'(draw(1 << 21));
      while (taken.exists(tag));
      taken[tag]    = 1'b1;
      install_id[k] = flow_in_set(flow_set, tag);
    end
    pool_flows = 0;
  endfunction

  // ==========================================================================
  // Installs into one set
  // ==========================================================================
  // The streamed flow is deleted (reuse_tombstone) or left to expire
  // (evict_expired) while its descriptors come every cycle and miss. Four
  // installs into its set then fill the three free ways and take the
  // fourth way from the flow: an expired tombstone is reused without an
  // event, and an expired flow is evicted with one.
  task automatic run_installs();
    bit [39:0] expected;
    bit        found;
    longint    start;
    string     want;

    // The seed places the stream and the installs in the tick period
    flow_update(flow_seq, 1'b0);
    wait_cycles(STREAM_LEAD + draw(prescale));
    start_stream();
    window_on = 1'b0;
    if (tombstone) begin
      wait_cycles(DELETE_LEAD);
      flow_update(flow_seq + 4'd1, 1'b1);
      delete_taken = special_taken;
      note($sformatf("delete of flow %h (seq %0d) taken", flow, flow_seq + 4'd1));
    end

    start = cycle;
    while (!flow_missed) begin
      if (cycle - start > 4 * prescale + QUIET_LIMIT) begin
        fail($sformatf("flow %h: no descriptor missed in the %0d cycles from cycle %0d", flow, cycle - start, start));
        return;
      end
      wait_cycles(1);
    end
    if (tombstone)
      wait_tick(expiry_high + REUSE_TICKS, "the installs after the tombstone's expiry");
    else
      wait_tick(expiry_high + EVICT_TICKS, "the installs after the flow's expiry");
    wait_cycles(draw(prescale));

    // Drop installs with seq 1, INSTALL_GAP cycles apart
    for (int k = 0; k < INSTALLS; k++) begin
      if (k > 0)
        wait_cycles(INSTALL_GAP - 1);
      send_update({install_id[k], 3'(INSTALL_VERDICT), 4'd1, 1'b0, 8'(INSTALL_TIMEOUT), 16'd0});
      install_taken[k] = special_taken;
    end
    note($sformatf("installs of %h %h %h %h taken at cycles %0d to %0d, tick %0d, expiry of flow %h at tick %0d or earlier",
                   install_id[0], install_id[1], install_id[2], install_id[3], install_taken[0],
                   install_taken[INSTALLS - 1], tick_low(cycle), flow, expiry_high));
    wait_cycles(EVENT_SETTLE);
    stream_on   = 1'b0;
    stream_stop = cycle;
    wait_verdicts();

    // One descriptor of each installed flow, which must hit, and one of the
    // streamed flow, which must miss
    for (int k = 0; k < INSTALLS; k++) begin
      check_flow.push_back(install_id[k]);
      check_hit.push_back(1'b1);
      check_verdict.push_back(3'(INSTALL_VERDICT));
      check_seq.push_back(4'd1);
    end
    check_flow.push_back(flow);
    check_hit.push_back(1'b0);
    check_verdict.push_back(3'(MISS_VERDICT));
    check_seq.push_back(4'd0);
    wait (check_done == check_flow.size());
    wait_cycles(EVENT_SETTLE);

    // Events
    expected = {flow, 3'd0, flow_seq, 1'b1};
    want     = tombstone ? "no event" : $sformatf("one event %h", expected);
    found    = 1'b0;
    foreach (event_word[e]) begin
      bit rejected;
      int which;
      if (!tombstone && !found && event_word[e] == expected) begin
        found = 1'b1;
        note($sformatf("event %h: flow %h evicted by the fourth install", event_word[e], flow));
        continue;
      end
      rejected = 1'b0;
      which    = -1;
      for (int k = 0; k < INSTALLS; k++)
        if (event_word[e] == {install_id[k], 3'(INSTALL_VERDICT), 4'd1, 1'b1}) begin
          rejected = 1'b1;
          which    = k;
        end
      if (rejected)
        fail($sformatf("install: rejected install, event %h at cycle %0d for install %0d taken at cycle %0d, expected %s",
                       event_word[e], event_at[e], which + 1, install_taken[which], want));
      else
        fail($sformatf("install: unexpected event %h at cycle %0d, expected %s", event_word[e], event_at[e], want));
    end
    if (!tombstone && !found)
      fail($sformatf("install: no event %h, the eviction of the expired flow %h by the fourth install", expected, flow));
  endtask

  // ==========================================================================
  // Newer update over a tombstone
  // ==========================================================================
  // In each phase the set is filled with the flow and three others, which
  // must hit. With the bank kept busy the flow is then deleted, its
  // descriptor is taken, and an update with a newer seq is applied over the
  // tombstone in its way, with no event. No flow of the full set may leave,
  // and the flow must then hit with the update's verdict and seq.
  task automatic run_reinstall();
    for (phase = 0; phase < phases; phase++)
      run_phase();
  endtask

  task automatic wait_checks();
    longint start;
    start = cycle;
    while (check_done != check_flow.size()) begin
      if (cycle - start > QUIET_LIMIT) begin
        fail($sformatf("reinstall: %0d of %0d check descriptors answered in phase %0d", check_done, check_flow.size(), phase));
        $finish;
      end
      wait_cycles(1);
    end
  endtask

  task automatic run_phase();
    bit [20:0] tag;
    bit        taken [bit [20:0]];
    int        errors_before;
    longint    start;
    bit [63:0] revive;

    // The set's flows, the deleted one first
    errors_before = errors;
    phase_events  = 0;
    single_order  = "not answered";
    flow_set      = 2 * (PHASE_ROW + phase) + 1;
    flow_seq      = 4'(draw(16));
    for (int k = 0; k < SET_FLOWS; k++) begin
      do
        tag = 21'(draw(1 << 21));
      while (taken.exists(tag));
      taken[tag]   = 1'b1;
      set_flows[k] = flow_in_set(flow_set, tag);
    end
    flow = set_flows[0];

    // Fill the set, then see every flow hit
    flow_update(flow_seq, 1'b0);
    for (int k = 1; k < SET_FLOWS; k++)
      send_update({set_flows[k], 3'(INSTALL_VERDICT), 4'd1, 1'b0, 8'(INSTALL_TIMEOUT), 16'd0});
    wait_cycles(QUIET_CYCLES);
    for (int k = 0; k < SET_FLOWS; k++) begin
      check_flow.push_back(set_flows[k]);
      check_hit.push_back(1'b1);
      check_verdict.push_back(k == 0 ? 3'd0 : 3'(INSTALL_VERDICT));
      check_seq.push_back(k == 0 ? flow_seq : 4'd1);
    end
    wait_checks();
    wait_cycles(QUIET_CYCLES);

    // Delete, descriptor and newer update under descriptor reads of the bank
    filler_on = 1'b1;
    wait_cycles(FILL_LEAD);
    flow_update(flow_seq + 4'd1, 1'b1);
    delete_taken = special_taken;
    single_taken = -1;
    revive       = {flow, 3'(REVIVE_VERDICT), flow_seq + 4'd2, 1'b0, 8'(LONG_TIMEOUT), 16'(REVIVE_BUDGET)};

    // Descriptor and update at their offsets from the delete
    for (int step = 1; step <= DESC_OFFSET || step <= UPD_FIRST + phase; step++) begin
      if (step == DESC_OFFSET)
        single_pending = 1'b1;
      if (step == UPD_FIRST + phase) begin
        special_word    = revive;
        special_taken   = -1;
        special_pending = 1'b1;
      end
      wait_cycles(1);
    end
    start = cycle;
    while (special_pending || single_pending) begin
      if (cycle - start > QUIET_LIMIT) begin
        fail($sformatf("reinstall: update or descriptor of flow %h not taken in %0d cycles in phase %0d", flow, QUIET_LIMIT, phase));
        $finish;
      end
      wait_cycles(1);
    end
    wait_cycles(FILL_AFTER);
    filler_on = 1'b0;
    wait_verdicts();
    wait_cycles(QUIET_CYCLES);

    // The update's verdict and seq stand, and the other flows stay
    for (int k = 0; k < REVIVE_CHECKS; k++) begin
      check_flow.push_back(flow);
      check_hit.push_back(1'b1);
      check_verdict.push_back(3'(REVIVE_VERDICT));
      check_seq.push_back(flow_seq + 4'd2);
    end
    for (int k = 1; k < SET_FLOWS; k++) begin
      check_flow.push_back(set_flows[k]);
      check_hit.push_back(1'b1);
      check_verdict.push_back(3'(INSTALL_VERDICT));
      check_seq.push_back(4'd1);
    end
    wait_checks();
    wait_cycles(EVENT_SETTLE);

    if (errors != errors_before)
      phases_failed++;
    note($sformatf("phase %0d: flow %h set %0d, delete taken at cycle %0d, descriptor %0d and update %0d cycles after it, descriptor %s, %0d events, %s",
                   phase, flow, flow_set, delete_taken, single_taken - delete_taken, special_taken - delete_taken,
                   single_order, phase_events, errors == errors_before ? "pass" : "FAIL"));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    longint stop_tick;

    errors          = 0;
    phases_failed   = 0;
    filler_on       = 1'b0;
    filler_step     = 0;
    single_pending  = 1'b0;
    orders_seen     = '{0, 0, 0};
    epoch           = 0;
    flow_taken      = 0;
    flow_hits       = 0;
    flow_misses     = 0;
    probe_hits      = 0;
    flow_missed     = 1'b0;
    first_miss      = -1;
    delete_taken    = -1;
    expiry_low      = -NEVER;
    expiry_high     = NEVER;
    event_seen      = 1'b0;
    event_judged    = 1'b0;
    event_late      = -NEVER;
    taken_total     = 0;
    done_total      = 0;
    window_on       = 1'b0;
    window_count    = 0;
    slow_tick_windows = 0;
    slow_upd_windows  = 0;
    worst_tick_rate = 1000000;
    worst_upd_rate  = 1000000;
    tick_rate       = 0;
    upd_rate        = 0;
    stream_on       = 1'b0;
    background_on   = 1'b0;
    probe_on        = 1'b0;
    probe_left      = 0;
    desc_gap        = 1;
    flow_last       = -NEVER;
    desc_tag        = '0;
    desc_offered    = 1'b0;
    upd_offered     = 1'b0;
    special_pending = 1'b0;
    next_slot       = 0;
    check_next      = 0;
    check_done      = 0;
    check_bad       = 0;
    desc_check      = -1;
    upd_low_cycles  = 0;
    hold_first      = 0;
    hold_last       = 0;
    pool_next       = 0;
    desc_fire       = 1'b0;
    upd_fire        = 1'b0;
    exp_empty       = 0;
    last_result     = 0;
    access_pending  = 1'b0;
    polling         = 1'b0;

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

    if (!$value$plusargs("case=%s", case_name))
      case_name = "tombstone";
    if (case_name != "tombstone" && case_name != "idle1" && case_name != "spread" &&
        case_name != "reuse_tombstone" && case_name != "evict_expired" && case_name != "reinstall") begin
      fail($sformatf("bench: +case=%s, expected tombstone, idle1, spread, reuse_tombstone, evict_expired or reinstall", case_name));
      $finish;
    end
    spread       = case_name == "spread";
    install_case = case_name == "reuse_tombstone" || case_name == "evict_expired";
    reinstall    = case_name == "reinstall";
    tombstone    = case_name == "tombstone" || case_name == "reuse_tombstone";
    if (!$value$plusargs("gap=%d", gap))
      gap = install_case || reinstall ? 1 : 3;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("prescale=%d", prescale))
      prescale = spread || install_case || reinstall ? SPREAD_PRESCALE : 16;
    if (!$value$plusargs("removal=%d", removal))
      removal = 1'b1;
    if (!$value$plusargs("phases=%d", phases))
      phases = PHASES;
    interval   = spread || install_case || reinstall ? SPREAD_INTERVAL : 1;
    upd_period = spread ? SPREAD_UPD_PERIOD : 8;
    pool_flows = spread ? SPREAD_FLOWS : install_case || reinstall ? 0 : POOL_FLOWS;
    if (prescale < 8 * interval || gap < 1) begin
      fail($sformatf("bench: +prescale=%0d below %0d or +gap=%0d below 1", prescale, 8 * interval, gap));
      $finish;
    end
    if (phases < 1 || PHASE_ROW + phases > SETS / 2) begin
      fail($sformatf("bench: +phases=%0d outside 1 to %0d", phases, SETS / 2 - PHASE_ROW));
      $finish;
    end

    // IDLE_TIMEOUT as the stream starts. The spread load's flow first hits
    // at INSTALL_IDLE, and the bench then writes 1.
    if (case_name == "tombstone")
      idle_timeout = LONG_TIMEOUT;
    else if (case_name == "reuse_tombstone" || spread || reinstall)
      idle_timeout = INSTALL_IDLE;
    else
      idle_timeout = 1;

    rng  = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3) ^ (64'(gap) << 40);
    void'(draw(2));
    part = draw(4);
    hash_check();
    if (install_case) begin
      part = 0;
      choose_set_flows();
    end else if (reinstall) begin
      part       = 0;
      pool_flows = 0;
    end else begin
      choose_flows();
      if (spread)
        flow_seq = 4'd1;
    end

    // Resets from time zero, the fabric side first
    repeat (12) @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
    wait_ready();

    if (install_case || reinstall)
      reg_write(A_CTRL, 0);
    reg_write(A_SWEEP, interval);
    reg_write(A_IDLE, idle_timeout);
    reg_write(A_PRESCALE, prescale);
    polling = 1'b1;
    wait_cycles(100);
    if (reinstall)
      note($sformatf("case %s, prescale %0d: %0d phases in partition %0d, sets %0d to %0d",
                     case_name, prescale, phases, part, 2 * PHASE_ROW + 1, 2 * (PHASE_ROW + phases) - 1));
    else
      note($sformatf("case %s, gap %0d, prescale %0d, interval %0d: flow %h in partition %0d set %0d, seq %0d, %0d pool flows",
                     case_name, gap, prescale, interval, flow, part, flow_set, flow_seq, pool_flows));

    if (reinstall) begin
      run_reinstall();
    end else if (install_case) begin
      run_installs();
    end else begin
      // Install, then the pool and other flows' descriptors. The spread
      // load's flow hits once before IDLE_TIMEOUT is written 1, and its
      // pool starts with the stream.
      flow_update(flow_seq, 1'b0);
      if (spread) begin
        wait_cycles(SETTLE);
        check_flow.push_back(flow);
        check_hit.push_back(1'b1);
        check_verdict.push_back(3'd0);
        check_seq.push_back(flow_seq);
        wait (check_done == check_flow.size());
        idle_timeout = 1;
        reg_write(A_IDLE, idle_timeout);
      end else begin
        background_on = 1'b1;
        wait_cycles(SETTLE + pool_flows * upd_period);
      end

      // The stream starts at a random point of the tick period, so that
      // idle1 hits fall at any distance from the next tick edge. The delete
      // comes a little after the start.
      wait_cycles(draw(2 * prescale));
      if (spread) begin
        bit [31:0] count;
        reg_read(A_HOLD_LO, count);
        hold_first    = count;
        background_on = 1'b1;
        next_slot     = cycle;
      end
      start_stream();
      if (tombstone) begin
        wait_cycles(DELETE_AFTER);
        flow_update(flow_seq + 4'd1, 1'b1);
        delete_taken = special_taken;
        note($sformatf("delete of flow %h (seq %0d) taken", flow, flow_seq + 4'd1));
        run_stream(2 * REMOVE_BOUND + 2 * TICK_SLACK);
      end else if (spread) begin
        wait_cycles(SPREAD_CYCLES);
      end else begin
        run_stream(STREAM_TICKS);
      end
      stop_stream();
      if (spread) begin
        bit [31:0] count;
        reg_read(A_HOLD_LO, count);
        hold_last = count;
      end
      wait_verdicts();
      note($sformatf("stream of %0d cycles: %0d descriptors of flow %h (%0d hits, %0d misses), %0d pool updates, upd_ready low in %0d cycles, ticks %0d to %0d",
                     stream_stop - stream_start, flow_taken, flow, flow_hits, flow_misses, stream_updates,
                     upd_low_cycles, stream_tick, tick_low(stream_stop)));

      if (tombstone) begin
        // The tombstone must be gone once the sweep's bound has passed, so
        // that an update with the old seq installs the flow again. A newer
        // update then applies over it.
        if (!flow_missed) begin
          fail($sformatf("flow %h: no descriptor missed after its delete", flow));
        end else begin
          if (removal) begin
            wait_tick(expiry_high + REMOVE_BOUND + TICK_SLACK, "the tombstone's removal");
            probe(flow_seq, $sformatf(", so the tombstone was still present %0d ticks or more after its expiry at tick %0d or earlier",
                                      tick_low(cycle) - expiry_high, expiry_high));
            if (probe_bad == 0)
              note($sformatf("old seq %0d installed flow %h again, so its tombstone had left", flow_seq, flow));
          end
          probe(flow_seq + 4'd2, "");
        end
      end else begin
        if (flow_missed)
          wait_tick(expiry_high + REMOVE_BOUND + TICK_SLACK, "the flow's expiry event");
        if (!event_seen)
          fail($sformatf("flow %h, set %0d: no expiry event by tick %0d, though its expiry was at tick %0d or earlier",
                         flow, flow_set, tick_low(cycle), expiry_high));
      end
    end

    // Drain
    background_on = 1'b0;
    wait_cycles(100);
    wait_verdicts();
    if (event_seen && !event_judged)
      judge_event();

    // A run that saw nothing to check fails
    if (reinstall && orders_seen[1] == 0)
      fail("reinstall: no phase ordered the flow's descriptor between the delete and the update");
    if (!reinstall && (flow_hits == 0 || flow_misses == 0))
      fail($sformatf("flow %h: %0d hits and %0d misses in the stream, both must be seen", flow, flow_hits, flow_misses));
    if (sample_tick.size() < 8)
      fail($sformatf("%0d TICK_NOW reads", sample_tick.size()));
    if (!install_case && !reinstall && window_count == 0)
      fail("no progress window closed");
    if (tombstone && !install_case && probe_hits != (removal ? 2 : 1) * PROBE_DESCS)
      fail($sformatf("%0d of %0d descriptors after the new installs hit", probe_hits, (removal ? 2 : 1) * PROBE_DESCS));
    if (check_done != check_flow.size())
      fail($sformatf("%0d of %0d check descriptors answered", check_done, check_flow.size()));

    if (reinstall) begin
      $display("FIGURE reinstall_phases_failed %0d of %0d", phases_failed, phases);
      $display("FIGURE reinstall_descriptor_order %0d before the delete, %0d between, %0d after the update",
               orders_seen[0], orders_seen[1], orders_seen[2]);
      $display("FIGURE reinstall_checks_failed %0d of %0d", check_bad, check_flow.size());
    end else if (install_case) begin
      $display("FIGURE install_events %0d", event_word.size());
      $display("FIGURE install_checks_failed %0d of %0d", check_bad, check_flow.size());
      $display("FIGURE install_flow_descs %0d, %0d hits", flow_taken, flow_hits);
    end else begin
      $display("FIGURE stream_tick_rate_pm %0d", tick_rate);
      $display("FIGURE stream_worst_window_tick_rate_pm %0d", worst_tick_rate);
      $display("FIGURE stream_upd_rate_pm %0d", upd_rate);
      $display("FIGURE stream_worst_window_upd_rate_pm %0d", worst_upd_rate);
      $display("FIGURE stream_slow_windows %0d of %0d", slow_tick_windows > slow_upd_windows ? slow_tick_windows : slow_upd_windows, window_count);
      $display("FIGURE stream_flow_descs %0d, %0d hits", flow_taken, flow_hits);
      if (!tombstone)
        $display("FIGURE stream_event_late_ticks %0d", event_late);
    end
    if (spread) begin
      $display("FIGURE spread_updates %0d of %0d slots", stream_updates, (stream_stop - stream_start + upd_period - 1) / upd_period);
      $display("FIGURE spread_upd_ready_low_cycles %0d", upd_low_cycles);
      $display("FIGURE spread_ticks %0d in %0d cycles", tick_low(stream_stop) - stream_tick, stream_stop - stream_start);
      $display("FIGURE spread_hold_cycles %0d", hold_last - hold_first);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

// ============================================================================
// fvt_ways_tb.sv : way choice of installs into full sets
// ============================================================================

module fvt_ways_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Registers and settings
  // ==========================================================================
  localparam bit [11:0] A_CTRL     = 12'h000;
  localparam bit [11:0] A_STATUS   = 12'h004;
  localparam bit [11:0] A_PRESCALE = 12'h008;
  localparam bit [11:0] A_SWEEP    = 12'h00C;
  localparam bit [11:0] A_TICK     = 12'h020;

  localparam realtime FABRIC_PERIOD = 2.0;
  localparam int      MISS_VERDICT  = 4;
  localparam int      WAYS          = 4;
  localparam int      FLOWS         = WAYS + 1;
  localparam int      SETS          = 512;

  // The tick stands still at HOLD_PRESCALE, far longer than a run, and
  // moves one step every FAST_PRESCALE cycles while a round advances it
  localparam bit [31:0] HOLD_PRESCALE = 32'd1_000_000;
  localparam bit [31:0] FAST_PRESCALE = 32'd8;

  // Each round fills its sets at one tick and sends the fifth installs
  // ADVANCE to ADVANCE + ADVANCE_SLACK ticks later. Round 1 starts at the
  // tick after reset, and the later rounds at ROUND_START or a little
  // above. In round 2 the longer timeouts reach past 255 while TICK_NOW
  // stays below it, and in round 3 TICK_NOW wraps too.
  localparam int ROUNDS               = 3;
  localparam int ROUND_START [ROUNDS] = '{0, 176, 232};
  localparam int ADVANCE              = 40;
  localparam int ADVANCE_SLACK        = 16;
  localparam int NEW_TIMEOUT          = 120;
  localparam int BUDGET               = 1000;

  localparam int     SETTLE       = 16;
  localparam int     QUIET_CYCLES = 300;
  localparam int     WAIT_LIMIT   = 4000;
  localparam int     MAX_ERRORS   = 40;
  localparam longint WATCHDOG     = 100000;

  // ==========================================================================
  // Clocks and the design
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

  fvt_top dut (.*);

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
  int          errors;
  longint      cycle;
  bit [63:0]   rng;
  bit          finished;

  // Patterns: the fill timeouts of ways 0 to 3, packed a byte each
  string       pattern_name[$];
  bit [31:0]   pattern_timeouts[$];
  int          planned;

  // One set per pattern and round. Flow k of a set sits in way k, and
  // flow 4 is the fifth install.
  int          sets;
  int          set_round [];
  int          set_pattern [];
  int          set_part [];
  int          set_index [];
  bit [31:0]   set_flow [][FLOWS];
  bit [2:0]    set_verdict [][FLOWS];
  bit [3:0]    set_seq [][FLOWS];
  int          set_timeout [][WAYS];
  int          set_fill_tick [];
  int          set_fifth_tick [];
  int          set_victim [];
  bit          set_expired [][WAYS];
  bit          set_sent [];
  int          set_events [];
  int          set_of_key [int];

  // Ports
  bit [63:0]   upd_queue[$];
  bit [71:0]   desc_queue[$];
  int          desc_set[$];
  int          desc_flow[$];
  bit [23:0]   desc_tag;
  int          out_set[$];
  int          out_flow[$];
  bit [23:0]   out_tag[$];
  longint      out_taken[$];
  bit          desc_fire;
  bit          upd_fire;
  longint      last_move;

  // Results
  int          patterns_judged;
  int          events_checked;
  int          checks_done;
  int          checks_failed;
  int          checks_planned;
  int          wrapped_ways;
  longint      tick_last;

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

  function automatic void shuffle(ref int items[$]);
    for (int k = items.size() - 1; k > 0; k--) begin
      int j;
      int swap;
      j        = draw(k + 1);
      swap     = items[k];
      items[k] = items[j];
      items[j] = swap;
    end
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
        fail($sformatf("bench: hash of %h gives %h, expected %h", flows[k], mix(flows[k]), hashes[k]));
  endfunction

  // Set s is bank s[0] and row s[8:1] of a partition
  function automatic bit [31:0] flow_at(int partition, int set, bit [20:0] tag);
    return unmix({tag, 8'(set >> 1), 1'(set), 2'(partition)});
  endfunction

  function automatic int key_of(bit [31:0] flow);
    bit [31:0] h;
    h = mix(flow);
    return int'(h[1:0]) * SETS + int'(h[10:2]);
  endfunction

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Live ways get timeouts of 60 or more and expired ones 32 or less, so
  // that an advance of 40 to 56 ticks leaves lives of at least 4 and the
  // expired ways at least 8 ticks past their expiry.
  function automatic void add_pattern(string name, int t0, int t1, int t2, int t3);
    pattern_name.push_back(name);
    pattern_timeouts.push_back({8'(t3), 8'(t2), 8'(t1), 8'(t0)});
  endfunction

  function automatic void build_patterns();
    int level [4] = '{60, 72, 84, 96};
    int t [4];
    int other;

    // Orders of four distinct lives, named by the rank of ways 0 to 3
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < 4; c++)
          for (int d = 0; d < 4; d++)
            if (a != b && a != c && a != d && b != c && b != d && c != d)
              add_pattern($sformatf("order %0d%0d%0d%0d", a, b, c, d), level[a], level[b], level[c], level[d]);

    // Ties of the smallest life
    add_pattern("tie of all four", 72, 72, 72, 72);
    for (int a = 0; a < 4; a++)
      for (int b = a + 1; b < 4; b++) begin
        other = 0;
        for (int w = 0; w < 4; w++) begin
          t[w] = 60;
          if (w != a && w != b) begin
            t[w] = other == 0 ? 92 : 76;
            other++;
          end
        end
        add_pattern($sformatf("tie of ways %0d and %0d", a, b), t[0], t[1], t[2], t[3]);
      end
    for (int odd = 0; odd < 4; odd++) begin
      for (int w = 0; w < 4; w++)
        t[w] = w == odd ? 76 : 60;
      add_pattern($sformatf("tie of three, way %0d longer", odd), t[0], t[1], t[2], t[3]);
    end

    // Expired ways count as 0
    for (int gone = 0; gone < 4; gone++) begin
      other = 0;
      for (int w = 0; w < 4; w++) begin
        t[w] = 16;
        if (w != gone) begin
          t[w] = level[other];
          other++;
        end
      end
      add_pattern($sformatf("way %0d expired", gone), t[0], t[1], t[2], t[3]);
    end
    add_pattern("ways 0 and 1 expired", 8, 32, 60, 72);
    add_pattern("ways 0 and 3 expired", 32, 84, 60, 8);
    add_pattern("ways 1 and 2 expired", 72, 32, 8, 60);
    add_pattern("ways 1 and 3 expired", 60, 32, 72, 16);
    add_pattern("ways 2 and 3 expired", 84, 60, 24, 8);
    add_pattern("all four expired", 32, 24, 16, 8);
  endfunction

  // ==========================================================================
  // Sets and the expected victim
  // ==========================================================================
  // Sets go round the partitions and banks, each in a row of its own
  function automatic void place_sets();
    bit        used [int];
    bit [20:0] tag;
    bit        tag_used [bit [20:0]];
    int        part_offset;
    int        bank_offset;
    int        row;
    int        order[$];

    sets = ROUNDS * pattern_name.size();
    set_round      = new[sets];
    set_pattern    = new[sets];
    set_part       = new[sets];
    set_index      = new[sets];
    set_flow       = new[sets];
    set_verdict    = new[sets];
    set_seq        = new[sets];
    set_timeout    = new[sets];
    set_fill_tick  = new[sets];
    set_fifth_tick = new[sets];
    set_victim     = new[sets];
    set_expired    = new[sets];
    set_sent       = new[sets];
    set_events     = new[sets];

    part_offset = draw(4);
    bank_offset = draw(2);
    for (int s = 0; s < sets; s++) begin
      set_round[s]   = s / pattern_name.size();
      set_pattern[s] = s % pattern_name.size();
      set_part[s]    = (s + part_offset) % 4;
      do
        row = draw(SETS / 2);
      while (used.exists(set_part[s] * SETS + 2 * row + (s / 4 + bank_offset) % 2));
      set_index[s] = 2 * row + (s / 4 + bank_offset) % 2;
      used[set_part[s] * SETS + set_index[s]] = 1'b1;
      set_of_key[set_part[s] * SETS + set_index[s]] = s;
      for (int w = 0; w < WAYS; w++)
        set_timeout[s][w] = int'(pattern_timeouts[set_pattern[s]][8 * w +: 8]);

      // Five flows with distinct tags, verdicts and seqs
      tag_used.delete();
      order = '{0, 1, 2, 3, 4};
      shuffle(order);
      for (int k = 0; k < FLOWS; k++) begin
        do
          tag = 21'(draw(1 << 21));
        while (tag_used.exists(tag));
        tag_used[tag]        = 1'b1;
        set_flow[s][k]       = flow_at(set_part[s], set_index[s], tag);
        set_verdict[s][k]    = 3'(order[k]);
        set_seq[s][k]        = 4'(3 * k + draw(3));
      end
      set_sent[s]   = 1'b0;
      set_events[s] = 0;
      set_victim[s] = -1;
    end
  endfunction

  // Shortest remaining life at the fifth install, an expired way counting
  // as 0, ties to the lower way
  function automatic void expect_victim(int s);
    int expiry;
    int life [WAYS];
    set_victim[s] = 0;
    for (int w = 0; w < WAYS; w++) begin
      expiry            = (set_fill_tick[s] + set_timeout[s][w]) % 256;
      set_expired[s][w] = ((set_fifth_tick[s] - expiry) & 255) <= 127;
      life[w]           = set_expired[s][w] ? 0 : (expiry - set_fifth_tick[s]) & 255;
      if (life[w] < life[set_victim[s]])
        set_victim[s] = w;
      if (!set_expired[s][w] && set_fill_tick[s] + set_timeout[s][w] > 255 && set_fifth_tick[s] > set_fill_tick[s])
        wrapped_ways++;
    end
  endfunction

  function automatic string set_text(int s);
    return $sformatf("round %0d set %0d (partition %0d, bank %0d, row %0d), pattern %s, timeouts %0d %0d %0d %0d, ticks %0d to %0d",
                     set_round[s] + 1, s, set_part[s], set_index[s] & 1, set_index[s] >> 1, pattern_name[set_pattern[s]],
                     set_timeout[s][0], set_timeout[s][1], set_timeout[s][2], set_timeout[s][3],
                     set_fill_tick[s], set_fifth_tick[s]);
  endfunction

  function automatic bit [63:0] install_word(int s, int k);
    int timeout;
    timeout = k < WAYS ? set_timeout[s][k] : NEW_TIMEOUT;
    return {set_flow[s][k], set_verdict[s][k], set_seq[s][k], 1'b0, 8'(timeout), 16'(BUDGET)};
  endfunction

  function automatic bit [39:0] event_of(int s, int k);
    return {set_flow[s][k], set_verdict[s][k], set_seq[s][k], 1'b1};
  endfunction

  function automatic string way_of(int s, bit [31:0] flow);
    for (int k = 0; k < FLOWS; k++)
      if (set_flow[s][k] == flow)
        return k < WAYS ? $sformatf("way %0d", k) : "the fifth install";
    return "no flow of the set";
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
      desc_valid = desc_queue.size() > 0;
      desc_data  = desc_valid ? desc_queue[0] : '0;
      upd_valid  = upd_queue.size() > 0;
      upd_data   = upd_valid ? upd_queue[0] : '0;
      #(period_ns * 0.60);
      sample_core();
    end
  end

  function automatic void sample_core();
    desc_fire = desc_valid && desc_ready === 1'b1;
    upd_fire  = upd_valid && upd_ready === 1'b1;
    if (core_rst_n && $isunknown({exp_valid, vrd_valid, desc_ready, upd_ready}))
      fail("bench: a valid or ready output is unknown");
    if (desc_fire) begin
      out_set.push_back(desc_set.pop_front());
      out_flow.push_back(desc_flow.pop_front());
      out_tag.push_back(desc_queue[0][23:0]);
      out_taken.push_back(cycle);
      void'(desc_queue.pop_front());
    end
    if (upd_fire)
      void'(upd_queue.pop_front());
    if (vrd_valid === 1'b1)
      verdict_in(vrd_data);
    if (exp_valid === 1'b1)
      event_in(exp_data);

    // Watchdog
    if (desc_fire || upd_fire || vrd_valid === 1'b1 ||
        (desc_queue.size() == 0 && upd_queue.size() == 0 && out_tag.size() == 0))
      last_move = cycle;
    if (!finished && (cycle - last_move > WAIT_LIMIT || cycle > WATCHDOG)) begin
      fail($sformatf("watchdog: %0d updates and %0d descriptors waiting, %0d verdicts outstanding, at cycle %0d",
                     upd_queue.size(), desc_queue.size(), out_tag.size(), cycle));
      finish_run();
    end
  endfunction

  // ==========================================================================
  // Events and verdicts
  // ==========================================================================
  // Only a fifth install sends an event, from its own set, naming the flow
  // of shortest remaining life with evicted 1
  function automatic void event_in(bit [39:0] word);
    int        key;
    int        s;
    bit [39:0] expected;
    key = key_of(word[39:8]);
    if (!set_of_key.exists(key)) begin
      fail($sformatf("ways: event %h of flow %h, which is in no set of the bench", word, word[39:8]));
      return;
    end
    s = set_of_key[key];
    if (!set_sent[s]) begin
      fail($sformatf("ways: %s: event %h of %s before the fifth install", set_text(s), word, way_of(s, word[39:8])));
      return;
    end
    set_events[s]++;
    if (set_events[s] > 1) begin
      fail($sformatf("ways: %s: second event %h of %s", set_text(s), word, way_of(s, word[39:8])));
      return;
    end
    events_checked++;
    expected = event_of(s, set_victim[s]);
    if (word != expected)
      fail($sformatf("ways: %s: expected event %h of way %0d (flow %h, verdict %0d, seq %0d, evicted 1), seen %h of %s (flow %h, verdict %0d, seq %0d, evicted %0d)",
                     set_text(s), expected, set_victim[s], set_flow[s][set_victim[s]],
                     set_verdict[s][set_victim[s]], set_seq[s][set_victim[s]],
                     word, way_of(s, word[39:8]), word[39:8], word[7:5], word[4:1], word[0]));
  endfunction

  // The victim and the expired ways miss, and every other flow hits with
  // its own verdict and seq
  function automatic void verdict_in(bit [47:0] word);
    int     s;
    int     k;
    longint taken;
    bit     hit;
    if (out_tag.size() == 0) begin
      fail($sformatf("check: verdict %h with no descriptor outstanding", word));
      return;
    end
    s     = out_set.pop_front();
    k     = out_flow.pop_front();
    taken = out_taken.pop_front();
    if (word[47:24] != out_tag.pop_front()) begin
      fail($sformatf("check: verdict %h out of order", word));
      return;
    end
    checks_done++;
    hit = k == WAYS || (k != set_victim[s] && !set_expired[s][k]);
    if (hit ? word[20] && word[23:21] == set_verdict[s][k] && word[19:16] == set_seq[s][k]
            : !word[20] && word[23:21] == 3'(MISS_VERDICT) && word[19:16] == 0)
      return;
    checks_failed++;
    if (hit)
      fail($sformatf("check: %s: flow %h of %s, taken at cycle %0d, got %h, expected a hit with verdict %0d and seq %0d",
                     set_text(s), set_flow[s][k], way_of(s, set_flow[s][k]), taken, word, set_verdict[s][k], set_seq[s][k]));
    else
      fail($sformatf("check: %s: flow %h of %s (%s), taken at cycle %0d, got %h, expected a miss",
                     set_text(s), set_flow[s][k], way_of(s, set_flow[s][k]),
                     k == set_victim[s] ? "the victim" : "expired", taken, word));
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  // One transfer at a time: address phase, then the data phase until
  // hreadyout. Values are sampled shortly before each fabric edge.
  task automatic bus_transfer(bit write, bit [11:0] address, bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error);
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
        fail($sformatf("bench: AHB access to %h not finished in 64 fabric cycles", address));
        break;
      end
      @(posedge fabric_clk);
      #(FABRIC_PERIOD - 0.3);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp !== 1'b0;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] data;
    bit        error;
    bus_transfer(1'b1, address, value, data, error);
    if (error)
      fail($sformatf("bench: write of %h to %h gave ERROR", value, address));
  endtask

  // TICK_NOW, counted on past each wrap
  task automatic read_tick(output longint tick);
    bit [31:0] data;
    bit        error;
    bus_transfer(1'b0, A_TICK, '0, data, error);
    if (error || data[31:8] != 0)
      fail($sformatf("tick: TICK_NOW read gave %h, error %b", data, error));
    tick_last = tick_last + longint'(8'(data[7:0] - 8'(tick_last)));
    tick = tick_last;
  endtask

  // The core is ready at the first STATUS read that ends OKAY
  task automatic wait_ready();
    bit [31:0] status;
    bit        error;
    longint    start;
    start = cycle;
    do begin
      bus_transfer(1'b0, A_STATUS, '0, status, error);
      if (cycle - start > 3000) begin
        fail("bench: core not ready 3000 cycles after reset");
        finish_run();
      end
    end while (error);
    if (status[8] !== 1'b1 || status[3:0] !== 4'hF)
      fail($sformatf("bench: STATUS %h after the first OKAY read", status));
    wait (desc_ready === 1'b1 && upd_ready === 1'b1);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ports();
    while (upd_queue.size() > 0 || desc_queue.size() > 0 || out_tag.size() > 0)
      wait_cycles(1);
  endtask

  // ==========================================================================
  // Tick control
  // ==========================================================================
  // The tick runs at FAST_PRESCALE until TICK_NOW reaches the target, then
  // stops. A lower TICK_PRESCALE restarts the period and a higher one
  // lengthens the current one, so no tick edge follows the second write.
  task automatic stop_tick(output longint tick);
    longint again;
    reg_write(A_PRESCALE, HOLD_PRESCALE);
    read_tick(tick);
    read_tick(again);
    if (again != tick)
      fail($sformatf("tick: TICK_NOW moved from %0d to %0d at TICK_PRESCALE %0d", tick, again, HOLD_PRESCALE));
    wait_cycles(SETTLE);
  endtask

  task automatic advance_tick(longint target, output longint tick);
    longint start;
    start = cycle;
    reg_write(A_PRESCALE, FAST_PRESCALE);
    do begin
      read_tick(tick);
      if (cycle - start > 4 * FAST_PRESCALE * (target - tick + 4) + WAIT_LIMIT) begin
        fail($sformatf("tick: TICK_NOW at %0d after %0d cycles, short of %0d", tick, cycle - start, target));
        finish_run();
      end
    end while (tick < target);
    stop_tick(tick);
  endtask

  // Both reads bracket a stretch in which the tick stood at one value
  task automatic check_tick(longint expected, string what);
    longint tick;
    read_tick(tick);
    if (tick != expected)
      fail($sformatf("tick: TICK_NOW %0d after %s, expected %0d throughout", tick, what, expected));
  endtask

  // ==========================================================================
  // Rounds
  // ==========================================================================
  task automatic run_round(int round);
    longint fill_tick;
    longint fifth_tick;
    int     order[$];
    int     first;
    int     last;

    first = round * pattern_name.size();
    last  = first + pattern_name.size() - 1;

    // Fill at one tick, way by way across the sets, then rest
    if (round == 0)
      stop_tick(fill_tick);
    else
      advance_tick(ROUND_START[round], fill_tick);
    for (int k = 0; k < WAYS; k++)
      for (int s = first; s <= last; s++)
        upd_queue.push_back(install_word(s, k));
    wait_ports();
    check_tick(fill_tick, "the fill");
    for (int s = first; s <= last; s++)
      set_fill_tick[s] = int'(fill_tick % 256);
    wait_cycles(QUIET_CYCLES);

    // Advance the tick and judge each set by rule 3
    advance_tick(fill_tick + ADVANCE, fifth_tick);
    if (fifth_tick - fill_tick > ADVANCE + ADVANCE_SLACK)
      fail($sformatf("tick: advanced from %0d to %0d, more than %0d ticks", fill_tick, fifth_tick, ADVANCE + ADVANCE_SLACK));
    for (int s = first; s <= last; s++) begin
      set_fifth_tick[s] = int'(fifth_tick % 256);
      expect_victim(s);
      order.push_back(s);
    end
    note($sformatf("round %0d: sets %0d to %0d filled at tick %0d, fifth installs at tick %0d",
                   round + 1, first, last, fill_tick, fifth_tick));

    // Fifth installs in the seed's order
    shuffle(order);
    foreach (order[n]) begin
      set_sent[order[n]] = 1'b1;
      upd_queue.push_back(install_word(order[n], WAYS));
    end
    wait_ports();
    wait_cycles(QUIET_CYCLES);

    // One descriptor of each flow
    for (int s = first; s <= last; s++)
      for (int k = 0; k < FLOWS; k++) begin
        desc_tag++;
        desc_queue.push_back({set_flow[s][k], 16'(64 + draw(1437)), desc_tag});
        desc_set.push_back(s);
        desc_flow.push_back(k);
        checks_planned++;
      end
    wait_ports();
    wait_cycles(QUIET_CYCLES);
    check_tick(fifth_tick, "the fifth installs and their checks");

    for (int s = first; s <= last; s++) begin
      patterns_judged++;
      if (set_events[s] == 0)
        fail($sformatf("ways: %s: no event, expected %h of way %0d (flow %h)",
                       set_text(s), event_of(s, set_victim[s]), set_victim[s], set_flow[s][set_victim[s]]));
    end
  endtask

  // ==========================================================================
  // Figures and the verdict of the run
  // ==========================================================================
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (patterns_judged != planned)
      fail($sformatf("bench: %0d of %0d patterns judged", patterns_judged, planned));
    else if (events_checked != planned)
      fail($sformatf("bench: %0d events checked for %0d patterns", events_checked, planned));
    if (checks_done != checks_planned || checks_planned != planned * FLOWS)
      fail($sformatf("bench: %0d of %0d check descriptors answered, %0d planned", checks_done, checks_planned, planned * FLOWS));
    if (wrapped_ways == 0)
      fail("bench: no live way had an expiry past 255");
    if (tick_last < 256)
      fail($sformatf("bench: TICK_NOW ended at %0d without a wrap", tick_last));
    $display("FIGURE ways_patterns %0d", patterns_judged);
    $display("FIGURE ways_events_checked %0d", events_checked);
    $display("FIGURE ways_checks_failed %0d of %0d", checks_failed, checks_done);
    $display("FIGURE ways_wrapped_ways %0d", wrapped_ways);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    errors          = 0;
    finished        = 1'b0;
    patterns_judged = 0;
    events_checked  = 0;
    checks_done     = 0;
    checks_failed   = 0;
    checks_planned  = 0;
    wrapped_ways    = 0;
    tick_last       = 0;
    desc_tag        = '0;
    last_move       = 0;
    desc_fire       = 1'b0;
    upd_fire        = 1'b0;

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
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(draw(2));
    hash_check();
    build_patterns();
    place_sets();
    planned = sets;

    // Resets from time zero, the fabric side first. The bus stays idle
    // until the fabric release, 11 edges after its pin rises.
    repeat (12) @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1'b1;
    repeat (16) @(posedge fabric_clk);
    repeat (4) @(posedge core_clk);
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
    wait_ready();

    // Sweep off, so that nothing is claimed and expired entries stay
    reg_write(A_CTRL, 0);
    reg_write(A_SWEEP, 1);
    note($sformatf("seed %0d: %0d patterns in each of %0d rounds", seed, pattern_name.size(), ROUNDS));

    for (int round = 0; round < ROUNDS; round++)
      run_round(round);
    finish_run();
  end

endmodule

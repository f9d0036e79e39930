// ============================================================================
// fvt_sweep_tb.sv : sweep expiry bound and order at the smallest tick prescale
// ============================================================================

module fvt_sweep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Registers and constants
  // ==========================================================================
  localparam bit [11:0] A_CTRL     = 12'h000;
  localparam bit [11:0] A_STATUS   = 12'h004;
  localparam bit [11:0] A_PRESCALE = 12'h008;
  localparam bit [11:0] A_SWEEP    = 12'h00C;
  localparam bit [11:0] A_IDLE     = 12'h010;
  localparam bit [11:0] A_TICK     = 12'h020;

  localparam realtime   FABRIC_PERIOD  = 2.0;
  localparam bit [31:0] FROZEN         = 32'hFFFF_FFFF;
  localparam int        CONTROL_IDLE   = 127;
  localparam int        SETTLE_CYCLES  = 500;
  localparam int        MAX_ERRORS     = 12;
  localparam longint    CYCLE_LIMIT    = 60000;
  localparam int        ORDER_PAIRS    = 4;
  localparam int        ORDER_CYCLES   = 4096;
  localparam int        DUE_PART       = 3;
  localparam int        DUE_PHASES     = 24;
  localparam int        DUE_SETS       = 16;
  localparam int        DUE_LOOK_TICKS = 126;
  localparam int        DUE_ERRORS     = 100;

  // Ways of a set: an offset added to the set's base timeout, -1 for a
  // control with a long timeout, -2 for a way left empty
  localparam int SPREAD_PATTERNS  = 8;
  localparam int CLUSTER_PATTERNS = 4;

  typedef int way_offsets_t [4];

  localparam way_offsets_t SPREAD [SPREAD_PATTERNS] = '{
    '{0, 0, 0, 0}, '{0, 0, 1, 1}, '{0, 1, 1, 1}, '{1, 0, 1, 0},
    '{0, 0, 0, -1}, '{-1, 0, 1, 1}, '{0, -1, 0, 1}, '{1, 1, 0, 0}
  };

  localparam way_offsets_t CLUSTER [CLUSTER_PATTERNS] = '{
    '{0, 0, 0, 0}, '{0, 0, 1, 1}, '{1, 0, 0, 1}, '{0, 1, -1, 0}
  };

  // First sets of the order round's pairs, before each partition's own mask.
  // The first two are complements in bits 8:1, so every set bit is seen at
  // 0 and at 1 in every partition.
  localparam int ORDER_BASES [ORDER_PAIRS] = '{170, 340, 204, 306};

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
  int          interval;
  int          prescale;
  int          bound_ticks;
  int          errors;
  longint      cycle;

  // Flows by flow_id
  bit          is_control[bit [31:0]];
  longint      expiry_of[bit [31:0]];
  bit [2:0]    verdict_of[bit [31:0]];
  bit [3:0]    seq_of[bit [31:0]];
  int          place_of[bit [31:0]];
  int          reports_of[bit [31:0]];
  bit [31:0]   controls[$];
  bit [31:0]   new_controls[$];
  bit [31:0]   round_shorts[$];
  bit          set_used[bit [10:0]];
  int          next_tag;

  // Port sources and expected verdicts
  bit [71:0]   desc_source[$];
  bit [63:0]   upd_source[$];
  bit [31:0]   verdict_flow[$];
  bit [23:0]   verdict_tag[$];
  bit [23:0]   desc_tag;
  bit          desc_fire;
  bit          upd_fire;
  bit          vrd_fire;
  bit          exp_fire;
  bit          exp_hold;
  bit          exp_stalled;
  bit [39:0]   exp_last;
  bit          refresh_on;
  bit          ready_seen;
  bit          verbose;

  // Places (partition x 1000 + position) of the order round's events, as
  // they leave
  bit          order_on;
  int          order_seen[$];

  // Descriptor load on the controls of partition 0
  bit [31:0]   load_flows[$];
  bit          load_on;
  int          load_gap;
  int          load_next;

  // Due-way case
  string       case_name;
  int          due_way[bit [31:0]];
  bit          due_hit[bit [31:0]];
  int          due_hits;
  int          error_limit;
  longint      watchdog_from;

  // TICK_NOW samples: the core read the value between start and finish
  longint      sample_start[$];
  longint      sample_finish[$];
  longint      sample_tick[$];
  longint      rate_from;

  // Events that wait for a later sample to close their tick bracket
  bit [31:0]   open_flow[$];
  longint      open_cycle[$];
  longint      open_low[$];
  longint      open_high[$];

  // Results
  int          events_checked;
  longint      worst_high;
  longint      worst_low;
  bit [31:0]   worst_flow;
  int          ready_worst;
  int          held_worst;
  int          held_stalls;
  bit          hold_phase;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL [cycle %0d] %s", cycle, text);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[cycle %0d] %s", cycle, text);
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

  // Sweep position s is bank s[0] and row s[8:1]
  function automatic bit [31:0] flow_at(int part, int position);
    bit [20:0] tag;
    next_tag++;
    tag = 21'(next_tag * 2663 + 77);
    return unmix({tag, 8'(position >> 1), 1'(position), 2'(part)});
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
      void'(desc_source.pop_front());
    if (upd_fire)
      void'(upd_source.pop_front());
    desc_valid = desc_source.size() != 0;
    desc_data  = desc_valid ? desc_source[0] : '0;
    upd_valid  = upd_source.size() != 0;
    upd_data   = upd_valid ? upd_source[0] : '0;
    exp_ready  = !exp_hold;
  endfunction

  function automatic void sample_core();
    desc_fire = desc_valid && desc_ready === 1'b1;
    upd_fire  = upd_valid && upd_ready === 1'b1;
    vrd_fire  = vrd_valid === 1'b1 && vrd_ready;
    exp_fire  = exp_valid === 1'b1 && exp_ready;

    if (ready_seen && $isunknown({exp_valid, vrd_valid}))
      fail("exp_valid or vrd_valid unknown");
    if (exp_stalled && (exp_valid !== 1'b1 || exp_data !== exp_last))
      fail($sformatf("event word changed while held: %h to %h", exp_last, exp_data));
    exp_stalled = exp_valid === 1'b1 && !exp_ready;
    exp_last    = exp_data;

    if (vrd_fire)
      verdict_in(vrd_data);
    if (exp_fire)
      event_in(exp_data);
    if (cycle - watchdog_from > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: no result after %0d cycles", CYCLE_LIMIT));
      $finish;
    end
  endfunction

  // Controls must hit and return their own verdict and seq
  function automatic void verdict_in(bit [47:0] word);
    bit [31:0] flow;
    if (verdict_tag.size() == 0) begin
      fail($sformatf("verdict %h with no descriptor outstanding", word));
      return;
    end
    flow = verdict_flow.pop_front();
    if (word[47:24] != verdict_tag.pop_front())
      fail($sformatf("verdict %h out of order", word));
    else if (due_way.exists(flow))
      due_verdict(flow, word);
    else if (!word[20] || word[23:21] != verdict_of[flow] || word[19:16] != seq_of[flow])
      fail($sformatf("control flow %h: verdict %h, expected a hit with verdict %0d seq %0d",
                     flow, word, verdict_of[flow], seq_of[flow]));
  endfunction

  // Flows of the due-way case are expired, so every descriptor must miss.
  // A hit refreshes the entry, so only the first of a flow is reported.
  function automatic void due_verdict(bit [31:0] flow, bit [47:0] word);
    if (!word[20])
      return;
    due_hits++;
    if (due_hit.exists(flow))
      return;
    due_hit[flow] = 1'b1;
    fail($sformatf("flow %h, way %0d of set %0d of partition %0d, expired at tick %0d: verdict %h near tick %0d is a hit with verdict %0d seq %0d, expected a miss",
                   flow, due_way[flow], place_of[flow] % 1000, place_of[flow] / 1000, expiry_of[flow] % 256, word,
                   tick_low() % 256, word[23:21], word[19:16]));
  endfunction

  function automatic void event_in(bit [39:0] word);
    bit [31:0] flow;
    flow = word[39:8];
    if (!expiry_of.exists(flow)) begin
      fail($sformatf("event %h of a flow that was never installed", word));
      return;
    end
    if (is_control[flow]) begin
      fail($sformatf("event %h of control flow %h", word, flow));
      return;
    end
    reports_of[flow]++;
    if (order_on)
      order_seen.push_back(place_of[flow]);
    if (reports_of[flow] > 1)
      fail($sformatf("flow %h reported %0d times", flow, reports_of[flow]));
    if (word[0] || word[7:5] != verdict_of[flow] || word[4:1] != seq_of[flow])
      fail($sformatf("event %h: expected an expiry with verdict %0d seq %0d",
                     word, verdict_of[flow], seq_of[flow]));
    open_event(flow);
  endfunction

  // ==========================================================================
  // Tick brackets
  // ==========================================================================
  // The tick during the cycle of a transfer is at least the last value that
  // a finished read returned, and at most the first value read by a read
  // that started two cycles after it. The tick also moves at most once in
  // any prescale cycles, which bounds it from the last read as well.
  function automatic void open_event(bit [31:0] flow);
    int     last;
    longint low;
    longint high;
    last = sample_tick.size() - 1;
    if (last < 0) begin
      fail("event before the first TICK_NOW read");
      return;
    end
    low  = sample_tick[last];
    high = longint'(1) << 40;
    if (sample_start[last] >= rate_from)
      high = low + (cycle - sample_start[last] + prescale - 1) / prescale;
    open_flow.push_back(flow);
    open_cycle.push_back(cycle);
    open_low.push_back(low);
    open_high.push_back(high);
  endfunction

  function automatic void close_events(longint start, longint value);
    while (open_cycle.size() != 0 && start >= open_cycle[0] + 2) begin
      bit [31:0] flow;
      longint    low;
      longint    high;
      longint    late;
      flow = open_flow.pop_front();
      void'(open_cycle.pop_front());
      low  = open_low.pop_front();
      high = open_high.pop_front();
      if (value < high)
        high = value;
      late = high - expiry_of[flow];
      events_checked++;
      if (late > worst_high) begin
        worst_high = late;
        worst_flow = flow;
      end
      if (verbose)
        note($sformatf("flow %h partition %0d position %0d: expiry %0d, event at %0d..%0d",
                       flow, place_of[flow] / 1000, place_of[flow] % 1000, expiry_of[flow] % 256,
                       low % 256, high % 256));
      if (low - expiry_of[flow] > worst_low)
        worst_low = low - expiry_of[flow];
      if (hold_phase && late > held_worst)
        held_worst = int'(late);
      if (!hold_phase && late > ready_worst)
        ready_worst = int'(late);
      if (high < expiry_of[flow])
        fail($sformatf("flow %h reported at tick %0d..%0d, before its expiry at %0d",
                       flow, low % 256, high % 256, expiry_of[flow] % 256));
      // A due-way pass ends at the bound, where the upper end of a bracket
      // runs up to two ticks past the tick of the event. Those flows are
      // therefore held to the lower end, the last value read before it.
      else if (due_way.exists(flow)) begin
        if (low - expiry_of[flow] > bound_ticks)
          fail($sformatf("flow %h, way %0d of set %0d of partition %0d, reported at tick %0d..%0d, more than %0d ticks after its expiry at %0d",
                         flow, due_way[flow], place_of[flow] % 1000, place_of[flow] / 1000, low % 256, high % 256,
                         bound_ticks, expiry_of[flow] % 256));
      end else if (late > bound_ticks)
        fail($sformatf("flow %h reported at tick %0d..%0d, up to %0d ticks after its expiry at %0d (bound %0d)",
                       flow, low % 256, high % 256, late, expiry_of[flow] % 256, bound_ticks));
    end
  endfunction

  // The newest value, and whether it has held for several tick periods
  function automatic longint tick_low();
    return sample_tick.size() ? sample_tick[sample_tick.size() - 1] : 0;
  endfunction

  function automatic bit tick_stalled(int periods);
    int last;
    int first;
    last = sample_tick.size() - 1;
    if (last < 1)
      return 1'b0;
    first = last;
    while (first > 0 && sample_tick[first - 1] == sample_tick[last])
      first--;
    return sample_start[last] - sample_finish[first] >= longint'(periods * prescale);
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

  // The bus process reads TICK_NOW back to back whenever no access waits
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
        access_rdata = data;
        access_error = error;
        if (access_write && !error && access_address == A_PRESCALE && access_wdata <= 32'(prescale))
          rate_from = finish;
        access_pending = 1'b0;
      end else if (polling) begin
        bus_transfer(1'b0, A_TICK, '0, data, error, start, finish);
        if (error || data[31:8] != 0) begin
          fail($sformatf("TICK_NOW read gave %h, error %b", data, error));
        end else begin
          longint value;
          value = tick_low() + longint'(8'(data[7:0] - 8'(tick_low())));
          sample_start.push_back(start);
          sample_finish.push_back(finish);
          sample_tick.push_back(value);
          close_events(start, value);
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

  task automatic reg_read(bit [11:0] address, output bit [31:0] value);
    bit error;
    reg_access(1'b0, address, '0, value, error);
    if (error)
      fail($sformatf("read of %h gave ERROR", address));
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_updates();
    while (upd_source.size() != 0 || upd_valid)
      @(posedge core_clk);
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
    ready_seen = 1'b1;
  endtask

  // Sweep settings, then TICK_NOW polled from here on
  task automatic start_sweep();
    reg_write(A_SWEEP, interval);
    reg_write(A_IDLE, CONTROL_IDLE);
    reg_write(A_PRESCALE, prescale);
    polling = 1'b1;
    wait_cycles(100);
  endtask

  // Until every flow of the round is reported, or the last of them is
  // beyond the bound with some margin
  task automatic wait_round(longint last_expiry);
    int missing;
    forever begin
      missing = 0;
      foreach (round_shorts[k])
        if (reports_of[round_shorts[k]] == 0)
          missing++;
      if (missing == 0 || tick_low() > last_expiry + bound_ticks + 8)
        break;
      wait_cycles(16);
    end
    foreach (round_shorts[k])
      if (reports_of[round_shorts[k]] == 0)
        fail($sformatf("flow %h, expired at tick %0d, not reported by tick %0d",
                       round_shorts[k], expiry_of[round_shorts[k]] % 256, tick_low() % 256));
  endtask

  // ==========================================================================
  // Control refresh
  // ==========================================================================
  // A hit sets the control's expiry to the tick plus 127, and the controls
  // are visited every 32 ticks at most
  initial begin : refresh
    forever begin
      wait (refresh_on);
      foreach (controls[k]) begin
        desc_tag++;
        desc_source.push_back({controls[k], 16'd64, desc_tag});
        verdict_flow.push_back(controls[k]);
        verdict_tag.push_back(desc_tag);
      end
      wait_cycles(32 * prescale);
    end
  end

  // Load on partition 0
  initial begin : load
    forever begin
      wait (load_on);
      if (load_flows.size() != 0 && desc_source.size() < 4) begin
        desc_tag++;
        desc_source.push_back({load_flows[load_next], 16'd64, desc_tag});
        verdict_flow.push_back(load_flows[load_next]);
        verdict_tag.push_back(desc_tag);
        load_next = (load_next + 1) % load_flows.size();
      end
      wait_cycles(load_gap);
    end
  end

  // ==========================================================================
  // Rounds
  // ==========================================================================
  // The tick is frozen by a huge prescale while a round's flows go in, so
  // that each expiry is exactly the frozen tick plus the timeout. The
  // prescale is then set back to 8 x SWEEP_INTERVAL.
  task automatic freeze(output longint frozen);
    bit [31:0] first;
    bit [31:0] second;
    reg_write(A_PRESCALE, FROZEN);
    wait_cycles(40);
    reg_read(A_TICK, first);
    wait_cycles(3 * prescale);
    reg_read(A_TICK, second);
    if (first != second)
      fail($sformatf("TICK_NOW moved from %0d to %0d with the prescale at %h", first, second, FROZEN));
    frozen = tick_low() + longint'(8'(second[7:0] - 8'(tick_low())));
  endtask

  // Installs one set: base timeout plus each way's offset, controls aside
  function automatic void install_set(int part, int position, way_offsets_t pattern, int base,
                                      longint frozen, ref longint last_expiry);
    bit [10:0] key;
    key = {8'(position >> 1), 1'(position), 2'(part)};
    set_used[key] = 1'b1;
    for (int way = 0; way < 4; way++) begin
      bit [31:0] flow;
      int        timeout;
      if (pattern[way] < -1)
        continue;
      flow              = flow_at(part, position);
      place_of[flow]    = part * 1000 + position;
      is_control[flow]  = pattern[way] < 0;
      reports_of[flow]  = 0;
      seq_of[flow]      = 4'(1 + (next_tag % 15));
      if (is_control[flow]) begin
        timeout          = CONTROL_IDLE;
        verdict_of[flow] = 3'(next_tag % 2);
        new_controls.push_back(flow);
      end else begin
        timeout          = base + pattern[way];
        verdict_of[flow] = 3'(next_tag % 5);
        round_shorts.push_back(flow);
      end
      expiry_of[flow] = frozen + timeout;
      if (!is_control[flow] && expiry_of[flow] > last_expiry)
        last_expiry = expiry_of[flow];
      upd_source.push_back({flow, verdict_of[flow], seq_of[flow], 1'b0, 8'(timeout), 16'd100});
    end
  endfunction

  function automatic bit taken(int part, int position);
    return set_used.exists({8'(position >> 1), 1'(position), 2'(part)});
  endfunction

  // Twelve sets a partition spread over the table, with exp_ready at 1
  task automatic round_spread(int index);
    longint frozen;
    longint last_expiry;
    round_shorts.delete();
    freeze(frozen);
    last_expiry = 0;
    for (int part = 0; part < 4; part++) begin
      for (int k = 0; k < 12; k++) begin
        int position;
        position = (k * 43 + part * 17 + index * 131 + 5) % 512;
        while (taken(part, position))
          position = (position + 1) % 512;
        install_set(part, position, SPREAD[(k + part + index) % SPREAD_PATTERNS],
                    2 + (k * 3 + part + index) % 5, frozen, last_expiry);
      end
      if (index == 0) begin
        int position;
        position = (part * 61 + 300) % 512;
        while (taken(part, position))
          position = (position + 1) % 512;
        install_set(part, position, '{-1, -1, -1, -1}, 0, frozen, last_expiry);
      end
    end
    settle_round();

    hold_phase = 1'b0;
    reg_write(A_PRESCALE, prescale);
    note($sformatf("spread round %0d: %0d flows expire at ticks %0d to %0d, exp_ready held at 1",
                   index, round_shorts.size(), (frozen + 2) % 256, last_expiry % 256));
    wait_round(last_expiry);
  endtask

  // Sixteen consecutive sets a partition, all found in one stretch, with
  // exp_ready held at 0 until the sweeps stop the tick, then let out in
  // short pulses
  task automatic round_cluster(int index);
    longint    frozen;
    longint    last_expiry;
    longint    since;
    int        base;
    bit [31:0] status;
    round_shorts.delete();
    freeze(frozen);
    last_expiry = 0;
    base        = (index * 160 + 150) % 512;
    for (int part = 0; part < 4; part++) begin
      int position;
      position = base;
      for (int k = 0; k < 16; k++) begin
        while (taken(part, position))
          position = (position + 1) % 512;
        install_set(part, position, CLUSTER[(k + index) % CLUSTER_PATTERNS], 3, frozen, last_expiry);
      end
    end
    settle_round();

    hold_phase = 1'b1;
    exp_hold   = 1'b1;
    reg_write(A_PRESCALE, prescale);
    note($sformatf("cluster round %0d: %0d flows expire at ticks %0d to %0d, exp_ready held at 0",
                   index, round_shorts.size(), (frozen + 3) % 256, last_expiry % 256));

    // Held until the event path backs up into the sweeps
    while (exp_valid !== 1'b1 && tick_low() <= last_expiry + bound_ticks)
      wait_cycles(1);
    since = cycle;
    while (!tick_stalled(6) && cycle - since < 64 * prescale)
      wait_cycles(1);
    if (tick_stalled(6)) begin
      held_stalls++;
      reg_read(A_STATUS, status);
      note($sformatf("cluster round %0d: tick held at %0d, %0d cycles after the first event, STATUS %h",
                     index, tick_low() % 256, cycle - since, status));
    end else begin
      note($sformatf("cluster round %0d: tick still moving %0d cycles after the first event",
                     index, cycle - since));
    end
    for (int k = 0; k < 24; k++) begin
      exp_hold = 1'b0;
      wait_cycles(1 + (k * 5) % 7);
      exp_hold = 1'b1;
      wait_cycles(20 + (k * 11) % 37);
    end
    exp_hold = 1'b0;
    wait_round(last_expiry);
    hold_phase = 1'b0;
  endtask

  // One flow in each of 64 sets of partition 0, whose banks are kept busy by
  // hits on its own controls, so that its sweep runs near its slowest rate.
  // Sets with several due ways are left out there, because their second
  // reads would hold the tick. The other partitions take a few spread sets.
  task automatic round_loaded(int index);
    longint frozen;
    longint last_expiry;
    round_shorts.delete();
    freeze(frozen);
    last_expiry = 0;
    for (int k = 0; k < 8; k++) begin
      int position;
      position = (k * 64 + 40 + index * 7) % 512;
      while (taken(0, position))
        position = (position + 1) % 512;
      install_set(0, position, '{-1, -1, -1, -1}, 0, frozen, last_expiry);
    end
    for (int k = 0; k < 64; k++) begin
      int position;
      position = (k * 8 + index * 3 + 1) % 512;
      while (taken(0, position))
        position = (position + 1) % 512;
      install_set(0, position, '{0, -2, -2, -2}, 2 + (k * 5 + index) % 7, frozen, last_expiry);
    end
    for (int part = 1; part < 4; part++) begin
      for (int k = 0; k < 6; k++) begin
        int position;
        position = (k * 85 + part * 29 + index * 5 + 3) % 512;
        while (taken(part, position))
          position = (position + 1) % 512;
        install_set(part, position, SPREAD[(k + index) % SPREAD_PATTERNS],
                    2 + (k * 5 + index) % 7, frozen, last_expiry);
      end
    end
    load_flows.delete();
    foreach (new_controls[k])
      if (place_of[new_controls[k]] < 1000)
        load_flows.push_back(new_controls[k]);
    settle_round();

    hold_phase = 1'b0;
    load_next  = 0;
    load_on    = 1'b1;
    reg_write(A_PRESCALE, prescale);
    note($sformatf("loaded round %0d: %0d flows expire at ticks %0d to %0d, %0d controls of partition 0 hit every %0d cycles",
                   index, round_shorts.size(), (frozen + 2) % 256, last_expiry % 256, load_flows.size(), load_gap));
    wait_round(last_expiry);
    load_on = 1'b0;
  endtask

  // Pairs of adjacent sets in every partition, each set with one expired
  // flow, swept at SWEEP_INTERVAL 1 with the tick frozen. The look of the
  // second set issues before the first set's look has found its way, so the
  // second set waits behind the first for its full read. No set holds two
  // due ways, so there is no rewind, and every flow must leave within the
  // one pass that starts where its partition's sweep resumes, in the order
  // of its set. Events of different partitions may interleave freely, so
  // the order is checked in each partition alone.
  task automatic round_order();
    longint frozen;
    longint expired;
    longint last_expiry;
    longint since;
    int     missing;
    int     mask [4];
    round_shorts.delete();
    reg_write(A_CTRL, 32'h0);
    freeze(frozen);
    last_expiry = 0;
    for (int part = 0; part < 4; part++) begin
      bit clash;

      // An even mask keeps each pair in one row and the first two bases
      // complements of each other
      mask[part] = (part * 74 + interval * 36) % 512;
      do begin
        clash = 1'b0;
        foreach (ORDER_BASES[k])
          if (taken(part, ORDER_BASES[k] ^ mask[part]) || taken(part, (ORDER_BASES[k] ^ mask[part]) + 1))
            clash = 1'b1;
        if (clash)
          mask[part] = (mask[part] + 2) % 512;
      end while (clash);

      foreach (ORDER_BASES[k]) begin
        int position;
        position = ORDER_BASES[k] ^ mask[part];
        install_set(part, position, '{0, -2, -2, -2}, 1, frozen, last_expiry);
        install_set(part, position + 1, '{0, -2, -2, -2}, 1, frozen, last_expiry);
      end
    end
    settle_round();

    // Two ticks with the sweep off expire the flows; the tick then stays
    reg_write(A_PRESCALE, prescale);
    while (tick_low() <= last_expiry)
      wait_cycles(1);
    freeze(expired);

    hold_phase = 1'b0;
    order_seen.delete();
    order_on = 1'b1;
    reg_write(A_SWEEP, 1);
    reg_write(A_CTRL, 32'h1);
    since = cycle;
    note($sformatf("order round: %0d flows in %0d pairs of sets of each partition, expired at tick %0d, swept at SWEEP_INTERVAL 1 with the tick at %0d",
                   round_shorts.size(), ORDER_PAIRS, last_expiry % 256, expired % 256));
    do begin
      wait_cycles(16);
      missing = 0;
      foreach (round_shorts[k])
        if (reports_of[round_shorts[k]] == 0)
          missing++;
    end while (missing != 0 && cycle - since < ORDER_CYCLES);
    order_on = 1'b0;

    if (missing != 0)
      fail($sformatf("order round: %0d of %0d flows not reported %0d cycles after the sweep resumed",
                     missing, round_shorts.size(), ORDER_CYCLES));

    // Distance each sweep travelled from its first event to its last. With
    // every flow reported once, less than a pass means set order.
    for (int part = 0; part < 4; part++) begin
      int    travel;
      int    last;
      string seen;
      travel = 0;
      last   = -1;
      seen   = "";
      foreach (order_seen[k]) begin
        int position;
        if (order_seen[k] / 1000 != part)
          continue;
        position = order_seen[k] % 1000;
        seen = {seen, $sformatf(" %0d", position)};
        if (last >= 0)
          travel += (position - last + 512) % 512;
        last = position;
      end
      if (missing == 0 && travel >= 512)
        fail($sformatf("order round: partition %0d reported its sets in the order%s, over %0d sets of sweep travel, more than one pass",
                       part, seen, travel));
      else
        note($sformatf("order round: partition %0d, mask %0d, sets reported in the order%s",
                       part, mask[part], seen));
    end
    if (missing == 0)
      note($sformatf("order round: every flow reported in %0d cycles", cycle - since));

    reg_write(A_SWEEP, interval);
    reg_write(A_PRESCALE, prescale);
  endtask

  // Updates drain and apply with the tick still frozen; the round's controls
  // join the refresh only once they are in the table
  task automatic settle_round();
    wait_updates();
    wait_cycles(SETTLE_CYCLES);
    while (new_controls.size() != 0)
      controls.push_back(new_controls.pop_front());
  endtask

  // ==========================================================================
  // Due-way case
  // ==========================================================================
  // A core reset empties the table between phases. The bus is left idle
  // first, because every access during the reset and the clear ends in
  // ERROR, and the TICK_NOW samples start again from the reset tick.
  task automatic restart_core();
    bit [31:0] value;
    polling = 1'b0;
    reg_read(A_TICK, value);
    ready_seen = 1'b0;
    core_rst_n = 1'b0;
    wait_cycles(20);
    #(period_ns * 0.4);
    core_rst_n = 1'b1;

    sample_start.delete();
    sample_finish.delete();
    sample_tick.delete();
    rate_from = longint'(1) << 40;
    wait_ready();
    start_sweep();
  endtask

  // Three flows with timeout 1 in ways 0 to 2 of every set of one
  // partition, expired together by the prescale write. The sets read just
  // before the write end the pass, up to 127 ticks after the expiry, and
  // their flows are looked up until each event has come. The lookups share
  // the banks with the sweep, so their start and gap move the end of the
  // pass against the tick period.
  task automatic due_phase(int phase, int idle, int offset, int gap);
    longint    frozen;
    longint    expiry;
    longint    deadline;
    int        first_set;
    int        waiting;
    int        next;
    bit [31:0] targets[$];

    watchdog_from = cycle;
    round_shorts.delete();
    freeze(frozen);
    expiry = 0;
    for (int position = 0; position < 512; position++)
      install_set(DUE_PART, position, '{0, 0, 0, -2}, 1, frozen, expiry);
    foreach (round_shorts[k])
      due_way[round_shorts[k]] = k % 3;
    settle_round();
    wait_cycles(idle);

    order_seen.delete();
    order_on = 1'b1;
    reg_write(A_PRESCALE, prescale);
    deadline = expiry + bound_ticks + 8;

    // The first event marks the start of the pass
    while (order_seen.size() == 0 && tick_low() <= deadline)
      wait_cycles(1);
    first_set = order_seen.size() ? order_seen[0] % 1000 : 0;
    foreach (round_shorts[k]) begin
      int behind;
      behind = (first_set - place_of[round_shorts[k]] % 1000 + 512) % 512;
      if (behind >= 1 && behind <= DUE_SETS)
        targets.push_back(round_shorts[k]);
    end

    while (tick_low() < expiry + DUE_LOOK_TICKS)
      wait_cycles(1);
    wait_cycles(offset);
    waiting = 0;
    foreach (round_shorts[k])
      if (reports_of[round_shorts[k]] == 0)
        waiting++;
    note($sformatf("due phase %0d: %0d idle cycles, %0d flows expired at tick %0d, pass from set %0d, %0d flows left at tick %0d, lookups of the %0d sets before it every %0d cycles",
                   phase, idle, round_shorts.size(), expiry % 256, first_set, waiting, tick_low() % 256, DUE_SETS, gap));

    // Lookups of the last sets, each flow until its event
    next = 0;
    forever begin
      int left;
      left = 0;
      foreach (targets[k])
        if (reports_of[targets[k]] == 0)
          left++;
      if (left == 0 || tick_low() > deadline)
        break;
      while (reports_of[targets[next]] != 0)
        next = (next + 1) % targets.size();
      if (desc_source.size() < 4) begin
        desc_tag++;
        desc_source.push_back({targets[next], 16'd64, desc_tag});
        verdict_flow.push_back(targets[next]);
        verdict_tag.push_back(desc_tag);
        next = (next + 1) % targets.size();
      end
      wait_cycles(gap);
    end

    wait_round(expiry);
    order_on = 1'b0;
    while (desc_source.size() != 0 || verdict_tag.size() != 0)
      wait_cycles(1);
    wait_cycles(4 * prescale);
    while (open_cycle.size() != 0)
      wait_cycles(1);
  endtask

  // Lookups start 0 to 21 cycles after TICK_NOW reads expiry + 126, 3
  // cycles apart, so that eight phases meet every cycle of a tick period,
  // with gaps of 2, 3 and 4 cycles. The idle time before the prescale write
  // moves the pass to other sets.
  task automatic case_due3();
    int    phases;
    int    seed;
    string failed;
    if (!$value$plusargs("phases=%d", phases))
      phases = DUE_PHASES;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    error_limit = DUE_ERRORS;
    failed      = "";
    for (int phase = 0; phase < phases; phase++) begin
      int errors_before;
      if (phase > 0)
        restart_core();
      errors_before = errors;
      due_phase(phase, seed * 7 + phase * 37, (phase % 8) * 3, 2 + (phase / 8) % 3);
      if (errors != errors_before)
        failed = {failed, $sformatf(" %0d", phase)};
    end
    note($sformatf("due case: %0d flows, %0d events, %0d hits of expired flows, worst event tick %0d..%0d after the expiry",
                   due_way.size(), events_checked, due_hits, worst_low, worst_high));
    if (failed != "")
      fail($sformatf("due case: phases%s of 0 to %0d failed", failed, phases - 1));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    longint tail;
    int     unreported;
    int     duplicated;
    int     short_flows;

    errors         = 0;
    error_limit    = MAX_ERRORS;
    watchdog_from  = 0;
    due_hits       = 0;
    next_tag       = 0;
    desc_tag       = '0;
    events_checked = 0;
    worst_high     = -1000;
    worst_low      = -1000;
    worst_flow     = '0;
    ready_worst    = 0;
    held_worst     = 0;
    held_stalls    = 0;
    hold_phase     = 1'b0;
    rate_from      = longint'(1) << 40;
    access_pending = 1'b0;
    polling        = 1'b0;
    refresh_on     = 1'b0;
    load_on        = 1'b0;
    order_on       = 1'b0;
    load_next      = 0;
    ready_seen     = 1'b0;
    exp_hold       = 1'b0;
    exp_stalled    = 1'b0;
    desc_fire      = 1'b0;
    upd_fire       = 1'b0;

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

    if (!$value$plusargs("interval=%d", interval))
      interval = 2;
    if (!$value$plusargs("bound_ticks=%d", bound_ticks))
      bound_ticks = 128;
    if (!$value$plusargs("load_gap=%d", load_gap))
      load_gap = 1;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    verbose = $test$plusargs("verbose");
    if (interval < 1 || interval > 31) begin
      fail($sformatf("bench: +interval=%0d outside 1 to 31", interval));
      $finish;
    end
    if (case_name != "" && case_name != "due3") begin
      fail($sformatf("bench: unknown case %s", case_name));
      $finish;
    end
    prescale = 8 * interval;
    hash_check();

    // Resets from time zero, the fabric side first
    repeat (12) @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    #(period_ns * 0.4);
    core_rst_n = 1'b1;

    wait_ready();
    note($sformatf("ready, SWEEP_INTERVAL %0d, TICK_PRESCALE %0d, bound %0d ticks, core period %0.3f ns",
                   interval, prescale, bound_ticks, period_ns));
    start_sweep();

    if (case_name == "due3") begin
      case_due3();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end

    refresh_on = 1'b1;

    round_spread(0);
    round_cluster(0);
    round_spread(1);
    round_cluster(1);
    round_loaded(0);
    round_order();

    // A further pass for late or repeated events
    tail = tick_low() + 80;
    while (tick_low() < tail)
      wait_cycles(16);
    refresh_on = 1'b0;
    while (desc_source.size() != 0 || verdict_tag.size() != 0)
      wait_cycles(1);
    wait_cycles(4 * prescale);
    while (open_cycle.size() != 0)
      wait_cycles(1);

    unreported  = 0;
    duplicated  = 0;
    short_flows = 0;
    foreach (expiry_of[flow]) begin
      if (is_control[flow])
        continue;
      short_flows++;
      if (reports_of[flow] == 0)
        unreported++;
      if (reports_of[flow] > 1)
        duplicated++;
    end
    if (unreported != 0 || duplicated != 0)
      fail($sformatf("%0d of %0d flows never reported, %0d reported more than once",
                     unreported, short_flows, duplicated));
    if (held_stalls == 0)
      fail("no cluster round held the tick with exp_ready at 0");

    note($sformatf("%0d flows, %0d controls, %0d events, %0d TICK_NOW reads, %0d of 2 held rounds stopped the tick",
                   short_flows, controls.size(), events_checked, sample_tick.size(), held_stalls));
    note($sformatf("worst delay %0d ticks (at least %0d), flow %h, expiry tick %0d; %0d with exp_ready at 1, %0d with holds",
                   worst_high, worst_low, worst_flow, expiry_of.exists(worst_flow) ? expiry_of[worst_flow] % 256 : 0,
                   ready_worst, held_worst));
    $display("FIGURE sweep_bound_worst_ticks %0d", worst_high);
    $display("FIGURE sweep_bound_events %0d", events_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

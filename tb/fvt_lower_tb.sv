// ============================================================================
// fvt_lower_tb.sv : expiry bound across a lowered sweep interval and prescale
// ============================================================================

module fvt_lower_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Registers and constants
  // ==========================================================================
  localparam bit [11:0] A_CTRL     = 12'h000;
  localparam bit [11:0] A_STATUS   = 12'h004;
  localparam bit [11:0] A_PRESCALE = 12'h008;
  localparam bit [11:0] A_SWEEP    = 12'h00C;
  localparam bit [11:0] A_TICK     = 12'h020;

  localparam realtime FABRIC_PERIOD = 2.0;
  localparam int      PART          = 2;
  localparam int      OLD_INTERVAL  = 255;
  localparam int      OLD_PRESCALE  = 8 * OLD_INTERVAL;
  localparam int      MAX_ERRORS    = 400;
  localparam int      LOOKUP_GAP    = 4;
  localparam int      STREAM_DEPTH  = 8;

  // The sweep has read set 0 when it is switched off after the reset, and
  // waits at set 1. The targets come a few reads later, so that each of
  // their flows needs a timeout of at least one tick.
  localparam int      SWEEP_HELD    = 1;
  localparam int      TARGET_FIRST  = 8;
  localparam int      TARGET_SETS   = 12;

  // Ways of a target set, as ticks added to the estimated tick of its read.
  // The estimate may be one tick off either way, so one of the three expires
  // in the first tick after the read.
  localparam int      WAY_OFFSETS [3] = '{0, 1, 2};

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
  int          new_interval;
  int          new_prescale;
  int          bound_ticks;
  int          errors;
  int          error_limit;
  longint      cycle;
  longint      watchdog_from;
  longint      cycle_limit;
  int          next_tag;
  bit          verbose;

  // Target flows by flow_id
  longint      expiry_of[bit [31:0]];
  int          place_of[bit [31:0]];
  bit [2:0]    verdict_of[bit [31:0]];
  bit [3:0]    seq_of[bit [31:0]];
  int          reports_of[bit [31:0]];
  bit          hit_seen[bit [31:0]];
  bit [31:0]   targets[$];

  // Port sources and outstanding lookups
  bit [71:0]   desc_source[$];
  bit [63:0]   upd_source[$];
  bit [31:0]   verdict_flow[$];
  bit [23:0]   verdict_tag[$];
  longint      verdict_low[$];
  bit [23:0]   desc_tag;
  bit          desc_fire;
  bit          upd_fire;
  bit          vrd_fire;
  bit          exp_fire;
  bit          ready_seen;
  longint      upd_taken;

  // Delete stream and lookups
  bit          stream_on;
  bit          lookup_on;

  // Phase results
  int          phase_events;
  int          phase_hits;
  int          phase_lookups;
  longint      phase_worst;

  // TICK_NOW samples and the cycles in which their reads ended
  longint      sample_finish[$];
  longint      sample_tick[$];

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
  endfunction

  function automatic void sample_core();
    desc_fire = desc_valid && desc_ready === 1'b1;
    upd_fire  = upd_valid && upd_ready === 1'b1;
    vrd_fire  = vrd_valid === 1'b1 && vrd_ready;
    exp_fire  = exp_valid === 1'b1 && exp_ready;

    if (ready_seen && $isunknown({exp_valid, vrd_valid}))
      fail("exp_valid or vrd_valid unknown");
    if (desc_fire)
      verdict_low.push_back(tick_low());
    if (upd_fire)
      upd_taken++;
    if (vrd_fire)
      verdict_in(vrd_data);
    if (exp_fire)
      event_in(exp_data);
    if (cycle - watchdog_from > cycle_limit) begin
      fail($sformatf("watchdog: phase not finished after %0d cycles", cycle_limit));
      $finish;
    end
  endfunction

  // A target flow must miss once its expiry has certainly passed. The tick
  // at the lookup is the last value read before its descriptor was taken,
  // less one for the partition's lag behind TICK_NOW.
  function automatic void verdict_in(bit [47:0] word);
    bit [31:0] flow;
    longint    low;
    if (verdict_tag.size() == 0) begin
      fail($sformatf("verdict %h with no descriptor outstanding", word));
      return;
    end
    flow = verdict_flow.pop_front();
    low  = verdict_low.pop_front();
    if (word[47:24] != verdict_tag.pop_front()) begin
      fail($sformatf("verdict %h out of order", word));
      return;
    end
    if (low - 1 < expiry_of[flow])
      return;
    phase_lookups++;
    if (!word[20])
      return;
    phase_hits++;
    if (hit_seen.exists(flow))
      return;
    hit_seen[flow] = 1'b1;
    fail($sformatf("flow %h of set %0d, expired at tick %0d, not reported: lookup taken after TICK_NOW read %0d (expiry + %0d) hits with verdict %0d seq %0d, expected a miss",
                   flow, place_of[flow], expiry_of[flow] % 256, low % 256, low - expiry_of[flow],
                   word[23:21], word[19:16]));
  endfunction

  // Every event must be the expiry of a target flow, once, by its expiry
  // plus the bound (127). The event leaves after the sweep's read of the set, at which
  // the partition's tick was at least one below the last value read.
  function automatic void event_in(bit [39:0] word);
    bit [31:0] flow;
    longint    low;
    flow = word[39:8];
    low  = tick_low();
    if (!expiry_of.exists(flow)) begin
      fail($sformatf("event %h of a flow that is not a target", word));
      return;
    end
    reports_of[flow]++;
    phase_events++;
    if (reports_of[flow] > 1)
      fail($sformatf("flow %h reported %0d times", flow, reports_of[flow]));
    if (word[0] || word[7:5] != verdict_of[flow] || word[4:1] != seq_of[flow])
      fail($sformatf("event %h: expected an expiry with verdict %0d seq %0d",
                     word, verdict_of[flow], seq_of[flow]));
    if (low - expiry_of[flow] > phase_worst)
      phase_worst = low - expiry_of[flow];
    if (low - 1 > expiry_of[flow] + bound_ticks)
      fail($sformatf("flow %h of set %0d reported at tick %0d or later, %0d ticks after its expiry at %0d (bound %0d)",
                     flow, place_of[flow], low % 256, low - expiry_of[flow], expiry_of[flow] % 256, bound_ticks));
  endfunction

  function automatic longint tick_low();
    return sample_tick.size() ? sample_tick[sample_tick.size() - 1] : 0;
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
  longint      access_finish;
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
        access_finish  = finish;
        access_pending = 1'b0;
      end else if (polling) begin
        bus_transfer(1'b0, A_TICK, '0, data, error, start, finish);
        if (error || data[31:8] != 0) begin
          fail($sformatf("TICK_NOW read gave %h, error %b", data, error));
        end else begin
          longint value;
          value = tick_low() + longint'(8'(data[7:0] - 8'(tick_low())));
          sample_finish.push_back(finish);
          sample_tick.push_back(value);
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

  // ==========================================================================
  // Waiting
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // A new TICK_NOW sample, read wholly after the call
  task automatic wait_sample();
    int size;
    size = sample_tick.size();
    while (sample_tick.size() < size + 2)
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

  // The bus is left idle over the reset, because every access during the
  // reset and the clear ends in ERROR
  task automatic restart_core();
    polling    = 1'b0;
    wait_cycles(40);
    ready_seen = 1'b0;
    core_rst_n = 1'b0;
    wait_cycles(20);
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
    sample_finish.delete();
    sample_tick.delete();
    wait_ready();
  endtask

  // ==========================================================================
  // Delete stream and lookups
  // ==========================================================================
  // Deletes of flows that were never installed, each flow once, keep an
  // update waiting in the partition, so that every read of a new set waits
  // for its promotion. They write nothing and send no event.
  initial begin : stream
    forever begin
      wait (stream_on);
      while (stream_on && upd_source.size() < STREAM_DEPTH) begin
        bit [31:0] flow;
        flow = flow_at(PART, TARGET_FIRST + TARGET_SETS + next_tag % 400);
        upd_source.push_back({flow, 3'd0, 4'd1, 1'b1, 8'd0, 16'd0});
      end
      @(posedge core_clk);
    end
  end

  // Target flows that are certainly expired and not yet reported, in turn
  initial begin : lookups
    int next;
    next = 0;
    forever begin
      wait (lookup_on);
      if (targets.size() != 0 && desc_source.size() < 2) begin
        for (int k = 0; k < targets.size(); k++) begin
          bit [31:0] flow;
          flow = targets[next];
          next = (next + 1) % targets.size();
          if (reports_of[flow] == 0 && tick_low() - 1 >= expiry_of[flow]) begin
            desc_tag++;
            desc_source.push_back({flow, 16'd64, desc_tag});
            verdict_flow.push_back(flow);
            verdict_tag.push_back(desc_tag);
            break;
          end
        end
      end
      wait_cycles(LOOKUP_GAP);
    end
  end

  // ==========================================================================
  // One phase
  // ==========================================================================
  // The sweep is switched off while the old settings, the targets and the
  // delete stream are set up, and switched on a fixed time after a tick, so
  // that the reads of the target sets can be estimated. The interval and
  // then the prescale are lowered offset cycles after the last target read.
  task automatic run_phase(int phase, int offset, output bit passed, output string result);
    longint tick_base;
    longint edge_cycle;
    longint enable_cycle;
    longint read_cycle;
    longint interval_cycle;
    longint prescale_cycle;
    longint lower_tick;
    longint first_expiry;
    longint last_expiry;
    longint deadline;
    longint installs_done;
    longint deletes_from;
    longint stream_from;
    longint deletes;
    int     errors_before;
    int     missing;

    watchdog_from = cycle;
    errors_before = errors;
    phase_events  = 0;
    phase_hits    = 0;
    phase_lookups = 0;
    phase_worst   = -1000;
    targets.delete();
    expiry_of.delete();
    place_of.delete();
    verdict_of.delete();
    seq_of.delete();
    reports_of.delete();
    hit_seen.delete();

    // Old settings, sweep off
    polling = 1'b1;
    reg_write(A_CTRL, 32'h0);
    reg_write(A_PRESCALE, OLD_PRESCALE);
    reg_write(A_SWEEP, OLD_INTERVAL);

    // Targets installed just after a tick edge, all at that tick
    wait_sample();
    tick_base = tick_low();
    while (tick_low() == tick_base)
      wait_sample();
    tick_base  = tick_low();
    edge_cycle = sample_finish[sample_finish.size() - 1];
    wait_cycles(16);

    enable_cycle = edge_cycle + 400;
    first_expiry = longint'(1) << 40;
    last_expiry  = 0;
    for (int set = 0; set < TARGET_SETS; set++) begin
      longint estimate;
      int     position;
      position   = TARGET_FIRST + set;
      read_cycle = enable_cycle + longint'(position - SWEEP_HELD + 1) * 2 * OLD_INTERVAL;
      estimate   = tick_base + (read_cycle - edge_cycle) / OLD_PRESCALE;
      foreach (WAY_OFFSETS[way]) begin
        bit [31:0] flow;
        int        timeout;
        flow    = flow_at(PART, position);
        timeout = int'(estimate + WAY_OFFSETS[way] - tick_base);
        if (timeout < 1 || timeout > 127)
          fail($sformatf("bench: set %0d needs timeout %0d", position, timeout));
        targets.push_back(flow);
        place_of[flow]   = position;
        verdict_of[flow] = 3'(next_tag % 5);
        seq_of[flow]     = 4'(1 + next_tag % 15);
        reports_of[flow] = 0;
        expiry_of[flow]  = tick_base + timeout;
        if (expiry_of[flow] < first_expiry)
          first_expiry = expiry_of[flow];
        if (expiry_of[flow] > last_expiry)
          last_expiry = expiry_of[flow];
        upd_source.push_back({flow, verdict_of[flow], seq_of[flow], 1'b0, 8'(timeout), 16'd100});
      end
      if (verbose)
        note($sformatf("phase %0d: set %0d read near cycle %0d at tick %0d, flows expire at ticks %0d to %0d",
                       phase, position, read_cycle, estimate % 256, (estimate + WAY_OFFSETS[0]) % 256,
                       (estimate + WAY_OFFSETS[2]) % 256));
    end
    installs_done = upd_taken + upd_source.size();
    stream_on     = 1'b1;
    while (upd_taken < installs_done)
      wait_cycles(1);
    deletes_from = upd_taken;
    stream_from  = cycle;
    wait_cycles(200);
    wait_sample();
    if (tick_low() != tick_base)
      fail($sformatf("phase %0d: TICK_NOW moved from %0d to %0d while the targets went in, so their expiries are unknown",
                     phase, tick_base % 256, tick_low() % 256));

    while (cycle < enable_cycle - 20)
      wait_cycles(1);
    reg_write(A_CTRL, 32'h1);
    lookup_on = 1'b1;

    // Lowered after the last target read
    while (cycle < read_cycle + offset)
      wait_cycles(1);
    reg_write(A_SWEEP, new_interval);
    interval_cycle = access_finish;
    reg_write(A_PRESCALE, new_prescale);
    prescale_cycle = access_finish;
    lower_tick     = tick_low();

    // Until every target has left, or the last is past its bound
    deadline = last_expiry + bound_ticks + 5;
    do begin
      wait_cycles(64);
      missing = 0;
      foreach (targets[k])
        if (reports_of[targets[k]] == 0)
          missing++;
    end while (missing != 0 && tick_low() <= deadline);
    stream_on = 1'b0;
    lookup_on = 1'b0;
    while (desc_source.size() != 0 || verdict_tag.size() != 0)
      wait_cycles(1);

    foreach (targets[k])
      if (reports_of[targets[k]] == 0)
        fail($sformatf("flow %h of set %0d, expired at tick %0d, not reported by tick %0d",
                       targets[k], place_of[targets[k]], expiry_of[targets[k]] % 256, tick_low() % 256));
    if (phase_events == 0)
      fail($sformatf("phase %0d: no event seen", phase));
    if (phase_lookups == 0)
      fail($sformatf("phase %0d: no lookup of an expired flow", phase));
    deletes = upd_taken - deletes_from;
    if (deletes * 4 < cycle - stream_from)
      fail($sformatf("phase %0d: only %0d deletes taken in %0d cycles", phase, deletes, cycle - stream_from));

    passed = errors == errors_before;
    result = $sformatf("lower phase %0d: %s, offset %0d, interval and prescale written %0d and %0d cycles after the last target read (TICK_NOW %0d), %0d flows expiring at ticks %0d to %0d, %0d events, %0d unreported, %0d hits in %0d lookups, latest event %0d ticks after its expiry, %0d deletes a kcycle",
                       phase, passed ? "pass" : "FAIL", offset, interval_cycle - read_cycle,
                       prescale_cycle - read_cycle, lower_tick % 256, targets.size(), first_expiry % 256,
                       last_expiry % 256, phase_events, missing, phase_hits, phase_lookups, phase_worst,
                       deletes * 1000 / (cycle - stream_from));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    int    phases;
    int    first;
    int    step;
    int    failed;
    bit    passed;
    string failed_list;
    string result;

    errors         = 0;
    error_limit    = MAX_ERRORS;
    watchdog_from  = 0;
    cycle_limit    = 20000;
    next_tag       = 0;
    desc_tag       = '0;
    upd_taken      = 0;
    access_pending = 1'b0;
    polling        = 1'b0;
    stream_on      = 1'b0;
    lookup_on      = 1'b0;
    ready_seen     = 1'b0;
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

    // The two writes land about 34 cycles apart. At a new interval of 1 the
    // sets read between them, at the old prescale, take more than the one
    // tick that an ended period can add, so the default is 16.
    if (!$value$plusargs("new_interval=%d", new_interval))
      new_interval = 16;
    if (!$value$plusargs("bound_ticks=%d", bound_ticks))
      bound_ticks = 127;
    if (!$value$plusargs("phases=%d", phases))
      phases = 32;
    if (!$value$plusargs("first_phase=%d", first))
      first = 0;
    if (!$value$plusargs("offset_step=%d", step))
      step = 64;
    verbose = $test$plusargs("verbose");
    if (new_interval < 1 || new_interval >= OLD_INTERVAL || phases < 1 || step < 1) begin
      fail($sformatf("bench: +new_interval=%0d, +phases=%0d or +offset_step=%0d out of range",
                     new_interval, phases, step));
      $finish;
    end
    new_prescale = 8 * new_interval;
    hash_check();

    // Setup at the old settings and a pass at the new, with some margin
    cycle_limit = 16 * OLD_PRESCALE + 1200 * longint'(new_prescale);

    repeat (12) @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
    wait_ready();
    note($sformatf("ready, interval %0d and prescale %0d lowered to %0d and %0d, %0d phases from phase %0d, offsets %0d cycles apart",
                   OLD_INTERVAL, OLD_PRESCALE, new_interval, new_prescale, phases, first, step));

    failed      = 0;
    failed_list = "";
    for (int phase = first; phase < first + phases; phase++) begin
      if (phase > first)
        restart_core();
      run_phase(phase, (phase * step) % OLD_PRESCALE, passed, result);
      $display("%s", result);
      if (!passed) begin
        failed++;
        failed_list = {failed_list, $sformatf(" %0d", phase)};
      end
    end

    $display("FIGURE lower_phases %0d", phases);
    $display("FIGURE lower_phases_failed %0d", failed);
    if (failed != 0)
      $display("lower summary: %0d of %0d phases failed:%s", failed, phases, failed_list);
    else
      $display("lower summary: all %0d phases passed", phases);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

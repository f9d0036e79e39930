// ============================================================================
// fvt_hold_tb.sv : tick hold counter bounded by the tick's progress
// ============================================================================

module fvt_hold_tb;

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
  localparam bit [11:0] A_CNT7_LO  = 12'h138;
  localparam bit [11:0] A_CNT7_HI  = 12'h13C;
  localparam bit [11:0] A_UNMAPPED = 12'h140;

  localparam realtime   FABRIC_PERIOD = 2.0;
  localparam bit [31:0] FROZEN        = 32'hFFFF_FFFF;
  localparam int        MARGIN        = 1;
  localparam int        MAX_ERRORS    = 12;
  localparam longint    CYCLE_LIMIT   = 120000;
  localparam int        EVENT_WAIT    = 20000;
  localparam int        HOLD_CYCLES   = 6000;
  localparam int        IDLE_CYCLES   = 6000;
  localparam int        OFF_CYCLES    = 3000;
  localparam int        LOAD_CYCLES   = 3000;
  localparam int        LOAD_SETTLE   = 200;
  localparam int        REFRESH_EVERY = 32;
  localparam int        MISS_EVERY    = 7;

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
  int          interval;
  int          prescale;
  int          errors;
  longint      cycle;
  int          next_tag;

  // Flows installed, by flow_id, and their events
  bit [2:0]    verdict_of[bit [31:0]];
  bit [3:0]    seq_of[bit [31:0]];
  int          reports_of[bit [31:0]];
  int          expected_events;
  int          events_seen;

  // Port sources
  bit [63:0]   upd_source[$];
  bit          upd_fire;
  bit          exp_fire;
  bit          exp_hold;
  bit          exp_stalled;
  bit [39:0]   exp_last;
  bit          ready_seen;
  bit [71:0]   desc_source[$];
  bit          desc_fire;
  bit [47:0]   vrd_expected[$];
  longint      verdicts_seen;

  // Hit load: one inspect flow in bank 0 of each partition
  bit [31:0]   load_flow[4];
  bit          load_hit[bit [31:0]];
  bit          loading;
  int          load_part;
  int          load_count;
  int          refresh_next;

  // TICK_NOW followed past its wrap: every read that ends OKAY moves it on
  longint      tick_now;
  bit          tick_known;
  int          tick_reads;

  // One end of a stretch
  typedef struct {
    longint a_start;   // TICK_NOW read
    longint a_finish;
    longint b_start;   // CNT_7_LO read, or CNT_CLEAR write plus one cycle
    longint b_finish;
    longint tick;
    longint count;
  } mark_t;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  // Each message starts with the case's name, or with the name of one of
  // the case's stretches, which starts with it
  function automatic void fail(string text);
    errors++;
    if (text.substr(0, case_name.len() - 1) != case_name)
      text = {case_name, ": ", text};
    $display("BENCH FAIL %s (cycle %0d)", text, cycle);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopping after %0d errors", case_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[cycle %0d] %s", cycle, text);
  endfunction

  // ==========================================================================
  // Flow hash (section 5)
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

  // Sweep position s is bank s[0] and row s[8:1] (section 9.2)
  function automatic bit [31:0] flow_at(int part, int position);
    bit [20:0] tag;
    next_tag++;
    tag = 21'(next_tag * 2663 + 77);
    return unmix({tag, 8'(position >> 1), 1'(position), 2'(part)});
  endfunction

  // Hits of the loaded partition's flow. Every MISS_EVERY-th descriptor is a
  // miss of a new absent flow in the same bank, and every REFRESH_EVERY-th
  // hits the four partitions' flows in turn, so that none of them expires
  // while another partition is loaded.
  function automatic bit [71:0] load_descriptor();
    bit [31:0] flow;
    load_count++;
    if (load_count % REFRESH_EVERY == 0) begin
      flow         = load_flow[refresh_next];
      refresh_next = (refresh_next + 1) % 4;
    end else if (load_count % MISS_EVERY == 0) begin
      flow = flow_at(load_part, 2 * (next_tag % 256));
    end else begin
      flow = load_flow[load_part];
    end
    return {flow, 16'd1, 24'(load_count)};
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
      void'(upd_source.pop_front());
    if (desc_fire)
      void'(desc_source.pop_front());
    if (loading && desc_source.size() < 2)
      desc_source.push_back(load_descriptor());
    desc_valid = desc_source.size() != 0;
    desc_data  = desc_valid ? desc_source[0] : '0;
    upd_valid = upd_source.size() != 0;
    upd_data  = upd_valid ? upd_source[0] : '0;
    exp_ready = !exp_hold;
  endfunction

  function automatic void sample_core();
    upd_fire  = upd_valid && upd_ready === 1'b1;
    desc_fire = desc_valid && desc_ready === 1'b1;
    exp_fire  = exp_valid === 1'b1 && exp_ready;

    if (ready_seen && core_rst_n && $isunknown({exp_valid, vrd_valid, upd_ready}))
      fail("exp_valid, vrd_valid or upd_ready unknown");
    if (ready_seen && core_rst_n && vrd_valid === 1'b1 && vrd_ready)
      verdict_in(vrd_data);
    if (desc_fire)
      vrd_expected.push_back(load_hit.exists(desc_data[71:40]) ? {desc_data[23:0], 3'd4, 1'b1, 4'd1, 16'd1}
                                                               : {desc_data[23:0], 3'd4, 1'b0, 4'd0, 16'd1});
    if (exp_stalled && core_rst_n && (exp_valid !== 1'b1 || exp_data !== exp_last))
      fail($sformatf("event word changed while held: %h to %h", exp_last, exp_data));
    exp_stalled = exp_valid === 1'b1 && !exp_ready;
    exp_last    = exp_data;

    if (exp_fire)
      event_in(exp_data);
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: no result after %0d cycles", CYCLE_LIMIT));
      $finish;
    end
  endfunction

  // Every flow is installed with timeout 1 and left to expire, so each must
  // leave once, as a sweep expiry with its own verdict and seq
  function automatic void event_in(bit [39:0] word);
    bit [31:0] flow;
    flow = word[39:8];
    events_seen++;
    if (!verdict_of.exists(flow)) begin
      fail($sformatf("event %h of a flow that is not in the table", word));
      return;
    end
    reports_of[flow]++;
    if (reports_of[flow] > 1)
      fail($sformatf("flow %h reported %0d times", flow, reports_of[flow]));
    if (word[0] || word[7:5] != verdict_of[flow] || word[4:1] != seq_of[flow])
      fail($sformatf("event %h: expected an expiry with verdict %0d seq %0d",
                     word, verdict_of[flow], seq_of[flow]));
  endfunction

  // Verdicts leave in descriptor order. A load descriptor carries one byte,
  // and is either a hit of an inspect flow at seq 1 with budget to spare or
  // a miss with MISS_VERDICT at its reset value.
  function automatic void verdict_in(bit [47:0] word);
    verdicts_seen++;
    if (vrd_expected.size() == 0) begin
      fail("verdict with no descriptor sent");
      return;
    end
    if (word != vrd_expected[0])
      fail($sformatf("verdict %h, expected %h", word, vrd_expected[0]));
    void'(vrd_expected.pop_front());
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  // One transfer at a time: address phase, then the data phase until
  // hreadyout. Values are sampled shortly before each fabric edge. start is
  // the bench's core cycle at the end of the address phase, finish the one
  // in the last cycle of the data phase; the core acts between them.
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
    if (!write && !error && address == A_TICK)
      tick_in(rdata);
  endtask

  function automatic void tick_in(bit [31:0] data);
    if (data[31:8] != 0)
      fail($sformatf("TICK_NOW read %h, reserved bits set", data));
    if (!tick_known)
      tick_now = longint'(data[7:0]);
    else
      tick_now = tick_now + longint'(8'(data[7:0] - 8'(tick_now)));
    tick_known = 1'b1;
    tick_reads++;
  endfunction

  // The bus process reads TICK_NOW back to back whenever no access waits
  bit          access_pending;
  bit          access_write;
  bit [11:0]   access_address;
  bit [31:0]   access_wdata;
  bit [31:0]   access_rdata;
  bit          access_error;
  longint      access_start;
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
        access_start   = start;
        access_finish  = finish;
        access_pending = 1'b0;
      end else if (polling) begin
        bus_transfer(1'b0, A_TICK, '0, data, error, start, finish);
        if (error)
          fail("background TICK_NOW read ended in ERROR");
      end else begin
        @(posedge fabric_clk);
      end
    end
  end

  task automatic reg_access(bit write, bit [11:0] address, bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error,
                            output longint start, output longint finish);
    access_write   = write;
    access_address = address;
    access_wdata   = wdata;
    access_pending = 1'b1;
    wait (!access_pending);
    rdata  = access_rdata;
    error  = access_error;
    start  = access_start;
    finish = access_finish;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] data;
    bit        error;
    longint    start;
    longint    finish;
    reg_access(1'b1, address, value, data, error, start, finish);
    if (error)
      fail($sformatf("write of %h to %h ended in ERROR", value, address));
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] value);
    bit     error;
    longint start;
    longint finish;
    reg_access(1'b0, address, '0, value, error, start, finish);
    if (error)
      fail($sformatf("read of %h ended in ERROR", address));
  endtask

  // An access whose response must be ERROR, or OKAY
  task automatic reg_expect_response(bit write, bit [11:0] address, bit want_error,
                                     output bit [31:0] value);
    bit     error;
    longint start;
    longint finish;
    reg_access(write, address, '0, value, error, start, finish);
    if (error != want_error)
      fail($sformatf("%s of %h ended in %s, expected %s", write ? "write" : "read", address,
                     error ? "ERROR" : "OKAY", want_error ? "ERROR" : "OKAY"));
    else
      note($sformatf("%s of %h ended in %s, as it must", write ? "write" : "read", address,
                     error ? "ERROR" : "OKAY"));
  endtask

  // Counter 7 as one 48-bit value: low word, then the snapshot
  task automatic read_count(output longint count, output longint start, output longint finish);
    bit [31:0] lo;
    bit [31:0] hi;
    bit        error;
    longint    hs;
    longint    hf;
    reg_access(1'b0, A_CNT7_LO, '0, lo, error, start, finish);
    if (error)
      fail("read of CNT_7_LO ended in ERROR");
    reg_access(1'b0, A_CNT7_HI, '0, hi, error, hs, hf);
    if (error)
      fail("read of CNT_7_HI ended in ERROR");
    if (hi[31:16] != 0)
      fail($sformatf("CNT_7_HI read %h, reserved bits set", hi));
    count = longint'({hi[15:0], lo});
  endtask

  // ==========================================================================
  // Stretches
  // ==========================================================================
  task automatic read_tick(output longint value, output longint start, output longint finish);
    bit [31:0] data;
    bit        error;
    reg_access(1'b0, A_TICK, '0, data, error, start, finish);
    if (error || !tick_known)
      fail("TICK_NOW read at a stretch's end ended in ERROR");
    value = tick_now;
  endtask

  // TICK_NOW, then CNT_7_LO and CNT_7_HI
  task automatic mark_begin(output mark_t m);
    longint hs;
    longint hf;
    bit [31:0] lo;
    bit [31:0] hi;
    bit        error;
    read_tick(m.tick, m.a_start, m.a_finish);
    reg_access(1'b0, A_CNT7_LO, '0, lo, error, m.b_start, m.b_finish);
    if (error)
      fail("read of CNT_7_LO ended in ERROR");
    reg_access(1'b0, A_CNT7_HI, '0, hi, error, hs, hf);
    if (error)
      fail("read of CNT_7_HI ended in ERROR");
    m.count = longint'({hi[15:0], lo});
  endtask

  // TICK_NOW, then the CNT_CLEAR write: the count is 0 at the end of the
  // write's cycle w and takes the held cycles from w on, as a read at w + 1
  // would have it
  task automatic mark_clear(input bit sweep_en, output mark_t m);
    bit [31:0] data;
    bit        error;
    read_tick(m.tick, m.a_start, m.a_finish);
    reg_access(1'b1, A_CTRL, {30'd0, 1'b1, sweep_en}, data, error, m.b_start, m.b_finish);
    if (error)
      fail("CNT_CLEAR write ended in ERROR");
    m.b_start++;
    m.b_finish++;
    m.count = 0;
  endtask

  // CNT_7_LO, then TICK_NOW, then CNT_7_HI
  task automatic mark_end(output mark_t m);
    longint hs;
    longint hf;
    bit [31:0] lo;
    bit [31:0] hi;
    bit        error;
    reg_access(1'b0, A_CNT7_LO, '0, lo, error, m.b_start, m.b_finish);
    if (error)
      fail("read of CNT_7_LO ended in ERROR");
    read_tick(m.tick, m.a_start, m.a_finish);
    reg_access(1'b0, A_CNT7_HI, '0, hi, error, hs, hf);
    if (error)
      fail("read of CNT_7_HI ended in ERROR");
    if (hi[31:16] != 0)
      fail($sformatf("CNT_7_HI read %h, reserved bits set", hi));
    m.count = longint'({hi[15:0], lo});
  endtask

  // The ports show held cycles only through TICK_NOW's progress, so each case
  // brackets counter 7 between the bounds that TICK_NOW gives over a stretch:
  //
  //   a0  TICK_NOW read        sampled in one core cycle of its access
  //   b0  CNT_7_LO read        (or the CNT_CLEAR write that starts the count)
  //       ... the stretch ...
  //   b1  CNT_7_LO read
  //   a1  TICK_NOW read
  //
  // Each access's core cycle lies between the bench's own core-cycle count at
  // the end of its address phase and at its last data-phase cycle, widened by
  // MARGIN cycles on each side. The count read at b includes the held cycles
  // up to b - 2, so its change counts the held cycles of
  // b0 - 1 .. b1 - 2, which lie inside a0 .. a1 - 1. With U the unheld cycles
  // of a0 .. a1 - 1 and dT = TICK_NOW(a1) - TICK_NOW(a0), the tick gives
  // (dT - 1) x P <= U <= (dT + 1) x P, P = TICK_PRESCALE, so
  //
  //   change <= (a1 - a0) - U      <= max(a1 - a0) - (dT - 1) x P
  //   change >= (b1 - b0) - U      >= min(b1 - b0) - (dT + 1) x P
  //
  // TICK_NOW is read back to back in the background so that its 8-bit value
  // can be followed past its wrap.
  //
  // least is the smallest change that the case itself requires.
  function automatic longint check_stretch(string label, mark_t m0, mark_t m1, longint least,
                                           bit must_stand);
    longint ticks;
    longint change;
    longint elapsed_max;
    longint inner_min;
    longint low;
    longint high;
    ticks       = m1.tick - m0.tick;
    change      = (m1.count - m0.count) & ((longint'(1) << 48) - 1);
    elapsed_max = (m1.a_finish + MARGIN) - (m0.a_start - MARGIN);
    inner_min   = (m1.b_start - MARGIN) - (m0.b_finish + MARGIN);
    high        = elapsed_max - (ticks > 0 ? (ticks - 1) * prescale : 0);
    low         = inner_min - (ticks + 1) * prescale;
    if (low < 0)
      low = 0;
    $display("FIGURE hold_%s counter7 %0d bounds %0d %0d cycles %0d ticks %0d prescale %0d",
             label, change, low, high, m1.a_start - m0.a_finish, ticks, prescale);
    if (high < 0)
      fail($sformatf("%s: TICK_NOW advanced %0d ticks in at most %0d cycles, more than the prescale %0d allows",
                     label, ticks, elapsed_max, prescale));
    if (change < low)
      fail($sformatf("%s: counter 7 moved by %0d, below its lower bound %0d (%0d ticks in %0d to %0d cycles)",
                     label, change, low, ticks, inner_min, elapsed_max));
    if (change > high)
      fail($sformatf("%s: counter 7 moved by %0d, above its upper bound %0d (%0d ticks in %0d to %0d cycles)",
                     label, change, high, ticks, inner_min, elapsed_max));
    if (must_stand && change != 0)
      fail($sformatf("%s: counter 7 moved by %0d, but no cycle may be held", label, change));
    if (change < least)
      fail($sformatf("%s: counter 7 moved by %0d, less than the %0d held cycles this case must give",
                     label, change, least));
    return change;
  endfunction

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

  task automatic wait_tick(longint value);
    while (tick_now < value)
      wait_cycles(1);
  endtask

  // Until every installed flow has left, or EVENT_WAIT cycles
  task automatic wait_events(string label);
    longint since;
    since = cycle;
    while (events_seen < expected_events && cycle - since < EVENT_WAIT)
      wait_cycles(8);
    if (events_seen < expected_events)
      fail($sformatf("%s: %0d of %0d events after %0d cycles", label, events_seen,
                     expected_events, EVENT_WAIT));
    else
      note($sformatf("%s: all %0d events out, %0d cycles", label, events_seen, cycle - since));
  endtask

  // ==========================================================================
  // Set-up: expired flows
  // ==========================================================================
  // With the sweep off and the tick frozen by a huge prescale, one flow with
  // timeout 1 goes into each of count[p] sets spread over partition p. The
  // prescale is then set back, and the flows have expired two ticks later.
  // With tombs, each flow is deleted at once instead: its tombstone has
  // expiry frozen + 127 (section 8.4), has expired 129 ticks later and is
  // removed by the sweep without an event.
  task automatic setup_expired(int count [4], bit tombs);
    bit [31:0] first;
    bit [31:0] second;
    longint    frozen;
    reg_write(A_CTRL, 32'h0);
    reg_write(A_PRESCALE, FROZEN);
    wait_cycles(40);
    reg_read(A_TICK, first);
    wait_cycles(4 * prescale);
    reg_read(A_TICK, second);
    if (first != second)
      fail($sformatf("TICK_NOW moved from %0d to %0d with the prescale at %h", first, second, FROZEN));
    frozen = tick_now;
    for (int part = 0; part < 4; part++) begin
      for (int k = 0; k < count[part]; k++) begin
        bit [31:0] flow;
        int        position;
        position         = (k * 512) / count[part];
        flow             = flow_at(part, position);
        verdict_of[flow] = 3'(next_tag % 5);
        seq_of[flow]     = 4'(1 + next_tag % 15);
        reports_of[flow] = 0;
        if (tombs) begin
          upd_source.push_back({flow, verdict_of[flow], seq_of[flow], 1'b0, 8'd100, 16'd100});
          upd_source.push_back({flow, 3'd0, 4'(seq_of[flow] + 1), 1'b1, 8'd0, 16'd0});
          verdict_of.delete(flow);
        end else begin
          upd_source.push_back({flow, verdict_of[flow], seq_of[flow], 1'b0, 8'd1, 16'd100});
          expected_events++;
        end
      end
    end
    wait_updates();
    wait_cycles(300);
    if (events_seen != 0)
      fail($sformatf("%0d events while the flows went in", events_seen));
    reg_write(A_PRESCALE, prescale);
    wait_tick(frozen + (tombs ? 129 : 3));
    note($sformatf("%0d %s in %0d, %0d, %0d and %0d sets, installed at tick %0d, now expired",
                   tombs ? count[0] + count[1] + count[2] + count[3] : expected_events,
                   tombs ? "tombstones" : "flows with timeout 1",
                   count[0], count[1], count[2], count[3], frozen % 256));
  endtask

  task automatic sweep_blocked_status(output bit [3:0] blocked);
    bit [31:0] status;
    reg_read(A_STATUS, status);
    blocked = status[7:4];
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  // DR-43: every set of every partition holds an expired way, so each sweep
  // read takes two reads and the sweep is blocked for much of a pass. First
  // with expired tombstones, which leave without events (the design
  // review's case), then with expired flows, whose 2,048 events also meet
  // the event port's one per cycle.
  task automatic case_dr43();
    mark_t  m0;
    mark_t  m1;
    longint change;
    longint clearly;

    // At SWEEP_INTERVAL 1 the design review finds a pass blocked for about
    // half its 1,024 or more cycles; a quarter of that is the least taken
    // here. At larger intervals any held cycle is enough.
    clearly = interval == 1 ? 256 : 1;
    setup_expired('{512, 512, 512, 512}, 1'b1);
    mark_begin(m0);
    reg_write(A_CTRL, 32'h1);
    wait_cycles(1024 * interval + 1000);
    mark_end(m1);
    change = check_stretch("dr43_tombs", m0, m1, 1, 1'b0);
    if (change < clearly)
      fail($sformatf("dr43_tombs: counter 7 moved by only %0d over a pass of 2048 expired tombstones, expected at least %0d",
                     change, clearly));
    note($sformatf("dr43_tombs: %0d held cycles of about %0d, %0d events", change,
                   m1.a_start - m0.a_finish, events_seen));

    setup_expired('{512, 512, 512, 512}, 1'b0);
    mark_begin(m0);
    reg_write(A_CTRL, 32'h1);
    wait_events("dr43_flows");
    wait_cycles(64);
    mark_end(m1);
    change = check_stretch("dr43_flows", m0, m1, 1, 1'b0);
    if (change < clearly)
      fail($sformatf("dr43_flows: counter 7 moved by only %0d over a pass of 2048 expired sets, expected at least %0d",
                     change, clearly));
    note($sformatf("dr43_flows: %0d held cycles of about %0d", change, m1.a_start - m0.a_finish));
  endtask

  // exp_ready at 0: events back up in partitions 1 to 3 (partition 0 has no
  // expired way) and their sweeps block until exp_ready is 1 again
  task automatic case_hold();
    mark_t    m0;
    mark_t    m1;
    bit [3:0] blocked;
    longint   change;
    setup_expired('{0, 64, 64, 64}, 1'b0);
    exp_hold = 1'b1;
    mark_begin(m0);
    reg_write(A_CTRL, 32'h1);
    wait_cycles(HOLD_CYCLES / 2);
    sweep_blocked_status(blocked);
    note($sformatf("hold: STATUS.SWEEP_BLOCKED %b with exp_ready at 0", blocked));
    if (blocked[3:1] != 3'b111)
      fail($sformatf("hold: STATUS.SWEEP_BLOCKED %b with events backed up in partitions 1 to 3", blocked));
    wait_cycles(HOLD_CYCLES / 2);
    exp_hold = 1'b0;
    wait_events("hold");
    wait_cycles(64);
    mark_end(m1);
    change = check_stretch("hold", m0, m1, HOLD_CYCLES / 2, 1'b0);
  endtask

  // Empty table, sweep running: no sweep read ever waits
  task automatic case_idle();
    mark_t m0;
    mark_t m1;
    wait_cycles(100);
    mark_begin(m0);
    wait_cycles(IDLE_CYCLES);
    mark_end(m1);
    void'(check_stretch("idle", m0, m1, 0, 1'b1));
  endtask

  // Sweeps blocked by exp_ready at 0, then CTRL.SWEEP_EN cleared: no cycle
  // is held from the fourth cycle after the write, so the count stands while
  // the tick runs. The prescale is larger here so that the flows not yet
  // swept stay expired through the stretch with the sweep off.
  task automatic case_sweepoff();
    mark_t    m0;
    mark_t    m1;
    mark_t    m2;
    mark_t    m3;
    bit [3:0] blocked;
    prescale = 64 * interval;
    reg_write(A_PRESCALE, prescale);
    setup_expired('{64, 64, 64, 64}, 1'b0);
    exp_hold = 1'b1;
    mark_begin(m0);
    reg_write(A_CTRL, 32'h1);
    wait_cycles(1500);
    sweep_blocked_status(blocked);
    if (blocked == 0)
      fail("sweepoff: STATUS.SWEEP_BLOCKED 0 with events backed up");
    mark_end(m1);
    void'(check_stretch("sweepoff_blocked", m0, m1, 500, 1'b0));

    reg_write(A_CTRL, 32'h0);
    wait_cycles(6);
    mark_begin(m2);
    wait_cycles(OFF_CYCLES);
    sweep_blocked_status(blocked);
    if (blocked != 0)
      fail($sformatf("sweepoff: STATUS.SWEEP_BLOCKED %b with CTRL.SWEEP_EN at 0", blocked));
    mark_end(m3);
    void'(check_stretch("sweepoff", m2, m3, 0, 1'b1));

    // Resumed, the sweeps block again until exp_ready is 1, and the pass ends
    mark_begin(m0);
    reg_write(A_CTRL, 32'h1);
    wait_cycles(1000);
    exp_hold = 1'b0;
    wait_events("sweepoff");
    wait_cycles(64);
    mark_end(m1);
    void'(check_stretch("sweepoff_resumed", m0, m1, 500, 1'b0));
  endtask

  // CNT_CLEAR while every cycle is held, and while the count stands
  task automatic case_clear();
    mark_t     m0;
    mark_t     m1;
    longint    first;
    longint    second;
    longint    start;
    longint    finish;
    bit [31:0] data;
    setup_expired('{64, 64, 64, 64}, 1'b0);
    exp_hold = 1'b1;
    mark_begin(m0);
    reg_write(A_CTRL, 32'h1);
    wait_cycles(1500);
    mark_end(m1);
    void'(check_stretch("clear_before", m0, m1, 500, 1'b0));

    // Cleared while held: the count restarts from the write's cycle
    mark_clear(1'b1, m0);
    reg_read(A_CTRL, data);
    if (data != 32'h1)
      fail($sformatf("CTRL read %h after a CNT_CLEAR write of 3, expected 1 (CNT_CLEAR reads 0)", data));
    wait_cycles(500);
    mark_end(m1);
    void'(check_stretch("clear_running", m0, m1, 500, 1'b0));
    if (m1.count >= m1.a_finish - m0.a_start + 2 * MARGIN)
      fail($sformatf("clear: counter 7 at %0d after CNT_CLEAR, more than the %0d cycles since",
                     m1.count, m1.a_finish - m0.a_start));

    // The sweep off: the count stands, then CNT_CLEAR sets it to 0
    reg_write(A_CTRL, 32'h0);
    wait_cycles(6);
    read_count(first, start, finish);
    wait_cycles(200);
    read_count(second, start, finish);
    if (first == 0 || second != first)
      fail($sformatf("clear: counter 7 read %0d, then %0d, with the sweep off", first, second));
    reg_write(A_CTRL, 32'h2);
    read_count(first, start, finish);
    reg_read(A_CNT7_HI, data);
    if (first != 0 || data != 0)
      fail($sformatf("clear: counter 7 read %0d, snapshot %h, after CNT_CLEAR with the sweep off",
                     first, data));
    wait_cycles(200);
    read_count(second, start, finish);
    if (second != 0)
      fail($sformatf("clear: counter 7 read %0d 200 cycles after CNT_CLEAR with the sweep off", second));
    note($sformatf("clear: counter 7 %0d after CNT_CLEAR with the sweep off", second));
    $display("FIGURE hold_clear_standing counter7 %0d bounds 0 0", second);

    exp_hold = 1'b0;
    reg_write(A_CTRL, 32'h1);
    wait_cycles(2000);
  endtask

  // Responses of the counter's addresses and 0x140, then a core reset
  task automatic case_reset();
    longint    count_before;
    longint    after;
    longint    start;
    longint    finish;
    bit [31:0] data;
    bit        error;
    longint    since;
    mark_t     m0;
    mark_t     m1;
    setup_expired('{64, 64, 64, 64}, 1'b0);
    exp_hold = 1'b1;
    reg_write(A_CTRL, 32'h1);
    wait_cycles(1000);
    reg_write(A_CTRL, 32'h0);
    wait_cycles(6);
    read_count(count_before, start, finish);
    if (count_before == 0)
      fail("reset: counter 7 still 0 after 1000 cycles with exp_ready at 0");

    reg_expect_response(1'b0, A_CNT7_LO, 1'b0, data);
    reg_expect_response(1'b0, A_CNT7_HI, 1'b0, data);
    reg_expect_response(1'b1, A_CNT7_LO, 1'b1, data);
    reg_expect_response(1'b1, A_CNT7_HI, 1'b1, data);
    reg_expect_response(1'b0, A_UNMAPPED, 1'b1, data);
    reg_expect_response(1'b1, A_UNMAPPED, 1'b1, data);
    read_count(after, start, finish);
    if (after != count_before)
      fail($sformatf("reset: counter 7 went from %0d to %0d over writes that ended in ERROR",
                     count_before, after));

    // Core reset with the fabric running: every access during it ends in
    // ERROR, and the count and snapshot are 0 once the core is ready
    polling = 1'b0;
    reg_read(A_STATUS, data);
    wait_cycles(4);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    tick_known = 1'b0;
    wait_cycles(12);
    reg_expect_response(1'b0, A_CNT7_LO, 1'b1, data);
    exp_hold   = 1'b0;
    core_rst_n = 1'b1;
    verdict_of.delete();
    seq_of.delete();
    reports_of.delete();
    expected_events = 0;
    events_seen     = 0;
    since = cycle;
    do begin
      reg_access(1'b0, A_STATUS, '0, data, error, start, finish);
      if (cycle - since > 3000) begin
        fail("core not ready 3000 cycles after a core reset");
        return;
      end
    end while (error);
    read_count(after, start, finish);
    reg_read(A_CNT7_HI, data);
    if (after != 0 || data != 0)
      fail($sformatf("reset: counter 7 read %0d, snapshot %h, after a core reset", after, data));
    $display("FIGURE hold_reset counter7 %0d bounds 0 0 before %0d", after, count_before);

    // Registers are back at their reset values; the empty table is swept at
    // the bench's interval and nothing is held
    reg_write(A_SWEEP, interval);
    reg_write(A_PRESCALE, prescale);
    polling = 1'b1;
    wait_cycles(100);
    mark_begin(m0);
    wait_cycles(2000);
    mark_end(m1);
    void'(check_stretch("reset_idle", m0, m1, 0, 1'b1));
  endtask

  // One descriptor per cycle, nearly all hits of one inspect flow in bank 0
  // of the loaded partition. Each hit leaves the flow's window entry dirty,
  // so the write-back reads and writes bank 0 in turn and the sweep's reads
  // of that bank wait for their promotion. The write-back never waits long
  // enough to age and the window stays below its threshold, so every
  // promoted read finds its bank free and no cycle may be held.
  //
  // The misses take one bank cycle each for their lookup and so shift the
  // write-back's alternation. Without them it locks to the sweep's schedule
  // and can meet the cycle before a promotion with its write every time.
  task automatic case_aging();
    string names [4] = '{"nw", "ne", "sw", "se"};
    mark_t m0;
    mark_t m1;
    int    events_before;

    interval = 16;
    prescale = 128;
    reg_write(A_PRESCALE, prescale);
    reg_write(A_SWEEP, interval);

    for (int part = 0; part < 4; part++) begin
      load_flow[part]           = flow_at(part, 2 * (40 + 7 * part));
      load_hit[load_flow[part]] = 1'b1;
      upd_source.push_back({load_flow[part], 3'd4, 4'd1, 1'b0, 8'd127, 16'hFFFF});
    end
    wait_updates();
    wait_cycles(100);
    events_before = events_seen;

    // Each partition in turn at SWEEP_INTERVAL 16
    loading = 1'b1;
    for (int part = 0; part < 4; part++) begin
      load_part = part;
      wait_cycles(LOAD_SETTLE);
      mark_begin(m0);
      wait_cycles(LOAD_CYCLES);
      mark_end(m1);
      void'(check_stretch($sformatf("aging_%s", names[part]), m0, m1, 0, 1'b1));
    end

    // Partition sw again at SWEEP_INTERVAL 2
    load_part = 2;
    interval  = 2;
    prescale  = 16;
    reg_write(A_SWEEP, interval);
    reg_write(A_PRESCALE, prescale);
    wait_cycles(LOAD_SETTLE);
    mark_begin(m0);
    wait_cycles(LOAD_CYCLES);
    mark_end(m1);
    void'(check_stretch("aging_sw_interval2", m0, m1, 0, 1'b1));

    loading = 1'b0;
    wait_cycles(100);
    if (vrd_expected.size() != 0)
      fail($sformatf("%0d of %0d verdicts missing", vrd_expected.size(), load_count));
    if (events_seen != events_before)
      fail($sformatf("%0d events, but every flow is hit throughout", events_seen - events_before));
    note($sformatf("aging: %0d descriptors, %0d verdicts", load_count, verdicts_seen));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    bit [31:0] status;
    bit        error;
    longint    start;
    longint    finish;
    longint    since;

    errors          = 0;
    next_tag        = 0;
    expected_events = 0;
    events_seen     = 0;
    tick_known      = 1'b0;
    tick_now        = 0;
    tick_reads      = 0;
    access_pending  = 1'b0;
    polling         = 1'b0;
    ready_seen      = 1'b0;
    exp_hold        = 1'b0;
    exp_stalled     = 1'b0;
    upd_fire        = 1'b0;
    verdicts_seen   = 0;
    loading         = 1'b0;
    load_part       = 0;
    load_count      = 0;
    refresh_next    = 0;

    desc_valid   = 1'b0;
    desc_data    = '0;
    desc_fire    = 1'b0;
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
      case_name = "dr43";
    if (!$value$plusargs("interval=%d", interval))
      interval = 1;
    if (interval < 1 || interval > 31) begin
      fail($sformatf("bench: +interval=%0d outside 1 to 31", interval));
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

    // No access before the fabric side's release, at the 11th or 12th
    // fabric edge after its pin rises (section 12.3)
    repeat (13) @(posedge fabric_clk);

    // The core is ready at the first STATUS read that ends OKAY
    since = cycle;
    do begin
      reg_access(1'b0, A_STATUS, '0, status, error, start, finish);
      if (cycle - since > 3000) begin
        fail("core not ready 3000 cycles after reset");
        $finish;
      end
    end while (error);
    if (status[8] !== 1'b1 || status[3:0] !== 4'hF)
      fail($sformatf("STATUS %h after the first OKAY read", status));
    wait (desc_ready === 1'b1 && upd_ready === 1'b1);
    ready_seen = 1'b1;
    note($sformatf("ready, case %s, SWEEP_INTERVAL %0d, TICK_PRESCALE %0d, core period %0.3f ns",
                   case_name, interval, prescale, period_ns));

    reg_write(A_SWEEP, interval);
    reg_write(A_PRESCALE, prescale);
    polling = 1'b1;
    wait_cycles(50);

    case (case_name)
      "dr43":     case_dr43();
      "hold":     case_hold();
      "idle":     case_idle();
      "sweepoff": case_sweepoff();
      "clear":    case_clear();
      "reset":    case_reset();
      "aging":    case_aging();
      default:    fail($sformatf("bench: unknown +case=%s", case_name));
    endcase

    note($sformatf("case %s done: %0d events of %0d flows, %0d TICK_NOW reads",
                   case_name, events_seen, expected_events, tick_reads));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", case_name, errors);
    $finish;
  end

endmodule

// ============================================================================
// fvt_look_tb.sv : sweep look and full read, one partition
// ============================================================================

// The partition checks report through fvt_tb, the main bench's name, which
// this instance provides by upward name resolution
module fvt_look_hooks;

  localparam int DR21_WAIT = 16;

  bit    watch_on;
  int    errors;
  string label;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL look %s: %s", label, text);
  endfunction

endmodule

module fvt_look_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fvt_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [7:0]  EXPIRY         = 8'd10;
  localparam logic [20:0] TAG_FIRST      = 21'h001234;
  localparam logic [20:0] TAG_SECOND     = 21'h001334;
  localparam logic [20:0] TAG_THIRD      = 21'h001434;
  localparam int          CYCLE_LIMIT    = 40000;
  localparam int          PASS_CYCLES    = 16 * 512 + 200;
  localparam int          SWEEP_OFF_GATE = 3;
  localparam int          GROUP_SETTLE   = 8;
  localparam int          OFF_CYCLES     = 200;
  localparam logic [2:0]  MISS_VERDICT   = V_INSPECT;
  localparam int          TICK_LAG_LIMIT = 7;
  localparam int          TICK_FOLLOW    = 2;
  localparam int          LAST_FOLLOW    = 2;
  localparam int          LATE_AGE       = 112;
  localparam int          LAST_AGE       = 127;

  // ==========================================================================
  // Clock, ports and the design
  // ==========================================================================
  realtime     period_ns;
  bit          core_clk;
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
  logic [7:0]  tick_now;
  logic [7:0]  sweep_interval;
  logic        sweep_en;
  logic        clear_done;
  logic [5:0]  occupancy;
  logic        blocked;
  logic [7:0]  scan_out;

  string       test_case;
  string       fault;

  fvt_look_hooks fvt_tb ();

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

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
    .tick_now              (tick_now),
    .cfg_sweep_interval    (sweep_interval),
    .cfg_idle_timeout      (8'd64),
    .cfg_reinspect_bytes   (16'd1500),
    .cfg_miss_verdict      (MISS_VERDICT),
    .cfg_sweep_en          (sweep_en),
    .stat_clear_done       (clear_done),
    .stat_window_occupancy (occupancy),
    .stat_sweep_blocked    (blocked),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               (8'd0),
    .scan_out              (scan_out)
  );

  function automatic void fail(string text);
    fvt_tb.fail(text);
  endfunction

  // ==========================================================================
  // Table words
  // ==========================================================================
  function automatic logic [63:0] entry(logic [20:0] tag, logic [2:0] verdict, logic [3:0] seq,
                                        logic [7:0] expiry);
    return {1'b1, tag, verdict, seq, expiry, 16'd0, 11'd0};
  endfunction

  function automatic logic [37:0] event_word(logic [20:0] tag, int set, logic [2:0] verdict,
                                             logic [3:0] seq, bit evicted);
    return {tag, 9'(set), verdict, seq, evicted};
  endfunction

  // Set {row, bank}; macro A holds ways 1 and 0, macro B ways 3 and 2
  task automatic put_way(int set, int way, logic [63:0] value);
    int row = set >> 1;
    case ({set[0], way[1]})
      2'b00: dut.u_bank0_a.u_mem.mem[row][64*way[0] +: 64] = value;
      2'b01: dut.u_bank0_b.u_mem.mem[row][64*way[0] +: 64] = value;
      2'b10: dut.u_bank1_a.u_mem.mem[row][64*way[0] +: 64] = value;
      2'b11: dut.u_bank1_b.u_mem.mem[row][64*way[0] +: 64] = value;
    endcase
  endtask

  function automatic logic [63:0] get_way(int set, int way);
    int row = set >> 1;
    case ({set[0], way[1]})
      2'b00: return dut.u_bank0_a.u_mem.mem[row][64*way[0] +: 64];
      2'b01: return dut.u_bank0_b.u_mem.mem[row][64*way[0] +: 64];
      2'b10: return dut.u_bank1_a.u_mem.mem[row][64*way[0] +: 64];
      default: return dut.u_bank1_b.u_mem.mem[row][64*way[0] +: 64];
    endcase
  endfunction

  function automatic int valid_ways();
    int count = 0;
    for (int set = 0; set < 512; set++)
      for (int way = 0; way < 4; way++)
        count += get_way(set, way)[63];
    return count;
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================
  int          cycle;
  logic [37:0] events [$];
  int          event_cycles [$];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: case still running after %0d cycles", CYCLE_LIMIT));
      $display("BENCH FAIL look %s: stopped by the watchdog", test_case);
      $finish;
    end
  end

  always @(posedge core_clk) begin
    if (rst_n === 1'b1 && exp_valid === 1'b1 && exp_ready === 1'b1) begin
      events.push_back(exp_data);
      event_cycles.push_back(cycle);
      $display("[cycle %0d] event %h", cycle, exp_data);
    end
  end

  // Looks, full reads and descriptors, and the tick each saw at P1
  int         look_cycles   [$];
  int         look_sets     [$];
  logic [7:0] look_ticks    [$];
  int         full_cycles   [$];
  logic [7:0] full_ticks    [$];
  logic [7:0] full_ports    [$];
  int         desc_cycles   [$];
  logic [7:0] desc_ticks    [$];
  int         update_cycles [$];
  int         look_oldest   [$];
  int         done_cycles   [$];
  int         done_sets     [$];
  bit         done_more     [$];
  bit         full_p1;

  // Age of the set's oldest expired way, or -1 when none has expired
  function automatic int oldest_due(int set, logic [7:0] tick);
    int oldest = -1;
    for (int way = 0; way < 4; way++) begin
      logic [63:0] value = get_way(set, way);
      logic [7:0]  age   = tick - value[34:27];
      if (value[63] === 1'b1 && age[7] === 1'b0 && int'(age) > oldest)
        oldest = int'(age);
    end
    return oldest;
  endfunction

  always @(posedge core_clk) begin
    if (dut.u_sweep_look.p1_valid === 1'b1) begin
      look_ticks.push_back(dut.tick);
      look_oldest.push_back(oldest_due(look_sets[$], dut.tick));
    end
    if (dut.full_done === 1'b1) begin
      done_cycles.push_back(cycle);
      done_sets.push_back(int'(dut.full_done_set));
      done_more.push_back(dut.full_more);
    end
    if (full_p1) begin
      full_ticks.push_back(dut.tick);
      full_ports.push_back(tick_now);
    end
    full_p1 = 1'b0;
    if (dut.u_lanes.p1_desc_valid === 1'b1) begin
      desc_cycles.push_back(cycle);
      desc_ticks.push_back(dut.tick);
    end
    if (dut.new_issue === 1'b1 && dut.sweep_full === 1'b0) begin
      look_cycles.push_back(cycle);
      look_sets.push_back(int'(dut.sweep_set));
    end
    if (dut.full_issue === 1'b1) begin
      full_cycles.push_back(cycle);
      full_p1 = 1'b1;
    end
    if (dut.upd_pop === 1'b1)
      update_cycles.push_back(cycle);
  end

  // The partition's tick against the port, and the blocked flag, cycle by
  // cycle
  logic [7:0] part_tick_at [int];
  logic [7:0] port_tick_at [int];
  logic       blocked_at   [int];
  int         hold_run;
  int         hold_run_worst;
  int         hold_run_cycle;

  always @(posedge core_clk) begin
    if (rst_n === 1'b1) begin
      part_tick_at[cycle] = dut.tick;
      port_tick_at[cycle] = tick_now;
      blocked_at[cycle]   = blocked;
      if (dut.tick_hold === 1'b1)
        hold_run++;
      else
        hold_run = 0;
      if (hold_run > hold_run_worst) begin
        hold_run_worst = hold_run;
        hold_run_cycle = cycle;
      end
    end
  end

  // Gates that a look must leave closed, and how long each stays open while
  // the sweep is off
  bit watch_idle;
  int idle_open [string];
  int off_for;
  int off_allow      [string];
  int off_open_last  [string];
  int off_open_count [string];

  task automatic note_open(string name, logic enable, int allow);
    off_allow[name] = allow;
    if (enable !== 1'b0) begin
      if (off_for > allow)
        off_open_count[name]++;
      off_open_last[name] = off_for;
    end
  endtask

  always @(posedge core_clk) begin
    if (watch_idle) begin
      if (dut.u_upd_lane_gate.enable !== 1'b0)  idle_open["update lane"]++;
      if (dut.u_window_gate.enable !== 1'b0)    idle_open["window"]++;
      if (dut.u_writeback_gate.enable !== 1'b0) idle_open["write-back"]++;
      if (dut.u_event_gate.enable !== 1'b0)     idle_open["events"]++;
    end
    if (rst_n === 1'b1 && sweep_en === 1'b0 && dut.sweep_en === 1'b0 && clear_done === 1'b1) begin
      off_for++;
      note_open("sweep", dut.u_sweep_gate.enable, SWEEP_OFF_GATE);
      note_open("update lane", dut.u_upd_lane_gate.enable, GROUP_SETTLE);
      note_open("window", dut.u_window_gate.enable, GROUP_SETTLE);
      note_open("banks", dut.u_bank_gate.enable, GROUP_SETTLE);
    end else begin
      off_for = 0;
    end
  end

  // Blocked and unblocked cycles while the sweep runs
  bit count_running;
  int unblocked;
  int blocked_count;

  always @(posedge core_clk) begin
    if (count_running) begin
      if (blocked === 1'b0)
        unblocked++;
      else
        blocked_count++;
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reset_dut();
    rst_n          = 1'b0;
    req_valid      = 1'b0;
    req_data       = '0;
    upd_valid      = 1'b0;
    upd_data       = '0;
    exp_ready      = 1'b1;
    tick_now       = 8'd0;
    sweep_interval = 8'd16;
    sweep_en       = 1'b0;
    cycles(12);
    @(negedge core_clk);
    rst_n = 1'b1;
    wait (clear_done === 1'b1);
    cycles(20);
    @(negedge core_clk);
  endtask

  // Events of the run against the expected words, in order
  task automatic expect_events(logic [37:0] expected [$]);
    if (events.size() != expected.size())
      fail($sformatf("%0d events, expected %0d", events.size(), expected.size()));
    for (int i = 0; i < events.size() && i < expected.size(); i++)
      if (events[i] !== expected[i])
        fail($sformatf("event %0d is %h, expected %h", i, events[i], expected[i]));
  endtask

  task automatic expect_gone(int set, int way);
    logic [63:0] value = get_way(set, way);
    if (value[63] !== 1'b0)
      fail($sformatf("way %0d of set %0d still valid (%h)", way, set, value));
  endtask

  task automatic expect_valid(int set, int way, string when);
    logic [63:0] value = get_way(set, way);
    if (value[63] !== 1'b1)
      fail($sformatf("way %0d of set %0d removed %s (%h)", way, set, when, value));
  endtask

  // The run must reach the set again on the next pass
  task automatic expect_next_pass(int set);
    int visits = 0;
    foreach (look_sets[i])
      visits += (look_sets[i] == set);
    if (visits < 2)
      fail($sformatf("set %0d looked at %0d times, the run must reach it on the next pass", set, visits));
  endtask

  // The cycle in which the last read of a look's set returns with no more
  // due ways, or -1
  function automatic int last_return(int look);
    for (int i = 0; i < done_cycles.size(); i++)
      if (done_cycles[i] > look_cycles[look] && done_sets[i] == look_sets[look] && !done_more[i])
        return done_cycles[i];
    return -1;
  endfunction

  // Looks whose hold a case has judged
  bit hold_checked [int];

  // From the look's P1 the partition keeps the look's tick up to the full
  // read's P1, or up to the set's last result when the look found a way in
  // the last tick of its expiry range. It then takes the port's within
  // TICK_FOLLOW or LAST_FOLLOW cycles.
  task automatic expect_tick_held();
    bit    last       = look_oldest[0] == LAST_AGE;
    int    look_p1    = look_cycles[0] + 1;
    int    hold_end   = last ? last_return(0) : full_cycles[0] + 1;
    int    bound      = last ? LAST_FOLLOW : TICK_FOLLOW;
    string end_name   = last ? "the set's last result" : "the full read's P1";
    int    held_wrong = 0;
    int    follow_at  = -1;

    hold_checked[0] = 1'b1;
    if (hold_end < 0) begin
      fail($sformatf("no last result for set %0d after its look at cycle %0d", look_sets[0], look_cycles[0]));
      return;
    end

    for (int c = look_p1; c <= hold_end; c++)
      if (part_tick_at[c] !== look_ticks[0]) begin
        held_wrong++;
        if (held_wrong == 1)
          fail($sformatf("partition tick %0d at cycle %0d, must hold the look's tick %0d up to %s at %0d",
                         part_tick_at[c], c, look_ticks[0], end_name, hold_end));
      end
    for (int c = hold_end; c <= hold_end + 16 && part_tick_at.exists(c); c++)
      if (part_tick_at[c] === port_tick_at[c]) begin
        follow_at = c;
        break;
      end

    if (held_wrong == 0)
      $display("partition tick held at %0d from the look's P1 at cycle %0d to %s at %0d",
               look_ticks[0], look_p1, end_name, hold_end);
    if (follow_at < 0) begin
      fail($sformatf("partition tick not back on the port within 16 cycles of %s at %0d", end_name, hold_end));
    end else begin
      $display("partition tick on the port (%0d) at cycle %0d, %0d cycles after %s",
               port_tick_at[follow_at], follow_at, follow_at - hold_end, end_name);
      if (follow_at - hold_end > bound)
        fail($sformatf("partition tick on the port %0d cycles after %s, bound %0d",
                       follow_at - hold_end, end_name, bound));
    end
  endtask

  // Every look that found a way 112 or more ticks after its expiry raises the
  // blocked flag in the cycle after its P1 and keeps it up to the cycle after
  // its set's last result. The flag is registered and the look's row is only
  // on the bank's outputs at P1, so the cycle after the issue cannot show it.
  // A look that found a way in the last tick also keeps its tick, and no new
  // set is read, up to that result.
  int window_from [$];
  int window_to   [$];
  int late_looks;
  int last_looks;

  task automatic expect_late_looks();
    for (int i = 0; i < look_oldest.size(); i++) begin
      int look = look_cycles[i];
      int last;
      int low_count = 0;
      int low_first = -1;
      int new_count = 0;
      int held_wrong = 0;

      if (look_oldest[i] < LATE_AGE)
        continue;
      late_looks++;
      last = last_return(i);
      if (last < 0) begin
        fail($sformatf("no last result for set %0d after its look at cycle %0d with age %0d",
                       look_sets[i], look, look_oldest[i]));
        continue;
      end

      for (int c = look + 2; c <= last + 1; c++)
        if (blocked_at[c] !== 1'b1) begin
          low_count++;
          if (low_first < 0)
            low_first = c;
        end
      if (low_count != 0)
        fail($sformatf("blocked flag 0 in %0d cycles from %0d, set %0d looked at %0d with age %0d must keep it up from %0d to %0d",
                       low_count, low_first, look_sets[i], look, look_oldest[i], look + 2, last + 1));
      if (late_looks <= 4)
        $display("look of set %0d at cycle %0d found age %0d, last result at %0d, blocked flag %s from %0d to %0d, %s at %0d",
                 look_sets[i], look, look_oldest[i], last, (low_count == 0) ? "up" : "not up", look + 2, last + 1,
                 blocked_at[last + 2] ? "still up" : "down", last + 2);

      if (look_oldest[i] != LAST_AGE)
        continue;
      last_looks++;
      window_from.push_back(look + 1);
      window_to.push_back(last + LAST_FOLLOW);

      foreach (look_cycles[j])
        if (look_cycles[j] > look && look_cycles[j] <= last) begin
          new_count++;
          if (new_count == 1)
            fail($sformatf("read of new set %0d at cycle %0d, while set %0d looked at %0d in the last tick waits for its last result at %0d",
                           look_sets[j], look_cycles[j], look_sets[i], look, last));
        end

      if (!hold_checked.exists(i))
        for (int c = look + 1; c <= last; c++)
          if (part_tick_at[c] !== look_ticks[i]) begin
            held_wrong++;
            if (held_wrong == 1)
              fail($sformatf("partition tick %0d at cycle %0d, must hold the look's tick %0d up to the set's last result at %0d",
                             part_tick_at[c], c, look_ticks[i], last));
          end
    end
    $display("late looks: %0d at age %0d or more, %0d of them at age %0d", late_looks, LATE_AGE, last_looks, LAST_AGE);
  endtask

  // The longest run of cycles with the partition's tick off the port, outside
  // the windows of last-tick sets and, as a whole run, meeting one
  int tick_lag_worst;
  int tick_lag_cycle;
  int last_lag_worst;
  int last_lag_cycle;

  task automatic measure_tick_lag();
    int outside = 0;
    int run     = 0;
    bit meets   = 1'b0;

    foreach (part_tick_at[c]) begin
      bit in_window = 1'b0;
      bit apart     = part_tick_at[c] !== port_tick_at[c];
      foreach (window_from[w])
        in_window |= c >= window_from[w] && c <= window_to[w];

      outside = (apart && !in_window) ? outside + 1 : 0;
      if (outside > tick_lag_worst) begin
        tick_lag_worst = outside;
        tick_lag_cycle = c;
      end

      run   = apart ? run + 1 : 0;
      meets = apart && (meets || in_window);
      if (meets && run > last_lag_worst) begin
        last_lag_worst = run;
        last_lag_cycle = c;
      end
    end
  endtask

  task automatic report_off_gates(string names [$]);
    foreach (names[i]) begin
      string name = names[i];
      $display("sweep off: %s gate last open %0d cycles after the port and the register were 0, %0d open cycles after %0d",
               name, off_open_last.exists(name) ? off_open_last[name] : 0,
               off_open_count.exists(name) ? off_open_count[name] : 0, off_allow[name]);
      if (off_open_count.exists(name) && off_open_count[name] != 0)
        fail($sformatf("%s gate open in %0d cycles with the sweep off for more than %0d cycles",
                       name, off_open_count[name], off_allow[name]));
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  // One expired way at the age given; the port's tick moves on after the look
  task automatic sweep_one_way(bit [7:0] age);
    put_way(0, 0, entry(TAG_FIRST, V_ALLOW, 4'd1, EXPIRY));
    tick_now = EXPIRY + age;
    cycles(10);
    @(negedge core_clk);
    sweep_en = 1'b1;

    fork
      begin
        wait (look_cycles.size() != 0);
        @(negedge core_clk);
        tick_now = EXPIRY + age + 8'd1;
      end
    join_none
    cycles(PASS_CYCLES);
  endtask

  // The look sees age 127, and the tick reaches 128 before the full read
  task automatic case_tick();
    sweep_one_way(8'd127);

    if (look_ticks.size() == 0 || look_ticks[0] !== EXPIRY + 8'd127)
      fail("the first look did not see age 127");
    expect_events('{event_word(TAG_FIRST, 0, V_ALLOW, 4'd1, 1'b0)});
    expect_gone(0, 0);
    if (full_cycles.size() == 0) begin
      fail("no full read followed the look");
    end else begin
      $display("look of set %0d at cycle %0d with tick %0d, full read at cycle %0d with tick_now %0d, decided by tick %0d",
               look_sets[0], look_cycles[0], look_ticks[0], full_cycles[0], full_ports[0], full_ticks[0]);
      if (full_ports[0] !== EXPIRY + 8'd128)
        fail($sformatf("tick_now %0d at the full read's P1, the case needs age 128 there", full_ports[0]));
      expect_tick_held();
    end
    expect_next_pass(0);
  endtask

  // SWEEP_EN cleared in the cycle after the look of a set with an expired way
  task automatic case_off();
    int off_at;
    int on_at;
    put_way(0, 0, entry(TAG_FIRST, V_ALLOW, 4'd1, EXPIRY));
    tick_now = EXPIRY + 8'd20;
    cycles(10);
    @(negedge core_clk);
    sweep_en = 1'b1;

    wait (look_cycles.size() != 0);
    @(negedge core_clk);
    sweep_en = 1'b0;
    off_at = cycle;
    cycles(OFF_CYCLES);
    if (events.size() != 0)
      fail($sformatf("%0d events while the sweep was off", events.size()));
    expect_valid(0, 0, "while the sweep was off");
    report_off_gates('{"sweep", "update lane", "window", "banks"});

    @(negedge core_clk);
    sweep_en = 1'b1;
    on_at = cycle;
    cycles(200);
    expect_events('{event_word(TAG_FIRST, 0, V_ALLOW, 4'd1, 1'b0)});
    expect_gone(0, 0);
    if (event_cycles.size() != 0)
      $display("sweep off at cycle %0d, on at %0d, event at %0d", off_at, on_at, event_cycles[0]);
  endtask

  // Two expired ways; SWEEP_EN cleared when the first full read finds more
  task automatic case_again();
    int off_at;
    int off_events;
    put_way(0, 0, entry(TAG_FIRST, V_ALLOW, 4'd1, EXPIRY));
    put_way(0, 1, entry(TAG_SECOND, V_DROP, 4'd3, EXPIRY));
    tick_now = EXPIRY + 8'd20;
    cycles(10);
    @(negedge core_clk);
    sweep_en = 1'b1;

    wait (dut.full_done === 1'b1 && dut.full_more === 1'b1);
    @(negedge core_clk);
    sweep_en = 1'b0;
    off_at = cycle;
    cycles(OFF_CYCLES);
    off_events = events.size();
    $display("first full read found more due ways, sweep off at cycle %0d, %0d events while off",
             off_at, off_events);
    if (off_events > 1)
      fail($sformatf("%0d events by the end of the off period, only the first way may leave", off_events));
    expect_valid(0, 1, "while the sweep was off");
    report_off_gates('{"sweep", "update lane", "window", "banks"});

    @(negedge core_clk);
    sweep_en = 1'b1;
    cycles(200);
    expect_events('{event_word(TAG_FIRST, 0, V_ALLOW, 4'd1, 1'b0),
                    event_word(TAG_SECOND, 0, V_DROP, 4'd3, 1'b0)});
    if (event_cycles.size() == 2 && event_cycles[1] < off_at + OFF_CYCLES)
      fail($sformatf("second way left at cycle %0d, before the sweep was on again", event_cycles[1]));
    expect_gone(0, 0);
    expect_gone(0, 1);
  endtask

  // Empty table at the reset interval
  task automatic case_idle();
    int run_cycles = 6000;
    int reads;
    int bank_cycles;
    int gaps_wrong;
    int sets_wrong;
    int sweep_open;
    int bank_open;

    idle_open["update lane"] = 0;
    idle_open["window"]      = 0;
    idle_open["write-back"]  = 0;
    idle_open["events"]      = 0;
    watch_idle = 1'b1;
    sweep_en   = 1'b1;
    repeat (run_cycles) begin
      @(posedge core_clk);
      if ((dut.u_bank0_a.ce | dut.u_bank0_b.ce | dut.u_bank1_a.ce | dut.u_bank1_b.ce) === 1'b1)
        bank_cycles++;
      sweep_open += (dut.u_sweep_gate.enable === 1'b1);
      bank_open  += (dut.u_bank_gate.enable === 1'b1);
    end
    watch_idle = 1'b0;

    reads = look_cycles.size();
    for (int i = 1; i < reads; i++) begin
      if (look_cycles[i] - look_cycles[i-1] != 16)
        gaps_wrong++;
      if (look_sets[i] != (look_sets[i-1] + 1) % 512)
        sets_wrong++;
    end
    $display("idle: %0d looks in %0d cycles, %0d cycles with an SRAM access, %0d full reads",
             reads, run_cycles, bank_cycles, full_cycles.size());
    $display("idle: sweep gate open %0d cycles, bank gate %0d", sweep_open, bank_open);
    foreach (idle_open[name])
      $display("idle: %s gate open %0d cycles", name, idle_open[name]);
    foreach (idle_open[name])
      if (idle_open[name] != 0)
        fail($sformatf("%s gate open in %0d cycles of an idle sweep", name, idle_open[name]));
    if (reads < run_cycles / 16 - 2)
      fail($sformatf("%0d looks in %0d cycles at SWEEP_INTERVAL 16", reads, run_cycles));
    if (gaps_wrong != 0)
      fail($sformatf("%0d reads of new sets not 16 cycles after the last", gaps_wrong));
    if (sets_wrong != 0)
      fail($sformatf("%0d reads not of the next set", sets_wrong));
    if (bank_cycles != reads)
      fail($sformatf("%0d cycles with an SRAM access for %0d looks", bank_cycles, reads));
    if (full_cycles.size() != 0)
      fail($sformatf("%0d full reads of an empty table", full_cycles.size()));
    if (events.size() != 0)
      fail($sformatf("%0d events from an empty table", events.size()));
  endtask

  // An expired tombstone in every set at SWEEP_INTERVAL 1. The port's tick
  // moves as the top's would at the smallest legal prescale, 8 cycles held
  // while the sweep is blocked, so that the tick lag is measured while looks
  // keep finding due ways. A pass of 1024 unblocked cycles is 128 ticks, so
  // the tombstones start at age 1 to stay expired throughout.
  task automatic case_tombs();
    int done_unblocked = -1;
    int done_cycles;
    int start;
    int ticks_moved;

    for (int set = 0; set < 512; set++)
      put_way(set, 0, entry(TAG_FIRST + 21'(set), V_TOMBSTONE, 4'd1, EXPIRY));
    tick_now       = EXPIRY + 8'd1;
    sweep_interval = 8'd1;
    cycles(10);

    @(negedge core_clk);
    sweep_en      = 1'b1;
    start         = cycle;
    count_running = 1'b1;
    fork
      begin
        int prescale_count = 0;
        forever begin
          @(posedge core_clk);
          if (blocked === 1'b0 && ++prescale_count == 8) begin
            prescale_count = 0;
            @(negedge core_clk);
            tick_now = tick_now + 8'd1;
            ticks_moved++;
          end
        end
      end
    join_none
    for (int step = 0; step < 6000; step++) begin
      @(posedge core_clk);
      if (valid_ways() == 0) begin
        done_unblocked = unblocked;
        done_cycles    = cycle - start;
        break;
      end
    end
    count_running = 1'b0;
    disable fork;

    $display("tombs: %0d tombstones left, pass done after %0d cycles, %0d unblocked and %0d blocked, tick moved %0d",
             valid_ways(), done_cycles, unblocked, blocked_count, ticks_moved);
    if (done_unblocked < 0)
      fail($sformatf("%0d tombstones left after 6000 cycles", valid_ways()));
    else if (done_unblocked > 1024)
      fail($sformatf("last tombstone removed after %0d unblocked cycles, bound 1024", done_unblocked));
    if (events.size() != 0)
      fail($sformatf("%0d events for tombstones", events.size()));
  endtask

  // An update refreshes the expired flow between the look and the full read.
  // The update is taken in the cycle of the look, so that it reaches the lane
  // in the cycle after it, before the full read.
  task automatic case_claimed();
    logic [29:0] key = {TAG_FIRST, 8'd0, 1'b0};
    logic [63:0] value;
    logic [7:0]  tick_then = EXPIRY + 8'd20;
    logic [37:0] none [$];

    put_way(0, 0, entry(TAG_FIRST, V_ALLOW, 4'd1, EXPIRY));
    tick_now = tick_then;
    cycles(10);
    @(negedge core_clk);
    sweep_en = 1'b1;

    wait (dut.u_sweep.due === 1'b1);
    @(negedge core_clk);
    if (upd_ready !== 1'b1)
      fail("update port not ready at the look");
    upd_valid = 1'b1;
    upd_data  = {key, V_DROP, 4'd2, 1'b0, 8'd100, 16'd0};
    @(negedge core_clk);
    upd_valid = 1'b0;
    cycles(PASS_CYCLES);

    if (look_cycles.size() == 0 || update_cycles.size() == 0 || full_cycles.size() == 0)
      fail($sformatf("%0d looks, %0d updates and %0d full reads", look_cycles.size(),
                     update_cycles.size(), full_cycles.size()));
    else begin
      $display("look at cycle %0d, update into the lane at %0d, full read at %0d",
               look_cycles[0], update_cycles[0], full_cycles[0]);
      if (!(look_cycles[0] < update_cycles[0] && update_cycles[0] < full_cycles[0]))
        fail("the update did not reach the lane between the look and the full read");
    end

    expect_events(none);
    expect_next_pass(0);
    value = get_way(0, 0);
    if (value !== entry(TAG_FIRST, V_DROP, 4'd2, tick_then + 8'd100))
      fail($sformatf("way 0 of set 0 holds %h after the update", value));

    // A descriptor of the flow must hit it with the update's verdict
    @(negedge core_clk);
    req_valid = 1'b1;
    req_data  = {key, 16'd64, 24'h00ABCD};
    @(negedge core_clk);
    req_valid = 1'b0;
    fork
      begin
        wait (rsp_valid === 1'b1);
        $display("descriptor after the update: verdict word %h", rsp_data);
        if (rsp_data !== {24'h00ABCD, V_DROP, 1'b1, 4'd2, 16'd0})
          fail($sformatf("verdict word %h, expected a hit with verdict drop and seq 2", rsp_data));
      end
      begin
        cycles(40);
        fail("no verdict for the descriptor");
      end
    join_any
    disable fork;
  endtask

  // The look sees age 127 and the port reaches 128 at once. A descriptor
  // taken in the cycle of the look enters P1 ahead of the full read, so it
  // sees the look's tick and misses, and the full read removes the flow.
  task automatic case_hit();
    logic [29:0] key = {TAG_FIRST, 8'd0, 1'b0};
    logic [7:0]  tick_after = EXPIRY + 8'd128;
    logic [47:0] verdict;
    bit          answered;
    int          desc_cycle;

    put_way(0, 0, entry(TAG_FIRST, V_ALLOW, 4'd1, EXPIRY));
    tick_now = EXPIRY + 8'd127;
    cycles(10);
    @(negedge core_clk);
    sweep_en = 1'b1;

    fork
      begin
        wait (rsp_valid === 1'b1);
        verdict  = rsp_data;
        answered = 1'b1;
      end
    join_none

    wait (dut.u_sweep.due === 1'b1);
    @(negedge core_clk);
    if (req_ready !== 1'b1)
      fail("descriptor port not ready at the look");
    req_valid  = 1'b1;
    req_data   = {key, 16'd64, 24'h00BEEF};
    desc_cycle = cycle;
    @(negedge core_clk);
    req_valid = 1'b0;
    tick_now  = tick_after;
    cycles(PASS_CYCLES);

    if (!answered) begin
      fail("no verdict for the descriptor");
    end else begin
      $display("descriptor with tick_now at age 128: verdict word %h", verdict);
      if (verdict !== {24'h00BEEF, MISS_VERDICT, 1'b0, 4'd0, (MISS_VERDICT == V_INSPECT) ? 16'd64 : 16'd0})
        fail($sformatf("verdict word %h, expected a miss with the miss verdict %0d", verdict, MISS_VERDICT));
    end
    expect_events('{event_word(TAG_FIRST, 0, V_ALLOW, 4'd1, 1'b0)});
    expect_gone(0, 0);

    if (look_cycles.size() == 0 || full_cycles.size() == 0 || desc_cycles.size() == 0) begin
      fail($sformatf("%0d looks, %0d full reads and %0d descriptors at P1", look_cycles.size(),
                     full_cycles.size(), desc_cycles.size()));
    end else begin
      $display("look at cycle %0d with tick %0d, descriptor taken at %0d and at P1 at %0d with tick %0d, full read P1 at %0d with tick_now %0d, decided by tick %0d",
               look_cycles[0], look_ticks[0], desc_cycle, desc_cycles[0], desc_ticks[0],
               full_cycles[0] + 1, full_ports[0], full_ticks[0]);
      if (look_cycles[0] != desc_cycle || look_ticks[0] !== EXPIRY + 8'd127)
        fail("the descriptor was not taken in the cycle of a look at age 127");
      if (desc_cycles[0] >= full_cycles[0] + 1)
        fail($sformatf("descriptor at P1 at cycle %0d, not ahead of the full read's P1 at %0d",
                       desc_cycles[0], full_cycles[0] + 1));
      if (full_ports[0] !== tick_after)
        fail($sformatf("tick_now %0d at the full read's P1, the case needs age 128 there", full_ports[0]));
      expect_tick_held();
    end
    expect_next_pass(0);
  endtask

  // The look sees age 120 and the port moves on at once. The flag stays up
  // to the cycle after the set's last result, and the tick follows the port
  // as after any look.
  task automatic case_late();
    sweep_one_way(8'd120);

    if (look_oldest.size() == 0 || look_oldest[0] != 120)
      fail("the first look did not see age 120");
    expect_events('{event_word(TAG_FIRST, 0, V_ALLOW, 4'd1, 1'b0)});
    expect_gone(0, 0);
    if (full_cycles.size() == 0) begin
      fail("no full read followed the look");
    end else begin
      $display("look of set %0d at cycle %0d with tick %0d, full read at cycle %0d with tick_now %0d, decided by tick %0d",
               look_sets[0], look_cycles[0], look_ticks[0], full_cycles[0], full_ports[0], full_ticks[0]);
      expect_tick_held();
    end
    expect_next_pass(0);
  endtask

  // Three due ways in set 0, way 1 at age 127, and the port at 128 once the
  // look is done. SWEEP_INTERVAL 2 lets new sets fall due while the set is
  // read again, so that they must wait for its last result.
  task automatic case_ways();
    int reads = 0;

    put_way(0, 0, entry(TAG_FIRST, V_ALLOW, 4'd1, EXPIRY + 8'd97));
    put_way(0, 1, entry(TAG_SECOND, V_DROP, 4'd3, EXPIRY));
    put_way(0, 2, entry(TAG_THIRD, V_BYPASS, 4'd5, EXPIRY + 8'd67));
    tick_now       = EXPIRY + 8'd127;
    sweep_interval = 8'd2;
    cycles(10);
    @(negedge core_clk);
    sweep_en = 1'b1;

    fork
      begin
        wait (look_cycles.size() != 0);
        @(negedge core_clk);
        tick_now = EXPIRY + 8'd128;
      end
    join_none
    cycles(PASS_CYCLES);

    if (look_oldest.size() == 0 || look_oldest[0] != LAST_AGE)
      fail("the first look did not see age 127");
    expect_events('{event_word(TAG_FIRST, 0, V_ALLOW, 4'd1, 1'b0),
                    event_word(TAG_SECOND, 0, V_DROP, 4'd3, 1'b0),
                    event_word(TAG_THIRD, 0, V_BYPASS, 4'd5, 1'b0)});
    for (int way = 0; way < 3; way++)
      expect_gone(0, way);
    foreach (done_sets[i])
      if (done_sets[i] == 0 && (look_cycles.size() < 2 || done_cycles[i] < look_cycles[1]))
        reads++;
    if (full_cycles.size() == 0) begin
      fail("no full read followed the look");
    end else begin
      $display("look of set 0 at cycle %0d with tick %0d, %0d full reads of the set, the next look at cycle %0d",
               look_cycles[0], look_ticks[0], reads, (look_cycles.size() > 1) ? look_cycles[1] : -1);
      if (reads != 3)
        fail($sformatf("%0d full reads of set 0 before the next look, expected 3", reads));
      expect_tick_held();
    end
    expect_next_pass(0);
  endtask

  // An update refreshes the expired flow with timeout 1 in the lane just
  // ahead of the full read, and the port's tick moves on after the look. The
  // update's P3 is the cycle before the full read's, so the full read meets
  // the new expiry only as the lane's last result, and the tick reaches that
  // expiry at the full read's P3. The way is claimed and expired there, so
  // the set must be read again until the write has landed.
  task automatic case_claimlate();
    logic [29:0] key        = {TAG_FIRST, 8'd0, 1'b0};
    logic [7:0]  tick_then  = EXPIRY + 8'd20;
    int          update_p3  = -1;
    int          full_p3    = -1;
    logic [7:0]  p3_tick;
    logic [7:0]  p3_expiry;
    bit          p3_claimed;
    int          first_done = -1;
    int          again      = -1;

    put_way(0, 0, entry(TAG_FIRST, V_ALLOW, 4'd1, EXPIRY));
    tick_now = tick_then;
    cycles(10);
    @(negedge core_clk);
    sweep_en = 1'b1;

    // P3 of the update and of the first full read
    fork
      forever begin
        @(posedge core_clk);
        if (dut.u_lanes.p2_upd_valid === 1'b1 && dut.u_lanes.p2_upd_keyed === 1'b1 && update_p3 < 0)
          update_p3 = cycle;
        if (dut.u_lanes.p2_upd_valid === 1'b1 && dut.u_lanes.p2_upd_keyed === 1'b0
            && dut.u_lanes.sweep_done_set == 9'd0 && full_cycles.size() != 0 && full_p3 < 0) begin
          full_p3    = cycle;
          p3_tick    = dut.tick;
          p3_expiry  = dut.u_lanes.last_upd_state.expiry;
          p3_claimed = dut.u_lanes.p2_upd_same_set_last_upd & dut.u_lanes.last_upd_owner;
        end
      end
    join_none

    // Update taken at the look; tick moved after the look's P1
    wait (dut.u_sweep.due === 1'b1);
    @(negedge core_clk);
    if (upd_ready !== 1'b1)
      fail("update port not ready at the look");
    upd_valid = 1'b1;
    upd_data  = {key, V_DROP, 4'd2, 1'b0, 8'd1, 16'd0};
    @(negedge core_clk);
    upd_valid = 1'b0;
    tick_now  = tick_then + 8'd1;
    cycles(400);
    disable fork;

    if (look_cycles.size() == 0 || update_cycles.size() == 0 || full_cycles.size() == 0 || full_p3 < 0) begin
      fail($sformatf("%0d looks, %0d updates and %0d full reads", look_cycles.size(),
                     update_cycles.size(), full_cycles.size()));
      return;
    end
    $display("look at cycle %0d with tick %0d, update P3 at %0d, full read at %0d and its P3 at %0d with tick %0d, last update result %s with expiry %0d",
             look_cycles[0], look_ticks[0], update_p3, full_cycles[0], full_p3, p3_tick,
             p3_claimed ? "claimed" : "not claimed", p3_expiry);
    if (update_p3 + 1 != full_p3 || !p3_claimed || p3_expiry !== tick_then + 8'd1 || p3_tick !== p3_expiry)
      fail("the update's P3 is not the cycle before the full read's with its new expiry at the tick there");

    foreach (done_cycles[i])
      if (done_sets[i] == 0) begin
        if (first_done < 0)
          first_done = i;
        else if (again < 0)
          again = i;
      end
    if (first_done < 0) begin
      fail("no full read of set 0 returned");
    end else if (again < 0) begin
      fail($sformatf("full read of set 0 done at cycle %0d with no read again, expected set 0 read again for the claimed way expired at its P3 (expiry %0d, tick %0d)",
                     done_cycles[first_done], p3_expiry, p3_tick));
    end else begin
      $display("full read of set 0 done at cycle %0d with more %0d, read again done at %0d",
               done_cycles[first_done], done_more[first_done], done_cycles[again]);
    end
    expect_events('{event_word(TAG_FIRST, 0, V_DROP, 4'd2, 1'b0)});
    expect_gone(0, 0);
    if (event_cycles.size() != 0)
      $display("way 0 of set 0 removed with its event at cycle %0d", event_cycles[0]);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("case=%s", test_case))
      test_case = "tick";
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    fvt_tb.label    = test_case;
    fvt_tb.watch_on = 1'b1;

    reset_dut();

    // The tick moves between a look and its full read
    if (fault == "tick_held") begin
      $display("fault: tick hold of the partition at 0");
      force dut.tick_hold = 1'b0;
    end else if (fault == "hold_to_full") begin
      $display("fault: tick hold of the partition ends at the full read's P1");
      force dut.sweep_tick_hold = 1'b0;
    end else if (fault == "hold_late") begin
      $display("fault: tick hold of the partition ends a cycle after the set's last result");
      force dut.sweep_tick_hold = dut.u_sweep.last_held;
    end else if (fault == "hold_after_set") begin
      $display("fault: tick hold of the partition at 1 for 12 cycles after a set's last result");
      fork
        begin
          wait (dut.full_done === 1'b1 && dut.full_more === 1'b0);
          @(negedge core_clk);
          force dut.tick_hold = 1'b1;
          cycles(12);
          release dut.tick_hold;
        end
      join_none
    end else if (fault == "looks_in_hold") begin
      $display("fault: new sets read while a last-tick set holds the tick");
      force dut.u_sweep.looks_wait = 1'b0;
    end else if (fault == "late_unblocked") begin
      $display("fault: no blocked flag for a way found late");
      force dut.u_sweep.late_busy = 1'b0;
    end else if (fault == "claim_late") begin
      $display("fault: full reads judge no result that reached the window after their P1");
      force dut.u_lanes.late_claim_due = 1'b0;
    end else if (fault != "") begin
      fail($sformatf("unknown fault %s", fault));
    end

    case (test_case)
      "tick":      case_tick();
      "off":       case_off();
      "again":     case_again();
      "idle":      case_idle();
      "tombs":     case_tombs();
      "claimed":   case_claimed();
      "hit":       case_hit();
      "late":      case_late();
      "ways":      case_ways();
      "claimlate": case_claimlate();
      default:     fail($sformatf("unknown case %s", test_case));
    endcase

    cycles(4);
    expect_late_looks();
    measure_tick_lag();
    $display("tick lag: worst %0d cycles behind tick_now outside last-tick sets, at cycle %0d, bound %0d",
             tick_lag_worst, tick_lag_cycle, TICK_LAG_LIMIT);
    $display("tick lag in last-tick sets: worst %0d cycles, at cycle %0d", last_lag_worst, last_lag_cycle);
    $display("FIGURE look_last_tick_lag %0d", last_lag_worst);
    $display("tick hold: longest %0d cycles, ending at cycle %0d", hold_run_worst, hold_run_cycle);
    if (tick_lag_worst > TICK_LAG_LIMIT)
      fail($sformatf("partition tick %0d cycles behind tick_now, bound %0d", tick_lag_worst, TICK_LAG_LIMIT));

    if (fvt_tb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL look %s: %0d checks failed", test_case, fvt_tb.errors);
    $finish;
  end

endmodule

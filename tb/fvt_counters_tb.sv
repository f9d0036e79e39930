// ============================================================================
// fvt_counters_tb.sv : tick hold counter against an exact reference
// ============================================================================

module fvt_counters_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Registers and constants
  // ==========================================================================
  localparam logic [11:0] A_CTRL      = 12'h000;
  localparam logic [11:0] A_CNT_0_LO  = 12'h100;
  localparam logic [11:0] A_CNT_6_LO  = 12'h130;
  localparam logic [11:0] A_CNT_6_HI  = 12'h134;
  localparam logic [11:0] A_CNT_7_LO  = 12'h138;
  localparam logic [11:0] A_CNT_7_HI  = 12'h13C;

  localparam logic [31:0] CTRL_CLEAR  = 32'h0000_0003;
  localparam logic [31:0] CTRL_RESET  = 32'h0000_0001;
  localparam logic [47:0] COUNT_TOP   = 48'hFFFF_FFFF_FFFF;

  localparam int          RESET_HOLD   = 10;
  localparam int          ACCESS_LIMIT = 40;
  localparam int          CYCLE_LIMIT  = 20000;

  // ==========================================================================
  // Clock, inputs and the design
  // ==========================================================================
  realtime          period_ns;
  bit               core_clk;
  logic             rst_n;
  logic [3:0]       blocked;
  logic             tick_hold;

  logic             access_request;
  logic [11:0]      access_address;
  logic             access_write;
  logic [2:0]       access_size;
  logic [31:0]      access_write_data;
  logic             access_acknowledge;
  logic [31:0]      access_read_data;
  logic             access_error;

  logic             counter_clk;
  logic             counter_active_next;
  logic             counter_clear;
  logic [7:0]       counter_snapshot;
  logic [7:0][31:0] count_low;
  logic [7:0][15:0] count_high;
  logic             access_start;

  logic             cfg_sweep_en;
  logic [31:0]      cfg_tick_prescale;
  logic [7:0]       cfg_sweep_interval;
  logic [7:0]       cfg_idle_timeout;
  logic [15:0]      cfg_reinspect_bytes;
  logic [2:0]       cfg_miss_verdict;
  logic             core_ready;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  assign tick_hold = |blocked;

  fvt_root_gate u_counter_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .enable_next (counter_active_next),
    .gclk        (counter_clk)
  );

  fvt_counters u_counters (
    .clk              (core_clk),
    .group_clk        (counter_clk),
    .rst_n            (rst_n),
    .vrd_fire         (1'b0),
    .vrd_verdict      (3'd0),
    .vrd_hit          (1'b0),
    .malformed_drop   (1'b0),
    .tick_hold        (tick_hold),
    .clear            (counter_clear),
    .snapshot         (counter_snapshot),
    .count_low        (count_low),
    .count_high       (count_high),
    .command_next     (access_start),
    .group_active_next(counter_active_next)
  );

  fvt_regs u_regs (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .access_request    (access_request),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_size       (access_size),
    .access_write_data (access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .clear_done        (4'b1111),
    .sweep_blocked     (blocked),
    .window_occupancy  ('0),
    .tick_now          (8'd0),
    .count_low         (count_low),
    .count_high        (count_high),
    .sweep_en          (cfg_sweep_en),
    .tick_prescale     (cfg_tick_prescale),
    .sweep_interval    (cfg_sweep_interval),
    .idle_timeout      (cfg_idle_timeout),
    .reinspect_bytes   (cfg_reinspect_bytes),
    .miss_verdict      (cfg_miss_verdict),
    .counter_clear     (counter_clear),
    .counter_snapshot  (counter_snapshot),
    .core_ready        (core_ready),
    .access_start      (access_start)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int    errors;
  string step;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %s: %s", step, text);
  endfunction

  // ==========================================================================
  // Reference count of counter 7
  // ==========================================================================
  int          cycle;
  logic [47:0] model_count;
  logic [15:0] model_snapshot;
  bit          model_sweep_en;
  bit          held_last;
  bit [2:0]    held_recent;
  int          wraps;

  // Answer of the access in flight, and the held state of its own cycle and
  // of the two before it, oldest first
  bit          acted;
  int          acted_cycle;
  bit [2:0]    acted_held;
  logic [31:0] expected_data;

  always @(posedge core_clk) begin
    bit          held;
    bit          clear_now;
    bit          snapshot_now;
    logic [47:0] count_start;

    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: still running after %0d cycles", CYCLE_LIMIT));
      $finish;
    end

    held         = (tick_hold === 1'b1);
    clear_now    = 1'b0;
    snapshot_now = 1'b0;
    count_start  = model_count;

    if (rst_n !== 1'b1) begin
      model_count    = '0;
      model_snapshot = '0;
      model_sweep_en = 1'b1;
      held_last      = 1'b0;
      held_recent    = '0;
    end else begin
      held_recent = {held_recent[1:0], held};

      // fvt_regs acts on an access in the one core cycle in which it holds
      // it pending, the cycle after its start. The reference reads that flag
      // by hierarchical reference to place each read and write exactly.
      if (u_regs.pending === 1'b1) begin
        acted       = 1'b1;
        acted_cycle = cycle;
        acted_held  = held_recent;
        if (access_write) begin
          expected_data = '0;
          if (access_address == A_CTRL) begin
            clear_now      = access_write_data[1];
            model_sweep_en = access_write_data[0];
          end
        end else begin
          case (access_address)
            A_CTRL: begin
              expected_data = {31'd0, model_sweep_en};
            end
            A_CNT_7_LO: begin
              expected_data = count_start[31:0];
              snapshot_now  = 1'b1;
            end
            A_CNT_7_HI: begin
              expected_data = {16'd0, model_snapshot};
            end
            default: begin
              expected_data = '0;
            end
          endcase
        end
      end

      if (clear_now) begin
        model_count    = '0;
        model_snapshot = '0;
      end else begin
        if (held_last) begin
          model_count = model_count + 48'd1;
          if (model_count == '0)
            wraps++;
        end
        if (snapshot_now)
          model_snapshot = count_start[47:32];
      end
      held_last = held;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // A pattern holds one hex digit per core cycle, the blocked flags of the
  // four partitions in that cycle
  function automatic logic [3:0] flags(string pattern, int index);
    byte digit = pattern[index];
    if (digit >= "0" && digit <= "9")
      return 4'(digit - "0");
    if (digit >= "A" && digit <= "F")
      return 4'(digit - "A" + 10);
    fail($sformatf("pattern \"%s\" has no hex digit at %0d", pattern, index));
    return 4'd0;
  endfunction

  task automatic run(string pattern);
    for (int i = 0; i < pattern.len(); i++) begin
      @(negedge core_clk);
      blocked = flags(pattern, i);
    end
  endtask

  task automatic quiet(int count);
    repeat (count) begin
      @(negedge core_clk);
      blocked = 4'd0;
    end
  endtask

  // Force the count for a quarter cycle and release it before the next edge.
  // A released variable keeps the forced value until the counter next loads
  // it, in both simulators. A force takes no automatic variable, so the value
  // goes through a static one.
  logic [47:0] forced_count;

  task automatic set_count(logic [47:0] value);
    @(negedge core_clk);
    blocked      = 4'd0;
    forced_count = value;
    force u_counters.count[7] = forced_count;
    model_count = value;
    #(period_ns / 4.0);
    release u_counters.count[7];
  endtask

  // One four-phase access. The flags of lead apply from the request until
  // fvt_regs starts the access, which the task sees by hierarchical reference
  // to its start; so they also cover the two cycles before the access acts.
  // Plan then gives one digit a cycle from the start on, and 0 follows.
  task automatic access(logic [11:0] address, bit write, logic [31:0] data, string lead, string plan,
                        output logic [31:0] read_data);
    bit started  = 1'b0;
    bit answered = 1'b0;
    int index    = 0;
    int waited   = 0;

    @(negedge core_clk);
    acted             = 1'b0;
    access_address    = address;
    access_write      = write;
    access_size       = 3'd2;
    access_write_data = data;
    access_request    = 1'b1;
    blocked           = flags(lead, 0);

    while (!answered || access_acknowledge !== 1'b0 || index < plan.len()) begin
      @(negedge core_clk);
      if (!started && u_regs.start === 1'b1)
        started = 1'b1;
      if (!started)
        blocked = flags(lead, 0);
      else if (index < plan.len())
        blocked = flags(plan, index++);
      else
        blocked = 4'd0;

      if (!answered && access_acknowledge === 1'b1) begin
        answered       = 1'b1;
        read_data      = access_read_data;
        access_request = 1'b0;
        if (access_error !== 1'b0)
          fail($sformatf("access to 0x%03h ended in error", address));
        if (!acted)
          fail($sformatf("access to 0x%03h answered without a cycle that acted on it", address));
        else if (!write && read_data !== expected_data)
          fail($sformatf("%s read 0x%08h, expected 0x%08h", name_of(address), read_data, expected_data));
      end

      if (++waited > ACCESS_LIMIT) begin
        fail($sformatf("access to 0x%03h not finished after %0d cycles", address, ACCESS_LIMIT));
        access_request = 1'b0;
        break;
      end
    end
  endtask

  function automatic string name_of(logic [11:0] address);
    if (address == A_CTRL)
      return "CTRL";
    if (address >= A_CNT_0_LO && address <= A_CNT_7_HI)
      return $sformatf("CNT_%0d_%s", (address - A_CNT_0_LO) / 8, address[2] ? "HI" : "LO");
    return $sformatf("0x%03h", address);
  endfunction

  // CNT_7_LO reads by the held state of cycles r-2, r-1 and r
  int low_reads [8];

  task automatic read(logic [11:0] address, string lead = "0", string plan = "");
    logic [31:0] value;
    access(address, 1'b0, 32'd0, lead, plan, value);
    if (address == A_CNT_7_LO) begin
      low_reads[acted_held]++;
      $display("[cycle %0d] %s 0x%08h, held r-2 r-1 r %b", acted_cycle, name_of(address), value, acted_held);
    end else begin
      $display("[cycle %0d] %s 0x%08h", acted_cycle, name_of(address), value);
    end
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, string lead = "0", string plan = "");
    logic [31:0] value;
    access(address, 1'b1, data, lead, plan, value);
    $display("[cycle %0d] %s written 0x%08h, held w-2 w-1 w %b", acted_cycle, name_of(address), data, acted_held);
  endtask

  // The bench's own plan must have put the access in the cycle it meant
  task automatic expect_held(bit [2:0] wanted);
    if (acted_held !== wanted)
      fail($sformatf("access acted with held cycles %b, the step needs %b", acted_held, wanted));
  endtask

  task automatic read_counter();
    read(A_CNT_7_LO);
    read(A_CNT_7_HI);
  endtask

  task automatic reset_core();
    @(negedge core_clk);
    rst_n          = 1'b0;
    blocked        = 4'd0;
    access_request = 1'b0;
    quiet(RESET_HOLD);
    @(negedge core_clk);
    rst_n = 1'b1;
    @(posedge core_clk);
    if (core_ready !== 1'b1)
      fail("core not ready after the reset");
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic step_reset_values();
    step = "reset values";
    read(A_CNT_7_HI);
    read(A_CNT_7_LO);
    read(A_CNT_7_HI);
    read(A_CNT_6_LO);
    read(A_CNT_6_HI);
  endtask

  task automatic step_patterns();
    step = "single held cycles";
    run("1000200040008000F0006000");
    quiet(3);
    read_counter();

    step = "held runs";
    run("FFFFFFFFFFFFFFFFFFFF000");
    run("1110003300");
    read_counter();

    step = "every other cycle";
    run("10101010101010101010101010101010");
    quiet(3);
    read_counter();
    run("0909090909090909");
    quiet(3);
    read_counter();
  endtask

  // The plan's digits are cycles r-1, r, r+1 and on
  task automatic step_read_cycle();
    step = "read in a held run";
    read(A_CNT_7_LO, "F", "FFFF");
    expect_held(3'b111);
    read(A_CNT_7_HI, "F", "FFF");
    expect_held(3'b111);
    read(A_CNT_7_LO, "1", "2222");
    expect_held(3'b111);

    step = "read after held cycles";
    read(A_CNT_7_LO, "1", "00");
    expect_held(3'b100);
    read(A_CNT_7_LO, "0", "10");
    expect_held(3'b010);
    read(A_CNT_7_LO, "0", "01");
    expect_held(3'b001);
    read(A_CNT_7_LO, "0", "11");
    expect_held(3'b011);
    read(A_CNT_7_LO, "3", "30");
    expect_held(3'b110);
    read(A_CNT_7_LO, "8", "08");
    expect_held(3'b101);
    quiet(3);
    read_counter();
  endtask

  // The plan's digits are cycles w-1, w, w+1 and on
  task automatic step_clear();
    step = "clear in a held run";
    set_count(48'h1234_0000_0100);
    run("FFFF");
    read(A_CNT_7_LO);
    read(A_CNT_7_HI);
    write(A_CTRL, CTRL_CLEAR, "F", "FFF0");
    expect_held(3'b111);
    read(A_CNT_7_HI);
    read(A_CNT_7_LO);
    read(A_CTRL);

    step = "clear after a held cycle";
    run("FFF000");
    write(A_CTRL, CTRL_CLEAR, "0", "10");
    expect_held(3'b010);
    read_counter();

    step = "clear in a held cycle";
    run("FFF000");
    write(A_CTRL, CTRL_CLEAR, "0", "01");
    expect_held(3'b001);
    read_counter();

    step = "clear two cycles after a held cycle";
    run("FFF000");
    write(A_CTRL, CTRL_CLEAR, "1", "00");
    expect_held(3'b100);
    read_counter();

    step = "clear before a held cycle";
    run("FFF000");
    write(A_CTRL, CTRL_CLEAR, "0", "001");
    expect_held(3'b000);
    read_counter();

    step = "write without clear";
    run("FFF000");
    write(A_CTRL, CTRL_RESET, "F", "FFF");
    read_counter();
    read(A_CTRL);
  endtask

  task automatic step_wrap();
    int wraps_start = wraps;

    step = "wrap";
    set_count(COUNT_TOP - 48'd2);
    read_counter();
    run("FFFFFF");
    quiet(3);
    if (model_count[47:32] != 16'd0)
      fail("the count has not wrapped, so the snapshot case below means nothing");
    read(A_CNT_7_HI);
    read_counter();

    step = "read across the wrap";
    set_count(COUNT_TOP - 48'd2);
    read(A_CNT_7_LO, "F", "FFFF");
    read(A_CNT_7_HI);
    set_count(COUNT_TOP - 48'd1);
    read(A_CNT_7_LO, "F", "FFFF");
    read(A_CNT_7_HI);
    set_count(COUNT_TOP);
    read(A_CNT_7_LO, "F", "FFFF");
    read(A_CNT_7_HI);
    run("FFFFFFFF");
    quiet(3);
    read_counter();

    step = "own snapshot";
    set_count(48'h8000_0000_0000);
    read(A_CNT_7_LO);
    set_count(48'h4321_0000_0000);
    for (int k = 0; k < 7; k++) begin
      read(A_CNT_0_LO + 12'(8 * k));
      read(A_CNT_0_LO + 12'(8 * k + 4));
    end
    read(A_CNT_7_HI);

    if (wraps - wraps_start < 4)
      fail($sformatf("%0d wraps of the count, the step needs 4", wraps - wraps_start));
  endtask

  task automatic step_reset();
    step = "reset";
    set_count(48'hABCD_0000_0005);
    read(A_CNT_7_LO);
    run("FFFF");
    reset_core();
    read(A_CNT_7_HI);
    read(A_CNT_7_LO);
    read(A_CNT_7_HI);
    run("FF000");
    read_counter();
  endtask

  task automatic check_read_cover();
    step = "cover";
    for (int held = 0; held < 8; held++)
      if (low_reads[held] == 0)
        fail($sformatf("no CNT_7_LO read with held cycles r-2 r-1 r %b", 3'(held)));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    rst_n             = 1'b0;
    blocked           = 4'd0;
    access_request    = 1'b0;
    access_address    = '0;
    access_write      = 1'b0;
    access_size       = 3'd2;
    access_write_data = '0;
    step              = "start";

    reset_core();
    step_reset_values();
    step_patterns();
    step_read_cycle();
    step_clear();
    step_wrap();
    step_reset();
    check_read_cover();

    $display("counter bench: %0d cycles, %0d failures", cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule

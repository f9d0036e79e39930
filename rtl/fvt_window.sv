// ============================================================================
// fvt_window.sv : in-flight window with two lookup ports
// ============================================================================

module fvt_window
  import fvt_pkg::*;
  import fvt_part_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32,
  parameter int IDX_W        = $clog2(WINDOW_DEPTH)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Lookup in P1, lane 0 descriptors, lane 1 updates and sweep
  input  logic                    look_keyed   [2],
  input  logic [KEY_W-1:0]        look_key     [2],
  input  logic [SET_W-1:0]        look_set     [2],
  output logic [WINDOW_DEPTH-1:0] look_match   [2],
  output logic [WINDOW_DEPTH-1:0] look_set_eq  [2],

  // Allocation in P1
  output logic [IDX_W-1:0]        alloc_idx    [2],
  input  logic                    alloc_en     [2],
  input  logic                    alloc_offer  [2],
  input  logic [KEY_W-1:0]        alloc_key    [2],
  input  logic                    alloc_sweep,

  // Source state and claims in P2
  input  logic [IDX_W-1:0]        read_idx     [2],
  output flow_state_t             read_state   [2],
  output logic [1:0]              read_way     [2],
  output logic                    read_owner   [2],
  input  logic [WINDOW_DEPTH-1:0] claim_set_eq [2],
  output logic [3:0]              claim_mask   [2],
  output logic [WINDOW_DEPTH-1:0] owned,

  // Owned flow states already expired, for the sweep's full read and look
  input  logic [TICK_W-1:0]       tick,
  output logic [3:0]              claim_due,
  input  logic [SET_W-1:0]        look_set_p1,
  output logic                    look_owned_due,
  output logic                    look_owned_late,
  output logic                    look_owned_last,

  // Results written in P3
  input  logic                    resolve_en    [2],
  input  logic [IDX_W-1:0]        resolve_idx   [2],
  input  flow_state_t             resolve_state [2],
  input  logic [1:0]              resolve_way   [2],
  input  logic                    resolve_owner [2],
  input  logic                    resolve_keyed [2],
  input  logic                    supersede_en  [2],
  input  logic [IDX_W-1:0]        supersede_idx [2],

  // Write-back
  output logic                    cand_found,
  output logic [IDX_W-1:0]        cand_idx,
  output logic [SET_W-1:0]        cand_set,
  output logic [1:0]              cand_way,
  input  logic                    take_en,
  input  logic [IDX_W-1:0]        held_idx,
  output logic [ETAG_W-1:0]       held_tag,
  output flow_state_t             held_state,
  input  logic                    clean_en,
  input  logic                    release_en,
  input  logic [IDX_W-1:0]        clean_idx,

  // Status
  output logic [WINDOW_DEPTH-1:0] lane_busy,
  output logic [IDX_W:0]          retire_count,
  output logic                    any_busy,
  output logic                    any_dirty
);

  // ---------------------------------------------------------------------------
  // Entry storage
  // ---------------------------------------------------------------------------
  // busy: allocated. resolved: P3 has written the result. owner: the entry's
  // operation wrote the newest state of its way, and the entry claims the way
  // until it retires. keyed: the owner is a flow that lookups may find (a
  // sweep entry is not). dirty: the state still has to reach the SRAM.
  // wb_busy: the write-back unit holds the entry.
  logic [WINDOW_DEPTH-1:0] busy;
  logic [WINDOW_DEPTH-1:0] resolved;
  logic [WINDOW_DEPTH-1:0] owner;
  logic [WINDOW_DEPTH-1:0] keyed;
  logic [WINDOW_DEPTH-1:0] dirty;
  logic [WINDOW_DEPTH-1:0] wb_busy;
  logic [WINDOW_DEPTH-1:0] retire_now;
  logic [KEY_W-1:0]        entry_key   [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] entry_sweep;
  logic [1:0]              entry_way   [WINDOW_DEPTH];
  flow_state_t             entry_state [WINDOW_DEPTH];
  logic [IDX_W-1:0]        take_pointer;

  logic [WINDOW_DEPTH-1:0] busy_next;
  logic [WINDOW_DEPTH-1:0] resolved_next;
  logic [WINDOW_DEPTH-1:0] owner_next;
  logic [WINDOW_DEPTH-1:0] keyed_next;
  logic [WINDOW_DEPTH-1:0] dirty_next;
  logic [WINDOW_DEPTH-1:0] wb_busy_next;
  logic [WINDOW_DEPTH-1:0] retire_next;
  logic [WINDOW_DEPTH-1:0] alloc_hit   [2];
  logic [WINDOW_DEPTH-1:0] resolve_hit [2];
  logic [WINDOW_DEPTH-1:0] superseded;
  logic [WINDOW_DEPTH-1:0] cleaned;
  logic [WINDOW_DEPTH-1:0] released;
  logic [WINDOW_DEPTH-1:0] taken;

  // ---------------------------------------------------------------------------
  // Expired owned states
  // ---------------------------------------------------------------------------
  // A way whose newest state is expired but not yet written reads as live in
  // the SRAM, and its claim keeps the sweep off it. The sweep therefore also
  // counts the owners of its set whose state has expired, tombstones too.
  logic [TICK_W-1:0]       state_age [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] state_due;
  logic [WINDOW_DEPTH-1:0] state_late;
  logic [WINDOW_DEPTH-1:0] state_last;
  logic [WINDOW_DEPTH-1:0] sweep_set_eq;

  always_comb begin
    claim_due = 4'b0000;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      state_age[i]    = tick - entry_state[i].expiry;
      state_due[i]    = owner[i] & entry_state[i].valid & ~state_age[i][TICK_W-1];
      state_late[i]   = state_due[i] & (state_age[i][6:4] == 3'b111);
      state_last[i]   = state_due[i] & (state_age[i][6:0] == 7'h7F);
      sweep_set_eq[i] = entry_key[i][SET_W-1:0] == look_set_p1;
      if (state_due[i] && claim_set_eq[1][i]) begin
        claim_due = claim_due | way_onehot(entry_way[i]);
      end
    end
  end

  assign look_owned_due  = |(sweep_set_eq & state_due);
  assign look_owned_late = |(sweep_set_eq & state_late);
  assign look_owned_last = |(sweep_set_eq & state_last);

  // ---------------------------------------------------------------------------
  // Lookup ports
  // ---------------------------------------------------------------------------
  // Only owners that are flows match, and an entry that retires in this cycle
  // is left out, because its state is already in the SRAM
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        look_set_eq[lane][i] = entry_key[i][SET_W-1:0] == look_set[lane];
        look_match[lane][i]  = look_keyed[lane] & owner[i] & keyed[i] & ~retire_now[i] & (entry_key[i] == look_key[lane]);
      end
    end
  end

  assign owned = owner;

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------
  // The descriptor lane takes the lowest free entry and the update lane the
  // highest, so both can allocate in one cycle without a chain.
  always_comb begin
    alloc_idx[0] = '0;
    alloc_idx[1] = '0;
    for (int i = WINDOW_DEPTH - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        alloc_idx[0] = IDX_W'(i);
      end
    end
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (!busy[i]) begin
        alloc_idx[1] = IDX_W'(i);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Source reads and claims
  // ---------------------------------------------------------------------------
  // Reads by index are AND-OR selects, which also never reach past the last
  // entry when the depth is not a power of two
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      read_state[lane] = '0;
      read_way[lane]   = '0;
      read_owner[lane] = 1'b0;
      claim_mask[lane] = 4'b0000;
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        if (read_idx[lane] == IDX_W'(i)) begin
          read_state[lane] = read_state[lane] | entry_state[i];
          read_way[lane]   = read_way[lane] | entry_way[i];
          read_owner[lane] = read_owner[lane] | owner[i];
        end
        if (owner[i] && claim_set_eq[lane][i]) begin
          claim_mask[lane] = claim_mask[lane] | way_onehot(entry_way[i]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write-back candidate
  // ---------------------------------------------------------------------------
  // Round robin from the entry taken last, so that no dirty entry waits
  // behind newer ones.
  logic [WINDOW_DEPTH-1:0] cand_mask;
  logic                    cand_above_found;
  logic [IDX_W-1:0]        cand_above_idx;
  logic [IDX_W-1:0]        cand_any_idx;

  always_comb begin
    cand_mask        = owner & dirty & ~wb_busy;
    cand_above_found = 1'b0;
    cand_above_idx   = '0;
    cand_any_idx     = '0;
    for (int i = WINDOW_DEPTH - 1; i >= 0; i--) begin
      if (cand_mask[i]) begin
        cand_any_idx = IDX_W'(i);
      end
      if (cand_mask[i] && IDX_W'(i) > take_pointer) begin
        cand_above_found = 1'b1;
        cand_above_idx   = IDX_W'(i);
      end
    end
  end

  assign cand_found = |cand_mask;
  assign cand_idx   = cand_above_found ? cand_above_idx : cand_any_idx;
  // The state is read when the write-back is granted, so the choice above
  // carries only the address
  always_comb begin
    cand_set   = '0;
    cand_way   = '0;
    held_tag   = '0;
    held_state = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (cand_idx == IDX_W'(i)) begin
        cand_set = cand_set | entry_key[i][SET_W-1:0];
        cand_way = cand_way | entry_way[i];
      end
      if (held_idx == IDX_W'(i)) begin
        held_tag   = held_tag | entry_key[i][KEY_TAG_LSB +: ETAG_W];
        held_state = held_state | entry_state[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry flag updates
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        alloc_hit[lane][i]   = alloc_en[lane] & (alloc_idx[lane] == IDX_W'(i));
        resolve_hit[lane][i] = resolve_en[lane] & (resolve_idx[lane] == IDX_W'(i));
      end
    end

    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      superseded[i] = (supersede_en[0] & (supersede_idx[0] == IDX_W'(i))) | (supersede_en[1] & (supersede_idx[1] == IDX_W'(i)));
      cleaned[i]    = clean_en & (clean_idx == IDX_W'(i));
      released[i]   = release_en & (clean_idx == IDX_W'(i));
      taken[i]      = take_en & (cand_idx == IDX_W'(i));
    end

    busy_next     = busy;
    resolved_next = resolved;
    owner_next    = owner;
    keyed_next    = keyed;
    dirty_next    = dirty;
    wb_busy_next  = wb_busy;

    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (retire_now[i]) begin
        busy_next[i]     = 1'b0;
        resolved_next[i] = 1'b0;
        owner_next[i]    = 1'b0;
        keyed_next[i]    = 1'b0;
      end
      if (cleaned[i]) begin
        dirty_next[i]   = 1'b0;
        wb_busy_next[i] = 1'b0;
      end
      // A dropped write leaves the entry dirty, to be offered again
      if (released[i]) begin
        wb_busy_next[i] = 1'b0;
      end
      if (taken[i]) begin
        wb_busy_next[i] = 1'b1;
      end
      for (int lane = 0; lane < 2; lane++) begin
        // A free entry holds no flags, because it retired clean and unowned
        if (alloc_hit[lane][i]) begin
          busy_next[i] = 1'b1;
        end
        if (resolve_hit[lane][i]) begin
          resolved_next[i] = 1'b1;
          owner_next[i]    = resolve_owner[lane];
          keyed_next[i]    = resolve_keyed[lane];
          dirty_next[i]    = resolve_owner[lane];
        end
      end
      // A successor of the same flow that writes takes over the way. Its
      // state includes this one, so this write is no longer needed. This
      // wins over a resolve of the same entry in the same cycle.
      if (superseded[i]) begin
        owner_next[i] = 1'b0;
        keyed_next[i] = 1'b0;
        dirty_next[i] = 1'b0;
      end
    end

    // Retire one cycle after the entry is found clean. An operation that
    // read the entry as its source still finds it in that cycle, and one
    // that later takes over from it finds it free and without flags.
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      retire_next[i] = busy[i] & resolved[i] & ~dirty[i] & ~wb_busy[i] & ~retire_now[i];
    end
  end

  always_comb begin
    retire_count = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      retire_count = retire_count + (IDX_W + 1)'(retire_now[i]);
    end
  end

  // Entries of descriptors and updates, which the status reports; sweep
  // reads are left out, so that an idle partition reads zero
  assign lane_busy = busy & ~entry_sweep;
  // An entry that retires at this edge is left out, so that the group's
  // gate closes at the edge that frees the last entry
  assign any_busy    = |(busy & ~retire_now);
  assign any_dirty   = |dirty;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  // A free entry holds no flags and only an allocation sets them, so an entry
  // takes the clock only while it is busy or offered to a lane that holds an
  // operation. Each entry sits behind
  // a gate of its own, and its registers are local to it so that they stay
  // registers rather than the rows of an array with a clock per row.
  logic [WINDOW_DEPTH-1:0] entry_live;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      entry_live[i] = busy[i] | (alloc_offer[0] & (alloc_idx[0] == IDX_W'(i))) | (alloc_offer[1] & (alloc_idx[1] == IDX_W'(i)));
    end
  end

  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_entry

    logic        entry_clk;
    logic        busy_q;
    logic        resolved_q;
    logic        owner_q;
    logic        keyed_q;
    logic        dirty_q;
    logic        wb_busy_q;
    logic        retire_q;
    logic [KEY_W-1:0] key_q;
    logic        sweep_q;
    logic [1:0]  way_q;
    flow_state_t state_q;

    // Open in reset, so that the flags take their reset
    fvt_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_live[i] | ~rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        busy_q     <= 1'b0;
        resolved_q <= 1'b0;
        owner_q    <= 1'b0;
        keyed_q    <= 1'b0;
        dirty_q    <= 1'b0;
        wb_busy_q  <= 1'b0;
        retire_q   <= 1'b0;
      end else begin
        busy_q     <= busy_next[i];
        resolved_q <= resolved_next[i];
        owner_q    <= owner_next[i];
        keyed_q    <= keyed_next[i];
        dirty_q    <= dirty_next[i];
        wb_busy_q  <= wb_busy_next[i];
        retire_q   <= retire_next[i];
      end
    end

    // The key is written into the entry offered for allocation whenever the
    // lane holds an operation, whether or not it leaves P0, which keeps the
    // bank grant off the key registers. The two offers differ whenever an
    // operation can allocate, because the admission keeps one entry spare.
    always_ff @(posedge entry_clk) begin
      if (alloc_offer[0] && !busy_q && alloc_idx[0] == IDX_W'(i)) begin
        key_q   <= alloc_key[0];
        sweep_q <= 1'b0;
      end
      if (alloc_offer[1] && !busy_q && alloc_idx[1] == IDX_W'(i)) begin
        key_q   <= alloc_key[1];
        sweep_q <= alloc_sweep;
      end
      if (resolve_hit[0][i]) begin
        way_q   <= resolve_way[0];
        state_q <= resolve_state[0];
      end
      if (resolve_hit[1][i]) begin
        way_q   <= resolve_way[1];
        state_q <= resolve_state[1];
      end
    end

    assign busy[i]        = busy_q;
    assign resolved[i]    = resolved_q;
    assign owner[i]       = owner_q;
    assign keyed[i]       = keyed_q;
    assign dirty[i]       = dirty_q;
    assign wb_busy[i]     = wb_busy_q;
    assign retire_now[i]  = retire_q;
    assign entry_key[i]   = key_q;
    assign entry_sweep[i] = sweep_q;
    assign entry_way[i]   = way_q;
    assign entry_state[i] = state_q;

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_pointer <= '0;
    end else if (take_en) begin
      take_pointer <= cand_idx;
    end
  end

endmodule

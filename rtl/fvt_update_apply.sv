// ============================================================================
// fvt_update_apply.sv : update, install and sweep decision in P3
// ============================================================================

module fvt_update_apply
  import fvt_pkg::*;
  import fvt_part_pkg::*;
(
  input  logic                 is_sweep,
  input  logic [KEY_W-1:0]     key,
  input  logic [VERDICT_W-1:0] verdict,
  input  logic [SEQ_W-1:0]     seq,
  input  logic                 is_delete,
  input  logic [BUDGET_W-1:0]  budget,
  input  flow_state_t        state,
  input  logic [1:0]         way_in,
  input  logic [TICK_W-1:0]  install_expiry,
  input  logic [TICK_W-1:0]  tomb_expiry,

  // Set view from P2, and the ways claimed in P3
  input  logic [3:0]         claimed,
  input  logic [3:0]         invalid,
  input  logic [3:0]         tomb_expired,
  input  logic [3:0]         evictable,
  input  logic [3:0]         expiring,
  input  logic [5:0]         better,
  input  way_id_t            way_ident [4],

  output logic               changed,
  output flow_state_t        result,
  output logic [1:0]         result_way,
  output logic               event_valid,
  output logic [PEXP_W-1:0]  event_word,
  output logic               sweep_more
);

  logic        newer;
  logic        applied;
  logic        deleted;
  logic        installing;
  logic [3:0]  free_ways;
  logic [3:0]  reuse_ways;
  logic [3:0]  evict_ways;
  logic [3:0]  beats [4];
  logic [3:0]  evict_pick;
  logic [3:0]  victim;
  logic        evicting;
  logic        rejected;
  logic [3:0]  sweep_ways;
  logic [3:0]  sweep_pick;
  flow_state_t base;
  flow_state_t loaded;
  flow_state_t tombstone;
  way_id_t     victim_ident;
  way_id_t     sweep_ident;

  // ---------------------------------------------------------------------------
  // Sequence rule
  // ---------------------------------------------------------------------------
  assign newer      = seq_newer(seq, state.seq);
  assign applied    = ~is_sweep & ~is_delete & state.valid & newer;
  assign deleted    = ~is_sweep & is_delete & state.valid & newer;
  assign installing = ~is_sweep & ~is_delete & ~state.valid;

  // ---------------------------------------------------------------------------
  // Victim choice
  // ---------------------------------------------------------------------------
  assign free_ways  = invalid & ~claimed;
  assign reuse_ways = tomb_expired & ~claimed;
  assign evict_ways = evictable & ~claimed;

  // beats[i][j]: way i is a better eviction choice than way j
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      beats[i] = 4'b1111;
    end
    beats[0][1] = better[0];
    beats[0][2] = better[1];
    beats[0][3] = better[2];
    beats[1][2] = better[3];
    beats[1][3] = better[4];
    beats[2][3] = better[5];
    beats[1][0] = ~better[0];
    beats[2][0] = ~better[1];
    beats[3][0] = ~better[2];
    beats[2][1] = ~better[3];
    beats[3][1] = ~better[4];
    beats[3][2] = ~better[5];
    for (int i = 0; i < 4; i++) begin
      evict_pick[i] = evict_ways[i] & (&(beats[i] | ~evict_ways));
    end
  end

  always_comb begin
    victim   = 4'b0000;
    evicting = 1'b0;
    if (|free_ways) begin
      victim = way_lowest(free_ways);
    end else if (|reuse_ways) begin
      victim = way_lowest(reuse_ways);
    end else if (|evict_ways) begin
      victim   = evict_pick;
      evicting = 1'b1;
    end
  end

  assign rejected = installing & ~(|victim);

  always_comb begin
    victim_ident = '0;
    sweep_ident  = '0;
    for (int w = 0; w < 4; w++) begin
      if (victim[w]) begin
        victim_ident = way_ident[w];
      end
      if (sweep_pick[w]) begin
        sweep_ident = way_ident[w];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep choice
  // ---------------------------------------------------------------------------
  // One way per sweep read. When more ways of the set are due, the sweep
  // reads the set again, because each read has one event slot reserved.
  assign sweep_ways = (expiring | tomb_expired) & ~claimed;
  assign sweep_pick = way_lowest(sweep_ways);
  assign sweep_more = |(sweep_ways & ~sweep_pick);

  // ---------------------------------------------------------------------------
  // New state
  // ---------------------------------------------------------------------------
  // An install starts from zero counters, and so does an update over a
  // tombstone, whose counters are zero.
  assign base = state.valid ? state : '0;

  always_comb begin
    loaded         = base;
    loaded.valid   = 1'b1;
    loaded.verdict = verdict;
    loaded.seq     = seq;
    loaded.expiry  = install_expiry;
    loaded.count   = '0;
    if (verdict == V_INSPECT) begin
      loaded.count = budget;
    end
    if (verdict == V_BYPASS || verdict == V_TRUSTED) begin
      loaded.count = (budget > BUDGET_W'(OFFLOAD_MAX)) ? BUDGET_W'(OFFLOAD_MAX) : budget;
    end
  end

  always_comb begin
    tombstone         = '0;
    tombstone.valid   = 1'b1;
    tombstone.verdict = V_TOMBSTONE;
    tombstone.seq     = seq;
    tombstone.expiry  = tomb_expiry;
  end

  always_comb begin
    result     = state;
    result_way = way_in;
    changed    = 1'b0;
    if (is_sweep) begin
      result     = '0;
      result_way = way_encode(sweep_pick);
      changed    = |sweep_ways;
    end else if (applied || (installing && !rejected)) begin
      result  = loaded;
      changed = 1'b1;
      if (installing) begin
        result_way = way_encode(victim);
      end
    end else if (deleted) begin
      result  = tombstone;
      changed = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Event
  // ---------------------------------------------------------------------------
  always_comb begin
    event_valid = 1'b0;
    event_word  = '0;
    if (is_sweep) begin
      event_valid = |(sweep_pick & expiring);
      event_word  = {sweep_ident.tag, key[SET_W-1:0], sweep_ident.verdict, sweep_ident.seq, 1'b0};
    end else if (rejected) begin
      event_valid = 1'b1;
      event_word  = {key, verdict, seq, 1'b1};
    end else if (installing && evicting) begin
      event_valid = 1'b1;
      event_word  = {victim_ident.tag, key[SET_W-1:0], victim_ident.verdict, victim_ident.seq, 1'b1};
    end
  end

endmodule

// ============================================================================
// fvt_lanes.sv : descriptor and update lanes, stages P1 to P3
// ============================================================================

module fvt_lanes
  import fvt_pkg::*;
  import fvt_part_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32,
  parameter int IDX_W        = $clog2(WINDOW_DEPTH),
  parameter int AGE_LIMIT    = 8
) (
  input  logic                    desc_clk,
  input  logic                    upd_clk,
  input  logic                    rst_n,

  // Heads of the port queues (P0)
  input  logic                    desc_valid,
  input  logic [KEY_W-1:0]        desc_key,
  input  desc_payload_t           desc_payload,
  input  logic                    upd_valid,
  input  logic [KEY_W-1:0]        upd_key,
  input  upd_payload_t            upd_payload,

  // Sweep request
  input  logic                    sweep_pending,
  input  logic                    sweep_aged,
  input  logic                    sweep_room,
  input  logic                    sweep_full,
  input  logic [SET_W-1:0]        sweep_set,

  // Time and configuration, registered at the ports
  input  logic [TICK_W-1:0]       tick,
  input  logic [TICK_W-1:0]       cfg_idle_timeout,
  input  logic [LEN_W-1:0]        cfg_reinspect_bytes,
  input  logic [2:0]              cfg_miss_verdict,

  // Bank requests and grants
  output logic                    desc_req,
  output logic                    desc_bank,
  output logic [ROW_W-1:0]        desc_row,
  output logic                    upd_req,
  output logic                    upd_bank,
  output logic [ROW_W-1:0]        upd_row,
  output logic                    upd_is_sweep,
  output logic                    upd_aged_update,
  output logic                    upd_aged_sweep,
  input  logic                    grant_desc,
  input  logic                    grant_upd,

  // Leaving P0
  output logic                    desc_pop,
  output logic                    upd_pop,
  output logic                    sweep_issue,

  // Window
  output logic                    look_keyed    [2],
  output logic [KEY_W-1:0]        look_key      [2],
  output logic [SET_W-1:0]        look_set      [2],
  input  logic [WINDOW_DEPTH-1:0] look_match    [2],
  input  logic [WINDOW_DEPTH-1:0] look_set_eq   [2],
  input  logic [IDX_W-1:0]        alloc_idx     [2],
  output logic                    alloc_en      [2],
  output logic [KEY_W-1:0]        alloc_key     [2],
  output logic [IDX_W-1:0]        read_idx      [2],
  input  flow_state_t             read_state    [2],
  input  logic [1:0]              read_way      [2],
  input  logic                    read_owner    [2],
  output logic [WINDOW_DEPTH-1:0] claim_set_eq  [2],
  input  logic [3:0]              claim_mask    [2],
  input  logic [WINDOW_DEPTH-1:0] owned,
  input  logic [3:0]              claim_due,
  input  logic [SET_W-1:0]        look_set_p1,
  output logic                    resolving_due,
  output logic                    resolve_en    [2],
  output logic [IDX_W-1:0]        resolve_idx   [2],
  output flow_state_t             resolve_state [2],
  output logic [1:0]              resolve_way   [2],
  output logic                    resolve_owner [2],
  output logic                    resolve_keyed [2],
  output logic                    supersede_en  [2],
  output logic [IDX_W-1:0]        supersede_idx [2],

  // Rows read in P1, one per bank
  input  logic [4*ENTRY_W-1:0]    bank_row      [2],

  // Results
  output logic                    rsp_valid,
  output logic [VRD_W-1:0]        rsp_data,
  output logic                    event_push,
  output logic [PEXP_W-1:0]       event_data,
  output logic                    event_release,
  output logic                    sweep_done,
  output logic                    sweep_more,
  output logic [SET_W-1:0]        sweep_done_set,
  output logic                    desc_busy,
  output logic                    upd_busy,
  output logic                    stage_busy
);

  // ===========================================================================
  // P1: source choice and bank request
  // ===========================================================================

  // Stage registers: p1_* hold the operation that left P1 and p2_* the one
  // that left P2. They are declared here because P1 compares against them.
  logic                    p1_desc_valid;
  logic [IDX_W-1:0]        p1_desc_idx;
  logic [KEY_W-1:0]        p1_desc_key;
  desc_payload_t           p1_desc_payload;
  logic                    p1_desc_has_src;
  logic [IDX_W-1:0]        p1_desc_src_idx;
  logic                    p1_desc_from_last_desc;
  logic                    p1_desc_from_last_upd;
  logic                    p1_desc_from_p2_desc;
  logic                    p1_desc_from_p2_upd;
  logic [WINDOW_DEPTH-1:0] p1_desc_set_eq;

  logic                    p1_upd_valid;
  logic                    p1_upd_keyed;
  logic [IDX_W-1:0]        p1_upd_idx;
  logic [KEY_W-1:0]        p1_upd_key;
  upd_payload_t            p1_upd_payload;
  logic                    p1_upd_has_src;
  logic [IDX_W-1:0]        p1_upd_src_idx;
  logic                    p1_upd_pair;
  logic                    p1_upd_from_last_desc;
  logic                    p1_upd_from_last_upd;
  logic                    p1_upd_from_p2_desc;
  logic                    p1_upd_from_p2_upd;
  logic [WINDOW_DEPTH-1:0] p1_upd_set_eq;

  logic                    p2_desc_valid;
  logic [IDX_W-1:0]        p2_desc_idx;
  logic [KEY_W-1:0]        p2_desc_key;
  logic                    p2_upd_valid;
  logic                    p2_upd_keyed;
  logic [IDX_W-1:0]        p2_upd_idx;
  logic [KEY_W-1:0]        p2_upd_key;

  // Results of the previous P3 cycle, one register set a lane. Their claims
  // reach operations of the same set, which read the window one cycle too
  // early to see them. holds: an owner still claims the flow's way, the
  // result's own entry or the holder named by hold_idx.
  logic             last_desc_owner;
  logic             last_desc_holds;
  logic [IDX_W-1:0] last_desc_hold_idx;
  logic [1:0]       last_desc_way;
  flow_state_t      last_desc_state;
  logic             last_upd_owner;
  logic             last_upd_holds;
  logic [IDX_W-1:0] last_upd_hold_idx;
  logic [1:0]       last_upd_way;
  flow_state_t      last_upd_state;

  // Update lane choice: an aged sweep first, then a waiting update. A sweep
  // read that only looks at its set uses the lane's bank request alone.
  logic             upd_take_sweep;
  logic             upd_take_full;
  logic             upd_sweep_look;
  logic             upd_op_valid;
  logic [KEY_W-1:0] upd_op_key;
  logic [3:0]       upd_wait;

  assign upd_take_sweep = sweep_pending & sweep_room & (sweep_aged | ~upd_valid);
  assign upd_take_full  = upd_take_sweep & sweep_full;
  assign upd_sweep_look = upd_take_sweep & ~sweep_full;
  assign upd_op_valid   = upd_valid | upd_take_sweep;
  assign upd_op_key     = upd_take_sweep ? KEY_W'(sweep_set) : upd_key;

  // The update lane matches the update's key, and its set match takes the
  // sweep's set when a full read goes, which keeps the choice off the key
  // path and the window's set compare still during a look
  assign look_keyed[0] = desc_valid;
  assign look_key[0]   = desc_key;
  assign look_set[0]   = desc_key[SET_W-1:0];
  assign look_keyed[1] = upd_valid & ~upd_take_sweep;
  assign look_key[1]   = upd_key;
  assign look_set[1]   = upd_take_full ? sweep_set : upd_key[SET_W-1:0];

  // Window hit index; at most one keyed owner holds a flow
  function automatic logic [IDX_W-1:0] encode_match(input logic [WINDOW_DEPTH-1:0] match);
    logic [IDX_W-1:0] index;
    index = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (match[i]) begin
        index = index | IDX_W'(i);
      end
    end
    return index;
  endfunction

  // Descriptor source: youngest older operation of the flow
  logic             desc_hit_p1_upd;
  logic             desc_hit_p1_desc;
  logic             desc_hit_p2_upd;
  logic             desc_hit_p2_desc;
  logic             desc_hit_window;
  logic             desc_has_src;
  logic [IDX_W-1:0] desc_src_idx;
  logic             desc_advance;

  assign desc_hit_p1_upd  = p1_upd_valid & p1_upd_keyed & (p1_upd_key == desc_key);
  assign desc_hit_p1_desc = p1_desc_valid & (p1_desc_key == desc_key);
  assign desc_hit_p2_upd  = p2_upd_valid & p2_upd_keyed & (p2_upd_key == desc_key);
  assign desc_hit_p2_desc = p2_desc_valid & (p2_desc_key == desc_key);
  assign desc_hit_window  = |look_match[0];

  assign desc_has_src = desc_hit_p1_upd | desc_hit_p1_desc | desc_hit_p2_upd | desc_hit_p2_desc | desc_hit_window;

  always_comb begin
    desc_src_idx = encode_match(look_match[0]);
    if (desc_hit_p2_desc) begin
      desc_src_idx = p2_desc_idx;
    end
    if (desc_hit_p2_upd) begin
      desc_src_idx = p2_upd_idx;
    end
    if (desc_hit_p1_desc) begin
      desc_src_idx = p1_desc_idx;
    end
    if (desc_hit_p1_upd) begin
      desc_src_idx = p1_upd_idx;
    end
  end

  // A descriptor with a source in the window reads no SRAM
  assign desc_req     = desc_valid & ~desc_has_src;
  assign desc_bank    = desc_key[KEY_BANK];
  assign desc_row     = desc_key[KEY_ROW_LSB +: ROW_W];
  assign desc_advance = desc_valid & (desc_has_src | grant_desc);

  // Update source; a descriptor entering P1 in the same cycle is older
  logic             upd_hit_pair;
  logic             upd_hit_p1_upd;
  logic             upd_hit_p1_desc;
  logic             upd_hit_p2_upd;
  logic             upd_hit_p2_desc;
  logic             upd_hit_window;
  logic             upd_has_src;
  logic [IDX_W-1:0] upd_src_idx;
  logic             upd_advance;

  assign upd_hit_pair    = ~upd_take_sweep & desc_advance & (desc_key == upd_key);
  assign upd_hit_p1_upd  = ~upd_take_sweep & p1_upd_valid & p1_upd_keyed & (p1_upd_key == upd_key);
  assign upd_hit_p1_desc = ~upd_take_sweep & p1_desc_valid & (p1_desc_key == upd_key);
  assign upd_hit_p2_upd  = ~upd_take_sweep & p2_upd_valid & p2_upd_keyed & (p2_upd_key == upd_key);
  assign upd_hit_p2_desc = ~upd_take_sweep & p2_desc_valid & (p2_desc_key == upd_key);
  assign upd_hit_window  = |look_match[1];

  assign upd_has_src = upd_hit_pair | upd_hit_p1_upd | upd_hit_p1_desc | upd_hit_p2_upd | upd_hit_p2_desc | upd_hit_window;

  always_comb begin
    upd_src_idx = encode_match(look_match[1]);
    if (upd_hit_p2_desc) begin
      upd_src_idx = p2_desc_idx;
    end
    if (upd_hit_p2_upd) begin
      upd_src_idx = p2_upd_idx;
    end
    if (upd_hit_p1_desc) begin
      upd_src_idx = p1_desc_idx;
    end
    if (upd_hit_p1_upd) begin
      upd_src_idx = p1_upd_idx;
    end
    if (upd_hit_pair) begin
      upd_src_idx = alloc_idx[0];
    end
  end

  // An update always reads its set, for the free and victim ways
  assign upd_req         = upd_op_valid;
  assign upd_bank        = upd_op_key[KEY_BANK];
  assign upd_row         = upd_op_key[KEY_ROW_LSB +: ROW_W];
  assign upd_is_sweep    = upd_take_sweep;
  assign upd_aged_sweep  = upd_take_sweep & sweep_aged;
  assign upd_aged_update = ~upd_take_sweep & (upd_wait >= 4'(AGE_LIMIT));
  assign upd_advance     = upd_op_valid & grant_upd;

  assign desc_pop    = desc_advance;
  assign upd_pop     = upd_advance & ~upd_take_sweep;
  assign sweep_issue = upd_advance & upd_take_sweep;

  assign alloc_en[0]  = desc_advance;
  assign alloc_key[0] = desc_key;
  assign alloc_en[1]  = upd_advance & ~upd_sweep_look;
  assign alloc_key[1] = upd_op_key;

  // Update wait count for the age rule, cleared when the update leaves
  always_ff @(posedge upd_clk) begin
    if (!rst_n) begin
      upd_wait <= '0;
    end else if (upd_pop || !upd_valid) begin
      upd_wait <= '0;
    end else if (upd_wait != 4'(AGE_LIMIT)) begin
      upd_wait <= upd_wait + 4'd1;
    end
  end

  // P1 registers
  // Each lane runs on a clock of its own, so that a sweep read clocks only
  // the update lane
  always_ff @(posedge desc_clk) begin
    if (!rst_n) begin
      p1_desc_valid <= 1'b0;
    end else begin
      p1_desc_valid <= desc_advance;
    end
  end

  always_ff @(posedge upd_clk) begin
    if (!rst_n) begin
      p1_upd_valid <= 1'b0;
    end else begin
      p1_upd_valid <= upd_advance & ~upd_sweep_look;
    end
  end

  always_ff @(posedge desc_clk) begin
    if (desc_advance) begin
      p1_desc_idx            <= alloc_idx[0];
      p1_desc_key            <= desc_key;
      p1_desc_payload        <= desc_payload;
      p1_desc_has_src        <= desc_has_src;
      p1_desc_src_idx        <= desc_src_idx;
      p1_desc_from_last_upd  <= desc_hit_p1_upd;
      p1_desc_from_last_desc <= desc_hit_p1_desc & ~desc_hit_p1_upd;
      p1_desc_from_p2_upd    <= desc_hit_p2_upd & ~desc_hit_p1_desc & ~desc_hit_p1_upd;
      p1_desc_from_p2_desc   <= desc_hit_p2_desc & ~desc_hit_p2_upd & ~desc_hit_p1_desc & ~desc_hit_p1_upd;
      p1_desc_set_eq         <= look_set_eq[0];
    end
  end

  always_ff @(posedge upd_clk) begin
    if (upd_advance && !upd_sweep_look) begin
      p1_upd_keyed          <= ~upd_take_sweep;
      p1_upd_idx            <= alloc_idx[1];
      p1_upd_key            <= upd_op_key;
      p1_upd_payload        <= upd_payload;
      p1_upd_has_src        <= upd_has_src;
      p1_upd_src_idx        <= upd_src_idx;
      p1_upd_pair           <= upd_hit_pair;
      p1_upd_from_last_upd  <= upd_hit_p1_upd & ~upd_hit_pair;
      p1_upd_from_last_desc <= upd_hit_p1_desc & ~upd_hit_p1_upd & ~upd_hit_pair;
      p1_upd_from_p2_upd    <= upd_hit_p2_upd & ~upd_hit_p1_desc & ~upd_hit_p1_upd & ~upd_hit_pair;
      p1_upd_from_p2_desc   <= upd_hit_p2_desc & ~upd_hit_p2_upd & ~upd_hit_p1_desc & ~upd_hit_p1_upd & ~upd_hit_pair;
      p1_upd_set_eq         <= look_set_eq[1];
    end
  end

  // ===========================================================================
  // P2: row match, window source state and claims
  // ===========================================================================

  assign read_idx[0]     = p1_desc_src_idx;
  assign read_idx[1]     = p1_upd_src_idx;
  assign claim_set_eq[0] = p1_desc_set_eq;
  assign claim_set_eq[1] = p1_upd_set_eq;

  // Descriptor row
  logic [4*ENTRY_W-1:0] desc_row_word;
  logic [3:0]           desc_match;
  flow_state_t          desc_way_state [4];
  logic [3:0]           desc_found;
  flow_state_t          desc_found_state;

  assign desc_row_word = p1_desc_key[KEY_BANK] ? bank_row[1] : bank_row[0];

  fvt_row_match u_desc_row (
    .row       (desc_row_word),
    .tag       (p1_desc_key[KEY_TAG_LSB +: ETAG_W]),
    .match     (desc_match),
    .way_state (desc_way_state)
  );

  assign desc_found = desc_match & ~claim_mask[0];

  always_comb begin
    desc_found_state = '0;
    for (int w = 0; w < 4; w++) begin
      if (desc_found[w]) begin
        desc_found_state = desc_way_state[w];
      end
    end
  end

  // Update row
  logic [4*ENTRY_W-1:0] upd_row_word;
  logic [3:0]           upd_match;
  flow_state_t          upd_way_state [4];
  way_id_t              upd_way_ident [4];
  logic [3:0]           upd_invalid;
  logic [3:0]           upd_tomb_expired;
  logic [3:0]           upd_evictable;
  logic [3:0]           upd_expiring;
  logic [5:0]           upd_better;
  logic [3:0]           upd_found;
  flow_state_t          upd_found_state;

  assign upd_row_word = p1_upd_key[KEY_BANK] ? bank_row[1] : bank_row[0];

  fvt_row_match u_update_row (
    .row       (upd_row_word),
    .tag       (p1_upd_key[KEY_TAG_LSB +: ETAG_W]),
    .match     (upd_match),
    .way_state (upd_way_state)
  );

  fvt_victim_rank u_update_rank (
    .row          (upd_row_word),
    .tick         (tick),
    .way_ident    (upd_way_ident),
    .invalid      (upd_invalid),
    .tomb_expired (upd_tomb_expired),
    .evictable    (upd_evictable),
    .expiring     (upd_expiring),
    .better       (upd_better)
  );

  assign upd_found = upd_match & ~claim_mask[1];

  always_comb begin
    upd_found_state = '0;
    for (int w = 0; w < 4; w++) begin
      if (upd_found[w]) begin
        upd_found_state = upd_way_state[w];
      end
    end
  end

  // Source of each lane. One that left P3 in the last cycle is taken from
  // the forwarded results, and one in the window from its entry. A holder
  // that retired since has written its state and no longer claims the way.
  function automatic logic owned_at(input logic [WINDOW_DEPTH-1:0] flags, input logic [IDX_W-1:0] index);
    logic found;
    found = 1'b0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (index == IDX_W'(i)) begin
        found = flags[i];
      end
    end
    return found;
  endfunction

  flow_state_t      desc_src_state;
  logic [1:0]       desc_src_way;
  logic             desc_src_holds;
  logic [IDX_W-1:0] desc_src_hold_idx;
  flow_state_t      upd_src_state;
  logic [1:0]       upd_src_way;
  logic             upd_src_holds;
  logic [IDX_W-1:0] upd_src_hold_idx;
  logic             last_desc_held;
  logic             last_upd_held;

  assign last_desc_held = last_desc_holds & owned_at(owned, last_desc_hold_idx);
  assign last_upd_held  = last_upd_holds & owned_at(owned, last_upd_hold_idx);

  always_comb begin
    desc_src_state    = read_state[0];
    desc_src_way      = read_way[0];
    desc_src_holds    = read_owner[0];
    desc_src_hold_idx = p1_desc_src_idx;
    if (p1_desc_from_p2_desc) begin
      desc_src_state    = last_desc_state;
      desc_src_way      = last_desc_way;
      desc_src_holds    = last_desc_held;
      desc_src_hold_idx = last_desc_hold_idx;
    end
    if (p1_desc_from_p2_upd) begin
      desc_src_state    = last_upd_state;
      desc_src_way      = last_upd_way;
      desc_src_holds    = last_upd_held;
      desc_src_hold_idx = last_upd_hold_idx;
    end
  end

  always_comb begin
    upd_src_state    = read_state[1];
    upd_src_way      = read_way[1];
    upd_src_holds    = read_owner[1];
    upd_src_hold_idx = p1_upd_src_idx;
    if (p1_upd_from_p2_desc) begin
      upd_src_state    = last_desc_state;
      upd_src_way      = last_desc_way;
      upd_src_holds    = last_desc_held;
      upd_src_hold_idx = last_desc_hold_idx;
    end
    if (p1_upd_from_p2_upd) begin
      upd_src_state    = last_upd_state;
      upd_src_way      = last_upd_way;
      upd_src_holds    = last_upd_held;
      upd_src_hold_idx = last_upd_hold_idx;
    end
  end

  // P2 registers
  logic                    p2_desc_has_src;
  logic [IDX_W-1:0]        p2_desc_hold_idx;
  logic                    p2_desc_from_last_desc;
  logic                    p2_desc_from_last_upd;
  desc_payload_t           p2_desc_payload;
  flow_state_t             p2_desc_src_state;
  logic [1:0]              p2_desc_src_way;
  logic                    p2_desc_src_holds;
  logic                    p2_desc_row_found;
  logic [1:0]              p2_desc_row_way;
  flow_state_t             p2_desc_row_state;
  logic [3:0]              p2_desc_claims;
  logic                    p2_desc_same_set_last_desc;
  logic                    p2_desc_same_set_last_upd;
  logic [TICK_W-1:0]       p2_desc_tick;
  logic [TICK_W-1:0]       p2_desc_refresh;

  logic [VERDICT_W-1:0]    p2_upd_verdict;
  logic [SEQ_W-1:0]        p2_upd_seq;
  logic                    p2_upd_delete;
  logic [BUDGET_W-1:0]     p2_upd_budget;
  logic                    p2_upd_has_src;
  logic [IDX_W-1:0]        p2_upd_hold_idx;
  logic                    p2_upd_pair;
  logic                    p2_upd_from_last_desc;
  logic                    p2_upd_from_last_upd;
  flow_state_t             p2_upd_src_state;
  logic [1:0]              p2_upd_src_way;
  logic                    p2_upd_src_holds;
  logic                    p2_upd_row_found;
  logic [1:0]              p2_upd_row_way;
  flow_state_t             p2_upd_row_state;
  logic [3:0]              p2_upd_claims;
  logic [3:0]              p2_upd_claim_due;
  logic                    p2_upd_same_set_last_desc;
  logic                    p2_upd_same_set_last_upd;
  logic                    p2_upd_same_set_desc;
  logic [3:0]              p2_upd_invalid;
  logic [3:0]              p2_upd_tomb_expired;
  logic [3:0]              p2_upd_evictable;
  logic [3:0]              p2_upd_expiring;
  logic [5:0]              p2_upd_better;
  way_id_t                 p2_upd_way_ident [4];
  logic [TICK_W-1:0]       p2_upd_install_expiry;
  logic [TICK_W-1:0]       p2_upd_tomb_expiry;

  always_ff @(posedge desc_clk) begin
    if (!rst_n) begin
      p2_desc_valid <= 1'b0;
    end else begin
      p2_desc_valid <= p1_desc_valid;
    end
  end

  always_ff @(posedge upd_clk) begin
    if (!rst_n) begin
      p2_upd_valid <= 1'b0;
    end else begin
      p2_upd_valid <= p1_upd_valid;
    end
  end

  always_ff @(posedge desc_clk) begin
    if (p1_desc_valid) begin
      p2_desc_idx                <= p1_desc_idx;
      p2_desc_key                <= p1_desc_key;
      p2_desc_payload            <= p1_desc_payload;
      p2_desc_has_src            <= p1_desc_has_src;
      p2_desc_hold_idx           <= desc_src_hold_idx;
      p2_desc_from_last_desc     <= p1_desc_from_last_desc;
      p2_desc_from_last_upd      <= p1_desc_from_last_upd;
      p2_desc_src_state          <= desc_src_state;
      p2_desc_src_way            <= desc_src_way;
      p2_desc_src_holds          <= desc_src_holds;
      p2_desc_row_found          <= |desc_found;
      p2_desc_row_way            <= way_encode(desc_found);
      p2_desc_row_state          <= desc_found_state;
      p2_desc_claims             <= claim_mask[0];
      p2_desc_same_set_last_desc <= p2_desc_valid & (p2_desc_key[SET_W-1:0] == p1_desc_key[SET_W-1:0]);
      p2_desc_same_set_last_upd  <= p2_upd_valid & (p2_upd_key[SET_W-1:0] == p1_desc_key[SET_W-1:0]);
      p2_desc_tick               <= tick;
      p2_desc_refresh            <= tick + cfg_idle_timeout;
    end
  end

  always_ff @(posedge upd_clk) begin
    if (p1_upd_valid) begin
      p2_upd_keyed              <= p1_upd_keyed;
      p2_upd_idx                <= p1_upd_idx;
      p2_upd_key                <= p1_upd_key;
      p2_upd_verdict            <= p1_upd_payload.verdict;
      p2_upd_seq                <= p1_upd_payload.seq;
      p2_upd_delete             <= p1_upd_payload.is_delete;
      p2_upd_budget             <= p1_upd_payload.budget;
      p2_upd_has_src            <= p1_upd_has_src;
      p2_upd_hold_idx           <= upd_src_hold_idx;
      p2_upd_pair               <= p1_upd_pair;
      p2_upd_from_last_desc     <= p1_upd_from_last_desc;
      p2_upd_from_last_upd      <= p1_upd_from_last_upd;
      p2_upd_src_state          <= upd_src_state;
      p2_upd_src_way            <= upd_src_way;
      p2_upd_src_holds          <= upd_src_holds;
      p2_upd_row_found          <= |upd_found;
      p2_upd_row_way            <= way_encode(upd_found);
      p2_upd_row_state          <= upd_found_state;
      p2_upd_claims             <= claim_mask[1];
      p2_upd_claim_due          <= claim_due;
      p2_upd_same_set_last_desc <= p2_desc_valid & (p2_desc_key[SET_W-1:0] == p1_upd_key[SET_W-1:0]);
      p2_upd_same_set_last_upd  <= p2_upd_valid & (p2_upd_key[SET_W-1:0] == p1_upd_key[SET_W-1:0]);
      p2_upd_same_set_desc      <= p1_desc_valid & (p1_desc_key[SET_W-1:0] == p1_upd_key[SET_W-1:0]);
      p2_upd_invalid            <= upd_invalid;
      p2_upd_tomb_expired       <= upd_tomb_expired;
      p2_upd_evictable          <= upd_evictable;
      p2_upd_expiring           <= upd_expiring;
      p2_upd_better             <= upd_better;
      p2_upd_way_ident          <= upd_way_ident;
      p2_upd_install_expiry     <= tick + p1_upd_payload.timeout;
      p2_upd_tomb_expiry        <= tick + 8'd127;
    end
  end

  // ===========================================================================
  // P3: enforcement and update, one cycle; the descriptor commits first
  // ===========================================================================

  // Descriptor source selection
  logic [3:0]       desc_claimed;
  flow_state_t      desc_in_state;
  logic [1:0]       desc_in_way;
  logic             desc_in_holds;
  logic [IDX_W-1:0] desc_in_hold_idx;
  flow_state_t      desc_effective;
  logic             desc_hit;
  flow_state_t      desc_result;
  logic [VRD_W-1:0] desc_rsp_word;
  logic             desc_owner_out;
  logic             desc_holds_out;
  logic [IDX_W-1:0] desc_hold_idx_out;

  always_comb begin
    desc_claimed = p2_desc_claims;
    if (p2_desc_same_set_last_desc && last_desc_owner) begin
      desc_claimed = desc_claimed | way_onehot(last_desc_way);
    end
    if (p2_desc_same_set_last_upd && last_upd_owner) begin
      desc_claimed = desc_claimed | way_onehot(last_upd_way);
    end
  end

  // The state comes from the previous P3 result for back-to-back operations
  // of one flow, else from the source taken in P2, else from the row
  always_comb begin
    if (p2_desc_from_last_upd) begin
      desc_in_state    = last_upd_state;
      desc_in_way      = last_upd_way;
      desc_in_holds    = last_upd_holds;
      desc_in_hold_idx = last_upd_hold_idx;
    end else if (p2_desc_from_last_desc) begin
      desc_in_state    = last_desc_state;
      desc_in_way      = last_desc_way;
      desc_in_holds    = last_desc_holds;
      desc_in_hold_idx = last_desc_hold_idx;
    end else if (p2_desc_has_src) begin
      desc_in_state    = p2_desc_src_state;
      desc_in_way      = p2_desc_src_way;
      desc_in_holds    = p2_desc_src_holds;
      desc_in_hold_idx = p2_desc_hold_idx;
    end else begin
      desc_in_state       = p2_desc_row_state;
      desc_in_state.valid = p2_desc_row_found;
      desc_in_way         = p2_desc_row_way;
      desc_in_holds       = 1'b0;
      desc_in_hold_idx    = p2_desc_hold_idx;
    end
  end

  // A state that no owner of the flow holds is only as good as its way's
  // claims: a way claimed by another operation no longer holds this flow.
  always_comb begin
    desc_effective       = desc_in_state;
    desc_effective.valid = desc_in_state.valid & (desc_in_holds | ~desc_claimed[desc_in_way]);
  end

  fvt_enforce u_enforce (
    .state               (desc_effective),
    .tick                (p2_desc_tick),
    .refresh_expiry      (p2_desc_refresh),
    .desc                (p2_desc_payload),
    .cfg_reinspect_bytes (cfg_reinspect_bytes),
    .cfg_miss_verdict    (cfg_miss_verdict),
    .hit                 (desc_hit),
    .result              (desc_result),
    .rsp_word            (desc_rsp_word)
  );

  // Only a hit writes, so only a hit owns its way and takes it over from the
  // holder. A miss passes the holder on to the operations behind it.
  assign desc_owner_out    = desc_hit;
  assign desc_holds_out    = desc_hit | (desc_in_holds & owned_at(owned, desc_in_hold_idx));
  assign desc_hold_idx_out = desc_hit ? p2_desc_idx : desc_in_hold_idx;

  // Update source selection
  logic [3:0]       upd_claimed;
  flow_state_t      upd_in_state;
  logic [1:0]       upd_in_way;
  logic             upd_in_holds;
  logic [IDX_W-1:0] upd_in_hold_idx;
  logic             upd_in_held;
  flow_state_t      upd_effective;
  logic        upd_changed;
  flow_state_t upd_result;
  logic [1:0]  upd_result_way;
  logic        upd_event_valid;
  logic [PEXP_W-1:0] upd_event_word;
  logic        upd_sweep_more;
  logic        upd_owner_out;
  logic        upd_holds_out;
  logic [IDX_W-1:0] upd_hold_idx_out;

  always_comb begin
    upd_claimed = p2_upd_claims;
    if (p2_upd_same_set_last_desc && last_desc_owner) begin
      upd_claimed = upd_claimed | way_onehot(last_desc_way);
    end
    if (p2_upd_same_set_last_upd && last_upd_owner) begin
      upd_claimed = upd_claimed | way_onehot(last_upd_way);
    end
    if (p2_upd_same_set_desc && p2_desc_valid && desc_owner_out) begin
      upd_claimed = upd_claimed | way_onehot(desc_in_way);
    end
  end

  // A descriptor beside this update that hits resolves in this cycle, so it
  // holds the way although its entry is not yet an owner
  always_comb begin
    upd_in_held = 1'b0;
    if (p2_upd_pair) begin
      upd_in_state     = desc_result;
      upd_in_way       = desc_in_way;
      upd_in_holds     = desc_hit | desc_in_holds;
      upd_in_hold_idx  = desc_hold_idx_out;
      upd_in_held      = desc_hit;
    end else if (p2_upd_from_last_upd) begin
      upd_in_state     = last_upd_state;
      upd_in_way       = last_upd_way;
      upd_in_holds     = last_upd_holds;
      upd_in_hold_idx  = last_upd_hold_idx;
    end else if (p2_upd_from_last_desc) begin
      upd_in_state     = last_desc_state;
      upd_in_way       = last_desc_way;
      upd_in_holds     = last_desc_holds;
      upd_in_hold_idx  = last_desc_hold_idx;
    end else if (p2_upd_has_src) begin
      upd_in_state     = p2_upd_src_state;
      upd_in_way       = p2_upd_src_way;
      upd_in_holds     = p2_upd_src_holds;
      upd_in_hold_idx  = p2_upd_hold_idx;
    end else begin
      upd_in_state       = p2_upd_row_state;
      upd_in_state.valid = p2_upd_row_found;
      upd_in_way         = p2_upd_row_way;
      upd_in_holds       = 1'b0;
      upd_in_hold_idx    = p2_upd_hold_idx;
    end
  end

  always_comb begin
    upd_effective       = upd_in_state;
    upd_effective.valid = upd_in_state.valid & (upd_in_holds | ~upd_claimed[upd_in_way]);
  end

  fvt_update_apply u_update_apply (
    .is_sweep       (~p2_upd_keyed),
    .key            (p2_upd_key),
    .verdict        (p2_upd_verdict),
    .seq            (p2_upd_seq),
    .is_delete      (p2_upd_delete),
    .budget         (p2_upd_budget),
    .state          (upd_effective),
    .way_in         (upd_in_way),
    .install_expiry (p2_upd_install_expiry),
    .tomb_expiry    (p2_upd_tomb_expiry),
    .claimed        (upd_claimed),
    .invalid        (p2_upd_invalid),
    .tomb_expired   (p2_upd_tomb_expired),
    .evictable      (p2_upd_evictable),
    .expiring       (p2_upd_expiring),
    .better         (p2_upd_better),
    .way_ident      (p2_upd_way_ident),
    .changed        (upd_changed),
    .result         (upd_result),
    .result_way     (upd_result_way),
    .event_valid    (upd_event_valid),
    .event_word     (upd_event_word),
    .sweep_more     (upd_sweep_more)
  );

  // Only a change writes, so only a change owns its way. A sweep entry owns
  // the freed way until its write lands.
  assign upd_owner_out    = upd_changed;
  assign upd_holds_out    = upd_changed | (upd_in_holds & (upd_in_held | owned_at(owned, upd_in_hold_idx)));
  assign upd_hold_idx_out = upd_changed ? p2_upd_idx : upd_in_hold_idx;

  // ---------------------------------------------------------------------------
  // Window results
  // ---------------------------------------------------------------------------
  // A new owner takes over from the source entry it was built on
  assign resolve_en[0]    = p2_desc_valid;
  assign resolve_idx[0]   = p2_desc_idx;
  assign resolve_state[0] = desc_result;
  assign resolve_way[0]   = desc_in_way;
  assign resolve_owner[0] = desc_owner_out;
  assign resolve_keyed[0] = 1'b1;
  assign supersede_en[0]  = p2_desc_valid & desc_in_holds & desc_owner_out;
  assign supersede_idx[0] = desc_in_hold_idx;

  assign resolve_en[1]    = p2_upd_valid;
  assign resolve_idx[1]   = p2_upd_idx;
  assign resolve_state[1] = upd_result;
  assign resolve_way[1]   = upd_result_way;
  assign resolve_owner[1] = upd_owner_out;
  assign resolve_keyed[1] = p2_upd_keyed;
  assign supersede_en[1]  = p2_upd_valid & p2_upd_keyed & upd_in_holds & upd_owner_out;
  assign supersede_idx[1] = upd_in_hold_idx;

  // ---------------------------------------------------------------------------
  // Events and sweep completion
  // ---------------------------------------------------------------------------
  assign event_push     = p2_upd_valid & upd_event_valid;
  assign event_data     = upd_event_word;
  assign event_release  = p2_upd_valid & ~upd_event_valid;
  assign sweep_done     = p2_upd_valid & ~p2_upd_keyed;
  // A sweep read also goes again while a claimed way holds an expired state,
  // because the sweep must not pass over a way that expired before its write
  // lands. The window was read a cycle before the results of the last P3 and
  // of the descriptor beside this one reached it, so those are judged here.
  // The descriptor is judged by the expiry that a hit would write, which
  // keeps its term off the hit decision.
  function automatic logic state_expired(input flow_state_t state, input logic [TICK_W-1:0] now);
    return state.valid & is_expired(now, state.expiry);
  endfunction

  logic late_claim_due;

  assign late_claim_due = (p2_upd_same_set_last_desc & last_desc_owner & state_expired(last_desc_state, tick))
                        | (p2_upd_same_set_last_upd & last_upd_owner & state_expired(last_upd_state, tick))
                        | (p2_upd_same_set_desc & p2_desc_valid & is_expired(tick, p2_desc_refresh));

  assign sweep_more     = upd_sweep_more | (|p2_upd_claim_due) | late_claim_due;

  // Results of this cycle's P3 reach the window after a look has read it. A
  // new expiry was set one cycle before, so only a tick in between can leave
  // it expired for the look. An operation that writes nothing leaves the
  // way with its holder, which the look counts.
  assign resolving_due = (p2_upd_valid & p2_upd_keyed & ~p2_upd_delete & (p2_upd_key[SET_W-1:0] == look_set_p1)
                          & is_expired(tick, p2_upd_install_expiry))
                       | (p2_desc_valid & (p2_desc_key[SET_W-1:0] == look_set_p1) & is_expired(tick, p2_desc_refresh));
  assign sweep_done_set = p2_upd_key[SET_W-1:0];

  // ---------------------------------------------------------------------------
  // P3 registers: verdict port and forwarded results
  // ---------------------------------------------------------------------------
  always_ff @(posedge desc_clk) begin
    if (!rst_n) begin
      rsp_valid       <= 1'b0;
      last_desc_owner <= 1'b0;
      last_desc_holds <= 1'b0;
    end else begin
      rsp_valid       <= p2_desc_valid;
      last_desc_owner <= p2_desc_valid & desc_owner_out;
      last_desc_holds <= p2_desc_valid & desc_holds_out;
    end
  end

  always_ff @(posedge upd_clk) begin
    if (!rst_n) begin
      last_upd_owner <= 1'b0;
      last_upd_holds <= 1'b0;
    end else begin
      last_upd_owner <= p2_upd_valid & upd_owner_out;
      last_upd_holds <= p2_upd_valid & upd_holds_out;
    end
  end

  always_ff @(posedge desc_clk) begin
    if (p2_desc_valid) begin
      rsp_data           <= desc_rsp_word;
      last_desc_state    <= desc_result;
      last_desc_way      <= desc_in_way;
      last_desc_hold_idx <= desc_hold_idx_out;
    end
  end

  always_ff @(posedge upd_clk) begin
    if (p2_upd_valid) begin
      last_upd_state    <= upd_result;
      last_upd_way      <= upd_result_way;
      last_upd_hold_idx <= upd_hold_idx_out;
    end
  end

  assign desc_busy  = p1_desc_valid | p2_desc_valid;
  assign upd_busy   = p1_upd_valid | p2_upd_valid;
  assign stage_busy = desc_busy | upd_busy;

endmodule

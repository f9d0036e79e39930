// ============================================================================
// fvt_part_pkg.sv : partition pipeline types and functions
// ============================================================================

package fvt_part_pkg;

  import fvt_pkg::*;

  // --------------------------------------------------------------------------
  // Flow key and set
  // --------------------------------------------------------------------------
  // The key is h[31:2]: tag h[31:11], row h[10:3], bank h[2]. The set is the
  // low nine bits {row, bank}.
  localparam int KEY_W       = 30;
  localparam int SET_W       = 9;
  localparam int KEY_BANK    = 0;
  localparam int KEY_ROW_LSB = 1;
  localparam int KEY_TAG_LSB = 9;

  // --------------------------------------------------------------------------
  // Flow state held in the window
  // --------------------------------------------------------------------------
  // The tag is not stored, because every entry that holds a valid state also
  // holds the flow's key. The byte budget of an inspected flow and the
  // offload count of a bypassed or trusted one share one field, since no
  // verdict uses both. The SRAM entry keeps both fields.
  typedef struct packed {
    logic                 valid;
    logic [VERDICT_W-1:0] verdict;
    logic [SEQ_W-1:0]     seq;
    logic [TICK_W-1:0]    expiry;
    logic [BUDGET_W-1:0]  count;
  } flow_state_t;

  // An invalid state is written with a zero tag, and the field that the
  // verdict does not use with zero
  function automatic entry_t entry_of_state(input flow_state_t state, input logic [ETAG_W-1:0] tag);
    entry_t entry;
    entry.valid       = state.valid;
    entry.tag         = state.valid ? tag : '0;
    entry.verdict     = state.verdict;
    entry.seq         = state.seq;
    entry.expiry      = state.expiry;
    entry.byte_budget = (state.verdict == V_INSPECT) ? state.count : '0;
    entry.offload     = (state.verdict == V_INSPECT) ? '0 : state.count[OFFLOAD_W-1:0];
    return entry;
  endfunction

  function automatic flow_state_t state_of_entry(input entry_t entry);
    flow_state_t state;
    state.valid   = entry.valid;
    state.verdict = entry.verdict;
    state.seq     = entry.seq;
    state.expiry  = entry.expiry;
    state.count   = (entry.verdict == V_INSPECT) ? entry.byte_budget : BUDGET_W'(entry.offload);
    return state;
  endfunction

  // --------------------------------------------------------------------------
  // Lane payloads
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [LEN_W-1:0] pkt_len;
    logic [TAG_W-1:0] desc_tag;
  } desc_payload_t;

  typedef struct packed {
    logic [VERDICT_W-1:0] verdict;
    logic [SEQ_W-1:0]     seq;
    logic                 is_delete;
    logic [TICK_W-1:0]    timeout;
    logic [BUDGET_W-1:0]  budget;
  } upd_payload_t;

  // Way fields that an event reports
  typedef struct packed {
    logic [ETAG_W-1:0]    tag;
    logic [VERDICT_W-1:0] verdict;
    logic [SEQ_W-1:0]     seq;
  } way_id_t;

  function automatic logic [3:0] way_onehot(input logic [1:0] way);
    return 4'b0001 << way;
  endfunction

  function automatic logic [1:0] way_encode(input logic [3:0] onehot);
    logic [1:0] way;
    way = 2'd0;
    for (int w = 0; w < 4; w++) begin
      if (onehot[w]) begin
        way = 2'(w);
      end
    end
    return way;
  endfunction

  // Lowest set bit of a four-bit mask
  function automatic logic [3:0] way_lowest(input logic [3:0] mask);
    logic [3:0] lowest;
    lowest[0] = mask[0];
    lowest[1] = mask[1] & ~mask[0];
    lowest[2] = mask[2] & ~mask[1] & ~mask[0];
    lowest[3] = mask[3] & ~mask[2] & ~mask[1] & ~mask[0];
    return lowest;
  endfunction

endpackage

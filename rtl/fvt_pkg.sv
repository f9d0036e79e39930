// ============================================================================
// fvt_pkg.sv : Rigel-FVT shared widths, codes and hash
// ============================================================================

package fvt_pkg;

  // Port word widths
  localparam int DESC_W     = 72;
  localparam int VRD_W      = 48;
  localparam int UPD_W      = 64;
  localparam int EXP_W      = 40;
  localparam int REQ_W      = 70;
  localparam int PUPD_W     = 62;
  localparam int PEXP_W     = 38;

  // Field widths
  localparam int FLOW_W     = 32;
  localparam int HASH_W     = 30;
  localparam int LEN_W      = 16;
  localparam int TAG_W      = 24;
  localparam int VERDICT_W  = 3;
  localparam int SEQ_W      = 4;
  localparam int TICK_W     = 8;
  localparam int BUDGET_W   = 16;
  localparam int OFFLOAD_W  = 11;
  localparam int ETAG_W     = 21;
  localparam int ROW_W      = 8;
  localparam int ENTRY_W    = 64;
  localparam int WORD_W     = 128;

  // Verdict codes
  localparam logic [2:0] V_ALLOW     = 3'd0;
  localparam logic [2:0] V_DROP      = 3'd1;
  localparam logic [2:0] V_BYPASS    = 3'd2;
  localparam logic [2:0] V_TRUSTED   = 3'd3;
  localparam logic [2:0] V_INSPECT   = 3'd4;
  localparam logic [2:0] V_TOMBSTONE = 3'd7;

  localparam logic [10:0] OFFLOAD_MAX = 11'd2047;

  // Descriptor word: flow_id, pkt_len, desc_tag
  localparam int DESC_FLOW_LSB = 40;
  localparam int DESC_LEN_LSB  = 24;
  localparam int DESC_TAG_LSB  = 0;

  // Verdict word: desc_tag, verdict, hit, seq, inspect_len
  localparam int VRD_TAG_LSB     = 24;
  localparam int VRD_VERDICT_LSB = 21;
  localparam int VRD_HIT_BIT     = 20;
  localparam int VRD_SEQ_LSB     = 16;
  localparam int VRD_LEN_LSB     = 0;

  // Update word: flow_id, verdict, seq, delete, timeout, budget
  localparam int UPD_FLOW_LSB    = 32;
  localparam int UPD_VERDICT_LSB = 29;
  localparam int UPD_SEQ_LSB     = 25;
  localparam int UPD_DELETE_BIT  = 24;
  localparam int UPD_TIMEOUT_LSB = 16;
  localparam int UPD_BUDGET_LSB  = 0;

  // Expiry event word: flow_id, verdict, seq, evicted
  localparam int EXP_FLOW_LSB    = 8;
  localparam int EXP_VERDICT_LSB = 5;
  localparam int EXP_SEQ_LSB     = 1;
  localparam int EXP_EVICTED_BIT = 0;

  // Partition words carry h[31:2] where the top's words carry flow_id
  localparam int REQ_HASH_LSB    = 40;
  localparam int PUPD_HASH_LSB   = 32;
  localparam int PEXP_HASH_LSB   = 8;

  // Table entry: valid, tag, verdict, seq, expiry, byte_budget, offload
  localparam int ENT_VALID_BIT   = 63;
  localparam int ENT_TAG_LSB     = 42;
  localparam int ENT_VERDICT_LSB = 39;
  localparam int ENT_SEQ_LSB     = 35;
  localparam int ENT_EXPIRY_LSB  = 27;
  localparam int ENT_BUDGET_LSB  = 11;
  localparam int ENT_OFFLOAD_LSB = 0;

  typedef struct packed {
    logic                 valid;
    logic [ETAG_W-1:0]    tag;
    logic [VERDICT_W-1:0] verdict;
    logic [SEQ_W-1:0]     seq;
    logic [TICK_W-1:0]    expiry;
    logic [BUDGET_W-1:0]  byte_budget;
    logic [OFFLOAD_W-1:0] offload;
  } entry_t;

  // Flow hash: three xor-shift levels, each invertible
  function automatic logic [31:0] mix(input logic [31:0] flow_id);
    logic [31:0] a;
    logic [31:0] b;
    a = flow_id ^ (flow_id << 13);
    b = a ^ (a >> 17);
    return b ^ (b << 5);
  endfunction

  function automatic logic [31:0] unmix(input logic [31:0] h);
    logic [31:0] b;
    logic [31:0] a;
    b = h ^ (h << 5) ^ (h << 10) ^ (h << 15) ^ (h << 20) ^ (h << 25) ^ (h << 30);
    a = b ^ (b >> 17);
    return a ^ (a << 13) ^ (a << 26);
  endfunction

  // Sequence rule: newer when (new - old) mod 16 lies in 1 to 7
  function automatic logic seq_newer(input logic [3:0] new_seq, input logic [3:0] old_seq);
    logic [3:0] distance;
    distance = new_seq - old_seq;
    return (distance != 4'd0) && (distance[3] == 1'b0);
  endfunction

  // Expired when (tick_now - expiry) mod 256 lies in 0 to 127
  function automatic logic is_expired(input logic [7:0] tick_now, input logic [7:0] expiry);
    logic [7:0] age;
    age = tick_now - expiry;
    return age[7] == 1'b0;
  endfunction

endpackage

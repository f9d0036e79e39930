// ============================================================================
// fvt_victim_rank.sv : way classes and eviction order of a set
// ============================================================================

module fvt_victim_rank
  import fvt_pkg::*;
  import fvt_part_pkg::*;
(
  input  logic [4*ENTRY_W-1:0] row,
  input  logic [TICK_W-1:0]    tick,

  output way_id_t              way_ident [4],
  output logic [3:0]           invalid,
  output logic [3:0]           tomb_expired,
  output logic [3:0]           evictable,
  output logic [3:0]           expiring,
  output logic [5:0]           better
);

  logic [3:0]        valid;
  logic [3:0]        expired;
  logic [3:0]        tombstone;
  logic [TICK_W-1:0] expiry [4];
  logic [TICK_W-1:0] life   [4];

  // ---------------------------------------------------------------------------
  // Per-way classes
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      valid[w]             = row[w*ENTRY_W + ENT_VALID_BIT];
      expiry[w]            = row[w*ENTRY_W + ENT_EXPIRY_LSB +: TICK_W];
      way_ident[w].tag     = row[w*ENTRY_W + ENT_TAG_LSB +: ETAG_W];
      way_ident[w].verdict = row[w*ENTRY_W + ENT_VERDICT_LSB +: VERDICT_W];
      way_ident[w].seq     = row[w*ENTRY_W + ENT_SEQ_LSB +: SEQ_W];
      expired[w]           = is_expired(tick, expiry[w]);
      tombstone[w]         = way_ident[w].verdict == V_TOMBSTONE;
      invalid[w]           = ~valid[w];
      tomb_expired[w]      = valid[w] & tombstone[w] & expired[w];
      evictable[w]         = valid[w] & ~tombstone[w];
      expiring[w]          = valid[w] & ~tombstone[w] & expired[w];
      life[w]              = expired[w] ? 8'd0 : expiry[w] - tick;
    end
  end

  // ---------------------------------------------------------------------------
  // Remaining life order, ties to the lower way
  // ---------------------------------------------------------------------------
  // better[k] is 1 when the lower way of pair k is the better victim; pairs
  // are 0-1, 0-2, 0-3, 1-2, 1-3, 2-3.
  assign better[0] = life[0] <= life[1];
  assign better[1] = life[0] <= life[2];
  assign better[2] = life[0] <= life[3];
  assign better[3] = life[1] <= life[2];
  assign better[4] = life[1] <= life[3];
  assign better[5] = life[2] <= life[3];

endmodule

// ============================================================================
// fvt_row_match.sv : way match of one flow in a set
// ============================================================================

module fvt_row_match
  import fvt_pkg::*;
  import fvt_part_pkg::*;
(
  input  logic [4*ENTRY_W-1:0] row,
  input  logic [ETAG_W-1:0]    tag,

  output logic [3:0]           match,
  output flow_state_t          way_state [4]
);

  entry_t way_entry [4];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_entry[w]         = row[w*ENTRY_W +: ENTRY_W];
      match[w]             = way_entry[w].valid & (way_entry[w].tag == tag);
      way_state[w].valid   = way_entry[w].valid;
      way_state[w].verdict = way_entry[w].verdict;
      way_state[w].seq     = way_entry[w].seq;
      way_state[w].expiry  = way_entry[w].expiry;
      way_state[w].budget  = way_entry[w].byte_budget;
      way_state[w].offload = way_entry[w].offload;
    end
  end

endmodule

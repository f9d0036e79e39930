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
      way_state[w]         = state_of_entry(way_entry[w]);
    end
  end

endmodule

// ============================================================================
// fvt_enforce.sv : descriptor verdict and entry update in P3
// ============================================================================

module fvt_enforce
  import fvt_pkg::*;
  import fvt_part_pkg::*;
(
  input  flow_state_t        state,
  input  logic [TICK_W-1:0]  tick,
  input  logic [TICK_W-1:0]  refresh_expiry,
  input  desc_payload_t      desc,
  input  logic [LEN_W-1:0]   cfg_reinspect_bytes,
  input  logic [2:0]         cfg_miss_verdict,

  output logic               hit,
  output flow_state_t        result,
  output logic [VRD_W-1:0]   rsp_word
);

  logic                exhausted;
  logic                offload_low;
  logic [LEN_W-1:0]    inspect_len;
  logic [LEN_W-1:0]    budget_left;
  logic [OFFLOAD_W-1:0] offload_left;
  flow_state_t         charged;

  // ---------------------------------------------------------------------------
  // Hit
  // ---------------------------------------------------------------------------
  assign hit = state.valid & (state.verdict != V_TOMBSTONE) & ~is_expired(tick, state.expiry);

  // ---------------------------------------------------------------------------
  // Budget and offload arithmetic
  // ---------------------------------------------------------------------------
  assign exhausted    = desc.pkt_len >= state.count;
  assign budget_left  = state.count - desc.pkt_len;
  assign offload_low  = state.count[OFFLOAD_W-1:0] <= 11'd1;
  assign offload_left = state.count[OFFLOAD_W-1:0] - 11'd1;

  always_comb begin
    charged        = state;
    charged.expiry = refresh_expiry;
    inspect_len    = '0;
    case (state.verdict)
      V_INSPECT: begin
        inspect_len = exhausted ? state.count : desc.pkt_len;
        if (exhausted) begin
          charged.verdict = V_ALLOW;
          charged.count   = '0;
        end else begin
          charged.count = budget_left;
        end
      end
      V_BYPASS: begin
        if (offload_low) begin
          charged.verdict = V_ALLOW;
          charged.count   = '0;
        end else begin
          charged.count = BUDGET_W'(offload_left);
        end
      end
      V_TRUSTED: begin
        if (offload_low) begin
          charged.verdict = V_INSPECT;
          charged.count   = cfg_reinspect_bytes;
        end else begin
          charged.count = BUDGET_W'(offload_left);
        end
      end
      default: begin
      end
    endcase
  end

  // A miss leaves the entry as it is
  assign result = hit ? charged : state;

  // ---------------------------------------------------------------------------
  // Verdict word
  // ---------------------------------------------------------------------------
  always_comb begin
    rsp_word = '0;

    rsp_word[VRD_TAG_LSB +: TAG_W] = desc.desc_tag;
    if (hit) begin
      rsp_word[VRD_VERDICT_LSB +: VERDICT_W] = state.verdict;
      rsp_word[VRD_HIT_BIT]                  = 1'b1;
      rsp_word[VRD_SEQ_LSB +: SEQ_W]         = state.seq;
      rsp_word[VRD_LEN_LSB +: LEN_W]         = inspect_len;
    end else begin
      rsp_word[VRD_VERDICT_LSB +: VERDICT_W] = cfg_miss_verdict;
      if (cfg_miss_verdict == V_INSPECT) begin
        rsp_word[VRD_LEN_LSB +: LEN_W] = desc.pkt_len;
      end
    end
  end

endmodule

// ============================================================================
// fvt_admit.sv : port readies and window entry accounting
// ============================================================================

module fvt_admit #(
  parameter int WINDOW_DEPTH = 32,
  parameter int IDX_W        = $clog2(WINDOW_DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             req_valid,
  input  logic             upd_valid,
  input  logic [1:0]       req_count_next,
  input  logic [1:0]       upd_count_next,
  input  logic             event_room_next,
  input  logic             clear_done,

  // Window entries: taken by the port, by a sweep read, freed on retire
  input  logic             sweep_may_issue,
  input  logic             sweep_issue,
  input  logic [IDX_W:0]   retire_count,

  output logic             req_ready,
  output logic             upd_ready,
  output logic             sweep_room,
  output logic             wb_first
);

  // Every operation taken at a port holds a window entry from then on, so the
  // only operations past a ready decision are the one per lane that the
  // registered ready lets in during the next cycle. One more entry stays free,
  // so that the two lanes never are offered the same entry.
  localparam int WINDOW_READY_MIN = 3;

  localparam int USED_W = IDX_W + 2;

  logic [USED_W-1:0] used;
  logic [USED_W-1:0] used_next;
  logic [USED_W-1:0] early_used;
  logic              taken_req;
  logic              taken_upd;
  logic [3:0]        fits;
  logic              window_open;
  logic              sweep_fits;

  assign taken_req = req_valid & req_ready;
  assign taken_upd = upd_valid & upd_ready;

  // ---------------------------------------------------------------------------
  // Entries in use or reserved
  // ---------------------------------------------------------------------------
  assign used_next = used + USED_W'(taken_req) + USED_W'(taken_upd) + USED_W'(sweep_issue) - USED_W'(retire_count);

  // The decisions count a sweep read that may issue, which keeps the bank
  // grant off this path. The port transfers come late, so each case is
  // compared ahead: fits[k] holds when k more entries leave the threshold free.
  assign early_used = used + USED_W'(sweep_may_issue) - USED_W'(retire_count);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fits[k] = early_used <= USED_W'(WINDOW_DEPTH - WINDOW_READY_MIN - k);
    end
  end

  // The ports stop one entry before the sweep, so that a stream of hits can
  // never keep the sweep, which waits at its bank, out of the window
  always_comb begin
    case ({taken_req, taken_upd})
      2'b00:   window_open = fits[1];
      2'b11:   window_open = fits[3];
      default: window_open = fits[2];
    endcase
    case ({taken_req, taken_upd})
      2'b00:   sweep_fits = fits[0];
      2'b11:   sweep_fits = fits[2];
      default: sweep_fits = fits[1];
    endcase
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready  <= 1'b0;
      upd_ready  <= 1'b0;
      sweep_room <= 1'b0;
      wb_first   <= 1'b0;
    end else begin
      req_ready  <= clear_done & (req_count_next <= 2'd1) & window_open;
      upd_ready  <= clear_done & (upd_count_next <= 2'd1) & window_open & event_room_next;
      sweep_room <= sweep_fits;
      wb_first   <= ~window_open;
    end
  end

  // The count loads only when it moves, so that it is off the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else if (taken_req || taken_upd || sweep_issue || retire_count != '0) begin
      used <= used_next;
    end
  end

endmodule

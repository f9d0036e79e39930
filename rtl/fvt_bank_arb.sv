// ============================================================================
// fvt_bank_arb.sv : bank arbitration and SRAM control
// ============================================================================

module fvt_bank_arb
  import fvt_pkg::*;
(
  // Descriptor lane read
  input  logic               desc_req,
  input  logic               desc_bank,
  input  logic [ROW_W-1:0]   desc_row,

  // Update lane read, an update or a sweep
  input  logic               upd_req,
  input  logic               upd_bank,
  input  logic [ROW_W-1:0]   upd_row,
  input  logic               upd_is_sweep,
  input  logic               upd_aged_update,
  input  logic               upd_aged_sweep,

  // Sweep read promoted at the next edge unless it issues now, and its bank
  input  logic               sweep_aging,
  input  logic               sweep_bank,

  // Write-back read of one macro
  input  logic               wb_req,
  input  logic               wb_bank,
  input  logic               wb_half,
  input  logic [ROW_W-1:0]   wb_row,
  input  logic               wb_aged,
  input  logic               wb_first,

  // Write-back write, the cycle after its read
  input  logic               wb_write_valid,
  input  logic               wb_write_bank,
  input  logic               wb_write_half,
  input  logic [ROW_W-1:0]   wb_write_row,
  input  logic [WORD_W-1:0]  wb_write_wdata,
  input  logic               wb_write_forced,
  output logic               wb_write_done,

  // Table clear
  input  logic               clearing,
  input  logic [ROW_W-1:0]   clear_row,

  output logic               grant_desc,
  output logic               grant_upd,
  output logic               grant_wb,

  // Macros in the order bank 0 A, bank 0 B, bank 1 A, bank 1 B
  output logic               mem_ce    [4],
  output logic               mem_we    [4],
  output logic [ROW_W-1:0]   mem_addr  [4],
  output logic [WORD_W-1:0]  mem_wdata
);

  logic [1:0] reserved;
  logic       upd_aged;
  logic       upd_over_desc;
  logic       wb_over_desc;
  logic       upd_over_wb;

  // ---------------------------------------------------------------------------
  // Priority
  // ---------------------------------------------------------------------------
  // Order per bank: aged sweep, aged update, aged write-back, descriptor,
  // update, write-back, sweep. While the window is low, write-back goes ahead
  // of the descriptor and update reads. The write of a write-back, in the
  // cycle after its read, holds its bank against every read but a
  // descriptor's, and against that too when it is forced.
  assign reserved[0] = wb_write_valid & ~wb_write_bank;
  assign reserved[1] = wb_write_valid & wb_write_bank;

  assign upd_aged      = upd_aged_update | upd_aged_sweep;
  assign upd_over_desc = upd_aged;
  assign wb_over_desc  = wb_aged | wb_first;
  assign upd_over_wb   = upd_aged | (~upd_is_sweep & ~wb_aged & ~wb_first);

  // The descriptor request arrives last, after the window match, so each
  // bank's outcome is prepared without it and the descriptor only selects at
  // the end. desc_wins: the descriptor would win the bank. upd_alone, wb_alone:
  // the lane or the write-back wins the bank when no descriptor asks for it.
  logic [1:0] desc_on;
  logic [1:0] desc_wins;
  logic [1:0] upd_alone;
  logic [1:0] wb_alone;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign desc_on[b]   = desc_req & (desc_bank == b[0]);
    assign desc_wins[b] = reserved[b] ? ~wb_write_forced
                        : ~(upd_req & (upd_bank == b[0]) & upd_over_desc)
                        & ~(wb_req & (wb_bank == b[0]) & wb_over_desc);
    assign upd_alone[b] = upd_req & (upd_bank == b[0]) & ~reserved[b]
                        & ~(wb_req & (wb_bank == b[0]) & ~upd_over_wb);
    assign wb_alone[b]  = wb_req & (wb_bank == b[0]) & ~reserved[b]
                        & ~(upd_req & (upd_bank == b[0]) & upd_over_wb)
                        & ~(sweep_aging & (sweep_bank == b[0]) & ~wb_aged & ~wb_first);
  end

  // Each grant starts from its request, so that an unset bank register of an
  // idle requester never reaches a grant in a four-state simulation
  assign grant_desc = desc_req & desc_wins[desc_bank];
  assign grant_upd  = upd_req & upd_alone[upd_bank] & ~(desc_on[upd_bank] & ~upd_over_desc);
  assign grant_wb   = wb_req & wb_alone[wb_bank] & ~(desc_on[wb_bank] & ~wb_over_desc);

  assign wb_write_done = wb_write_valid & ~(desc_on[wb_write_bank] & desc_wins[wb_write_bank]);

  // ---------------------------------------------------------------------------
  // Macro control
  // ---------------------------------------------------------------------------
  // A lookup enables both macros of its bank, a write-back only the macro of
  // its way. The clear writes all four.
  for (genvar m = 0; m < 4; m++) begin : g_macro
    localparam logic BANK = m[1];
    localparam logic HALF = m[0];

    logic             write_here;
    logic [ROW_W-1:0] other_addr;

    assign write_here = wb_write_valid & (wb_write_bank == BANK) & (wb_write_half == HALF) & ~(desc_on[BANK] & desc_wins[BANK]);

    assign mem_ce[m] = clearing | write_here
                     | (desc_on[BANK] & desc_wins[BANK])
                     | (grant_upd & (upd_bank == BANK))
                     | (grant_wb & (wb_bank == BANK) & (wb_half == HALF));

    assign mem_we[m] = clearing | write_here;

    always_comb begin
      if (reserved[BANK]) begin
        other_addr = wb_write_row;
      end else if (upd_alone[BANK]) begin
        other_addr = upd_row;
      end else if (wb_alone[BANK]) begin
        other_addr = wb_row;
      end else begin
        other_addr = clear_row;
      end
    end

    assign mem_addr[m] = (desc_on[BANK] & desc_wins[BANK]) ? desc_row : other_addr;
  end

  assign mem_wdata = clearing ? '0 : wb_write_wdata;

endmodule

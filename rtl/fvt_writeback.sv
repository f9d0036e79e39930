// ============================================================================
// fvt_writeback.sv : read-modify-write of one way per SRAM word
// ============================================================================

module fvt_writeback
  import fvt_pkg::*;
  import fvt_part_pkg::*;
#(
  parameter int IDX_W     = 5,
  parameter int AGE_LIMIT = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  // Dirty owner offered by the window
  input  logic               cand_found,
  input  logic [IDX_W-1:0]   cand_idx,
  input  logic [SET_W-1:0]   cand_set,
  input  logic [1:0]         cand_way,
  output logic               take_en,
  output logic [IDX_W-1:0]   held_idx,
  input  logic [ETAG_W-1:0]  held_tag,
  input  flow_state_t        held_state,

  // Read request
  output logic               wb_req,
  output logic               wb_bank,
  output logic               wb_half,
  output logic [ROW_W-1:0]   wb_row,
  output logic               wb_aged,
  input  logic               wb_first,
  input  logic               grant_wb,

  // Write, the cycle after the read
  input  logic [WORD_W-1:0]  mem_rdata [4],
  output logic               wb_write_valid,
  output logic               wb_write_bank,
  output logic               wb_write_half,
  output logic [ROW_W-1:0]   wb_write_row,
  output logic [WORD_W-1:0]  wb_write_wdata,
  output logic               wb_write_forced,
  input  logic               wb_write_done,
  output logic               clean_en,
  output logic               release_en,
  output logic [IDX_W-1:0]   clean_idx,

  output logic               busy
);

  // ---------------------------------------------------------------------------
  // Held candidate
  // ---------------------------------------------------------------------------
  // The entry's state is copied when the read is granted. A later owner of
  // the same way is dirty again and is written after this one.
  logic               held_valid;
  logic               held_bank;
  logic [ROW_W-1:0]   held_row;
  logic [1:0]         held_way;
  logic [3:0]         held_wait;

  assign take_en = cand_found & (~held_valid | grant_wb);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (take_en) begin
      held_valid <= 1'b1;
    end else if (grant_wb) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_en) begin
      held_idx  <= cand_idx;
      held_bank <= cand_set[KEY_BANK];
      held_row  <= cand_set[KEY_ROW_LSB +: ROW_W];
      held_way  <= cand_way;
    end
  end

  // Wait count for the age rule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_wait <= '0;
    end else if (take_en || !held_valid) begin
      held_wait <= '0;
    end else if (held_wait != 4'(AGE_LIMIT)) begin
      held_wait <= held_wait + 4'd1;
    end
  end

  assign wb_req  = held_valid;
  assign wb_bank = held_bank;
  assign wb_half = held_way[1];
  assign wb_row  = held_row;
  assign wb_aged = held_wait >= 4'(AGE_LIMIT);

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------
  // The word is read in the cycle before and written back with only this way
  // replaced, so the other way of the word keeps what the SRAM holds. A
  // descriptor read of the bank wins over the write when the read was granted
  // within half the age limit; the write is then dropped and the entry offered
  // again. Spread traffic so never stalls a descriptor behind a write-back,
  // while a write-back that had to wait for its bank keeps its write.
  logic [IDX_W-1:0]   wb_write_idx;
  logic               wb_write_odd;
  entry_t             wb_write_entry;
  logic [WORD_W-1:0]  wb_write_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_write_valid <= 1'b0;
    end else begin
      wb_write_valid <= grant_wb;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_wb) begin
      wb_write_forced <= wb_aged | wb_first | (held_wait >= 4'(AGE_LIMIT / 2));
      wb_write_idx    <= held_idx;
      wb_write_bank   <= held_bank;
      wb_write_half   <= held_way[1];
      wb_write_odd    <= held_way[0];
      wb_write_row    <= held_row;
      wb_write_entry  <= entry_of_state(held_state, held_tag);
    end
  end

  assign wb_write_rdata = mem_rdata[{wb_write_bank, wb_write_half}];
  assign wb_write_wdata = wb_write_odd ? {wb_write_entry, wb_write_rdata[ENTRY_W-1:0]} : {wb_write_rdata[WORD_W-1:ENTRY_W], wb_write_entry};

  assign clean_en   = wb_write_valid & wb_write_done;
  assign release_en = wb_write_valid & ~wb_write_done;
  assign clean_idx  = wb_write_idx;

  assign busy = held_valid | wb_write_valid;

endmodule

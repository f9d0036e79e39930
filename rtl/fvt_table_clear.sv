// ============================================================================
// fvt_table_clear.sv : table clear after reset
// ============================================================================

module fvt_table_clear
  import fvt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  output logic              clearing,
  output logic [ROW_W-1:0]  row,
  output logic              done,
  output logic              clearing_next
);

  // Both banks are written in the same cycle, one row per cycle
  assign clearing_next = clearing & (row != 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      row      <= '0;
      done     <= 1'b0;
    end else if (clearing) begin
      clearing <= clearing_next;
      row      <= row + 8'd1;
      done     <= ~clearing_next;
    end
  end

endmodule

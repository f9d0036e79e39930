// ============================================================================
// fvt_root_gate.sv : root clock gate with registered enable
// ============================================================================

module fvt_root_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable_next,
  output logic gclk
);

  // The enable is registered beside the gate, one cycle ahead of the edges it
  // passes, and held on in reset so that every register below takes its reset
  logic enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= enable_next;
    end
  end

  fvt_clock_gate u_gate (
    .clk     (clk),
    .en      (enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

endmodule

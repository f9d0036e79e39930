// ============================================================================
// fvt_undriven_bad.sv : register bank behind a gate without enable
// ============================================================================

module fvt_undriven_bad (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       load,
  input  logic [7:0] data_in,
  output logic [7:0] data_out
);

  // load never reaches the gate's enable
  logic load_enable;
  logic gated_clk;

  fvt_clock_gate u_gate (
    .clk    (core_clk),
    .en     (load_enable),
    .test_en(scan_en),
    .gclk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      data_out <= '0;
    end else begin
      data_out <= data_in;
    end
  end

endmodule

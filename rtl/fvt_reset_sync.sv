// ============================================================================
// fvt_reset_sync.sv : reset synchronizer with minimum hold
// ============================================================================

module fvt_reset_sync #(
  parameter int HOLD_CYCLES = 8
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  localparam int COUNT_W = $clog2(HOLD_CYCLES + 1);

  logic                meta_n;
  logic                sync_n;
  logic [COUNT_W-1:0]  hold_count;
  logic                held_n;

  // Asynchronous assertion, synchronized release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // Stretch every reset, however short, to HOLD_CYCLES after release
  always_ff @(posedge clk) begin
    if (!sync_n) begin
      hold_count <= '0;
      held_n     <= 1'b0;
    end else if (hold_count != COUNT_W'(HOLD_CYCLES)) begin
      hold_count <= hold_count + 1'b1;
      held_n     <= 1'b0;
    end else begin
      held_n     <= 1'b1;
    end
  end

  // Scan bypasses the synchronizer so that reset stays controllable. The
  // bypass is built from kit cells so that synthesis cannot fold the raw
  // reset into a redundant term that stays live with test_mode at 0.
  logic functional_mode;

  INVx1_ASAP7_75t_L u_mode_inv (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(functional_mode),
    .B2(held_n),
    .Y (rst_out_n)
  );

endmodule

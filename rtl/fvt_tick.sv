// ============================================================================
// fvt_tick.sv : expiry time base with pausing prescaler
// ============================================================================

module fvt_tick (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] prescale,
  input  logic        pause,
  input  logic        restart,
  output logic [7:0]  tick_now
);

  logic [31:0] cycle_count;
  logic        last_cycle;
  logic [7:0]  tick_q;

  // A lower prescale starts a new period, so that cycles counted at the old
  // sweep interval never end a period of the new prescale
  assign last_cycle = ((cycle_count + 32'd1) >= prescale);

  // The upper bits load only at a carry out of the low four or at the end
  // of a period, so that they sit behind a leaf gate
  logic carry;

  assign carry = cycle_count[3:0] == 4'hF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count[3:0] <= '0;
    end else if (restart) begin
      cycle_count[3:0] <= '0;
    end else if (!pause) begin
      cycle_count[3:0] <= last_cycle ? '0 : cycle_count[3:0] + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count[31:4] <= '0;
    end else if (restart || (!pause && (last_cycle || carry))) begin
      cycle_count[31:4] <= (restart || last_cycle) ? '0 : cycle_count[31:4] + 28'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_q <= '0;
    end else if (!pause && last_cycle) begin
      tick_q <= tick_q + 8'd1;
    end
  end

  assign tick_now = tick_q;

endmodule

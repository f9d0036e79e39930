// ============================================================================
// fvt_counters.sv : verdict class, malformed update and tick hold counters
// ============================================================================

module fvt_counters
  import fvt_pkg::*;
#(
  parameter int COUNTERS = 8
) (
  input  logic                       clk,
  input  logic                       group_clk,
  input  logic                       rst_n,

  // Events
  input  logic                       vrd_fire,
  input  logic [VERDICT_W-1:0]       vrd_verdict,
  input  logic                       vrd_hit,
  input  logic                       malformed_drop,
  input  logic                       tick_hold,

  // Register access
  input  logic                       clear,
  input  logic [COUNTERS-1:0]        snapshot,
  output logic [COUNTERS-1:0][31:0]  count_low,
  output logic [COUNTERS-1:0][15:0]  count_high,

  // Root gate enable, one cycle ahead
  input  logic                       command_next,
  output logic                       group_active_next
);

  localparam int MISS      = 5;
  localparam int MALFORMED = 6;
  localparam int HOLD      = 7;

  logic [COUNTERS-1:0]  event_now;
  logic [COUNTERS-1:0]  event_q;
  logic [47:0]          count [COUNTERS];
  logic [15:0]          high_q [COUNTERS];

  // Class of each event
  always_comb begin
    event_now = '0;
    for (int k = 0; k < MISS; k++) begin
      event_now[k] = vrd_fire && vrd_hit && (vrd_verdict == 3'(k));
    end
    event_now[MISS]      = vrd_fire && !vrd_hit;
    event_now[MALFORMED] = malformed_drop;
    event_now[HOLD]      = tick_hold;
  end

  // Events are registered first, since the verdict handshake arrives late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= event_now;
    end
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        count[k] <= '0;
      end else if (clear) begin
        count[k] <= '0;
      end else if (event_q[k]) begin
        count[k] <= count[k] + 1'b1;
      end
    end

    // High word held for the read that follows a low-word read
    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        high_q[k] <= '0;
      end else if (clear) begin
        high_q[k] <= '0;
      end else if (snapshot[k]) begin
        high_q[k] <= count[k][47:32];
      end
    end

    assign count_low[k]  = count[k][31:0];
    assign count_high[k] = high_q[k];

  end

  // Group work
  // Clear and snapshot come with a register access one cycle after it starts
  assign group_active_next = (|event_now) || command_next;

endmodule

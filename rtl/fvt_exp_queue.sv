// ============================================================================
// fvt_exp_queue.sv : expiry event merge, flow rebuild and queue
// ============================================================================

module fvt_exp_queue
  import fvt_pkg::*;
#(
  parameter int LANE_DEPTH = 2
) (
  input  logic                   clk,
  input  logic                   group_clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   scan_en,

  // Partition event lanes
  input  logic [3:0]             part_valid,
  output logic [3:0]             part_ready,
  input  logic [3:0][PEXP_W-1:0] part_data,

  // Event port
  output logic                   exp_valid,
  input  logic                   exp_ready,
  output logic [EXP_W-1:0]       exp_data,
  output logic                   group_active_next
);

  localparam int COUNT_W = $clog2(LANE_DEPTH + 1);
  localparam int SUM_W   = COUNT_W + 1;

  logic [3:0]         lane_push;
  logic [3:0]         lane_pop;
  logic [PEXP_W-1:0]  lane_head [4];
  logic [3:0]         lane_empty;
  logic [COUNT_W-1:0] lane_count [4];

  logic [3:0]         ready_q;

  logic [1:0]         last_grant;
  logic               grant_valid;
  logic [1:0]         grant;
  logic               selected_valid;
  logic [1:0]         selected_partition;
  logic [PEXP_W-1:0]  selected_data;
  logic               selected_free;

  logic [31:0]        flow_id;
  logic [EXP_W-1:0]   event_word;
  logic               queue_ready;

  logic               head_valid;
  logic               head_ready;
  logic [EXP_W-1:0]   head_data;
  logic               queue_active;

  for (genvar p = 0; p < 4; p++) begin : g_lane

    logic [SUM_W-1:0] committed;

    // Lane buffer, loaded straight from the partition port
    assign lane_push[p] = part_valid[p] && ready_q[p];

    /* verilator lint_off PINCONNECTEMPTY */
    fvt_fifo #(
      .WIDTH(PEXP_W),
      .DEPTH(LANE_DEPTH)
    ) u_lane (
      .clk      (clk),
      .rst_n    (rst_n),
      .load     (lane_push[p]),
      .push     (lane_push[p]),
      .push_data(part_data[p]),
      .pop      (lane_pop[p]),
      .head_data(lane_head[p]),
      .empty    (lane_empty[p]),
      .full     (),
      .count    (lane_count[p])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Ready is registered, so it stays high only while the lane has room for
    // a transfer in this cycle and another in the next. The transfer of this
    // cycle is counted whenever ready is high, to keep the partition's valid
    // off this path.
    assign committed = SUM_W'(lane_count[p]) - SUM_W'(lane_pop[p]) + SUM_W'(ready_q[p]) + SUM_W'(1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q[p] <= 1'b0;
      end else begin
        ready_q[p] <= (committed <= SUM_W'(LANE_DEPTH));
      end
    end

  end

  assign part_ready = ready_q;

  // Round-robin grant, starting after the last lane served
  always_comb begin
    grant_valid = 1'b0;
    grant       = last_grant;
    for (int step = 1; step <= 4; step++) begin
      if (!grant_valid && !lane_empty[2'(last_grant + 2'(step))]) begin
        grant_valid = 1'b1;
        grant       = 2'(last_grant + 2'(step));
      end
    end
  end

  assign selected_free = !selected_valid || queue_ready;

  for (genvar p = 0; p < 4; p++) begin : g_pop
    assign lane_pop[p] = selected_free && grant_valid && (grant == 2'(p));
  end

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (selected_free && grant_valid) begin
      last_grant <= grant;
    end
  end

  // Selected event
  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      selected_valid <= 1'b0;
    end else if (selected_free) begin
      selected_valid <= grant_valid;
    end
  end

  always_ff @(posedge group_clk) begin
    if (selected_free && grant_valid) begin
      selected_partition <= grant;
      selected_data      <= lane_head[grant];
    end
  end

  // Flow rebuild
  assign flow_id    = unmix({selected_data[PEXP_HASH_LSB +: HASH_W], selected_partition});
  assign event_word = {flow_id, selected_data[PEXP_HASH_LSB-1:0]};

  // Queue
  fvt_rf_fifo #(
    .WIDTH(EXP_W)
  ) u_queue (
    .clk      (group_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (selected_valid),
    .in_ready (queue_ready),
    .in_data  (event_word),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data (head_data),
    .active   (queue_active)
  );

  // Output register and skid
  fvt_skid #(
    .WIDTH(EXP_W)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_rst_n(port_rst_n),
    .accept_en (1'b1),
    .in_valid  (head_valid),
    .in_ready  (head_ready),
    .in_data   (head_data),
    .out_valid (exp_valid),
    .out_ready (exp_ready),
    .out_data  (exp_data)
  );

  // Group work
  assign group_active_next = (|lane_push) || !(&lane_empty) || selected_valid || queue_active;

endmodule

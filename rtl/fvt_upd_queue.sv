// ============================================================================
// fvt_upd_queue.sv : verdict update queue and partition dispatch
// ============================================================================

module fvt_upd_queue
  import fvt_pkg::*;
(
  input  logic                   clk,
  input  logic                   group_clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   scan_en,
  input  logic                   accept_en,

  // Update port
  input  logic                   upd_valid,
  output logic                   upd_ready,
  input  logic [UPD_W-1:0]       upd_data,

  // Partition update lanes
  input  logic [3:0]             part_ready,
  output logic [3:0]             part_valid,
  output logic [3:0][PUPD_W-1:0] part_data,

  // Dropped malformed update
  output logic                   malformed_drop,
  output logic                   group_active_next
);

  logic                 main_valid;
  logic                 main_ready;
  logic [UPD_W-1:0]     main_data;

  logic                 head_valid;
  logic                 head_ready;
  logic [UPD_W-1:0]     head_data;

  logic [31:0]          flow_hash;
  logic [1:0]           target;
  logic [2:0]           verdict;
  logic                 delete;
  logic [7:0]           timeout;
  logic                 malformed;
  logic [PUPD_W-1:0]    update_word;

  logic [3:0]           lane_valid;
  logic [3:0]           lane_ready;
  logic                 queue_active;

  // Input skid
  fvt_skid #(
    .WIDTH(UPD_W)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_rst_n(port_rst_n),
    .accept_en (accept_en),
    .in_valid  (upd_valid),
    .in_ready  (upd_ready),
    .in_data   (upd_data),
    .out_valid (main_valid),
    .out_ready (main_ready),
    .out_data  (main_data)
  );

  // Queue
  fvt_rf_fifo #(
    .WIDTH(UPD_W)
  ) u_queue (
    .clk      (group_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (main_valid),
    .in_ready (main_ready),
    .in_data  (main_data),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data (head_data),
    .active   (queue_active)
  );

  // Hash and checks at the head of the queue
  assign flow_hash   = mix(head_data[UPD_FLOW_LSB +: FLOW_W]);
  assign target      = flow_hash[1:0];
  assign verdict     = head_data[UPD_VERDICT_LSB +: VERDICT_W];
  assign delete      = head_data[UPD_DELETE_BIT];
  assign timeout     = head_data[UPD_TIMEOUT_LSB +: TICK_W];
  assign malformed   = !delete && ((verdict > V_INSPECT) || (timeout == 8'd0) || timeout[7]);
  assign update_word = {flow_hash[31:2], head_data[UPD_FLOW_LSB-1:0]};

  // A malformed update leaves the queue without a partition
  assign head_ready     = malformed || lane_ready[target];
  assign malformed_drop = head_valid && malformed;

  // Dispatch register per partition. Its spare register takes the update
  // that a falling partition ready leaves behind, so that the ready only
  // moves these two registers.
  for (genvar p = 0; p < 4; p++) begin : g_lane

    assign lane_valid[p] = head_valid && !malformed && (target == 2'(p));

    fvt_skid #(
      .WIDTH(PUPD_W)
    ) u_dispatch (
      .clk       (group_clk),
      .rst_n     (rst_n),
      .port_rst_n(rst_n),
      .accept_en (1'b1),
      .in_valid  (lane_valid[p]),
      .in_ready  (lane_ready[p]),
      .in_data   (update_word),
      .out_valid (part_valid[p]),
      .out_ready (part_ready[p]),
      .out_data  (part_data[p])
    );

  end

  // Group work
  assign group_active_next = (upd_valid && upd_ready) || main_valid || queue_active || (|part_valid);

endmodule

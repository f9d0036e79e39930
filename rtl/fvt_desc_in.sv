// ============================================================================
// fvt_desc_in.sv : descriptor intake, hash and partition dispatch
// ============================================================================

module fvt_desc_in
  import fvt_pkg::*;
#(
  parameter int CREDITS     = 8,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   group_clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   accept_en,

  // Descriptor port
  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [DESC_W-1:0]      desc_data,

  // Partition request lanes
  input  logic [3:0]             part_ready,
  output logic [3:0]             part_valid,
  output logic [3:0][REQ_W-1:0]  part_data,

  // Order of dispatch and returned credits
  output logic                   order_push,
  output logic [1:0]             order_partition,
  input  logic [3:0]             credit_return,

  // Root gate enable, one cycle ahead
  output logic                   group_active_next
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic                 main_valid;
  logic [DESC_W-1:0]    main_data;
  logic                 take;

  logic [31:0]          flow_hash;
  logic [1:0]           target;
  logic [REQ_W-1:0]     request_word;

  logic [CREDIT_W-1:0]  credit [4];
  logic [3:0]           arrive;

  logic [3:0]           queue_push;
  logic [3:0]           queue_pop;
  logic [REQ_W-1:0]     queue_head [4];
  logic [3:0]           queue_empty;
  logic [3:0]           queue_full;

  logic [3:0]           dispatch_free;
  logic [3:0]           dispatch_load;
  logic [3:0]           valid_q;
  logic [REQ_W-1:0]     data_q [4];

  // Input skid
  fvt_skid #(
    .WIDTH(DESC_W)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_rst_n(port_rst_n),
    .accept_en (accept_en),
    .in_valid  (desc_valid),
    .in_ready  (desc_ready),
    .in_data   (desc_data),
    .out_valid (main_valid),
    .out_ready (take),
    .out_data  (main_data)
  );

  // Hash and partition choice
  assign flow_hash    = mix(main_data[DESC_FLOW_LSB +: FLOW_W]);
  assign target       = flow_hash[1:0];
  assign request_word = {flow_hash[31:2], main_data[DESC_FLOW_LSB-1:0]};

  assign take            = |arrive;
  assign order_push      = take;
  assign order_partition = target;

  for (genvar p = 0; p < 4; p++) begin : g_lane

    // Credit check, one credit per return buffer slot
    assign arrive[p] = main_valid && (target == 2'(p)) && (credit[p] != '0) && !queue_full[p];

    // Credits come back from the return path, whose clock is gated apart
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[p] <= CREDIT_W'(CREDITS);
      end else if (arrive[p] != credit_return[p]) begin
        credit[p] <= credit_return[p] ? credit[p] + 1'b1 : credit[p] - 1'b1;
      end
    end

    // The partition ready only moves the dispatch register and the queue
    // pointers, so the intake decision above never waits for it
    assign dispatch_free[p] = !valid_q[p] || part_ready[p];
    assign dispatch_load[p] = dispatch_free[p] && (!queue_empty[p] || arrive[p]);
    assign queue_pop[p]     = dispatch_free[p] && !queue_empty[p];
    assign queue_push[p]    = arrive[p] && !(dispatch_free[p] && queue_empty[p]);

    // Request queue
    /* verilator lint_off PINCONNECTEMPTY */
    fvt_fifo #(
      .WIDTH(REQ_W),
      .DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk      (group_clk),
      .rst_n    (rst_n),
      .load     (arrive[p]),
      .push     (queue_push[p]),
      .push_data(request_word),
      .pop      (queue_pop[p]),
      .head_data(queue_head[p]),
      .empty    (queue_empty[p]),
      .full     (queue_full[p]),
      .count    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Dispatch register, held until the partition takes it
    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        valid_q[p] <= 1'b0;
      end else if (dispatch_free[p]) begin
        valid_q[p] <= !queue_empty[p] || arrive[p];
      end
    end

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        data_q[p] <= '0;
      end else if (dispatch_load[p]) begin
        data_q[p] <= queue_empty[p] ? request_word : queue_head[p];
      end
    end

    assign part_valid[p] = valid_q[p];
    assign part_data[p]  = data_q[p];

  end

  // Group work
  assign group_active_next = (desc_valid && desc_ready) || main_valid || (|valid_q) || !(&queue_empty);

endmodule

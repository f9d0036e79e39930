// ============================================================================
// fvt_vrd_return.sv : in-order verdict return from four partitions
// ============================================================================

module fvt_vrd_return
  import fvt_pkg::*;
#(
  parameter int BUFFER_DEPTH = 8,
  parameter int ORDER_DEPTH  = 32
) (
  input  logic                   clk,
  input  logic                   order_clk,
  input  logic                   buffer_clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,

  // Dispatch order from the descriptor intake, and its work a cycle ahead
  input  logic                   dispatch_next,
  input  logic                   order_push,
  input  logic [1:0]             order_partition,
  output logic [3:0]             credit_return,

  // Partition responses, never held back
  input  logic [3:0]             part_valid,
  input  logic [3:0][VRD_W-1:0]  part_data,

  // Verdict port
  output logic                   vrd_valid,
  input  logic                   vrd_ready,
  output logic [VRD_W-1:0]       vrd_data,

  // Work in the next cycle, for the clock gates of the order queue and the
  // return buffers
  output logic                   order_active_next,
  output logic                   buffer_active_next
);

  logic [3:0]        response_valid;
  logic [VRD_W-1:0]  response_data [4];

  logic [1:0]        head_partition;
  logic              order_empty;

  logic [3:0]        buffer_push;
  logic [3:0]        buffer_pop;
  logic [VRD_W-1:0]  buffer_head [4];
  logic [3:0]        buffer_empty;

  logic              head_available;
  logic [VRD_W-1:0]  head_data;
  logic              release_ready;
  logic              release_verdict;

  // Return stage, registered at the first flop. Responses are never held
  // back and nothing tells of one a cycle ahead, so this stage runs on the
  // free clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= '0;
    end else begin
      response_valid <= part_valid;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_response
    always_ff @(posedge clk) begin
      if (part_valid[p]) begin
        response_data[p] <= part_data[p];
      end
    end
  end

  // Order of partitions, one entry per descriptor in flight
  /* verilator lint_off PINCONNECTEMPTY */
  fvt_fifo #(
    .WIDTH        (2),
    .DEPTH        (ORDER_DEPTH),
    .HEAD_REGISTER(1'b1)
  ) u_order (
    .clk      (order_clk),
    .rst_n    (rst_n),
    .load     (order_push),
    .push     (order_push),
    .push_data(order_partition),
    .pop      (release_verdict),
    .head_data(head_partition),
    .empty    (order_empty),
    .full     (),
    .count    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Head verdict comes from the buffer, or straight from the return stage
  assign head_available  = !order_empty && (!buffer_empty[head_partition] || response_valid[head_partition]);
  assign head_data       = buffer_empty[head_partition] ? response_data[head_partition] : buffer_head[head_partition];
  assign release_verdict = head_available && release_ready;

  // Return buffers
  for (genvar p = 0; p < 4; p++) begin : g_buffer

    logic head_here;

    assign head_here        = release_verdict && (head_partition == 2'(p));
    assign buffer_pop[p]    = head_here && !buffer_empty[p];
    assign buffer_push[p]   = response_valid[p] && !(head_here && buffer_empty[p]);
    assign credit_return[p] = head_here;

    /* verilator lint_off PINCONNECTEMPTY */
    fvt_fifo #(
      .WIDTH(VRD_W),
      .DEPTH(BUFFER_DEPTH)
    ) u_buffer (
      .clk      (buffer_clk),
      .rst_n    (rst_n),
      .load     (response_valid[p]),
      .push     (buffer_push[p]),
      .push_data(response_data[p]),
      .pop      (buffer_pop[p]),
      .head_data(buffer_head[p]),
      .empty    (buffer_empty[p]),
      .full     (),
      .count    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

  end

  // The buffers move with a response or a release, and a release needs a
  // response in the return stage or a buffered verdict. The order queue
  // moves with a release or a dispatch.
  assign buffer_active_next = (|part_valid) || (|response_valid) || !(&buffer_empty);
  assign order_active_next  = dispatch_next || buffer_active_next;

  // Output register and skid
  fvt_skid #(
    .WIDTH(VRD_W)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_rst_n(port_rst_n),
    .accept_en (1'b1),
    .in_valid  (release_verdict),
    .in_ready  (release_ready),
    .in_data   (head_data),
    .out_valid (vrd_valid),
    .out_ready (vrd_ready),
    .out_data  (vrd_data)
  );

endmodule

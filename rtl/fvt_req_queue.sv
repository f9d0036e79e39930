// ============================================================================
// fvt_req_queue.sv : two-slot port register queue (stage P0)
// ============================================================================

module fvt_req_queue #(
  parameter int WIDTH = 70
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0]       count_next,
  output logic             active_bound
);

  // The head is always slot 0, so the window match starts straight from a
  // flop; the port reaches a slot through one select
  logic [WIDTH-1:0] slot_data [2];
  logic [1:0]       count;

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (pop && count == 2'd2) begin
      slot_data[0] <= slot_data[1];
    end else if (push && (count == 2'd0 || pop)) begin
      slot_data[0] <= push_data;
    end
    if (push && (count - 2'(pop)) == 2'd1) begin
      slot_data[1] <= push_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Count
  // ---------------------------------------------------------------------------
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end
    if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else if (push != pop) begin
      count <= count_next;
    end
  end

  assign head_valid   = count != 2'd0;
  assign head_data    = slot_data[0];
  assign active_bound = head_valid | push;

endmodule

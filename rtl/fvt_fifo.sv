// ============================================================================
// fvt_fifo.sv : small first-in first-out buffer in flops
// ============================================================================

module fvt_fifo #(
  parameter int WIDTH         = 8,
  parameter int DEPTH         = 4,
  parameter bit HEAD_REGISTER = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       load,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,

  output logic [WIDTH-1:0]           head_data,
  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_W   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] fill;

  // Storage, one load enable per entry. Entries are not reset, because
  // nothing reads an entry before it has been written. A load writes the
  // tail entry and only a push keeps it, so that a caller can write ahead
  // of a late decision to push.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load && (write_ptr == PTR_W'(i))) begin
        entry[i] <= push_data;
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (push) begin
      write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (pop) begin
      read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
    end
  end

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (push != pop) begin
      fill <= push ? fill + 1'b1 : fill - 1'b1;
    end
  end

  // Head, read through the pointer or held in a register of its own
  if (HEAD_REGISTER) begin : g_head_register

    logic [PTR_W-1:0] next_ptr;
    logic [WIDTH-1:0] head_q;

    // The register takes the entry that will be at the head after this
    // cycle, which is the word being pushed when that entry is the tail
    assign next_ptr = (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q <= '0;
      end else if (pop) begin
        head_q <= (push && (write_ptr == next_ptr)) ? push_data : entry[next_ptr];
      end else if (push && (fill == '0)) begin
        head_q <= push_data;
      end
    end

    assign head_data = head_q;

  end else begin : g_head_read

    assign head_data = entry[read_ptr];

  end

  assign empty     = (fill == '0);
  assign full      = (fill == COUNT_W'(DEPTH));
  assign count     = fill;

endmodule

// ============================================================================
// fvt_rf_fifo.sv : 64-entry queue on one register file macro
// ============================================================================

module fvt_rf_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             active
);

  localparam int ENTRIES = 64;

  logic [5:0]       write_ptr;
  logic [5:0]       read_ptr;
  logic [6:0]       stored;

  logic             write_entry;
  logic             read_entry;
  logic             read_pending;
  logic [63:0]      write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]      read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             memory_clock;

  logic             stage_pop;
  logic [1:0]       stage_count;
  logic             stage_empty;

  // Write side
  assign in_ready    = (stored != 7'(ENTRIES));
  assign write_entry = in_valid && in_ready;
  assign write_word  = 64'(in_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (write_entry) begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  // Read ahead into a two-entry stage. A read is issued only for an entry
  // written in an earlier cycle, so one address is never read and written
  // in the same cycle.
  assign stage_pop  = out_valid && out_ready;
  assign read_entry = (stored != '0) && ((2'(stage_count) + 2'(read_pending)) <= (2'd1 + 2'(stage_pop)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (read_entry) begin
      read_ptr <= read_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
    end else if (write_entry != read_entry) begin
      stored <= write_entry ? stored + 1'b1 : stored - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_entry;
    end
  end

  // Memory clock runs only in cycles with an access
  fvt_clock_gate u_memory_gate (
    .clk    (clk),
    .en     (write_entry || read_entry),
    .test_en(scan_en),
    .gclk   (memory_clock)
  );

  fvt_regfile_64x64 u_memory (
    .clk  (memory_clock),
    .we   (write_entry),
    .waddr(write_ptr),
    .wdata(write_word),
    .re   (read_entry),
    .raddr(read_ptr),
    .rdata(read_word)
  );

  // Read stage
  /* verilator lint_off PINCONNECTEMPTY */
  fvt_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(2)
  ) u_stage (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (read_pending),
    .push     (read_pending),
    .push_data(read_word[WIDTH-1:0]),
    .pop      (stage_pop),
    .head_data(out_data),
    .empty    (stage_empty),
    .full     (),
    .count    (stage_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign out_valid = !stage_empty;
  assign active    = (stored != '0) || read_pending || !stage_empty;

endmodule

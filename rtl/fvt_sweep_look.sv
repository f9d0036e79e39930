// ============================================================================
// fvt_sweep_look.sv : first look of a sweep read at its set
// ============================================================================

module fvt_sweep_look
  import fvt_pkg::*;
  import fvt_part_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 issue,
  input  logic [SET_W-1:0]     set,
  input  logic [4*ENTRY_W-1:0] bank_row [2],
  input  logic [TICK_W-1:0]    tick,
  input  logic                 sweep_on,

  // Owners of the set in the window whose state has expired, or operations
  // of the set not yet resolved
  output logic [SET_W-1:0]     look_set,
  input  logic                 owned_due,
  input  logic                 owned_late,
  input  logic                 owned_last,

  // A look that ends without a full read; with a due way found while the
  // sweep is off, the set is to be read again when it resumes
  output logic                 done,
  output logic                 more,
  output logic [SET_W-1:0]     done_set,

  // Sets with a due way, waiting for their full read
  input  logic                 full_issue,
  output logic                 full_wait,
  output logic                 full_wait_next,
  output logic [SET_W-1:0]     full_set,
  output logic                 found,
  output logic                 found_late,
  output logic                 found_last
);

  // P1: the row is on the bank's outputs
  logic             p1_valid;
  logic [SET_W-1:0] p1_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      p1_set <= set;
    end
  end

  // Valid ways that have expired, tombstones included, in the row or owned
  // in the window. Claims are left to the full read, which may still find
  // nothing to remove.
  logic [4*ENTRY_W-1:0] row;
  logic [3:0]           expired;
  logic [7:0]           age [4];
  logic [3:0]           late;
  logic [3:0]           last_tick;
  logic                 due;

  assign row = p1_set[KEY_BANK] ? bank_row[1] : bank_row[0];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      expired[w]   = row[w*ENTRY_W + ENT_VALID_BIT] & is_expired(tick, row[w*ENTRY_W + ENT_EXPIRY_LSB +: TICK_W]);
      age[w]       = tick - row[w*ENTRY_W + ENT_EXPIRY_LSB +: TICK_W];
      late[w]      = expired[w] & (age[w][6:4] == 3'b111);
      last_tick[w] = expired[w] & (age[w][6:0] == 7'h7F);
    end
  end

  assign look_set = p1_set;
  assign due      = (|expired) | owned_due;

  // A look that needs no full read ends in the cycle in which a full read
  // issued with it would end
  logic push;

  assign push = p1_valid & due & sweep_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= p1_valid & ~push;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid && !push) begin
      more     <= due;
      done_set <= p1_set;
    end
  end

  // Waiting sets, oldest first. No look issues while a set waits, so only
  // the look behind the first due one can join it.
  logic             push_second;
  logic             wait_valid      [2];
  logic             wait_valid_next [2];
  logic [SET_W-1:0] wait_set        [2];

  assign push_second = full_issue ? wait_valid[1] : wait_valid[0];

  always_comb begin
    wait_valid_next[0] = wait_valid[0];
    wait_valid_next[1] = wait_valid[1];
    if (full_issue) begin
      wait_valid_next[0] = wait_valid[1];
      wait_valid_next[1] = 1'b0;
    end
    if (push && !push_second) begin
      wait_valid_next[0] = 1'b1;
    end
    if (push && push_second) begin
      wait_valid_next[1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid[0] <= 1'b0;
      wait_valid[1] <= 1'b0;
    end else begin
      wait_valid[0] <= wait_valid_next[0];
      wait_valid[1] <= wait_valid_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (full_issue) begin
      wait_set[0] <= wait_set[1];
    end
    if (push && !push_second) begin
      wait_set[0] <= p1_set;
    end
    if (push && push_second) begin
      wait_set[1] <= p1_set;
    end
  end

  assign full_wait      = wait_valid[0];
  assign full_wait_next = wait_valid_next[0];
  assign full_set       = wait_set[0];
  assign found          = push;

  // Due ways found 112 or more ticks after their expiry, and in the last
  // tick of their expiry range
  assign found_late      = push & ((|late) | owned_late);
  assign found_last      = push & ((|last_tick) | owned_last);

endmodule

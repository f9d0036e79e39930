// ============================================================================
// fvt_sweep.sv : idle-cycle expiry sweep over all sets
// ============================================================================

module fvt_sweep
  import fvt_part_pkg::*;
(
  input  logic              clk,
  input  logic              group_clk,
  input  logic              rst_n,

  input  logic [7:0]        cfg_interval,
  input  logic              cfg_sweep_en,
  input  logic              sweep_en_next,
  input  logic              clear_done,

  // Read issue and result
  input  logic              issue,
  input  logic              done,
  input  logic              more,
  input  logic [SET_W-1:0]  done_set,

  // Sets with due ways: the look's find, the wait for the full read, and the
  // full reads' issue and result
  input  logic              found_late,
  input  logic              found_last,
  input  logic              full_wait,
  input  logic              full_issue,
  input  logic              full_done,

  output logic              pending,
  output logic              aged,
  output logic              aging,
  output logic [SET_W-1:0]  set,
  output logic              blocked,
  output logic              tick_hold,
  output logic              full,
  output logic              read_next,
  output logic              group_active_next,
  output logic              full_active_next
);

  // Reads still in P1 to P3 when a set asks to be read again
  localparam int REWIND_REACH = 8;

  // ---------------------------------------------------------------------------
  // Interval count
  // ---------------------------------------------------------------------------
  // Counts cycles since the last read of a new set. The next read is due
  // after one interval and goes ahead of every other access after two.
  // Reads of a set already visited in this pass leave the count running, so
  // that they never push the schedule back.
  logic [8:0] count;
  logic [8:0] count_next;
  logic       running;
  logic       due;
  logic       due_next;
  logic       overdue;
  logic       advance;

  assign running = cfg_sweep_en & clear_done;

  // The reads of bank 0 rows 0, 64, 128 and 192 are promoted two cycles
  // early. Every pass holds all four, and the cycles that they take off a
  // pass cover the blocked flag's two registers on the way to the prescaler
  // and a look that takes a held tick.
  logic [SET_W-1:0] front;
  logic [SET_W-1:0] front_next;
  logic [8:0]       promote_at;
  logic             early;

  assign front_next = advance ? front + 9'd1 : front;
  assign early      = front_next[6:0] == '0;
  assign promote_at = {cfg_interval, 1'b0} - (early ? 9'd2 : 9'd0);

  // The cycle of a read counts as the first of the next interval, so that
  // reads can follow one interval apart
  always_comb begin
    count_next = count;
    if (advance) begin
      count_next = 9'd1;
    end else if (running && count != 9'h1FF) begin
      count_next = count + 9'd1;
    end
  end

  // The compares are registered so that the sweep request starts from flops.
  // In the last cycle before the read is promoted, write-back reads that are
  // not promoted themselves keep off its bank, because such a read would hold
  // the bank with its write in the next cycle, which a promoted read cannot
  // pass.
  assign due_next = count_next >= {1'b0, cfg_interval};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count   <= '0;
      due     <= 1'b0;
      overdue <= 1'b0;
      aging   <= 1'b0;
    end else begin
      count   <= count_next;
      due     <= due_next;
      overdue <= count_next >= promote_at;
      aging   <= running & (promote_at != 9'd0) & (count_next == promote_at - 9'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Pointer
  // ---------------------------------------------------------------------------
  // The pointer's low bit is the bank, so the sweep alternates banks, and it
  // moves on at each read. A read removes one way; when its set has more ways
  // due, the pointer goes back to that set and the read goes first. Sets
  // read again on the way are harmless, because a way being freed is claimed.
  logic             again;
  logic             again_next;
  logic             done_q;
  logic             more_q;
  logic [SET_W-1:0] done_set_q;
  logic [SET_W-1:0] pointer;
  logic [SET_W-1:0] pointer_next;
  logic [SET_W-1:0] behind;
  logic [2:0]       in_flight;
  logic [2:0]       in_flight_next;

  assign behind  = pointer - done_set_q;
  assign advance = issue & (pointer == front);

  always_comb begin
    pointer_next   = pointer;
    again_next     = again;
    in_flight_next = in_flight + 3'(issue) - 3'(done_q);
    if (issue) begin
      pointer_next = pointer + 9'd1;
      again_next   = 1'b0;
    end
    if (done_q && more_q && behind <= SET_W'(REWIND_REACH)) begin
      pointer_next = done_set_q;
      again_next   = 1'b1;
    end
  end

  // The result of P3 is taken one cycle later, off the P3 paths
  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      done_q    <= 1'b0;
      more_q    <= 1'b0;
      again     <= 1'b0;
      pointer   <= '0;
      front     <= '0;
      in_flight <= '0;
    end else begin
      done_q    <= done;
      more_q    <= more;
      again     <= again_next;
      pointer   <= pointer_next;
      in_flight <= in_flight_next;
      front     <= front_next;
    end
  end

  always_ff @(posedge group_clk) begin
    if (done) begin
      done_set_q <= done_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Sets with late due ways
  // ---------------------------------------------------------------------------
  // A set is busy from the look that finds a due way until the last full read
  // of the set has returned with no more due ways. Its reads leave about 21
  // cycles unblocked, which is at most 4 ticks at the smallest prescale, so
  // only ways found late can read as live again before they are removed.
  // With such a way the whole set counts as blocked, the prescaler stops two
  // cycles into the set, and at most one tick reaches the partition meanwhile.
  // That tick is held back while a way was in the last tick of its expiry
  // range, and no new set is read then, so that no look takes a held tick.
  logic [1:0] full_flight;
  logic       more_due;
  logic       busy_after;
  logic       late_held;
  logic       last_held;
  logic       late_busy;
  logic       looks_wait;

  assign more_due   = done_q & more_q;
  assign busy_after = full_wait | (full_flight != 2'd0) | (running & (again | more_due));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_flight <= '0;
      late_held   <= 1'b0;
      last_held   <= 1'b0;
    end else begin
      full_flight <= full_flight + 2'(full_issue) - 2'(full_done);
      late_held   <= found_late | (late_held & busy_after);
      last_held   <= found_last | (last_held & busy_after);
    end
  end

  assign late_busy  = found_late | (late_held & busy_after);
  assign tick_hold  = last_held & busy_after;
  assign looks_wait = last_held & busy_after;

  assign pending = running & ((due & ~looks_wait) | again);
  assign aged    = again | overdue;
  assign set     = pointer;
  assign full    = again;

  // A read that is due waits while the sweep is off, and the group with it.
  // The port's value is taken too, since the sweep runs in the edge after
  // the enable is set.
  assign read_next         = (due_next | again_next) & (cfg_sweep_en | sweep_en_next);
  assign group_active_next = read_next | (in_flight_next != 3'd0) | done;

  // The lanes and the window take part only in full reads
  assign full_active_next = again_next & (cfg_sweep_en | sweep_en_next);

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  // Blocked while a promoted read is not issued, whatever holds it, while a
  // set waits to be read again or for its full read, while the pointer is
  // back on sets that this pass has already read, and while a set with a
  // late due way is busy. The count restarts only at a read of a new set, so
  // at most 2 x cfg_interval unblocked cycles separate two such reads.
  logic revisit;

  assign revisit = pointer != front;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= 1'b0;
    end else begin
      blocked <= running & ((overdue & ~issue) | again | revisit | (full_wait & ~full_issue) | late_busy);
    end
  end

endmodule

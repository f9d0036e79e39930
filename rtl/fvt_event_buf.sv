// ============================================================================
// fvt_event_buf.sv : expiry event buffer with slot reservation
// ============================================================================

module fvt_event_buf
  import fvt_pkg::*;
#(
  parameter int EVENT_DEPTH = 8
) (
  input  logic               clk,
  input  logic               group_clk,
  input  logic               rst_n,

  input  logic               push,
  input  logic [PEXP_W-1:0]  push_data,

  // Reservations: an update when the port takes it, a sweep read when it is
  // issued. Each is used by its event or released in P3.
  input  logic               reserve_update,
  input  logic               reserve_sweep,
  input  logic               sweep_may_issue,
  input  logic               release_slot,
  input  logic               push_ahead,

  output logic               exp_valid,
  input  logic               exp_ready,
  output logic [PEXP_W-1:0]  exp_data,

  output logic               update_room_next,
  output logic               sweep_room,
  output logic               group_active_next
);

  localparam int COUNT_W     = $clog2(EVENT_DEPTH + 1);
  localparam int STORE_DEPTH = EVENT_DEPTH - 1;
  localparam int PTR_W       = $clog2(STORE_DEPTH);

  logic               push_q;
  logic [PEXP_W-1:0]  push_data_q;
  logic               release_q;
  logic [PEXP_W-1:0]  store [STORE_DEPTH];
  logic [PEXP_W-1:0]  store_head;
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] stored;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] reserved;
  logic [COUNT_W-1:0] reserved_next;
  logic               pop;
  logic               out_free;
  logic               from_store;
  logic               direct;
  logic               store_write;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  // Events and releases arrive from P3 and are applied one cycle later, which
  // keeps P3 off the ready decisions. A slot is freed one cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q    <= 1'b0;
      release_q <= 1'b0;
    end else begin
      push_q    <= push;
      release_q <= release_slot;
    end
  end

  always_ff @(posedge group_clk) begin
    if (push) begin
      push_data_q <= push_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register and store
  // ---------------------------------------------------------------------------
  // The output register is one slot, and the store holds the rest in order.
  // An event goes straight to the output register only when it is empty, so
  // exp_ready selects no more than the output register's load and stays a
  // short path behind the port.
  assign pop         = exp_valid & exp_ready;
  assign out_free    = pop | ~exp_valid;
  assign from_store  = stored != '0;
  assign direct      = push_q & ~from_store & ~exp_valid;
  assign store_write = push_q & ~direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_valid <= 1'b0;
    end else if (out_free) begin
      exp_valid <= from_store | direct;
    end
  end

  // The store has no power-of-two depth, so it is read and written by
  // compare to keep the unused pointer value from reading an undefined word
  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (read_ptr == PTR_W'(i)) begin
        store_head = store[i];
      end
    end
  end

  always_ff @(posedge group_clk) begin
    if ((out_free && from_store) || direct) begin
      exp_data <= direct ? push_data_q : store_head;
    end
  end

  always_ff @(posedge group_clk) begin
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (store_write && write_ptr == PTR_W'(i)) begin
        store[i] <= push_data_q;
      end
    end
  end

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (store_write) begin
        write_ptr <= (write_ptr == PTR_W'(STORE_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (out_free && from_store) begin
        read_ptr <= (read_ptr == PTR_W'(STORE_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
    end else if (store_write != (out_free & from_store)) begin
      stored <= stored + COUNT_W'(store_write) - COUNT_W'(out_free & from_store);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push_q != pop) begin
      count <= count + COUNT_W'(push_q) - COUNT_W'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Slot accounting
  // ---------------------------------------------------------------------------
  assign reserved_next = reserved + COUNT_W'(reserve_update) + COUNT_W'(reserve_sweep) - COUNT_W'(push_q) - COUNT_W'(release_q);

  // The ready decisions count a sweep read that may issue in this cycle, not
  // the one that does, to keep the bank grant off this path. The port's
  // transfers come late, so each case is compared ahead and they only select.
  logic [COUNT_W:0] early_used;
  logic             below_depth_less2;
  logic             below_depth_less1;
  logic             below_depth;
  logic             below_depth_more1;
  logic             room_now;
  logic             sweep_room_now;

  // An event that enters the queue leaves its reservation, so it counts once
  assign early_used = (COUNT_W + 1)'(count) + (COUNT_W + 1)'(reserved) + (COUNT_W + 1)'(sweep_may_issue)
                    - (COUNT_W + 1)'(release_q);

  assign below_depth_less2 = early_used < (COUNT_W + 1)'(EVENT_DEPTH - 2);
  assign below_depth_less1 = early_used < (COUNT_W + 1)'(EVENT_DEPTH - 1);
  assign below_depth       = early_used < (COUNT_W + 1)'(EVENT_DEPTH);
  assign below_depth_more1 = early_used < (COUNT_W + 1)'(EVENT_DEPTH + 1);

  // The port may take one more update in the cycle after a ready. It stops
  // one slot before the sweep does, so that a stream of updates can never
  // keep the sweep, which waits at its bank, out of the last slot.
  always_comb begin
    case ({reserve_update, pop})
      2'b10:   room_now = below_depth_less2;
      2'b01:   room_now = below_depth;
      default: room_now = below_depth_less1;
    endcase
    case ({reserve_update, pop})
      2'b10:   sweep_room_now = below_depth_less1;
      2'b01:   sweep_room_now = below_depth_more1;
      default: sweep_room_now = below_depth;
    endcase
  end

  assign update_room_next = room_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_room <= 1'b0;
    end else begin
      sweep_room <= sweep_room_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (reserved_next != reserved) begin
      reserved <= reserved_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Group work
  // ---------------------------------------------------------------------------
  // Events come only from P3 of the update lane, so the data registers need
  // the clock only while that lane holds an operation, in the cycle after a
  // push, and while the store holds events. Reservations of sweep reads that
  // end without a full read open nothing.
  assign group_active_next = push_ahead || push_q || (stored != '0);

endmodule

// ============================================================================
// fvt_top.sv : Rigel-FVT flow verdict table, four partitions
// ============================================================================

module fvt_top
  import fvt_pkg::*;
(
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,

  // Descriptors in
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [71:0] desc_data,

  // Verdicts out
  output logic        vrd_valid,
  input  logic        vrd_ready,
  output logic [47:0] vrd_data,

  // Verdict updates in
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [63:0] upd_data,

  // Expiry events out
  output logic        exp_valid,
  input  logic        exp_ready,
  output logic [39:0] exp_data,

  // AHB-Lite slave, fabric clock
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       core_rst_n_sync;
  logic       fabric_rst_n_sync;
  logic       core_reset_n;
  logic       part_reset_stage;
  logic [3:0] part_rst_n;

  fvt_reset_sync #(
    .HOLD_CYCLES(8)
  ) u_core_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n_sync)
  );

  fvt_reset_sync #(
    .HOLD_CYCLES(8)
  ) u_fabric_reset (
    .clk      (fabric_clk),
    .rst_in_n (fabric_rst_n),
    .test_mode(test_mode),
    .rst_out_n(fabric_rst_n_sync)
  );

  // Core logic reset, one register behind the synchronizer. The port ready
  // and valid registers take the synchronizer output itself, so that every
  // port is closed a cycle before the logic behind it is cleared.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      core_reset_n <= 1'b0;
    end else begin
      core_reset_n <= 1'b1;
    end
  end

  // Partition reset, two registers behind the core logic reset
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      part_reset_stage <= 1'b0;
    end else begin
      part_reset_stage <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!part_reset_stage) begin
      part_rst_n <= '0;
    end else begin
      part_rst_n <= '1;
    end
  end

  // ==========================================================================
  // Partition status, registered at the first flop
  // ==========================================================================

  logic [3:0]      stat_clear_done;
  logic [3:0][5:0] stat_window_occupancy;
  logic [3:0]      stat_sweep_blocked;
  logic [3:0]      clear_done_q;
  logic [3:0][5:0] window_occupancy_q;
  logic [3:0]      sweep_blocked_q;

  // The status changes seldom, so its registers take the clock only when a
  // partition's status differs from them, or in reset. Synthesis folds such a
  // load enable away, since loading an equal value changes nothing, so the
  // gate is placed here.
  logic status_change;
  logic status_clk;

  assign status_change = (clear_done_q != stat_clear_done)
                       | (window_occupancy_q != stat_window_occupancy)
                       | (sweep_blocked_q != stat_sweep_blocked);

  fvt_clock_gate u_status_gate (
    .clk     (core_clk),
    .en      (status_change | ~core_reset_n),
    .test_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!core_reset_n) begin
      clear_done_q       <= '0;
      window_occupancy_q <= '0;
      sweep_blocked_q    <= '0;
    end else begin
      clear_done_q       <= stat_clear_done;
      window_occupancy_q <= stat_window_occupancy;
      sweep_blocked_q    <= stat_sweep_blocked;
    end
  end

  // ==========================================================================
  // Descriptors and verdicts
  // ==========================================================================

  logic                  core_ready;
  logic [3:0]            req_valid;
  logic [3:0]            req_ready;
  logic [3:0][REQ_W-1:0] req_data;
  logic [3:0]            rsp_valid;
  logic [3:0][VRD_W-1:0] rsp_data;
  logic                  order_push;
  logic [1:0]            order_partition;
  logic [3:0]            credit_return;
  logic                  descriptor_clk;
  logic                  descriptor_active_next;
  logic                  order_clk;
  logic                  order_active_next;
  logic                  return_clk;
  logic                  return_active_next;

  fvt_root_gate u_descriptor_gate (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .enable_next (descriptor_active_next),
    .gclk        (descriptor_clk)
  );

  fvt_desc_in u_desc_in (
    .clk            (core_clk),
    .group_clk      (descriptor_clk),
    .rst_n          (core_reset_n),
    .port_rst_n     (core_rst_n_sync),
    .accept_en      (core_ready),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .part_ready     (req_ready),
    .part_valid     (req_valid),
    .part_data      (req_data),
    .order_push     (order_push),
    .order_partition(order_partition),
    .credit_return  (credit_return),
    .group_active_next(descriptor_active_next)
  );

  // The return path has gates of its own, since a descriptor in flight
  // would otherwise hold the intake's gate open until its verdict leaves.
  // The return buffers hold a verdict only when it comes back out of order.
  fvt_root_gate u_order_gate (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .enable_next (order_active_next),
    .gclk        (order_clk)
  );

  fvt_root_gate u_return_gate (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .enable_next (return_active_next),
    .gclk        (return_clk)
  );

  fvt_vrd_return u_vrd_return (
    .clk            (core_clk),
    .order_clk      (order_clk),
    .buffer_clk     (return_clk),
    .rst_n          (core_reset_n),
    .port_rst_n     (core_rst_n_sync),
    .dispatch_next  (descriptor_active_next),
    .order_push     (order_push),
    .order_partition(order_partition),
    .credit_return  (credit_return),
    .part_valid     (rsp_valid),
    .part_data      (rsp_data),
    .vrd_valid      (vrd_valid),
    .vrd_ready      (vrd_ready),
    .vrd_data       (vrd_data),
    .order_active_next (order_active_next),
    .buffer_active_next(return_active_next)
  );

  // ==========================================================================
  // Updates and expiry events
  // ==========================================================================

  logic [3:0]             pupd_valid;
  logic [3:0]             pupd_ready;
  logic [3:0][PUPD_W-1:0] pupd_data;
  logic [3:0]             pexp_valid;
  logic [3:0]             pexp_ready;
  logic [3:0][PEXP_W-1:0] pexp_data;
  logic                   malformed_drop;
  logic                   update_clk;
  logic                   update_active_next;
  logic                   event_clk;
  logic                   event_active_next;

  fvt_root_gate u_update_gate (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .enable_next (update_active_next),
    .gclk        (update_clk)
  );

  fvt_root_gate u_event_gate (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .enable_next (event_active_next),
    .gclk        (event_clk)
  );

  fvt_upd_queue u_upd_queue (
    .clk           (core_clk),
    .group_clk     (update_clk),
    .rst_n         (core_reset_n),
    .port_rst_n    (core_rst_n_sync),
    .scan_en       (scan_en),
    .accept_en     (core_ready),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_data      (upd_data),
    .part_ready    (pupd_ready),
    .part_valid    (pupd_valid),
    .part_data     (pupd_data),
    .malformed_drop(malformed_drop),
    .group_active_next(update_active_next)
  );

  fvt_exp_queue u_exp_queue (
    .clk       (core_clk),
    .group_clk (event_clk),
    .rst_n     (core_reset_n),
    .port_rst_n(core_rst_n_sync),
    .scan_en   (scan_en),
    .part_valid(pexp_valid),
    .part_ready(pexp_ready),
    .part_data (pexp_data),
    .exp_valid (exp_valid),
    .exp_ready (exp_ready),
    .exp_data  (exp_data),
    .group_active_next(event_active_next)
  );

  // ==========================================================================
  // Counters, time base and registers
  // ==========================================================================

  logic              counter_clear;
  logic [7:0]        counter_snapshot;
  logic [7:0][31:0]  count_low;
  logic [7:0][15:0]  count_high;
  logic              tick_hold;
  logic [7:0]        tick_now;
  logic              cfg_sweep_en;
  logic [31:0]       cfg_tick_prescale;
  logic              tick_restart;
  logic [7:0]        cfg_sweep_interval;
  logic [7:0]        cfg_idle_timeout;
  logic [15:0]       cfg_reinspect_bytes;
  logic [2:0]        cfg_miss_verdict;
  logic              access_start;
  logic              counter_clk;
  logic              counter_active_next;

  fvt_root_gate u_counter_gate (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .enable_next (counter_active_next),
    .gclk        (counter_clk)
  );

  // The tick waits while any sweep holds an event it cannot pass on
  assign tick_hold = |sweep_blocked_q;

  fvt_counters u_counters (
    .clk           (core_clk),
    .group_clk     (counter_clk),
    .rst_n         (core_reset_n),
    .vrd_fire      (vrd_valid && vrd_ready),
    .vrd_verdict   (vrd_data[VRD_VERDICT_LSB +: VERDICT_W]),
    .vrd_hit       (vrd_data[VRD_HIT_BIT]),
    .malformed_drop(malformed_drop),
    .tick_hold     (tick_hold),
    .clear         (counter_clear),
    .snapshot      (counter_snapshot),
    .count_low     (count_low),
    .count_high    (count_high),
    .command_next  (access_start),
    .group_active_next(counter_active_next)
  );

  fvt_tick u_tick (
    .clk     (core_clk),
    .rst_n   (core_reset_n),
    .prescale(cfg_tick_prescale),
    .pause   (tick_hold),
    .restart (tick_restart),
    .tick_now(tick_now)
  );

  logic        access_request;
  logic [11:0] access_address;
  logic        access_write;
  logic [2:0]  access_size;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic [31:0] access_read_data;
  logic        access_error;

  fvt_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .access_request    (access_request),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_size       (access_size),
    .access_write_data (access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .clear_done        (clear_done_q),
    .sweep_blocked     (sweep_blocked_q),
    .window_occupancy  (window_occupancy_q),
    .tick_now          (tick_now),
    .count_low         (count_low),
    .count_high        (count_high),
    .sweep_en          (cfg_sweep_en),
    .tick_prescale     (cfg_tick_prescale),
    .tick_restart      (tick_restart),
    .sweep_interval    (cfg_sweep_interval),
    .idle_timeout      (cfg_idle_timeout),
    .reinspect_bytes   (cfg_reinspect_bytes),
    .miss_verdict      (cfg_miss_verdict),
    .counter_clear     (counter_clear),
    .counter_snapshot  (counter_snapshot),
    .core_ready        (core_ready),
    .access_start      (access_start)
  );

  fvt_ahb_slave u_ahb_slave (
    .clk               (fabric_clk),
    .rst_n             (fabric_rst_n_sync),
    .hsel              (ahb_hsel),
    .haddr             (ahb_haddr),
    .htrans            (ahb_htrans),
    .hwrite            (ahb_hwrite),
    .hsize             (ahb_hsize),
    .hwdata            (ahb_hwdata),
    .hready            (ahb_hready),
    .hrdata            (ahb_hrdata),
    .hreadyout         (ahb_hreadyout),
    .hresp             (ahb_hresp),
    .access_request    (access_request),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_size       (access_size),
    .access_write_data (access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [3:0][7:0] part_scan_out;

  fvt_part u_part_nw (
    .core_clk             (core_clk),
    .rst_n                (part_rst_n[0]),
    .req_valid            (req_valid[0]),
    .req_ready            (req_ready[0]),
    .req_data             (req_data[0]),
    .upd_valid            (pupd_valid[0]),
    .upd_ready            (pupd_ready[0]),
    .upd_data             (pupd_data[0]),
    .rsp_valid            (rsp_valid[0]),
    .rsp_data             (rsp_data[0]),
    .exp_valid            (pexp_valid[0]),
    .exp_ready            (pexp_ready[0]),
    .exp_data             (pexp_data[0]),
    .tick_now             (tick_now),
    .cfg_sweep_interval   (cfg_sweep_interval),
    .cfg_idle_timeout     (cfg_idle_timeout),
    .cfg_reinspect_bytes  (cfg_reinspect_bytes),
    .cfg_miss_verdict     (cfg_miss_verdict),
    .cfg_sweep_en         (cfg_sweep_en),
    .stat_clear_done      (stat_clear_done[0]),
    .stat_window_occupancy(stat_window_occupancy[0]),
    .stat_sweep_blocked   (stat_sweep_blocked[0]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[4 +: 8]),
    .scan_out             (part_scan_out[0])
  );

  fvt_part u_part_ne (
    .core_clk             (core_clk),
    .rst_n                (part_rst_n[1]),
    .req_valid            (req_valid[1]),
    .req_ready            (req_ready[1]),
    .req_data             (req_data[1]),
    .upd_valid            (pupd_valid[1]),
    .upd_ready            (pupd_ready[1]),
    .upd_data             (pupd_data[1]),
    .rsp_valid            (rsp_valid[1]),
    .rsp_data             (rsp_data[1]),
    .exp_valid            (pexp_valid[1]),
    .exp_ready            (pexp_ready[1]),
    .exp_data             (pexp_data[1]),
    .tick_now             (tick_now),
    .cfg_sweep_interval   (cfg_sweep_interval),
    .cfg_idle_timeout     (cfg_idle_timeout),
    .cfg_reinspect_bytes  (cfg_reinspect_bytes),
    .cfg_miss_verdict     (cfg_miss_verdict),
    .cfg_sweep_en         (cfg_sweep_en),
    .stat_clear_done      (stat_clear_done[1]),
    .stat_window_occupancy(stat_window_occupancy[1]),
    .stat_sweep_blocked   (stat_sweep_blocked[1]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[12 +: 8]),
    .scan_out             (part_scan_out[1])
  );

  fvt_part u_part_sw (
    .core_clk             (core_clk),
    .rst_n                (part_rst_n[2]),
    .req_valid            (req_valid[2]),
    .req_ready            (req_ready[2]),
    .req_data             (req_data[2]),
    .upd_valid            (pupd_valid[2]),
    .upd_ready            (pupd_ready[2]),
    .upd_data             (pupd_data[2]),
    .rsp_valid            (rsp_valid[2]),
    .rsp_data             (rsp_data[2]),
    .exp_valid            (pexp_valid[2]),
    .exp_ready            (pexp_ready[2]),
    .exp_data             (pexp_data[2]),
    .tick_now             (tick_now),
    .cfg_sweep_interval   (cfg_sweep_interval),
    .cfg_idle_timeout     (cfg_idle_timeout),
    .cfg_reinspect_bytes  (cfg_reinspect_bytes),
    .cfg_miss_verdict     (cfg_miss_verdict),
    .cfg_sweep_en         (cfg_sweep_en),
    .stat_clear_done      (stat_clear_done[2]),
    .stat_window_occupancy(stat_window_occupancy[2]),
    .stat_sweep_blocked   (stat_sweep_blocked[2]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[20 +: 8]),
    .scan_out             (part_scan_out[2])
  );

  fvt_part u_part_se (
    .core_clk             (core_clk),
    .rst_n                (part_rst_n[3]),
    .req_valid            (req_valid[3]),
    .req_ready            (req_ready[3]),
    .req_data             (req_data[3]),
    .upd_valid            (pupd_valid[3]),
    .upd_ready            (pupd_ready[3]),
    .upd_data             (pupd_data[3]),
    .rsp_valid            (rsp_valid[3]),
    .rsp_data             (rsp_data[3]),
    .exp_valid            (pexp_valid[3]),
    .exp_ready            (pexp_ready[3]),
    .exp_data             (pexp_data[3]),
    .tick_now             (tick_now),
    .cfg_sweep_interval   (cfg_sweep_interval),
    .cfg_idle_timeout     (cfg_idle_timeout),
    .cfg_reinspect_bytes  (cfg_reinspect_bytes),
    .cfg_miss_verdict     (cfg_miss_verdict),
    .cfg_sweep_en         (cfg_sweep_en),
    .stat_clear_done      (stat_clear_done[3]),
    .stat_window_occupancy(stat_window_occupancy[3]),
    .stat_sweep_blocked   (stat_sweep_blocked[3]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[28 +: 8]),
    .scan_out             (part_scan_out[3])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains are stitched after placement, so bits 0 to 3 are
  // tied off here and their inputs left unread
  assign scan_out = {part_scan_out[3], part_scan_out[2], part_scan_out[1], part_scan_out[0], 4'b0000};

endmodule

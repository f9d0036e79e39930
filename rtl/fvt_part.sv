// ============================================================================
// fvt_part.sv : verdict table partition, four ways in two banks
// ============================================================================

module fvt_part
  import fvt_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic              core_clk,
  input  logic              rst_n,

  // Descriptor lane
  input  logic              req_valid,
  output logic              req_ready,
  input  logic [69:0]       req_data,

  // Update lane
  input  logic              upd_valid,
  output logic              upd_ready,
  input  logic [61:0]       upd_data,

  // Verdict return, no backpressure
  output logic              rsp_valid,
  output logic [47:0]       rsp_data,

  // Expiry and eviction events
  output logic              exp_valid,
  input  logic              exp_ready,
  output logic [37:0]       exp_data,

  // Time base and configuration
  input  logic [7:0]        tick_now,
  input  logic [7:0]        cfg_sweep_interval,
  input  logic [7:0]        cfg_idle_timeout,
  input  logic [15:0]       cfg_reinspect_bytes,
  input  logic [2:0]        cfg_miss_verdict,
  input  logic              cfg_sweep_en,

  // Status
  output logic              stat_clear_done,
  output logic [5:0]        stat_window_occupancy,
  output logic              stat_sweep_blocked,

  // Scan
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out
);

  import fvt_part_pkg::*;

  localparam int IDX_W = $clog2(WINDOW_DEPTH);

  // Update reads and write-backs that have waited this long go ahead of
  // descriptor reads once
  localparam int AGE_LIMIT = 8;

  // An update holds its slot for at least five cycles (P0 until the release
  // after P3), so five slots carry one update per cycle; one more is for the
  // sweep and three hold events while the top serves the other partitions
  localparam int EVENT_DEPTH = 9;

  // ===========================================================================
  // Port registers (P0)
  // ===========================================================================
  // The reset pin is registered like every other input, so the partition
  // enters and leaves reset one cycle after its pin
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  logic [TICK_W-1:0]  tick;
  logic [7:0]         sweep_interval;
  logic [TICK_W-1:0]  idle_timeout;
  logic [LEN_W-1:0]   reinspect_bytes;
  logic [2:0]         miss_verdict;
  logic               sweep_en;

  // Loaded only on a change, so that these registers sit behind a leaf gate
  logic port_change;
  logic tick_hold;

  assign port_change = (sweep_interval != cfg_sweep_interval)
                     | (idle_timeout != cfg_idle_timeout)
                     | (reinspect_bytes != cfg_reinspect_bytes)
                     | (miss_verdict != cfg_miss_verdict)
                     | (sweep_en != cfg_sweep_en);

  // The tick holds from the look that finds a due way up to the full read's
  // P1, so that every operation ordered before that read sees the look's
  // tick. It holds until the set is done when a way that the look found due
  // would read as live at the next tick.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      tick <= '0;
    end else if (tick != tick_now && !tick_hold) begin
      tick <= tick_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sweep_interval  <= 8'd16;
      idle_timeout    <= 8'd64;
      reinspect_bytes <= 16'd1500;
      miss_verdict    <= V_INSPECT;
      sweep_en        <= 1'b0;
    end else if (port_change) begin
      sweep_interval  <= cfg_sweep_interval;
      idle_timeout    <= cfg_idle_timeout;
      reinspect_bytes <= cfg_reinspect_bytes;
      miss_verdict    <= cfg_miss_verdict;
      sweep_en        <= cfg_sweep_en;
    end
  end

  // Descriptor and update queues
  logic              req_push;
  logic              req_pop;
  logic              req_head_valid;
  logic [REQ_W-1:0]  req_head;
  logic [1:0]        req_count_next;
  logic              req_active_bound;
  logic              upd_push;
  logic              upd_pop;
  logic              upd_head_valid;
  logic [PUPD_W-1:0] upd_head;
  logic [1:0]        upd_count_next;
  logic              upd_active_bound;

  assign req_push = req_valid & req_ready;
  assign upd_push = upd_valid & upd_ready;

  fvt_req_queue #(
    .WIDTH (REQ_W)
  ) u_req_queue (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .push         (req_push),
    .push_data    (req_data),
    .pop          (req_pop),
    .head_valid   (req_head_valid),
    .head_data    (req_head),
    .count_next   (req_count_next),
    .active_bound (req_active_bound)
  );

  fvt_req_queue #(
    .WIDTH (PUPD_W)
  ) u_upd_queue (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .push         (upd_push),
    .push_data    (upd_data),
    .pop          (upd_pop),
    .head_valid   (upd_head_valid),
    .head_data    (upd_head),
    .count_next   (upd_count_next),
    .active_bound (upd_active_bound)
  );

  // ===========================================================================
  // Root clock gates
  // ===========================================================================
  logic desc_lane_clk;
  logic upd_lane_clk;
  logic window_clk;
  logic writeback_clk;
  logic sweep_clk;
  logic desc_lane_enable_next;
  logic upd_lane_enable_next;
  logic window_enable_next;
  logic writeback_enable_next;
  logic sweep_enable_next;
  logic event_clk;
  logic event_enable_next;
  logic bank_clk;
  logic bank_enable_next;

  // The lanes have a gate each, since the sweep reads through the update
  // lane alone
  fvt_root_gate u_desc_lane_gate (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .enable_next (desc_lane_enable_next),
    .gclk        (desc_lane_clk)
  );

  fvt_root_gate u_upd_lane_gate (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .enable_next (upd_lane_enable_next),
    .gclk        (upd_lane_clk)
  );

  fvt_root_gate u_window_gate (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .enable_next (window_enable_next),
    .gclk        (window_clk)
  );

  fvt_root_gate u_writeback_gate (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .enable_next (writeback_enable_next),
    .gclk        (writeback_clk)
  );

  fvt_root_gate u_sweep_gate (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .enable_next (sweep_enable_next),
    .gclk        (sweep_clk)
  );

  // The banks take the clock only while the lanes or the write-back may
  // reach them, which covers every access one cycle ahead
  fvt_root_gate u_bank_gate (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .enable_next (bank_enable_next),
    .gclk        (bank_clk)
  );

  fvt_root_gate u_event_gate (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .enable_next (event_enable_next),
    .gclk        (event_clk)
  );

  // ===========================================================================
  // Window
  // ===========================================================================
  logic                    look_keyed    [2];
  logic [KEY_W-1:0]        look_key      [2];
  logic [SET_W-1:0]        look_set      [2];
  logic                    upd_is_sweep;
  logic [WINDOW_DEPTH-1:0] look_match    [2];
  logic [WINDOW_DEPTH-1:0] look_set_eq   [2];
  logic [IDX_W-1:0]        alloc_idx     [2];
  logic                    alloc_en      [2];
  logic                    alloc_offer   [2];
  logic [KEY_W-1:0]        alloc_key     [2];
  logic [IDX_W-1:0]        read_idx      [2];
  flow_state_t             read_state    [2];
  logic [1:0]              read_way      [2];
  logic                    read_owner    [2];
  logic [WINDOW_DEPTH-1:0] claim_set_eq  [2];
  logic [3:0]              claim_mask    [2];
  logic [WINDOW_DEPTH-1:0] owned;
  logic                    resolve_en    [2];
  logic [IDX_W-1:0]        resolve_idx   [2];
  flow_state_t             resolve_state [2];
  logic [1:0]              resolve_way   [2];
  logic                    resolve_owner [2];
  logic                    resolve_keyed [2];
  logic                    supersede_en  [2];
  logic [IDX_W-1:0]        supersede_idx [2];
  logic                    cand_found;
  logic [IDX_W-1:0]        cand_idx;
  logic [SET_W-1:0]        cand_set;
  logic [1:0]              cand_way;
  logic                    take_en;
  logic [IDX_W-1:0]        held_idx;
  logic [ETAG_W-1:0]       held_tag;
  flow_state_t             held_state;
  logic                    clean_en;
  logic                    release_en;
  logic [IDX_W-1:0]        clean_idx;
  logic [WINDOW_DEPTH-1:0] lane_busy;
  logic [IDX_W:0]          retire_count;
  logic                    any_busy;
  logic                    any_dirty;

  logic [3:0]              claim_due;
  logic [SET_W-1:0]        look_p1_set;
  logic                    window_due;
  logic                    resolving_due;
  logic                    owned_due;
  logic                    owned_late;
  logic                    owned_last;

  assign owned_due = window_due | resolving_due;

  fvt_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .IDX_W        (IDX_W)
  ) u_window (
    .clk           (window_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .look_keyed    (look_keyed),
    .look_key      (look_key),
    .look_set      (look_set),
    .look_match    (look_match),
    .look_set_eq   (look_set_eq),
    .alloc_idx     (alloc_idx),
    .alloc_en      (alloc_en),
    .alloc_offer   (alloc_offer),
    .alloc_key     (alloc_key),
    .alloc_sweep   (upd_is_sweep),
    .read_idx      (read_idx),
    .read_state    (read_state),
    .read_way      (read_way),
    .read_owner    (read_owner),
    .claim_set_eq  (claim_set_eq),
    .claim_mask    (claim_mask),
    .owned         (owned),
    .tick          (tick),
    .claim_due     (claim_due),
    .look_set_p1     (look_p1_set),
    .look_owned_due  (window_due),
    .look_owned_late (owned_late),
    .look_owned_last (owned_last),
    .resolve_en    (resolve_en),
    .resolve_idx   (resolve_idx),
    .resolve_state (resolve_state),
    .resolve_way   (resolve_way),
    .resolve_owner (resolve_owner),
    .resolve_keyed (resolve_keyed),
    .supersede_en  (supersede_en),
    .supersede_idx (supersede_idx),
    .cand_found    (cand_found),
    .cand_idx      (cand_idx),
    .cand_set      (cand_set),
    .cand_way      (cand_way),
    .take_en       (take_en),
    .held_idx      (held_idx),
    .held_tag      (held_tag),
    .held_state    (held_state),
    .clean_en      (clean_en),
    .release_en    (release_en),
    .clean_idx     (clean_idx),
    .lane_busy     (lane_busy),
    .retire_count  (retire_count),
    .any_busy      (any_busy),
    .any_dirty     (any_dirty)
  );

  // ===========================================================================
  // Lanes, P1 to P3
  // ===========================================================================
  logic               desc_req;
  logic               desc_bank;
  logic [ROW_W-1:0]   desc_row;
  logic               upd_req;
  logic               upd_bank;
  logic [ROW_W-1:0]   upd_row;
  logic               upd_aged_update;
  logic               upd_aged_sweep;
  logic               grant_desc;
  logic               grant_upd;
  logic               sweep_issue;
  logic               sweep_pending;
  logic               sweep_aged;
  logic               sweep_aging;
  logic [SET_W-1:0]   sweep_set;
  logic               sweep_room;
  logic               sweep_window_room;
  logic               sweep_event_room;
  logic               sweep_full;
  logic               sweep_done;
  logic               sweep_more;
  logic [SET_W-1:0]   sweep_done_set;
  logic               full_done;
  logic               full_more;
  logic [SET_W-1:0]   full_done_set;
  logic               full_wait;
  logic               full_wait_next;
  logic [SET_W-1:0]   full_wait_set;
  logic               look_found;
  logic               look_found_late;
  logic               look_found_last;
  logic               look_done;
  logic               look_more;
  logic [SET_W-1:0]   look_done_set;
  logic               lane_sweep_pending;
  logic               lane_sweep_room;
  logic               lane_sweep_aged;
  logic               lane_sweep_full;
  logic [SET_W-1:0]   lane_sweep_set;
  logic               full_issue;
  logic               new_issue;
  logic               event_push;
  logic [PEXP_W-1:0]  event_data;
  logic               event_release;
  logic               full_release;
  logic               desc_busy;
  logic               upd_busy;
  logic               stage_busy;
  logic [WORD_W-1:0]  mem_rdata [4];
  logic [4*ENTRY_W-1:0] bank_row [2];

  assign sweep_room = sweep_window_room & sweep_event_room;

  // The update lane takes a waiting full read first, then the sweep's own
  // read. A full read of a set that a look found due holds the look's window
  // entry and event slot, so it needs no room and goes ahead of every other
  // access.
  assign lane_sweep_pending = sweep_pending | full_wait;
  assign lane_sweep_room    = sweep_room | full_wait;
  assign lane_sweep_aged    = sweep_aged | full_wait;
  assign lane_sweep_full    = sweep_full | full_wait;
  assign lane_sweep_set     = full_wait ? full_wait_set : sweep_set;

  assign full_issue = sweep_issue & full_wait;
  assign new_issue  = sweep_issue & ~full_wait;

  // A lane may allocate only with an operation at P0, which for the sweep is
  // a full read
  assign alloc_offer[0] = req_head_valid;
  assign alloc_offer[1] = upd_head_valid | (lane_sweep_pending & lane_sweep_full);

  // Ways 3 to 0 of a bank, macro B above macro A
  assign bank_row[0] = {mem_rdata[1], mem_rdata[0]};
  assign bank_row[1] = {mem_rdata[3], mem_rdata[2]};

  fvt_lanes #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .IDX_W        (IDX_W),
    .AGE_LIMIT    (AGE_LIMIT)
  ) u_lanes (
    .desc_clk            (desc_lane_clk),
    .upd_clk             (upd_lane_clk),
    .rst_n               (reset_n),
    .desc_valid          (req_head_valid),
    .desc_key            (req_head[REQ_HASH_LSB +: KEY_W]),
    .desc_payload        (req_head[REQ_HASH_LSB-1:0]),
    .upd_valid           (upd_head_valid),
    .upd_key             (upd_head[PUPD_HASH_LSB +: KEY_W]),
    .upd_payload         (upd_head[PUPD_HASH_LSB-1:0]),
    .sweep_pending       (lane_sweep_pending),
    .sweep_aged          (lane_sweep_aged),
    .sweep_room          (lane_sweep_room),
    .sweep_full          (lane_sweep_full),
    .sweep_set           (lane_sweep_set),
    .tick                (tick),
    .cfg_idle_timeout    (idle_timeout),
    .cfg_reinspect_bytes (reinspect_bytes),
    .cfg_miss_verdict    (miss_verdict),
    .desc_req            (desc_req),
    .desc_bank           (desc_bank),
    .desc_row            (desc_row),
    .upd_req             (upd_req),
    .upd_bank            (upd_bank),
    .upd_row             (upd_row),
    .upd_is_sweep        (upd_is_sweep),
    .upd_aged_update     (upd_aged_update),
    .upd_aged_sweep      (upd_aged_sweep),
    .grant_desc          (grant_desc),
    .grant_upd           (grant_upd),
    .desc_pop            (req_pop),
    .upd_pop             (upd_pop),
    .sweep_issue         (sweep_issue),
    .look_keyed          (look_keyed),
    .look_key            (look_key),
    .look_set            (look_set),
    .look_match          (look_match),
    .look_set_eq         (look_set_eq),
    .alloc_idx           (alloc_idx),
    .alloc_en            (alloc_en),
    .alloc_key           (alloc_key),
    .read_idx            (read_idx),
    .read_state          (read_state),
    .read_way            (read_way),
    .read_owner          (read_owner),
    .claim_set_eq        (claim_set_eq),
    .claim_mask          (claim_mask),
    .owned               (owned),
    .claim_due           (claim_due),
    .look_set_p1         (look_p1_set),
    .resolving_due       (resolving_due),
    .resolve_en          (resolve_en),
    .resolve_idx         (resolve_idx),
    .resolve_state       (resolve_state),
    .resolve_way         (resolve_way),
    .resolve_owner       (resolve_owner),
    .resolve_keyed       (resolve_keyed),
    .supersede_en        (supersede_en),
    .supersede_idx       (supersede_idx),
    .bank_row            (bank_row),
    .rsp_valid           (rsp_valid),
    .rsp_data            (rsp_data),
    .event_push          (event_push),
    .event_data          (event_data),
    .event_release       (full_release),
    .sweep_done          (full_done),
    .sweep_more          (full_more),
    .sweep_done_set      (full_done_set),
    .desc_busy           (desc_busy),
    .upd_busy            (upd_busy),
    .stage_busy          (stage_busy)
  );

  // ===========================================================================
  // Write-back and table clear
  // ===========================================================================
  logic               wb_req;
  logic               wb_bank;
  logic               wb_half;
  logic [ROW_W-1:0]   wb_row;
  logic               wb_aged;
  logic               grant_wb;
  logic               wb_first;
  logic               wb_write_valid;
  logic               wb_write_bank;
  logic               wb_write_half;
  logic [ROW_W-1:0]   wb_write_row;
  logic [WORD_W-1:0]  wb_write_wdata;
  logic               wb_write_forced;
  logic               wb_write_done;
  logic               writeback_busy;
  logic               clearing;
  logic               clearing_next;
  logic [ROW_W-1:0]   clear_row;
  logic               clear_done;

  fvt_writeback #(
    .IDX_W     (IDX_W),
    .AGE_LIMIT (AGE_LIMIT)
  ) u_writeback (
    .clk             (writeback_clk),
    .rst_n           (reset_n),
    .cand_found      (cand_found),
    .cand_idx        (cand_idx),
    .cand_set        (cand_set),
    .cand_way        (cand_way),
    .take_en         (take_en),
    .held_idx        (held_idx),
    .held_tag        (held_tag),
    .held_state      (held_state),
    .wb_req          (wb_req),
    .wb_bank         (wb_bank),
    .wb_half         (wb_half),
    .wb_row          (wb_row),
    .wb_aged         (wb_aged),
    .wb_first        (wb_first),
    .grant_wb        (grant_wb),
    .mem_rdata       (mem_rdata),
    .wb_write_valid  (wb_write_valid),
    .wb_write_bank   (wb_write_bank),
    .wb_write_half   (wb_write_half),
    .wb_write_row    (wb_write_row),
    .wb_write_wdata  (wb_write_wdata),
    .wb_write_forced (wb_write_forced),
    .wb_write_done   (wb_write_done),
    .clean_en        (clean_en),
    .release_en      (release_en),
    .clean_idx       (clean_idx),
    .busy            (writeback_busy)
  );

  fvt_table_clear u_table_clear (
    .clk           (writeback_clk),
    .rst_n         (reset_n),
    .clearing      (clearing),
    .row           (clear_row),
    .done          (clear_done),
    .clearing_next (clearing_next)
  );

  // ===========================================================================
  // Banks
  // ===========================================================================
  logic               mem_ce    [4];
  logic               mem_we    [4];
  logic [ROW_W-1:0]   mem_addr  [4];
  logic [WORD_W-1:0]  mem_wdata;

  fvt_bank_arb u_bank_arb (
    .desc_req        (desc_req),
    .desc_bank       (desc_bank),
    .desc_row        (desc_row),
    .upd_req         (upd_req),
    .upd_bank        (upd_bank),
    .upd_row         (upd_row),
    .upd_is_sweep    (upd_is_sweep),
    .upd_aged_update (upd_aged_update),
    .upd_aged_sweep  (upd_aged_sweep),
    .sweep_aging     (sweep_aging),
    .sweep_bank      (sweep_set[KEY_BANK]),
    .wb_req          (wb_req),
    .wb_bank         (wb_bank),
    .wb_half         (wb_half),
    .wb_row          (wb_row),
    .wb_aged         (wb_aged),
    .wb_first        (wb_first),
    .wb_write_valid  (wb_write_valid),
    .wb_write_bank   (wb_write_bank),
    .wb_write_half   (wb_write_half),
    .wb_write_row    (wb_write_row),
    .wb_write_wdata  (wb_write_wdata),
    .wb_write_forced (wb_write_forced),
    .wb_write_done   (wb_write_done),
    .clearing        (clearing),
    .clear_row       (clear_row),
    .grant_desc      (grant_desc),
    .grant_upd       (grant_upd),
    .grant_wb        (grant_wb),
    .mem_ce          (mem_ce),
    .mem_we          (mem_we),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata)
  );

  fvt_sram_256x128 u_bank0_a (
    .clk   (bank_clk),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata),
    .rdata (mem_rdata[0])
  );

  fvt_sram_256x128 u_bank0_b (
    .clk   (bank_clk),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata),
    .rdata (mem_rdata[1])
  );

  fvt_sram_256x128 u_bank1_a (
    .clk   (bank_clk),
    .ce    (mem_ce[2]),
    .we    (mem_we[2]),
    .addr  (mem_addr[2]),
    .wdata (mem_wdata),
    .rdata (mem_rdata[2])
  );

  fvt_sram_256x128 u_bank1_b (
    .clk   (bank_clk),
    .ce    (mem_ce[3]),
    .we    (mem_we[3]),
    .addr  (mem_addr[3]),
    .wdata (mem_wdata),
    .rdata (mem_rdata[3])
  );

  // ===========================================================================
  // Sweep and events
  // ===========================================================================
  logic sweep_read_next;
  logic sweep_group_active_next;
  logic sweep_full_active_next;
  logic sweep_may_issue;
  logic event_room_next;

  assign sweep_may_issue = sweep_pending & sweep_room & ~full_wait;

  // A read of a new set first looks at the valid and expiry fields of its
  // row. It holds a window entry and an event slot like a full read and
  // gives them back when it finds nothing due. A set with a due way is read
  // again in full, on the same entry and slot, so that the window, the
  // update lane and the events take part only then. With the sweep switched
  // off at the look, the set is left to be read again when it resumes.
  logic sweep_on;

  assign sweep_on = sweep_en & cfg_sweep_en;

  fvt_sweep_look u_sweep_look (
    .clk            (sweep_clk),
    .rst_n          (reset_n),
    .issue          (new_issue & ~sweep_full),
    .set            (sweep_set),
    .bank_row       (bank_row),
    .tick           (tick),
    .sweep_on       (sweep_on),
    .look_set       (look_p1_set),
    .owned_due      (owned_due),
    .owned_late     (owned_late),
    .owned_last     (owned_last),
    .done           (look_done),
    .more           (look_more),
    .done_set       (look_done_set),
    .full_issue     (full_issue),
    .full_wait      (full_wait),
    .full_wait_next (full_wait_next),
    .full_set       (full_wait_set),
    .found          (look_found),
    .found_late     (look_found_late),
    .found_last     (look_found_last)
  );

  // Full reads of the update lane, from a waiting set or a set read again
  logic full_start;
  logic sweep_tick_hold;

  assign full_start = sweep_issue & lane_sweep_full;
  assign tick_hold  = look_found | full_wait | sweep_tick_hold;

  // A look and a full read end in the same cycle after their issue, and one
  // sweep read issues in a cycle, so they never end together
  assign sweep_done     = full_done | look_done;
  assign sweep_more     = look_done ? look_more : full_more;
  assign sweep_done_set = look_done ? look_done_set : full_done_set;
  assign event_release  = full_release | look_done;

  fvt_sweep u_sweep (
    .clk               (core_clk),
    .group_clk         (sweep_clk),
    .rst_n             (reset_n),
    .cfg_interval      (sweep_interval),
    .cfg_sweep_en      (sweep_en),
    .sweep_en_next     (cfg_sweep_en),
    .clear_done        (clear_done),
    .issue             (new_issue),
    .done              (sweep_done),
    .more              (sweep_more),
    .done_set          (sweep_done_set),
    .found_late        (look_found_late),
    .found_last        (look_found_last),
    .full_wait         (full_wait),
    .full_issue        (full_start),
    .full_done         (full_done),
    .pending           (sweep_pending),
    .aged              (sweep_aged),
    .aging             (sweep_aging),
    .set               (sweep_set),
    .blocked           (stat_sweep_blocked),
    .tick_hold         (sweep_tick_hold),
    .full              (sweep_full),
    .read_next         (sweep_read_next),
    .group_active_next (sweep_group_active_next),
    .full_active_next  (sweep_full_active_next)
  );

  fvt_event_buf #(
    .EVENT_DEPTH (EVENT_DEPTH)
  ) u_event_buf (
    .clk              (core_clk),
    .group_clk        (event_clk),
    .rst_n            (reset_n),
    .push             (event_push),
    .push_data        (event_data),
    .reserve_update   (upd_push),
    .reserve_sweep    (new_issue),
    .sweep_may_issue  (sweep_may_issue),
    .release_slot     (event_release),
    .push_ahead       (upd_busy),
    .exp_valid        (exp_valid),
    .exp_ready        (exp_ready),
    .exp_data         (exp_data),
    .update_room_next (event_room_next),
    .sweep_room       (sweep_event_room),
    .group_active_next(event_enable_next)
  );

  // ===========================================================================
  // Port readies
  // ===========================================================================
  // A look gives its window entry back as it ends
  logic [IDX_W:0] admit_retire_count;

  assign admit_retire_count = retire_count + (IDX_W + 1)'(look_done);

  fvt_admit #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .IDX_W        (IDX_W)
  ) u_admit (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .req_valid       (req_valid),
    .upd_valid       (upd_valid),
    .req_count_next  (req_count_next),
    .upd_count_next  (upd_count_next),
    .event_room_next (event_room_next),
    .clear_done      (clear_done),
    .sweep_may_issue (sweep_may_issue),
    .sweep_issue     (new_issue),
    .retire_count    (admit_retire_count),
    .req_ready       (req_ready),
    .upd_ready       (upd_ready),
    .sweep_room      (sweep_window_room),
    .wb_first        (wb_first)
  );

  // ===========================================================================
  // Gate enables, one cycle ahead
  // ===========================================================================
  // Each enable is a bound taken from registers and port transfers, and can
  // stay on one cycle longer than the group needs. The sweep and event
  // enables also take the sweep's issue, which follows the bank grant. A
  // look needs the sweep group alone, and the banks at its issue.
  logic queued_bound;
  logic sweep_full_next;

  assign queued_bound = req_active_bound | upd_active_bound;

  // A full read waits or issues, up to the edge after its issue
  assign sweep_full_next = sweep_full_active_next | (sweep_pending & sweep_full) | full_wait_next | full_wait;

  assign desc_lane_enable_next = req_active_bound | desc_busy;
  assign upd_lane_enable_next  = upd_active_bound | sweep_full_next | upd_busy;
  assign window_enable_next    = queued_bound | sweep_full_next | any_busy;
  assign writeback_enable_next = any_dirty | stage_busy | writeback_busy | clearing_next;
  assign sweep_enable_next     = sweep_group_active_next;
  assign bank_enable_next      = desc_lane_enable_next | upd_lane_enable_next | writeback_enable_next
                               | sweep_read_next | full_wait_next;

  // ===========================================================================
  // Status
  // ===========================================================================
  logic [5:0] occupancy;

  always_comb begin
    occupancy = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      occupancy = occupancy + 6'(lane_busy[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stat_window_occupancy <= '0;
    end else if (stat_window_occupancy != occupancy) begin
      stat_window_occupancy <= occupancy;
    end
  end

  assign stat_clear_done = clear_done;

  // Chains are stitched after placement, and test_mode only acts on the
  // top's reset synchronizers
  logic unused_scan;

  assign unused_scan = ^{test_mode, scan_in};
  assign scan_out    = '0;

endmodule

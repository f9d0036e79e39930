-- =============================================================================
-- fvt_pipeline.m : partition pipeline, window and write-back cycle model
-- =============================================================================

-- Sizes, timing and switches
const
  WAY_COUNT          : 2;
  FLOW_COUNT         : 3;
  WINDOW_DEPTH       : 4;
  EVENT_DEPTH        : 2;
  READY_MARGIN       : 2;
  AGE_LIMIT          : 2;
  SWEEP_INTERVAL     : 2;
  IDLE_TIMEOUT       : 1;
  UPDATE_TIMEOUT     : 2;
  TOMB_LIFE          : 2;
  EXPIRED_SPAN       : 2;
  EXPIRY             : 0;
  DELETES            : 0;
  DESC_WAIT_BOUND    : 10;
  UPDATE_WAIT_BOUND  : 4;
  WRITE_WAIT_BOUND   : 3;
  SWEEP_WAIT_BOUND   : 3;
  CHECK_WAITS        : 1;
  CHECK_DRAIN        : 0;
  EARLY_CLAIMS       : 0;
  FAULT              : 0;

-- Types
type
  flow_t    : scalarset(FLOW_COUNT);
  way_t     : 0..WAY_COUNT-1;
  way_ref_t : 0..WAY_COUNT;
  index_t   : 0..WINDOW_DEPTH-1;
  link_t    : 0..WINDOW_DEPTH;
  life_t    : 0..3;
  seq_t     : 0..1;
  lane_t    : enum { DESC_LANE, UPDATE_LANE };
  op_kind_t : enum { LOOKUP, SET, DELETE };
  verdict_t : enum { ALLOW, INSPECT, TOMB };
  phase_t   : enum { WRITE_IDLE, WRITE_READ_DONE };
  grant_t   : enum { NO_ACCESS, SWEEP_ACCESS, UPDATE_ACCESS, WRITE_ACCESS, DESC_ACCESS };

  data_t : record
    verdict : verdict_t;
    seq     : seq_t;
    life    : life_t;
  end;

  way_entry_t : record
    valid : boolean;
    flow  : flow_t;
    data  : data_t;
  end;

  -- A flow's state as one operation sees it
  view_t : record
    present : boolean;
    way     : way_t;
    data    : data_t;
  end;

  op_t : record
    valid  : boolean;
    kind   : op_kind_t;
    flow   : flow_t;
    seq    : seq_t;
    entry  : index_t;
    source : link_t;
    wait   : 0..15;
    -- Row and claims as captured at P2, kept only for seeded faults
    row    : array [way_t] of way_entry_t;
    seen   : array [way_t] of boolean;
  end;

  window_entry_t : record
    flow      : flow_t;
    committed : boolean;
    view      : view_t;
    dirty     : boolean;
    -- Other way of the word as seen at P3, kept only for a seeded fault
    other     : way_entry_t;
  end;

  input_t : record
    desc_valid   : boolean;
    desc_flow    : flow_t;
    update_valid : boolean;
    update_flow  : flow_t;
    update_kind  : op_kind_t;
    update_seq   : seq_t;
    tick_step    : boolean;
    event_taken  : boolean;
    sweep_start  : boolean;
  end;

  outcome_t : record
    view    : view_t;
    changed : boolean;
    victim  : way_ref_t;
    evicted : boolean;
    event   : boolean;
  end;

-- Pipeline, memory, ghost reference
var
  p1           : array [lane_t] of op_t;
  p2           : array [lane_t] of op_t;
  p3           : array [lane_t] of op_t;
  window       : array [index_t] of window_entry_t;
  window_used  : 0..WINDOW_DEPTH;
  sram         : array [way_t] of way_entry_t;

  write_phase  : phase_t;
  write_wait   : 0..15;
  sweep_due    : boolean;
  sweep_wait   : 0..15;
  sweep_s2     : boolean;
  sweep_s3     : boolean;
  sweep_claim  : array [way_t] of boolean;
  sweep_held   : 0..WAY_COUNT-1;

  event_used   : 0..EVENT_DEPTH;
  reserved     : 0..EVENT_DEPTH;
  window_low   : boolean;
  upd_ready    : boolean;
  clock_next   : boolean;

  reference    : array [way_t] of way_entry_t;

-- =============================================================================
-- Time
-- =============================================================================

-- Expiry is held as the life left, one more than the ticks until expiry:
-- 1 is expired this tick and 0 expired a tick ago.  A tick lowers every
-- copy at once, which is what the stored expiry and tick_now do together.

function expired(data : data_t) : boolean;
begin
  return data.life <= 1;
end;

function life(data : data_t) : 0..3;
begin
  if expired(data) then
    return 0;
  end;
  return data.life - 1;
end;

function deadline(timeout : 1..2) : life_t;
begin
  return timeout + 1;
end;

-- =============================================================================
-- Window and claims
-- =============================================================================

-- Committed entry that holds a way for its flow
function holds_way(i : index_t; w : way_t) : boolean;
begin
  return i < window_used & window[i].committed & window[i].view.present & window[i].view.way = w;
end;

function claimed_by_other(w : way_t; flow : flow_t) : boolean;
begin
  if sweep_claim[w] then
    return true;
  end;
  for i : index_t do
    if holds_way(i, w) then
      if window[i].flow != flow then
        return true;
      end;
    end;
  end;
  return false;
end;

function youngest_live(flow : flow_t) : link_t;
var found : link_t;
begin
  found := WINDOW_DEPTH;
  for i : index_t do
    if i < window_used then
      if window[i].flow = flow then
        found := i;
      end;
    end;
  end;
  return found;
end;

function newest_committed(flow : flow_t) : link_t;
var found : link_t;
begin
  found := WINDOW_DEPTH;
  for i : index_t do
    if i < window_used then
      if window[i].flow = flow & window[i].committed then
        found := i;
      end;
    end;
  end;
  return found;
end;

function referenced(i : index_t) : boolean;
begin
  for l : lane_t do
    if p2[l].valid then
      if p2[l].source = i then
        return true;
      end;
    end;
    if p3[l].valid then
      if p3[l].source = i then
        return true;
      end;
    end;
  end;
  return false;
end;

function free_entries() : 0..WINDOW_DEPTH;
begin
  return WINDOW_DEPTH - window_used;
end;

function unreserved_slots() : 0..EVENT_DEPTH;
begin
  return EVENT_DEPTH - event_used - reserved;
end;

function write_pending() : boolean;
begin
  if exists w : way_t do sweep_claim[w] end then
    return true;
  end;
  return exists i : index_t do i < window_used & window[i].dirty end;
end;

-- =============================================================================
-- Table rules
-- =============================================================================

-- What the row shows for a flow: its way, unless another flow or the
-- sweep has claimed that way.
function row_view(row : array [way_t] of way_entry_t; flow : flow_t; mask : array [way_t] of boolean) : view_t;
var view : view_t;
begin
  view.present := false;
  undefine view.way;
  undefine view.data;
  for w : way_t do
    if row[w].valid & !mask[w] then
      if row[w].flow = flow then
        view.present := true;
        view.way := w;
        view.data := row[w].data;
      end;
    end;
  end;
  return view;
end;

function claim_mask(flow : flow_t) : array [way_t] of boolean;
var mask : array [way_t] of boolean;
begin
  for w : way_t do
    mask[w] := claimed_by_other(w, flow);
  end;
  return mask;
end;

-- Victim choice: the lowest invalid way, then the lowest expired tombstone,
-- then the live way with the least life left.  A claimed way is never
-- taken by any of the three.
function choose_victim(row : array [way_t] of way_entry_t; mask : array [way_t] of boolean) : way_ref_t;
var best : way_ref_t;
begin
  -- Fault 3 lets the first two choices take a claimed way
  for w : way_t do
    if !row[w].valid & (!mask[w] | FAULT = 3) then
      return w;
    end;
  end;
  for w : way_t do
    if row[w].valid & (!mask[w] | FAULT = 3) then
      if row[w].data.verdict = TOMB & expired(row[w].data) then
        return w;
      end;
    end;
  end;
  best := WAY_COUNT;
  for w : way_t do
    if row[w].valid & !mask[w] then
      if row[w].data.verdict != TOMB then
        if best = WAY_COUNT then
          best := w;
        elsif life(row[w].data) < life(row[best].data) then
          best := w;
        end;
      end;
    end;
  end;
  return best;
end;

-- One operation applied to the state that it sees
function apply(kind : op_kind_t; seq : seq_t; input : view_t;
               row : array [way_t] of way_entry_t; mask : array [way_t] of boolean) : outcome_t;
var result : outcome_t;
begin
  result.view := input;
  result.changed := false;
  result.victim := WAY_COUNT;
  result.evicted := false;
  result.event := false;

  -- Descriptor: hit on a live, unexpired way
  if kind = LOOKUP then
    if input.present then
      if input.data.verdict != TOMB & !expired(input.data) then
        if input.data.verdict = INSPECT then
          result.view.data.verdict := ALLOW;
        end;
        result.view.data.life := deadline(IDLE_TIMEOUT);
        result.changed := true;
      end;
    end;

  -- Update of a present flow: applied only if its seq is newer
  elsif input.present then
    if seq != input.data.seq then
      result.view.data.seq := seq;
      if kind = DELETE then
        result.view.data.verdict := TOMB;
        result.view.data.life := deadline(TOMB_LIFE);
      else
        result.view.data.verdict := INSPECT;
        result.view.data.life := deadline(UPDATE_TIMEOUT);
      end;
      result.changed := true;
    end;

  -- Install of an absent flow
  elsif kind = SET then
    result.victim := choose_victim(row, mask);
    if result.victim = WAY_COUNT then
      result.event := true;
    else
      if row[result.victim].valid then
        result.evicted := row[result.victim].data.verdict != TOMB;
        result.event := result.evicted;
      end;
      result.view.present := true;
      result.view.way := result.victim;
      result.view.data.verdict := INSPECT;
      result.view.data.seq := seq;
      result.view.data.life := deadline(UPDATE_TIMEOUT);
      result.changed := true;
    end;
  end;
  return result;
end;

function same_view(a : view_t; b : view_t) : boolean;
begin
  if a.present != b.present then
    return false;
  end;
  if !a.present then
    return true;
  end;
  return a.way = b.way & a.data = b.data;
end;

-- What the implementation holds for a flow: its newest committed window
-- entry, else its unclaimed way in the SRAM.
function held_view(flow : flow_t) : view_t;
var i : link_t;
begin
  i := newest_committed(flow);
  if i < WINDOW_DEPTH then
    return window[i].view;
  end;
  return row_view(sram, flow, claim_mask(flow));
end;

function reference_view(flow : flow_t) : view_t;
var none : array [way_t] of boolean;
begin
  for w : way_t do
    none[w] := false;
  end;
  return row_view(reference, flow, none);
end;

-- =============================================================================
-- Procedures
-- =============================================================================

procedure clear_op(var op : op_t);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.flow;
  undefine op.seq;
  undefine op.entry;
  undefine op.source;
  undefine op.wait;
  undefine op.row;
  undefine op.seen;
end;

-- Waits are counted to their bound when the bounds are checked, and
-- otherwise only as far as arbitration needs.
procedure count_wait(var wait : 0..15; limit : 0..15);
begin
  if CHECK_WAITS = 1 then
    wait := wait + 1;
  elsif wait < limit then
    wait := wait + 1;
  end;
end;

procedure age(var data : data_t);
begin
  if data.life > 0 then
    data.life := data.life - 1;
  end;
end;

procedure tick_all();
begin
  for w : way_t do
    if sram[w].valid then
      age(sram[w].data);
    end;
    if reference[w].valid then
      age(reference[w].data);
    end;
  end;
  for i : index_t do
    if i < window_used then
      if window[i].committed then
        if window[i].view.present then
          age(window[i].view.data);
          if FAULT = 1 then
            if window[i].other.valid then
              age(window[i].other.data);
            end;
          end;
        end;
      end;
    end;
  end;
  if FAULT = 2 then
    for l : lane_t do
      if p3[l].valid then
        for w : way_t do
          if p3[l].row[w].valid then
            age(p3[l].row[w].data);
          end;
        end;
      end;
    end;
  end;
end;

-- One event slot is kept for an update that the port may take under the
-- registered upd_ready.
function promised_slots() : 0..1;
begin
  -- Fault 5 keeps no slot
  if upd_ready & FAULT != 5 then
    return 1;
  end;
  return 0;
end;

procedure push_event();
begin
  assert event_used < EVENT_DEPTH "event buffer overflow";
  event_used := event_used + 1;
end;

procedure retire(i : index_t);
begin
  for j : index_t do
    if j >= i & j < WINDOW_DEPTH - 1 then
      window[j] := window[j + 1];
    end;
  end;
  undefine window[WINDOW_DEPTH - 1];
  window_used := window_used - 1;

  -- Entry numbers held by the operations in flight
  for l : lane_t do
    if p2[l].valid then
      if p2[l].entry > i then
        p2[l].entry := p2[l].entry - 1;
      end;
      if p2[l].source < WINDOW_DEPTH & p2[l].source > i then
        p2[l].source := p2[l].source - 1;
      end;
    end;
    if p3[l].valid then
      if p3[l].entry > i then
        p3[l].entry := p3[l].entry - 1;
      end;
      if p3[l].source < WINDOW_DEPTH & p3[l].source > i then
        p3[l].source := p3[l].source - 1;
      end;
    end;
  end;
end;

-- P3: the descriptor commits, then the update of the same cycle
procedure commit(lane : lane_t; early : array [way_t] of boolean);
var op : op_t;
    input : view_t;
    expect : view_t;
    row : array [way_t] of way_entry_t;
    mask : array [way_t] of boolean;
    result : outcome_t;
    truth : outcome_t;
begin
  op := p3[lane];

  -- Window order is P3 order
  for i : index_t do
    if i < op.entry then
      assert window[i].committed "commit out of window order";
    end;
  end;
  assert !window[op.entry].committed "entry committed twice";

  -- Row as captured at P2, which equals the SRAM now since the write of
  -- the capture edge was forwarded.  Fault 2 drops that forwarding.
  if FAULT = 2 then
    row := op.row;
  else
    row := sram;
  end;

  -- Claims as of this cycle.  Fault 4 uses those seen at P2, and the
  -- early variant gives the update only those of the cycle start.
  if FAULT = 4 then
    mask := op.seen;
  elsif EARLY_CLAIMS = 1 & lane = UPDATE_LANE then
    mask := early;
  else
    mask := claim_mask(op.flow);
  end;

  if op.source < WINDOW_DEPTH then
    assert window[op.source].committed "source entry not committed";
    input := window[op.source].view;
  else
    input := row_view(row, op.flow, mask);
  end;

  -- Data: the state used equals the reference state of the flow
  expect := reference_view(op.flow);
  if !same_view(input, expect) then
    error "operation sees a state other than the reference";
  end;

  result := apply(op.kind, op.seq, input, row, mask);
  truth := apply(op.kind, op.seq, expect, reference, mask);
  if result.victim != truth.victim | result.event != truth.event then
    error "victim choice differs from the reference";
  end;

  cover FLOW_COUNT <= WAY_COUNT | result.evicted "live flow evicted";
  cover FLOW_COUNT <= WAY_COUNT | (op.kind = SET & !input.present & result.victim = WAY_COUNT)
    "install rejected, every way claimed";
  cover op.kind = SET & !input.present & result.victim < WAY_COUNT & mask[0] "install beside a claimed way";
  cover op.kind = LOOKUP & op.source < WINDOW_DEPTH "descriptor took state from window";

  -- Reference table
  if truth.view.present then
    reference[truth.view.way].valid := true;
    reference[truth.view.way].flow := op.flow;
    reference[truth.view.way].data := truth.view.data;
  elsif expect.present then
    error "flow left the table by an update";
  end;

  -- Window entry
  window[op.entry].committed := true;
  window[op.entry].view := result.view;
  window[op.entry].dirty := result.changed;
  if FAULT = 1 & result.view.present then
    window[op.entry].other := row[1 - result.view.way];
  end;

  -- A changed state supersedes the older entries of its flow
  if result.changed then
    for i : index_t do
      if i < op.entry & window[i].flow = op.flow then
        window[i].dirty := false;
      end;
    end;
  end;

  -- Event for an evicted flow or a rejected install
  if op.kind != LOOKUP then
    if result.event then
      push_event();
    end;
    reserved := reserved - 1;
  end;

  clear_op(p3[lane]);
end;

-- Sweep decision, one stage after its row data, like P3
procedure sweep_decide();
var slot_used : boolean;
    claimed : boolean;
    skipped : boolean;
begin
  slot_used := false;
  skipped := false;
  for w : way_t do
    claimed := sweep_claim[w] | exists i : index_t do holds_way(i, w) end;
    if !claimed then
      if sram[w].valid != reference[w].valid then
        error "sweep row differs from the reference";
      end;
    end;
    if sram[w].valid & !claimed then
      if sram[w].flow != reference[w].flow | sram[w].data != reference[w].data then
        error "sweep row differs from the reference";
      end;
      if expired(sram[w].data) then
        sweep_claim[w] := true;
        reference[w].valid := false;
        undefine reference[w].flow;
        undefine reference[w].data;
        if sram[w].data.verdict != TOMB then
          if !slot_used then
            push_event();
            slot_used := true;
          else
            sweep_held := sweep_held + 1;
          end;
        end;
      end;
    end;
    if sram[w].valid & claimed then
      skipped := skipped | expired(sram[w].data);
    end;
  end;
  cover EXPIRY = 0 | sweep_held > 0 "sweep holds an event";
  cover EXPIRY = 0 | skipped "sweep skips an expired claimed way";
  reserved := reserved - 1;
end;

-- Write-back word: the row overlaid with the newest committed state of
-- each claimed way, and the ways freed by the sweep.
function write_word() : array [way_t] of way_entry_t;
var word : array [way_t] of way_entry_t;
begin
  word := sram;
  for w : way_t do
    if sweep_claim[w] then
      word[w].valid := false;
      undefine word[w].flow;
      undefine word[w].data;
    end;
    for i : index_t do
      if holds_way(i, w) then
        word[w].valid := true;
        word[w].flow := window[i].flow;
        word[w].data := window[i].view.data;
      end;
    end;
  end;
  return word;
end;

-- =============================================================================
-- Initial state: table cleared
-- =============================================================================

startstate
begin
  for l : lane_t do
    clear_op(p1[l]);
    clear_op(p2[l]);
    clear_op(p3[l]);
  end;
  undefine window;
  window_used := 0;
  for w : way_t do
    sram[w].valid := false;
    undefine sram[w].flow;
    undefine sram[w].data;
    reference[w].valid := false;
    undefine reference[w].flow;
    undefine reference[w].data;
    sweep_claim[w] := false;
  end;
  write_phase := WRITE_IDLE;
  write_wait := 0;
  sweep_due := false;
  sweep_wait := 0;
  sweep_s2 := false;
  sweep_s3 := false;
  sweep_held := 0;
  event_used := 0;
  reserved := 0;
  window_low := false;
  upd_ready := true;
  clock_next := true;
end;

-- =============================================================================
-- One clock cycle
-- =============================================================================

function tick_allowed() : boolean;
begin
  -- An expired way must be swept before its age wraps, and the prescaler
  -- pauses while the sweep holds an event.
  if sweep_held > 0 | EXPIRY = 0 then
    return false;
  end;
  return !(exists w : way_t do
             reference[w].valid & reference[w].data.life + EXPIRED_SPAN <= 2
           end);
end;

function side_allowed(tick_step : boolean; event_taken : boolean; sweep_start : boolean) : boolean;
begin
  return (!tick_step | tick_allowed()) &
         (!event_taken | event_used > 0) &
         (!sweep_start | !sweep_due);
end;

procedure clock();
var
  desc_hit     : boolean;
  desc_source  : link_t;
  desc_read    : boolean;
  update_read  : boolean;
  write_access : boolean;
  sweep_read   : boolean;
  aged_sweep   : boolean;
  aged_update  : boolean;
  aged_write   : boolean;
  grant        : grant_t;
  desc_go      : boolean;
  update_go    : boolean;
  do_write     : boolean;
  word         : array [way_t] of way_entry_t;
  before       : array [index_t] of boolean;
  claims_before : array [way_t] of boolean;
  seen_at_p2   : array [lane_t] of array [way_t] of boolean;
  early        : array [way_t] of boolean;
  update_source : link_t;
  stale_row    : array [way_t] of way_entry_t;
  new_entry    : index_t;
  done         : boolean;
  count        : 0..2;
begin
  -- P1: window match of both lanes and bank requests
  desc_hit := false;
  desc_source := WINDOW_DEPTH;
  desc_read := false;
  if p1[DESC_LANE].valid then
    desc_source := youngest_live(p1[DESC_LANE].flow);
    desc_hit := desc_source < WINDOW_DEPTH;
    desc_read := !desc_hit;
  end;
  update_read := p1[UPDATE_LANE].valid;
  write_access := write_pending() | write_phase = WRITE_READ_DONE;
  sweep_read := sweep_due & sweep_held = 0 & unreserved_slots() > promised_slots();

  aged_sweep := sweep_read & sweep_wait >= SWEEP_INTERVAL;
  aged_update := update_read & p1[UPDATE_LANE].wait >= AGE_LIMIT;
  aged_write := write_access & write_wait >= AGE_LIMIT;

  -- Bank arbitration, one access per cycle
  if aged_sweep then
    grant := SWEEP_ACCESS;
  elsif aged_update then
    grant := UPDATE_ACCESS;
  elsif aged_write then
    grant := WRITE_ACCESS;
  elsif write_access & window_low then
    grant := WRITE_ACCESS;
  elsif desc_read then
    grant := DESC_ACCESS;
  elsif update_read then
    grant := UPDATE_ACCESS;
  elsif write_access then
    grant := WRITE_ACCESS;
  elsif sweep_read then
    grant := SWEEP_ACCESS;
  else
    grant := NO_ACCESS;
  end;
  cover aged_sweep & (desc_read | update_read) "aged sweep read goes first";
  cover aged_update & desc_read "aged update read goes first";
  cover aged_write & (desc_read | update_read) "aged write-back goes first";
  cover write_access & window_low & desc_read "write-back ahead of reads at low window";

  desc_go := p1[DESC_LANE].valid & (desc_hit | grant = DESC_ACCESS);
  update_go := p1[UPDATE_LANE].valid & grant = UPDATE_ACCESS;
  count := 0;
  if desc_go then count := count + 1; end;
  if update_go then count := count + 1; end;
  assert count <= free_entries() "window overflow";
  cover count = 2 & p1[DESC_LANE].flow = p1[UPDATE_LANE].flow "descriptor and update of one flow enter together";

  -- Write-back word from the state of this cycle.  Fault 1 writes at once
  -- and takes the other way of the word from the row copy seen at P3.
  do_write := grant = WRITE_ACCESS & (write_phase = WRITE_READ_DONE | FAULT = 1);
  if do_write then
    word := write_word();
    if FAULT = 1 then
      for i : index_t do
        if i < window_used then
          if window[i].dirty & window[i].view.present then
            word[1 - window[i].view.way] := window[i].other;
          end;
        end;
      end;
    end;
  end;
  for i : index_t do
    before[i] := i < window_used;
    if before[i] then
      before[i] := window[i].committed;
    end;
  end;
  for w : way_t do
    claims_before[w] := sweep_claim[w];
  end;
  for l : lane_t do
    if p2[l].valid & FAULT = 4 then
      seen_at_p2[l] := claim_mask(p2[l].flow);
    else
      undefine seen_at_p2[l];
    end;
  end;

  -- Claims as the cycle starts, and, for fault 7, the update's match
  -- without the descriptor that takes its entry in this cycle
  if p3[UPDATE_LANE].valid & EARLY_CLAIMS = 1 then
    early := claim_mask(p3[UPDATE_LANE].flow);
  else
    undefine early;
  end;
  if p1[UPDATE_LANE].valid & FAULT = 7 then
    update_source := youngest_live(p1[UPDATE_LANE].flow);
  else
    undefine update_source;
  end;

  -- P3 and the sweep decision
  assert !(sweep_s3 & p3[UPDATE_LANE].valid) "sweep decision shares a cycle with an update";
  if sweep_s3 then
    sweep_decide();
  end;
  if p3[DESC_LANE].valid then
    commit(DESC_LANE, early);
  end;
  if p3[UPDATE_LANE].valid then
    commit(UPDATE_LANE, early);
  end;

  -- SRAM write lands; entries whose state it carried are clean
  stale_row := sram;
  if do_write then
    cover p2[DESC_LANE].valid | p2[UPDATE_LANE].valid "write forwarded into P2 capture";
    sram := word;
    for i : index_t do
      if before[i] then
        window[i].dirty := false;
      end;
    end;
    for w : way_t do
      if claims_before[w] then
        sweep_claim[w] := false;
      end;
    end;
    write_phase := WRITE_IDLE;
    write_wait := 0;
  elsif grant = WRITE_ACCESS then
    write_phase := WRITE_READ_DONE;
    write_wait := 0;
  elsif write_access then
    assert CHECK_WAITS = 0 | write_wait + 1 < WRITE_WAIT_BOUND "write-back waits too long";
    count_wait(write_wait, AGE_LIMIT);
  end;

  -- P2 to P3: the row is captured with the write of this edge forwarded
  p3 := p2;
  for l : lane_t do
    if p3[l].valid then
      if FAULT = 2 then
        p3[l].row := stale_row;
      end;
      if FAULT = 4 then
        p3[l].seen := seen_at_p2[l];
      end;
    end;
  end;
  sweep_s3 := sweep_s2;
  sweep_s2 := false;

  -- P1 to P2: the descriptor is the older of the two
  for l : lane_t do
    clear_op(p2[l]);
  end;
  if desc_go then
    new_entry := window_used;
    window[new_entry].flow := p1[DESC_LANE].flow;
    window[new_entry].committed := false;
    undefine window[new_entry].view;
    window[new_entry].dirty := false;
    undefine window[new_entry].other;
    window_used := window_used + 1;
    p2[DESC_LANE] := p1[DESC_LANE];
    p2[DESC_LANE].entry := new_entry;
    p2[DESC_LANE].source := desc_source;
    undefine p2[DESC_LANE].wait;
    clear_op(p1[DESC_LANE]);
  elsif p1[DESC_LANE].valid then
    assert CHECK_WAITS = 0 | p1[DESC_LANE].wait + 1 < DESC_WAIT_BOUND "descriptor waits too long";
    count_wait(p1[DESC_LANE].wait, 0);
  end;
  if update_go then
    p2[UPDATE_LANE] := p1[UPDATE_LANE];
    if FAULT = 7 then
      p2[UPDATE_LANE].source := update_source;
    else
      p2[UPDATE_LANE].source := youngest_live(p1[UPDATE_LANE].flow);
    end;
    new_entry := window_used;
    window[new_entry].flow := p1[UPDATE_LANE].flow;
    window[new_entry].committed := false;
    undefine window[new_entry].view;
    window[new_entry].dirty := false;
    undefine window[new_entry].other;
    window_used := window_used + 1;
    p2[UPDATE_LANE].entry := new_entry;
    undefine p2[UPDATE_LANE].wait;
    clear_op(p1[UPDATE_LANE]);
  elsif p1[UPDATE_LANE].valid then
    assert CHECK_WAITS = 0 | p1[UPDATE_LANE].wait + 1 < UPDATE_WAIT_BOUND "update waits too long";
    count_wait(p1[UPDATE_LANE].wait, AGE_LIMIT);
  end;

  -- Sweep read, with its event slot reserved
  if grant = SWEEP_ACCESS then
    sweep_s2 := true;
    sweep_due := false;
    sweep_wait := 0;
    reserved := reserved + 1;
  elsif sweep_read then
    assert CHECK_WAITS = 0 | sweep_wait + 1 < SWEEP_WAIT_BOUND "sweep read waits too long";
    count_wait(sweep_wait, SWEEP_INTERVAL);
  end;
  -- A held sweep event takes a slot left after the one promised to the
  -- port by upd_ready, which stays low until the event is passed on.
  if sweep_held > 0 & unreserved_slots() > promised_slots() then
    push_event();
    sweep_held := sweep_held - 1;
  end;

  -- Retire entries that are committed, clean and no longer referenced
  done := false;
  for n : index_t do
    if !done then
      done := true;
      for i : index_t do
        if done & i < window_used then
          if window[i].committed & !window[i].dirty & !referenced(i) then
            retire(i);
            done := false;
          end;
        end;
      end;
    end;
  end;

end;

-- Port side of the cycle edge: inputs are taken under the readies
-- registered at the previous edge, then the readies are registered again.
procedure take_inputs(input : input_t);
var count : 0..2;
begin
  if input.sweep_start then
    sweep_due := true;
  end;
  if input.event_taken then
    event_used := event_used - 1;
  end;

  -- A request is taken only into a free P1 register; one that finds it
  -- busy is offered again later.
  if input.desc_valid & !p1[DESC_LANE].valid then
    p1[DESC_LANE].valid := true;
    p1[DESC_LANE].kind := LOOKUP;
    p1[DESC_LANE].flow := input.desc_flow;
    p1[DESC_LANE].seq := 0;
    p1[DESC_LANE].wait := 0;
  end;
  if input.update_valid & !p1[UPDATE_LANE].valid then
    p1[UPDATE_LANE].valid := true;
    p1[UPDATE_LANE].kind := input.update_kind;
    p1[UPDATE_LANE].flow := input.update_flow;
    p1[UPDATE_LANE].seq := input.update_seq;
    p1[UPDATE_LANE].wait := 0;
    reserved := reserved + 1;
  end;

  if input.tick_step then
    tick_all();
  end;

  count := 0;
  for l : lane_t do
    if p1[l].valid then
      count := count + 1;
    end;
  end;
  window_low := free_entries() < count + READY_MARGIN;
  upd_ready := !window_low & unreserved_slots() > 0 & sweep_held = 0;
  clock_next := true;
end;

rule "clock edge"
  clock_next
==>
begin
  clock();
  clock_next := false;
end;

-- Inputs of one cycle: a descriptor, an update, a tick, the event port
-- taking an event, and the sweep interval ending.
ruleset tick_step : boolean; event_taken : boolean; sweep_start : boolean do

  rule "inputs, none"
    !clock_next & side_allowed(tick_step, event_taken, sweep_start)
  ==>
  var input : input_t;
  begin
    input.desc_valid := false;
    undefine input.desc_flow;
    input.update_valid := false;
    undefine input.update_flow;
    undefine input.update_kind;
    undefine input.update_seq;
    input.tick_step := tick_step;
    input.event_taken := event_taken;
    input.sweep_start := sweep_start;
    take_inputs(input);
  end;

  ruleset d : flow_t do
    rule "inputs, descriptor"
      !clock_next & side_allowed(tick_step, event_taken, sweep_start) & !window_low
    ==>
    var input : input_t;
    begin
      input.desc_valid := true;
      input.desc_flow := d;
      input.update_valid := false;
      undefine input.update_flow;
      undefine input.update_kind;
      undefine input.update_seq;
      input.tick_step := tick_step;
      input.event_taken := event_taken;
      input.sweep_start := sweep_start;
      take_inputs(input);
    end;
  end;

  ruleset u : flow_t; k : op_kind_t; q : seq_t do
    rule "inputs, update"
      !clock_next & side_allowed(tick_step, event_taken, sweep_start) & upd_ready &
      (k = SET | (k = DELETE & DELETES = 1))
    ==>
    var input : input_t;
    begin
      input.desc_valid := false;
      undefine input.desc_flow;
      input.update_valid := true;
      input.update_flow := u;
      input.update_kind := k;
      input.update_seq := q;
      input.tick_step := tick_step;
      input.event_taken := event_taken;
      input.sweep_start := sweep_start;
      take_inputs(input);
    end;
  end;

  ruleset d : flow_t; u : flow_t; k : op_kind_t; q : seq_t do
    rule "inputs, descriptor and update"
      !clock_next & side_allowed(tick_step, event_taken, sweep_start) & upd_ready &
      (k = SET | (k = DELETE & DELETES = 1))
    ==>
    var input : input_t;
    begin
      input.desc_valid := true;
      input.desc_flow := d;
      input.update_valid := true;
      input.update_flow := u;
      input.update_kind := k;
      input.update_seq := q;
      input.tick_step := tick_step;
      input.event_taken := event_taken;
      input.sweep_start := sweep_start;
      take_inputs(input);
    end;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

function data_holds(flow : flow_t) : boolean;
var held : view_t;
    expect : view_t;
begin
  held := held_view(flow);
  expect := reference_view(flow);
  return same_view(held, expect);
end;

invariant "data: window and SRAM hold the reference state"
  forall f : flow_t do
    data_holds(f)
  end;

invariant "ownership: one flow per way"
  forall w : way_t do
    forall i : index_t do
      forall j : index_t do
        (holds_way(i, w) & holds_way(j, w)) -> window[i].flow = window[j].flow
      end
    end &
    !(sweep_claim[w] & exists i : index_t do holds_way(i, w) end)
  end;

invariant "ownership: one way per flow in the reference"
  forall v : way_t do
    forall w : way_t do
      (v < w & reference[v].valid & reference[w].valid) -> reference[v].flow != reference[w].flow
    end
  end;

liveness "pipeline drains"
  CHECK_DRAIN = 0 |
  window_used = 0 & !write_pending() & !sweep_s2 & !sweep_s3 & write_phase = WRITE_IDLE &
  (forall l : lane_t do !p1[l].valid & !p2[l].valid & !p3[l].valid end);

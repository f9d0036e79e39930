-- =============================================================================
-- fvt_message.m : flow table update and expiry message model
-- =============================================================================

-- Sizes and switches
const
  WAY_COUNT           : 2;
  FLOW_COUNT          : 3;
  FLIGHT_DEPTH        : 2;
  EVENT_DEPTH         : 1;
  SEQ_SPAN            : 3;
  MALFORMED           : 1;
  LATE_AFTER_REMOVAL  : 0;
  LATE_PAST_TOMBSTONE : 0;
  FAULT               : 0;

-- Every seq is held as its age, the distance back from the newest seq that
-- the flow's source has issued.  The 4-bit rule depends only on the
-- difference of two seqs modulo 16, so it reads the same on ages, and the
-- sixteen rotations of one history become one state.
type
  flow_t    : scalarset(FLOW_COUNT);
  way_t     : 0..WAY_COUNT-1;
  age_t     : 0..15;
  slot_t    : 0..FLIGHT_DEPTH-1;
  count_t   : 0..FLIGHT_DEPTH;
  kind_t    : enum { SET, DELETE };
  outcome_t : enum { OTHER, REJECTED, TOMB_REUSED, EXPIRED_EVICTED, LIVE_EVICTED };

  update_t : record
    age  : age_t;
    kind : kind_t;
  end;

  accepted_t : record
    valid : boolean;
    flow  : flow_t;
    age   : age_t;
    kind  : kind_t;
  end;

  way_entry_t : record
    valid   : boolean;
    flow    : flow_t;
    tomb    : boolean;
    age     : age_t;
    expired : boolean;
  end;

  event_t : record
    flow    : flow_t;
    evicted : boolean;
  end;

  seen_t : record
    valid : boolean;
    age   : age_t;
    kind  : kind_t;
  end;

-- Sources, partition and ghost state
var
  flight      : array [flow_t] of array [slot_t] of update_t;
  flight_used : array [flow_t] of count_t;

  accepted    : accepted_t;
  table       : array [way_t] of way_entry_t;
  sweep_busy  : boolean;
  sweep_held  : 0..WAY_COUNT-1;
  held        : array [way_t] of event_t;
  events      : array [0..EVENT_DEPTH-1] of event_t;
  event_used  : 0..EVENT_DEPTH;
  reserved    : 0..EVENT_DEPTH;

  processed   : array [flow_t] of seen_t;
  owed        : array [flow_t] of 0..WAY_COUNT+1;
  hazard      : boolean;

-- =============================================================================
-- Functions
-- =============================================================================

-- Rule of the table: newer when (new - old) mod 16 lies in 1 to 7
function seq_newer(new_age : age_t; old_age : age_t) : boolean;
var distance : 0..15;
begin
  distance := (old_age + 16 - new_age) % 16;
  return distance >= 1 & distance <= 7;
end;

function truly_newer(new_age : age_t; old_age : age_t) : boolean;
begin
  return new_age < old_age;
end;

function present_way(flow : flow_t) : 0..WAY_COUNT;
begin
  for w : way_t do
    if table[w].valid then
      if table[w].flow = flow then
        return w;
      end;
    end;
  end;
  return WAY_COUNT;
end;

function unreserved_slots() : 0..EVENT_DEPTH;
begin
  return EVENT_DEPTH - event_used - reserved;
end;

-- Update of the flow still on its way that is older than the given age
function older_in_flight(flow : flow_t; age : age_t) : boolean;
begin
  for s : slot_t do
    if s < flight_used[flow] then
      if flight[flow][s].age > age then
        return true;
      end;
    end;
  end;
  if accepted.valid then
    if accepted.flow = flow & accepted.age > age then
      return true;
    end;
  end;
  return false;
end;

-- Victim choice for an install, in the order of the update rules.
-- Remaining life among live ways is not modelled, so any live way may be
-- chosen when none has expired.
function first_invalid() : 0..WAY_COUNT;
begin
  for w : way_t do
    if !table[w].valid then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

-- Fault 1 lets an unexpired tombstone be reused
function first_free_tomb() : 0..WAY_COUNT;
begin
  for w : way_t do
    if table[w].valid & table[w].tomb & (table[w].expired | FAULT = 1) then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function first_expired_live() : 0..WAY_COUNT;
begin
  for w : way_t do
    if table[w].valid & !table[w].tomb & table[w].expired then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function live_way_exists() : boolean;
begin
  return exists w : way_t do table[w].valid & !table[w].tomb end;
end;

function victim_exists() : boolean;
begin
  return first_invalid() < WAY_COUNT | first_free_tomb() < WAY_COUNT | live_way_exists();
end;

function victim_allowed(victim : way_t) : boolean;
begin
  if first_invalid() < WAY_COUNT then
    return victim = first_invalid();
  end;
  if first_free_tomb() < WAY_COUNT then
    return victim = first_free_tomb();
  end;
  if first_expired_live() < WAY_COUNT then
    return victim = first_expired_live();
  end;
  return table[victim].valid & !table[victim].tomb;
end;

-- The commit rule is split by victim way, and only its first instance
-- fires when the update installs nothing.
function choice_allowed(victim : way_t) : boolean;
begin
  if present_way(accepted.flow) < WAY_COUNT | accepted.kind = DELETE | !victim_exists() then
    return victim = 0;
  end;
  return victim_allowed(victim);
end;

-- Source rule: the updates of a flow on their way and the newest one that
-- has reached the table lie within SEQ_SPAN consecutive seqs.
function span_allows(flow : flow_t) : boolean;
begin
  for s : slot_t do
    if s < flight_used[flow] then
      if flight[flow][s].age + 1 >= SEQ_SPAN then
        return false;
      end;
    end;
  end;
  if accepted.valid then
    if accepted.flow = flow & accepted.age + 1 >= SEQ_SPAN then
      return false;
    end;
  end;
  if processed[flow].valid then
    if processed[flow].age + 1 >= SEQ_SPAN then
      return false;
    end;
  end;
  return true;
end;

function queued_events(flow : flow_t) : 0..WAY_COUNT+1;
var count : 0..WAY_COUNT+1;
begin
  count := 0;
  for i : 0..EVENT_DEPTH-1 do
    if i < event_used then
      if events[i].flow = flow then
        count := count + 1;
      end;
    end;
  end;
  for i : way_t do
    if i < sweep_held then
      if held[i].flow = flow then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- =============================================================================
-- Procedures
-- =============================================================================

procedure grow_age(var age : age_t);
begin
  assert age < 15 "history longer than the model tracks";
  age := age + 1;
end;

procedure push_event(flow : flow_t; evicted : boolean);
begin
  assert event_used < EVENT_DEPTH "event buffer overflow";
  events[event_used].flow := flow;
  events[event_used].evicted := evicted;
  event_used := event_used + 1;
end;

-- A flow that leaves the table keeps no seq, and an older update that
-- commits later installs it again.  The sources must keep that from
-- happening, so the history stops there unless LATE_AFTER_REMOVAL lets it
-- go on after an event (1) or after a delete of an absent flow (2).
procedure depart(flow : flow_t; departure : 1..2);
begin
  if LATE_AFTER_REMOVAL != departure & processed[flow].valid then
    if older_in_flight(flow, processed[flow].age) then
      hazard := true;
    end;
  end;
end;

procedure leave_with_event(flow : flow_t);
begin
  assert owed[flow] < WAY_COUNT + 1 "event count";
  owed[flow] := owed[flow] + 1;
  depart(flow, 1);
end;

procedure clear_way(w : way_t);
begin
  table[w].valid := false;
  undefine table[w].flow;
  undefine table[w].tomb;
  undefine table[w].age;
  undefine table[w].expired;
end;

procedure drop_flight(flow : flow_t; slot : slot_t);
begin
  for s : slot_t do
    if s >= slot & s < FLIGHT_DEPTH - 1 then
      flight[flow][s] := flight[flow][s + 1];
    end;
  end;
  undefine flight[flow][FLIGHT_DEPTH - 1];
  flight_used[flow] := flight_used[flow] - 1;
end;

-- =============================================================================
-- Initial state
-- =============================================================================

startstate
begin
  for f : flow_t do
    undefine flight[f];
    flight_used[f] := 0;
    processed[f].valid := false;
    undefine processed[f].age;
    undefine processed[f].kind;
    owed[f] := 0;
  end;
  accepted.valid := false;
  undefine accepted.flow;
  undefine accepted.age;
  undefine accepted.kind;
  for w : way_t do
    clear_way(w);
  end;
  sweep_busy := false;
  sweep_held := 0;
  undefine held;
  undefine events;
  event_used := 0;
  reserved := 0;
  hazard := false;
end;

-- =============================================================================
-- Update sources
-- =============================================================================

-- A malformed update takes a seq and is dropped at the top, so it never
-- reaches the partition.
procedure age_flow(flow : flow_t);
begin
  for s : slot_t do
    if s < flight_used[flow] then
      grow_age(flight[flow][s].age);
    end;
  end;
  if accepted.valid then
    if accepted.flow = flow then
      grow_age(accepted.age);
    end;
  end;
  for w : way_t do
    if table[w].valid then
      if table[w].flow = flow then
        grow_age(table[w].age);
      end;
    end;
  end;
  if processed[flow].valid then
    grow_age(processed[flow].age);
  end;
end;

ruleset f : flow_t; k : kind_t do
  rule "source issues update"
    !hazard & flight_used[f] < FLIGHT_DEPTH & span_allows(f)
  ==>
  begin
    age_flow(f);
    flight[f][flight_used[f]].age := 0;
    flight[f][flight_used[f]].kind := k;
    flight_used[f] := flight_used[f] + 1;
  end;
end;

ruleset f : flow_t do
  rule "source issues malformed update"
    !hazard & MALFORMED = 1 & span_allows(f)
  ==>
  begin
    age_flow(f);
  end;
end;

-- Any update on its way can reach the port first.  The port reserves an
-- event slot for it, and is not ready while the sweep holds an event.
ruleset f : flow_t; s : slot_t do
  rule "update reaches port"
    !hazard & s < flight_used[f] & !accepted.valid & unreserved_slots() > 0 & sweep_held = 0
  ==>
  begin
    accepted.valid := true;
    accepted.flow := f;
    accepted.age := flight[f][s].age;
    accepted.kind := flight[f][s].kind;
    reserved := reserved + 1;
    drop_flight(f, s);
  end;
end;

-- =============================================================================
-- Partition: update commit
-- =============================================================================

ruleset victim : way_t do
  rule "update commits"
    !hazard & accepted.valid & choice_allowed(victim)
  ==>
  var w : 0..WAY_COUNT;
      f : flow_t;
      outcome : outcome_t;
  begin
    outcome := OTHER;
    f := accepted.flow;
    w := present_way(f);

    -- Ghost: newest update of the flow that reached the table
    if !processed[f].valid then
      processed[f].valid := true;
      processed[f].age := accepted.age;
      processed[f].kind := accepted.kind;
    elsif truly_newer(accepted.age, processed[f].age) then
      processed[f].age := accepted.age;
      processed[f].kind := accepted.kind;
    end;

    -- Present flow: live, expired or tombstone alike
    if w < WAY_COUNT then
      assert seq_newer(accepted.age, table[w].age) = truly_newer(accepted.age, table[w].age)
        "4-bit seq rule disagrees with issue order";
      if seq_newer(accepted.age, table[w].age) then
        cover table[w].age - accepted.age = SEQ_SPAN - 1 "update at span limit applied";
        cover accepted.kind = DELETE "delete leaves tombstone";
        cover table[w].tomb "tombstone flow reinstalled";
        table[w].tomb := accepted.kind = DELETE;
        table[w].age := accepted.age;
        table[w].expired := false;
      else
        cover true "stale update dropped";
        cover table[w].tomb "late update stopped by tombstone";
      end;

    -- Absent flow
    elsif accepted.kind = DELETE then
      cover true "delete of absent flow";
      depart(f, 2);

    elsif !victim_exists() then
      outcome := REJECTED;
      push_event(f, true);
      leave_with_event(f);

    else
      if table[victim].valid then
        if table[victim].tomb then
          outcome := TOMB_REUSED;
        elsif table[victim].expired then
          outcome := EXPIRED_EVICTED;
        else
          outcome := LIVE_EVICTED;
        end;
        if !table[victim].tomb then
          push_event(table[victim].flow, true);
          leave_with_event(table[victim].flow);
        end;
      end;
      table[victim].valid := true;
      table[victim].flow := f;
      table[victim].tomb := false;
      table[victim].age := accepted.age;
      table[victim].expired := false;
    end;

    -- Outcomes that need more flows than ways
    cover outcome = REJECTED | FLOW_COUNT <= WAY_COUNT "install rejected";
    cover outcome = TOMB_REUSED | FLOW_COUNT <= WAY_COUNT "expired tombstone reused";
    cover outcome = EXPIRED_EVICTED | FLOW_COUNT <= WAY_COUNT "expired flow evicted";
    cover outcome = LIVE_EVICTED | FLOW_COUNT <= WAY_COUNT "live flow evicted";

    -- An update that made no event gives its slot back
    reserved := reserved - 1;
    accepted.valid := false;
    undefine accepted.flow;
    undefine accepted.age;
    undefine accepted.kind;
  end;
end;

-- =============================================================================
-- Time
-- =============================================================================

-- Timeouts are free, so a live way may expire at any point.  A tombstone
-- lives 127 ticks, and the older updates of its flow arrive before then.
ruleset w : way_t do
  rule "way expires"
    !hazard & table[w].valid & !table[w].expired &
    (!table[w].tomb | LATE_PAST_TOMBSTONE = 1 | !older_in_flight(table[w].flow, table[w].age))
  ==>
  begin
    table[w].expired := true;
  end;
end;

-- =============================================================================
-- Sweep
-- =============================================================================

rule "sweep reads set"
  !hazard & !sweep_busy & sweep_held = 0 & unreserved_slots() > 0
==>
begin
  sweep_busy := true;
  reserved := reserved + 1;
end;

-- The first event takes the slot reserved by the read, and any further
-- event is held by the sweep until a slot is free.
rule "sweep expires ways"
  !hazard & sweep_busy
==>
var used : boolean;
    holds : boolean;
begin
  used := false;
  holds := false;
  for w : way_t do
    if table[w].valid & table[w].expired then
      if table[w].tomb then
        cover true "sweep removes tombstone";
      else
        if !used then
          push_event(table[w].flow, false);
          used := true;
        else
          holds := true;
          held[sweep_held].flow := table[w].flow;
          held[sweep_held].evicted := false;
          sweep_held := sweep_held + 1;
        end;
        leave_with_event(table[w].flow);
      end;
      clear_way(w);
    end;
  end;
  cover holds | WAY_COUNT = 1 "sweep holds event";
  reserved := reserved - 1;
  sweep_busy := false;
end;

rule "sweep passes held event"
  !hazard & sweep_held > 0 & unreserved_slots() > 0
==>
begin
  push_event(held[0].flow, held[0].evicted);
  for i : way_t do
    if i < WAY_COUNT - 1 then
      held[i] := held[i + 1];
    end;
  end;
  undefine held[WAY_COUNT - 1];
  sweep_held := sweep_held - 1;
end;

-- =============================================================================
-- Event port
-- =============================================================================

rule "event leaves"
  !hazard & event_used > 0
==>
var f : flow_t;
begin
  f := events[0].flow;
  if owed[f] = 0 then
    error "event for a flow that did not leave the table";
  end;
  owed[f] := owed[f] - 1;
  for i : 0..EVENT_DEPTH-1 do
    if i < EVENT_DEPTH - 1 then
      events[i] := events[i + 1];
    end;
  end;
  undefine events[EVENT_DEPTH - 1];
  event_used := event_used - 1;
end;

-- A history in which a flow departs while an older update of it is still
-- on its way breaks the source rule, and stops there.
rule "source rule broken"
  hazard
==>
begin
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "deleted flow never restored"
  forall f : flow_t do
    (processed[f].valid & processed[f].kind = DELETE) ->
      !(exists w : way_t do table[w].valid & table[w].flow = f & !table[w].tomb end)
  end;

-- A descriptor hits a valid, unexpired, non-tombstone way, so a stale
-- verdict is any such way older than the newest update that reached the
-- table.  Expired ways are held to the same rule, since a later update
-- of the flow compares against them.
invariant "no stale verdict"
  forall w : way_t do
    (table[w].valid & !table[w].tomb) ->
      (processed[table[w].flow].valid &
       !truly_newer(processed[table[w].flow].age, table[w].age))
  end;

invariant "one way per flow"
  forall v : way_t do
    forall w : way_t do
      (v < w & table[v].valid & table[w].valid) -> table[v].flow != table[w].flow
    end
  end;

invariant "one event per departure"
  forall f : flow_t do
    owed[f] = queued_events(f)
  end;

liveness "everything drains"
  hazard |
  ((forall f : flow_t do flight_used[f] = 0 end) &
   !accepted.valid & !sweep_busy & sweep_held = 0 & event_used = 0);

-- Stop filter update model

-- One clock cycle of one stop a step, with the update queue and update engine
-- against the stop's own allocations, the lookup pipeline, one filter bank and
-- its pending-write buffer, the victim buffer, and the ring hold.  Lookups and
-- allocations use row 0 of the bank, a set of one way with two tags, so each
-- allocation of a new line takes the other as its victim.  Row 1 is read by
-- the update engine only, for evictions of lines that the filter does not
-- hold, so that a frozen lookup of row 0 can meet the data of another row.
--
-- Left out to finish within five minutes: other stops' requests (a lookup
-- that writes nothing, which model/stop_pipeline.m covers), a second way (the
-- choice among ways is checked in model/stop_pipeline.m), the second bank,
-- writes to row 1, write backs, the snoop-out queue and the merge stage.  Any
-- pending word may drain in a free cycle, which includes the bank's
-- lowest-entry-first order.  The buffer keeps one entry a word, as the bank
-- does.  The victim buffer has three entries and the update queue three, with
-- the bank's threshold rules written for any depth.  A queue of two entries
-- raises the hold request in every other cycle while it holds one update, so
-- that no update could be compared beside a lookup that leaves a hold.
--
-- The cluster holds a line from the commit of its own allocation, the
-- earliest it could, and gives it up when it sends an eviction or a
-- confirmation.  It sends an eviction or a downgrade only for a line that it
-- holds (unique, for a downgrade) and whose own request is not in the
-- pipeline, and a request only for a line that it holds in a lower state.  The
-- ring delivers one own slot or none each un-held cycle, never for a line that
-- a lookup in the pipeline already has (the ordering point retries it), nor
-- for a line whose eviction or downgrade the stop takes at the same edge.  The
-- other stops' hold requests enter as an input.

const
  WAY_COUNT: 1;
  TAG_COUNT: 2;
  VICTIM_DEPTH: 3;
  UPDATE_DEPTH: 3;
  IN_FLIGHT: 2;

type
  Way: 0..WAY_COUNT-1;
  Row: 0..1;
  Tag: scalarset(TAG_COUNT);
  VictimIndex: 0..VICTIM_DEPTH-1;
  QueueIndex: 0..UPDATE_DEPTH-1;
  State: enum { INVALID, SHARED, UNIQUE };
  UpdateKind: enum { EVICTION, DOWNGRADE, CONFIRMATION };
  SlotKind: enum { OWN_READ_SHARED, OWN_READ_UNIQUE };

  Lookup: record
    valid: boolean;
    tag: Tag;
    unique: boolean;
  end;

  Decision: record
    alloc: boolean;
    tag: Tag;
    unique: boolean;
    way: Way;
    state: State;
    victim: boolean;
    victim_tag: Tag;
    victim_state: State;
  end;

  Update: record
    valid: boolean;
    kind: UpdateKind;
    row: Row;
    tag: Tag;
    index: VictimIndex;
    cancelled: boolean;
  end;

procedure clear_decision(var decision: Decision);
begin
  undefine decision;
  decision.alloc := false;
  decision.victim := false;
end;

#include "stop_common.m"

-- Update engine
var
  compare_active: boolean;
  write_active: boolean;
  write_needed: boolean;
  write_way: Way;

function in_pipeline(tag: Tag): boolean;
begin
  return (copy.valid & copy.tag = tag)
       | (compare.valid & compare.tag = tag)
       | (decide.alloc & decide.tag = tag);
end;

-- Row 1 holds no line
function row_data(row: Row): Set;
var set: Set;
begin
  if row = 0 then
    return sram;
  end;
  for w: Way do
    clear_entry(set[w]);
  end;
  return set;
end;

-- Lay the pending words and the decision-stage allocation over data of a row
function overlay(data: Set; row: Row): Set;
var set: Set;
begin
  set := data;
  if row = 0 then
    for w: Way do
      if pending[w].valid then
        set[w] := pending[w].entry;
      end;
    end;
  end;
  if decide.alloc & row = 0 then
    set[decide.way].state := decide.state;
    set[decide.way].tag := decide.tag;
  end;
  return set;
end;

-- One clock cycle

procedure cycle(input: Lookup; word: Way; other_hold: boolean);
var
  lookup_read: boolean;
  drain_valid: boolean;
  drain_entry: Entry;
  head: Update;
  head_match: boolean;
  head_cancelled: boolean;
  live: boolean;
  busy: boolean;
  grant: boolean;
  release: boolean;
  pop: boolean;
  update_view: Set;
  found: boolean;
  next_write_needed: boolean;
  next_write_way: Way;
  do_write: boolean;
  write_entry: Entry;
  target: Entry;
  alloc_commit: boolean;
  alloc_entry: Entry;
  existed: boolean;
  view: Set;
  next_decide: Decision;
  almost_full: boolean;
  next_hold_request: boolean;
  next_rd_out: Set;
  next_read_last: boolean;
begin
  choose_port(word, lookup_read, drain_valid, drain_entry);

  -- Head of the update queue
  head := updates[0];
  head_match := head.valid & head.kind != CONFIRMATION & decide.alloc
              & head.row = 0 & head.tag = decide.tag;
  head_cancelled := head.valid & (head.cancelled | head_match);
  live := head.valid & head.kind != CONFIRMATION & !head_cancelled;
  busy := compare_active | write_active;
  grant := live & !busy & !lookup_read & pending_count() = 0;
  release := head.valid & head.kind = CONFIRMATION & !busy;
  pop := write_active | (head.valid & !live & !busy);

  -- Every confirmation that leaves the queue frees its victim entry
  if pop & head.kind = CONFIRMATION & !release then
    error "a confirmation leaves the queue without freeing its victim entry";
  end;
  if release & !victims[head.index].valid then
    error "a confirmation for an empty victim entry";
  end;

  -- Compare the set read for the update in the last cycle
  next_write_needed := false;
  if compare_active then
    update_view := overlay(rd_out, head.row);
    if !same_set(update_view, overlay(row_data(head.row), head.row)) then
      error "an update compares against stale data of its set";
    end;
    found := false;
    for w: Way do
      if head.row = 0 & entry_matches(update_view[w], head.tag) then
        if !found then
          next_write_way := w;
          found := true;
        end;
        if head.kind = EVICTION | update_view[w].state = UNIQUE then
          next_write_needed := true;
        end;
      end;
    end;
  end;

  -- Write the matching way, unless the decision stage takes the same way
  do_write := false;
  if write_active & write_needed & !head_cancelled then
    if !(decide.alloc & head.row = 0 & decide.way = write_way) then
      do_write := true;
      if head.kind = EVICTION then
        clear_entry(write_entry);
      else
        write_entry.state := SHARED;
        write_entry.tag := head.tag;
      end;
    end;
  end;

  -- Allocation of the decision stage
  alloc_commit := decide.alloc & !ring_hold;
  if decide.alloc then
    alloc_entry.state := decide.state;
    alloc_entry.tag := decide.tag;
    existed := pending[decide.way].valid;
  end;
  if alloc_commit then
    check_allocation();
  end;

  -- An update write replaces only its own line
  if do_write then
    target := committed(write_way);
    if alloc_commit & head.row = 0 & decide.way = write_way then
      target := alloc_entry;
    end;
    if target.state != INVALID & (head.row != 0 | target.tag != head.tag) then
      error "an update write erases another line";
    end;
  end;

  -- Compare stage
  clear_decision(next_decide);
  if compare.valid then
    view := overlay(lookup_data(), 0);
    if !same_set(view, overlay(sram, 0)) then
      error "a lookup compares against data other than its set";
    end;
    look_up(view, true, next_decide);
  end;

  -- Raise the hold request from this cycle's levels
  almost_full := queue_almost_full();
  next_hold_request := victim_count() + (decide.victim ? 1 : 0) >= VICTIM_THRESHOLD
                     | pending_count() + (decide.alloc ? 1 : 0) + (busy ? 1 : 0) >= PENDING_THRESHOLD
                     | almost_full;

  -- Operate the port.  A grant already excludes a lookup read and a drain.
  operate_port(word, lookup_read, drain_valid, drain_entry, next_rd_out, next_read_last);
  if grant then
    next_rd_out := row_data(head.row);
  end;
  if alloc_commit then
    commit_allocation(alloc_entry);
  end;

  -- Place the update write; on the allocation's word the older entry wins
  if do_write then
    if alloc_commit & head.row = 0 & decide.way = write_way then
      if !existed then
        pending[write_way].entry := write_entry;
      end;
    else
      pending[write_way].valid := true;
      pending[write_way].entry := write_entry;
    end;
  end;

  -- Free a confirmed victim entry
  if release then
    free_victim(head.index);
  end;

  -- Cancel the queued evictions and downgrades of the committed line
  if alloc_commit then
    for i: QueueIndex do
      if updates[i].valid & updates[i].kind != CONFIRMATION
         & updates[i].row = 0 & updates[i].tag = decide.tag then
        updates[i].cancelled := true;
      end;
    end;
  end;

  -- Retire the head and take the arrival
  if pop then
    pop_update();
  end;
  if arriving.valid then
    push_arrival();
    if arriving.kind = CONFIRMATION then
      cluster[arriving.tag] := INVALID;
      confirmed[arriving.index] := true;
    elsif arriving.row = 0 & arriving.kind = EVICTION then
      cluster[arriving.tag] := INVALID;
    elsif arriving.row = 0 then
      cluster[arriving.tag] := SHARED;
    end;
    clear_update(arriving);
  end;
  update_ready := !almost_full;

  -- Advance the update engine
  write_active := compare_active;
  compare_active := grant;
  write_needed := next_write_needed;
  if next_write_needed then
    write_way := next_write_way;
  else
    undefine write_way;
  end;

  finish_cycle(input, next_decide, next_rd_out, next_read_last, next_hold_request, other_hold);
end;

-- Clock

ruleset word: Way; other_hold: boolean do
  rule "cycle without a slot"
    drain_allowed(word)
  ==>
  var input: Lookup;
  begin
    clear_lookup(input);
    cycle(input, word, other_hold);
  end;
end;

ruleset tag: Tag; kind: SlotKind; word: Way; other_hold: boolean do
  rule "cycle with a slot"
    !ring_hold & !in_pipeline(tag) & slot_allowed(tag, kind, word)
    & !(arriving.valid & arriving.kind != CONFIRMATION & arriving.row = 0 & arriving.tag = tag)
  ==>
  var input: Lookup;
  begin
    input.valid := true;
    input.tag := tag;
    input.unique := kind = OWN_READ_UNIQUE;
    cycle(input, word, other_hold);
  end;
end;

-- Cluster updates, taken at the next edge

ruleset tag: Tag do
  rule "eviction arrives"
    update_ready & !arriving.valid & cluster[tag] != INVALID & !in_pipeline(tag)
  ==>
  begin
    arriving.valid := true;
    arriving.kind := EVICTION;
    arriving.row := 0;
    arriving.tag := tag;
    arriving.cancelled := false;
  end;

  rule "downgrade arrives"
    update_ready & !arriving.valid & cluster[tag] = UNIQUE & !in_pipeline(tag)
  ==>
  begin
    arriving.valid := true;
    arriving.kind := DOWNGRADE;
    arriving.row := 0;
    arriving.tag := tag;
    arriving.cancelled := false;
  end;
end;

ruleset index: VictimIndex do
  rule "confirmation arrives"
    update_ready & !arriving.valid & victims[index].valid & !confirmed[index]
  ==>
  begin
    arriving.valid := true;
    arriving.kind := CONFIRMATION;
    arriving.row := 0;
    arriving.tag := victims[index].tag;
    arriving.index := index;
    arriving.cancelled := false;
  end;
end;

-- Row 1 holds no line, so the tag of its eviction is left out
rule "eviction of a line in row 1 arrives"
  update_ready & !arriving.valid
==>
begin
  arriving.valid := true;
  arriving.kind := EVICTION;
  arriving.row := 1;
  arriving.cancelled := false;
end;

-- Start after the invalidate sweep

startstate
begin
  clear_stop();
  compare_active := false;
  write_active := false;
  write_needed := false;
  undefine write_way;
end;

liveness "every queued update and confirmation is applied"
  !updates[0].valid;

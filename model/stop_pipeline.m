-- Stop lookup pipeline model

-- One clock cycle of one stop a step, with the lookup pipeline, one filter
-- bank and its pending-write buffer, the victim buffer, the confirmations of
-- the cluster, and the ring hold.  Lookups and allocations use one row of the
-- bank, a set of two ways with three tags, so a third allocation takes a
-- victim.
--
-- Left out to finish within five minutes: evictions, downgrades and the update
-- engine (model/stop_updates.m checks them), the second bank and other rows
-- (each bank has its own port, buffer and rows, and a lookup compares one bank
-- only), write backs (a lookup without allocation, as another stop's request
-- is), the snoop-out queue and the merge stage.  Any pending word may drain in
-- a free cycle, which includes the bank's lowest-entry-first order.  The
-- buffer keeps one entry a word, as the bank does.  The victim buffer has
-- three entries and the update queue two, with the bank's threshold rules
-- written for any depth.  The registered row and victim-buffer matches are
-- taken from the stage they serve, which gives the same value.
--
-- The cluster holds a line from the commit of its own allocation, the
-- earliest it could, and gives it up when it sends a confirmation.  It sends a
-- request only for a line that it holds in a lower state.  The ring delivers
-- one slot or none each un-held cycle, never for a line that a lookup in the
-- pipeline already has (the ordering point retries it).  The other stops' hold
-- requests enter as an input.

const
  WAY_COUNT: 2;
  TAG_COUNT: 3;
  VICTIM_DEPTH: 3;
  UPDATE_DEPTH: 2;
  IN_FLIGHT: 2;

type
  Way: 0..WAY_COUNT-1;
  Tag: scalarset(TAG_COUNT);
  VictimIndex: 0..VICTIM_DEPTH-1;
  QueueIndex: 0..UPDATE_DEPTH-1;
  State: enum { INVALID, SHARED, UNIQUE };
  SlotKind: enum { OTHER_REQUEST, OWN_READ_SHARED, OWN_READ_UNIQUE };

  Lookup: record
    valid: boolean;
    own: boolean;
    tag: Tag;
    unique: boolean;
  end;

  Decision: record
    valid: boolean;
    alloc: boolean;
    tag: Tag;
    unique: boolean;
    way: Way;
    state: State;
    victim: boolean;
    victim_tag: Tag;
    victim_state: State;
  end;

  -- The update queue carries confirmations only
  Update: record
    valid: boolean;
    index: VictimIndex;
  end;

procedure clear_decision(var decision: Decision);
begin
  undefine decision;
  decision.valid := false;
  decision.alloc := false;
  decision.victim := false;
end;

#include "stop_common.m"

function in_pipeline(tag: Tag): boolean;
begin
  return (copy.valid & copy.tag = tag)
       | (compare.valid & compare.tag = tag)
       | (decide.valid & decide.tag = tag);
end;

-- Lay the pending words and the decision-stage allocation over read data
function overlay(data: Set): Set;
var set: Set;
begin
  set := data;
  for w: Way do
    if pending[w].valid then
      set[w] := pending[w].entry;
    end;
  end;
  if decide.alloc then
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
  alloc_commit: boolean;
  alloc_entry: Entry;
  view: Set;
  next_decide: Decision;
  almost_full: boolean;
  next_hold_request: boolean;
  next_rd_out: Set;
  next_read_last: boolean;
begin
  choose_port(word, lookup_read, drain_valid, drain_entry);

  -- Release the confirmation at the head of the update queue
  head := updates[0];
  if head.valid & !victims[head.index].valid then
    error "a confirmation for an empty victim entry";
  end;

  -- Allocation of the decision stage
  alloc_commit := decide.alloc & !ring_hold;
  if decide.alloc then
    alloc_entry.state := decide.state;
    alloc_entry.tag := decide.tag;
  end;
  if alloc_commit then
    check_allocation();
  end;

  -- Compare stage
  clear_decision(next_decide);
  if compare.valid then
    view := overlay(lookup_data());
    if !same_set(view, overlay(sram)) then
      error "a lookup compares against data other than its set";
    end;
    look_up(view, compare.own, next_decide);
    if !ring_hold then
      next_decide.valid := true;
    end;
  end;

  -- Raise the hold request from this cycle's levels
  almost_full := queue_almost_full();
  next_hold_request := victim_count() + (decide.victim ? 1 : 0) >= VICTIM_THRESHOLD
                     | pending_count() + (decide.alloc ? 1 : 0) >= PENDING_THRESHOLD
                     | almost_full;

  -- Operate the port and commit the allocation
  operate_port(word, lookup_read, drain_valid, drain_entry, next_rd_out, next_read_last);
  if alloc_commit then
    commit_allocation(alloc_entry);
  end;

  -- Free the confirmed victim entry and retire the head
  if head.valid then
    free_victim(head.index);
    pop_update();
  end;

  -- Take the arriving confirmation
  if arriving.valid then
    push_arrival();
    cluster[victims[arriving.index].tag] := INVALID;
    confirmed[arriving.index] := true;
    clear_update(arriving);
  end;
  update_ready := !almost_full;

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
  ==>
  var input: Lookup;
  begin
    input.valid := true;
    input.tag := tag;
    input.own := kind != OTHER_REQUEST;
    if kind = OTHER_REQUEST then
      undefine input.unique;
    else
      input.unique := kind = OWN_READ_UNIQUE;
    end;
    cycle(input, word, other_hold);
  end;
end;

-- Confirmations, taken at the next edge

ruleset index: VictimIndex do
  rule "confirmation arrives"
    update_ready & !arriving.valid & victims[index].valid & !confirmed[index]
  ==>
  begin
    arriving.valid := true;
    arriving.index := index;
  end;
end;

-- Start after the invalidate sweep

startstate
begin
  clear_stop();
end;

liveness "every queued confirmation is applied"
  !updates[0].valid;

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

  -- Thresholds of the bank and the victim buffer
  PENDING_THRESHOLD: 2;
  VICTIM_THRESHOLD: VICTIM_DEPTH - 1;

type
  Way: 0..WAY_COUNT-1;
  Tag: scalarset(TAG_COUNT);
  VictimIndex: 0..VICTIM_DEPTH-1;
  QueueIndex: 0..UPDATE_DEPTH-1;
  State: enum { INVALID, SHARED, UNIQUE };
  SlotKind: enum { OTHER_REQUEST, OWN_READ_SHARED, OWN_READ_UNIQUE };

  Entry: record
    state: State;
    tag: Tag;
  end;

  Set: array [Way] of Entry;

  PendingWord: record
    valid: boolean;
    entry: Entry;
  end;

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

  Victim: record
    valid: boolean;
    tag: Tag;
    state: State;
  end;

  Confirmation: record
    valid: boolean;
    index: VictimIndex;
  end;

var
  sram: Set;
  rd_out: Set;
  read_last: boolean;
  capture: Set;
  pending: array [Way] of PendingWord;
  pointer: Way;

  copy: Lookup;
  compare: Lookup;
  decide: Decision;

  victims: array [VictimIndex] of Victim;

  updates: array [QueueIndex] of Confirmation;
  update_ready: boolean;
  arriving: Confirmation;

  hold_request: boolean;
  ring_hold: boolean;

  -- What the cluster may hold, and the confirmations it has sent
  cluster: array [Tag] of State;
  confirmed: array [VictimIndex] of boolean;

-- Entries

function entry_matches(entry: Entry; tag: Tag): boolean;
begin
  return entry.state != INVALID & entry.tag = tag;
end;

function same_entry(a: Entry; b: Entry): boolean;
begin
  if a.state != b.state then
    return false;
  end;
  return a.state = INVALID | a.tag = b.tag;
end;

function same_set(a: Set; b: Set): boolean;
begin
  return forall w: Way do same_entry(a[w], b[w]) end;
end;

function higher(a: State; b: State): State;
begin
  if a = UNIQUE | b = UNIQUE then
    return UNIQUE;
  elsif a = SHARED | b = SHARED then
    return SHARED;
  end;
  return INVALID;
end;

procedure clear_entry(var entry: Entry);
begin
  entry.state := INVALID;
  undefine entry.tag;
end;

procedure clear_lookup(var lookup: Lookup);
begin
  undefine lookup;
  lookup.valid := false;
end;

procedure clear_decision(var decision: Decision);
begin
  undefine decision;
  decision.valid := false;
  decision.alloc := false;
  decision.victim := false;
end;

procedure clear_update(var update: Confirmation);
begin
  undefine update;
  update.valid := false;
end;

-- Buffers

function pending_count(): 0..WAY_COUNT;
var count: 0..WAY_COUNT;
begin
  count := 0;
  for w: Way do
    if pending[w].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function victim_count(): 0..VICTIM_DEPTH;
var count: 0..VICTIM_DEPTH;
begin
  count := 0;
  for i: VictimIndex do
    if victims[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_pipeline(tag: Tag): boolean;
begin
  return (copy.valid & copy.tag = tag)
       | (compare.valid & compare.tag = tag)
       | (decide.valid & decide.tag = tag);
end;

-- Entry of a word with every committed write: the macro or its pending word
function committed(way: Way): Entry;
begin
  if pending[way].valid then
    return pending[way].entry;
  end;
  return sram[way];
end;

function covered(tag: Tag): boolean;
var entry: Entry;
begin
  for w: Way do
    entry := committed(w);
    if entry_matches(entry, tag) & (cluster[tag] != UNIQUE | entry.state = UNIQUE) then
      return true;
    end;
  end;
  return exists i: VictimIndex do
           victims[i].valid & victims[i].tag = tag
           & (cluster[tag] != UNIQUE | victims[i].state = UNIQUE)
         end;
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

function drain_allowed(word: Way): boolean;
begin
  if (copy.valid & !ring_hold) | pending_count() = 0 then
    return word = 0;
  end;
  return pending[word].valid;
end;

-- One clock cycle

procedure cycle(input: Lookup; word: Way; other_hold: boolean);
var
  lookup_read: boolean;
  drain_valid: boolean;
  drain_entry: Entry;
  head: Confirmation;
  alloc_commit: boolean;
  alloc_entry: Entry;
  before: Entry;
  raw: Set;
  view: Set;
  hit: boolean;
  hit_way: Way;
  hit_state: State;
  held: boolean;
  held_unique: boolean;
  victim_bypass: boolean;
  held_state: State;
  snoop_state: State;
  compare_pointer: Way;
  full: boolean;
  free_found: boolean;
  next_decide: Decision;
  almost_full: boolean;
  next_hold_request: boolean;
  next_rd_out: Set;
  next_read_last: boolean;
  pushed: boolean;
begin
  -- Give the port to a lookup read, then a drain
  lookup_read := copy.valid & !ring_hold;
  drain_valid := !lookup_read & pending_count() > 0;
  if drain_valid then
    drain_entry := pending[word].entry;
  end;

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

  -- An allocation replaces only its own line, an invalid way or its victim
  if alloc_commit then
    before := committed(decide.way);
    if before.state != INVALID & before.tag != decide.tag
       & !(decide.victim & before.tag = decide.victim_tag) then
      error "an allocation overwrites a line that it did not choose";
    end;
  end;

  -- Compare stage
  clear_decision(next_decide);
  if compare.valid then
    if read_last then
      raw := rd_out;
    else
      raw := capture;
    end;
    view := overlay(raw);
    if !same_set(view, overlay(sram)) then
      error "a lookup compares against data other than its set";
    end;

    hit := false;
    for w: Way do
      if !hit & entry_matches(view[w], compare.tag) then
        hit := true;
        hit_way := w;
        hit_state := view[w].state;
      end;
    end;

    -- Check the victim buffer and the victim leaving the decision stage
    held := false;
    held_unique := false;
    for i: VictimIndex do
      if victims[i].valid & victims[i].tag = compare.tag then
        held := true;
        if victims[i].state = UNIQUE then
          held_unique := true;
        end;
      end;
    end;
    victim_bypass := decide.victim & decide.victim_tag = compare.tag;
    if victim_bypass & decide.victim_state = UNIQUE then
      held_state := UNIQUE;
    elsif victim_bypass & !held then
      held_state := decide.victim_state;
    elsif held_unique then
      held_state := UNIQUE;
    elsif held then
      held_state := SHARED;
    else
      held_state := INVALID;
    end;

    if !ring_hold then
      -- A line that the cluster holds must hit, in state unique if held unique
      if cluster[compare.tag] != INVALID & !hit & !held & !victim_bypass then
        error "a lookup misses a line that the cluster holds";
      end;
      if hit then
        snoop_state := hit_state;
      else
        snoop_state := held_state;
      end;
      if cluster[compare.tag] = UNIQUE & snoop_state != UNIQUE then
        error "a lookup sees a unique line as shared";
      end;

      -- Choose the way: the hit, the first invalid way, or the victim
      next_decide.valid := true;
      next_decide.tag := compare.tag;
      if compare.own then
        next_decide.alloc := true;
        next_decide.unique := compare.unique;
        if decide.victim then
          compare_pointer := (decide.way + 1) % WAY_COUNT;
        else
          compare_pointer := pointer;
        end;
        full := forall w: Way do view[w].state != INVALID end;
        if hit then
          next_decide.way := hit_way;
        elsif full then
          next_decide.way := compare_pointer;
          next_decide.victim := true;
          next_decide.victim_tag := view[compare_pointer].tag;
          next_decide.victim_state := view[compare_pointer].state;
        else
          free_found := false;
          for w: Way do
            if !free_found & view[w].state = INVALID then
              next_decide.way := w;
              free_found := true;
            end;
          end;
        end;
        if compare.unique | (hit & hit_state = UNIQUE) then
          next_decide.state := UNIQUE;
        else
          next_decide.state := SHARED;
        end;
      end;
    end;
  end;

  -- Raise the hold request from this cycle's levels
  if update_ready then
    almost_full := updates[UPDATE_DEPTH-2].valid;
  else
    almost_full := updates[UPDATE_DEPTH-1].valid;
  end;
  next_hold_request := victim_count() + (decide.victim ? 1 : 0) >= VICTIM_THRESHOLD
                     | pending_count() + (decide.alloc ? 1 : 0) >= PENDING_THRESHOLD
                     | almost_full;

  -- Operate the port
  undefine next_rd_out;
  next_read_last := false;
  if lookup_read then
    next_rd_out := sram;
    next_read_last := true;
  elsif drain_valid then
    sram[word] := drain_entry;
    pending[word].valid := false;
    undefine pending[word].entry;
  end;

  -- Keep the captured set equal to the macros while its lookup waits
  if compare.valid then
    for w: Way do
      if drain_valid & word = w then
        capture[w] := drain_entry;
      elsif read_last then
        capture[w] := rd_out[w];
      end;
    end;
  end;

  -- Commit the allocation and its victim
  if alloc_commit then
    pending[decide.way].valid := true;
    pending[decide.way].entry := alloc_entry;
    if decide.victim then
      pushed := false;
      for i: VictimIndex do
        if !pushed & !victims[i].valid then
          victims[i].valid := true;
          victims[i].tag := decide.victim_tag;
          victims[i].state := decide.victim_state;
          confirmed[i] := false;
          pushed := true;
        end;
      end;
      if !pushed then
        error "victim buffer overflow";
      end;
      pointer := (decide.way + 1) % WAY_COUNT;
    end;
    cluster[decide.tag] := higher(cluster[decide.tag], (decide.unique ? UNIQUE : SHARED));
  end;

  -- Free the confirmed victim entry and retire the head
  if head.valid then
    victims[head.index].valid := false;
    undefine victims[head.index].tag;
    undefine victims[head.index].state;
    confirmed[head.index] := false;
    for i: QueueIndex do
      if i < UPDATE_DEPTH-1 then
        updates[i] := updates[i+1];
      end;
    end;
    clear_update(updates[UPDATE_DEPTH-1]);
  end;

  -- Take the arrival behind the last entry
  if arriving.valid then
    pushed := false;
    for i: QueueIndex do
      if !pushed & !updates[i].valid then
        updates[i] := arriving;
        pushed := true;
      end;
    end;
    if !pushed then
      error "update queue overflow";
    end;
    cluster[victims[arriving.index].tag] := INVALID;
    confirmed[arriving.index] := true;
    clear_update(arriving);
  end;
  update_ready := !almost_full;

  -- Advance the pipeline unless the ring holds
  if !ring_hold then
    decide := next_decide;
    compare := copy;
    copy := input;
  end;

  rd_out := next_rd_out;
  read_last := next_read_last;

  -- Drop the captured set where no compare can use it
  if !compare.valid | read_last then
    undefine capture;
  end;

  ring_hold := hold_request | other_hold;
  hold_request := next_hold_request;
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
    !ring_hold & !in_pipeline(tag) & drain_allowed(word)
    & (copy.valid ? 1 : 0) + (compare.valid ? 1 : 0) < IN_FLIGHT
    & (kind != OWN_READ_SHARED | cluster[tag] = INVALID)
    & (kind != OWN_READ_UNIQUE | cluster[tag] != UNIQUE)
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
  for w: Way do
    clear_entry(sram[w]);
    pending[w].valid := false;
    undefine pending[w].entry;
  end;
  undefine rd_out;
  read_last := false;
  undefine capture;
  pointer := 0;
  clear_lookup(copy);
  clear_lookup(compare);
  clear_decision(decide);
  for i: VictimIndex do
    victims[i].valid := false;
    undefine victims[i].tag;
    undefine victims[i].state;
    confirmed[i] := false;
  end;
  for i: QueueIndex do
    clear_update(updates[i]);
  end;
  update_ready := true;
  clear_update(arriving);
  hold_request := false;
  ring_hold := false;
  for t: Tag do
    cluster[t] := INVALID;
  end;
end;

-- The filter or the victim buffer covers every line that the cluster holds
invariant "every line the cluster holds is covered"
  forall t: Tag do
    cluster[t] != INVALID -> covered(t)
  end;

liveness "the ring hold ends"
  !ring_hold;

liveness "every queued confirmation is applied"
  !updates[0].valid;

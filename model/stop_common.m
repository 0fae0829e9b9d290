-- Stop model common part

-- The including model declares its sizes, the types Way, Tag, VictimIndex,
-- QueueIndex, State, SlotKind, Lookup, Decision and Update, and
-- clear_decision before it takes this part in.

const
  -- Thresholds of the bank and the victim buffer
  PENDING_THRESHOLD: 2;
  VICTIM_THRESHOLD: VICTIM_DEPTH - 1;

type
  Entry: record
    state: State;
    tag: Tag;
  end;

  Set: array [Way] of Entry;

  PendingWord: record
    valid: boolean;
    entry: Entry;
  end;

  Victim: record
    valid: boolean;
    tag: Tag;
    state: State;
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

  updates: array [QueueIndex] of Update;
  update_ready: boolean;
  arriving: Update;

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

procedure clear_update(var update: Update);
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

function drain_allowed(word: Way): boolean;
begin
  if (copy.valid & !ring_hold) | pending_count() = 0 then
    return word = 0;
  end;
  return pending[word].valid;
end;

-- Room in the pipeline for a slot, and a request that the cluster can send
function slot_allowed(tag: Tag; kind: SlotKind; word: Way): boolean;
begin
  return drain_allowed(word)
       & (copy.valid ? 1 : 0) + (compare.valid ? 1 : 0) < IN_FLIGHT
       & (kind != OWN_READ_SHARED | cluster[tag] = INVALID)
       & (kind != OWN_READ_UNIQUE | cluster[tag] != UNIQUE);
end;

function queue_almost_full(): boolean;
begin
  if update_ready then
    return updates[UPDATE_DEPTH-2].valid;
  end;
  return updates[UPDATE_DEPTH-1].valid;
end;

procedure free_victim(index: VictimIndex);
begin
  victims[index].valid := false;
  undefine victims[index].tag;
  undefine victims[index].state;
  confirmed[index] := false;
end;

-- Steps of a clock cycle

-- Give the port to a lookup read, then a drain
procedure choose_port(word: Way; var lookup_read: boolean; var drain_valid: boolean;
                      var drain_entry: Entry);
begin
  lookup_read := copy.valid & !ring_hold;
  drain_valid := !lookup_read & pending_count() > 0;
  if drain_valid then
    drain_entry := pending[word].entry;
  end;
end;

-- Data of the compared lookup: its read of the last cycle or the captured set
function lookup_data(): Set;
begin
  if read_last then
    return rd_out;
  end;
  return capture;
end;

-- Check that an allocation replaces only its own line, an invalid way or its
-- victim
procedure check_allocation();
var before: Entry;
begin
  before := committed(decide.way);
  if before.state != INVALID & before.tag != decide.tag
     & !(decide.victim & before.tag = decide.victim_tag) then
    error "an allocation overwrites a line that it did not choose";
  end;
end;

-- Look up the compared line, check it against the cluster and choose its way
procedure look_up(view: Set; allocate: boolean; var decision: Decision);
var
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
begin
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
    decision.tag := compare.tag;
    if allocate then
      decision.alloc := true;
      decision.unique := compare.unique;
      if decide.victim then
        compare_pointer := (decide.way + 1) % WAY_COUNT;
      else
        compare_pointer := pointer;
      end;
      full := forall w: Way do view[w].state != INVALID end;
      if hit then
        decision.way := hit_way;
      elsif full then
        decision.way := compare_pointer;
        decision.victim := true;
        decision.victim_tag := view[compare_pointer].tag;
        decision.victim_state := view[compare_pointer].state;
      else
        free_found := false;
        for w: Way do
          if !free_found & view[w].state = INVALID then
            decision.way := w;
            free_found := true;
          end;
        end;
      end;
      if compare.unique | (hit & hit_state = UNIQUE) then
        decision.state := UNIQUE;
      else
        decision.state := SHARED;
      end;
    end;
  end;
end;

-- Read or drain through the port, and keep the captured set equal to the
-- macros while its lookup waits.  The drained entry is passed by reference
-- because it is undefined in a cycle without a drain.
procedure operate_port(word: Way; lookup_read: boolean; drain_valid: boolean;
                       var drain_entry: Entry;
                       var next_rd_out: Set; var next_read_last: boolean);
begin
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

  if compare.valid then
    for w: Way do
      if drain_valid & word = w then
        capture[w] := drain_entry;
      elsif read_last then
        capture[w] := rd_out[w];
      end;
    end;
  end;
end;

-- Commit the allocation and its victim
procedure commit_allocation(alloc_entry: Entry);
var pushed: boolean;
begin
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

procedure pop_update();
begin
  for i: QueueIndex do
    if i < UPDATE_DEPTH-1 then
      updates[i] := updates[i+1];
    end;
  end;
  clear_update(updates[UPDATE_DEPTH-1]);
end;

-- Take the arrival behind the last entry
procedure push_arrival();
var pushed: boolean;
begin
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
end;

procedure finish_cycle(input: Lookup; next_decide: Decision;
                       next_rd_out: Set; next_read_last: boolean;
                       next_hold_request: boolean; other_hold: boolean);
begin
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

-- Leave the stop as the invalidate sweep does
procedure clear_stop();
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
    free_victim(i);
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

-- Properties

-- The filter or the victim buffer covers every line that the cluster holds
invariant "every line the cluster holds is covered"
  forall t: Tag do
    cluster[t] != INVALID -> covered(t)
  end;

liveness "the ring hold ends"
  !ring_hold;

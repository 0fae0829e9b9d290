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

  -- Thresholds of the bank and the victim buffer
  PENDING_THRESHOLD: 2;
  VICTIM_THRESHOLD: VICTIM_DEPTH - 1;

type
  Way: 0..WAY_COUNT-1;
  Row: 0..1;
  Tag: scalarset(TAG_COUNT);
  VictimIndex: 0..VICTIM_DEPTH-1;
  QueueIndex: 0..UPDATE_DEPTH-1;
  State: enum { INVALID, SHARED, UNIQUE };
  UpdateKind: enum { EVICTION, DOWNGRADE, CONFIRMATION };
  SlotKind: enum { OWN_READ_SHARED, OWN_READ_UNIQUE };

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

  Victim: record
    valid: boolean;
    tag: Tag;
    state: State;
  end;

  Update: record
    valid: boolean;
    kind: UpdateKind;
    row: Row;
    tag: Tag;
    index: VictimIndex;
    cancelled: boolean;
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
  compare_active: boolean;
  write_active: boolean;
  write_needed: boolean;
  write_way: Way;

  hold_request: boolean;
  ring_hold: boolean;

  -- What the cluster may hold of row 0, and the confirmations it has sent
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
  decision.alloc := false;
  decision.victim := false;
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

function in_pipeline(tag: Tag): boolean;
begin
  return (copy.valid & copy.tag = tag)
       | (compare.valid & compare.tag = tag)
       | (decide.alloc & decide.tag = tag);
end;

-- Entry of a word with every committed write: the macro or its pending word
function committed(way: Way): Entry;
begin
  if pending[way].valid then
    return pending[way].entry;
  end;
  return sram[way];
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
  before: Entry;
  existed: boolean;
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
  -- Give the port to a lookup read, then a drain, then an update read
  lookup_read := copy.valid & !ring_hold;
  drain_valid := !lookup_read & pending_count() > 0;
  if drain_valid then
    drain_entry := pending[word].entry;
  end;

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

  -- An allocation replaces only its own line, an invalid way or its victim
  if alloc_commit then
    before := committed(decide.way);
    if before.state != INVALID & before.tag != decide.tag
       & !(decide.victim & before.tag = decide.victim_tag) then
      error "an allocation overwrites a line that it did not choose";
    end;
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
    if read_last then
      raw := rd_out;
    else
      raw := capture;
    end;
    view := overlay(raw, 0);
    if !same_set(view, overlay(sram, 0)) then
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
      next_decide.alloc := true;
      next_decide.tag := compare.tag;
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

  -- Raise the hold request from this cycle's levels
  if update_ready then
    almost_full := updates[UPDATE_DEPTH-2].valid;
  else
    almost_full := updates[UPDATE_DEPTH-1].valid;
  end;
  next_hold_request := victim_count() + (decide.victim ? 1 : 0) >= VICTIM_THRESHOLD
                     | pending_count() + (decide.alloc ? 1 : 0) + (busy ? 1 : 0) >= PENDING_THRESHOLD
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
  elsif grant then
    next_rd_out := row_data(head.row);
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
    victims[head.index].valid := false;
    undefine victims[head.index].tag;
    undefine victims[head.index].state;
    confirmed[head.index] := false;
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

  -- Retire the head and take the arrival behind the last entry
  if pop then
    for i: QueueIndex do
      if i < UPDATE_DEPTH-1 then
        updates[i] := updates[i+1];
      end;
    end;
    clear_update(updates[UPDATE_DEPTH-1]);
  end;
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
  compare_active := false;
  write_active := false;
  write_needed := false;
  undefine write_way;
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

liveness "every queued update and confirmation is applied"
  !updates[0].valid;

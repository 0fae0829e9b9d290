--- a/model/model.mk
+++ b/model/model.mk
@@ -2,7 +2,7 @@
 
 MODEL_BUILD := build/model
 MODEL_THREADS ?= 4
-MODEL_NAMES := ring_messages stop_pipeline stop_updates
+MODEL_NAMES := ring_messages stop_pipeline stop_updates ring_messages_eco2 ring_readers_eco2
 MODEL_CC ?= cc
 MODEL_CPP ?= cpp
 
@@ -21,6 +21,9 @@
 	@mkdir -p $(MODEL_BUILD)
 	$(MODEL_CPP) -x c -P -traditional-cpp -undef -nostdinc -o $@ $<
 
+# Rebuild the reader-stream model with the ECO 2 model that it includes
+$(MODEL_BUILD)/ring_readers_eco2.m: model/ring_messages_eco2.m
+
 # Generate each verifier with a pinned thread count
 $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
 	rumur --threads $(MODEL_THREADS) --output $@ $<
--- a/model/ring_messages_eco2.m
+++ b/model/ring_messages_eco2.m
@@ -0,0 +1,1002 @@
+-- Ring message model, ECO 2
+
+-- The base message model with the ordering point of revision C and the stops
+-- of revision B.  An unordered slot is retried when an in-flight entry of its
+-- line collides with it (ownership_only clear, or either request asks for
+-- ownership), and while the waiting register holds its line for another
+-- request.  The register takes the first ownership request that is retried
+-- for a collision while ownership_only is set, and lets it go when that
+-- request is ordered or at a ring step with ownership_only clear.  A stop
+-- fills only a slot that arrives empty.
+--
+-- Two stops (stop 0 last) and two lines that share one set of a one-way
+-- filter, so that every allocation of the other line back-invalidates.  Each
+-- stop has one ring position, and the ordering point acts in the step of the
+-- first stop, as in the base model.  The in-flight table has two entries, so
+-- two requests of one line can be in flight.  An entry takes part in the
+-- compare until RELEASE_AGE ring steps after its order, when its combined
+-- response has returned and the memory side may take it.  Cluster 1 sends only
+-- read shared, and every other cluster sends read shared, read unique, make
+-- unique and write back.  Every cluster has one request outstanding and may
+-- drop a shared line silently.  Software may write ownership_only before any
+-- ring step.
+--
+-- A write back leaves the filter alone.  The memory side takes its data from
+-- the cluster as it serves it: a cluster that still holds the line unique gives
+-- its version, one that lost the line to a snoop in the meantime gives none,
+-- and the cluster then drops the line and sends an eviction.  A snoop for a
+-- write back changes no cache state.
+--
+-- Left out as in the base model: the lookup pipeline, bank arbitration, writes
+-- after the first, and a second outstanding request of one cluster, so an
+-- owner and a line name one request.  The core reset, which also clears the
+-- register, is left out too.  Deadlock is the verifier's own check.  The write
+-- of ownership_only is enabled only with the ring step, so that it never hides
+-- a state in which nothing else moves.
+
+-- Take the sizes from a model that includes this one
+#ifndef STOP_TOTAL
+#define STOP_TOTAL 2
+#define LINE_TOTAL 2
+#define RELEASE_STEPS 2
+#endif
+
+const
+  STOP_COUNT: STOP_TOTAL;
+  LINE_COUNT: LINE_TOTAL;
+  VERSION_COUNT: 2;
+  TABLE_SIZE: 2;
+  ORDER_DEPTH: STOP_COUNT;
+  REQUEST_DEPTH: 1;
+  SNOOP_DEPTH: 1;
+  UPDATE_DEPTH: 1;
+  VICTIM_DEPTH: 1;
+  LAST_STOP: 0;
+  FIRST_STOP: STOP_COUNT-1;
+  RELEASE_AGE: RELEASE_STEPS;
+  RETRY_LIMIT: 1;
+
+type
+  Stop: 0..STOP_COUNT-1;
+  Line: scalarset(LINE_COUNT);
+  Version: 0..VERSION_COUNT-1;
+  VictimIndex: 0..VICTIM_DEPTH-1;
+
+  Phase: enum { EMPTY, UNORDERED, ORDERED, DONE };
+  RequestKind: enum { READ_SHARED, READ_UNIQUE, MAKE_UNIQUE, WRITE_BACK };
+  EntryState: enum { SHARED, UNIQUE };
+  CacheState: enum { CACHE_INVALID, CACHE_SHARED, CACHE_UNIQUE };
+  UpdateKind: enum { EVICTION, DOWNGRADE, CONFIRMATION };
+  SnoopKind: enum { FORWARD, BACK_INVALIDATE };
+  Owed: enum { OWE_NOTHING, OWE_EVICTION, OWE_DOWNGRADE };
+
+  Request: record
+    line: Line;
+    kind: RequestKind;
+  end;
+
+  Slot: record
+    phase: Phase;
+    owner: Stop;
+    line: Line;
+    kind: RequestKind;
+  end;
+
+  Entry: record
+    owner: Stop;
+    line: Line;
+    kind: RequestKind;
+    seen: array [Stop] of boolean;
+    released: boolean;
+    age: 0..RELEASE_AGE-1;
+    awaiting_answers: 0..STOP_COUNT-1;
+  end;
+
+  FilterEntry: record
+    valid: boolean;
+    line: Line;
+    state: EntryState;
+  end;
+
+  Update: record
+    kind: UpdateKind;
+    line: Line;
+    index: VictimIndex;
+  end;
+
+  Snoop: record
+    kind: SnoopKind;
+    line: Line;
+    requester: Stop;
+    request_kind: RequestKind;
+    index: VictimIndex;
+  end;
+
+  StopState: record
+    filter: FilterEntry;
+    victims: array [VictimIndex] of FilterEntry;
+    updates: array [0..UPDATE_DEPTH-1] of Update;
+    update_count: 0..UPDATE_DEPTH;
+    snoops: array [0..SNOOP_DEPTH-1] of Snoop;
+    snoop_count: 0..SNOOP_DEPTH;
+    requests: array [0..REQUEST_DEPTH-1] of Request;
+    request_count: 0..REQUEST_DEPTH;
+  end;
+
+  CacheLine: record
+    state: CacheState;
+    version: Version;
+    outstanding: boolean;
+    kind: RequestKind;
+    spoiled: boolean;
+    owed: Owed;
+  end;
+
+  Cluster: record
+    lines: array [Line] of CacheLine;
+    confirmation_owed: array [VictimIndex] of boolean;
+    confirmation_line: array [VictimIndex] of Line;
+  end;
+
+  WaitingRegister: record
+    valid: boolean;
+    owner: Stop;
+    line: Line;
+  end;
+
+  -- Checker only: the waiting request as the register would hold it, with
+  -- its retries since the wait began
+  Watch: record
+    valid: boolean;
+    owner: Stop;
+    line: Line;
+    retries: 0..RETRY_LIMIT+1;
+  end;
+
+var
+  ring: array [Stop] of Slot;
+  order: array [0..ORDER_DEPTH-1] of Entry;
+  order_count: 0..ORDER_DEPTH;
+  stops: array [Stop] of StopState;
+  clusters: array [Stop] of Cluster;
+  memory: array [Line] of Version;
+  latest: array [Line] of Version;
+  ownership_only: boolean;
+  waiting: WaitingRegister;
+  watch: Watch;
+
+-- Helpers
+
+function asks_ownership(kind: RequestKind): boolean;
+begin
+  return kind = READ_UNIQUE | kind = MAKE_UNIQUE;
+end;
+
+function outstanding_count(c: Stop): 0..LINE_COUNT;
+var count: 0..LINE_COUNT;
+begin
+  count := 0;
+  for l: Line do
+    if clusters[c].lines[l].outstanding then
+      count := count + 1;
+    end;
+  end;
+  return count;
+end;
+
+function in_flight_count(): 0..ORDER_DEPTH;
+var count: 0..ORDER_DEPTH;
+begin
+  count := 0;
+  for i := 0 to ORDER_DEPTH-1 do
+    if i < order_count & !order[i].released then
+      count := count + 1;
+    end;
+  end;
+  return count;
+end;
+
+function line_in_flight(line: Line): boolean;
+begin
+  for i := 0 to ORDER_DEPTH-1 do
+    if i < order_count & !order[i].released & order[i].line = line then
+      return true;
+    end;
+  end;
+  return false;
+end;
+
+-- Collision rule of ECO 2
+function collides(slot: Slot): boolean;
+begin
+  for i := 0 to ORDER_DEPTH-1 do
+    if i < order_count & !order[i].released & order[i].line = slot.line
+       & (!ownership_only | asks_ownership(order[i].kind) | asks_ownership(slot.kind)) then
+      return true;
+    end;
+  end;
+  return false;
+end;
+
+-- Know the waiting request by its owner, line and ownership
+function is_waiting_request(slot: Slot): boolean;
+begin
+  return waiting.valid & waiting.owner = slot.owner & waiting.line = slot.line
+       & asks_ownership(slot.kind);
+end;
+
+-- Retry every other request of the held line, whatever is in flight
+function line_held(slot: Slot): boolean;
+begin
+  return waiting.valid & waiting.line = slot.line & !is_waiting_request(slot);
+end;
+
+function watched(slot: Slot): boolean;
+begin
+  return watch.valid & watch.owner = slot.owner & watch.line = slot.line;
+end;
+
+-- Let cluster 1 send only read shared
+function may_send(c: Stop; kind: RequestKind): boolean;
+begin
+  return c != 1 | kind = READ_SHARED;
+end;
+
+function find_entry(owner: Stop; line: Line): 0..ORDER_DEPTH;
+begin
+  for i := 0 to ORDER_DEPTH-1 do
+    if i < order_count & order[i].owner = owner & order[i].line = line then
+      return i;
+    end;
+  end;
+  return ORDER_DEPTH;
+end;
+
+-- Hold only when the slot entering a stop needs room that its queues lack,
+-- the latest that any threshold can act.  Updates need no hold here, because
+-- they never wait for a bank cycle.
+function needs_victim(s: Stop; slot: Slot): boolean;
+begin
+  return slot.owner = s & slot.kind != WRITE_BACK
+       & stops[s].filter.valid & stops[s].filter.line != slot.line;
+end;
+
+function needs_snoop(s: Stop; slot: Slot): boolean;
+begin
+  if slot.owner = s then
+    return needs_victim(s, slot);
+  end;
+  return (stops[s].filter.valid & stops[s].filter.line = slot.line)
+       | exists i: VictimIndex do stops[s].victims[i].valid & stops[s].victims[i].line = slot.line end;
+end;
+
+function stop_holds(s: Stop): boolean;
+var victims_full: boolean;
+var slot: Slot;
+begin
+  slot := ring[s];
+  if slot.phase = EMPTY | slot.phase = DONE then
+    return false;
+  end;
+  victims_full := forall i: VictimIndex do stops[s].victims[i].valid end;
+  return (victims_full & needs_victim(s, slot))
+       | (stops[s].snoop_count = SNOOP_DEPTH & needs_snoop(s, slot));
+end;
+
+function ring_busy(): boolean;
+begin
+  return (exists s: Stop do ring[s].phase != EMPTY end)
+       | (exists s: Stop do stops[s].request_count > 0 end)
+       | in_flight_count() > 0;
+end;
+
+procedure clear_slot(var slot: Slot);
+begin
+  slot.phase := EMPTY;
+  undefine slot.owner;
+  undefine slot.line;
+  undefine slot.kind;
+end;
+
+procedure clear_filter_entry(var entry: FilterEntry);
+begin
+  entry.valid := false;
+  undefine entry.line;
+  undefine entry.state;
+end;
+
+procedure clear_waiting();
+begin
+  waiting.valid := false;
+  undefine waiting.owner;
+  undefine waiting.line;
+end;
+
+procedure clear_watch();
+begin
+  watch.valid := false;
+  undefine watch.owner;
+  undefine watch.line;
+  undefine watch.retries;
+end;
+
+procedure push_snoop(s: Stop; snoop: Snoop);
+begin
+  if stops[s].snoop_count = SNOOP_DEPTH then
+    error "snoop-out queue overflow";
+  end;
+  stops[s].snoops[stops[s].snoop_count] := snoop;
+  stops[s].snoop_count := stops[s].snoop_count + 1;
+end;
+
+procedure pop_snoop(s: Stop);
+begin
+  for i := 0 to SNOOP_DEPTH-1 do
+    if i < SNOOP_DEPTH-1 then
+      stops[s].snoops[i] := stops[s].snoops[i+1];
+    end;
+  end;
+  stops[s].snoop_count := stops[s].snoop_count - 1;
+  undefine stops[s].snoops[SNOOP_DEPTH-1];
+end;
+
+procedure push_update(s: Stop; update: Update);
+begin
+  stops[s].updates[stops[s].update_count] := update;
+  stops[s].update_count := stops[s].update_count + 1;
+end;
+
+procedure remove_update(s: Stop; position: 0..UPDATE_DEPTH-1);
+begin
+  for i := 0 to UPDATE_DEPTH-1 do
+    if i >= position & i < UPDATE_DEPTH-1 then
+      stops[s].updates[i] := stops[s].updates[i+1];
+    end;
+  end;
+  stops[s].update_count := stops[s].update_count - 1;
+  undefine stops[s].updates[UPDATE_DEPTH-1];
+end;
+
+procedure remove_order_head();
+begin
+  for i := 0 to ORDER_DEPTH-2 do
+    order[i] := order[i+1];
+  end;
+  order_count := order_count - 1;
+  undefine order[ORDER_DEPTH-1];
+end;
+
+procedure owe(c: Stop; line: Line; owed: Owed);
+begin
+  if owed = OWE_EVICTION | clusters[c].lines[line].owed = OWE_NOTHING then
+    clusters[c].lines[line].owed := owed;
+  end;
+end;
+
+-- Cluster side of a snoop
+
+-- Answer at once from the cache state.  A snoop that meets an outstanding
+-- request for its line spoils that request's fill, because the snoop may have
+-- been ordered after the request and the cluster can't tell.
+procedure answer_forward(c: Stop; snoop: Snoop);
+var line: Line;
+var entry: 0..ORDER_DEPTH;
+begin
+  line := snoop.line;
+  if snoop.requester = c then
+    error "a cluster was snooped for its own request";
+  end;
+  entry := find_entry(snoop.requester, line);
+  if entry = ORDER_DEPTH then
+    error "snoop answer for a request that is not ordered";
+  end;
+  if order[entry].awaiting_answers = 0 then
+    error "snoop answer that the memory side does not expect";
+  end;
+  order[entry].awaiting_answers := order[entry].awaiting_answers - 1;
+
+  alias cache: clusters[c].lines[line] do
+    if snoop.request_kind != WRITE_BACK then
+      if cache.state = CACHE_UNIQUE then
+        memory[line] := cache.version;
+      end;
+
+      if asks_ownership(snoop.request_kind) then
+        if cache.state != CACHE_INVALID then
+          owe(c, line, OWE_EVICTION);
+        end;
+        cache.state := CACHE_INVALID;
+        undefine cache.version;
+      elsif cache.state = CACHE_UNIQUE then
+        cache.state := CACHE_SHARED;
+        owe(c, line, OWE_DOWNGRADE);
+      end;
+    end;
+
+    if cache.outstanding & (asks_ownership(snoop.request_kind) | asks_ownership(cache.kind)) then
+      cache.spoiled := true;
+    end;
+  end;
+end;
+
+procedure answer_back_invalidate(c: Stop; snoop: Snoop);
+var line: Line;
+begin
+  line := snoop.line;
+  alias cache: clusters[c].lines[line] do
+    if cache.state = CACHE_UNIQUE then
+      memory[line] := cache.version;
+    end;
+    cache.state := CACHE_INVALID;
+    undefine cache.version;
+    if cache.outstanding then
+      cache.spoiled := true;
+    end;
+  end;
+
+  if clusters[c].confirmation_owed[snoop.index] then
+    error "second back-invalidate for one victim entry";
+  end;
+  clusters[c].confirmation_owed[snoop.index] := true;
+  clusters[c].confirmation_line[snoop.index] := line;
+end;
+
+-- Stop lookup
+
+procedure check_order(s: Stop; owner: Stop; line: Line);
+var entry: 0..ORDER_DEPTH;
+begin
+  entry := find_entry(owner, line);
+  if entry = ORDER_DEPTH then
+    error "lookup of a request that is not in flight";
+  end;
+  for i := 0 to ORDER_DEPTH-1 do
+    if i < entry & !order[i].seen[s] then
+      error "a stop sees ordered requests out of global order";
+    end;
+  end;
+  if order[entry].seen[s] then
+    error "a stop looks up one request twice";
+  end;
+  order[entry].seen[s] := true;
+
+  if s = LAST_STOP then
+    for t: Stop do
+      if !order[entry].seen[t] then
+        error "a request completes before every stop has seen it";
+      end;
+    end;
+  end;
+end;
+
+procedure allocate(s: Stop; line: Line; kind: RequestKind);
+var state: EntryState;
+var snoop: Snoop;
+var placed: boolean;
+var position: 0..UPDATE_DEPTH;
+begin
+  state := (kind = READ_SHARED) ? SHARED : UNIQUE;
+
+  alias filter: stops[s].filter do
+    if filter.valid & filter.line = line then
+      -- Keep the higher state on a hit, as the filter does
+      if state = UNIQUE then
+        filter.state := UNIQUE;
+      end;
+    else
+      -- Move a valid victim to the victim buffer and back-invalidate it
+      if filter.valid then
+        placed := false;
+        for i: VictimIndex do
+          if !placed & !stops[s].victims[i].valid then
+            stops[s].victims[i] := filter;
+            undefine snoop;
+            snoop.kind := BACK_INVALIDATE;
+            snoop.line := filter.line;
+            snoop.index := i;
+            push_snoop(s, snoop);
+            placed := true;
+          end;
+        end;
+        if !placed then
+          error "victim buffer overflow";
+        end;
+      end;
+      filter.valid := true;
+      filter.line := line;
+      filter.state := state;
+    end;
+  end;
+
+  -- Cancel queued evictions and downgrades of the allocated line
+  position := 0;
+  while position < stops[s].update_count do
+    if stops[s].updates[position].line = line
+       & stops[s].updates[position].kind != CONFIRMATION then
+      remove_update(s, position);
+    else
+      position := position + 1;
+    end;
+  end;
+end;
+
+procedure forward_on_hit(s: Stop; owner: Stop; line: Line; kind: RequestKind);
+var hit: boolean;
+var snoop: Snoop;
+var entry: 0..ORDER_DEPTH;
+var own_entry: 0..ORDER_DEPTH;
+begin
+  hit := stops[s].filter.valid & stops[s].filter.line = line;
+  for i: VictimIndex do
+    if stops[s].victims[i].valid & stops[s].victims[i].line = line then
+      hit := true;
+    end;
+  end;
+  if hit then
+    undefine snoop;
+    snoop.kind := FORWARD;
+    snoop.line := line;
+    snoop.requester := owner;
+    snoop.request_kind := kind;
+    push_snoop(s, snoop);
+    entry := find_entry(owner, line);
+    order[entry].awaiting_answers := order[entry].awaiting_answers + 1;
+
+    -- Check that no later order spoils the fill of a request in flight
+    own_entry := find_entry(s, line);
+    if own_entry < entry & !order[own_entry].released
+       & (asks_ownership(kind) | asks_ownership(order[own_entry].kind)) then
+      error "a request in flight loses its fill to a later order";
+    end;
+  end;
+end;
+
+-- Slot logic of one stop, with the lookup of an ordered slot.  Under ECO 1 a
+-- slot that the stop frees leaves it empty.
+procedure pass_stop(s: Stop; var slot: Slot);
+var arrived_empty: boolean;
+begin
+  arrived_empty := slot.phase = EMPTY;
+
+  if slot.phase = ORDERED then
+    check_order(s, slot.owner, slot.line);
+    if slot.owner = s then
+      if slot.kind != WRITE_BACK then
+        allocate(s, slot.line, slot.kind);
+      end;
+    else
+      forward_on_hit(s, slot.owner, slot.line, slot.kind);
+    end;
+    if s = LAST_STOP then
+      if slot.owner = s then
+        clear_slot(slot);
+      else
+        slot.phase := DONE;
+      end;
+    end;
+  elsif slot.phase = DONE & slot.owner = s then
+    clear_slot(slot);
+  end;
+
+  if arrived_empty & stops[s].request_count > 0 then
+    slot.phase := UNORDERED;
+    slot.owner := s;
+    slot.line := stops[s].requests[0].line;
+    slot.kind := stops[s].requests[0].kind;
+    for i := 0 to REQUEST_DEPTH-1 do
+      if i < REQUEST_DEPTH-1 then
+        stops[s].requests[i] := stops[s].requests[i+1];
+      end;
+    end;
+    stops[s].request_count := stops[s].request_count - 1;
+    undefine stops[s].requests[REQUEST_DEPTH-1];
+  end;
+end;
+
+-- Ordering point
+
+procedure retry(slot: Slot);
+begin
+  -- Check and count the retries of the waiting request
+  if watched(slot) then
+    if !line_in_flight(slot.line) & in_flight_count() < TABLE_SIZE then
+      error "a waiting request is retried while its line is free";
+    end;
+    if watch.retries <= RETRY_LIMIT then
+      watch.retries := watch.retries + 1;
+    end;
+  elsif asks_ownership(slot.kind) & ownership_only & line_in_flight(slot.line)
+        & !watch.valid then
+    watch.valid := true;
+    watch.owner := slot.owner;
+    watch.line := slot.line;
+    watch.retries := 0;
+  end;
+
+  -- Take the register for an ownership request retried for a collision
+  if asks_ownership(slot.kind) & ownership_only & line_in_flight(slot.line)
+     & !waiting.valid then
+    waiting.valid := true;
+    waiting.owner := slot.owner;
+    waiting.line := slot.line;
+  end;
+end;
+
+procedure pass_ordering_point(var slot: Slot);
+begin
+  if slot.phase = ORDERED then
+    error "an ordered slot returns to the ordering point";
+  end;
+  if slot.phase = UNORDERED then
+    if collides(slot) | line_held(slot) | in_flight_count() >= TABLE_SIZE then
+      retry(slot);
+    else
+      if order_count = ORDER_DEPTH then
+        error "more ordered requests than clusters can have outstanding";
+      end;
+      if watch.valid & watch.line = slot.line & !watched(slot) then
+        error "a request is ordered ahead of the waiting request of its line";
+      end;
+      undefine order[order_count];
+      order[order_count].owner := slot.owner;
+      order[order_count].line := slot.line;
+      order[order_count].kind := slot.kind;
+      for t: Stop do
+        order[order_count].seen[t] := false;
+      end;
+      order[order_count].released := false;
+      order[order_count].age := 0;
+      order[order_count].awaiting_answers := 0;
+      order_count := order_count + 1;
+      slot.phase := ORDERED;
+
+      if is_waiting_request(slot) then
+        clear_waiting();
+      end;
+      if watched(slot) then
+        clear_watch();
+      end;
+    end;
+  end;
+end;
+
+-- Ring
+
+-- Release each entry when its combined response returns, RELEASE_AGE ring
+-- steps after its order
+procedure age_entries();
+begin
+  for i := 0 to ORDER_DEPTH-1 do
+    if i < order_count & !order[i].released then
+      if order[i].age = RELEASE_AGE - 1 then
+        if !order[i].seen[LAST_STOP] then
+          error "an entry is released before every stop has seen its request";
+        end;
+        order[i].released := true;
+        undefine order[i].age;
+      else
+        order[i].age := order[i].age + 1;
+      end;
+    end;
+  end;
+end;
+
+-- The slot leaving stop 0 passes the ordering point into the first stop
+rule "ring step"
+  ring_busy() & !(exists s: Stop do stop_holds(s) end)
+==>
+var next: array [Stop] of Slot;
+begin
+  next := ring;
+  pass_ordering_point(next[FIRST_STOP]);
+  for s := FIRST_STOP to 0 by -1 do
+    pass_stop(s, next[s]);
+  end;
+
+  -- End the wait at every step while ownership_only is clear
+  if !ownership_only then
+    clear_waiting();
+    clear_watch();
+  end;
+
+  -- Move every slot on by one stop
+  for s: Stop do
+    ring[s] := next[(s + 1) % STOP_COUNT];
+  end;
+  age_entries();
+end;
+
+-- Software
+
+rule "software writes ownership_only"
+  ring_busy() & !(exists s: Stop do stop_holds(s) end)
+==>
+begin
+  ownership_only := !ownership_only;
+end;
+
+-- Clusters
+
+ruleset c: Stop; l: Line; kind: RequestKind do
+  rule "cluster request"
+    !clusters[c].lines[l].outstanding
+    & outstanding_count(c) = 0
+    & clusters[c].lines[l].owed = OWE_NOTHING
+    & stops[c].request_count < REQUEST_DEPTH
+    & may_send(c, kind)
+    & ((clusters[c].lines[l].state = CACHE_INVALID & (kind = READ_SHARED | kind = READ_UNIQUE))
+       | (clusters[c].lines[l].state = CACHE_SHARED & kind = MAKE_UNIQUE)
+       | (clusters[c].lines[l].state = CACHE_UNIQUE & kind = WRITE_BACK))
+  ==>
+  begin
+    alias cache: clusters[c].lines[l] do
+      cache.outstanding := true;
+      cache.kind := kind;
+      cache.spoiled := false;
+    end;
+    stops[c].requests[stops[c].request_count].line := l;
+    stops[c].requests[stops[c].request_count].kind := kind;
+    stops[c].request_count := stops[c].request_count + 1;
+  end;
+end;
+
+ruleset c: Stop; l: Line do
+  rule "cluster drops a shared line"
+    clusters[c].lines[l].state = CACHE_SHARED & !clusters[c].lines[l].outstanding
+  ==>
+  begin
+    clusters[c].lines[l].state := CACHE_INVALID;
+    undefine clusters[c].lines[l].version;
+  end;
+end;
+
+ruleset c: Stop; l: Line do
+  rule "cluster sends an update"
+    clusters[c].lines[l].owed != OWE_NOTHING & stops[c].update_count < UPDATE_DEPTH
+  ==>
+  var update: Update;
+  begin
+    undefine update;
+    update.kind := (clusters[c].lines[l].owed = OWE_EVICTION) ? EVICTION : DOWNGRADE;
+    update.line := l;
+    push_update(c, update);
+    clusters[c].lines[l].owed := OWE_NOTHING;
+  end;
+end;
+
+ruleset c: Stop; i: VictimIndex do
+  rule "cluster confirms a back-invalidate"
+    clusters[c].confirmation_owed[i] & stops[c].update_count < UPDATE_DEPTH
+  ==>
+  var update: Update;
+  begin
+    update.kind := CONFIRMATION;
+    update.line := clusters[c].confirmation_line[i];
+    update.index := i;
+    push_update(c, update);
+    clusters[c].confirmation_owed[i] := false;
+    undefine clusters[c].confirmation_line[i];
+  end;
+end;
+
+-- Clusters take snoops whatever the state of their own requests
+ruleset c: Stop do
+  rule "cluster takes a snoop"
+    stops[c].snoop_count > 0
+  ==>
+  var snoop: Snoop;
+  begin
+    snoop := stops[c].snoops[0];
+    pop_snoop(c);
+    if snoop.kind = FORWARD then
+      answer_forward(c, snoop);
+    else
+      answer_back_invalidate(c, snoop);
+    end;
+  end;
+end;
+
+-- Filter updates, in arrival order
+
+ruleset s: Stop do
+  rule "stop applies an update"
+    stops[s].update_count > 0
+  ==>
+  var update: Update;
+  begin
+    update := stops[s].updates[0];
+    remove_update(s, 0);
+    alias filter: stops[s].filter do
+      switch update.kind
+      case EVICTION:
+        if filter.valid & filter.line = update.line then
+          clear_filter_entry(filter);
+        end;
+      case DOWNGRADE:
+        if filter.valid & filter.line = update.line then
+          filter.state := SHARED;
+        end;
+      case CONFIRMATION:
+        if !stops[s].victims[update.index].valid then
+          error "confirmation for an empty victim entry";
+        end;
+        if stops[s].victims[update.index].line != update.line then
+          error "confirmation for another line";
+        end;
+        clear_filter_entry(stops[s].victims[update.index]);
+      end;
+    end;
+  end;
+end;
+
+-- Memory side, in global order
+
+-- Write once on gaining ownership, so every unique copy is newer than memory.
+-- Further writes only repeat that difference.
+procedure write_line(c: Stop; l: Line);
+begin
+  clusters[c].lines[l].version := (clusters[c].lines[l].version + 1) % VERSION_COUNT;
+  latest[l] := clusters[c].lines[l].version;
+end;
+
+procedure serve_write_back(c: Stop; l: Line);
+begin
+  alias cache: clusters[c].lines[l] do
+    if cache.state = CACHE_UNIQUE then
+      memory[l] := cache.version;
+    end;
+    if cache.state != CACHE_INVALID then
+      cache.state := CACHE_INVALID;
+      undefine cache.version;
+      owe(c, l, OWE_EVICTION);
+    end;
+  end;
+end;
+
+procedure serve_read(c: Stop; l: Line; kind: RequestKind);
+begin
+  alias cache: clusters[c].lines[l] do
+    if kind = MAKE_UNIQUE & cache.state = CACHE_SHARED & !cache.spoiled then
+      if cache.version != latest[l] then
+        error "stale data: upgrade of an old shared copy";
+      end;
+      cache.state := CACHE_UNIQUE;
+      write_line(c, l);
+    else
+      if memory[l] != latest[l] then
+        error "stale data: a reader gets an old version";
+      end;
+      -- Use a spoiled fill once and keep no copy
+      if !cache.spoiled then
+        cache.version := memory[l];
+        if kind = READ_SHARED then
+          cache.state := CACHE_SHARED;
+        else
+          cache.state := CACHE_UNIQUE;
+          write_line(c, l);
+        end;
+      end;
+    end;
+  end;
+end;
+
+rule "memory side serves"
+  order_count > 0 & order[0].released & order[0].awaiting_answers = 0
+==>
+var c: Stop;
+var l: Line;
+begin
+  c := order[0].owner;
+  l := order[0].line;
+  alias cache: clusters[c].lines[l] do
+    if !cache.outstanding | cache.kind != order[0].kind then
+      error "completion of a request that the cluster does not have outstanding";
+    end;
+
+    if order[0].kind = WRITE_BACK then
+      serve_write_back(c, l);
+    else
+      serve_read(c, l, order[0].kind);
+    end;
+
+    cache.outstanding := false;
+    cache.spoiled := false;
+    undefine cache.kind;
+  end;
+  remove_order_head();
+end;
+
+-- Start
+
+startstate
+begin
+  for s: Stop do
+    clear_slot(ring[s]);
+  end;
+  undefine order;
+  order_count := 0;
+  for s: Stop do
+    undefine stops[s];
+    clear_filter_entry(stops[s].filter);
+    for i: VictimIndex do
+      clear_filter_entry(stops[s].victims[i]);
+    end;
+    stops[s].update_count := 0;
+    stops[s].snoop_count := 0;
+    stops[s].request_count := 0;
+  end;
+  for c: Stop do
+    for l: Line do
+      clusters[c].lines[l].state := CACHE_INVALID;
+      undefine clusters[c].lines[l].version;
+      clusters[c].lines[l].outstanding := false;
+      undefine clusters[c].lines[l].kind;
+      clusters[c].lines[l].spoiled := false;
+      clusters[c].lines[l].owed := OWE_NOTHING;
+    end;
+    for i: VictimIndex do
+      clusters[c].confirmation_owed[i] := false;
+      undefine clusters[c].confirmation_line[i];
+    end;
+  end;
+  for l: Line do
+    memory[l] := 0;
+    latest[l] := 0;
+  end;
+  ownership_only := true;
+  clear_waiting();
+  clear_watch();
+end;
+
+-- Ownership
+
+invariant "at most one unique holder"
+  forall l: Line do
+    forall a: Stop do
+      forall b: Stop do
+        a != b
+        & clusters[a].lines[l].state = CACHE_UNIQUE
+        -> clusters[b].lines[l].state = CACHE_INVALID
+      end
+    end
+  end;
+
+invariant "every cached line is covered by its stop"
+  forall c: Stop do
+    forall l: Line do
+      clusters[c].lines[l].state != CACHE_INVALID
+      -> ((stops[c].filter.valid & stops[c].filter.line = l)
+          | exists i: VictimIndex do stops[c].victims[i].valid & stops[c].victims[i].line = l end)
+    end
+  end;
+
+-- Order
+
+invariant "every request in flight stays on the ring"
+  forall i: 0..ORDER_DEPTH-1 do
+    i < order_count & !order[i].seen[LAST_STOP]
+    -> exists s: Stop do
+         ring[s].phase = ORDERED & ring[s].owner = order[i].owner & ring[s].line = order[i].line
+       end
+  end;
+
+-- Waiting request
+
+invariant "the waiting register names an unordered ownership request"
+  waiting.valid
+  -> exists s: Stop do
+       ring[s].phase = UNORDERED & ring[s].owner = waiting.owner
+       & ring[s].line = waiting.line & asks_ownership(ring[s].kind)
+     end;
+
+invariant "a waiting request is retried at most RETRY_LIMIT more times"
+  watch.valid -> watch.retries <= RETRY_LIMIT;
+
+-- Data
+
+invariant "every shared copy is current"
+  forall c: Stop do
+    forall l: Line do
+      clusters[c].lines[l].state = CACHE_SHARED -> clusters[c].lines[l].version = latest[l]
+    end
+  end;
--- a/model/ring_readers_eco2.m
+++ b/model/ring_readers_eco2.m
@@ -0,0 +1,13 @@
+-- Ring message model, ECO 2 reader streams
+
+-- The ECO 2 message model with three stops and one line, so that two clusters
+-- can keep reads of the line in flight while the third waits for ownership.
+-- An entry is released five ring steps after its order.  Like the 12-cycle
+-- life of a table entry on the ring of seven, this is between one and two
+-- laps, so an entry can meet the slot of a waiting request twice.  With one
+-- line no allocation back-invalidates, which the two-stop model covers.
+
+#define STOP_TOTAL 3
+#define LINE_TOTAL 1
+#define RELEASE_STEPS 5
+#include "ring_messages_eco2.m"

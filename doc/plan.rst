Hatysa-RS specification
=======================

Hatysa-RS puts the coherent requests of a 16-core processor into one global
order. Each cluster of four cores has a ring stop (``ring_stop``, a hardened
partition placed four times as ``u_stop0`` to ``u_stop3``), and the four stops
and the ordering point at the top level (``hatysa``) form a slotted ring. A
request is ordered when it passes the ordering point. It then passes all
four stops, and each stop looks it up in its snoop filter, forwards a hit to its
cluster and adds its partial response to the response slot that trails the
request. The ordering point hands the requests with their combined responses to
the memory side in the order in which it ordered them.

The design is built in ASAP7 for a 1.125 GHz core clock (888 ps). What you see
at the ports, fields and registers is fixed in the Hatysa-RS interface and is
not repeated here. Figures marked *estimate* rest on an assumed cell area or on
the SRAMs' typical-only timing view, and are replaced by measured figures as
runs produce them.


The ring
--------

The ring is a loop of seven registers. Each register moves two lanes one
position per cycle: the 72-bit request slot and the 16-bit response slot.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Position
     - Register
     - Placed
   * - 1
     - ordering point, input register
     - top, beside the notch
   * - 2
     - ordering point, compare and output register
     - top, beside the notch
   * - 3 to 6
     - ``ring_req_out`` and ``ring_rsp_out`` of ``u_stop3``, ``u_stop2``,
       ``u_stop1`` and ``u_stop0``, in that order
     - inside each partition, at its output pins
   * - 7
     - ring pipeline stage
     - top, in the channel under the notch

The ring length is therefore L = 7, and seven slots circulate. Stop 0 is the
last stop before the ordering point. The slot fields and phases are listed in
Hatysa-RS interface, Ring slot.

Ring protocol
~~~~~~~~~~~~~

A request goes through these steps.

1. **Fill.** A stop fills a passing slot that is empty, or that it frees in the
   same cycle, with the oldest request in its request queue. The slot leaves as
   {unordered, ``stop_id``, request}. The stop fills only while
   ``STOP_CTRL.inject_enable`` is set and its SRAM initialization sweep has
   ended. Otherwise the slot passes on empty.
2. **Ordering.** At the ordering point an unordered slot becomes ordered and
   takes an in-flight table entry. The ordering point leaves it unordered
   (a retry) when ``CTRL.order_enable`` is clear, when the table has too few
   free entries, or when an in-flight entry holds the same line address.
3. **Lap.** The ordered slot passes stops 3, 2, 1 and 0. Each stop, the owner
   included, looks it up. The owner allocates the line in its filter, and the
   other stops forward a snoop to their clusters on a hit.
4. **Done.** Stop 0 is the last to see the request, and the slot leaves it in
   phase done.
5. **Free.** The owner frees the slot when it arrives done. A request of stop 0
   is complete as it passes stop 0 ordered, and stop 0 frees it there without a
   done phase. A freed slot can be refilled in the same cycle.
6. **Retry.** An unordered slot that comes back to its owner has been retried.
   The owner passes it on unchanged, and the request meets the ordering point
   again on the next lap. It needs no storage in the stop, and it stays ahead of
   the cluster's newer requests because those wait in the request queue.

A request of stop 0 therefore holds its slot for one lap (7 cycles) and passes
the ordering point once. A request of any other stop is ordered on its first
lap, is seen by the stops downstream of its owner on the second, and passes the
ordering point twice before its owner frees it after 14 cycles.

Response lane
~~~~~~~~~~~~~

The response slot of a request passes every point of the ring exactly four
cycles after the request (``RESPONSE_LAG - 1``). A stop's partial response
leaves it ``RESPONSE_LAG`` = 5 cycles after its request entered it, which the
lookup pipeline below meets with no spare stage. Because each register on the
ring carries both lanes, the offset holds at all positions, the ring
pipeline stage included.

The ordering point drives its response output as zero, which starts each
response slot empty. Each stop ORs its partial response into its own field (bits
``4n+3:4n``) when the request is ordered and leaves the other fields as they
arrive. The combined response of a request ordered at a given edge reaches the
ordering point's response input register L + 4 = 11 un-held cycles later, and
the ordering point takes it from there into the request's in-flight entry.


Ring stop (``ring_stop``)
-------------------------

A ring stop contains about 25,000 placed cells (*estimate*) and eight
``fakeram7_256x34`` SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Unit
     - Storage
     - Function
   * - slot logic
     - 72-bit ``ring_req_out`` register
     - decides, frees and fills the passing slot in one cycle
   * - lookup pipeline
     - slot copy, compare, decision and partial-response registers, 136-bit
       capture register, 16-bit ``ring_rsp_out``
     - looks up each ordered slot and merges the partial response
   * - snoop filter
     - 2 banks x 4 ways, one ``fakeram7_256x34`` per way
     - {state, tag} of the lines that the cluster may hold
   * - pending-write buffer
     - 4 entries per bank
     - filter writes waiting for a free bank cycle
   * - allocation and victim choice
     - one rotating pointer per bank
     - writes the owner's line, chooses a victim in a full set
   * - victim buffer
     - 16 entries {valid, line, state}
     - keeps back-invalidated lines covered until confirmed
   * - filter update queue
     - 4 entries
     - cluster updates, applied in arrival order
   * - snoop-out queue
     - ``SNOOP_QUEUE_DEPTH`` (24) x 61 stored bits
     - forwarded snoops and back-invalidates to the cluster
   * - request queue
     - 4 x 68 bits
     - cluster requests waiting for a slot
   * - configuration and counters
     - ``STOP_CTRL`` and five 32-bit counters
     - the stop's register window on the configuration bus
   * - initialization sweep
     - 8-bit row counter
     - writes all ways invalid after reset

Slot logic
~~~~~~~~~~

The slot logic is the only logic between ``ring_req_in`` and the
``ring_req_out`` register, and it decides in one cycle because the ring allows
no bubble. For stop ``n`` it maps the incoming slot as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Incoming slot
     - Outgoing slot
   * - empty
     - filled, or empty
   * - ordered, owner ``n``, and ``n`` is 0
     - freed, then filled or empty
   * - done, owner ``n``
     - freed, then filled or empty
   * - ordered, owner not ``n``, and ``n`` is 0
     - done
   * - unordered, owner ``n``
     - unchanged (a retried request)
   * - any other
     - unchanged

A freed slot changes only its phase, and the other fields of an empty slot carry
no meaning. The request queue presents its oldest entry from a register, so
that the fill adds a single 2:1 multiplexer to the slot path. The dequeue takes
effect only at an un-held edge.

Lookup pipeline
~~~~~~~~~~~~~~~

Each stop looks up each slot that enters it in phase ordered. The lookup
works on a registered copy of the slot rather than on ``ring_req_in``. The
table counts edges from the one at which the request leaves on
``ring_req_out``.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Edge
     - Registers that load
     - Work in the cycle before the edge
   * - 1
     - ``ring_req_out``, slot copy register
     - slot logic on ``ring_req_in``
   * - 2
     - the four SRAMs of the addressed bank take the row (read), compare
       register takes the request
     - bank (set index bit 0) and row from the slot copy, to the macros
   * - 3
     - decision register, capture register
     - SRAM access, then tag compare of the four ways with pending writes
       overlaid, victim-buffer check, hit, way and victim choice
   * - 4
     - snoop-out queue, pending-write buffer, victim buffer, partial-response
       register
     - the decision is committed and the partial response formed
   * - 5
     - ``ring_rsp_out``
     - partial response ORed into bits ``4n+3:4n`` of ``ring_rsp_in``

The compare at edge 3 uses the macros' ``rd_out`` directly, and is the lookup
stage whose budget is given under Timing budgets. On the way it overlays the
writes that the SRAM does not yet hold: the pending-write buffer entries for
the same bank and row, and the allocation sitting in the decision register one
request ahead.

When the ring hold stops the pipeline between the read and the compare, the
data must not be taken from the SRAM later, because the macro's output is only
valid in the cycle after a read. The capture register therefore loads
``rd_out`` at the edge after each lookup read, held or not, and from then on takes
each write that drains into the same bank and row. A lookup frozen by the hold
compares against the capture register, the pending-write buffer and the victim
buffer as they are when it resumes, and thus sees all filter writes made after its
read. A read is issued only at an un-held edge, and that same edge moves the
lookup ahead out of the compare stage. One capture register therefore serves
the pipeline.

Snoop filter and bank budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filter has two banks selected by set index bit 0, and consecutive lines
alternate banks. A bank has four ways of 256 rows, one ``fakeram7_256x34`` per
way behind ``sram_256x34``, each word holding {state, tag}. The four macros of
a bank share one address and are read together.

A bank has a single port and serves one operation per cycle. Lookups come
first, then the drain of the pending-write buffer, then the reads of the update
engine. The initialization sweep owns both banks until it ends.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Operation
     - Cycles of the bank
   * - lookup of an ordered request
     - 1 read
   * - the owner's allocation or upgrade
     - 1 write, after its lookup
   * - eviction or downgrade update
     - 1 read, and 1 write when the line is found and changes
   * - back-invalidate confirmation
     - none (victim buffer only)

At one ordered request per cycle a bank with alternating traffic has one
lookup every other cycle, which leaves the other cycle for the allocation write
of the owner's request. A stream of the owner's requests that stays in one bank
needs two cycles of that bank per request.

Pending-write buffer
~~~~~~~~~~~~~~~~~~~~

Each bank has four pending-write entries of {row, way, state, tag}. Allocations
and update writes enter the buffer rather than the SRAM, and the buffer
drains in cycles in which the bank has no lookup read. Lookups and update reads
of the same bank and row see pending entries through the overlay above.

The buffer raises the hold request when its entries plus the writes about to
enter reach two. An update read starts only when the buffer is empty. In the
worst case one entry, an allocation and an update write are counted when the
threshold is seen, and one more allocation lands before the hold stops the
lookups, which is four entries.

Allocation and victim choice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the owner looks up its own request, it writes the line into its filter,
except for a write back, which allocates nothing. The written state is the
higher of the state that the line already has and the state the request asks
for (shared for read shared, unique for read unique and make unique). A hit on
the owner's line therefore only upgrades it. The entry is written even when the
state does not change, which sets ``allocated`` for each owner request other
than a write back.

The way is the hit way if the line is present, else the lowest-numbered invalid
way. In a full set the victim is the way under the bank's rotating pointer,
which then advances by one. The victim's line and state go to the victim buffer
and a back-invalidate carrying its buffer index is queued, in the same commit
cycle in which another stop would queue a forwarded snoop.

A hit in the victim buffer does not count as a hit for the owner's allocation.
The owner does not snoop its cluster for its own request, and its
``snooped`` and ``unique_hit`` bits are 0. Lookups of other stops' requests
never write the filter.

Victim buffer
~~~~~~~~~~~~~

The victim buffer has 16 entries of {valid, line address, state}. An entry is
written when a victim is chosen and freed when the cluster's confirmation with
its ``victim_index`` is applied, which needs no SRAM cycle. Each lookup
compares its line with the valid entries, and a match counts as a hit. The stop
then queues a forwarded snoop, with the filter's state if the filter also holds
the line and with the victim's state otherwise. The back-invalidated line thus
stays covered until the cluster has given it up.

The victim buffer raises the hold request when its entries plus the victim
about to be committed reach 15. After that the counted victim lands and one
more can land before the hold takes effect, which fills the 16 entries.
Sixteen entries cover the confirmation round trip at one back-invalidate per
cycle: a stream whose every allocation evicts a line keeps one request per
cycle as long as the cluster confirms each back-invalidate within about ten
cycles of receiving it.

Filter update queue and cancellation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cluster updates wait in a four-entry queue with a registered ready and are
applied in arrival order by the update engine. A confirmation frees its victim
entry in one cycle. An eviction or a downgrade reads the line's set in a cycle
in which the bank is free, compares in the next cycle with pending writes and
the decision-stage allocation overlaid, and writes the matching way through the
pending-write buffer: invalid for an eviction, shared for a downgrade of a
unique line. An update that finds no match, or a downgrade of a shared line,
writes nothing.

When the owner commits an allocation, all evictions and downgrades for the same
line still in the update queue or in the update engine are cancelled. This covers
all updates accepted before the request entered the stop, and a late eviction
cannot erase the newer entry. An update that is accepted later may be cancelled
or applied, which can leave a line in the filter that the cluster has dropped.
That costs a needless snoop, never a missed one.

``cluster_upd_ready`` falls when one more transfer could fill the queue, and
the queue raises the hold request at the same level. The queue's level alone
does not bound an update's wait, because lookups of one bank in every cycle
refuse the engine's read while the queue holds a single update. The engine
therefore counts the cycles in which its bank refuses its read (a lookup read
or a pending write takes the port), and after three refused cycles in a row it
raises the stop's hold request (``read_starved``). Counted from the read's
first refused cycle *c*:

* ``read_starved`` is high in cycle *c* + 3, ``hold_request`` from edge
  *c* + 4 and ``ring_hold`` from edge *c* + 5, after which no lookup reads.
* The pending-write buffer, at most four entries, then drains one entry per
  cycle, because held stages commit no allocation.
* The read gets its bank in cycle *c* + 9 at the latest, within ten cycles of
  its first request. The compare follows in the next cycle, and the write
  enters the pending-write buffer in the cycle after, where lookups see it
  through the overlay.

``read_starved`` falls in the cycle after the grant and ``ring_hold`` two edges
later, so the hold ends by itself and lasts one to seven cycles.

Snoop-out queue
~~~~~~~~~~~~~~~

The snoop-out queue holds ``SNOOP_QUEUE_DEPTH`` entries of 66 bits in flops. It
takes at most one snoop per cycle from the commit at edge 4, either a forwarded
snoop or a back-invalidate, and drives ``cluster_snp_valid`` and
``cluster_snp_data`` from its head register. It raises the hold request when its
entries plus the snoop about to be committed reach ``SNOOP_QUEUE_DEPTH - 1``,
which the derivation under Hold network explains.

Behind the head register and one staging register the queue keeps
``BACK_DEPTH = DEPTH - 2`` entries in ``back_data``, 22 at the depth of 24,
addressed by pointers of ``$clog2(BACK_DEPTH)`` = 5 bits. The pointers follow
the same rule as the request queue's (Request queue): cleared by reset, they
step by one and return to 0 from ``BACK_DEPTH - 1``, so they stay within 0 to
21 and the reads never reach the indices 22 to 31 that a 5-bit pointer could
name. Synthesis warns of those indices for the same reason as there.

Request queue
~~~~~~~~~~~~~

Cluster requests wait in a four-entry queue in arrival order.
``cluster_req_ready`` comes from a register and falls when one more transfer
could fill the queue, and its logic sees registers only. At one request per
cycle in and out the queue stays below that level and ``ready`` stays high.
Retried requests stay in their ring slots and need no place in this queue.

The queue is a head register and ``BACK_DEPTH = DEPTH - 1`` entries behind it,
three at the depth of four, in ``back_data``, addressed by a read and a write
pointer of ``$clog2(BACK_DEPTH)`` = 2 bits. The reads of ``back_data``, and the
writes, never pass the array's end. Reset clears each pointer, and at every edge
a pointer either keeps its value, steps by one from a value below ``BACK_DEPTH -
1``, or returns to 0 from ``BACK_DEPTH - 1``. From reset it therefore takes only
the values 0 to ``BACK_DEPTH - 1``, and index 3, which a 2-bit pointer could
name, is never read. Synthesis warns that the read can pass the end because it
does not follow the pointers' values. A scan load can put any value into a
pointer; the functional state after a scan load is undefined until the next
reset, as for every register. No assertion of the bench checks the pointers'
range; the reason above stands for it.

Configuration and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stop decodes its window of the configuration bus (``cfg_addr`` is the byte
address within the 0x40 window). A write takes effect at the edge at which
``cfg_ack`` rises, one cycle after ``cfg_req``, and read data is driven with
``cfg_ack`` and is zero otherwise. The registers are listed in Hatysa-RS
interface, Registers. ``LOOKUP_COUNT``, ``HIT_COUNT``, ``BACK_INVAL_COUNT`` and
``INJECT_COUNT`` count events at un-held edges only, and a held lookup is
counted once.

SRAM initialization sweep
~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` releases, the stop writes one row of all eight macros per cycle
with state invalid and tag zero, in 256 cycles. Until the sweep ends,
``cluster_req_ready`` and ``cluster_upd_ready`` stay low, the stop injects
nothing and ``STOP_STATUS.init_done`` reads 0. All four stops share one reset,
so their sweeps end in the same cycle and no ordered slot can reach a stop
during its sweep.


Top level (``hatysa``)
----------------------

The top contains about 14,000 placed cells (*estimate*) and two
``fakeram7_128x64`` SRAMs, besides the four stops.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Unit
     - Storage
     - Function
   * - ordering point
     - input and output registers (both lanes), 10-stage delay line
     - orders or retries each unordered slot, times the response capture
   * - in-flight table
     - 32 entries {valid, complete, owner, request, response}
     - collision compare, response capture, release in order
   * - ordered-request buffer
     - two ``fakeram7_128x64``, 128 entries of 128 bits
     - spill store in global order
   * - memory output stage
     - two 90-bit registers, 4-bit order tag counter
     - drives ``mem_req_*``
   * - ring pipeline stage
     - 88 bits
     - notch hop, both lanes
   * - hold network
     - ``ring_hold`` register
     - OR of the four hold requests
   * - APB slave
     - ``pclk`` registers, two synchronizers
     - APB protocol and the crossing
   * - register block
     - ``CTRL`` and four 32-bit counters
     - top registers, configuration bus to the stops
   * - reset synchronizers
     - two ``reset_sync``
     - one per clock domain

Ordering point
~~~~~~~~~~~~~~

The ordering point has two stages. The input register takes both lanes from
the ring pipeline stage. In the next cycle an unordered slot is compared with
all valid in-flight entries and with the new order still in the output
register, which is written into the table at the following un-held edge. The
slot becomes ordered when ``CTRL.order_enable`` is set, the table has more than
L + ``RESPONSE_LAG`` = 12 free entries and no compare matches. Otherwise it
stays unordered and ``RETRY_COUNT`` counts it. Other phases pass unchanged. The
output register drives ``ring_req_out`` to ``u_stop3``, and the response output
is zero.

Combined-response capture
~~~~~~~~~~~~~~~~~~~~~~~~~

The output register's new-order flag and a 10-stage delay line of valid bits
follow each new order for 11 un-held cycles (L + 4). The combined response then
stands in the response input register and is written into the oldest entry
still waiting for it. Because responses return in order, a table pointer rather
than a stored index names that entry. The delay line is clocked with the ring,
so a hold delays the capture by the same cycles for which it stopped the
response on its way round.

In-flight table
~~~~~~~~~~~~~~~

The table is a 32-entry circular store in flops with three pointers: allocate
at the tail, capture responses in order, and release at the head. A valid
entry takes part in the compare until it is released, completed or not. An
entry is released when it moves to the memory output stage or to the buffer.

At one ordered request per cycle an entry lives 7 + 4 = 11 cycles until its
response returns and one more until it leaves. A stream that the memory side
keeps up with holds about 12 entries. The retry threshold of 12 free entries
allows 20 in use and acts only when the memory side or the buffer holds
completed entries back, and the table cannot overflow.

Ordered-request buffer
~~~~~~~~~~~~~~~~~~~~~~

The buffer is a 128-entry FIFO of 128-bit words in two ``fakeram7_128x64``
side by side (86 bits used). The pair has one port, used for one read or one
write per cycle, and moves completed entries in this order of choice:

1. While the buffer is empty, no read is in flight and the output stage has
   room, the table head goes straight to the output stage (the bypass).
2. While the buffer holds entries and the output stage can take a word in the
   next cycle, the port reads. The macro's output is valid only in that next
   cycle, so the read is issued only when the word has a place. Completed
   entries wait in the table meanwhile, and a backlog drains at one entry per
   cycle.
3. While the output stage is full and keeps its words, the port writes the
   table head into the buffer.

Each choice counts the word that leaves the output stage in the same cycle.
The stage is full and keeps its words in a cycle only when both its registers
hold words and none leaves, and only then is the port's address the write
pointer.
Otherwise it is the read pointer, so the address follows the output stage
alone and not the table head.

Because reads win the port and a leaving word makes room at once, a stall of
*k* cycles costs the memory side exactly *k* cycles. After a stall that fills
the output stage and the buffer, 130 words leave in the first 130 cycles, and
the bypass resumes once the buffer is empty.

Memory output stage
~~~~~~~~~~~~~~~~~~~

The output stage is a two-entry skid register. ``mem_req_data`` comes straight
from the output register, with the order tag from a 4-bit counter of the words
sent since the core reset. ``mem_req_ready`` selects the register loads and,
through the word that leaves in the same cycle, the buffer's enable, address
and write select. That path is budgeted under Timing budgets.
``mem_req_valid`` is ANDed with the synchronized core reset and falls as soon
as the reset asserts.

Ring pipeline stage
~~~~~~~~~~~~~~~~~~~

One register on both lanes sits in the channel under the notch, about halfway
between ``u_stop0`` and the ordering point. It is held with the rest of the
ring.

Hold network
~~~~~~~~~~~~

A stop raises ``hold_request`` from a register when its snoop-out queue,
pending-write buffer, victim buffer or update queue reaches its threshold, or
when its bank has refused the update engine's read in three cycles in a row.
The top ORs the four requests into the ``ring_hold`` register, which goes to
the four stops, the ordering point and the ring pipeline stage in the same
cycle. There it disables the clock gates (``clock_gate``) of the
ring-synchronous registers: slot registers, lookup pipelines, response
registers, the ordering point's stages and delay line, and the ring pipeline
stage. Commits to queues and tables from a held stage are also qualified with
``ring_hold``. The filter banks, the capture registers, the update engine, the
cluster ports and the memory side keep running. The queues drain, a refused
update read gets its bank, and the hold ends by itself.

This is the hold-on-almost-full scheme of the associative-memory track-finding
system paper, Section III.D (Data Flow, Event Synchronization and Processing).
There a FIFO raises its hold at an almost-full mark rather than at full, which
gives the source time to stop.

The headroom follows from the hold latency. Suppose a queue's occupancy,
counting the entry that the decision stage is about to commit, reaches the
threshold in cycle *c*.

* At edge *c* + 1 the counted entry lands and ``hold_request`` rises.
* At edge *c* + 2 another commit can still land, and ``ring_hold`` rises.
* From edge *c* + 3 on the ring-synchronous clocks are stopped and nothing more
  is committed.

A source that commits at most one entry per edge therefore adds one entry beyond
the counted one, and the threshold is the depth less one.

.. list-table::
   :header-rows: 1
   :widths: 24 18 34 24

   * - Source
     - Depth
     - Hold request when
     - Entries in the worst case
   * - snoop-out queue
     - ``SNOOP_QUEUE_DEPTH``
     - entries + pending commit ≥ depth - 1
     - depth
   * - victim buffer
     - 16
     - entries + pending commit ≥ 15
     - 16
   * - pending-write buffer
     - 4 per bank
     - entries + pending writes ≥ 2
     - 4 (see Pending-write buffer)
   * - update queue
     - 4
     - ready low (one transfer from full)
     - 4
   * - update engine's read
     - none
     - read refused in three cycles in a row
     - none: it guards no storage and bounds the read's wait for its bank
       (see Filter update queue and cancellation)

The cluster request and update ports use the same scheme on their ready
outputs. The ready register falls when one more transfer could fill the queue,
and the transfer that the cluster makes at that edge still finds a place.

A hold does not wait on the cluster's requests, because the cluster must
accept snoops without waiting for any of its requests to be ordered (Hatysa-RS
interface, Cluster rules).

APB slave and the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB slave runs on ``pclk``. It captures the address, the write flag and the
write data of an access into ``pclk`` registers and raises a request level. The
request crosses into the core domain through ``sync_2ff``. The core side runs
the access, holds its read data in a register and raises an acknowledge level,
which crosses back through ``sync_2ff``. The slave then completes the access
with ``apb_pready``, drops the request, and waits for the acknowledge to fall
before it starts another access. The four-phase handshake keeps each
multi-bit value stable for at least two cycles of the receiving clock before it
is sampled, and the data needs no synchronizer. Each crossing path is bounded by
``set_max_delay`` of one ``core_clk`` period (888 ps) with its hold check
removed.

The core domain's reset state also crosses into ``pclk`` as a level through
``sync_2ff``, whose flops only the APB reset clears. An access that starts while
it shows reset, or that is waiting when it shows reset, completes with
``apb_pslverr`` and read data 0. Every APB output comes from a ``pclk`` register
and is gated only by the APB domain's own reset, so a core reset never moves the
response between ``pclk`` edges and no constraint has to bound a path from the
core domain to an APB port.

Register block and configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block in the core domain decodes the captured word address. The
top registers (0x000 to 0x01C) are read and written in place. An address in
0x100 to 0x1FF selects stop ``addr[7:6]`` and drives that stop's ``cfg_req`` for
one cycle from a register, with ``cfg_write``, ``cfg_addr`` (``addr[5:0]``) and
``cfg_wdata`` from a register of its own. Each stop has its own copy of these
registers, because one register driving all four partitions spans about
350 um of the die and failed setup at a trial global route. The stops' read data
is zero without ``cfg_ack``, and the block ORs the four buses and takes the
result with the acknowledge. Unmapped addresses read zero without an error.

Reset synchronizers and reset behaviour
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock domain has one ``reset_sync``. Its two flops are the only flops with
an asynchronous reset, because ASAP7 has no scan flop with one. Every other flop
has a synchronous reset. The synchronizer output asserts at once and releases on
the second clock edge, and with ``test_mode`` high it passes the reset pin
straight through, so that a tester controls reset while the synchronizer flops
are off the chains. The core synchronizer's output is the ``rst_n`` of all four
stops, and its release is timed to the flops as a normal path. Each valid and
ready output of a cluster or memory port is ANDed with the synchronized reset of
its domain. No transfer then completes at an edge at which reset is asserted.

Each domain can be reset alone.

* **Core reset alone.** The ring, the stops, the in-flight table, the buffer
  pointers and the core registers return to their reset values at the next
  ``clk`` edge, and the cluster and memory-side valid and ready outputs fall at
  once. Requests in flight are lost, and the clusters and the memory side must
  be reset with the core domain. After the release each stop sweeps its filter for
  256 cycles before it accepts requests, and the order tag restarts at 0. The
  APB slave keeps running and fails each access until it sees the core out of
  reset.
* **APB reset alone.** The slave returns to idle and drops ``apb_pready`` and
  ``apb_pslverr`` at once. A request that the core domain has already seen is
  completed there and its write takes effect, while one that has not crossed
  yet is lost. The slave starts no new access until the acknowledge has fallen. The core domain keeps running and keeps its
  registers.

For the slave to see a core reset, ``rst_n`` must stay low while the reset
state crosses into ``pclk`` (up to three ``pclk`` cycles with the clocks'
phase), the slave drops its request (one more) and the dropped request reaches
the core domain (two ``clk`` cycles). That is about 22 ns, and ``rst_n`` is
therefore held low for at least five ``pclk`` cycles (25 ns) with both clocks
running. The resets
of both domains are specified in Hatysa-RS interface, Resets.


Ring stop ports
---------------

``ring_stop`` has one parameter, ``SNOOP_QUEUE_DEPTH``, which the top does not
override. Budgets are the partition's functional-mode input and output delays
in ps, counted from the mean clock arrival at the registers, with a minimum of
0 throughout.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 18 36

   * - Port
     - Dir
     - Width
     - Budget (ps)
     - Description
   * - ``clk``
     - in
     - 1
     -
     - ``core_clk``
   * - ``rst_n``
     - in
     - 1
     - in 400
     - the top's synchronized core reset
   * - ``stop_id``
     - in
     - 2
     - false path
     - tied to ``n`` at the top for ``u_stopN``
   * - ``ring_req_in``, ``ring_rsp_in``
     - in
     - 72, 16
     - in 400
     - request and response lanes from the previous ring position
   * - ``ring_req_out``, ``ring_rsp_out``
     - out
     - 72, 16
     - out 758
     - straight from registers
   * - ``ring_hold``
     - in
     - 1
     - in 400
     - from the top's ``ring_hold`` register
   * - ``hold_request``
     - out
     - 1
     - out 758
     - straight from a register
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 6, 32
     - in 400
     - configuration request, decoded for this stop
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - out 758
     - registered, one cycle after ``cfg_req``
   * - ``cluster_req_valid``, ``cluster_req_data``
     - in
     - 1, 68
     - in 455
     - cluster request
   * - ``cluster_req_ready``
     - out
     - 1
     - out 455
     - registered
   * - ``cluster_snp_valid``, ``cluster_snp_data``
     - out
     - 1, 66
     - out 455
     - snoop, from the queue's head register
   * - ``cluster_snp_ready``
     - in
     - 1
     - in 455
     - snoop ready
   * - ``cluster_upd_valid``, ``cluster_upd_data``
     - in
     - 1, 50
     - in 455
     - filter update
   * - ``cluster_upd_ready``
     - out
     - 1
     - out 455
     - registered
   * - ``scan_en``
     - in
     - 1
     - shift mode
     - scan shift enable, also the clock gates' ``SE``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - shift mode
     - four chains, outputs tied low in RTL and stitched in the layout

``stop_id`` is constant in all modes, but it differs between the instances, so
case analysis cannot be used on the partition. Its paths are declared false with
that reason.


Throughput
----------

The ring orders at most one request per cycle, since one slot passes the
ordering point per cycle. What it reaches depends on who owns the slots and on
the filter banks.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Traffic
     - Ordered per cycle
     - Limit
   * - stream from cluster 0, consecutive lines, conditions below
     - 1.0
     - each slot returns to stop 0 after one lap
   * - stream from cluster 1, 2 or 3 alone
     - 0.5
     - each request holds its slot for two laps
   * - all four clusters loaded
     - 0.5 to 1.0
     - share of the slots held by stop 0
   * - stream from cluster 0 once its filter sets are full
     - 1.0 while the cluster confirms within about ten cycles
     - each request back-invalidates, and the 16 victim entries cover the
       confirmation round trip
   * - stream from cluster 0 in one bank
     - 0.5 at most; 0.375 in the bench's one-bank run
     - lookup, allocation and pending-write drain share one bank port

Under full load from all four clusters a stop that always has requests refills
each slot that it frees, and the slots it holds do not reach the stops
upstream of it. Which stops hold the slots depends on how the load starts, and a cluster
can starve until the first ECO, which makes a stop pass a slot that it has just
freed on empty once.

The rate of 1.0 holds under these conditions:

* Only cluster 0 sends requests, one per cycle, and all seven slots carry them.
* The requests go to consecutive lines. They then alternate banks and do not
  collide in the in-flight table.
* The cluster sends no eviction or downgrade updates in the window, since each
  costs its bank a read and usually a write. Confirmations cost no bank cycle.
* Each allocation finds an invalid way or its own line. This holds for the
  first 2,048 distinct lines after the sweep (2 banks x 256 rows x 4 ways).
* ``mem_req_ready`` and ``cluster_snp_ready`` stay high. No queue then reaches
  its threshold, and no memory-side backlog fills the in-flight table.
* ``CTRL.order_enable`` and ``STOP_CTRL.inject_enable`` are set, and the window
  starts after the sweep and the first lap.

A memory-side stall fills the output stage and then the buffer. After it the
buffer drains at one entry per cycle while the table fills to its retry
threshold, and the rate returns to 1.0 once the bypass resumes.

Snoop-out queue depth
~~~~~~~~~~~~~~~~~~~~~

``SNOOP_QUEUE_DEPTH`` moves the stop's size more than any other parameter. Each
entry adds 66 flops and their share of the read multiplexer. The depth is set
once, after trial synthesis, to the value from 8 to 24 whose stop comes nearest
25,000 placed cells. The hold headroom derived above costs one entry, and the
depth must exceed it, which all values in the range do. A
shallower queue holds the ring more often under snoop-heavy traffic, and the
snoop-heavy run reports the hold rate at the chosen depth.

Trial synthesis of the stop gave 12,953 cells at depth 8, 14,738 at 16 and
16,076 at 24, about 170 cells per entry. Every value in the range leaves the
stop well under 25,000 cells, so the depth is 24, the value nearest the
estimate. The estimate itself was high: the stop's function needs about 16,000
synthesized cells, and the partition size is set from the measured area, not
from the estimate.


Clocks, modes and test
----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 50

   * - Clock
     - Port
     - Period
     - Notes
   * - ``core_clk``
     - ``clk``
     - 888 ps
     - the ring, both levels
   * - ``apb_clk``
     - ``pclk``
     - 5 ns
     - APB slave only, asynchronous to ``core_clk``

Both clocks have 25 ps of setup and 8 ps of hold uncertainty. Setup is timed at
SS (0.63 V, 100 °C) and hold at SS and FF (0.77 V, 0 °C), with 5% OCV early and
late on cells and nets. The SRAMs have a typical view only, so their instances
are derated by 10%, and the figures that rest on their timing are
estimates.

The design has two modes. In ``func`` the clocks run at the periods above and
``scan_en`` and ``test_mode`` are low. In ``shift`` both clocks run at 10 ns
with ``scan_en`` and ``test_mode`` high. The scan ports take half the period of
their chain's clock as input and output delay.

The design is fully scanned. Every flop becomes a scan flop except the flops of
``reset_sync`` and ``sync_2ff``, and no chain mixes clock domains. Each stop
has four chains, which the top brings to ``scan_in[4n+3:4n]`` and
``scan_out[4n+3:4n]``. The top's core-clock flops form chains 16 to 19 and its
``pclk`` flops chain 20. The clock gates are ``ICGx1_ASAP7_75t_R`` cells behind
``clock_gate`` with ``SE`` on ``scan_en``, which lets gated branches shift. The chains
are stitched by placement after the first global placement.


Floorplan
---------

Partition size
~~~~~~~~~~~~~~

A stop holds 8 x 375 um² = 3,000 um² of SRAM (8.93 x 42 um per macro) and about
25,000 cells of about 0.104 um² on average, 2,600 um² (*estimate*). At 46%
utilization the partition is a square of side

  P = sqrt((3,000 + 2,600) / 0.46) = sqrt(12,170) ≈ 110 um.

P is set again from the measured cell and SRAM area of the trial placement.

Inside a stop, each bank's four macros stand in two columns of two against its
side of the core, bank 0 in the west and bank 1 in the east, with every pin
facing the centre, where the tag compare, the overlay and the merge sit. The
west block is mirrored so that its pins face east. The slot logic lies along the
north edge near the ring pins, and the queues lie near the cluster pins in the
south. Each macro input keeps room for about five hold buffers, because the
macros need 50 ps of hold.

The outer column's pins face a 5.4 um channel between the two columns, which
holds only their hold buffers. The channel is kept free of logic by a soft
placement blockage, because it is reached only through the gaps at the columns'
ends and between their rows (25 um of the core's height in all). With a 16.2 um
channel open to the placer, the counters, one bank's pending writes and the
snoop queue's data were placed there, and global routing left 2,743 tracks of
overflow in those gaps (run S7). The outer macros' own nets cross the inner
column through the gaps instead.

Die and placement
~~~~~~~~~~~~~~~~~

The die is an L inside a W x H box whose north-east quarter
(x > W/2, y > H/2) is left to the last-level cache's tag pipeline, which must
sit against the ordering point. Three partitions and three 12 um channels span
the width, and two partitions and two channels the height:

  W = 3P + 36 = 366 um, H = 2P + 24 = 244 um (*estimate*, with P = 110).

The notch is then 183 x 122 um, and the L covers 89,304 - 22,326 = 66,978 um².
The notch is a placement and routing blockage. The outline stays the rectangle
unless the flow supports a rectilinear die, and the memory-side pins then stand
on the notch edges inside it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 14 16

   * - Block
     - Place
     - Position (um)
     - Orientation
   * - ``u_stop2``
     - south-west corner
     - (0, 0)
     - R0
   * - ``u_stop1``
     - south edge, east of ``u_stop2``
     - (122, 0)
     - R0
   * - ``u_stop0``
     - south edge, east of ``u_stop1``
     - (244, 0)
     - R0
   * - ``u_stop3``
     - above ``u_stop2``, against the west edge
     - (0, 122)
     - R180
   * - ordering point, in-flight table, buffer SRAMs, APB, register block
     - between ``u_stop3`` and the notch, against the notch
     - x 122 to 183, y 122 to 244
     -
   * - ring pipeline stage
     - ordering-point region, at the west end of the channel under the notch
     - x 167 to 174, y 121 to 155
     -

Positions are the lower-left corners of the blocks' boxes. The ordering-point
region is 61 x 122 um = 7,442 um². It holds about 1,460 um² of cells (14,000
at 0.104 um²) and 722 um² of SRAM (two macros of 16.72 x 21.6 um), about 30%
(*estimate*).

In R0 a partition has its ring pins on the north side with the inputs at the
west end and the outputs at the east end, so the slot crosses each partition
from west to east inside its own budget and each top hop is one channel wide.
``u_stop3`` in R180 faces ``u_stop2`` across the middle channel and takes its
input from the ordering point at its east end. The hop from ``u_stop0`` back to
the ordering point runs about 180 um along the channel under the notch, and
the ring pipeline stage at its west end gives the ordering point a registered
slot.

The bottom row stands on a 2.7 um strip along the south edge, which holds the
buffers of the cluster 0 and 1 ports, so the channel under the notch is 9.3 um
tall. It carries stop 0's ring lanes and configuration bus and the wires of
the east-edge ports, and it is kept free of logic by a soft placement
blockage. With a 6 um strip and logic placed in the 6 um channel, global
routing overflowed there, and with a 1.6 um strip the port buffers found no
room and missed setup (runs T6 to T13).

Outline
~~~~~~~

The outline is derived from measured areas and is fixed at RTL freeze. The
ECOs are made on the routed databases of revision A that the project's files
rebuild.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Figure
     - Value
     - Source
   * - ``ring_stop`` cells with taps, at the floorplan
     - 2,523 um²
     - synthesized netlist, 17,941 cells
   * - ``ring_stop`` SRAM
     - 3,000.5 um²
     - 8 macros
   * - partition core at 46.4%
     - 11,898 um²
     - 109.08 um square
   * - partition side P, with 0.54 um margins
     - 110.16 um
     -
   * - ``ring_stop`` cells after routing
     - 3,175 um², 51.9% of the core
     - run S3
   * - ``hatysa`` cells after routing
     - 2,744 um²
     - run T4
   * - ``hatysa`` buffer SRAM
     - 722 um²
     - 2 macros

The partition side is P = sqrt((2,523 + 3,000.5) / 0.464) + 2 x 0.54 = 110.16 um.
Scan, the clock tree and timing repair add 26% to the partition's cell area,
which leaves the core at 52% after routing, with room for the ECOs.

The die box is then W = 3P + 3 x 12 = 366.5 um by H = 2P + 2 x 12 = 244.3 um,
and the L without the 183.2 x 122.2 um notch covers 67,150 um². The four
partitions take 48,540 um². The remaining 18,610 um² of channels and
ordering-point region hold 3,466 um² of the top's cells and SRAM, 19%. The
channels are set by wiring rather than by area: each hop of the ring carries
the 88 bits of both lanes plus the hold and configuration signals, and the
channel under the notch also carries the clock trunk and the ring pipeline
stage. The 12 um channels routed with no overflow in run T4, so the box of
366.5 x 244.3 um is the outline to freeze.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Pins
     - Side
     - Layer
   * - ``cluster0_*``, ``cluster1_*``
     - south edge, under ``u_stop0`` and ``u_stop1``
     - M5
   * - ``cluster2_*``, ``cluster3_*``
     - west edge, over ``u_stop2`` and ``u_stop3``
     - M6
   * - ``mem_req_*``
     - the two notch edges, near the inner corner
     - M4 (west edge), M5 (south edge)
   * - APB, ``clk``, ``pclk``, resets, ``scan_*``, ``test_mode``
     - short east edge, below the notch
     - M4

Pins on the south edge and the notch's south edge use the vertical M5, and pins
on the east edge and the notch's west edge the horizontal M4, both in the margin
outside the partitions. The west edge lies over ``u_stop2`` and ``u_stop3``, so
its pins use M6, the lowest horizontal layer on which the top may cross a
partition.

A partition has its ring, configuration, hold, clock, reset, ``stop_id`` and
scan pins on its north side and its cluster pins on its south side, on M3.
Its supply pins are its M5 straps.

Clock distribution
~~~~~~~~~~~~~~~~~~

The clocks enter on the east edge. The ``core_clk`` trunk runs west along the
channel under the notch to a point near the notch's inner corner. From there the
four partition clock pins and the top's registers are balanced, since the
partitions' clock pins all face the middle channel.

Layers and power
~~~~~~~~~~~~~~~~

Partitions route on M1 to M5 and have their supply pins on M5. The top routes
signals up to M7 and crosses partitions on M6 and M7 only. M8 and M9 carry the
top's power mesh, which stops at the notch edges.

The static IR-drop limit of 3% is shared between the levels, since their drops
add.

.. list-table::
   :header-rows: 1
   :widths: 20 14 20 46

   * - Level
     - Share
     - At 0.7 V (typical)
     - SRAM power counted
   * - ``ring_stop``
     - 1%
     - 7 mV
     - 8 x 3 mW = 24 mW per stop
   * - ``hatysa``
     - 2%
     - 14 mV
     - 2 x 5 mW = 10 mW, plus 4 x 24 mW in the stops

The SRAMs alone draw 106 mW. The logic's power is taken from the workload run
on the final netlist. A stop draws 59.1 mW in its own sign-off run (S7), 49.5
mW of it in its SRAMs, and sign-off loads each partition at the top with that
power.

A partition's supply pins are its 21 full-height M5 straps a rail, 5.4 um
apart. Its own grid drops 0.33% when fed over them. At the top, each
partition's 84 mA must reach those straps through the upper layers, and most
of the drop lies in the vias from M6 down to M5. Each partition therefore has
straps of its own above it, M6 every 2.7 um and M7 every 5.4 um, joined to
every pin strap and to the core mesh's M8. The core mesh has M5 and M6 straps
every 5.4 um and M7, M8 and M9 straps every 10.8 um, with the M9 straps as the
supply pins. Each buffer SRAM gets M5 straps every 2.16 um across its M4 pins,
since a single core strap a rail would cross it. The table gives the drop on
VDD.

.. list-table::
   :header-rows: 1

   * - Point
     - Drop
     - Run
   * - a partition's cells, from its pins
     - 0.33%
     - S7
   * - the partitions' pins, at the top
     - 1.02% to 1.19%
     - T5
   * - worst point of the top (buffer SRAM)
     - 1.55% (VSS 1.44%)
     - T5
   * - both levels together
     - 1.88% of 3% (the sum of each level's worst)
     - S7 and T5


Timing budgets
--------------

The budgets below are counted at the SS corner from the mean clock arrival, and
each leaves the 25 ps setup uncertainty out of the logic's share.

Slot path across partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The one-cycle slot path runs from one partition's ``ring_req_out`` register
through the top to the next partition's ``ring_req_out`` register.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Segment
     - ps
     - Port budget
   * - previous partition, clock to its output pin
     - 130
     - out 758 = 888 - 130
   * - top wire and repeaters
     - 270
     - in 400 = 130 + 270
   * - setup uncertainty
     - 25
     -
   * - this partition, pin to register (OCV, setup and slot logic)
     - 463
     -

Of the 463 ps, 5% OCV takes about 23 ps and the register's setup about 20 ps,
which leaves about 420 ps for the decode, the fill multiplexer and the wire
across the partition (*estimate*). The output register sits at the east end so
that it reaches its pin within 130 ps. The ring hop lengths are 12 to 25 um,
and the 270 ps of top wire is mostly margin for repeaters and detours.

On the notch hop each half of about 90 um has a full cycle: 888 - 25 - about
100 ps of clock to output - 20 ps of setup - 5% OCV leaves about 700 ps for the
wire (*estimate*).

``ring_hold``, ``rst_n`` and the configuration bus use the same 400 ps input
and 758 ps output budgets.

Room for the ECOs
~~~~~~~~~~~~~~~~~

ECO 1 changes the stop's slot fill decision, and ECO 2 the ordering point's
in-flight compare. Flat timing of the frozen base (every partition copy with
its own parasitics, one corner a session) leaves this room on the registers
that end those paths.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Registers
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - slot registers of the four stops
     - 231.6 to 275.7
     - 11.0
   * - request queues of the four stops: the cluster request written into the
       queue's entries (the pop by the fill, behind ``ring_hold``, had 180.6 to
       334.6)
     - 49.8 to 143.5
     - 13.0
   * - ordering point's decision and output register
     - 79.9
     - 14.5
   * - in-flight table
     - 190.6
     - 10.3

ECO 1 takes the owner compare out of the fill select, so it shortens these
paths. ECO 2 adds the type check and the waiting-request compare beside the
address compare, about two gate levels or 30 ps at SS, which the 79.9 ps of
the decision covers. No placement or sizing change was needed in the base.

Cluster and memory ports
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Ports
     - Outside (ps)
     - Inside (ps)
     - Split
   * - ``cluster*`` at the top
     - 355
     - 508
     - 888 - 355 - 25
   * - ``cluster_*`` at the partition
     - 455
     - 408
     - 888 - 455 - 25, with 455 = 355 + 100 of top wire
   * - ``mem_*``
     - 440
     - 423
     - 888 - 440 - 25
   * - ``apb_*``
     - 2,500
     - 2,475
     - 5,000 - 2,500 - 25

Every cluster port is registered inside its stop. ``mem_req_ready`` is the
tightest input because it reaches the buffer macros' enable, address and write
select: 423 ps less the macros' derated setup of 55 ps leaves 368 ps, about
330 ps after OCV (*estimate*).

Lookup stage
~~~~~~~~~~~~

The SRAM's clock to output is 218 ps in its typical view, and 240 ps with the
10% derate. The compare cycle then has 888 - 25 - 240 = 623 ps for the
pending-write overlay, the four 32-bit tag compares, the hit and victim choice
and the decision register's setup. After 5% OCV and the skew between the
macros' clock pins and the flops it keeps about 500 ps (*estimate*, typical-only
SRAM view). The macros' address and enable inputs have their derated setup of
55 ps from the slot copy register, and their 50 ps hold (55 ps derated) is met
with the hold buffers planned beside each macro. A path that misses at
placement is fixed in the RTL by moving work between stages, never by relaxing
the clock.


Speed grade D
-------------

Revision D is revision A's function at a 1.25 GHz core clock. It is A's RTL,
synthesized and laid out again, and it keeps A's pins so that the chip's
floorplan takes either grade in the same place. Its levels are
``ring_stop_1250``, placed four times as ``u_stop0`` to ``u_stop3``, and
``hatysa_1250``. The names carry the frequency because ``_fast`` already marks
the FF corner's views. Clocks, modes, instance names and port prefixes are A's.

Clocks and top ports
~~~~~~~~~~~~~~~~~~~~

``core_clk`` has a period of 800 ps at SS (0.63 V, 100 °C), and hold is also
timed at FF. Setup uncertainty is 25 ps, hold uncertainty 8 ps and OCV 5%, as
in A. ``apb_clk`` stays at 5 ns (200 MHz), asynchronous to ``core_clk``, and
scan shift stays at 10 ns with A's shift-mode constraints. The neighbours close
at the same clock, so each core-clock port keeps its share of the period.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Top ports
     - A (ps)
     - D (ps)
     - Share
   * - ``cluster*``
     - 355
     - 320
     - 0.40 of the period
   * - ``mem_*``
     - 440
     - 396
     - 0.495 of the period
   * - ``apb_*``
     - 2,500
     - 2,500
     - half of ``apb_clk``, unchanged
   * - core-clock ``scan_in``, ``scan_out``, ``scan_en``
     - 444
     - 400
     - half of ``core_clk``

Partition budgets
~~~~~~~~~~~~~~~~~

The partition's budgets are derived again for 800 ps on the slot path across
partitions (Timing budgets). The previous partition's output register sits at
its pin and reaches it within 130 ps, as in A, so the output budget is
800 - 130 = 670 ps. The slot logic inside the next partition does not get faster
with the clock, so it keeps A's share: 800 - 320 - 25 = 455 ps from pin to
register, against 463 ps in A. The top wire between the two, 270 ps in A and
mostly margin on hops of 12 to 25 um, takes the rest, 190 ps, which makes the
input budget 130 + 190 = 320 ps.

``ring_hold`` comes from the top's one hold register and not from a
neighbouring stop. In A it shared the 400 ps ring input budget; flat timing of
A's routed layout gave it arrivals of 175 to 333 ps after the launching clock at
the four stops, longest at stop 0 (run ``15_grade_d``). D gives it an input
budget of its own, 250 ps, and places the register at the middle of the four
stops' ``ring_hold`` pins (see Where each path class finds its margin), so that
the stop keeps 800 - 250 - 25 = 525 ps for the request queue's pop, the filter
SRAMs' enables and the ring clock gate.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Partition ports
     - A (ps)
     - D (ps)
     - Split at D
   * - ``ring_req_in``, ``ring_rsp_in``, ``cfg_*`` in, ``rst_n``, ``stop_id``,
       ``scan_in``, ``scan_en``
     - 400
     - 320
     - 130 of the previous partition + 190 of top wire
   * - ``ring_hold``
     - 400
     - 250
     - the top's hold register and its wire
   * - ``ring_req_out``, ``ring_rsp_out``, ``hold_request``, ``cfg_*`` out,
       ``scan_out``
     - 758
     - 670
     - 800 - 130
   * - ``cluster_*``
     - 455
     - 410
     - 320 at the top + 90 of top wire (100 in A)
   * - ``rst_n`` to the cluster handshake outputs, bounded
     - 400 + 200 + 455
     - 320 + 200 + 410
     - both port budgets and 200 ps inside

SRAM derates
~~~~~~~~~~~~

The SRAMs have a typical view only. A took it at SS with a 10% derate on the
cell delay alone, which left their setup and hold checks underated and is
lower than the kit's own cells scale. D scales both SRAM types by the kit's
ratios between corners, derived from its cells by ``scripts/corner_ratios.py``.
It reads the delay tables of the flops ``DFFHQNx1`` to ``DFFHQNx3`` (clock to
``QN``) and of ``BUFx4`` in all three Vt flavours, at input slews up to 40 ps
and loads up to 11.52 fF, where an SRAM's clock and outputs work.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Cells
     - SS / TT
     - FF / TT
   * - flops
     - 1.317 to 1.552
     - 0.695 to 0.814
   * - ``BUFx4``
     - 1.263 to 1.534
     - 0.704 to 0.832

Each derate takes the end of the range that is pessimistic for its check, on
the delays and on the SRAMs' own timing checks (``constraints/sram_derates.sdc``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Derate
     - SS
     - FF
     - layout, both corners at once
   * - late delay (setup launch)
     - 1.56
     - 1.10
     - 1.56
   * - early delay (hold launch)
     - 0.90
     - 0.69
     - 0.69
   * - setup check (late)
     - 1.56
     - 1.10
     - 1.56
   * - hold check (early)
     - 1.56
     - 1.10
     - 1.10

At SS the 256x34's 218 ps clock to output becomes 340 ps (240 ps in A), and
its 50 ps setup and hold checks become 78 ps. The lookup cycle then has
800 - 25 - 340 = 435 ps for the overlay, the tag compares and the decision
register's setup, against 623 ps in A. The early delay at SS keeps A's 0.90,
below any SS value. At FF the early delay of 0.69 shortens the SRAM's clock to
output for hold, while its late delay and checks keep A's typical view plus
10%, since the FF ratio would ease them. SRAM paths remain estimates, since
the views are scaled and not characterized.

The same derates applied to A's layout as an analysis, with no change to A,
leave A's setup at SS at -4.0 ps on ``mem_req_ready`` into the buffer SRAMs
(run DA2; README, Weaknesses).

What D keeps from A
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Kept
     - Why
   * - RTL, function, five-cycle response lag, one ordered request per cycle
       for the cluster 0 stream
     - D is a speed grade of A: A's testbench runs on it
       unchanged
   * - top outline and notch, partition outline, pin sides and pin order of
       both levels, pins copied from A's floorplans
     - the chip's floorplan takes either grade in the same place; D's top LEF
       pins are checked equal to A's
   * - die-area goals, 46% starting utilization, channels of at most 12 um
     - the area is the chip's; the faster clock is met by Vt, sizing and
       placement inside it
   * - layers: partitions M1 to M5, top to M7, M8 and M9 for power
     - the top's grid and the partition's abstracts stay A's
   * - SLVT at most 32% of cells
     - leakage; D reports its share and its leakage against A's
   * - static IR drop of 3% per rail, 1% in a partition and 2% at the top
     - the chip's power grid is sized for A
   * - full scan, clock gating, chains and scan ports
     - the chip's test plan is A's

Where each path class finds its margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are the worst setup slack at SS of each class at global route, in
A's layout at 888 ps and D's at 800 ps (runs A and D5 in
``runs/15_grade_d.rst``, ``make classes-ring_stop`` and ``classes-hatysa``),
and in D's flat timing of the routed design where the class crosses the
hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - Class
     - A (ps)
     - D (ps)
     - Where D finds its margin
   * - ``mem_req_ready`` into the order buffer (read pointer, SRAM enable)
     - +20.5
     - +13.6; flat +4.0
     - the port keeps A's share of the period (396 ps). It also selects the
       SRAMs' address and write select, which have buffers of their own at
       the SRAM pins. The window between setup at SS and hold at FF leaves
       no room for the 10 ps hold margin there, so hold is repaired to a
       5 ps floor (runs D6 and D7 in ``runs/17_defects.rst``)
   * - cluster snoop ready into the stops
     - +24.8
     - +28.1; flat +26.4
     - the partition's 410 ps cluster budget (320 ps at the top and 90 ps
       of top wire); every cluster port is registered in its stop
   * - statistics counters, configuration read data
     - +15.0, +14.1
     - +52.6, +22.3
     - Vt and sizing: SLVT rises from 5.8% to 12.9% of the stop's cells
   * - lookup after the SRAM
     - +84.8
     - +29.3
     - Vt and sizing of the overlay, compare and hit decision, against an
       SRAM clock to output of 340 ps at SS (240 ps in A's derate)
   * - slot decision
     - +85.8
     - +65.5; flat +171.3 at the slot registers
     - the ring input budget keeps 455 ps inside the stop (463 ps in A)
   * - request queue's pop behind ``ring_hold``
     - +41.4
     - +49.0; flat +191.6 at the tightest stop
     - ``ring_hold``'s own 250 ps budget and the hold register placed
       between the four stops (its arrival spreads over 42.5 ps, 158.4 ps
       in A)
   * - in-flight compare
     - +192.1
     - +123.6
     - one cycle of logic, unchanged; no fix needed

The top keeps A's floorplan inside the kept outline. Four changes in the top's
layout settings came from D's reports: the hold register's placement, a strip
2.16 um wide along each partition's ring side that is kept free of logic,
without which the gcells just outside stop 0's and stop 1's ring pins
overflowed at global route, the buffers at the buffer SRAMs' address and
write select pins, and the 5 ps hold floor. The first two now stand in the
base's settings (``flow/hatysa/settings.tcl``) and serve A's top too, whose
channel under the notch is as full; the other two are D's alone
(``flow/hatysa/settings_1250.tcl``). The
clock tree is A's, with no useful skew. The RTL is A's: no path needed an RTL
patch.


Protocol models
---------------

The ring protocol, the stop's lookup pipeline and its filter updates are
checked with three Murphi models. You run all three with ``make model``, which
takes the two stop models' shared part (``model/stop_common.m``) in with the C
preprocessor, since Murphi has no include, generates each verifier with rumur,
compiles it with ``-O2 -mcx16`` and fails if any of them reports an error. It
runs outside CI. Each model's header says what it leaves out to finish within
five minutes.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time (4 threads)
     - Result
   * - Message model (``model/ring_messages.m``)
     - 12,256,891
     - 76 s
     - no error
   * - Pipeline model (``model/stop_pipeline.m``)
     - 3,800,739
     - 102 s
     - no error
   * - Update model (``model/stop_updates.m``)
     - 1,618,882
     - 52 s
     - no error

The message model has two stops, two lines in one set of a one-way filter, one
victim entry, one in-flight entry, and one snoop, update and request entry a
stop. It checks that at most one cluster holds a line unique, that every
cached line is covered by its stop's filter or victim buffer, and that no read
or upgrade gets stale data (it keeps a version per line). It also checks that
every stop looks up ordered requests in global order and that a request in
flight stays on the ring. It leaves out a second outstanding request of one
cluster, write backs, silent drops of clean lines, and shared reads of
cluster 1. It holds the ring only when a slot needs room that a queue lacks,
and its deadlock check is the verifier's own (a reachable state in which no
rule changes the state), so a cycle that never completes a request is not
detected.

The pipeline model runs one stop cycle by cycle: the lookup pipeline, one bank
with one set of two ways and three lines, its pending-write buffer, three
victim entries, a two-entry queue of confirmations and the ring hold, with the
other stops' hold requests as an input. The slots carry the stop's own reads
(shared and unique) and other stops' requests. It checks these properties:

* Every lookup sees all allocations ordered before it, whatever the hold. A
  line that the cluster holds must hit, in state unique if it is held unique,
  and no allocation may overwrite a line that it did not choose as its victim.
* A lookup frozen by the hold compares against its own read data and every
  write made to its set since the read. The capture register with the pending
  writes and the decision-stage allocation laid over it must equal the macro
  contents with the same writes.
* Every confirmation frees a valid victim entry, and every queued
  confirmation is applied.
* Every line that the cluster holds stays covered by the filter or the victim
  buffer, no buffer overflows, and the ring hold always ends.

The pipeline model leaves out evictions, downgrades and the update engine,
which the update model checks, as well as the second bank and other rows, write
backs, the snoop-out queue and the merge stage.

The update model adds the update engine and a three-entry update queue with
evictions and downgrades to the same pipeline, and runs them against the
stop's own allocations and the ring hold. Its set has one way and two lines,
so each new allocation victimizes the other line. Evictions of lines that the
filter doesn't hold read a second row, so that a frozen lookup can meet the
read data of another set. The queue has three entries because a two-entry
queue raises the hold request in every other cycle while it holds one update,
and then no update can be compared beside a lookup that leaves a hold. The
model checks the coverage, overflow and hold properties above, and these:

* An allocation cancels every eviction and downgrade of its line that is
  queued or in progress, and never a confirmation. Every queued update is
  applied.
* An update compares against its set as read in the cycle before, with the
  pending writes and the decision-stage allocation laid over it, and its read
  never replaces the data of a frozen lookup.
* An update write never erases a line other than its own. The case that needs
  this check is an allocation that takes the update's way in the decision
  stage after the update's compare. It is reached only when the hold stops the
  allocation between its read and its compare while the update reads.

The update model leaves out other stops' requests and the choice among ways,
both checked in the pipeline model, as well as the second bank, writes to the
second row, write backs, the snoop-out queue and the merge stage. It also
leaves out the hold that an update read raises after three refused cycles
(Filter update queue and cancellation). Its cluster
sends no eviction or downgrade of a line while its own request for that line
is outstanding, and drops the line only after that request completes or uses
the outstanding data once as described below. The model also passes without
this rule (2,128,269 states, 73 s), so the rule is not needed for these
properties at this size.

Rules the models fixed
~~~~~~~~~~~~~~~~~~~~~~

The following rules were not stated before and are needed for the models to
pass. Each was seen to fail without the rule.

* A snoop can reach a cluster before the data of that cluster's own request
  for the same line, because the in-flight entry is freed when the response
  returns, long before the memory side delivers data, and the cluster can't
  tell whether its request was ordered before or after the snoop. The cluster
  therefore answers every snoop at once from its current state. If a snoop
  that asks for ownership, or a back-invalidate, or any snoop while the own
  request asks for ownership, meets an outstanding request for its line, the
  data of that request is used once and not kept: a read completes, a store
  requests the line again. This is a rule for the cluster and belongs under
  the interface's cluster rules.
* A cluster must not send a request for a line while an eviction or downgrade
  of that line is still waiting for the update port. An allocation cancels only
  the updates that the stop has accepted, so an update accepted after the
  allocation would clear the new entry. This is also a cluster rule.
* An allocation cancels queued evictions and downgrades of its line, never a
  back-invalidate confirmation, and it also cancels the update that is in
  progress (read done, write not yet made). A cancelled confirmation would
  never free its victim entry.
* The memory side answers a request only after the snoops that its combined
  response flags have been answered, and it serves the requests of one line in
  global order.
* The capture register loads ``rd_out`` only in the cycle after a lookup read,
  held or not. It also takes every write made to its set after the read, even
  without a hold, because a pending write can drain in the cycle between a
  lookup's read and its compare. An update's read must not load it, or it
  would replace a frozen lookup's data with another set's.
* The update engine compares the macros' ``rd_out`` directly in the cycle
  after its read, with the pending writes and the decision-stage allocation
  laid over it. It drops its write when the allocation in the decision stage
  takes the same way, because that allocation was chosen without the update's
  write and rewrites the way anyway.
* The compare lays the pending writes of the set, oldest first, over the
  capture register before it looks for a hit or chooses a way.
* The victim-buffer threshold must leave room for one more victim beyond the
  one in the decision stage, which can commit while the hold request and then
  the top's ``ring_hold`` register load. The models count the commit in the
  decision stage as an entry and raise the hold when entries and that commit
  reach the depth less 1, as the RTL does (see Hold network). The pending-write
  buffer uses the RTL's threshold of two. The bench's victim run fills the
  victim buffer with back-invalidates on consecutive cycles without losing
  one.
* The filter banks and the update path keep running during a hold.

Counterexamples as testbench cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each broken copy of a model below failed as shown, and each gives a directed
testbench case. A step is one clock cycle or one cluster update taken, and
the lengths are the shortest traces of a single-thread run. Lines A and B
fall in one set of a full filter.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - Model result
     - Testbench case
   * - lookups ignore the victim buffer (R1)
     - at most one unique holder fails
     - Cluster 0 holds A shared in a full set and requests B, which
       back-invalidates A. Hold cluster 0's snoop-ready low and send cluster
       1's read unique of A. Stop 0 must set ``snooped`` for it, and the
       memory-side word must show it.
   * - an allocation doesn't cancel queued evictions (R2)
     - every cached line is covered fails
     - Cluster 0 loses A to a forwarded snoop and sends its eviction while
       updates are blocked by a stream of lookups. Cluster 0 then requests A
       again. After the update queue drains, A must still be in stop 0's
       filter.
   * - confirmations are cancelled too
     - deadlock in the message model, and in the update model a confirmation
       leaves the queue without freeing its victim entry (9 steps)
     - Cluster 0 confirms a back-invalidate of A and requests A in the next
       cycle. The victim entry must be freed, and the ring must not hold
       afterwards.
   * - the cluster takes snoops only with no own request outstanding (R10)
     - deadlock
     - The testbench's slow snoop sink under load; the cluster model must
       keep taking snoops.
   * - a fill is kept after an invalidating snoop
     - at most one unique holder fails
     - Cluster 0's read shared of A is ordered, then cluster 1's read unique
       of A. Deliver cluster 1's snoop to cluster 0 before cluster 0's data.
       Check that the memory side's order and responses let the testbench's
       cluster model drop the line.
   * - a request is sent while its line's update waits
     - every cached line is covered fails
     - Hold ``upd_ready`` low with an eviction of A waiting and present a
       request for A. The testbench's cluster model must not send it.
   * - the memory side doesn't wait for snoop answers
     - at most one unique holder fails
     - Reference model check: a read that hits a unique copy elsewhere is
       answered only after that snoop is answered.
   * - a snooped unique holder gives no data to memory
     - stale data: a reader gets an old version
     - Cluster 0 holds A unique and cluster 1 reads A shared. The memory-side
       word must show stop 0's ``snooped`` and ``unique_hit`` bits, so that
       the data comes from cluster 0.
   * - a stop frees its own ordered slot before the last stop
     - every request in flight stays on the ring fails
     - Stop 3 injects a request. Check that every stop, stop 0 last, looks it
       up before the slot is freed, and that the slot is refilled only after.
   * - the capture register loads only when the ring runs (R3)
     - the compare reads an unknown ``rd_out``
     - Raise ``ring_hold`` in the cycle after a lookup's read and send an
       eviction, so the bank reads for the update during the hold. The lookup
       must hit after the release.
   * - writes are not written into the capture register (R3)
     - a lookup compares against data other than its set (pipeline model,
       6 steps)
     - Own requests for A and B, two cycles apart, into one set with one
       free way. A's pending write drains between B's read and compare, and B
       must take another way or victimize A, never overwrite it.
   * - the compare ignores the pending writes
     - an allocation overwrites a way that another pending write claimed
     - Own requests for A and B on consecutive cycles into one set.
   * - the compare ignores the decision-stage allocation
     - an allocation overwrites a line that it did not choose (pipeline model,
       5 steps)
     - Own requests for A and B on consecutive cycles into one set with one
       free way. B must victimize A, never overwrite it.
   * - the commit doesn't cancel the update in progress
     - every line the cluster holds is covered fails (update model, 11 steps)
     - Cluster 0 holds B and sends its eviction. The eviction reads the set in
       the cycle in which an allocation of A commits, and compares beside cluster
       0's own read unique of B in the decision stage. B must stay in the
       filter, unique, after the eviction's write slot.
   * - the update write ignores the decision-stage allocation
     - an update write erases another line (update model, 9 steps)
     - Cluster 0 holds B and sends its eviction. Its own read of A, which
       victimizes B, reads the set and is frozen by a hold, during which the
       eviction reads the set. After the release A's compare and the
       eviction's compare fall in the same cycle. A must stay in the filter.
   * - the update compare ignores the decision-stage allocation
     - an update compares against stale data of its set (update model, 8
       steps)
     - An eviction of B reads the set while an allocation of A that victimizes
       B waits in the decision stage. The eviction must find no B and write
       nothing.
   * - an update's read loads the capture register
     - a lookup compares against data other than its set (update model,
       8 steps)
     - A lookup of set 0x12 frozen after its read while an eviction of a line
       in set 0x40 is read and written. The lookup must hit after the release.
   * - victim-buffer hold threshold at the depth
     - victim buffer overflow (pipeline model, 13 steps)
     - Own requests that victimize on consecutive cycles until the victim
       buffer reaches its threshold, with no confirmation. No victim may be
       lost and ``hold_request`` must rise in time.
   * - a confirmation is lost when the head of the queue retires in the same
       cycle
     - deadlock (pipeline model, 14 steps)
     - Back-invalidates of two lines, confirmed on consecutive cycles. Both
       victim entries must be freed.
   * - the banks stop during a hold
     - deadlock (pipeline model, 5 steps)
     - A hold raised by the pending-write buffer must end.

One broken copy was not seen to fail. With the decision-stage allocation
taken out of the cancel of the update queue's head, the update model still
passes (1,680,754 states). The update's compare sees that allocation, so its
write takes the allocation's way and is dropped, and a commit in any later
cycle cancels the update. Its bench case stays: an eviction of A is read
during a hold, then A is allocated, then the eviction's write slot comes, and
A must stay in the filter.

The term is kept in the RTL. It makes the queue's own cancellation complete,
so that the head never relies on the update engine's compare to see an
allocation in the decision stage, and it costs two gates in a path with slack.
Because no test can fail it, a mutant run that draws it would show a survivor
that no better test can kill.

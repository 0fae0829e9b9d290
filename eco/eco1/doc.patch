--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -423,3 +423,55 @@
        snoop port at that edge, so their verdict no longer depends on the
        simulator's order.
      - ``+test=random +seed=1`` at gate level; ``+test=write_back_race``
+
+ECO review
+----------
+
+The ECOs were reviewed in the same way, first as a plan (rows E) and then as
+written in the specification (rows R-E). Each row names the testbench run that
+covers it on the revision that the ECO makes.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 5 35 8 32 20
+
+   * - Id
+     - Failing case
+     - Severity
+     - Fix, or reason for none
+     - Covered by
+   * - E1
+     - ECO 1 halves the ordering rate. Under a cluster 0 stream stop 0 fills
+       slot S at edge *e*, S is ordered at *e* + 3, freed at *e* + 7, passes
+       the ordering point empty and is filled again at *e* + 14, so the seven
+       slots give 0.5 requests a cycle. A cluster among 1 to 3 alone gets 1/3,
+       and four loaded clusters get 0.5.
+     - high
+     - None to the rule, which is the one that ECO 1 asks for. The ECO 1
+       section derives the rate and each cluster's share for every set of
+       loaded clusters, and the testbench prints them. The marked-slot rule
+       that keeps 1.0 is recorded as not taken.
+     - ``+test=eco1_rates`` (rates and shares of revisions B and C)
+   * - R-E4
+     - The ECO 1 section said that no register changes and that ``ID`` still
+       reads 0x4852_0100, which holds for revision B only. Revision B also
+       reads the same ``ID`` as A while its rates differ, so a driver or
+       testbench that expects a rate of 1.0 for a cluster 0 stream can't tell
+       B from A.
+     - low
+     - The sentence is limited to revision B. Every stop of revisions B and C
+       reads ``STOP_STATUS.stepping`` (bit 8, reserved in A) as 1, a constant
+       in the stop's read data, so the top is not touched.
+     - ``+test=registers`` (``STOP_STATUS`` of every stop)
+   * - R-E6
+     - ECO 1 defined a fill as an empty slot meeting an available request and
+       said that the select depends on the phase alone. Built as written, a
+       stop with ``STOP_CTRL.inject_enable`` clear, or with its sweep still
+       running, fills an empty slot.
+     - low
+     - The ECO 1 rule lists all four conditions: the slot arrives empty, the
+       request queue is not empty, ``inject_enable`` is set and the sweep has
+       ended. The RTL already combined the last three before the slot
+       arrives, and matches the rule.
+     - ``+test=apb_reset`` (stop 3 injects nothing with ``inject_enable``
+       clear); ``+test=eco1_own_free`` (reset in mid-traffic)
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -131,11 +131,11 @@
 
 The request and update ``ready`` outputs may fall for a few cycles at any time,
 because they follow the almost-full level of the queues behind them. A stream of
-consecutive lines from ``cluster0`` is ordered at one request per cycle under
-the conditions in Hatysa-RS specification, Throughput, which also gives the
-rates under other loads. The testbench measures 1,000 ordered requests per
-1,000 cycles for that stream, 528 with all four clusters loaded and 375 for a
-stream into one filter bank of one stop.
+consecutive lines from ``cluster0`` is ordered at one request every two cycles
+under the conditions in Hatysa-RS specification, Throughput, which also gives
+the rates under other loads. The testbench measures 500 ordered requests per
+1,000 cycles for that stream, 333 for a stream from ``cluster1``, ``cluster2``
+or ``cluster3`` alone, and 500 with all four clusters loaded, a quarter each.
 
 
 Memory side
@@ -149,6 +149,32 @@
 is lost. The memory side must be reset with ``rst_n``.
 
 
+Identification
+--------------
+
+Software tells the revisions apart by two registers (Hatysa-RS interface,
+Registers). Revision B is the base design with ECO 1 in the ring stops, and its
+top is unchanged.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 30 30
+
+   * - Revision
+     - ``ID``
+     - ``STOP_STATUS.stepping``
+   * - A, the base design
+     - 0x4852_0100
+     - 0
+   * - B, ECO 1
+     - 0x4852_0100
+     - 1
+
+A driver or testbench that depends on the ordering rates reads
+``STOP_STATUS.stepping`` of any stop, because the rates of revision B differ
+from those of A (Hatysa-RS specification, Throughput).
+
+
 Outline and the notch
 ---------------------
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -211,6 +211,16 @@
      - ``phase``
      - 0 empty, 1 unordered, 2 ordered, 3 done
 
+A stop fills only a slot that arrives empty, with its cluster's oldest
+request, and only while ``STOP_CTRL.inject_enable`` is set and
+``STOP_STATUS.init_done`` is 1. The owner frees its slot when the slot arrives done, or at stop 0 when
+it arrives ordered, and the freed slot leaves the stop empty even while the
+stop has requests waiting. The owner can fill the slot again when it next
+arrives empty, one lap later at the earliest. A slot that returns to its owner
+unordered has been retried and passes on unchanged. The ring therefore orders
+at most one request every two cycles, and Hatysa-RS specification, ECO 1,
+gives the rate for each load.
+
 The response slot holds four 4-bit partial responses, stop ``n`` at bits
 ``4n+3:4n``. It trails its request by ``RESPONSE_LAG - 1`` = 4 cycles at every
 point of the ring, so a stop's partial response leaves it exactly
@@ -394,6 +404,10 @@
      - A retried request keeps its slot and meets the ordering point again a
        lap later, so a later request of the same cluster can be ordered
        first. Only the global order is promised.
+   * - Several clusters keep requests waiting for slots
+     - A slot that a stop frees goes to the next stop downstream that has a
+       request, so the loaded clusters are served in turn and none starves.
+       Which cluster is served first depends on slot positions and is free.
    * - A request meets the in-flight table with too few free entries
      - It is retried, whatever its line, so the table never overflows.
    * - An ordered request hits a line in another stop's filter
@@ -528,9 +542,9 @@
    * - 0x100 + 0x40 n + 0x04
      - ``STOP_STATUS``
      - RO
-     - 0
+     - 0x0000_0100
      - bit 0 ``init_done``; bit 1 ``hold_request``; bits 7:2 snoop-out queue
-       entries
+       entries; bit 8 ``stepping``, always 1
    * - 0x100 + 0x40 n + 0x08
      - ``LOOKUP_COUNT``
      - RW
@@ -557,6 +571,10 @@
      - 0
      - cycles with this stop's hold request high, held cycles included
 
+``STOP_STATUS.stepping`` gives the stepping of the ring stop. It reads 1 in a
+stop that fills only slots that arrive empty (Hatysa-RS specification, ECO 1),
+and 0 in the base design, in which the bit is reserved.
+
 An APB access takes a few ``pclk`` cycles to cross into the core domain and
 back, so ``apb_pready`` is low for a variable number of cycles. Accesses have no
 side effect on reads.
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -54,8 +54,8 @@
 
 A request goes through these steps.
 
-1. **Fill.** A stop fills a passing slot that is empty, or that it frees in the
-   same cycle, with the oldest request in its request queue. The slot leaves as
+1. **Fill.** A stop fills a passing slot that arrives empty with the oldest
+   request in its request queue. The slot leaves as
    {unordered, ``stop_id``, request}. The stop fills only while
    ``STOP_CTRL.inject_enable`` is set and its SRAM initialization sweep has
    ended. Otherwise the slot passes on empty.
@@ -70,7 +70,8 @@
    phase done.
 5. **Free.** The owner frees the slot when it arrives done. A request of stop 0
    is complete as it passes stop 0 ordered, and stop 0 frees it there without a
-   done phase. A freed slot can be refilled in the same cycle.
+   done phase. A freed slot leaves the stop empty (see ECO 1: freed slots pass
+   on empty).
 6. **Retry.** An unordered slot that comes back to its owner has been retried.
    The owner passes it on unchanged, and the request meets the ordering point
    again on the next lap. It needs no storage in the stop, and it stays ahead of
@@ -163,9 +164,9 @@
    * - empty
      - filled, or empty
    * - ordered, owner ``n``, and ``n`` is 0
-     - freed, then filled or empty
+     - freed, empty
    * - done, owner ``n``
-     - freed, then filled or empty
+     - freed, empty
    * - ordered, owner not ``n``, and ``n`` is 0
      - done
    * - unordered, owner ``n``
@@ -800,43 +801,57 @@
 Throughput
 ----------
 
-The ring orders at most one request per cycle, since one slot passes the
-ordering point per cycle. What it reaches depends on who owns the slots and on
-the filter banks.
+One slot passes the ordering point per cycle, so the ring orders at most one
+request per cycle. What it reaches depends on who owns the slots, on the fill
+rule and on the filter banks. Revision A, the base design, refills a freed
+slot in the same cycle. Revision B (ECO 1) and revision C (ECO 1 and ECO 2)
+pass it on empty, so every ordered request costs two passes of the ordering
+point and they order at most one request every two cycles. The table gives
+the rates of both, and ECO 1 derives those of B and C.
 
 .. list-table::
    :header-rows: 1
-   :widths: 44 16 40
+   :widths: 36 14 14 36
 
    * - Traffic
-     - Ordered per cycle
+     - Revision A
+     - Revisions B and C
      - Limit
    * - stream from cluster 0, consecutive lines, conditions below
      - 1.0
-     - each slot returns to stop 0 after one lap
+     - 0.5
+     - A: each slot returns to stop 0 after one lap. B: each freed slot
+       passes the ordering point empty.
    * - stream from cluster 1, 2 or 3 alone
      - 0.5
-     - each request holds its slot for two laps
+     - 1/3
+     - A: each request holds its slot for two laps. B: and the freed slot
+       makes a third lap empty.
    * - all four clusters loaded
      - 0.5 to 1.0
-     - share of the slots held by stop 0
+     - 0.5, one quarter to each cluster
+     - A: share of the slots held by stop 0. B: each slot serves the
+       clusters in turn.
    * - stream from cluster 0 once its filter sets are full
      - 1.0 while the cluster confirms within about ten cycles
+     - 0.5 under the same condition
      - each request back-invalidates, and the 16 victim entries cover the
        confirmation round trip
    * - stream from cluster 0 in one bank
      - 0.5 at most; 0.375 in the bench's one-bank run
+     - 0.5 at most
      - lookup, allocation and pending-write drain share one bank port
 
-Under full load from all four clusters a stop that always has requests refills
-each slot that it frees, and the slots it holds do not reach the stops
-upstream of it. Which stops hold the slots depends on how the load starts, and a cluster
-can starve until the first ECO, which makes a stop pass a slot that it has just
-freed on empty once.
+In revision A, under full load from all four clusters, a stop that always has
+requests refills each slot that it frees, and the slots it holds do not reach
+the stops upstream of it. Which stops hold the slots depends on how the load
+starts, and a cluster can starve. ECO 1 ends this, because a stop passes a slot
+that it has just freed on empty once.
 
-The rate of 1.0 holds under these conditions:
+The rates of the cluster 0 stream hold under these conditions:
 
-* Only cluster 0 sends requests, one per cycle, and all seven slots carry them.
+* Only cluster 0 sends requests, and its request queue holds one whenever an
+  empty slot reaches stop 0. In revision A all seven slots then carry them.
 * The requests go to consecutive lines. They then alternate banks and do not
   collide in the in-flight table.
 * The cluster sends no eviction or downgrade updates in the window, since each
@@ -850,7 +865,7 @@
 
 A memory-side stall fills the output stage and then the buffer. After it the
 buffer drains at one entry per cycle while the table fills to its retry
-threshold, and the rate returns to 1.0 once the bypass resumes.
+threshold, and the rate returns to the stream's rate once the bypass resumes.
 
 Snoop-out queue depth
 ~~~~~~~~~~~~~~~~~~~~~
@@ -1822,3 +1837,150 @@
 allocation in the decision stage, and it costs two gates in a path with slack.
 Because no test can fail it, a mutant run that draws it would show a survivor
 that no better test can kill.
+
+
+ECO 1: freed slots pass on empty
+--------------------------------
+
+ECO 1 changes the slot logic of ``ring_stop``, so all four stops of revisions
+B and C follow it. A stop that always has requests can no longer keep the
+slots that it holds, and no cluster starves under load.
+
+Rule
+~~~~
+
+A stop fills the passing slot with the oldest request in its request queue
+when all of these hold:
+
+* the slot arrives in phase empty;
+* the request queue is not empty;
+* ``STOP_CTRL.inject_enable`` is set;
+* the SRAM initialization sweep has ended (``STOP_STATUS.init_done`` is 1).
+
+Otherwise the slot is not filled. Only the first condition differs from
+revision A, where a slot that the stop frees in the same cycle also qualifies.
+A slot that the stop frees (its own request arriving done, or at stop 0 its own
+request arriving ordered) therefore leaves the stop empty in that cycle,
+whatever its request queue holds. The slot then passes the other stops as an
+ordinary empty slot, and the owner can fill it again when it next arrives
+empty, one lap later at the earliest. A retried request (an own slot arriving
+unordered) is not freed and passes unchanged, as before.
+
+The rule needs no state, because the slot that a stop frees is the one that it
+decides in that cycle, and when that slot next arrives it is an ordinary empty
+slot. It also holds the same way under the ring hold, since a slot is decided
+at the un-held edge at which it leaves the stop, and after a core reset, which
+empties every slot.
+
+The change takes the free term out of the fill condition. The last three
+conditions come from registers and are combined into one signal
+(``request_available``) before the slot arrives, as in revision A. The fill
+multiplexer's select and the request queue's dequeue are then that signal ANDed
+with a decode of the 2-bit phase, and no longer depend on the owner and
+``stop_id``. The change lies in the one-cycle slot path, shortens it, and adds
+no flop.
+
+Ordering rate
+~~~~~~~~~~~~~
+
+One slot passes the ordering point per cycle. Under the rule every ordered
+request costs two of these passes:
+
+* A request of stop 1, 2 or 3 passes the ordering point twice while it holds
+  its slot, once to be ordered and once in phase done.
+* A request of stop 0 passes it once, ordered, and stop 0 frees it at the end
+  of that lap. Only the ring pipeline stage lies between stop 0 and the
+  ordering point, so the freed slot passes the ordering point empty before any
+  stop can fill it.
+
+Revisions B and C therefore order at most one request every two cycles, for
+every traffic mix. The sustained rate of one ordered request per cycle holds
+for revision A alone.
+
+For a stream from cluster 0 alone, stop 0 fills slot S at edge *e*. S is
+ordered at *e* + 3 (ring pipeline stage, then the ordering point's two
+registers), passes stops 3, 2 and 1 and is freed by stop 0 at *e* + 7, passes
+the ordering point empty and is filled again at *e* + 14. Each of the seven
+slots carries one request every 14 cycles, which is 0.5 per cycle. In the
+steady state every slot passes the ordering point twice in any 14 consecutive
+un-held cycles, once with a request, so every such window holds exactly
+seven orders.
+
+For a stream from cluster 1 alone, stop 1 fills S at *e*. S is ordered at
+*e* + 4, leaves stop 0 done at *e* + 8, is freed by stop 1 at *e* + 14, makes a
+lap empty and is filled again at *e* + 21, which is 1/3 per cycle. Clusters 2
+and 3 alone give the same rate.
+
+When a set of clusters always has requests, each slot goes round the loaded
+stops in ring order (3, 2, 1, 0, then 3 again). The stop that frees the slot
+passes it on, and the next loaded stop downstream fills it. In one round of a
+slot each loaded stop among 1 to 3 holds it for two laps and stop 0, when
+loaded, for one. The empty stretches from each loaded stop to the next add up
+to exactly one lap. With k loaded clusters, k\ :sub:`1` of them among clusters
+1 to 3 and k\ :sub:`0` = 1 when cluster 0 is loaded (else 0), the rate is
+
+  R = k / (2 k\ :sub:`1` + k\ :sub:`0` + 1)
+
+orders per cycle, and each loaded cluster gets R / k.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 20 40
+
+   * - Loaded clusters
+     - Ordered per cycle
+     - Each cluster
+   * - one of 1, 2 and 3
+     - 1/3
+     - 1/3
+   * - two of 1, 2 and 3
+     - 2/5
+     - 1/5
+   * - 1, 2 and 3
+     - 3/7
+     - 1/7
+   * - 0, alone or with others
+     - 1/2
+     - 1/(2k)
+   * - all four
+     - 1/2
+     - 1/8
+
+These rates need the conditions of Throughput: requests that alternate banks
+and do not collide, no eviction updates in the window, ready memory and snoop
+sinks, and enables set. Under four-cluster load each slot serves the loaded
+clusters in turn, whichever cluster loads first, so no cluster starves. The
+bank budget is unchanged, and a stream in one bank still gets at most 0.5.
+
+What you see
+~~~~~~~~~~~~
+
+The rule shows at the ports as timing. A stream's requests are ordered at the
+rates above, so ``clusterN_req_ready`` falls more often under a stream, and
+``ORDERED_COUNT`` and ``INJECT_COUNT`` grow more slowly. In simulation the
+stop's ``ring_req_out`` shows the slot in phase empty at the edge after its own
+request arrived done (or, at stop 0, ordered) on ``ring_req_in``, even while
+the stop's request queue holds a request.
+
+Software tells the stops of revisions B and C from those of revision A by
+``STOP_STATUS.stepping`` (bit 8), which reads 1 in every stop under ECO 1 and
+0 in revision A. The bit is a constant in the stop's read data, so the top is
+not touched. In revision B, ``ID`` still reads 0x4852_0100, because the top's
+logic is the same as in revision A.
+
+Alternative not taken
+~~~~~~~~~~~~~~~~~~~~~
+
+A stop could pass a freed slot on empty only when another stop has marked the
+slot as waiting for it, which keeps 1.0 for a lone cluster 0 stream and still
+ends starvation. It is not taken because it is not the rule that ECO 1 asks
+for: a stop may not refill a slot that it has just emptied of its own request,
+and passes that slot on empty once, with no condition. The mark would also
+need a bit on the ring, which the 72-bit slot has no room for.
+
+Protocol models
+~~~~~~~~~~~~~~~
+
+The models were not rerun for ECO 1. The rule only withholds fills, so every
+slot sequence of revision B is one that the message model reaches when the
+cluster's next request arrives later.

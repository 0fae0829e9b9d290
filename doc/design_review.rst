Design review
=============

The plan was reviewed against the requirements before any design work. Each
finding below was shown with a concrete failing case and then fixed in the
plan, with no requirement eased.
The area, pin, port-budget and IR-drop budgets were recomputed and held.

The protocol models are run with ``make model``: the message model
(``model/ring_messages.m``), the stop pipeline model
(``model/stop_pipeline.m``) and the filter update model
(``model/stop_updates.m``). Testbench runs are named by their ``+test=``
argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A full set allocates cluster 1's request over line V, which cluster 1
       holds modified. A read of V ordered two cycles later finds the new line
       in V's way and misses, so memory returns stale data and cluster 1 can
       still write V.
     - high
     - A victim buffer keeps every back-invalidated line with its state until
       the cluster confirms it. Every lookup checks it, and a match is a hit.
       A full victim buffer raises the hold request.
     - message model; reference model; ``+test=victim`` (a victim read
       before its confirmation, and behind a stopped snoop sink)
   * - R2
     - Cluster 0's eviction of A waits in the update queue while the banks are
       busy. Cluster 0 requests A again and A is allocated. The old eviction is
       then applied and clears A, so a later ownership request misses cluster
       0's copy.
     - high
     - Updates are applied in arrival order, and an allocation cancels every
       queued eviction and downgrade of its line. A full update queue raises
       the hold request, and so does an update read that its bank has refused
       in three cycles in a row, so an update never waits without bound.
     - message model; pipeline model; reference model; ``+test=victim``
       (stale evictions at every stop); ``+test=cancel`` (evictions of lines
       one address bit away are kept)
   * - R3
     - A read of set 0x12 is issued at the last edge before the ring hold.
       During the hold a pending write to set 0x40 drains, and ``rd_out``
       becomes that set's data or unknown, which the compare loads on
       release. If the banks stop instead, a hold raised by the pending-write
       buffer never ends.
     - high
     - The banks keep running during a hold. The capture register loads
       ``rd_out`` in the cycle after every lookup read, whatever the hold, and
       is kept coherent with writes to its set. The response lag is 5 cycles
       (slot copy, read, capture, compare, merge).
     - pipeline model; reference model; ``+test=hold`` (holds across
       lookups, a confirmation during a hold); ``+test=random``
   * - R4
     - The PDK's 256x34 SRAM model ORs write data into the stored word, so the
       invalidate sweep leaves every way unknown, a victim's tag is ORed with
       the new one, and an eviction can't clear the state bits.
     - high
     - The project's own SRAM models replace the word on a write and drive
       ``rd_out`` unknown in every cycle that follows no read.
     - SRAM wrapper testbench (a pattern and its complement); four-state
       reset simulation; reference model; ``+test=core_reset``
   * - R5
     - Cluster 0 streams and ``mem_req_ready`` falls for 40 cycles. Afterwards
       every completion needs a write and a read on the single buffer port, so
       the memory side gets 0.5 requests a cycle and the in-flight table fills
       without the retry rule firing.
     - high
     - A read wins the buffer port whenever the output stage has room, and an
       entry is written only while the output stage is full. Completed entries
       wait in the in-flight table. The ordering point retries new requests
       when the free entries fall to the ring length plus the response lag.
     - reference model; ``+test=stall``, whose rate returns to 1,000 per
       1,000 cycles after the drain and whose in-flight table stays within
       its retry threshold
   * - R6
     - The owner stop needs a lookup and an allocation write for each of its
       own requests, so a stream that stays in one bank gets at most 0.5
       requests a cycle, and eviction updates take more bank cycles.
     - high
     - None inside the fixed memory organization (two banks, one single-port
       SRAM per way). The specification states the bank budget and when one
       request a cycle holds, and the README reports the one-bank and eviction
       rates.
     - reference model; ``+test=bank_budget`` (one-bank and eviction
       rates)
   * - R7
     - ``rst_n`` falls 300 ps after an edge. The registered ``ready`` stays
       high until the next edge, where a cluster request is accepted while the
       queue behind it is cleared, so the request is lost.
     - high
     - Every ready and valid output of a cluster or memory-side port is gated
       by the asynchronously asserted reset.
     - reference model; ``+test=core_reset`` and ``+test=apb_reset`` (each
       reset alone in mid-traffic, and an access in the first cycle after
       each reset); a check at every clock edge of every run
   * - R8
     - A stop that always has requests refills its own slots, so the first
       loaded stop keeps the ring: 1.0 a cycle for stop 0, 0.5 for stop 3, the
       others starved. A power run started from one cluster's stream carries
       one cluster's traffic.
     - medium
     - The specification states 0.5 to 1.0 requests a cycle, with starvation
       possible until ECO 1. The power workload starts from an empty ring with
       all four clusters loaded in one cycle, and each cluster's share is
       printed.
     - reference model; ``+test=share``; ``+test=workload``
   * - R9
     - The snoop-out queue depth moves a stop by only about 4% of its 25,000
       cells, so a trial count far from the estimate would push the depth to 8
       or 24 whatever the hold rate.
     - medium
     - The depth is set within range from the trial count and never below the
       headroom that the hold latency needs. The partition size comes from the
       measured area.
     - trial synthesis run record; reference model; hold rate printed by
       ``+test=hold``
   * - R10
     - Stop 2's snoop-out queue holds the ring, and cluster 2 takes the
       back-invalidate only after its own write back is ordered, which the held
       ring can't do.
     - medium
     - The cluster must accept snoops without waiting for its own requests to
       be ordered. The message model assumes this and the testbench's cluster
       model obeys it.
     - message model; reference model; ``+test=hold`` (slow snoop sink
       under load)

Second review
-------------

A second review of the plan raised six more cases (R11 to R16), and writing
the update model brought up a seventh (R17). Each got a directed run, a bench
check or a model property, which was run on the design as it stood. None
failed on the design, so the design was left alone. The bench's list runs the stop
cases one after another behind ``+test=apb_reset``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R11
     - Own requests A and B of one set with way 0 free, B two cycles behind A.
       A's write drains while B sits between its read and its compare, above
       all while a hold freezes B, so B could also choose way 0 and overwrite
       A.
     - high
     - Already handled. A lookup overlays the pending-write buffer and the
       allocation one request ahead, and the capture register takes every
       write that drains into its row while a lookup waits in it.
     - ``+test=alloc_window`` (32 tries, holds at swept offsets); pipeline
       model
   * - R12
     - An allocation cancels a back-invalidate confirmation that waits behind
       a stalled eviction of the same line, so its victim entry leaks until the
       victim buffer holds the ring for good.
     - high
     - Already handled. An allocation cancels only evictions and downgrades;
       a confirmation always frees its entry.
     - ``+test=confirm_leak`` (20 tries, 16 with the confirmation, sent
       behind two evictions, still queued when the allocation committed, and
       a full count of the 16 entries afterwards); pipeline and update models
   * - R13
     - A back-invalidate reaches the cluster before the fill of the same line,
       the cluster confirms, and then keeps the fill, which the filter no
       longer covers.
     - high
     - Already handled by the cluster rules: data of an outstanding request
       that meets a back-invalidate is used once and not kept, and a
       back-invalidate is answered at once, never after a fill, so a full
       victim buffer can't wait on a held ring.
     - ``+test=fill_overtake``; a holdings check in every run, which fails
       when the bench's cluster model keeps such a fill
   * - R14
     - A hold freezes lookup R1 in its compare while R2's data reaches the
       capture register, or while update reads change the macros' output, so
       R1 compares against another row.
     - high
     - Already handled. A lookup reads only at an un-held edge, which also
       moves the lookup ahead out of the compare, so one lookup at most waits
       in the capture register. Update reads do not load it.
     - ``+test=hold_capture`` (lookups held up to 31 cycles while the update
       engine reads and writes the same row); pipeline and update models
   * - R15
     - An eviction of X reads its set and finds X in way 2. Own request Y then
       picks way 2 as its victim, and the eviction's later write of invalid
       erases Y.
     - high
     - Already handled. The eviction's compare overlays the pending writes
       and the allocation in the decision stage, and the update engine drops
       its write when the decision stage takes the same way. A pending
       eviction entry is replaced by a later allocation of the same row and
       way.
     - ``+test=evict_race``, ``+test=evict_pending``; update model, whose
       property fails in 8 cycles when the engine keeps its write
   * - R16
     - The top's IR-drop check counts only the buffer SRAMs as macro load, so
       the drop of the partitions' current in the top mesh is not measured.
     - medium
     - Already handled by the sign-off command, which loads each partition
       with the power of its own run (59.2 mW a stop, with 24 mW of SRAMs, in
       run T4). That run failed at 11.37%, and the top mesh was made denser
       over the partitions and the buffer SRAMs.
     - sign-off IR-drop check at both levels; IR split check
   * - R17
     - A cluster evicts its old copy of a line while its own request for the
       line is outstanding. The eviction is accepted after the stop's
       allocation and applied over it, so the line that the request brings in
       is not covered.
     - high
     - The interface forbids it: a cluster sends no eviction or downgrade of a
       line while its own request for that line is outstanding. The
       testbench's cluster model broke the rule after snoops and now holds such
       updates until the request completes.
     - a check in every bench run, which fails with
       ``+evict_outstanding``; update model

Review at RTL freeze
--------------------

A review of the design as it stood at RTL freeze (commit 72d0503) raised four
more cases. Each was first shown by a test or a run and then fixed at its
cause. The protocol models of ECO 2 later found a fifth (C5), which holds in
the base design too.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A read is acknowledged and ``pready_q`` rises with ``pslverr_q`` low.
       ``rst_n`` then falls 20 ps before the next ``pclk`` edge, and
       ``apb_pslverr``, which followed the core reset through gates, changes
       while the APB master samples it.
     - medium
     - Every APB output now comes from a ``pclk`` register and the APB
       domain's own reset. The core reset reaches the APB side as a level
       through a two-flop synchronizer that the APB reset leaves alone. The
       two maximum-delay exceptions on ``apb_pslverr`` are gone, and the
       interface states the outcome of an access that meets a core reset.
     - ``+test=apb_core_reset`` (a read and a write, the core reset in six
       phases, 36 accesses) and a monitor in every run that fails on any
       response change between ``pclk`` edges (seen to fail with
       ``+pslverr_from_reset``); ``+test=apb_reset``
   * - C2
     - The ring stop's global route ended 1,738 tracks over the adjusted
       capacity in the gaps around bank 0's inner SRAM column, and the top's
       444 tracks over in the channel under the notch. Only the detailed
       router cleared them, and small netlist changes moved the slot
       registers' slack by 100 to 200 ps.
     - high
     - Each bank's column channel is 5.4 um wide and free of logic. The top's
       south strip is 2.7 um, so the channel under the notch is 9.3 um tall,
       and it is free of logic. The router's crosstalk buffers are off at the
       top. The flow stops before detailed routing on any overflow.
     - runs E2 and T13 (no overflow at either level); the overflow check,
       seen to fail on the old route's log
   * - C3
     - ECO 1 and ECO 2 lengthen the stop's slot fill decision and the
       ordering point's in-flight compare, on a base whose setup slack was
       +8.0 ps.
     - medium
     - None needed. Flat timing of the base at SS leaves at least 231 ps on
       the slot registers, 49 ps on the request queues, 79 ps on the ordering
       point's decision and 190 ps in the in-flight table, and at least
       10 ps of hold at FF on each. ECO 1 removes terms from the fill select,
       and ECO 2 adds two gate levels (about 30 ps) to the compare.
     - the room report of every flat timing session
   * - C4
     - The odd tries of ``+test=confirm_leak`` evicted the victim line while
       the cluster's own request for it was outstanding, which the interface
       forbids, so the bench held the eviction back and the race that the
       test names was not driven.
     - low
     - The odd tries now evict another line of the victim's set ahead of the
       confirmation, and the test counts the tries in which the confirmation
       is still queued when the allocation commits (at least 10 of 20).
     - ``+test=confirm_leak`` (16 of 20 tries)
   * - C5
     - Cluster 0 holds line A modified and sends a write back of A, which
       waits in stop 0 behind other requests. Cluster 2's read unique of A is
       ordered, and cluster 0 answers its snoop with the data and drops A.
       Cluster 2 stores to A, and a read of cluster 1 puts that version in
       memory. The write back is ordered last. Carrying the data that cluster
       0 held when it sent it, it puts the old version back in memory, and a
       later read that no unique holder answers gets it.
     - high
     - The interface's cluster rules now state that a write back carries data
       only while its cluster holds the line unique. The design carries no
       data and sees no snoop answer, so it is not changed and can't detect a
       breach.
     - ``+test=write_back_race`` (16 offsets of the two requests, a stalled
       memory side, the write back held in its stop past the new owner's
       store, and a back-invalidate); a monitor in every run, which fails
       with ``+keep_write_back_data``; the bench's memory side checks every
       read against the newest version

Review of speed grade D
-----------------------

A review of the plan for revision D, the 1.25 GHz grade (specification, Speed
grade D), raised two cases before its layout. Both are fixed in D's
constraints and layout. Revision A is not changed for them; its layout was
timed again under the first fix as an analysis.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The SRAMs' typical-only views are taken at SS with a 10% derate given
       with ``-cell_delay`` alone. The kit's flops are 1.32 to 1.55 times
       slower at SS than at TT and its ``BUFx4`` 1.26 to 1.53 times. Scaled
       alike, the 256x34's 218 ps clock to output becomes up to 340 ps rather
       than 240, and the macros' 50 ps setup and hold checks are not derated
       at all, so the specification's "derated setup of 55 ps" did not hold.
       With the check scaled too, ``mem_req_ready`` into the buffer SRAM's
       enable has 800 - 396 - 25 - 78 = 301 ps before OCV at 800 ps, against
       888 - 440 - 25 - 50 = 373 ps in A.
     - high
     - D derates both SRAM types by the kit's own ratios, on delay and on
       the timing checks: 1.56 at SS and 0.69 at FF, each in the direction
       that is pessimistic for its check (specification, Speed grade D, SRAM
       derates). SRAM paths stay estimates. A's layout, timed flat under the
       same derates with no change to A, keeps +2.5 ps of setup at SS, from
       stop 2's filter SRAM into its update engine, and +10.2 ps of hold at
       FF. The README lists that thin margin among A's weaknesses.
     - D's sign-off runs DS4 and DT4 and D's flat timing, which read the
       derates in every session; run DA3 (``make flat-timing-a-scaled``) for A
   * - D2
     - The request queue's pop sits in every stop's one-cycle slot decision
       behind the top's single ``ring_hold`` register. Flat timing of A was
       read as giving the request queues 49.8 ps at the tightest stop, with
       ``ring_hold``'s wire spreading its arrival over the four stops, which
       puts that path at about -38 ps at 800 ps. ``ring_hold`` also drives
       the filter SRAMs' enables and the ring clock gate. Reading A's paths
       showed that the 49.8 ps is the cluster request's write into the
       queue's entries (``cluster3_req_data[42]`` into ``back_data``), and
       that the pop behind ``ring_hold`` had 180.6 to 334.6 ps, with
       ``ring_hold`` arriving 175.0 to 333.4 ps after its launching clock at
       the four stops, latest at stop 0. The specification's ECO-room table
       is relabelled.
     - medium
     - ``ring_hold`` has an input budget of its own at the partition, 250 ps
       (it shared the ring inputs' 400 ps in A), and the top places the hold
       register 10 um north of the middle of the four stops' ``ring_hold``
       pins. No RTL patch was needed: in D's flat timing ``ring_hold``
       arrives 120.0 to 162.5 ps after its launching clock, the worst setup
       through it is +89.2 ps (stop 2) and the request queue's pop has
       +191.6 to +263.1 ps.
     - flat timing of A and of D, which reports ``ring_hold`` into each
       stop; layout runs D1 to D5 (``runs/15_grade_d.rst``)


Gate-level runs of the bench
----------------------------

The sign-off's gate-level runs of the top (synthesis and final netlists, four
initial states each) met two cases that the register-transfer runs had not.
The netlist runs do not repeat the RTL runs' stimulus: the bench's processes
draw from one random stream in an order that each simulator build chooses, so
its ready choices part from the RTL run's after a few hundred cycles. Both
cases were faults of the bench or of the interface's wording; the design was
not changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - ``rst_n`` falls 0.43 ns before a ``pclk`` edge while a read's
       acknowledgement is in the slave's synchronizer. The acknowledgement and
       the core reset reach the slave at the same edge, and the slave answers
       normally 10.4 ns after the reset; the master takes the answer at the
       next edge, 15.4 ns after it. The bench judged the master's edge against
       the interface's 15 ns for an access "still waiting", and failed the
       run.
     - low
     - The interface now says that an access that the slave has not answered
       (``apb_pready`` high) 15 ns after the core reset asserted is answered
       with ``apb_pslverr``, and that the master takes an answer at the next
       ``pclk`` edge. The bench judges the time at which ``apb_pready`` rose.
     - ``+test=core_reset`` at gate level (seed 1), ``+test=apb_core_reset``
   * - G2
     - Cluster 1 offers a write back of a line that it holds unique, and its
       stop back-invalidates the line. The memory side serves the write back
       at the edge at which the cluster answers the back-invalidate. The bench
       saw the two in separate processes whose order the simulator chooses:
       with the memory side first, the cluster gave data, and the write back
       monitor failed the run.
     - low
     - The interface's cluster rules now say that a snoop answered in the
       cycle in which the memory side serves the write back counts as
       answered before it. The bench's memory side and monitor both ask the
       snoop port at that edge, so their verdict no longer depends on the
       simulator's order.
     - ``+test=random +seed=1`` at gate level; ``+test=write_back_race``

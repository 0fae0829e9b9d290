Run 17: the two RTL mends in every revision
===========================================

Commit 4b36257 mends two faults of the RTL. The ring stop's update engine now
requests a ring hold once its read has been refused its bank in three cycles
in a row, and the ordered-request buffer now counts the word that leaves the
output stage in the same cycle (specification, Filter update queue and
cancellation, Ordered-request buffer). Both changes reach every revision, so A
and D were laid out again from synthesis and B and C were made again by their
ECO scripts on A's new routed databases. This record holds the tests that
show each fault, the layout run that D's top needed, and the sign-off of every
level. Layout runs are at four threads and sign-off runs at ``-j 8`` with
``--record``, each taking 10 to 16 minutes. D6 is ``make backend-hatysa_1250``
at commit f198a03 and D7 at commit 78f4a54.

Tests
-----

Each test was run with the sign-off command's bench build on the RTL before
the mends (commit e09d246) and after them.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Test
     - Before the mends
     - After
   * - ``update_starve``
     - fails: "update starve: write back of 048100ab2a4 taken at cycle 808,
       15 cycles after the eviction was accepted, still snooped at stop 2";
       12 of the 12 write backs of the line after the 15-cycle bound are
       snooped and forwarded to cluster 2
     - passes: none of 12 snooped, ``HOLD_REQUEST_CYCLES`` 3; in the second
       case, whose read is never refused three cycles in a row, none of 12
       snooped and ``HOLD_REQUEST_CYCLES`` 0
   * - ``stall_bubble``
     - fails: "a 1-cycle stall cost 2 output cycles (1 idle)", and so for
       every stall of 1 to 16 cycles; "129 words in the first 130 cycles after
       a stall that filled the buffer"
     - passes: each 64-word burst takes 64 + k cycles with no idle cycle, and
       130 of 130 words leave after the 900-cycle stall

Revisions B and C order one request every two cycles, so their benches run
``stall_bubble``'s filling stall (1,400 cycles) and ``update_starve`` but not
the short stalls. With the old ``top_order_buffer.sv`` in C's sources the
filling stall fails there too (129 of 130).

The mutant check's draw on the mended RTL left two mutants alive: the victim
buffer's hold of a unique entry (``rtl/stop_victim_buffer.sv`` line 112,
entry 1 only) in the ring stop's run, and the lookup's victim bypass in stop 3
(``rtl/stop_lookup.sv`` line 262) in the top's. The tests ``victim_hold`` and
``victim_behind`` check the behaviour that each breaks (specification, Lookup
pipeline and Victim buffer) and fail on the mutant ("try 2: read of
unconfirmed unique victim 049d028f684 in entry 1 with a hold 4 cycles after it
gave stop 0 partial 0001, expected a unique hit"; "stop 3: read of unique
victim 049d22e90da, ordered 1 cycles after its allocation, gave stop 3
partial 0000, expected a unique hit"). With them, ``make bench-ring_stop
bench-hatysa`` caught 30 of 30 drawn and 20 of 20 control mutants at each
level.

In revision C's draw two more survived. The update engine's compare without
the decision-stage overlay in stop 3 (``rtl/stop_filter_update.sv`` line 109)
is now caught by ``update_overlay``, a downgrade whose compare meets an
allocation of its set ("overlay: stop 3 lost 049cc6a7b2c, allocated over way
0 of 049cc6a732c, whose downgrade was sent 8 cycles after the request"). The
removal of stop 2's refused-read hold (``rtl/ring_stop.sv`` line 375)
survives: at one order every two cycles no traffic that was tried starved the
read, because the pending-write buffer's own hold or a free bank cycle let it
through, and a case built on cluster 2's own one-bank stream passed on the
mutant. That is listed in the README.

The whole sign-off runs below, but DS3 and DT3, were made before the tests
``update_starve``, ``stall_bubble``, ``victim_behind`` and ``victim_hold``
joined the bench (commit b2f2a25), and all of them before ``update_overlay``
(commit 26f1d47). The benches give the
same figures with and without them, and DS3 and DT3 caught every drawn
mutant.

Grade D's top: buffered SRAM pins (D6, D7)
------------------------------------------

With the mend, ``mem_req_ready`` also selects the buffer SRAMs' address, the
write pointer while the output stage stays full. In D's 800 ps top, laid out
with the flow of D5, the address muxes (AO32x2, LVT) drove both macros over
long wires, and their slow edges at SS spread the path wider than the window
between setup at SS and hold at FF. Hold repair could not pad them without
breaking setup. Run D6 gives each address and write select pin of the two
SRAMs a buffer of its own ahead of the clock tree stage's repairs
(``macro_input_pins`` in ``flow/hatysa/settings_1250.tcl``). That left the
SRAM enable at +0.9 ps of hold in sign-off, because the second hold repair
padded misses only to 2 ps. With the pins buffered the enable's setup had
room, so run D7 raises that floor to 5 ps.

Routed figures of the flow, the worst of both SRAMs at the pins that
``mem_req_ready`` reaches (address bits 0, 3 and 6 sampled):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Pins
     - D5 flow, mended RTL
     - D6
     - D7
   * - ``ce_in``, setup SS / hold FF (ps)
     - +2.4 / +1.6
     - +21.0 / +2.4
     - +22.4 / +6.1
   * - ``addr_in``, setup SS / hold FF (ps)
     - +4.8 / -9.5
     - +25.0 / +5.0
     - +20.7 / +6.3
   * - ``we_in``, setup SS / hold FF (ps)
     - +15.1 / +3.9
     - +31.8 / +7.8
     - +30.1 / +6.9
   * - level at global route, setup / hold (ps)
     - +10.2 / -21.9 (TNS -306.6)
     - +14.0 / +3.6
     - +12.9 / +6.3
   * - level routed, setup / hold (ps)
     - +2.0 / -9.8 (14 endpoints, TNS -114.8)
     - +13.2 / +2.4
     - +16.6 / +5.1

Levels whose settings list no pins keep their layouts: A's and D's ring stops
and A's top rebuilt with the new clock tree script gave the same final DEFs
byte for byte.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 16 16 14 16

   * - Run
     - Level
     - Verdict
     - Setup SS (ps), before / after
     - Hold FF (ps), before / after
     - Placed cells, after
     - Power (mW), before / after
   * - S11
     - ring_stop
     - PASS (28)
     - +20.2 / +24.9
     - +10.5 / +10.1
     - 20,119
     - 58.61 / 58.64
   * - T16
     - hatysa
     - PASS (29)
     - +26.6 / +19.7
     - +8.9 / +5.9
     - 13,513
     - 254.57 / 255.44
   * - E5
     - ring_stop_eco1
     - PASS (29)
     - +20.2 / +24.9
     - +10.5 / +10.1
     - 20,122
     - 58.43 / 58.45
   * - B3
     - hatysa_eco1
     - PASS (30)
     - +26.6 / +19.7
     - +8.9 / +5.9
     - 13,513
     - 253.67 / 254.49
   * - C4
     - hatysa_eco2
     - PASS (30)
     - +24.1 / +21.5
     - +8.3 / +5.6
     - 14,010
     - 253.80 / 254.62
   * - DS3
     - ring_stop_1250
     - PASS (28)
     - +28.1 / +24.0
     - +10.6 / +8.4
     - 20,239
     - 62.52 / 62.34
   * - DT3
     - hatysa_1250
     - PASS (29)
     - +7.6 / +16.1
     - +5.9 / +4.8
     - 13,521
     - 271.62 / 271.01

"Before" is each level's record at release 1.0 (S9, T15, E4, B2, C2) and
runs DS1 and DT1. DT2, the sign-off of D's top at D6, passed with setup
+11.4 ps and hold +0.9 ps. The worst setup path of A's top is now
``cluster2_snp_ready`` into stop 2, and its worst hold path is
``mem_req_ready`` into the buffer SRAM's enable. A's top has 517 more placed
cells than at release 1.0: its clock tree stage built 431 clock buffers where
the released layout had 197, with the same skew bound, while the hold buffers
stayed near 1,000.

Run C3, the first sign-off of ``hatysa_eco2``, failed the frozen check: ECO 2
on B's new top adds 574 cells, resizes 34, removes 77 and moves 4 (resized
cells that legalization shifted), and the configuration's exception list still
named the cells of the released layout ("66 changes" unlisted, "124
frozen.except names that match no change"). ``scripts/frozen_except.py`` now
writes the list from the ECO stage's change report, and C4 passed with it.
Run S10, the first sign-off of ``ring_stop``, passed, but the partition's GDS
was written again before T16 read it, so the IR split check failed ("the two
runs read different copies of build/ring_stop/final/ring_stop.gds") until S11
signed off the same copy. In the same way DS2 passed on the bench before its
newest tests and DT3 on the bench with them ("the two runs read different
copies of tb/hatysa_tb.sv"), so DS3 signed off D's stop again with the same
bench.

The project's own checks passed on these layouts: scan shift and the
four-state reset at every level, the SRAM wrapper test, the targets and SLVT
share (``ring_stop`` 8.3%, ``hatysa`` 1.5%, D's stop 12.6% and top 5.0%),
the IR split (A 1.76% and D 1.92% together, both on VDD), D's pin check
against A (983 top and 456 ring stop pins equal),
and flat timing in both modes:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - Setup SS (ps), before / after
     - Hold FF (ps), before / after
   * - A (``make flat-timing``)
     - +13.7 / +18.9
     - +10.3 / +10.2
   * - B
     - +13.8 / +18.9
     - +10.3 / +10.2
   * - C
     - +11.2 / +11.3
     - +8.7 / +10.2
   * - D (``make checks-1250``)
     - +4.0 / +11.4
     - +6.2 / +8.7

Run DA2 times A's new layout flat under D's SRAM derates (``make
flat-timing-a-scaled``): setup -4.0 ps at SS on five endpoints (-12.2 ps in
all), from ``mem_req_ready`` into the buffer SRAMs, and hold +8.9 ps at FF.
Run DA gave -20.8 ps on 16 endpoints for the released layout.

Not run here: the hand-off views and their check, and the whole release run,
which the release record covers.

Run 19: metal spacing at the partitions' pins
=============================================

The layouts that commit 957de0a builds break the kit's least M3 spacing of
18 nm in every top: a top wire's line end stands 5 nm from a partition wire's
line end at the north edge of stop 2 and of stop 0. The sign-off command's
drc check did not show it, for two reasons: the kit's deck holds M1 to M3 to
that spacing only where both facing edges are longer than 36 nm (and M4 to M7
in one direction, M8 and M9 only between edges of 80 nm or more), and on a
large die it reads a sample of the windows. This record holds the check that
now measures those gaps, the cause, the layouts made again, and the sign-off
of every level. Layout runs are at four threads; sign-off runs are at
``-j 4`` with ``--record``.

The metal spacing deck
----------------------

``signoff/decks/metal_space.drc`` holds each metal to its least spacing
(18 nm on M1 to M3, 24 on M4 and M5, 32 on M6 and M7, 40 on M8 and M9)
between any two edges, line ends and corners included, pin shapes counted as
metal. Every level's configuration names it under ``decks.own``, so the
sign-off command's drc check runs it on the whole GDS (62 s on A's top when
run alone). ``make metal-space-bad``, in CI, shows it finding four short gaps in a
hand-made layout (two on M3, one on M4, one on M8) and none when the same
shapes stand at the least spacing.

Run alone on the layouts of commit 957de0a, it found these markers, the
places of the fault (edge pairs in um):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Level
     - M3.S.1 markers
   * - ``hatysa``, ``hatysa_eco1``
     - (52.128, 112.841)-(52.146, 112.846) and (294.192, 112.841)-(294.21, 112.846)
   * - ``hatysa_eco2``
     - (294.192, 112.841)-(294.21, 112.846)
   * - ``hatysa_1250``
     - (293.832, 112.841)-(293.85, 112.846) and (294.624, 112.841)-(294.642, 112.846)
   * - ``ring_stop``, ``ring_stop_eco1``, ``ring_stop_1250``
     - none

Through the sign-off command on ``hatysa_eco2`` of that commit, drc failed:
"fail own/metal_space/M3.S.1: 1 of 'M3.S.1 : Min. spacing between two M3
edges of any length : 18nm' at (294.20, 112.84) in hatysa".

The cause
---------

Each marker is a partition wire on the M3 track between two ring pins,
ending 19 nm inside the partition's north edge, and a top wire on the same
track whose via stands on the edge, its metal reaching 14 nm into the
partition. The partition's abstract had no obstruction there:
``flow/common/open_pins.py`` cut everything within 36 nm of each pin out of
the abstract's grown obstructions, so that the top could reach the pins, and
ring pins stand on every other M3 track, so that cut also opened the tracks
between them. The script now reads the block's GDS and keeps, within each
pin's clearance, every piece of metal that touches no pin as an obstruction,
exactly as drawn. The pin shapes carry their net's name as a property, which
is dropped before the merge, so that a pin's own via and wire count as its
own (run A5 below left one router violation at stop 3's cluster-side edge
before that). The top's abstract for chip integration is cut the same way: the views
check now lets only a pin's own net leave the obstructions near that pin, and
it fails on the top abstract cut the old way ("not on M4 (1.9 um), M5
(1.7 um)", ``make check-views-bad``).

Layout runs
-----------

The partitions' layouts are unchanged (their DEFs equal commit 957de0a's);
only their abstracts changed, so every top was laid out again.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Change
     - Result
   * - A2
     - A's top with the new abstract
     - routability-driven placement came out otherwise, and global route
       left one gcell edge over the adjusted capacity, at (183.5, 120.3) um
       under the notch's corner
   * - A3
     - the ring-side strip of D's settings (2.16 um kept free of logic) in
       A's top too
     - two edges over, at (245.1, 106.0) and (278.2, 115.1) um; the strip,
       made before the pins, moved the east edge's ports (366.438, 108.300 um
       to 107.244 for one), since the pin placer reads it
   * - A4
     - and the hold register placed between the four stops, as in D
     - no overflow, 0 router violations, setup +25.9 ps and hold +9.8 ps in
       the flow's own timing; own metal spacing deck: no marker
   * - D3
     - D's top on A4's pins
     - three edges over the adjusted capacity and hold -25.2 ps at FF at
       global route, on the buffer SRAMs' address pins
   * - A5
     - the strips drawn after the pins (``flow/hatysa/pin_strip.tcl``); the
       pins stand where commit 957de0a puts them
     - no overflow; one router violation left, an end-of-line spacing on
       M3 against a pin's own via at stop 3's cluster-side edge, kept as an
       obstruction because the pin's net-name property kept it apart in the
       merge
   * - A6
     - the property dropped before the merge
     - no overflow, 0 router violations, setup +25.8 ps and hold +11.0 ps in
       the flow's own timing
   * - D4
     - D's top on A6's pins, with the strip and the hold register now from
       the base's settings
     - no overflow, 0 router violations, setup +16.6 ps and hold +5.1 ps
   * - C
     - ECO 2 on B's new top (B is A6's top with B's partition)
     - the new flop ``waiting_valid_q`` hung on the leaf of the nearest
       ordering-point register, 48 ps earlier than the registers that launch
       into it, and three rounds of repair by resizing stopped at +9.3 ps of
       setup at SS, under the 10 ps margin. A new flop now takes, among the
       leaves of its unit's registers within 10 um of the nearest, the one
       that leaves the most slack on its pins (``flow/common/eco.tcl``).
       Then: +12.2 ps setup at SS and +6.8 ps hold at FF after three rounds;
       927 cells added, 238 resized, 80 removed, 54 moved (0.4% of 13,385)

The layout runs are ``make backend-hatysa`` (A, with the ring stop's
abstract made again), ``backend-hatysa_1250`` (D) and
``backend-hatysa_eco2`` (C) at the commits that follow 957de0a; A6, D4 and C
are what commit 7593e61 builds. ``hatysa_eco1``'s ECO stage leaves A6's top
as it is (its final DEF equals A6's). The own metal spacing deck found no
marker in any of the new tops, nor in the partitions.

Sign-off
--------

Whole sign-off runs with ``--record`` on the layouts that commit 7593e61
builds, with the bench's newest tests. The partitions' DEFs and GDS files
are those of commit 957de0a; their runs add the metal spacing deck and give
the figures of runs S11, E5 and DS3. Report excerpts are in
``runs/signoff_LEVEL_RUN.txt``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 14 42

   * - Run
     - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - S12
     - ``ring_stop``
     - +24.9
     - +10.1
     - SIGNOFF PASS; 30 of 30 mutants caught
   * - T17
     - ``hatysa``
     - +21.8
     - +10.6
     - SIGNOFF PASS; 30 of 30 mutants caught; 13,385 placed cells,
       255.0 mW, IR drop 1.54% (VDD); the kit's deck on 185 of 925 windows
   * - E6
     - ``ring_stop_eco1``
     - +24.9
     - +10.1
     - SIGNOFF PASS; 30 of 30 mutants caught
   * - B4
     - ``hatysa_eco1``
     - +21.8
     - +10.6
     - SIGNOFF PASS; 29 of 30 mutants caught, the survivor stop 2's
       refused-read hold stuck at 0 (``rtl/ring_stop.sv`` line 375), listed
       in the README
   * - C5
     - ``hatysa_eco2``
     - +12.8
     - +5.6
     - SIGNOFF PASS; 29 of 30, the same survivor; 14,232 placed cells; ECO
       moves 0.38% of the placed cells (limit 3%)
   * - DS4
     - ``ring_stop_1250``
     - +24.0
     - +8.4
     - SIGNOFF PASS; 30 of 30 mutants caught
   * - DT4
     - ``hatysa_1250``
     - +16.1
     - +4.4
     - SIGNOFF PASS; 30 of 30 mutants caught; hold at FF on a buffer SRAM's
       address pin that ``mem_req_ready`` reaches; 271.0 mW, IR drop 1.61%

On ``hatysa_eco2`` of commit 957de0a, the drc check alone with the new deck
failed ("fail own/metal_space/M3.S.1 ... at (294.20, 112.84) in hatysa",
``runs/signoff_hatysa_eco2_drc_957de0a.txt``).

Own checks
----------

On the same layouts: scan shift through every chain of A, B and C (C's
chains 18 and 19 now hold 918 and 943 flops), four-state reset of every
level, the SRAM wrapper test, flat timing (A and B: setup +18.9 ps at SS,
hold +10.2 ps at FF; C: +6.1 ps, +6.8 ps), the IR split (1.76% together on VDD in A, B
and C), the layout targets (SLVT 7.4% of the whole design in A, B and C),
B's same-top check, ``make checks-1250`` for D (pins equal to A's,
flat timing +11.3 ps and +8.7 ps, IR split 1.92%, SLVT 11.6%), ``make handoff
check-views`` and ``make check-views-bad``: all pass. Run DA3, A's layout
timed flat under D's SRAM derates (``make flat-timing-a-scaled``): setup
+2.5 ps at SS, from stop 2's filter SRAM into its update engine, hold +10.2 ps
at FF.

Open
----

C's flat timing keeps +6.1 ps of setup at SS, in the in-flight table, and D's
top +4.4 ps of hold at FF on the buffer SRAMs' address pins. Release 1.1 needs
a whole release run at a commit with these layouts.

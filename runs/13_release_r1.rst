Release run R1 and the two bench faults that it found
=====================================================

What was run
------------

``make signoff SIGNOFF_RUN=--release`` on a fresh clone of commit 91a63c6,
placed beside the locked limits so that the lock check compares them, with an
empty ``build/``, 4 threads a layout stage and ``-j 4`` for the sign-off
command. The clone built the ring stop from RTL to GDS and signed it off
under the release bars, then built the top and started its sign-off. The
excerpt is ``runs/release_R1_excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Notes
   * - ``ring_stop`` (revision A)
     - SIGNOFF PASS, 29 checks passed; frozen, antenna, rebuilt, levels and
       faults not applicable
     - lock 2 of 2, record 30 of 30 (the figures of run S9), gatesim 24 of
       24, mutants 2 of 2; its final DEF equals run S9's byte for byte
   * - ``hatysa`` (revision A)
     - FAIL in gatesim, 20 of 24 items; every check that had finished before
       it passed (lock, size, structure, design, equiv, parasitics, placement,
       electrical, slack, crossings, corners, lvs, grid, clocks, rtl,
       constrained, exceptions, sdc, routing, power, bench, coverage, macros,
       ir)
     - the run was stopped during the top's DRC, since the top could no
       longer pass; the ECO levels were not reached

The four failed items were ``+test=core_reset`` and ``+test=random +seed=1``
at the synthesis and the final netlist, each failing from all four initial
states (three random seeds and all ones). The same tests passed in the RTL
runs of the same sign-off (bench 16 of 16), and the top's gate-level runs of
run T15 (commit 0a3e8ce) had passed before the write back case and its monitor
were added to the bench.

The two faults
--------------

Both were found by rebuilding the failing gate-level bench outside the
sign-off command with extra prints, and neither is in the design.

* ``+test=core_reset`` (design review G1). ``rst_n`` fell at 753.768 ns, 0.43
  ns before a ``pclk`` edge, while the bench's APB read of the ordered count
  was in flight. The read's acknowledgement and the core reset reached the
  slave through their synchronizers at the same edge, 10.4 ns after the
  reset, and the slave, whose acknowledgement comes first, answered normally.
  The master took the answer at the next edge, 15.4 ns after the reset, and
  the bench judged that edge against the interface's 15 ns for an access
  "still waiting", so it failed the run. In the RTL run the reset fell 3.1 ns
  before that edge, and the same read ended with ``apb_pslverr``.
* ``+test=random +seed=1`` (G2). Cluster 1 offered a write back of a line
  that it held unique at cycle 3970. At cycle 3990 its stop's back-invalidate
  of the line was taken, and at the same edge the memory side took the write
  back. The bench saw the two in separate processes, and in this build the
  memory side ran first, so the cluster model still held the line unique and
  gave data; the write back monitor, which had already marked the line as
  taken, failed the run.

Fix
---

Commit d60aa70 changed the interface's wording and the bench, not the design:

* the interface now says that an access that the slave has not answered
  (``apb_pready`` high) 15 ns after the core reset asserted is answered with
  ``apb_pslverr``, and that the master takes an answer at the next ``pclk``
  edge; the two checks of that limit in the bench judge the time at which
  ``apb_pready`` rose;
* the interface's cluster rules now say that a snoop answered in the cycle in
  which the memory side serves a write back counts as answered before it; the
  bench's memory side and its write back monitor both read the snoop port at
  that edge, so their verdict no longer depends on the simulator's order;
* the ECO patches were regenerated over the change and apply with
  ``--fuzz=0`` and no offset.

Commit 2434506 adds ``write_back_race`` to the partition's own bench
(``designs/ring_stop.json``), which until then only the tops' benches ran.

Checks of the fix
-----------------

* The rebuilt gate-level bench of the top (final netlist, the release run's
  flat netlist) passes ``+test=core_reset`` and ``+test=random +seed=1`` from
  random and all-ones initial states. With the new check's limit cut to 10 ns
  in a scratch copy, the same core reset run fails ("answered 10.4 ns later
  without pslverr"), so the check can fail. The write back monitor still fails
  ``+test=write_back_race`` with ``+keep_write_back_data`` (16 errors) and
  passes it without.
* ``signoff run --only bench,gatesim,coverage,mutants,record`` on the main
  build, whose layouts are the clean run's byte for byte:

  .. list-table::
     :header-rows: 1

     * - Level
       - Bench
       - Gatesim
       - Coverage
       - Mutants
       - Record
     * - ``ring_stop``
       - 15 of 15
       - 24 of 24
       - 3 of 3
       - 2 of 2
       - 16 of 16 (and again with ``write_back_race`` in its list, as
         ``--record``: the figures of record did not change)
     * - ``hatysa``
       - 16 of 16
       - 24 of 24
       - 3 of 3
       - 2 of 2
       - 16 of 16
     * - ``ring_stop_eco1`` (twice)
       - 15 of 15
       - 24 of 24
       - 3 of 3
       - 2 of 2
       - 49 of 49
     * - ``hatysa_eco1``
       - 16 of 16
       - 24 of 24
       - 3 of 3
       - 2 of 2
       - 49 of 49
     * - ``hatysa_eco2``
       - 16 of 16
       - 24 of 24
       - 3 of 3
       - 2 of 2
       - 50 of 50

  ``ring_stop``, ``hatysa`` and ``ring_stop_eco1`` were run at commit d60aa70,
  ``hatysa_eco1`` too. ``ring_stop`` was run again with ``write_back_race`` in
  its bench's list (commit 2434506), and ``ring_stop_eco1`` and
  ``hatysa_eco2`` were run with that list in place: every item passed again.

The release bars on the working build
-------------------------------------

``signoff run signoff/hatysa.toml --release`` on the working build (commit
88aa63a, the layouts of the clean run) passed 28 checks, gatesim 24 of 24 and
mutants 2 of 2 among them, and failed two: ``levels`` ("ring_stop: no run of
its own has judged this GDS") and ``record`` (``power_mw`` 20.134 against
254.57). The working build holds no whole run of the ring stop under
``build/signoff``, which the levels check reads, and without it the top's
power leaves out the four ring stops (4 x 58.6 mW in run S9; 20.1 + 234.4 =
254.5 mW). In ``make signoff`` each partition's whole run comes before its
top's, as in runs S9 and T15, so these two failures are the working build's
and not expected in the release run. The same kind of run of
``hatysa_eco2`` (revision C) passed 29 checks, lock 2 of 2, frozen 7 of 7,
gatesim 24 of 24 and mutants 2 of 2 among them, and failed the same two for
the same reason (``power_mw`` 20.077 against 253.8, with 4 x 58.4 mW of
``ring_stop_eco1`` in run E4 left out). ``ring_stop_eco1`` and
``hatysa_eco1`` were not run under the release bars.

Why the gate-level runs differ from the RTL runs
------------------------------------------------

With the same seed, the top's ``+test=random +seed=1`` takes 13,220 cycles in
RTL and 11,007 at gate level. A scratch copy of the bench that prints every
port at every edge showed identical values in both until cycle 268, where the
bench's own choices of ``mem_ready`` and ``snp_ready`` differed: the bench's
processes draw from one random stream, and each simulator build orders them
in its own way. The design's outputs did not differ before the stimulus did.

Not done
--------

The release run has to be made again from a clean checkout of the commit
that carries these fixes; it takes about five hours.

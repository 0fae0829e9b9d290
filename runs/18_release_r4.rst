Release run R4 for release 1.1: one bench build failed
======================================================

What was run
------------

``make signoff SIGNOFF_RUN=--release SIGNOFF_JOBS=8 THREADS=4`` on a fresh
clone of commit 5a55125, placed beside the locked limits so that every
level's lock check compares them, with an empty ``build/``. ``make signoff``
built every level from RTL to GDS in the clone, ran the sign-off command at
each level under ``--release`` with the project's own checks after each
revision, and then ``make handoff check-views``. It started at 01:08 and ended
at 03:10, 2 h 2 min in all, with at most 19 GB in use on the machine.
A continuous-integration run (``.ci/run`` in another clean clone) ran beside
it from 01:52 to 02:03.

The sign-off command's bench of ``ring_stop_eco1`` did not build in that run
("the bench does not build"): its build log ends in the simulator's warnings
with no error, 79 s in, while the integration run was building benches of the
same level beside it. With no bench figures, the level's record check failed
too ("48 recorded figures were not measured"), and the tops of B and C then
failed their levels check, which reads that report ("build/signoff/
ring_stop_eco1/report.json says FAIL"). The same bench, built again alone in
the same clone (``signoff run signoff/ring_stop_eco1.toml --only bench``),
passed 15 of 15 with every figure of record. The three levels were then
signed off again in the same clone with the commands that ``make signoff``
gives them: ``ring_stop_eco1`` at ``-j 4`` from 02:58, beside D's top, and
the two tops at ``-j 8`` one after the other once ``make signoff`` had ended,
followed by B's and C's IR split checks. ``make signoff`` therefore did not
pass as a whole, and release 1.1 is not made.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 20 20

   * - Level
     - In ``make signoff``
     - Signed off again
     - Setup SS / hold FF (ps)
     - Mutants caught
   * - ``ring_stop``
     - PASS (29 checks)
     -
     - +24.9 / +10.1
     - 30 of 30, 20 of 20
   * - ``hatysa``
     - PASS (30)
     -
     - +19.7 / +5.9
     - 30 of 30, 20 of 20
   * - ``ring_stop_eco1``
     - FAIL: bench did not build, record
     - PASS (30), at ``-j 4``
     - +24.9 / +10.1
     - 30 of 30, 20 of 20
   * - ``hatysa_eco1``
     - FAIL: levels
     - PASS (31)
     - +19.7 / +5.9
     - 29 of 30, 20 of 20
   * - ``hatysa_eco2``
     - FAIL: levels
     - PASS (31)
     - +21.5 / +5.6
     - 28 of 30, 20 of 20
   * - ``ring_stop_1250``
     - PASS (29)
     -
     - +24.0 / +8.4
     - 30 of 30, 20 of 20
   * - ``hatysa_1250``
     - PASS (30)
     -
     - +16.1 / +4.8
     - 30 of 30, 20 of 20

Each level's figures equal run 17's, and the record check of every level
that passed found them within its tolerance. The project's own checks of A,
B, C and D (scan shift, four-state reset, the SRAM wrapper test, flat timing,
IR split, targets, D's pin check and B's top against A's) and ``make handoff
check-views`` passed inside ``make signoff``. B's and C's IR split checks read
the failed report of ``ring_stop_eco1``; run again on the new reports they
passed. C's two surviving mutants are those of run 17, since commit
5a55125 precedes ``update_overlay``. B's top draw, and one of C's, leave
stop 2's refused-read hold removed alive (README, weaknesses).

Every level's final DEF in the clone equals the one that the working tree's
layouts of run 17 gave, byte for byte:

.. list-table::
   :header-rows: 1

   * - Final DEF
     - sha256 (first 16 digits)
   * - ``ring_stop/final/ring_stop.def``
     - 65e14f5d4d355d79
   * - ``hatysa/final/hatysa.def``
     - 41a7d7af21c886ef
   * - ``ring_stop_eco1/final/ring_stop.def``
     - 147e9a157ae41459
   * - ``hatysa_eco1/final/hatysa.def``
     - 41a7d7af21c886ef
   * - ``hatysa_eco2/final/hatysa.def``
     - 7287c981d0105618
   * - ``ring_stop_1250/final/ring_stop.def``
     - cc9a1c254681cd0e
   * - ``hatysa_1250/final/hatysa.def``
     - eb9f67a08fd3eb90

The excerpt of the sign-off command's verdicts is
``runs/release_R4_excerpt.txt``.

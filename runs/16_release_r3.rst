Release run R3 for release 1.1: stopped before C's top
======================================================

What was run
------------

``make signoff SIGNOFF_RUN=--release SIGNOFF_JOBS=8`` on a fresh clone of
commit ac0b4a1, placed beside the locked limits so that every level's lock
check compares them, with an empty ``build/`` and 4 threads a layout stage.
Once the base's layouts were built and the ring stop's sign-off had started,
``make backend-ring_stop_eco1 backend-hatysa_eco1 backend-hatysa_eco2`` and
then ``make backend-ring_stop_1250 backend-hatysa_1250`` built the ECO and D
levels' layouts in the same clone, as in run R2, so that ``make signoff``
would find them up to date.

The sign-off command took 1,513 s (25 min) for A's ring stop, 2,449 s (41 min)
for A's top and 1,474 s for B's ring stop at ``-j 8``, against 2,342, 3,549 and
2,029 s at ``-j 4`` in run R2, so the whole run of seven levels would have
taken about 4 h 40 min, more than this session had left. The run was therefore stopped by hand at 13:59, once
``ring_stop_eco1``'s verdict was in and before ``hatysa_eco1``'s sign-off had
done any work, and D's two levels were signed off next in the same clone with
the same command that ``make signoff`` runs for them (``signoff run
signoff/ring_stop_1250.toml -j 8 --release`` and ``hatysa_1250``), followed by
``make checks-1250 handoff-D check-views-D``, and then ``signoff run
signoff/hatysa_eco1.toml -j 8 --release``. ``hatysa_eco2`` was not signed off
in this run, and B's and C's own checks and the hand-off views of A, B and C
were not run in it, so ``make signoff`` has not passed as a whole and release
1.1 is not made.

The excerpt of the sign-off command's verdicts is
``runs/release_R3_excerpt.txt``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Lock, frozen, record
     - Gatesim, mutants
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop VDD
     - Power (mW)
   * - ``ring_stop`` (A)
     - SIGNOFF PASS, 29 checks; frozen, antenna, rebuilt, levels and faults not applicable
     - 3 of 3, none, 30 of 30
     - 24 of 24, 2 of 2
     - +20.2
     - +10.5
     - 0.30%
     - 58.6
   * - ``hatysa`` (A)
     - SIGNOFF PASS, 30 checks; frozen, antenna, rebuilt and faults not applicable
     - 3 of 3, none, 30 of 30
     - 24 of 24, 2 of 2
     - +26.6
     - +8.9
     - 1.54%
     - 254.6
   * - ``ring_stop_eco1`` (B)
     - SIGNOFF PASS, 30 checks; antenna, rebuilt, levels and faults not applicable
     - 3 of 3, 6 of 6, 65 of 65
     - 24 of 24, 2 of 2
     - +20.2
     - +10.5
     - 0.30%
     - 58.4
   * - ``hatysa_eco1`` (B)
     - SIGNOFF PASS, 31 checks; antenna, rebuilt and faults not applicable
     - 3 of 3, 3 of 3, 63 of 63
     - 24 of 24, 2 of 2
     - +26.6
     - +8.9
     - 1.54%
     - 253.7
   * - ``hatysa_eco2`` (C)
     - not run
     -
     -
     -
     -
     -
     -
   * - ``ring_stop_1250`` (D)
     - SIGNOFF PASS, 29 checks; frozen, antenna, rebuilt, levels and faults not applicable
     - 3 of 3, none, 30 of 30
     - 24 of 24, 2 of 2
     - +28.1
     - +10.6
     - 0.27%
     - 62.5
   * - ``hatysa_1250`` (D)
     - SIGNOFF PASS, 30 checks; frozen, antenna, rebuilt and faults not applicable
     - 3 of 3, none, 30 of 30
     - 24 of 24, 2 of 2
     - +7.6
     - +5.9
     - 1.61%
     - 271.6

Every figure equals the record's (``runs/signoff.csv``), as the record check of
each level says. D's top took 2,245 s at ``-j 8``.

Own checks and views
--------------------

In the same clone, ``make signoff`` ran A's own checks (scan shift, four-state
reset, SRAM wrapper, flat timing in both modes at SS and FF, IR split and the
layout targets) and ``ring_stop_eco1``'s scan shift, all passed.
``make checks-1250 handoff-D check-views-D`` then passed: D's pins equal A's
(983 and 456), scan shift through every chain, the four-state reset at RTL
and gate level, flat timing in both modes at SS and FF, the IR split, the
layout targets and the ring stop's floorplan check (46.8% at the start), and
D's 26 hand-off files and their views check. B's and C's own checks
(``ECO_CHECKS_B``, ``ECO_CHECKS_C``) and the hand-off views of A, B and C were
not run in R3.

Layouts against release 1.0
---------------------------

R3's final DEFs of A, B and C equal, byte for byte, those of a fresh clone of
commit 59383b1 (release 1.0) built in this session at the same thread count,
and R3's final DEFs of D equal those that runs DS1 and DT1 signed off.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Final DEF
     - Compared with
   * - ``ring_stop/final/ring_stop.def``
     - equal to 59383b1's (SHA-256 387dbba0f3f79972...)
   * - ``hatysa/final/hatysa.def``
     - equal to 59383b1's (SHA-256 7f48157b1f469e89...)
   * - ``ring_stop_eco1/final/ring_stop.def``
     - equal to 59383b1's (SHA-256 8522dc5d831f4f87...)
   * - ``hatysa_eco1/final/hatysa.def``
     - equal to 59383b1's (SHA-256 7f48157b1f469e89...)
   * - ``hatysa_eco2/final/hatysa.def``
     - equal to 59383b1's (SHA-256 c9b1089aceef942e...)
   * - ``ring_stop_1250/final/ring_stop.def``
     - equal to the layout of DS1 and DT1 (SHA-256 506b4ea747956b0b...)
   * - ``hatysa_1250/final/hatysa.def``
     - equal to the layout of DS1 and DT1 (SHA-256 de0cb049c985b533...)

What is left for release 1.1
----------------------------

The whole of ``make signoff SIGNOFF_RUN=--release SIGNOFF_JOBS=8`` from a
clean checkout, with ``hatysa_eco2`` signed off under ``--release``, B's and C's own checks and the hand-off views of every revision
in the same run. It takes about 4 h 40 min at ``-j 8``. The machine's memory
in use peaked at 19.8 GB during R3, with the ECO and D layouts built beside
the sign-off of A's ring stop.

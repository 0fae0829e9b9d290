Release run R2: release 1.0
===========================

What was run
------------

``make signoff SIGNOFF_RUN=--release`` on a fresh clone of commit 59383b1,
placed beside the locked limits so that every level's lock check compares
them, with an empty ``build/``, 4 threads a layout stage and ``-j 4`` for the
sign-off command. Once the base's two layouts were built and the ring stop's
sign-off had started, ``make backend-ring_stop_eco1 backend-hatysa_eco1
backend-hatysa_eco2`` built the ECO levels' layouts in the same clone (as in
run S9 to C2), so ``make signoff`` found them up to date when it reached
them. Every sign-off run used ``signoff run --release``, which compares each
figure with ``runs/signoff.csv`` and fails any open item. The whole run took
15,699 s (4 h 22 min) on the 15-core machine.

The excerpt of the sign-off command's verdicts is
``runs/release_R2_excerpt.txt``.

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
     - Placed cells
   * - ``ring_stop`` (A)
     - SIGNOFF PASS, 29 checks; frozen, antenna, rebuilt, levels and faults not applicable
     - 2 of 2, none, 30 of 30
     - 24 of 24, 2 of 2
     - +20.2
     - +10.5
     - 0.30%
     - 58.6
     - 20,123
   * - ``hatysa`` (A)
     - SIGNOFF PASS, 30 checks; frozen, antenna, rebuilt and faults not applicable
     - 2 of 2, none, 30 of 30
     - 24 of 24, 2 of 2
     - +26.6
     - +8.9
     - 1.54%
     - 254.6
     - 12,996
   * - ``ring_stop_eco1`` (B)
     - SIGNOFF PASS, 30 checks; antenna, rebuilt, levels and faults not applicable
     - 2 of 2, 6 of 6, 65 of 65
     - 24 of 24, 2 of 2
     - +20.2
     - +10.5
     - 0.30%
     - 58.4
     - 20,127
   * - ``hatysa_eco1`` (B)
     - SIGNOFF PASS, 31 checks; antenna, rebuilt and faults not applicable
     - 2 of 2, 3 of 3, 63 of 63
     - 24 of 24, 2 of 2
     - +26.6
     - +8.9
     - 1.54%
     - 253.7
     - 12,996
   * - ``hatysa_eco2`` (C)
     - SIGNOFF PASS, 31 checks; antenna, rebuilt and faults not applicable
     - 2 of 2, 7 of 7, 65 of 65
     - 24 of 24, 2 of 2
     - +24.1
     - +8.3
     - 1.54%
     - 253.8
     - 13,475

Every figure equals the one of record (runs S9, T15, E4, B2 and C2 at commit
0a3e8ce) within the record check's tolerance; the record check of each level
found no figure missing and none unmeasured.

The project's own checks
------------------------

In the same run, after each revision's sign-off:

* revision A: scan shift through every chain (4 chains of the ring stop at
  the synthesis and final netlists, 21 of the top), the four-state reset
  simulation (ring stop at RTL, synthesis and final netlist; top at RTL and
  gate level), the SRAM wrapper test, flat timing across the hierarchy in
  both modes at the slow and the fast corner, the IR-drop split and the
  targets check (SLVT 5.8%, 2.1% and 5.2% over the design; channels 11.99,
  11.99 and 11.88 um; die 1.500:1; the north-east quarter empty; pin sides):
  all passed;
* revision B: the same checks of ``ring_stop_eco1`` and ``hatysa_eco1``: all
  passed;
* revision C: scan shift (21 chains), the four-state reset, flat timing in
  both modes at both corners, the IR-drop split and the targets check (SLVT
  2.3% at the top, 5.3% over the design) of ``hatysa_eco2``: all passed.

``make`` ended with exit status 0 and left no failure mark.

Hand-off
--------

``make handoff`` wrote 26 files for each revision into ``build/handoff/A``,
``B`` and ``C`` (routed database, GDS, LEF, netlist, pin order, Liberty and
SPEF at the slow, typical and fast corners, and the SDC of both modes, for
the top and for its ring stop), and ``make check-views`` passed for each of
the three revisions. The final DEF of every level equals, byte for byte, the
one of the clean run of commit 0a3e8ce (runs S9, T15, E4, B2 and C2); the
GDS files differ from that run's, and were not compared further.

Not done
--------

Continuous integration (``.ci/run`` on a clean checkout) passed on commit
59383b1 in 937 s; it was not run again for this record, which changes only
documents.

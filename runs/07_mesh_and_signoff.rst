Denser top mesh, and whole sign-off runs of both levels
=======================================================

Run T4 failed the top's IR-drop check at 11.37% on VDD and 8.78% on VSS
against the top's share of 2%. The worst points were the buffer SRAMs and the
partitions' supply pins, about 5.7% low. A partition draws about 59 mW, and
that current reached its 21 M5 pin straps a rail through core straps of M6
every 10.8 um and M7 every 21.6 um. Each buffer SRAM met one core M5 strap a
rail and had no M9 strap above it.

The grid was judged at the grid stage, with the macros' loads alone in a
static solve of the power nets (OpenROAD's solver, fed over the
M9 straps). The table gives the worst drop on VDD.

.. list-table::
   :header-rows: 1

   * - Grid
     - Partitions
     - Buffer SRAMs
   * - T4: core M5 and M6 every 10.8 um, M7 to M9 every 21.6 um
     - 5.6%
     - 7.0%
   * - core pitches halved, SRAM straps of their own (M5 every 2.16 um)
     - 2.4%
     - 0.9%
   * - as above, with M6 every 2.7 um over each partition
     - 1.3%
     - 0.9%
   * - as above, with M7 every 5.4 um over each partition (chosen)
     - 1.2%
     - 0.9%

Most of the partitions' drop lies in the vias from M6 down to their M5 pins,
so the partitions got straps of their own on M6 and M7, and the core keeps
the halved pitches. The M6 straps over a partition take about a quarter of
its M6 tracks, which the top uses only for the west pins and a few crossing
nets.

Both levels were rebuilt with this grid and with the top's clock tree and GDS
scripts folded into the common ones (``make backend-ring_stop
backend-hatysa``, about 25 minutes together). The partition's layout is the
same flow as in S3.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ring_stop`` (S5, S7)
     - ``hatysa`` (T5)
   * - setup WNS, SS
     - +8.0 ps
     - +22.0 ps (the flow's own: +17.5 ps)
   * - hold WNS, FF
     - +7.3 ps
     - +11.0 ps (the flow's own: +9.5 ps)
   * - placed cells, cell area
     - 20,940, 3,096 um2
     - 16,325, 2,710 um2
   * - utilization
     - 51.8% of the core
     -
   * - static IR drop, VDD / VSS
     - 0.33% / 0.31% (limit 1%)
     - 1.55% / 1.44% (limit 2%)
   * - global route overflow, router violations
     - 2,743 tracks on 1,456 edges, 232 short of raw tracks; 0 after
       detailed routing
     - 68 tracks on 65 edges, none short of raw tracks; 0
   * - DRC
     - 0 (9,620 markers in rules that stock blocks break)
     - 0 (139,485 markers in such rules, on 185 of 925 windows)
   * - power, workload at 888 ps
     - 59.1 mW, 49.5 mW of it in the SRAMs
     - 257.7 mW, 252.9 mW of it in the partitions and SRAMs

The partition's whole run S5 passed every check but four: its record, which
had no row yet, and slack, gate-level simulation and coverage, each failed
only by a pending row that no longer failed. The bench then gained directed
runs for three surviving mutants (30 of 30 and 20 of 20 caught since), and
run S6 was stopped after its mutants check read the bench list of its start
against the changed bench. Run S7 repeats S5 with ``--record``.

Flat timing of the whole design on these layouts (``make flat-timing``, the
four partition copies with their own parasitics) has a setup WNS of +11.4 ps
at SS and a hold WNS of +7.3 ps at FF in both modes. The partitions'
registers arrive 10 to 17 ps after the top's at FF. The targets check gives
13.7% SLVT cells over the whole design, channels of 11.88 to 11.99 um and a
1.500:1 outline.

The top's whole run T5 (``signoff run signoff/hatysa.toml -j 4 --record``)
gave SIGNOFF PASS with 29 checks passed, among them levels (the partition's
run S7 says PASS on the same GDS and RTL), IR drop at 1.55% on VDD and 1.44%
on VSS, DRC with no violation, gate-level simulation and mutants. Its log,
without the figures line, is ``signoff_hatysa_T5.txt``, and the partition's
is ``signoff_ring_stop_S7.txt``. ``make ir-split`` adds the levels' drops to
1.88% on VDD and 1.75% on VSS against 3%.

.. code-block:: text

   rail    partition %    top %  together %
   VDD           0.329    1.549       1.878
   VSS           0.310    1.443       1.753
   IR SPLIT PASS

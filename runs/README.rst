Runs
====

Each row is one layout run that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty; placement
rows use ideal clocks and placement parasitics. A record of each run, with
the paths or reports behind it, is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - ``01_depth.rst`` (S1)
     - ring_stop
     - synthesis, depths 8, 16, 24
     - met (estimate)
     -
     -
     -
     -
     - 4,634 to 5,095 with SRAMs
     - 12,953 to 16,076
   * - ``02_stop_pins.rst`` (P1)
     - ring_stop
     - global route, pins along whole edges
     - -184
     -
     -
     - 4%, edges to 191%
     -
     -
     -
   * - ``02_stop_pins.rst`` (P2)
     - ring_stop
     - detailed placement, pins between the banks
     - +14.9
     - 0
     - -5.4 (ideal clock)
     - none at global route
     -
     - 2,976
     - 19,041
   * - ``03_top_legalize.rst`` (T1)
     - hatysa
     - detailed placement, stand-in partition view
     - -0.03
     - -0.03
     -
     -
     -
     -
     - 10,255
   * - ``03_top_legalize.rst`` (T2)
     - hatysa
     - detailed placement, partition view from P2
     - +43.1
     - 0
     -
     - none at a trial global route
     -
     - 2,237
     - 11,751
   * - ``05_rtl_timing.rst`` (P3)
     - ring_stop
     - detailed placement, final RTL
     - +14.1
     - 0
     - -4.2 (ideal clock)
     -
     -
     - 3,026
     - 19,973
   * - ``04_stop_signoff.rst`` (S3)
     - ring_stop
     - routed, whole sign-off
     - -122 (reset bound), +8.8 registers
     - -364
     - +11.1 at FF
     - none over raw capacity
     - 0
     - 3,104
     - 21,030
   * - ``04_stop_signoff.rst`` (S4)
     - ring_stop
     - S3's layout, slack check with the corrected bound
     - pass
     - 0
     - pass
     -
     -
     -
     -
   * - ``03_top_legalize.rst`` (T3)
     - hatysa
     - detailed placement, final RTL, routed partition views
     - -5.9
     - -8.3
     - +34.2 (ideal clock)
     -
     -
     - 2,315
     - 12,177
   * - ``06_top_route.rst`` (T4)
     - hatysa
     - routed, whole sign-off stopped after the IR-drop check
     - +17.4
     - 0
     - +13.3 at FF
     - none over raw capacity
     - 0 router violations
     - 2,744
     - 16,665
   * - ``07_mesh_and_signoff.rst`` (S5)
     - ring_stop
     - rebuilt with the folded scripts, whole sign-off
     - +8.0
     - 0
     - +7.3 at FF
     - 232 edges short at global route
     - 0
     - 3,096
     - 20,940
   * - ``07_mesh_and_signoff.rst`` (S7)
     - ring_stop
     - the same layout, whole sign-off with ``--record``: SIGNOFF PASS
     - +8.0
     - 0
     - +7.3 at FF
     - 232 edges short at global route
     - 0
     - 3,096
     - 20,940
   * - ``07_mesh_and_signoff.rst`` (T5)
     - hatysa
     - denser top mesh, routed, whole sign-off with ``--record``
     - +22.0
     - 0
     - +11.0 at FF
     - none over raw capacity
     - 0
     - 2,710
     - 16,325
   * - ``08_channels.rst`` (E2)
     - ring_stop
     - global route, 5.4 um column channels kept free of logic
     - +14.2
     - 0
     - +10.6 at FF
     - none over the adjusted capacity (was 1,738 tracks)
     -
     - 3,062
     - 20,123
   * - ``08_channels.rst`` (T13)
     - hatysa
     - global route, 2.7 um south strip, channel under the notch free of logic
     - +20.3
     - 0
     - +10.2 at FF
     - none over the adjusted capacity (was 444 tracks)
     -
     -
     -
   * - ``09_make_signoff.rst`` (S8)
     - ring_stop
     - ``make signoff`` from a clean checkout, whole sign-off with ``--record``: SIGNOFF PASS
     - +20.2
     - 0
     - +10.5 at FF
     - none over the adjusted capacity
     - 0
     - 3,024
     - 20,123
   * - ``09_make_signoff.rst`` (T14)
     - hatysa
     - ``make signoff`` from a clean checkout, whole sign-off with ``--record``: SIGNOFF PASS
     - +26.6
     - 0
     - +8.9 at FF
     - none over the adjusted capacity
     - 0
     - 2,329
     - 12,996
   * - ``10_eco_top.rst`` (B1)
     - hatysa_eco1
     - ECO stage on T13 with the ring stop of ECO 1, finished
     - +29.8
     - 0
     - +10.3 at FF
     -
     - 0 router violations
     - 2,380
     - 12,996
   * - ``10_eco_top.rst`` (C1)
     - hatysa_eco2
     - ECO stage with ECO 2 on B1, finished
     - +11.2
     - 0
     - +8.7 at FF
     -
     - 0 router violations
     - 2,430
     - 13,475
   * - ``11_eco1_signoff.rst`` (E3)
     - ring_stop_eco1
     - ECO stage on S8's layout, whole sign-off with ``--record``: SIGNOFF FAIL on gatesim alone (bench monitor)
     - +20.2
     - 0
     - +10.5 at FF
     - none over the adjusted capacity
     - 0
     - 3,024
     - 20,127
   * - ``12_signoff_abc.rst`` (S9)
     - ring_stop
     - ``make signoff`` of revisions A, B and C from a clean checkout of 0a3e8ce, whole sign-off with ``--record``: SIGNOFF PASS, layout equal to S8's
     - +20.2
     - 0
     - +10.5 at FF
     - none over the adjusted capacity
     - 0
     - 3,024
     - 20,123
   * - ``12_signoff_abc.rst`` (T15)
     - hatysa
     - the same run: SIGNOFF PASS, layout equal to T14's
     - +26.6
     - 0
     - +8.9 at FF
     - none over the adjusted capacity
     - 0
     - 2,329
     - 12,996
   * - ``12_signoff_abc.rst`` (E4)
     - ring_stop_eco1
     - the same run, ECO stage on S9's layout: SIGNOFF PASS
     - +20.2
     - 0
     - +10.5 at FF
     -
     - 0
     - 3,024
     - 20,127
   * - ``12_signoff_abc.rst`` (B2)
     - hatysa_eco1
     - the same run, ECO stage on T15's layout with E4's ring stop: SIGNOFF PASS
     - +26.6
     - 0
     - +8.9 at FF
     -
     - 0
     - 2,329
     - 12,996
   * - ``12_signoff_abc.rst`` (C2)
     - hatysa_eco2
     - the same run, ECO stage with ECO 2 on B2's layout: SIGNOFF PASS
     - +24.1
     - 0
     - +8.3 at FF
     -
     - 0
     - 2,378
     - 13,475
   * - ``13_release_r1.rst`` (R1)
     - ring_stop, hatysa
     - release run from a clean checkout of 91a63c6: ring_stop SIGNOFF PASS
       under the release bars (layout as S9); the top failed its gate-level
       simulation on two bench faults and the run was stopped
     - +20.2
     - 0
     - +10.5 at FF
     -
     - 0
     - 3,024
     - 20,123
   * - ``14_release.rst`` (R2)
     - all five levels
     - release run from a clean checkout of 59383b1 (release 1.0): SIGNOFF
       PASS under the release bars at every level, own checks and hand-off
       views passed; every final DEF equal to the clean run of 0a3e8ce
     - +20.2 (``ring_stop``), +26.6 (``hatysa``), +24.1 (``hatysa_eco2``)
     - 0
     - +10.5, +8.9, +8.3 at FF
     - as S9, T15 and C2
     - 0
     - 3,024; 2,329; 2,378
     - 20,123; 12,996; 13,475
   * - ``15_grade_d.rst`` (D1)
     - ring_stop_1250, hatysa_1250
     - global route, A's flow at 800 ps with D's constraints and SRAM
       derates; pins not A's
     - +11.6 (``ring_stop``), +22.1 (``hatysa``)
     - 0
     - +10.5, -3.9 at FF
     - none
     -
     - 3,107; 2,439
     - 20,711; 13,406
   * - ``15_grade_d.rst`` (D2)
     - ring_stop_1250, hatysa_1250
     - ring stop routed, top at global route, pins copied from A
     - +17.3, +28.8
     - 0
     - +9.9, -13.0 at FF
     - top: 2 edges by a track at (286, 113)
     - 0 (``ring_stop``)
     - 3,101; 2,442
     - 20,550; 13,318
   * - ``15_grade_d.rst`` (D3)
     - hatysa_1250
     - global route, hold floor of 2 ps and the hold register at the middle
       of the stops
     - +13.2
     - 0
     - +11.3 at FF
     - 1 edge at (189, 113)
     -
     - 2,482
     - 13,883
   * - ``15_grade_d.rst`` (D4)
     - hatysa_1250
     - global route, the hold register 10 um north
     - +15.9
     - 0
     - +7.0 at FF
     - 6 edges at (286, 113)
     -
     - 2,532
     - 13,815
   * - ``15_grade_d.rst`` (D5)
     - hatysa_1250
     - routed, with a 2.16 um strip kept free along the ring sides
     - +10.8 (+14.1 at global route)
     - 0
     - +6.6 at FF
     - none
     - 0
     - 2,443 at global route
     - 13,649
   * - ``15_grade_d.rst`` (DS1)
     - ring_stop_1250
     - sign-off of D5's ring stop: SIGNOFF PASS
     - +28.1
     - 0
     - +10.6 at FF
     -
     - 0
     - 3,063
     - 20,550
   * - ``15_grade_d.rst`` (DT1)
     - hatysa_1250
     - sign-off of D5's top: SIGNOFF PASS
     - +7.6
     - 0
     - +5.9 at FF
     -
     - 0
     - 2,403
     - 13,649
   * - ``15_grade_d.rst`` (DA)
     - hatysa (A)
     - flat timing of A's released layout under D's SRAM derates, an
       analysis
     - -20.8
     - -157.8
     - +10.3 at FF
     -
     -
     -
     -
   * - ``16_release_r3.rst`` (R3)
     - ring_stop, hatysa, ring_stop_eco1, ring_stop_1250, hatysa_1250,
       hatysa_eco1
     - release run from a clean checkout of ac0b4a1, stopped before
       ``hatysa_eco2``: SIGNOFF PASS under the release bars at the six levels
       run; every final DEF equal to release 1.0's and to DS1 and DT1's
     - +20.2, +26.6, +20.2, +28.1, +7.6, +26.6
     - 0
     - +10.5, +8.9, +10.5, +10.6, +5.9, +8.9 at FF
     - as S9, T15, E4, D5
     - 0
     - as S9, T15, E4, DS1, DT1, B2
     - as S9, T15, E4, DS1, DT1, B2
   * - ``17_defects.rst`` (S11)
     - ring_stop
     - sign-off of the mended RTL's layout: SIGNOFF PASS
     - +24.9
     - 0
     - +10.1 at FF
     - none at global route
     - 0
     - 3,024
     - 20,119
   * - ``17_defects.rst`` (T16)
     - hatysa
     - sign-off of the mended RTL's top: SIGNOFF PASS
     - +19.7
     - 0
     - +5.9 at FF
     - none at global route
     - 0
     - 2,400
     - 13,513
   * - ``17_defects.rst`` (E5)
     - ring_stop_eco1
     - sign-off of ECO 1 on S11's layout: SIGNOFF PASS
     - +24.9
     - 0
     - +10.1 at FF
     -
     - 0
     - 3,024
     - 20,122
   * - ``17_defects.rst`` (B3)
     - hatysa_eco1
     - sign-off of T16's top with E5's stop: SIGNOFF PASS
     - +19.7
     - 0
     - +5.9 at FF
     -
     - 0
     - 2,400
     - 13,513
   * - ``17_defects.rst`` (C3)
     - hatysa_eco2
     - sign-off of ECO 2 on B3's top: SIGNOFF FAIL, frozen check's exception list of the old layout
     - +21.5
     - 0
     - +5.6 at FF
     -
     - 0
     - 2,452
     - 14,010
   * - ``17_defects.rst`` (C4)
     - hatysa_eco2
     - C3 with the exception list from the ECO's change report: SIGNOFF PASS
     - +21.5
     - 0
     - +5.6 at FF
     -
     - 0
     - 2,452
     - 14,010
   * - ``17_defects.rst`` (D6)
     - hatysa_1250
     - routed, buffer SRAMs' address and write select buffered at their pins
     - +13.2 (+14.0 at global route)
     - 0
     - +2.4 at FF
     - none
     - 0
     - 2,443 at global route
     - 13,327
   * - ``17_defects.rst`` (D7)
     - hatysa_1250
     - D6 with hold repaired again to a 5 ps floor
     - +16.6 (+12.9 at global route)
     - 0
     - +5.1 at FF
     - none
     - 0
     - 2,399
     - 13,521
   * - ``17_defects.rst`` (DS3)
     - ring_stop_1250
     - sign-off of the mended RTL's stop at 800 ps: SIGNOFF PASS
     - +24.0
     - 0
     - +8.4 at FF
     - none at global route
     - 0
     - 3,036
     - 20,239
   * - ``17_defects.rst`` (DT3)
     - hatysa_1250
     - sign-off of D7's top: SIGNOFF PASS
     - +16.1
     - 0
     - +4.8 at FF
     -
     - 0
     - 2,399
     - 13,521
   * - ``17_defects.rst`` (DA2)
     - hatysa (A)
     - flat timing of T16's layout under D's SRAM derates, an analysis
     - -4.0
     - -12.2
     - +8.9 at FF
     -
     -
     -
     -
   * - ``18_release_r4.rst`` (R4)
     - all seven levels
     - release run from a clean checkout of 5a55125: SIGNOFF PASS under the
       release bars at A's and D's levels; ``ring_stop_eco1``'s bench did not
       build beside a CI run, which failed B's and C's levels, and signed off
       again in the same clone all three passed; every final DEF equal to run
       17's
     - as S11, T16, E5, B3, C4, DS3, DT3
     - 0
     - as run 17
     - as run 17
     - 0
     - as run 17
     - as run 17
   * - ``19_metal_spacing.rst`` (A2)
     - hatysa
     - global route with the partition abstract that keeps other nets'
       metal beside its pins: one gcell edge over the adjusted capacity, at
       (183.5, 120.3) um
     - +10.4
     - 0
     - +8.0 at FF
     - 1 edge
     -
     - 2,425
     - 13,413
   * - ``19_metal_spacing.rst`` (A3)
     - hatysa
     - global route with the ring-side strip too: two edges over; the
       strip, made before the pins, moved the east ports
     - +25.0
     - 0
     - +11.7 at FF
     - 2 edges
     -
     - 2,432
     - 13,583
   * - ``19_metal_spacing.rst`` (A4)
     - hatysa
     - routed, with the hold register balanced too: no overflow, 0 router
       violations; pins still moved
     - +25.9
     - 0
     - +9.8 at FF
     - none
     - 0
     - 2,444
     - 13,385
   * - ``19_metal_spacing.rst`` (D3)
     - hatysa_1250
     - global route on A4's moved pins: overflow and a hold miss on the
       buffer SRAMs' address pins
     - +19.1
     - 0
     - -25.2 at FF
     - 3 edges
     -
     - 2,426
     - 13,328
   * - ``19_metal_spacing.rst`` (A5)
     - hatysa
     - routed, strips drawn after the pins: one end-of-line violation
       against a pin's own via kept as an obstruction
     - +25.9
     - 0
     - +11.0 at FF
     - none
     - 1
     - 2,429
     - 13,385
   * - ``19_metal_spacing.rst`` (A6)
     - hatysa
     - routed, the pins' net-name property dropped before the abstract's
       merge: the layout of commit 7593e61
     - +25.8
     - 0
     - +11.0 at FF
     - none
     - 0
     - 2,429
     - 13,385
   * - ``19_metal_spacing.rst`` (D4)
     - hatysa_1250
     - routed on A6's pins: the layout of commit 7593e61
     - +16.6
     - 0
     - +5.1 at FF
     - none
     - 0
     - 2,451
     - 13,520
   * - ``19_metal_spacing.rst`` (C)
     - hatysa_eco2
     - ECO 2 on B's new top, a new flop taking the leaf with the most
       slack: 927 added, 238 resized, 80 removed, 54 moved
     - +12.2
     - 0
     - +6.8 at FF
     -
     - 0
     - 2,511
     - 14,232
   * - ``19_metal_spacing.rst`` (S12)
     - ring_stop
     - sign-off with the metal spacing deck, S11's layout: SIGNOFF PASS
     - +24.9
     - 0
     - +10.1 at FF
     - as S11
     - 0
     - 3,024
     - 20,119
   * - ``19_metal_spacing.rst`` (T17)
     - hatysa
     - sign-off of A6: SIGNOFF PASS
     - +21.8
     - 0
     - +10.6 at FF
     - none at global route
     - 0
     - 2,377
     - 13,385
   * - ``19_metal_spacing.rst`` (E6)
     - ring_stop_eco1
     - sign-off with the metal spacing deck, E5's layout: SIGNOFF PASS
     - +24.9
     - 0
     - +10.1 at FF
     -
     - 0
     - 3,024
     - 20,122
   * - ``19_metal_spacing.rst`` (B4)
     - hatysa_eco1
     - sign-off of A6's top on B's partition: SIGNOFF PASS
     - +21.8
     - 0
     - +10.6 at FF
     -
     - 0
     - 2,377
     - 13,385
   * - ``19_metal_spacing.rst`` (C5)
     - hatysa_eco2
     - sign-off of run C: SIGNOFF PASS
     - +12.8
     - 0
     - +5.6 at FF
     -
     - 0
     - 2,460
     - 14,232
   * - ``19_metal_spacing.rst`` (DS4)
     - ring_stop_1250
     - sign-off with the metal spacing deck, DS3's layout: SIGNOFF PASS
     - +24.0
     - 0
     - +8.4 at FF
     -
     - 0
     - 3,036
     - 20,239
   * - ``19_metal_spacing.rst`` (DT4)
     - hatysa_1250
     - sign-off of D4: SIGNOFF PASS
     - +16.1
     - 0
     - +4.4 at FF
     - none at global route
     - 0
     - 2,399
     - 13,520
   * - ``19_metal_spacing.rst`` (DA3)
     - hatysa (A)
     - flat timing of A6 under D's SRAM derates, an analysis
     - +2.5
     - 0
     - +10.2 at FF
     -
     -
     -
     -

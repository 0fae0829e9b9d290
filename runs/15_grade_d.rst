Run 15: speed grade D at 800 ps
===============================

Revision D is revision A's RTL laid out again for a 1.25 GHz core clock
(specification, Speed grade D). This record holds its first run, each fix that a
report justified, and its sign-off. Every layout run here is at four threads.
After the machine was replaced, D1 to D5 were made again with the layout scripts
of commit c865ae7 and gave the same figures as their first runs. Timing at
global route is the layout flow's own (parasitics estimated from the global routes,
both corners loaded); the sign-off and flat figures are extracted.

How each run is made
--------------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Run
     - Make command and settings
   * - D1
     - A's flow and scripts at 800 ps with D's constraints and SRAM derates:
       ``make RING_STOP=build/d1/ring_stop RING_STOP_SDC=constraints/ring_stop_1250_func.sdc
       SDC_INCLUDES=constraints/sram_derates.sdc HATYSA=build/d1/hatysa
       HATYSA_SDC=constraints/hatysa_1250_func.sdc views-ring_stop classes-ring_stop classes-hatysa``
   * - D2
     - D1 with both levels' pins copied from A's floorplans
       (``RING_STOP_PIN_SOURCE``, ``HATYSA_PIN_SOURCE``); the partition of D2
       is D's final one
   * - D3
     - D2 with ``set balanced_registers {u_hold.ring_hold* u_stop*/ring_hold 0 0}``
       and ``set hold_floor_margin 2`` in the top's settings
   * - D4
     - D3 with the register 10 um north of the middle
       (``{u_hold.ring_hold* u_stop*/ring_hold 0 10}``)
   * - D5
     - D4 with ``set pin_strip 2.16``: ``flow/hatysa/settings_1250.tcl`` as
       committed, ``make backend-ring_stop_1250 backend-hatysa_1250``
   * - DA
     - A's released layout timed flat under D's SRAM derates, with no change
       to A: ``make flat-timing-a-scaled``

Figures by run
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 14 16 18

   * - Run
     - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
     - SLVT share
     - Overflow over the adjusted capacity
   * - A (888 ps)
     - ring_stop
     - +14.2
     - +10.6
     - 20,123
     - 5.8%
     - none
   * - A (888 ps)
     - hatysa
     - +20.3
     - +10.2
     - 12,996
     - 2.1%
     - none
   * - D1
     - ring_stop
     - +11.6
     - +10.5
     - 20,711
     - 13.1%
     - none
   * - D1
     - hatysa
     - +22.1
     - -3.9
     - 13,406
     - 2.0%
     - none
   * - D2
     - ring_stop, routed
     - +17.3
     - +9.9
     - 20,550
     - 12.9%
     - none
   * - D2
     - hatysa
     - +28.8
     - -13.0
     - 13,318
     - 1.6%
     - 2 edges by 2 tracks at (286, 113)
   * - D3
     - hatysa
     - +13.2
     - +11.3
     - 13,883
     - 1.4%
     - 1 edge at (189, 113)
   * - D4
     - hatysa
     - +15.9
     - +7.0
     - 13,815
     - 4.1%
     - 6 edges at (286, 113)
   * - D5
     - hatysa
     - +14.1
     - +5.3
     - 13,503
     - 4.0%
     - none; tightest 105% at (286, 113)
   * - D5
     - hatysa, routed
     - +10.8
     - +6.6
     - 13,649
     - 3.9%
     - detailed route: 0 violations

All rows are at global route unless marked routed.

D1: the starting point
----------------------

A's flow and scripts at 800 ps closed both levels at global route with room to
spare on setup, but left three faults:

* The pin placer, given the same sides and order as in A, put 398 of the
  partition's 456 pins elsewhere than A's (``scripts/same_pins.py`` against
  A's abstract): its places depend on the netlist. D must keep A's pins.
* The top missed hold at FF by 3.9 ps on ``mem_req_ready`` into the buffer
  SRAM's enable (``u_order_buffer.u_sram_low.u_macro/ce_in``), whose hold
  check D's derates scale by 1.10 at FF.
* The lookup after the SRAM fell from +84.8 ps in A to +26.9 ps, the slot
  decision from +85.8 to +33.2 and ``ring_hold`` into the filter banks from
  +20.4 to +11.7 ps: the SRAM's clock to output at SS is 340 ps under D's
  derates (240 ps under A's), and the period is 88 ps shorter. Repair reached
  them by Vt and sizing: SLVT rose from 5.8% to 13.1% of the partition's
  cells.

The router's congestion report of D1's top had no edge over the adjusted
capacity; its tightest gcells, at 104% of what detailed routing can fill, lay
at (189, 113) um, just north of stop 1's ring side, in the channel under the
notch.

.. image:: hatysa_1250_d1_placed.png
   :width: 480
   :alt: D1's placed top, with the top's logic west of the notch beside the buffer SRAMs

D1's placed top (``runs/hatysa_1250_d1_placed.png``): the ordering point's
logic gathers west of the notch, next to the two buffer SRAMs along the
notch's west edge, and its wires to the four stops cross the channel under the
notch.

Worst path of each class at global route
----------------------------------------

Worst setup slack at SS and hold slack at FF of each path class, by
``make classes-ring_stop`` and ``make classes-hatysa`` (``scripts/path_classes.tcl``)
on A's layout at 888 ps (A's constraints and derates), on D1 and on D5, in ps.
A slack at global route near the repair margin shows where repair had to work,
not how much room the class has.

``ring_stop``

.. list-table::
   :header-rows: 1
   :widths: 26 8 11 11 11 33

   * - Class
     - Check
     - A, 888 ps
     - D1
     - D5
     - Worst path of D1
   * - slot decision
     - setup
     - +85.8
     - +33.2
     - +65.5
     - ``ring_req_in[69] -> u_slot_logic.ring_req_out[67]$_SDFF_PP0_/D``
   * - slot decision
     - hold
     - +16.3
     - +15.4
     - +15.1
     - ``ring_req_in[10] -> u_slot_logic.ring_req_out[10]$_SDFF_PP0_/D``
   * - ring hold
     - setup
     - +20.4
     - +11.7
     - +24.3
     - ``ring_hold -> u_bank1.lookup_match[0]$_SDFF_PP0_/D``
   * - ring hold
     - hold
     - +29.7
     - +43.5
     - +27.8
     - ``ring_hold -> u_lookup.read_last$_SDFF_PP0_/D``
   * - request queue pop
     - setup
     - +41.4
     - +17.4
     - +49.0
     - ``rst_n -> u_request_queue.head_data[4]$_SDFFE_PP0P_/D``
   * - request queue pop
     - hold
     - +25.6
     - +26.2
     - +27.1
     - ``cluster_req_data[57] -> u_request_queue.back_data[125]$_SDFFE_PP0P_/D``
   * - lookup after the SRAM
     - setup
     - +84.8
     - +26.9
     - +29.3
     - ``u_bank0.g_way[0].u_sram.u_macro/rd_out[4] -> u_lookup.decide_hit[0]$_SDFF_PP0_/D``
   * - lookup after the SRAM
     - hold
     - +211.1
     - +163.9
     - +163.8
     - ``u_bank0.g_way[1].u_sram.u_macro/rd_out[10] -> u_lookup.capture[44]$_SDFFE_PP0P_/D``
   * - SRAM inputs
     - setup
     - +23.3
     - +25.2
     - +24.3
     - ``ring_hold -> u_bank1.g_way[0].u_sram.u_macro/ce_in``
   * - SRAM inputs
     - hold
     - +26.5
     - +34.8
     - +22.4
     - ``u_init_sweep.init_done$_SDFFE_PP0P_/QN -> u_bank0.g_way[3].u_sram.u_macro/wd_in[33]``
   * - statistics counters
     - setup
     - +15.0
     - +40.4
     - +52.6
     - ``rst_n -> u_config.hit_count[29]$_SDFFE_PP0P_/D``
   * - statistics counters
     - hold
     - +34.0
     - +27.2
     - +32.3
     - ``cfg_req -> u_config.back_inval_count[31]$_SDFFE_PP0P_/D``
   * - configuration read data
     - setup
     - +14.1
     - +17.8
     - +22.3
     - ``u_config.cfg_rdata[7]$_SDFF_PP0_/QN -> cfg_rdata[7]``
   * - configuration read data
     - hold
     - +14.8
     - +11.3
     - +15.2
     - ``u_config.cfg_rdata[31]$_SDFF_PP0_/QN -> cfg_rdata[31]``
   * - cluster inputs
     - setup
     - +15.5
     - +17.6
     - +20.8
     - ``cluster_snp_ready -> u_snoop_queue.next_stored[56]$_SDFFE_PP0P_/D``
   * - cluster inputs
     - hold
     - +14.7
     - +15.8
     - +15.4
     - ``cluster_upd_data[15] -> u_update_queue.entry_data[109]$_SDFFE_PP0P_/D``
   * - cluster outputs
     - setup
     - +20.7
     - +11.1
     - +14.7
     - ``rst_n -> cluster_upd_ready``
   * - cluster outputs
     - hold
     - +37.7
     - +30.9
     - +33.8
     - ``u_snoop_queue.head_stored[40]$_SDFFE_PP0P_/QN -> cluster_snp_data[40]``
   * - ring outputs
     - setup
     - +14.4
     - +11.4
     - +17.4
     - ``hold_request$_SDFF_PP0_/QN -> hold_request``
   * - ring outputs
     - hold
     - +13.2
     - +13.0
     - +10.0
     - ``u_slot_logic.ring_req_out[34]$_SDFF_PP0_/QN -> ring_req_out[34]``

``hatysa``

.. list-table::
   :header-rows: 1
   :widths: 26 8 11 11 11 33

   * - Class
     - Check
     - A, 888 ps
     - D1
     - D5
     - Worst path of D1
   * - mem_req_ready
     - setup
     - +20.5
     - +27.9
     - +13.6
     - ``mem_req_ready -> u_order_buffer.u_sram_high.u_macro/ce_in``
   * - mem_req_ready
     - hold
     - +16.2
     - -3.5
     - +5.7
     - ``mem_req_ready -> u_order_buffer.u_sram_low.u_macro/ce_in``
   * - memory-side outputs
     - setup
     - +148.2
     - +132.4
     - +121.0
     - ``rst_n -> mem_req_valid``
   * - memory-side outputs
     - hold
     - +40.7
     - +51.6
     - +42.5
     - ``u_core_reset_sync.stage2$_DFF_PN0_/QN -> mem_req_valid``
   * - cluster snoop ready
     - setup
     - +24.8
     - +32.9
     - +28.1
     - ``cluster3_snp_ready -> u_stop3/cluster_snp_ready``
   * - cluster snoop ready
     - hold
     - +15.3
     - +18.5
     - +17.9
     - ``cluster0_snp_ready -> u_stop0/cluster_snp_ready``
   * - cluster inputs
     - setup
     - +24.8
     - +22.0
     - +26.9
     - ``cluster2_upd_valid -> u_stop2/cluster_upd_valid``
   * - cluster inputs
     - hold
     - +12.7
     - +14.2
     - +13.6
     - ``cluster1_upd_valid -> u_stop1/cluster_upd_valid``
   * - cluster outputs
     - setup
     - +96.8
     - +27.0
     - +46.3
     - ``u_stop2/cluster_snp_data[53] -> cluster2_snp_data[53]``
   * - cluster outputs
     - hold
     - +43.3
     - +40.1
     - +45.6
     - ``u_stop1/cluster_snp_data[40] -> cluster1_snp_data[40]``
   * - in-flight compare
     - setup
     - +192.1
     - +24.8
     - +123.6
     - ``u_inflight_table.capture_q[2]$_SDFFE_PP0P_/QN -> u_inflight_table.low_q$_SDFF_PP0_/D``
   * - in-flight compare
     - hold
     - +33.2
     - +32.4
     - +30.3
     - ``u_inflight_table.head_q[1]$_SDFFE_PP0P_/QN -> u_inflight_table.head_q[1]$_SDFFE_PP0P_/D``
   * - ordering point
     - setup
     - +72.8
     - +28.6
     - +29.2
     - ``u_ordering_point.in_slot_q[17]$_SDFF_PP0_/QN -> u_ordering_point.out_slot_q[70]$_SDFF_PP0_/D``
   * - ordering point
     - hold
     - +25.2
     - +18.9
     - +18.3
     - ``u_ring_stage.ring_req_out[60]$_SDFF_PP0_/QN -> u_ordering_point.in_slot_q[60]$_SDFF_PP0_/D``
   * - hold register
     - setup
     - +89.6
     - +38.8
     - +106.5
     - ``u_hold.ring_hold$_SDFF_PP0_/QN -> u_stop0/ring_hold``
   * - hold register
     - hold
     - +20.1
     - +26.2
     - +20.9
     - ``u_hold.ring_hold$_SDFF_PP0_/QN -> u_registers.hold_cycles_q[16]$_SDFFE_PP0P_/SI``
   * - buffer SRAM inputs
     - setup
     - +22.4
     - +20.7
     - +13.6
     - ``u_inflight_table.head_q[0]$_SDFFE_PP0P_/QN -> u_order_buffer.u_sram_low.u_macro/wd_in[51]``
   * - buffer SRAM inputs
     - hold
     - +24.9
     - -3.5
     - +5.7
     - ``mem_req_ready -> u_order_buffer.u_sram_low.u_macro/ce_in``
   * - buffer SRAM outputs
     - setup
     - +406.4
     - +200.4
     - +203.7
     - ``u_order_buffer.u_sram_high.u_macro/rd_out[10] -> u_mem_output.out_data_q[74]$_SDFF_PP0_/D``
   * - buffer SRAM outputs
     - hold
     - +208.2
     - +161.5
     - +163.3
     - ``u_order_buffer.u_sram_low.u_macro/rd_out[59] -> u_mem_output.skid_data_q[59]$_DFF_P_/D``
   * - ring stop inputs
     - setup
     - +24.8
     - +22.0
     - +26.9
     - ``cluster2_upd_valid -> u_stop2/cluster_upd_valid``
   * - ring stop inputs
     - hold
     - +12.7
     - +14.2
     - +13.6
     - ``cluster1_upd_valid -> u_stop1/cluster_upd_valid``
   * - ring stop outputs
     - setup
     - +111.7
     - +27.0
     - +46.3
     - ``u_stop2/cluster_snp_data[53] -> cluster2_snp_data[53]``
   * - ring stop outputs
     - hold
     - +39.8
     - +40.0
     - +45.6
     - ``u_stop3/ring_req_out[21] -> u_stop2/ring_req_in[21]``

Fixes, run by run
-----------------

* **D2, pins.** Both levels copy their pins from A's floorplans
  (``flow/common/copy_pins.tcl``, from ``RING_STOP_PIN_SOURCE`` and
  ``HATYSA_PIN_SOURCE``). The partition then routed with +17.3 ps at SS and
  +9.9 ps at FF, 20,550 cells and 12.9% SLVT, and its abstract's 456 pins
  equal A's. The top then missed hold at FF by 13.0 ps on the same SRAM
  enable: the flow's hold repair left it, because the endpoint's window
  between setup at SS and hold at FF is 238 ps and the logic into it spreads
  over 224 ps, which leaves no room for the 10 ps margin. Two gcell edges at
  (286, 113) um, just outside stop 0's ring pins, exceeded the adjusted
  capacity by a track each.
* **D3, hold floor and the hold register.** Hold misses left after repair are
  repaired again to a 2 ps floor (``hold_floor_margin``), and the hold
  register is moved after global placement to the middle of the four stops'
  ``ring_hold`` pins, (171.9, 118.8) um (``balanced_registers``). Hold at FF
  came to +11.3 ps and setup to +13.2 ps, but one edge at (189, 113) um
  overflowed: at the middle, 6 um above stop 1, the register's buffers
  joined the east-west nets that crowd into the channel under the notch.
* **D4, the register 10 um north.** At (171.9, 128.8) um the channel was
  clear, and the register is still within 10 um of even. Setup +15.9 ps, hold
  +7.0 ps; six edges at (286, 113) um overflowed again outside stop 0's ring
  pins, where cells packed against the pin edge.
* **D5, a strip along the ring sides.** A soft blockage 2.16 um deep (eight
  rows) along each partition's ring side keeps logic out of the gcells just
  outside the ring pins (``pin_strip``). Global route ended with no edge over
  the adjusted capacity (tightest 105% at (286, 113) um), detailed routing
  left 0 violations, and the routed top has +10.8 ps at SS and +6.6 ps at FF
  in the flow's own timing. D5 is D's final layout.

.. image:: hatysa_1250_routed.png
   :width: 480
   :alt: D5's routed top with its four partitions and the blocked north-east quarter

D5's routed top (``runs/hatysa_1250_routed.png``, drawn without the supply
nets) and ring stop (``runs/ring_stop_1250_routed.png``).

No path needed a change of the RTL, so D is A's RTL, and no architecture
change was made.

``ring_hold`` into each stop
----------------------------

Flat timing of the routed design at SS (``make flat-timing`` for A,
``make checks-1250`` for D): the time from the hold register's clock pin to
``ring_hold``'s first cell inside each stop on the latest path, the worst setup
slack through the stop's ``ring_hold`` pin, and the worst setup slack of the
request queue's pop behind it, in ps. A is at 888 ps and D at 800 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Stop
     - A arrival
     - A worst
     - A pop
     - D arrival
     - D worst
     - D pop
   * - ``u_stop0``
     - 333.4
     - +107.3
     - +180.6
     - 151.6
     - +117.4
     - +217.0
   * - ``u_stop1``
     - 175.0
     - +261.4
     - +334.6
     - 120.0
     - +170.7
     - +263.1
   * - ``u_stop2``
     - 282.5
     - +136.2
     - +209.6
     - 162.5
     - +89.2
     - +191.6
   * - ``u_stop3``
     - 281.3
     - +137.7
     - +211.0
     - 161.0
     - +113.8
     - +216.1

The arrivals now spread over 42.5 ps instead of 158.4 ps, and the latest is
162.5 ps against the partition's 250 ps budget. D's worst path through
``ring_hold`` ends at the filter SRAMs' address inputs, which ``ring_hold``
holds.

Sign-off of D: runs DS1 and DT1
-------------------------------

Both whole runs used ``--record``, DS1 with ``-j 4`` and DT1 with ``-j 8``, on the
layouts of D5 (excerpts ``runs/signoff_ring_stop_1250_DS1.txt`` and
``runs/signoff_hatysa_1250_DT1.txt``).

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 32

   * - Run
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst paths
   * - DS1, ``ring_stop_1250``
     - SIGNOFF PASS, 28 checks; frozen, antenna, rebuilt, levels, faults
       and record not applicable
     - +28.1
     - +10.6
     - ``cluster_snp_ready`` into the snoop-out queue's staging register;
       hold inside the lookup's scan path
   * - DT1, ``hatysa_1250``
     - SIGNOFF PASS, 29 checks; frozen, antenna, rebuilt, faults and record
       not applicable
     - +7.6
     - +5.9
     - ``mem_req_ready`` into the buffer SRAM's enable
       (``u_sram_high/ce_in``); hold from ``apb_pwdata[28]`` into the APB
       slave

Report lines, in the excerpts' words::

    ring_stop_1250 setup/func/SS 0.028147 ns (at least 0), cluster_snp_ready to u_snoop_queue.next_stored[26]$_SDFFE_PP0P_/D
    ring_stop_1250 hold/func/FF 0.010637 ns (at least 0), u_lookup.decide_way_valid[0]$_SDFF_PP0_/QN to u_lookup.decide_way_valid[2]$_SDFF_PP0_/SI
    hatysa_1250 setup/func/SS 0.007574 ns (at least 0), mem_req_ready to u_order_buffer.u_sram_high.u_macro/ce_in
    hatysa_1250 hold/func/FF 0.005867 ns (at least 0), apb_pwdata[28] to u_apb_slave.access_wdata[28]$_DFFE_PP_/D
    ring_stop_1250 power total 62.52 mW on the run test=workload, mode func, corner TT
    hatysa_1250 power total 271.6 mW on the run test=workload, mode func, corner TT
    ring_stop_1250 drop/VSS 0.26886 % (at most 1); hatysa_1250 drop/VDD 1.6064 % (at most 2)

DT1 took 45 min 28 s at ``-j 8``, and the machine's memory in use peaked at
17.0 GB, with other runs beside it.

Against A on the sign-off workload (A from runs S9 and T15): the ring stop
draws 62.5 mW (58.6 mW in A, +6.7%) and the whole block 271.6 mW (254.6 mW,
+6.7%), for a clock 11% faster. The ring stop has 2,654 SLVT cells of 20,550
(12.9%, 5.8% in A); at TT they leak 43.1 uW of the standard cells' 49.7 uW,
against 20.9 uW of 27.2 uW in A, so the faster grade's SLVT costs 22.5 uW a
stop, while the 32 SRAMs leak 1.03 mW in both (the power reports'
``instances.tsv`` of DS1 and of A's ring stop in release run R3).

Own checks of D
---------------

``make checks-1250`` passed at commit bb6d895: D's abstracts equal A's pin by
pin (983 top pins, 456 ring stop pins); scan shift through every chain (4 a
stop, 21 at the top, at synthesis and final netlists); the four-state reset
simulation at RTL and gate level of both levels; flat timing in both modes at
SS and FF; the IR split (0.27% in a stop and 1.61% at the top, against 1% and
2%); and the layout targets (SLVT 12.9% a stop, 3.9% at the top, 11.6% over
the design; channels 11.88 to 11.99 um; pin sides as A's). Flat timing of the
routed design:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Session
     - Setup (ps)
     - Hold (ps)
     - Worst path
   * - func, SS
     - +4.0
     - +26.7
     - ``mem_req_ready`` into ``u_sram_high/ce_in``
   * - func, FF
     - +159.9
     - +6.2
     - ``apb_pwdata[28]`` into the APB slave (hold)
   * - shift, SS
     - +4,012.3
     - +26.7
     -
   * - shift, FF
     - +4,489.7
     - +6.2
     -

Flat timing reads the worst setup 3.6 ps below DT1's top-level figure on the
same path, since it times the top's own extraction with every partition copy's
parasitics; both pass.

A under D's SRAM derates: run DA
--------------------------------

``make flat-timing-a-scaled`` timed A's released layout flat with
``constraints/sram_derates.sdc`` read after each mode's constraints, with no
change to A. Functional setup at SS misses by 20.8 ps (16 endpoints, -157.8 ps
in all), on the filter SRAMs' read data into the lookup's hit decision in every
stop:

::

     -20.8  inside u_stop1  clock 403.7 / 324.9  u_stop1/u_bank1.g_way[2].u_sram.u_macro/rd_out[25] -> u_stop1/u_lookup.decide_hit[2]$_SDFF_PP0_/D
     -10.1  inside u_stop3  clock 391.0 / 312.5  u_stop3/u_bank1.g_way[1].u_sram.u_macro/rd_out[28] -> u_stop3/u_lookup.decide_hit[1]$_SDFF_PP0_/D

Hold at FF keeps +10.3 ps, and the shift sessions pass. A as released has
+13.7 ps and +10.3 ps.

A, B and C rebuilt
------------------

The flow changes that D brought are off unless a level names them. To show that
A, B and C still build as released, their layouts were rebuilt in this working
copy, with the layout scripts of commit c865ae7 (unchanged since), and in a
fresh clone of commit 59383b1 (release 1.0), both at four threads, and their
final DEFs compared: all five are equal byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Final DEF
     - SHA-256 (first 16), this flow
     - SHA-256 (first 16), 59383b1
   * - ``ring_stop/final/ring_stop.def``
     - ``387dbba0f3f79972``
     - ``387dbba0f3f79972``
   * - ``hatysa/final/hatysa.def``
     - ``7f48157b1f469e89``
     - ``7f48157b1f469e89``
   * - ``ring_stop_eco1/final/ring_stop.def``
     - ``8522dc5d831f4f87``
     - ``8522dc5d831f4f87``
   * - ``hatysa_eco1/final/hatysa.def``
     - ``7f48157b1f469e89``
     - ``7f48157b1f469e89``
   * - ``hatysa_eco2/final/hatysa.def``
     - ``c9b1089aceef942e``
     - ``c9b1089aceef942e``

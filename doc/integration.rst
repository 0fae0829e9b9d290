Hatysa-RS integration notes
===========================

Hatysa-RS is delivered as one hard block, ``hatysa``, that contains the
ordering point and four hardened ring stops (``ring_stop``). It connects four
clusters and the memory side of the processor, and it leaves the north-east
quarter of its box to the last-level cache's tag pipeline, which you place
against the ordering point. These notes list what you must provide around the
block and what you receive with it. The ports and their protocols are specified
in the Hatysa-RS interface, and the design in the Hatysa-RS specification.

The figures in these notes come from the sign-off runs of the base design
(revision A, runs S12 and T17) unless a revision is named.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 52

   * - Port
     - Clock
     - Period
     - Requirement
   * - ``clk``
     - ``core_clk``
     - 888 ps
     - the cluster and memory-side ports are synchronous to it
   * - ``pclk``
     - ``apb_clk``
     - 5 ns
     - the APB ports are synchronous to it, no phase relation to ``clk``

Both clocks must fit within the block's assumption of 25 ps setup and 8 ps hold
uncertainty. In scan shift both clocks run at 10 ns. Both must keep running
while their resets are asserted, because the block's flops have synchronous
resets.

The block's port budgets count from the mean clock arrival at its port
registers, so your registers on the other side of each port must be balanced to
that arrival. The timing models of ``hatysa`` carry the same insertion delays.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mean arrival at the port registers
     - SS
     - TT
     - FF
   * - ``clk``
     - 376 ps
     - 283 ps
     - 230 ps
   * - ``pclk``
     - 142 ps
     - 108 ps
     - 90 ps


Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low. You may assert them asynchronously and release them at any time,
because each passes through a synchronizer inside the block.

* Hold ``rst_n`` low for at least 25 ns (five ``pclk`` cycles) with both clocks
  running, so that the APB side sees the reset and fails the access in flight.
* Hold ``presetn`` low for at least two ``pclk`` cycles.
* Reset the clusters and the memory side together with ``rst_n``. A core reset
  loses every request in the ring and in the ordered-request buffer, and the
  block does not resume a transfer that was in progress.
* The release order of the two resets is free. Either may also be asserted
  alone, and the other domain keeps running (Hatysa-RS interface, Resets).
* Keep ``test_mode`` low in functional operation. When it is high, the reset
  pins drive the internal resets directly, for use by the tester.

After ``rst_n`` is released, each stop clears its snoop filter for 256 cycles.
``clusterN_req_ready`` and ``clusterN_upd_ready`` stay low until then, about
260 ``clk`` cycles in all. Wait for ``ready`` or for ``STOP_STATUS.init_done``
rather than counting cycles.


Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Budget outside
     - Meaning for your side
   * - ``clusterN_*``
     - 355 ps
     - inputs arrive at the pin within 355 ps of the clock, and outputs leave
       you 355 ps from the pin to your register, setup included
   * - ``mem_req_*``
     - 440 ps
     - as above, with 440 ps (the memory side's decode is deeper)
   * - ``apb_*``
     - 2.5 ns
     - as above, on ``pclk``

Every port has a minimum delay of 0, so hold is met inside the block against a
zero-delay path outside. The driver and load assumed at each port are those of
the delivered SDC. Every valid and ready output is registered and falls as soon
as its domain's reset asserts.


Cluster side
------------

Each cluster connects through three valid/ready channels: requests in, snoops
out and filter updates in. A cluster must keep the rules in Hatysa-RS
interface, Cluster rules. Three of them decide whether the ring can make
progress:

* A cluster accepts snoops without waiting for any of its own requests to be
  ordered. The ring holds while a snoop-out queue is almost full, and a held ring
  orders nothing.
* A cluster answers every back-invalidate with one confirmation carrying its
  ``victim_index``. Unconfirmed back-invalidates also hold the ring once 15 of
  them are outstanding in one stop.
* A cluster sends an eviction or downgrade update for each line it drops or
  downgrades after a forwarded snoop. Without it the filter keeps the line and
  later requests cause needless snoops.

The request and update ``ready`` outputs may fall for a few cycles at any time,
because they follow the almost-full level of the queues behind them. A stream of
consecutive lines from ``cluster0`` is ordered at one request per cycle under
the conditions in Hatysa-RS specification, Throughput, which also gives the
rates under other loads. The testbench measures 1,000 ordered requests per
1,000 cycles for that stream, 528 with all four clusters loaded and 375 for a
stream into one filter bank of one stop.


Memory side
-----------

The memory side receives every ordered request once, in global order, with its
combined response and a 4-bit ``order_tag`` that counts the requests sent since
the core reset. It may hold ``mem_req_ready`` low at any time. The block then
stores up to 128 completed requests in its ordered-request buffer and, beyond
that, stops ordering new requests until the memory side accepts again. Nothing
is lost. The memory side must be reset with ``rst_n``.


Outline and the notch
---------------------

The block's box is 366.48 x 244.32 um. The north-east quarter, from
(183.24, 122.16) to (366.48, 244.32) um, holds no cells of the block, and the
block's M8 and M9 mesh stops at its edges. You place the cache tag pipeline
there. The block's routing on M2 to M7 enters a strip 0.2 um wide along the
notch's two inner edges, where it reaches the memory-side pins, so keep your
cells and wires 0.2 um from those edges. The ordering point sits in the block
against the notch's west edge, and the memory-side pins stand on the notch's
west and south edges near its inner corner, so that the tag pipeline reaches
them with short wires.

The delivered outline is the rectangle. Its abstract draws obstructions over
the L alone and leaves the notch open beyond the 0.2 um strip (Hand-off views).


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - Edge
     - Layer
   * - ``cluster0_*``, ``cluster1_*``
     - south
     - M5
   * - ``cluster2_*``, ``cluster3_*``
     - west
     - M6
   * - ``mem_req_*``
     - notch, west and south edges
     - M4 on the west edge, M5 on the south edge
   * - ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - east, below the notch
     - M4

The exact pin places are in ``hatysa.pins`` and ``hatysa.lef`` of each
revision (Hand-off views). The block routes signals up to M7. M8 and M9
carry its power mesh (``VDD`` and ``VSS``), which you feed from the chip's grid.


Power
-----

The block's static IR-drop share is 2% of the supply at the top level and 1%
inside each ring stop, against the 3% allowed in all. The figures assume feed
points along the block's M9 straps, every 10.8 um a rail, which are its supply
pins. The block draws 255.0 mW on the sign-off workload at 888 ps, of which
234.6 mW is in the four stops (58.6 mW each, with their SRAMs) and the rest in
the top's logic and its two buffer SRAMs. It drops 1.54% at the top level and
0.22% inside a stop, 1.76% together.


Scan
----

The block is fully scanned with 21 chains, shifted by ``scan_en`` high with
``test_mode`` high and both clocks at 10 ns. No chain mixes clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 16 34 20

   * - Chains
     - Clock
     - Flops
     - Length, polarity
   * - ``4n`` and ``4n+2``
     - ``clk``
     - ring stop ``n``
     - 946, true
   * - ``4n+1`` and ``4n+3``
     - ``clk``
     - ring stop ``n``
     - 947, inverted
   * - 16 to 19
     - ``clk``
     - ordering point and top core logic
     - 908 each, true (revisions A and B)
   * - 20
     - ``pclk``
     - APB slave
     - 80, true

ECO 2 adds 45 flops to chains 18 and 19 of revision C, which then hold 918
flops (true) and 943 (inverted). A chain inverts its data when it holds an odd
number of flops, because the scan flop of the kit has an inverting output.

The reset and clock-domain synchronizers are not on any chain, and the SRAM
arrays are not covered by scan.


Hand-off views
--------------

Four revisions are delivered. Revision A is the base design. Revision B has
ECO 1 in the ring stop, and its top is A's top with B's ring stop placed four
times. Revision C adds ECO 2 in the ordering point, on B's ring stop. Revision
D is the 1.25 GHz speed grade of A (Speed grade D below). ``make handoff``
writes the views of each revision into ``build/handoff/A`` to
``build/handoff/D``, from the final layouts that ``make backend-hatysa``,
``make backend-hatysa_eco1``, ``make backend-hatysa_eco2`` and ``make
backend-hatysa_1250`` build. Revision C's ring stop files are those of
revision B. Revision D's files keep A's names, since its modules and ports are
A's.

Release 1.0 is commit 59383b1 of the Hatysa-RS repository: its release run
(R2) signed off every level of the three revisions and built and checked
these views from a clean checkout.
Release 1.0's tops break the kit's least M3 spacing at the ring stops' pins,
and its RTL lets a filter update wait without bound in revision A and idles
the output one cycle after each memory-side stall; later commits mend all
three. Release 1.1 is not made: until it is, take the views that ``make
handoff`` builds at this commit, whose layouts gave SIGNOFF PASS at every
level of the four revisions.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - File
     - Level
     - Use
   * - ``hatysa.gds``
     - top
     - layout of the whole block, with the four ring stops and the kit's cells
       merged in; the SRAM cells are empty, because the kit draws none
   * - ``hatysa.odb``
     - top
     - routed database, the start of any later ECO and the layout that the
       router reads
   * - ``hatysa.v``
     - top
     - final netlist, with each ring stop as an instance of ``ring_stop``
   * - ``hatysa_slow.spef``, ``hatysa_typical.spef``, ``hatysa_fast.spef``
     - top
     - parasitics of the top's own wires at each corner
   * - ``hatysa_func.sdc``, ``hatysa_shift.sdc``
     - top
     - constraints of the functional and scan shift modes
   * - ``hatysa.pins``
     - top
     - pin order: each signal pin with its edge, layer, direction and place
       in um, counterclockwise from the south-west corner
   * - ``hatysa.lef``
     - top
     - abstract with which you place and route around the block: the
       366.48 x 244.32 um box, every signal pin with its shape and layer,
       ``VDD`` and ``VSS`` as pins on the M9 straps, and obstructions on M1
       to M9 over the L. Within 36 nm of a pin only that pin's own metal is
       left open: the block's other wires there stay blocked as drawn, so
       that your wires keep their spacing to them. M8 carries the block's
       mesh and is blocked whole.
       M9 is blocked between the straps, which you feed from the chip's grid
       through V9 from above or with M9 straps that continue them at the same
       x. The notch is free from 0.2 um inside its edges. That strip holds
       the block's wires to the memory-side pins and stays blocked, except
       for a way through it to each of those pins.
   * - ``hatysa_slow.lib``, ``hatysa_typical.lib``, ``hatysa_fast.lib``
     - top
     - timing model of the whole block at each corner, for timing the chip
       with ``hatysa`` as one cell, including the clock insertion delay of
       ``clk`` and ``pclk``
   * - ``ring_stop.gds``
     - partition
     - layout of the ring stop, the one that ``hatysa.gds`` places
   * - ``ring_stop.odb``
     - partition
     - routed database of the ring stop
   * - ``ring_stop.lef``
     - partition
     - abstract with which the top was placed and routed; within 36 nm of
       a pin only that pin's own metal is left open
   * - ``ring_stop_slow.lib``, ``ring_stop_typical.lib``,
       ``ring_stop_fast.lib``
     - partition
     - timing model at each corner, for timing the top at its own level
   * - ``ring_stop.v``
     - partition
     - final netlist of the ring stop
   * - ``ring_stop_slow.spef``, ``ring_stop_typical.spef``,
       ``ring_stop_fast.spef``
     - partition
     - parasitics of the ring stop's wires at each corner
   * - ``ring_stop_func.sdc``, ``ring_stop_shift.sdc``
     - partition
     - constraints of the ring stop at its own level
   * - ``ring_stop.pins``
     - partition
     - pin order of the ring stop, as for the top

The corners are slow (SS, 0.63 V, 100 °C), typical (TT, 0.7 V, 25 °C) and fast
(FF, 0.77 V, 0 °C). The SRAMs have a typical timing view only, so every arc
that passes through an SRAM rests on that view with a 10% derate and is an
estimate.

Partition views
~~~~~~~~~~~~~~~

You place ``hatysa`` as one block. The ring stops are inside it and are not
placed on their own, so their views serve the timing and checks of the block.

* Place the block with ``hatysa.lef`` and time the chip with
  ``hatysa_CORNER.lib``. Each model was written with only its own corner
  loaded, from ``hatysa_func.sdc`` without its driving cell, the top's
  parasitics of that corner and the ring stops' models of the same revision.
  It covers the functional mode. Its ports ``scan_en`` and ``test_mode`` have
  no arcs, because the mode holds them low, and neither have the inputs that
  the block ignores (``apb_penable``, ``apb_paddr[1:0]`` and bits 49:47 of
  each ``clusterN_upd_data``). Bits 57, 64 and 65 of each
  ``clusterN_snp_data`` are marked constant, because every ring stop ties them
  low. ``rst_n`` and ``presetn`` also have arcs straight to the valid and
  ready outputs that their assertion clears.
* Take every file of one revision from that revision's folder. The ring stops
  of revisions A and B have the same outline, pins and pin order, but
  different netlists, parasitics and timing models, so a top of one revision
  with a ring stop view of the other is timed wrongly.
* Time the block flat. Read ``hatysa.v`` and ``ring_stop.v``, link ``hatysa``
  with its hierarchy, read ``ring_stop_CORNER.spef`` once for each of
  ``u_stop0`` to ``u_stop3`` under that instance's path, and then
  ``hatysa_CORNER.spef``. Use ``hatysa_func.sdc`` or ``hatysa_shift.sdc``, with
  the clocks propagated.
* Use the ring stop's Liberty models only to time the top at its own level.
  They were written without the driving cell of the partition's ports, and a
  run that reads them leaves out the paths inside the ring stops.
* Use ``ring_stop_func.sdc`` and ``ring_stop_shift.sdc`` only to time the ring
  stop alone. Its port budgets are those of the Hatysa-RS specification, Ring
  stop ports.

Speed grade D
~~~~~~~~~~~~~

Revision D is revision A's function at a 1.25 GHz core clock, laid out again
from synthesis. It is pin-compatible with A: the top's outline and notch, every
signal pin's layer, shape and place, the pin order, the supply pins and the
module and port names are A's, so the chip's floorplan takes either grade in the
same place. ``make check-pins-1250`` compares D's abstracts with A's pin by pin
(983 top pins and 456 ring stop pins, all equal). The ``ID`` register reads as
in A (0x0100 in bits 15:0), so software can't tell the grades apart.

What differs for integration:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Item
     - A
     - D
     - Note
   * - ``clk`` period
     - 888 ps
     - 800 ps
     - ``pclk`` stays at 5 ns and scan shift at 10 ns
   * - ``clusterN_*`` budget outside
     - 355 ps
     - 320 ps
     - the same share of the period
   * - ``mem_req_*`` budget outside
     - 440 ps
     - 396 ps
     - the same share of the period
   * - ``apb_*`` budget outside
     - 2.5 ns
     - 2.5 ns
     -
   * - power on the sign-off workload
     - 255.0 mW (58.6 mW a stop)
     - 271.0 mW (62.3 mW a stop)
     - at TT, on the same workload at each grade's clock (runs T17, DT4)
   * - static IR drop, top and stop
     - 1.54%, 0.22%
     - 1.61%, 0.32%
     - against 2% and 1% (runs T17, S12, DT4, DS4)
   * - SRAM timing
     - typical view with a 10% derate on delay
     - typical view scaled by the kit's corner ratios on delay and checks
     - both are estimates

D's constraints (``hatysa_func.sdc`` and ``hatysa_shift.sdc`` in
``build/handoff/D``) scale the SRAMs' typical views by corner: 1.56 at SS on
delay and checks, 0.69 at FF on the early delay (Hatysa-RS specification,
Speed grade D). They take the corner from the environment of the timing
session: ``CORNER`` set to ``slow`` or ``fast``, or a ``CORNERS`` of one
corner. Without either, they apply the slow corner's late values and the fast
corner's early values together, which is pessimistic in both checks. The
timing models in ``build/handoff/D`` were each written in a session of their
own corner.

ECO 2 collision register
~~~~~~~~~~~~~~~~~~~~~~~~

Revision C adds ``COLLISION_CTRL`` at 0x00C, whose bit 0 ``ownership_only``
resets to 1. With the bit set, the ordering point retries a same-line
collision only when either request asks for ownership, which is the behaviour
that ECO 2 was made for. Writing 0 restores the collision rule of revisions A
and B. The Hatysa-RS interface, Registers and Ordering and meeting cases,
gives the full rule.

* Add ``COLLISION_CTRL`` to the processor's register map and header files for
  revision C only. In revisions A and B the address 0x00C is unmapped, reads 0
  and ignores writes.
* Leave the register at its reset value where the clusters' protocol lets
  reads of one line proceed together. Otherwise boot software writes 0 to it
  before the clusters send requests.
* Recognise the block by ``ID`` bits 31:16, and the revision by bits 15:0
  (0x0101 in revision C, 0x0100 in A and B) before you touch
  ``COLLISION_CTRL``.


Not delivered
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Status
   * - memory test for the 34 SRAMs
     - not planned in this block. The SRAM arrays are on no scan chain, so
       the chip's memory test must reach them through their own ports.
   * - timing models of the scan shift mode
     - not written. The models of ``hatysa`` cover the functional mode, so
       time shift flat with ``hatysa_shift.sdc`` as Partition views says.

The sign-off result of each revision is given in the Hatysa-RS README, Status.

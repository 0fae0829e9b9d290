Hatysa-RS interface
===================

Hatysa-RS connects four clusters of four cores to the memory side through a
slotted address ring. You see it through three valid/ready channels for each
cluster, one ordered-request channel to the memory side, an APB slave, and the
clock, reset and scan pins. This document gives every field and register, and
the outcome wherever two requests or operations can meet on one address or
resource. The plan gives the reasons behind these rules.

All cluster and memory-side ports are synchronous to ``clk``. The APB ports are
synchronous to ``pclk``, which has no phase relation to ``clk``.

Handshake rules
---------------

Every channel transfers one word in each cycle in which ``valid`` and ``ready``
are both high at the rising edge of its clock. A sender holds ``valid`` and its
data stable until the transfer, and never waits for ``ready`` before raising
``valid``. Every ``ready`` and ``valid`` that Hatysa-RS drives comes from a
register, gated by the asynchronously asserted reset of its domain, so it falls
in the cycle in which reset arrives and no transfer completes on an edge at
which reset is asserted.

Top-level ports
---------------

``N`` is the cluster number, 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock ``core_clk``, 888 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``pclk``
     - in
     - 1
     -
     - APB clock ``apb_clk``, 5 ns, which may stop between APB accesses and
       must run while ``rst_n`` is low
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously, released through a synchronizer
   * - ``clusterN_req_valid``
     - in
     - 1
     - clk
     - cluster request valid
   * - ``clusterN_req_ready``
     - out
     - 1
     - clk
     - cluster request ready
   * - ``clusterN_req_data``
     - in
     - 68
     - clk
     - cluster request, see `Request`_
   * - ``clusterN_snp_valid``
     - out
     - 1
     - clk
     - snoop valid
   * - ``clusterN_snp_ready``
     - in
     - 1
     - clk
     - snoop ready
   * - ``clusterN_snp_data``
     - out
     - 66
     - clk
     - snoop, see `Snoop`_
   * - ``clusterN_upd_valid``
     - in
     - 1
     - clk
     - filter update valid
   * - ``clusterN_upd_ready``
     - out
     - 1
     - clk
     - filter update ready
   * - ``clusterN_upd_data``
     - in
     - 50
     - clk
     - filter update, see `Filter update`_
   * - ``mem_req_valid``
     - out
     - 1
     - clk
     - ordered request valid
   * - ``mem_req_ready``
     - in
     - 1
     - clk
     - ordered request ready
   * - ``mem_req_data``
     - out
     - 90
     - clk
     - ordered request, see `Ordered request`_
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - APB response
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - selects the reset pins over the reset synchronizers, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     -
     - scan chains, see `Scan chains`_

Request
-------

``clusterN_req_data`` carries one request for one 64-byte line.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 40:0
     - ``line_addr``
     - line address (physical address bits 46:6)
   * - 43:41
     - ``req_type``
     - 0 read shared, 1 read unique, 2 make unique, 3 write back; 4 to 7 are reserved and must not be sent
   * - 45:44
     - ``core``
     - requesting core within the cluster
   * - 53:46
     - ``txn_id``
     - the cluster's transaction number, returned unchanged
   * - 67:54
     - ``attributes``
     - memory attributes, carried to the memory side unchanged

Read unique and make unique ask for ownership. The line address splits into a
32-bit tag (bits 40:9) and a 9-bit set index (bits 8:0). Set index bit 0 selects
the filter bank and bits 8:1 the row, so consecutive lines alternate banks.

Ring slot
---------

The ring carries two lanes that move together one position per cycle: the
72-bit request slot and the 16-bit response slot. You see the slot fields only
in simulation and in the memory-side word, but they define the order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 67:0
     - ``request``
     - the cluster request as accepted
   * - 69:68
     - ``owner``
     - the stop that injected the request
   * - 71:70
     - ``phase``
     - 0 empty, 1 unordered, 2 ordered, 3 done

The response slot holds four 4-bit partial responses, stop ``n`` at bits
``4n+3:4n``. It trails its request by ``RESPONSE_LAG - 1`` = 4 cycles at every
point of the ring, so a stop's partial response leaves it exactly
``RESPONSE_LAG`` = 5 cycles after its request entered it.

.. list-table::
   :header-rows: 1

   * - Bit
     - Field
     - Set when
   * - 0
     - ``snooped``
     - the stop queued a snoop to its cluster for this request (filter hit or victim-buffer hit)
   * - 1
     - ``unique_hit``
     - the hit entry was in state unique
   * - 2
     - ``allocated``
     - the stop is the owner and wrote the line into its filter
   * - 3
     - ``back_inval``
     - the allocation chose a valid victim and sent a back-invalidate

Snoop
-----

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 40:0
     - ``line_addr``
     - line address
   * - 43:41
     - ``req_type``
     - type of the request that caused a forwarded snoop; 0 for a back-invalidate
   * - 45:44
     - ``core``
     - requesting core; 0 for a back-invalidate
   * - 47:46
     - ``stop``
     - requesting cluster; for a back-invalidate, this cluster
   * - 55:48
     - ``txn_id``
     - requesting transaction; 0 for a back-invalidate
   * - 57:56
     - ``kind``
     - 0 forwarded request, 1 back-invalidate
   * - 59:58
     - ``state``
     - the filter state of the line: 1 shared, 2 unique
   * - 63:60
     - ``victim_index``
     - victim-buffer entry (0 to 15) of a back-invalidate, to be returned in its confirmation; 0 for a forwarded request
   * - 65:64
     - reserved
     - zero

Filter update
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 40:0
     - ``line_addr``
     - line address
   * - 42:41
     - ``kind``
     - 0 eviction (the cluster no longer holds the line), 1 downgrade (the cluster holds it shared only), 2 back-invalidate confirmation, 3 reserved, ignored
   * - 46:43
     - ``victim_index``
     - for a confirmation, the ``victim_index`` of its back-invalidate; otherwise ignored
   * - 49:47
     - reserved
     - ignored

Ordered request
---------------

``mem_req_data`` carries each ordered request once, in global order, with its
combined response.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 67:0
     - ``request``
     - the cluster request as accepted
   * - 69:68
     - ``owner``
     - the cluster that sent it
   * - 85:70
     - ``response``
     - the combined response, stop ``n`` at bits ``4n+73:4n+70``
   * - 89:86
     - ``order_tag``
     - the number of ordered requests sent since the core reset, modulo 16

Cluster rules
-------------

A cluster must:

* accept snoops without waiting for any of its own requests to be ordered,
  because a held ring can't order them;
* answer every back-invalidate with one confirmation carrying its
  ``victim_index``, whether or not it still holds the line;
* send an eviction or downgrade update for a line it drops or downgrades after a
  forwarded snoop, since the filter changes only through its own allocations and
  these updates;
* send no request for a line while an eviction or downgrade of that line is
  still waiting for ``clusterN_upd_ready``, because only updates already
  accepted are cancelled by the allocation;
* send no eviction or downgrade of a line while its own request for that line
  is outstanding, and drop or downgrade the line only once the request has
  completed, because an update accepted after the allocation may be applied
  over it and leave the line that the request brings in uncovered;
* answer every snoop at once from its current state. A snoop can arrive before
  the data of the cluster's own request for the same line. If a back-invalidate,
  a snoop that asks for ownership, or any snoop while the own request asks for
  ownership meets an outstanding request for its line, the data of that request
  is used once and not kept: a read completes, and a store requests the line
  again;
* give data with a write back only if it still holds the line unique when the
  memory side serves the write back. Once the cluster has answered a
  back-invalidate or a snoop that asks for ownership of the line, a write back
  that it sent before carries no data; a snoop answered in the cycle in which
  the memory side serves the write back counts as answered before it. That
  write back can be ordered after
  the other cluster's request, and its data would then overwrite the new
  owner's in memory. Hatysa-RS can't detect this, because neither the data
  nor the snoop answers pass through it. The new owner keeps its state when
  the write back snoops it, since a snoop for a write back (``req_type`` 3)
  asks for nothing.

Line data does not pass through Hatysa-RS. The memory side takes a write
back's data from its cluster when it serves the write back, and a unique
holder's data with its snoop answer. It must answer a request only after the
snoops that its combined response flags have been answered, and must serve the
requests of one line in the global order.

The cluster request and filter-update ports use the hold-on-almost-full scheme:
``ready`` falls when the queue behind it reaches its almost-full threshold and
rises when it drains, so a request or update presented while ``ready`` is low
simply waits.

Ordering and meeting cases
--------------------------

A request is ordered when it passes the ordering point in phase unordered and
no in-flight entry has the same line address. Every stop then sees it, and the
memory side receives it, in that one global order.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two clusters request the same line
     - The first to pass the ordering point is ordered. The other is retried:
       it stays in its slot, unordered, and meets the ordering point again on
       its next lap, ahead of its cluster's newer requests, until the first
       leaves the in-flight table.
       Which one passes first depends on slot positions, so the order between
       them is free.
   * - One cluster sends two requests for the same line
     - The second can be retried while the first is in flight, so the order
       between them is free.
   * - One cluster sends requests for different lines while the table is
       nearly full
     - A retried request keeps its slot and meets the ordering point again a
       lap later, so a later request of the same cluster can be ordered
       first. Only the global order is promised.
   * - A request meets the in-flight table with too few free entries
     - It is retried, whatever its line, so the table never overflows.
   * - An ordered request hits a line in another stop's filter
     - That stop queues one forwarded snoop and sets ``snooped``. The owner's
       own cluster is never snooped for its own request.
   * - An ordered request hits a back-invalidated line in a victim buffer
     - It counts as a hit: the line stays covered until its confirmation has
       been applied.
   * - The owner's request finds a full set
     - The way under the bank's rotating pointer is the victim. Its line goes to
       the victim buffer and a back-invalidate is queued in the same cycle as
       any forwarded snoop of that request would be.
   * - An eviction or downgrade update meets the stop's own allocation of the same line
     - Every eviction or downgrade of that line accepted before the stop's own
       ordered request enters the stop is cancelled, and so is one whose read
       has been made and whose write has not. A back-invalidate confirmation is
       never cancelled. An update accepted later may be
       applied before or after the allocation, so the filter may keep a line
       that the cluster has dropped; that costs one needless snoop, never a
       missed one.
   * - A lookup and a filter write meet on one bank
     - The lookup wins the port. The write waits in the pending-write buffer,
       which every lookup of the same set reads, so the lookup sees it.
   * - A snoop-out, pending-write, victim or update queue reaches its almost-full threshold,
       or an eviction or downgrade is refused its bank in three cycles in a row
     - The stop raises its hold request and the whole ring holds; queues keep
       draining, the refused update gets its bank, and the ring resumes without
       loss.
   * - The ring hold stops a lookup after its compare
     - The lookup keeps the hit, state and victim that its compare found.
       Updates applied during the hold, confirmations included, do not change
       them, so the hold costs at worst a needless snoop or back-invalidate.
       Its back-invalidate takes a victim-buffer entry that is free when it
       commits.
   * - An APB access meets a core reset
     - The APB slave sees the core domain's reset through a two-flop ``pclk``
       synchronizer. An access starts at the ``pclk`` edge that samples its
       setup phase (``apb_psel`` high, ``apb_penable`` low). From the second
       ``pclk`` edge after ``rst_n`` asserts until the second ``pclk`` edge
       after the core domain leaves reset, an access that starts completes
       with ``apb_pslverr`` and read data 0, and has no effect. An access that
       starts within two ``pclk`` edges of either end of that interval, or
       that is in flight when the core reset asserts, completes either
       normally or with ``apb_pslverr``. Its write may or may not take
       effect, and its read data is free. An access in flight when the core
       reset asserts that the slave has not answered (``apb_pready`` high)
       15 ns later is answered with ``apb_pslverr``; the master takes an
       answer at the ``pclk`` edge after ``apb_pready`` rises.
       The response pins change only at ``pclk`` edges, or fall when
       ``presetn`` asserts.

Filter rules
------------

The partial responses and snoops expose the filter's contents, so its rules
are part of the interface.

* Every stop looks up every ordered request. The owner writes its line into
  its filter for every request except a write back, and sets ``allocated``.
  Its ``snooped`` and ``unique_hit`` bits are always 0.
* Read shared asks for state shared, and read unique and make unique ask for
  unique. On a hit the written state is the higher of the held and the asked
  state.
* A line that misses goes to the lowest-numbered invalid way of its set. In a
  full set the victim is the way under the bank's rotating pointer, which is 0
  after reset and advances by one after each victim chosen in that bank.
* A snoop for a line that is both in the filter and in the victim buffer
  carries the filter's state.

Registers
---------

Registers are 32 bits wide at word-aligned APB addresses. ``apb_paddr[1:0]``
are ignored, so an unaligned address selects its word. Reserved bits read 0
and ignore writes. Unmapped addresses read 0 and ignore writes without an
error. Counters count up, wrap at 2\ :sup:`32`, and clear on any write.
The registers live in the core domain, so an APB reset alone keeps their
values.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4852_0100
     - block identifier and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - bit 0 ``order_enable``: when 0 the ordering point retries every
       request, so nothing new is ordered; bits 31:1 are reserved for later
       enables
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``ring_hold``; bits 6:1 in-flight entries (0 to 32); bits 14:7
       buffered entries (0 to 128)
   * - 0x010
     - ``ORDERED_COUNT``
     - RW
     - 0
     - requests ordered
   * - 0x014
     - ``RETRY_COUNT``
     - RW
     - 0
     - requests retried
   * - 0x018
     - ``HOLD_CYCLES``
     - RW
     - 0
     - cycles with ``ring_hold`` high
   * - 0x01C
     - ``MEM_STALL_CYCLES``
     - RW
     - 0
     - cycles with ``mem_req_valid`` high and ``mem_req_ready`` low
   * - 0x100 + 0x40 n + 0x00
     - ``STOP_CTRL``
     - RW
     - 0x0000_0001
     - stop ``n``, bit 0 ``inject_enable``: when 0 the stop injects no new
       requests; requests already in the ring are not affected
   * - 0x100 + 0x40 n + 0x04
     - ``STOP_STATUS``
     - RO
     - 0
     - bit 0 ``init_done``; bit 1 ``hold_request``; bits 7:2 snoop-out queue
       entries
   * - 0x100 + 0x40 n + 0x08
     - ``LOOKUP_COUNT``
     - RW
     - 0
     - ordered requests looked up
   * - 0x100 + 0x40 n + 0x0C
     - ``HIT_COUNT``
     - RW
     - 0
     - forwarded snoops queued
   * - 0x100 + 0x40 n + 0x10
     - ``BACK_INVAL_COUNT``
     - RW
     - 0
     - back-invalidates queued
   * - 0x100 + 0x40 n + 0x14
     - ``INJECT_COUNT``
     - RW
     - 0
     - requests injected
   * - 0x100 + 0x40 n + 0x18
     - ``HOLD_REQUEST_CYCLES``
     - RW
     - 0
     - cycles with this stop's hold request high, held cycles included

An APB access takes a few ``pclk`` cycles to cross into the core domain and
back, so ``apb_pready`` is low for a variable number of cycles. Accesses have no
side effect on reads.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` asserted
     - Every core-domain register clears at the next ``clk`` edge, and every
       cluster and memory-side ``valid`` and ``ready`` falls at once. Requests
       in the ring, the in-flight table and the buffer are lost; the cluster
       and the memory side must be reset with the core domain. APB accesses
       complete with ``apb_pslverr``, as the APB rules give.
   * - ``rst_n`` released
     - After the synchronizer's two cycles each stop writes every filter way
       invalid in 256 cycles. ``clusterN_req_ready`` and ``clusterN_upd_ready``
       stay low and the stop injects nothing until its sweep ends and
       ``STOP_STATUS.init_done`` is set. The first request presented after
       ``ready`` rises is accepted in that cycle.
   * - ``presetn`` asserted
     - The APB slave returns to idle and drives ``apb_pready`` and
       ``apb_pslverr`` low. An access in flight is abandoned; a write already
       handed to the core domain may or may not take effect. The core domain
       keeps running and keeps its registers.
   * - ``presetn`` released
     - After the synchronizer's two cycles the slave accepts the next access.

Scan chains
-----------

``scan_en`` high shifts every chain by one bit at each rising clock edge; both
clocks run at 10 ns in shift mode.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - ``4n`` to ``4n+3``
     - ``clk``
     - stop ``n``
   * - 16 to 19
     - ``clk``
     - the ordering point and top core-clock logic
   * - 20
     - ``pclk``
     - the APB slave

The reset and clock-domain synchronizers are not on any chain.

--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -428,8 +428,8 @@
 ----------
 
 The ECOs were reviewed in the same way, first as a plan (rows E) and then as
-written in the specification (rows R-E). Each row names the testbench run that
-covers it on the revision that the ECO makes.
+written in the specification (rows R-E). Each row names the testbench run or
+model that covers it on the revision that the ECO makes.
 
 .. list-table::
    :header-rows: 1
@@ -452,6 +452,58 @@
        loaded clusters, and the testbench prints them. The marked-slot rule
        that keeps 1.0 is recorded as not taken.
      - ``+test=eco1_rates`` (rates and shares of revisions B and C)
+   * - E2
+     - With the ECO 2 enable as a bit of ``CTRL``, which then reads 0x3 after
+       reset, software written for the base design writes ``CTRL`` with 0 and
+       then 1, and clears the enable. ``ID`` does not change.
+     - medium
+     - The enable is ``COLLISION_CTRL`` at 0x00C, a word that such software
+       never writes, and resets to 1. ``ID`` changes its revision to 0x0101.
+     - ``+test=registers`` (``ID`` and ``COLLISION_CTRL``)
+   * - E3
+     - Read R1 of line X is ordered at cycle *c*. Read R2 of X in the next slot
+       matches R1 in the output register and is retried.
+     - low
+     - The ownership rule and its enable apply to the output register's
+       compare too.
+     - ``+test=eco2_reads`` (two reads of one line in consecutive slots)
+   * - R-E1
+     - ``ownership_only`` = 1. Cluster 0 presents read shared of line X in
+       every cycle and fills six consecutive slots, and stop 2 fills the
+       seventh with a make unique of X. The make unique meets the reads and is
+       retried. The reads that stop 0 fills a lap later are ordered before the
+       earlier ones leave, so X never leaves the table and the make unique is
+       retried on every lap, while the interface promised that it waits only
+       until the first read leaves.
+     - high
+     - A waiting register of 44 flops (valid, owner, line) takes the first
+       ownership request retried for a collision. Every other request of its
+       line is then retried, and the waiting request is ordered on its first
+       pass after the requests of its line ordered before its first retry have
+       left the table. The register clears when that request is ordered, while
+       ``ownership_only`` is 0 and at core reset. Only one request waits at a
+       time. The interface states the bound and what it leaves unbounded.
+     - ``+test=eco2_writer`` (this trace); ``+test=eco2_reads`` (reads in
+       flight then an ownership request, ownership in flight then a read,
+       enable off and on with reads in flight, full table, core reset in
+       mid-traffic)
+   * - R-E2
+     - The ECO 2 rule had not been model-checked. The message model has one
+       in-flight entry, so no model reached two orders of one line, a read
+       beside a read or a write back, or the case of R-E1.
+     - medium
+     - The message model was extended for ECO 2 (Hatysa-RS specification,
+       Protocol models).
+     - message model
+   * - R-E3
+     - The base design documents ``ID`` only as the word 0x4852_0100, with no
+       field split, so a driver that compares the whole word rejects revision
+       C, which reads 0x4852_0101.
+     - low
+     - The interface and the integration notes state that bits 31:16 identify
+       the block and bits 15:0 the revision, and that software compares bits
+       31:16 alone to recognise the block.
+     - ``+test=registers`` (``ID``)
    * - R-E4
      - The ECO 1 section said that no register changes and that ``ID`` still
        reads 0x4852_0100, which holds for revision B only. Revision B also
@@ -463,6 +515,16 @@
        reads ``STOP_STATUS.stepping`` (bit 8, reserved in A) as 1, a constant
        in the stop's read data, so the top is not touched.
      - ``+test=registers`` (``STOP_STATUS`` of every stop)
+   * - R-E5
+     - The interface's Resets table said that every core-domain register
+       clears at a core reset, while ``COLLISION_CTRL`` resets to 1. A checker
+       that follows the table expects ``ownership_only`` = 0 after a core reset
+       alone, so that reads of one line are serialized.
+     - low
+     - The table says that every core-domain register returns to its reset
+       value.
+     - ``+test=registers`` (reset values); ``+test=eco2_reads`` (core reset
+       in mid-traffic)
    * - R-E6
      - ECO 1 defined a fill as an empty slot meeting an available request and
        said that the select depends on the phase alone. Built as written, a
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -154,7 +154,7 @@
 
 Software tells the revisions apart by two registers (Hatysa-RS interface,
 Registers). Revision B is the base design with ECO 1 in the ring stops, and its
-top is unchanged.
+top is unchanged. Revision C adds ECO 2 in the ordering point.
 
 .. list-table::
    :header-rows: 1
@@ -169,10 +169,18 @@
    * - B, ECO 1
      - 0x4852_0100
      - 1
+   * - C, ECO 1 and ECO 2
+     - 0x4852_0101
+     - 1
+
+``ID`` bits 31:16 identify the block and bits 15:0 its revision. Software
+recognises the block by comparing bits 31:16 alone. A driver written for
+revision A that compares all 32 bits rejects revision C and must be changed to
+compare bits 31:16 only.
 
 A driver or testbench that depends on the ordering rates reads
-``STOP_STATUS.stepping`` of any stop, because the rates of revision B differ
-from those of A (Hatysa-RS specification, Throughput).
+``STOP_STATUS.stepping`` of any stop, because the rates of revisions B and C
+differ from those of A (Hatysa-RS specification, Throughput).
 
 
 Outline and the notch
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -380,25 +380,67 @@
 Ordering and meeting cases
 --------------------------
 
-A request is ordered when it passes the ordering point in phase unordered and
-no in-flight entry has the same line address. Every stop then sees it, and the
-memory side receives it, in that one global order.
+A request is ordered when it passes the ordering point in phase unordered,
+collides with no earlier order that is still in flight, and no other ownership
+request of its line waits. It collides with an earlier order of the same line
+address when ``COLLISION_CTRL.ownership_only`` is clear, or when either of the
+two asks for ownership. Every stop then sees it, and the memory side receives
+it, in that one global order.
 
 .. list-table::
    :header-rows: 1
 
    * - Case
      - Outcome
-   * - Two clusters request the same line
+   * - Two clusters request the same line, and either request asks for
+       ownership or ``ownership_only`` is clear
      - The first to pass the ordering point is ordered. The other is retried:
        it stays in its slot, unordered, and meets the ordering point again on
        its next lap, ahead of its cluster's newer requests, until the first
        leaves the in-flight table.
        Which one passes first depends on slot positions, so the order between
        them is free.
+   * - Two clusters request the same line with read shared or write back, and
+       ``ownership_only`` is set
+     - Both are ordered as they pass the ordering point, in consecutive cycles
+       if their slots are consecutive. Which one passes first depends on slot
+       positions, so the order between them is free.
    * - One cluster sends two requests for the same line
-     - The second can be retried while the first is in flight, so the order
-       between them is free.
+     - The second can be retried while the first is in flight if either asks
+       for ownership or ``ownership_only`` is clear. Otherwise both are
+       ordered as they pass. The order between them is free.
+   * - A read unique or make unique is retried for a collision while
+       ``ownership_only`` is set and no other ownership request waits
+     - It becomes the waiting request. From the next cycle on, every other
+       request of its line is retried, whatever is in flight, until the
+       waiting request is ordered. It is ordered on its first pass at which
+       every request of its line ordered before its first retry has left the
+       in-flight table, ``CTRL.order_enable`` is set and the table has more
+       than 12 free entries. Reads of its line that keep arriving therefore
+       hold it back only until the reads already in flight have left.
+   * - An ownership request is retried for a collision while another waits
+     - Only one request waits at a time. The second is retried under the
+       collision rule, and waits in its turn from its first collision after
+       the first has been ordered. Which of several waits first depends on
+       slot positions and is free. A waiting request is known by its cluster
+       and by asking for ownership, so when one cluster has two ownership
+       requests of the waiting line, either can be ordered first.
+   * - Reads of a line meet ownership requests of that line from other
+       clusters, one after another
+     - Each read is retried while an ownership request of its line waits or
+       is in flight, and is ordered on its first pass after that. A read has
+       no bound of its own while other clusters keep sending ownership
+       requests of its line.
+   * - ``COLLISION_CTRL.ownership_only`` is written while requests of one line
+       are in flight
+     - The write takes effect at a core-clock edge before ``apb_pready`` of
+       the write, and every request that reaches the ordering point after that
+       edge is compared under the new value. Requests already ordered stay in
+       flight and complete. After a clear, every request of a line of which
+       several reads are in flight is retried until all of them have left the
+       table. A clear also ends a wait, and the request that waited is then
+       retried until its line has no entry in flight, like any other. Which
+       request is the first compared under the new value is free.
    * - One cluster sends requests for different lines while the table is
        nearly full
      - A retried request keeps its slot and meets the ordering point again a
@@ -498,8 +540,8 @@
    * - 0x000
      - ``ID``
      - RO
-     - 0x4852_0100
-     - block identifier and version
+     - 0x4852_0101
+     - block identifier (bits 31:16) and revision (bits 15:0), see below
    * - 0x004
      - ``CTRL``
      - RW
@@ -513,6 +555,11 @@
      - 0
      - bit 0 ``ring_hold``; bits 6:1 in-flight entries (0 to 32); bits 14:7
        buffered entries (0 to 128)
+   * - 0x00C
+     - ``COLLISION_CTRL``
+     - RW
+     - 0x0000_0001
+     - collision rule of the ordering point, see below
    * - 0x010
      - ``ORDERED_COUNT``
      - RW
@@ -575,6 +622,40 @@
 stop that fills only slots that arrive empty (Hatysa-RS specification, ECO 1),
 and 0 in the base design, in which the bit is reserved.
 
+``ID`` bits 31:16 identify the block (0x4852) and bits 15:0 its revision,
+which is 0x0101 in designs with ``COLLISION_CTRL`` and 0x0100 in those
+without it. Software recognises the block by comparing bits 31:16 alone.
+Software written for 0x4852_0100 that compares all 32 bits must be changed to
+compare bits 31:16 only.
+
+``COLLISION_CTRL`` has one field. Software written for revision 0x0100 never
+writes this word, so it runs with the field set.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Bits
+     - Field
+     - Access
+     - Reset
+     - Description
+   * - 0
+     - ``ownership_only``
+     - RW
+     - 1
+     - 1: a request is retried for an earlier order of its line only when
+       either of the two asks for ownership (read unique or make unique), so
+       read shared and write back requests of one line are ordered side by
+       side, and the first ownership request retried for a collision waits
+       (see Ordering and meeting cases). 0: every request that meets an
+       earlier order of its line is retried, and no request waits, as in
+       revision 0x0100.
+   * - 31:1
+     - reserved
+     - RO
+     - 0
+     - read 0, writes ignored
+
 An APB access takes a few ``pclk`` cycles to cross into the core domain and
 back, so ``apb_pready`` is low for a variable number of cycles. Accesses have no
 side effect on reads.
@@ -588,11 +669,12 @@
    * - Event
      - Outcome
    * - ``rst_n`` asserted
-     - Every core-domain register clears at the next ``clk`` edge, and every
-       cluster and memory-side ``valid`` and ``ready`` falls at once. Requests
-       in the ring, the in-flight table and the buffer are lost; the cluster
-       and the memory side must be reset with the core domain. APB accesses
-       complete with ``apb_pslverr``, as the APB rules give.
+     - Every core-domain register returns to its reset value at the next
+       ``clk`` edge, and every cluster and memory-side ``valid`` and ``ready``
+       falls at once. Requests in the ring, the in-flight table and the
+       buffer are lost; the cluster and the memory side must be reset with
+       the core domain. APB accesses complete with ``apb_pslverr``, as the
+       APB rules give.
    * - ``rst_n`` released
      - After the synchronizer's two cycles each stop writes every filter way
        invalid in 256 cycles. ``clusterN_req_ready`` and ``clusterN_upd_ready``
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -62,7 +62,9 @@
 2. **Ordering.** At the ordering point an unordered slot becomes ordered and
    takes an in-flight table entry. The ordering point leaves it unordered
    (a retry) when ``CTRL.order_enable`` is clear, when the table has too few
-   free entries, or when an in-flight entry holds the same line address.
+   free entries, when it collides with an earlier order of the same line
+   address, or when another ownership request of that line waits (see ECO 2:
+   reads of one line proceed).
 3. **Lap.** The ordered slot passes stops 3, 2, 1 and 0. Each stop, the owner
    included, looks it up. The owner allocates the line in its filter, and the
    other stops forward a snoop to their clusters on a hit.
@@ -433,7 +435,8 @@
      - Storage
      - Function
    * - ordering point
-     - input and output registers (both lanes), 10-stage delay line
+     - input and output registers (both lanes), 10-stage delay line, waiting
+       register
      - orders or retries each unordered slot, times the response capture
    * - in-flight table
      - 32 entries {valid, complete, owner, request, response}
@@ -454,7 +457,7 @@
      - ``pclk`` registers, two synchronizers
      - APB protocol and the crossing
    * - register block
-     - ``CTRL`` and four 32-bit counters
+     - ``CTRL``, ``COLLISION_CTRL`` and four 32-bit counters
      - top registers, configuration bus to the stops
    * - reset synchronizers
      - two ``reset_sync``
@@ -468,7 +471,8 @@
 all valid in-flight entries and with the new order still in the output
 register, which is written into the table at the following un-held edge. The
 slot becomes ordered when ``CTRL.order_enable`` is set, the table has more than
-L + ``RESPONSE_LAG`` = 12 free entries and no compare matches. Otherwise it
+L + ``RESPONSE_LAG`` = 12 free entries, no compare finds a collision and no
+other ownership request of its line waits, as ECO 2 defines them. Otherwise it
 stays unordered and ``RETRY_COUNT`` counts it. Other phases pass unchanged. The
 output register drives ``ring_req_out`` to ``u_stop3``, and the response output
 is zero.
@@ -1984,3 +1988,334 @@
 The models were not rerun for ECO 1. The rule only withholds fills, so every
 slot sequence of revision B is one that the message model reaches when the
 cluster's next request arrives later.
+
+
+ECO 2: reads of one line proceed
+--------------------------------
+
+ECO 2 changes the collision compare of the ordering point, so it is made in
+the top level of revision C, which keeps the stops of revision B. Reads of one
+line from several clusters are then ordered in consecutive slots, rather than
+one per response round trip. So that a stream of such reads can't hold off an
+ownership request of the line, the ordering point keeps one waiting ownership
+request, to which the other requests of its line yield.
+
+Rule
+~~~~
+
+An unordered slot meets an earlier order of the same line address in two
+places: a valid in-flight entry, completed or not, and the new order still in
+the output register. Such a match is a collision, and the slot is retried,
+when ``COLLISION_CTRL.ownership_only`` is clear or when either of the two
+requests asks for ownership (read unique or make unique). Read shared and write
+back do not ask for ownership, so while the bit is set they never collide with
+each other. The same rule applies to both compares. The other retry conditions
+(``CTRL.order_enable`` clear, too few free table entries) are unchanged, and
+Waiting ownership request adds one more.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 30 20 20
+
+   * - Slot
+     - Earlier order of the same line
+     - ``ownership_only`` = 1
+     - ``ownership_only`` = 0
+   * - read shared or write back
+     - read shared or write back
+     - ordered
+     - retried
+   * - read shared or write back
+     - read unique or make unique
+     - retried
+     - retried
+   * - read unique or make unique
+     - any
+     - retried
+     - retried
+
+A slot that matches several entries is retried if any one of them collides
+with it. Two reads of one line in consecutive slots are ordered in consecutive
+cycles, the second past the first in the output register.
+
+Waiting ownership request
+~~~~~~~~~~~~~~~~~~~~~~~~~
+
+Under the rule alone, reads of one line can keep that line in the table
+without a gap. Cluster 0 presents read shared of line X in every cycle, stop 0
+fills six consecutive slots with it, and stop 2 fills the seventh with a make
+unique of X. The reads are ordered, and the make unique meets them and is
+retried. Stop 0 refills the freed slots with reads of X that are ordered
+before the earlier ones leave the table, and the make unique is retried on
+every lap.
+
+The ordering point therefore keeps a waiting register of 44 bits (valid, owner
+and line address), clocked with the ring and reset with the core domain.
+
+* It is set when it is free, ``ownership_only`` is 1, and an unordered read
+  unique or make unique is retried with a collision in either compare. It
+  takes that slot's owner and line.
+* While it is set, every unordered slot of its line is retried, whatever the
+  table holds, unless the slot asks for ownership and its owner is the
+  register's owner. Such a slot is the waiting request. It is compared with
+  the table and the output register alone, because it would otherwise be
+  retried by its own register.
+* It is cleared when a slot of its line is ordered, which can only be a slot
+  that counts as the waiting request, and at every un-held edge while
+  ``ownership_only`` is 0.
+
+The waiting request is therefore ordered on its first pass of the ordering
+point at which every request of its line that was ordered before its first
+retry has left the in-flight table, ``CTRL.order_enable`` is set and the table
+has more than 12 free entries. No other request of its line is ordered in
+between, except as below for an owner with two ownership requests of the
+line. In the example, the reads ordered before the make unique's first
+retry leave the table about 12 cycles after their order while the memory side
+takes them, and the make unique is ordered on its next pass after that. The
+reads that were retried meanwhile then meet the make unique in the table and
+are retried until it leaves.
+
+The slot carries no name of its own, so its owner and type stand for it. When
+the owner has two ownership requests of the line in flight, either can be
+ordered first and clear the register. The other then meets it in the table and
+is retried, and waits in its turn.
+
+Only one request waits at a time. While the register is set, an ownership
+request of another line, or of the same line from another stop, follows the
+rule and takes the register at its first collision after the register has
+cleared. Which of several takes it first depends on slot positions and is
+free, and a request that does not hold the register has no bound of its own.
+Reads of a line yield to each ownership request of the line that waits, so
+they can be retried for as long as other clusters keep sending ownership
+requests of that line.
+
+While ``ownership_only`` is 0 the register stays clear, and every request of
+a line that meets an earlier order of it is retried, as in revision A.
+
+Compare
+~~~~~~~
+
+Each in-flight entry already stores its request, type included. The compare of
+each entry gains the term "the entry's type asks for ownership, or the slot's
+term is set", where the slot's term (``lookup_any_type``) is shared by all 32
+entries and is set when ``ownership_only`` is clear or the slot's type asks
+for ownership. The term comes from registers (the entries, the input register
+and the enable) and is ANDed with the 41-bit address match beside it, so the
+compare gains no level beyond its final AND. The bypass compare on the output
+register gains the same term with the output register's type.
+
+The waiting register adds one 41-bit compare of its line with the input
+register's. It starts from registers like the entry compares, is shallower
+than the table's compare and its 32-input OR, and joins the collision as one
+more input of the final OR. The owner and line load in every cycle in which
+the register is free and the input register holds an unordered ownership
+request, which is known from registers, so the collision drives only the
+valid bit and the ordering decision. The enable is one flop in the register
+block. Every new flop has the synchronous reset of the flops beside it.
+
+Enable and identification
+~~~~~~~~~~~~~~~~~~~~~~~~~
+
+``COLLISION_CTRL`` takes the word at 0x00C, which revisions A and B leave
+unmapped, and resets to 1. Software written for revision A writes ``CTRL`` and
+never this word, so it runs with the rule on. ``ID`` bits 31:16 identify the
+block (0x4852) and bits 15:0 its revision, which goes from 0x0100 to 0x0101 in
+revision C. Software recognises the block by bits 31:16 alone. Software written
+for revision A that compares all 32 bits with 0x4852_0100 must be changed to
+compare bits 31:16 only.
+
+A write to ``COLLISION_CTRL`` takes effect at the core-clock edge at which the
+register block performs it, before ``apb_pready`` of that write. Every slot
+compared after that edge uses the new value, and every slot compared before it
+uses the old one. Entries already in the table are not touched:
+
+* When the bit is cleared while several reads of one line are in flight, they
+  stay and complete normally. Every later request of that line, read or not,
+  is retried until all of them have left the table.
+* When the bit is set while a read of a line is in flight, the next read of
+  that line is ordered beside it, and a request for ownership is still
+  retried.
+* When the bit is cleared while an ownership request waits, the waiting
+  register clears at the next un-held edge, and the request is retried as in
+  revision A until its line has no entry in flight. Once the bit is set again,
+  the request waits again from its next collision on.
+
+No request is lost or ordered twice, and the memory side receives every
+request once, in global order. Which slot is the first to be compared under the
+new value is free, because the APB crossing takes a variable number of cycles.
+
+Effect on the stops and the memory side
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+Several reads of one line can now pass a stop in consecutive slots. When the
+owner of the first read allocates the line, that allocation is in the decision
+stage while the next lookup of the set is compared, and the compare overlays
+it (see Lookup pipeline). A second read of the same owner therefore finds the
+line in the way just written, and no second victim is chosen. A stop that has
+allocated the line for its own read forwards a read-shared snoop to its cluster
+for a later read of another cluster, as it does in revision A for a read
+ordered after the first has left the table. The memory side serves the
+requests of one line in global order, as before, and now receives reads of one
+line in consecutive words.
+
+``RETRY_COUNT`` counts the retries that remain, those of the waiting rule
+included. ECO 2 does not change the rates derived for ECO 1, which assume
+requests that do not collide.
+
+Protocol models
+~~~~~~~~~~~~~~~
+
+Two Murphi models check the ordering point of revision C with the message
+model's rules. Both have the stops of revision B, an in-flight table of two
+entries so that two orders of one line can be in flight together, the
+collision rule, the waiting register, and writes of ``ownership_only`` before
+any ring step. Each cluster has one request outstanding. Cluster 1 sends only
+read shared, and every other cluster sends read shared, read unique, make
+unique and write back and may drop a shared line without an update. ECO 2 adds
+both models to ``make model`` in the sources of revision C
+(``model/ring_messages_eco2.m`` and ``model/ring_readers_eco2.m``).
+
+.. list-table::
+   :header-rows: 1
+
+   * - Model
+     - Size
+     - States
+     - Time (4 threads)
+     - Result
+   * - ECO 2 message model
+     - two stops, two lines in one set of a one-way filter, an entry released
+       once the last stop has looked its request up
+     - 19,039,722
+     - 188 s
+     - no error
+   * - Reader-stream model
+     - three stops, one line, an entry released five ring steps after its
+       order
+     - 13,253,142
+     - 107 s
+     - no error
+
+The two-stop model keeps the message model's back-invalidation and victim
+buffer, so two orders of one line can be in flight while an allocation
+back-invalidates the other line. The reader-stream model has a third cluster,
+so that two clusters can keep reads of a line in flight while the third waits
+for ownership. An entry lives five ring steps there, which is between one and
+two laps like the 12 cycles of a table entry on the ring of seven, so an entry
+can meet the slot of a waiting request twice.
+
+Both models check the message model's properties (at most one unique holder,
+every cached line covered, current data for every read and upgrade, global
+order at every stop, every order on the ring until the last stop has seen it,
+and deadlock) and these:
+
+* No stop forwards a snoop of a later order to a cluster whose own request for
+  the line is still in the table when either of the two asks for ownership.
+  Such a snoop would spoil the fill of a request that the collision rule keeps.
+* The waiting register always names an ownership request that is unordered on
+  the ring.
+* No other request of a waiting line is ordered while the request waits.
+* The waiting request is retried only while an entry of its line is in flight
+  or the table is full, and at most once after the retry that made it wait.
+
+The models take a write back's data from its cluster when the memory side
+serves it, and a snoop's data as the cluster answers it. A cluster that has
+lost the line to a snoop since it sent the write back gives no data. They
+leave out a second outstanding request of one cluster, so they do not reach
+two ownership requests of one owner or the read stream of one cluster in R-E1,
+which the reader-stream model reaches with two reading clusters. They also
+leave out the core reset, ``CTRL.order_enable``, the output register's own
+compare (a new order is in the table at once), the lookup pipeline, bank
+arbitration and writes after the first.
+
+The models found the following:
+
+* The collision rule does not keep ownership and data on its own. With its
+  ownership terms taken out, so that nothing collides while ``ownership_only``
+  is set, both models still pass the message model's properties (12,959,678
+  and 19,430,730 states), because a cluster uses a spoiled fill once and the
+  memory side serves in global order after the snoop answers. What the rule
+  keeps is the fill of a request in flight, which the first check above
+  guards.
+* The waiting register must retry every other request of its line whatever the
+  table holds. If it retries them only while the line has an entry in flight,
+  a read that reaches the ordering point just after the last entry of its line
+  has left the table is ordered ahead of the waiting request. Two clusters that
+  read in turn then keep the ownership request retried for more than 30 passes.
+* A write back must carry no data once its cluster has answered a snoop that
+  took the line. The models give snoop data to the memory side as the cluster
+  answers, so with data as the cluster held it when it sent the write back, a
+  write back ordered after another cluster's read unique puts the old version
+  back over the new owner's, and a later read gets stale data. This also fails
+  with ``ownership_only`` held at 0, so it is a rule of revision A, which the
+  interface states among its cluster rules (Hatysa-RS interface, Cluster
+  rules).
+* While ``ownership_only`` is 0 no request waits, and an ownership request was
+  retried more than 30 times in the reader-stream model (9,606,060 states), as
+  in revision A.
+
+Each broken copy below failed as shown and gives a testbench case. A step is
+one ring step or one cluster or memory-side event, and the lengths are the
+shortest traces of a single-thread run of the reader-stream model unless the
+two-stop model is named.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Broken rule
+     - Model result
+     - Testbench case
+   * - the collision rule without its ownership terms
+     - a request in flight loses its fill to a later order (7 steps; 6 in the
+       two-stop model)
+     - ``+test=eco2_reads``: cluster 0's read unique of A is ordered and
+       cluster 1's read shared of A follows in the next slot. The read shared
+       must be retried until the read unique's entry has left the table, and
+       stop 0 must not snoop cluster 0 for it before then.
+   * - no waiting register
+     - a request is ordered ahead of the waiting request of its line (8 steps).
+       With that check off the retry bound fails (13 steps), and it still
+       fails with a bound of 30 (22,187,323 states).
+     - ``+test=eco2_writer``: cluster 1 reads A, cluster 0's read unique of A
+       is retried, and cluster 2's read shared of A reaches the ordering point
+       beside cluster 1's read. Cluster 2's read must be retried until cluster
+       0's request is ordered.
+   * - the register retries other requests of its line only while the line
+       has an entry in flight
+     - a request is ordered ahead of the waiting request of its line (10
+       steps). The retry bound fails too, also with a bound of 30 (21,605,616
+       states).
+     - ``+test=eco2_writer``: cluster 2's read unique of A waits behind cluster
+       0's read of A, and cluster 1's read of A reaches the ordering point just
+       after cluster 0's read has left the table. Cluster 1's read must be
+       retried, and cluster 2's request must be ordered on that pass.
+   * - every ownership request retried for a collision takes the register
+     - a waiting request is retried while its line is free (11 steps). The
+       bound of one more retry fails, and a bound of 30 holds (13,516,760
+       states).
+     - ``+test=eco2_writer``: while cluster 1's read of A is in flight,
+       clusters 0 and 2 send read unique of A in consecutive slots. The first
+       one retried must be ordered on its first pass after cluster 1's read
+       has left the table, and the second must wait for it.
+   * - the register retries its own request
+     - a waiting request is retried while its line is free (9 steps)
+     - the pass at which the waiting request is ordered, in the cases above
+   * - the register is not cleared when its request is ordered
+     - the waiting register names an unordered ownership request fails (9
+       steps)
+     - ``+test=eco2_writer``: after the waiting read unique of A has been
+       ordered and has left the table, a read of A must be ordered on its next
+       pass.
+   * - a write back carries the data that its cluster held when it sent it
+     - stale data: a reader gets an old version (29 steps)
+     - ``+test=write_back_race``, a case of revision A: cluster 0 holds A
+       unique, cluster 2's read unique of A is ordered, and cluster 0 sends a
+       write back of A before it takes cluster 2's snoop. The write back's
+       memory-side word must follow the read unique's and show stop 2's
+       ``snooped`` and ``unique_hit`` bits, it must carry no data, and cluster
+       1's later read shared of A must get cluster 2's data.
+
+The message model's own checks fail here as well: a cluster that takes snoops
+only with no request outstanding deadlocks (8 steps), and an owner that frees
+its ordered slot at its own stop fails the check that every order stays on the
+ring (5 steps).

--- a/designs/hatysa.json
+++ b/designs/hatysa.json
@@ -91,7 +91,7 @@
       "+test=random +seed=2",
       "+test=cancel",
       "+test=eco1_rates",
-      "+test=eco1_own_free"
+      "+test=eco1_own_free,eco2_reads,eco2_writer"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/hatysa_ref.sv
+++ b/tb/hatysa_ref.sv
@@ -92,6 +92,22 @@
     longint unsigned cycle;
   endclass
 
+  // Memory-side cycle and type of a recent request of one line
+  class line_order;
+    longint unsigned cycle;
+    bit ownership;
+    logic [1:0] owner;
+    logic [7:0] txn;
+  endclass
+
+  // Ownership request that must be ordered by a deadline
+  class waiting_request;
+    logic [1:0] owner;
+    logic [7:0] txn;
+    line_t line;
+    longint unsigned deadline;
+  endclass
+
   class ring_model;
 
     int errors;
@@ -124,9 +140,19 @@
     longint unsigned ambiguous_count;
     int last_order_tag;
 
-    // Memory-side cycle of each line's last ordered request, while the memory side never stalled
+    // Recent memory-side orders of each line, while the memory side never stalled
     bit memory_stalled;
-    longint unsigned line_out_cycle[line_t];
+    line_order line_orders[line_t][$];
+
+    // Collision rule: the value of COLLISION_CTRL.ownership_only, and the memory-side cycle up to which a change of
+    // it may still be seen either way
+    bit ownership_only;
+    bit rule_changing;
+    longint unsigned lenient_until;
+
+    // Ownership requests with a deadline, while waiting_bound is not 0
+    int waiting_bound;
+    waiting_request bounded[$];
 
     // Responses of the last ordered requests, for directed checks
     mem_req_t last_word;
@@ -136,6 +162,7 @@
       errors = 0;
       messages = 0;
       verbose = 0;
+      waiting_bound = 0;
       reset();
     endfunction
 
@@ -167,8 +194,12 @@
         update_count[s] = 0;
       end
       words.delete();
-      line_out_cycle.delete();
+      line_orders.delete();
       memory_stalled = 0;
+      ownership_only = 1;
+      rule_changing = 0;
+      lenient_until = 0;
+      bounded.delete();
       blocking_snoops = 0;
       ordered_count = 0;
       ambiguous_count = 0;
@@ -250,10 +281,86 @@
       record = new();
       record.request = request;
       record.cycle = cycle;
+      if (asks_ownership(request.req_type)) bound_ownership(cluster, request, cycle);
       outstanding[cluster][int'(request.txn_id)] = record;
       accepted_count[cluster]++;
     endfunction
 
+    // An ownership request becomes the waiting one at its first collision and is then ordered once the orders of its
+    // line already in flight have left. Give it a deadline when nothing else can come first: its cluster has nothing
+    // else outstanding and no other ownership request of its line is outstanding. Another ownership request of the
+    // line may take the waiting register first, so it ends the deadlines of that line.
+    function void bound_ownership(int cluster, request_t request, longint unsigned cycle);
+      bit alone = (outstanding[cluster].num() == 0);
+      for (int s = 0; s < STOP_COUNT; s++) begin
+        foreach (outstanding[s][txn]) begin
+          if (asks_ownership(outstanding[s][txn].request.req_type) && outstanding[s][txn].request.line_addr == request.line_addr) alone = 0;
+        end
+      end
+      for (int i = bounded.size() - 1; i >= 0; i--) begin
+        if (bounded[i].line == request.line_addr) bounded.delete(i);
+      end
+      if (alone && waiting_bound > 0 && ownership_only && !rule_changing && !memory_stalled) begin
+        waiting_request item = new();
+        item.owner = 2'(cluster);
+        item.txn = request.txn_id;
+        item.line = request.line_addr;
+        item.deadline = cycle + longint'(waiting_bound);
+        bounded.push_back(item);
+      end
+    endfunction
+
+    // Fail each bounded ownership request still outstanding past its deadline
+    function void tick(longint unsigned cycle);
+      for (int i = bounded.size() - 1; i >= 0; i--) begin
+        if (memory_stalled || rule_changing || !ownership_only) begin
+          bounded.delete(i);
+        end else if (cycle > bounded[i].deadline) begin
+          fail($sformatf("ownership request of cluster %0d txn %0d for line %h was not ordered within %0d cycles of its acceptance, although it was the only one of its line",
+                         bounded[i].owner, bounded[i].txn, bounded[i].line, waiting_bound));
+          bounded.delete(i);
+        end
+      end
+    endfunction
+
+    // A write of COLLISION_CTRL is seen at an edge inside the access, so accept either rule until its orders are out
+    function void begin_rule_change();
+      rule_changing = 1;
+    endfunction
+
+    function void end_rule_change(bit value, longint unsigned settled);
+      ownership_only = value;
+      rule_changing = 0;
+      lenient_until = settled;
+    endfunction
+
+    // Two orders of one line overlap in the table when they reach the memory side closer than a response round trip.
+    // They may overlap only when neither asks for ownership and the rule lets reads and write backs pass.
+    function void check_line_orders(mem_req_t word, longint unsigned cycle);
+      line_t line = word.request.line_addr;
+      bit ownership = asks_ownership(word.request.req_type);
+      bit reads_pass = ownership_only || rule_changing || cycle <= lenient_until;
+      line_order item;
+      if (line_orders.exists(line)) begin
+        for (int i = line_orders[line].size() - 1; i >= 0; i--) begin
+          line_order earlier = line_orders[line][i];
+          if (cycle - earlier.cycle >= longint'(RESPONSE_WINDOW)) begin
+            line_orders[line].delete(i);
+          end else if (ownership || earlier.ownership || !reads_pass) begin
+            fail($sformatf("two requests for line %h left %0d cycles apart, less than the %0d a response needs to return: cluster %0d txn %0d (ownership %0b) after cluster %0d txn %0d (ownership %0b), ownership_only %0b",
+                           line, cycle - earlier.cycle, RESPONSE_WINDOW, word.owner, word.request.txn_id, ownership,
+                           earlier.owner, earlier.txn, earlier.ownership, ownership_only));
+          end
+        end
+      end
+      item = new();
+      item.cycle = cycle;
+      item.ownership = ownership;
+      item.owner = word.owner;
+      item.txn = word.request.txn_id;
+      line_orders[line].push_back(item);
+    endfunction
+
     function bit is_outstanding(int cluster, logic [7:0] txn);
       return outstanding[cluster].exists(int'(txn));
     endfunction
@@ -348,12 +455,11 @@
         for (int s = 0; s < STOP_COUNT; s++) $display("TRACE   stop %0d may hold %b", s, possible(s, line, cycle, 0, 2'd0, 8'd0));
       end
 
-      // A request is ordered only after the previous one for its line has its response back
-      if (!memory_stalled && line_out_cycle.exists(line) && cycle - line_out_cycle[line] < longint'(RESPONSE_WINDOW)) begin
-        fail($sformatf("two requests for line %h left %0d cycles apart, less than the %0d a response needs to return",
-                       line, cycle - line_out_cycle[line], RESPONSE_WINDOW));
+      // Check the collision rule against the orders of the line still in flight
+      if (!memory_stalled) check_line_orders(word, cycle);
+      for (int i = bounded.size() - 1; i >= 0; i--) begin
+        if (bounded[i].owner == word.owner && bounded[i].txn == request.txn_id) bounded.delete(i);
       end
-      line_out_cycle[line] = cycle;
 
       // Check the order tag
       if (int'(word.order_tag) != int'(ordered_count % 16)) begin
--- a/tb/hatysa_tb.sv
+++ b/tb/hatysa_tb.sv
@@ -9,7 +9,7 @@
   localparam int READY_LIMIT = 270;
   localparam int SETTLE_CYCLES = 200;
   localparam int APB_TIMEOUT = 400;
-  localparam logic [31:0] ID_VALUE = 32'h4852_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4852_0101;
   localparam logic [31:0] STOP_STATUS_IDLE = 32'h0000_0101;
   localparam real PCLK_FIRST_RISE_NS = 1.7;
   localparam real PCLK_PERIOD_NS = 5.0;
@@ -18,6 +18,7 @@
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
+  localparam logic [11:0] ADDR_COLLISION = 12'h00C;
   localparam logic [11:0] ADDR_ORDERED = 12'h010;
   localparam logic [11:0] ADDR_RETRY = 12'h014;
   localparam logic [11:0] ADDR_HOLD = 12'h018;
@@ -178,6 +179,8 @@
   bit keep_order_enable = 0;
   bit split_pairs = 0;
   bit rate_reads = 0;
+  bit ownership_off = 0;
+  bit order_pause = 0;
   bit ignore_open_requests = 0;
   int give_up_checks = 0;
 
@@ -807,6 +810,11 @@
     end
   end
 
+  // Hold the model's ownership deadlines
+  always @(posedge clk) begin
+    if (rst_n) model.tick(cycle);
+  end
+
   // Memory side
   always @(posedge clk) begin
     mem_req_t word;
@@ -1214,6 +1222,11 @@
   // Entries in use at which the ordering point retries: all but the ring length plus the response lag
   localparam int RETRY_USED_LIMIT = 32 - (RING_LENGTH + RESPONSE_LAG);
 
+  // Cycles from taking the make unique of the writer run to the memory side: a lap to find an empty slot and one to
+  // reach the ordering point, where it is retried and waits; a response round trip until the reads ordered before it
+  // have left the table; a lap to its next pass; a response round trip to the memory side
+  localparam int WRITER_BOUND = 3 * RING_LENGTH + 2 * (RING_LENGTH + RESPONSE_OFFSET) + 4;
+
   bit status_watching = 0;
   int most_in_flight = 0;
 
@@ -2195,6 +2208,7 @@
     start_up();
     expect_register(ADDR_ID, ID_VALUE, "ID");
     expect_register(ADDR_CTRL, 32'h1, "CTRL");
+    expect_register(ADDR_COLLISION, 32'h1, "COLLISION_CTRL");
     expect_register(ADDR_STATUS, 32'h0, "STATUS");
     expect_register(ADDR_ORDERED, 32'h0, "ORDERED_COUNT");
     expect_register(ADDR_RETRY, 32'h0, "RETRY_COUNT");
@@ -2214,6 +2228,26 @@
     apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
     expect_register(ADDR_CTRL, 32'h1, "CTRL reserved bits");
 
+    // Write the collision rule, its reserved bits, and CTRL around it as base software does
+    $display("registers: COLLISION_CTRL and ID");
+    apb_read(ADDR_ID, value);
+    if (value[31:16] != 16'h4852) bench_fail($sformatf("ID %h does not identify the block in bits 31:16", value));
+    set_collision(32'hFFFF_FFFE);
+    expect_register(ADDR_COLLISION, 32'h0, "COLLISION_CTRL written with ownership_only 0 and the reserved bits 1");
+    apb_write(ADDR_CTRL, 32'h0);
+    apb_write(ADDR_CTRL, 32'h1);
+    expect_register(ADDR_COLLISION, 32'h0, "COLLISION_CTRL 0 after CTRL writes");
+    set_collision(32'hFFFF_FFFF);
+    expect_register(ADDR_COLLISION, 32'h1, "COLLISION_CTRL reserved bits");
+    expect_register(ADDR_CTRL, 32'h1, "CTRL after COLLISION_CTRL writes");
+    apb_write(ADDR_CTRL, 32'h0);
+    apb_write(ADDR_CTRL, 32'h1);
+    expect_register(ADDR_COLLISION, 32'h1, "COLLISION_CTRL 1 after CTRL writes");
+    set_collision(32'h0);
+    expect_register(ADDR_COLLISION, 32'h0, "COLLISION_CTRL written 0");
+    set_collision(32'h1);
+    expect_register(ADDR_COLLISION, 32'h1, "COLLISION_CTRL written 1");
+
     // Check that stepping stays 1 in every stop whatever is written
     for (int s = 0; s < STOP_COUNT; s++) begin
       apb_write(stop_register(s, OFFSET_STOP_STATUS), (s % 2 == 0) ? 32'h0 : 32'hFFFF_FFFF);
@@ -2227,7 +2261,7 @@
     end
     for (int i = 0; i < 7; i++) begin
       logic [11:0] unmapped;
-      unmapped = (i == 0) ? 12'h00C : (i == 1) ? 12'h020 : (i == 2) ? 12'h0FC : (i == 3) ? 12'h11C :
+      unmapped = (i == 0) ? 12'h024 : (i == 1) ? 12'h020 : (i == 2) ? 12'h0FC : (i == 3) ? 12'h11C :
                  (i == 4) ? 12'h13C : (i == 5) ? 12'h200 : 12'hFFC;
       apb_write(unmapped, 32'hA5A5_A5A5);
       expect_register(unmapped, 32'h0, "unmapped address");
@@ -4019,6 +4053,411 @@
     reset_rates();
   endtask
 
+  // Write COLLISION_CTRL and tell the model, which accepts either rule while the write's orders come out
+  localparam int RULE_SETTLE = 40;
+
+  task automatic set_collision(input logic [31:0] value);
+    model.begin_rule_change();
+    apb_write(ADDR_COLLISION, value);
+    model.end_rule_change(value[0], cycle + RULE_SETTLE);
+  endtask
+
+  // Start an ECO 2 case from reset. With +ownership_off the rule is cleared, so that the checks that reads of one
+  // line proceed together must fail.
+  localparam int WAITING_BOUND = 128;
+
+  task automatic eco2_start();
+    #0.3;
+    start_up();
+    model.waiting_bound = WAITING_BOUND;
+    clear_on_request();
+  endtask
+
+  task automatic clear_on_request();
+    if (ownership_off) set_collision(32'h0);
+  endtask
+
+  // Wait, and with +order_pause clear order_enable meanwhile, which the checks that count on ordering must catch
+  task automatic pause_ordering(input int count);
+    if (order_pause) apb_write(ADDR_CTRL, 32'h0);
+    wait_cycles(count);
+    if (order_pause) apb_write(ADDR_CTRL, 32'h1);
+  endtask
+
+  // Memory-side cycles and types of the logged words of one line
+  task automatic line_words(input line_t line, output longint unsigned cycles [$], output bit ownership [$], output int owners [$]);
+    cycles.delete();
+    ownership.delete();
+    owners.delete();
+    foreach (word_log[i]) begin
+      if (word_log[i].request.line_addr == line) begin
+        cycles.push_back(word_log_cycle[i]);
+        ownership.push_back(asks_ownership(word_log[i].request.req_type));
+        owners.push_back(int'(word_log[i].owner));
+      end
+    end
+  endtask
+
+  task automatic start_log();
+    word_log.delete();
+    word_log_cycle.delete();
+    word_log_on = 1;
+  endtask
+
+  // Orders that leave the table one after another reach the memory side at least a response round trip apart. An
+  // order retried for the last one ends its wait at its first pass after that one has left, within one more lap.
+  localparam int SERIAL_GAP = RING_LENGTH + RESPONSE_OFFSET;
+  localparam int FIRST_PASS_GAP = SERIAL_GAP + RING_LENGTH + 2;
+
+  // Several reads of one line in flight, then an ownership request that is retried until the last read leaves
+  task automatic reads_then_ownership();
+    logic [31:0] retries_first;
+    logic [31:0] retries_last;
+    clear_on_request();
+    apb_read(ADDR_RETRY, retries_first);
+    for (int k = 0; k < STOP_COUNT; k++) begin
+      line_t line = make_line(32'h00A1_0000 + 32'(k), 9'h021 + 9'(2 * k));
+      req_type_t kind = (k % 2 == 0) ? REQ_READ_UNIQUE : REQ_MAKE_UNIQUE;
+      longint unsigned cycles [$];
+      bit ownership [$];
+      int owners [$];
+      longint unsigned first_read = 0;
+      longint unsigned last_read = 0;
+      longint unsigned writer_cycle = 0;
+      start_log();
+
+      // With +split_pairs the reads go to other lines, so that the ownership request is not retried
+      for (int r = 1; r < STOP_COUNT; r++) send((k + r) % STOP_COUNT, split_pairs ? line ^ line_t'(r * 256) : line, REQ_READ_SHARED);
+      wait_cycles(3 + k);
+      send(k, line, kind);
+      pause_ordering(30);
+      wait_idle(3000, $sformatf("reads then %s", kind.name()));
+      word_log_on = 0;
+      line_words(line, cycles, ownership, owners);
+      foreach (cycles[i]) begin
+        if (ownership[i]) writer_cycle = cycles[i];
+        else begin
+          if (first_read == 0) first_read = cycles[i];
+          last_read = cycles[i];
+        end
+      end
+      $display("  line %h: reads of clusters %0d %0d %0d at the memory side over %0d cycles, %s of cluster %0d %0d cycles after the last",
+               line, (k + 1) % STOP_COUNT, (k + 2) % STOP_COUNT, (k + 3) % STOP_COUNT, last_read - first_read, kind.name(), k, writer_cycle - last_read);
+      if (cycles.size() != STOP_COUNT) bench_fail($sformatf("%0d requests of line %h reached the memory side, expected %0d", cycles.size(), line, STOP_COUNT));
+      if (last_read - first_read > longint'(RING_LENGTH)) bench_fail($sformatf("three reads of line %h sent together reached the memory side over %0d cycles, not side by side within one lap", line, last_read - first_read));
+      if (writer_cycle < last_read + longint'(SERIAL_GAP)) bench_fail($sformatf("%s of line %h reached the memory side %0d cycles after the last read, before that read could leave the table", kind.name(), line, longint'(writer_cycle) - longint'(last_read)));
+      if (writer_cycle > last_read + longint'(FIRST_PASS_GAP)) bench_fail($sformatf("%s of line %h reached the memory side %0d cycles after the last read, later than its first pass after the read left", kind.name(), line, writer_cycle - last_read));
+    end
+    apb_read(ADDR_RETRY, retries_last);
+    $display("  RETRY_COUNT %0d for %0d ownership requests sent behind reads", retries_last - retries_first, STOP_COUNT);
+    if (retries_last - retries_first < STOP_COUNT) bench_fail($sformatf("RETRY_COUNT grew by %0d for %0d ownership requests that met reads in flight", retries_last - retries_first, STOP_COUNT));
+  endtask
+
+  // An ownership request in flight, then reads and a write back of its line from stops farther from the ordering point
+  task automatic ownership_then_reads();
+    logic [31:0] retries_first;
+    logic [31:0] retries_last;
+    clear_on_request();
+    apb_read(ADDR_RETRY, retries_first);
+    for (int k = 0; k < 4; k++) begin
+      int writer = k / 2;
+      line_t line = make_line(32'h00A2_0000 + 32'(k), 9'h031 + 9'(2 * k));
+      longint unsigned cycles [$];
+      bit ownership [$];
+      int owners [$];
+      longint unsigned first_other = 0;
+      longint unsigned last_other = 0;
+      longint unsigned writer_cycle = 0;
+      start_log();
+      // With +split_pairs the read unique goes to another line, so that the reads are not retried
+      send(writer, split_pairs ? line ^ 41'h100 : line, REQ_READ_UNIQUE);
+      wait_cycles(1 + k % 2);
+      for (int r = writer + 1; r < STOP_COUNT; r++) send(r, line, (r == STOP_COUNT - 1) ? REQ_WRITE_BACK : REQ_READ_SHARED);
+      wait_idle(3000, "read unique then reads");
+      word_log_on = 0;
+      line_words(line, cycles, ownership, owners);
+      foreach (cycles[i]) begin
+        if (ownership[i]) writer_cycle = cycles[i];
+        else begin
+          if (first_other == 0) first_other = cycles[i];
+          last_other = cycles[i];
+        end
+      end
+      $display("  line %h: read unique of cluster %0d, then %0d reads and write backs %0d to %0d cycles after it at the memory side",
+               line, writer, STOP_COUNT - 1 - writer, first_other - writer_cycle, last_other - writer_cycle);
+      if (cycles.size() != STOP_COUNT - writer) bench_fail($sformatf("%0d requests of line %h reached the memory side, expected %0d", cycles.size(), line, STOP_COUNT - writer));
+      if (first_other < writer_cycle + longint'(SERIAL_GAP)) bench_fail($sformatf("a read of line %h reached the memory side %0d cycles after the read unique in flight", line, longint'(first_other) - longint'(writer_cycle)));
+      if (last_other > writer_cycle + longint'(FIRST_PASS_GAP)) bench_fail($sformatf("the reads of line %h retried for a read unique reached the memory side %0d cycles after it, later than their first pass after it left", line, last_other - writer_cycle));
+    end
+    apb_read(ADDR_RETRY, retries_last);
+    $display("  RETRY_COUNT %0d for reads sent behind read uniques", retries_last - retries_first);
+    if (retries_last - retries_first < 4) bench_fail($sformatf("RETRY_COUNT grew by %0d for reads that met a read unique in flight", retries_last - retries_first));
+  endtask
+
+  // A read unique alone in the table is its oldest entry when a read of its line meets it. Three orders a try
+  // move the table's pointers by three entries, so that over 32 tries the read unique stands in every entry.
+  localparam int SWEEP_TRIES = 34;
+
+  task automatic entry_sweep();
+    line_t lines [SWEEP_TRIES];
+    longint unsigned cycles [$];
+    bit ownership [$];
+    int owners [$];
+    clear_on_request();
+    start_log();
+    for (int k = 0; k < SWEEP_TRIES; k++) begin
+      lines[k] = make_line(32'h00A7_0000 + 32'(k), 9'h0A1 + 9'(2 * k));
+      send(0, lines[k], REQ_READ_UNIQUE);
+      wait_cycles(3);
+      send(3, lines[k], REQ_READ_SHARED);
+      send(2, make_line(32'h00A7_1000 + 32'(k), 9'h0A0 + 9'(2 * k)), REQ_READ_SHARED);
+      wait_cycles(60);
+    end
+    wait_idle(5000, "entry sweep");
+    word_log_on = 0;
+    for (int k = 0; k < SWEEP_TRIES; k++) begin
+      line_words(lines[k], cycles, ownership, owners);
+      if (cycles.size() != 2 || !ownership[0] || cycles[1] - cycles[0] < SERIAL_GAP) begin
+        bench_fail($sformatf("try %0d: the read of line %h reached the memory side %0d cycles after the read unique in flight (%0d words, read unique first %0b)",
+                             k, lines[k], cycles[cycles.size() - 1] - cycles[0], cycles.size(), ownership[0]));
+      end
+    end
+  endtask
+
+  // Two requests of one line that leave ownership alone, in consecutive slots from an idle ring
+  task automatic consecutive_reads();
+    int firsts [4] = '{1, 0, 2, 3};
+    int seconds [4] = '{0, 0, 1, 2};
+    req_type_t first_kinds [4] = '{REQ_READ_SHARED, REQ_READ_SHARED, REQ_WRITE_BACK, REQ_READ_SHARED};
+    req_type_t second_kinds [4] = '{REQ_READ_SHARED, REQ_READ_SHARED, REQ_READ_SHARED, REQ_WRITE_BACK};
+    for (int k = 0; k < 4; k++) begin
+      line_t line = make_line(32'h00A3_0000 + 32'(k), 9'h041 + 9'(2 * k));
+      longint unsigned cycles [$];
+      bit ownership [$];
+      int owners [$];
+      start_log();
+      send(firsts[k], line, first_kinds[k]);
+      send(seconds[k], line, second_kinds[k]);
+      wait_idle(3000, "consecutive reads");
+      word_log_on = 0;
+      line_words(line, cycles, ownership, owners);
+      $display("  line %h: %s of cluster %0d and %s of cluster %0d at the memory side %0d cycles apart",
+               line, first_kinds[k].name(), firsts[k], second_kinds[k].name(), seconds[k], cycles[cycles.size() - 1] - cycles[0]);
+      if (cycles.size() != 2 || cycles[1] - cycles[0] != 1) begin
+        bench_fail($sformatf("two requests of line %h in consecutive slots, neither asking for ownership, gave %0d words %0d cycles apart, expected 2 words 1 cycle apart",
+                             line, cycles.size(), cycles[cycles.size() - 1] - cycles[0]));
+      end
+    end
+  endtask
+
+  // Reads of one line in flight while the rule is cleared and set again, with an ownership request waiting among them
+  task automatic rule_toggle();
+    line_t line = make_line(32'h00A4_0000, 9'h051);
+    longint unsigned cycles [$];
+    bit ownership [$];
+    int owners [$];
+    int clear_orders = 0;
+    longint unsigned cleared;
+    longint unsigned set_again;
+    $display("eco2 reads: COLLISION_CTRL cleared and set with reads of one line in flight");
+    start_log();
+    for (int i = 0; i < 12; i++) begin
+      for (int c = 1; c < STOP_COUNT; c++) send(c, line, REQ_READ_SHARED);
+    end
+    wait_cycles(20);
+    send(0, line, REQ_MAKE_UNIQUE);
+    wait_cycles(10);
+    set_collision(32'h0);
+    cleared = cycle + RULE_SETTLE;
+    pause_ordering(150);
+    set_again = cycle;
+    set_collision(32'h1);
+    wait_idle(5000, "rule cleared and set");
+    word_log_on = 0;
+    line_words(line, cycles, ownership, owners);
+    foreach (cycles[i]) begin
+      if (cycles[i] <= cleared || cycles[i] >= set_again) continue;
+      clear_orders++;
+      if (i > 0 && cycles[i - 1] > cleared && cycles[i] - cycles[i - 1] < SERIAL_GAP) begin
+        bench_fail($sformatf("requests of line %h reached the memory side %0d cycles apart while the rule was clear", line, cycles[i] - cycles[i - 1]));
+      end
+    end
+    $display("  %0d requests of line %h at the memory side, %0d of them while the rule was clear", cycles.size(), line, clear_orders);
+    if (clear_orders < 2) bench_fail($sformatf("%0d requests of line %h ordered in the %0d cycles with the rule clear, too few to check their spacing", clear_orders, line, set_again - cleared));
+
+    // Reads of one line pass each other again once the rule is set
+    consecutive_reads();
+  endtask
+
+  // The in-flight table fills with reads of one line behind a full buffer, and an ownership request waits
+  task automatic full_table();
+    logic [31:0] value;
+    line_t line = make_line(32'h00A5_0000, 9'h061);
+    int waited = 0;
+    $display("eco2 reads: reads of one line fill the in-flight table behind a stalled memory side");
+    clear_on_request();
+    mem_blocked = 1;
+    stream(1, 41'h0_0A60_0000, 134, 1, REQ_READ_SHARED);
+    do begin
+      wait_cycles(16);
+      apb_read(ADDR_STATUS, value);
+      waited++;
+    end while (value[14:7] != 128 && waited < 100);
+    wait_until_quiet(1);
+    wait_cycles(40);
+    apb_read(ADDR_STATUS, value);
+    $display("  STATUS %h: in-flight %0d, buffered %0d before the reads", value, value[6:1], value[14:7]);
+    for (int i = 0; i < 6; i++) begin
+      for (int c = 0; c < STOP_COUNT; c++) if (c != 1) send(c, line, REQ_READ_SHARED);
+    end
+    wait_cycles(60);
+    apb_read(ADDR_STATUS, value);
+    $display("  STATUS %h: in-flight %0d, buffered %0d with 18 reads of line %h sent", value, value[6:1], value[14:7], line);
+    if (value[6:1] != RETRY_USED_LIMIT) bench_fail($sformatf("STATUS %h: %0d in-flight entries with reads of one line behind a full buffer, expected the %0d that the retry threshold allows", value, value[6:1], RETRY_USED_LIMIT));
+    send(1, line, REQ_MAKE_UNIQUE);
+    wait_cycles(60);
+    mem_blocked = 0;
+    wait_idle(5000, "full table");
+  endtask
+
+  // Wait until a cluster has handed over every request
+  task automatic wait_until_quiet(input int c);
+    int waited = 0;
+    while ((request_queue[c].size() > 0 || req_valid[c]) && waited < 5000) begin
+      @(posedge clk);
+      waited++;
+    end
+  endtask
+
+  // Core reset with an ownership request waiting, then with the rule cleared; the first requests after each reset
+  // are reads of that line, which must pass each other under the reset rule
+  task automatic reset_cases();
+    line_t line = make_line(32'h00A6_0000, 9'h071);
+    logic [31:0] rdata;
+    bit error;
+    bit done;
+    for (int variant = 0; variant < 2; variant++) begin
+      longint unsigned cycles [$];
+      bit ownership [$];
+      int owners [$];
+      if (variant == 0) $display("eco2 reads: core reset with a make unique waiting behind a read stream");
+      else begin
+        $display("eco2 reads: core reset with COLLISION_CTRL cleared");
+        set_collision(32'h0);
+      end
+      for (int i = 0; i < 60; i++) send(0, line, REQ_READ_SHARED);
+      wait_cycles(20);
+      send(2, line, REQ_MAKE_UNIQUE);
+      for (int c = 1; c < STOP_COUNT; c++) stream(c, 41'h0_0A70_0000 + line_t'(variant * 4 + c) * 41'h100, 30, 1, REQ_READ_SHARED);
+      wait_until_quiet(2);
+      wait_cycles(6);
+      forever begin
+        @(posedge clk);
+        #0.1;
+        if (req_valid[0] && req_ready[0]) break;
+      end
+      #0.2;
+      rst_n = 1'b0;
+      $display("  rst_n asserted at %0t", $realtime);
+      wait_cycles(40);
+
+      // Offer two reads of the line before ready rises
+      for (int c = 0; c < STOP_COUNT; c++) first_accept_cycle[c] = 0;
+      default_behaviour();
+      #0.37;
+      send(1, line, REQ_READ_SHARED);
+      send(0, line, REQ_READ_SHARED);
+      rst_n = 1'b1;
+      fork
+        begin
+          apb_access(1'b0, ADDR_COLLISION, '0, rdata, error, done);
+          if (!done || (!error && rdata !== 32'h1) || (error && rdata !== 32'h0)) begin
+            bench_fail($sformatf("APB read of COLLISION_CTRL just after rst_n release gave pslverr %0b data %h", error, rdata));
+          end
+        end
+        wait_ready();
+      join
+      start_log();
+      wait_cycles(2);
+      for (int c = 0; c < 2; c++) begin
+        if (first_accept_cycle[c] != first_ready_cycle[c]) begin
+          bench_fail($sformatf("cluster %0d request offered before ready rose was accepted at cycle %0d, ready rose at %0d", c, first_accept_cycle[c], first_ready_cycle[c]));
+        end
+      end
+      expect_register(ADDR_COLLISION, 32'h1, "COLLISION_CTRL after the core reset");
+      wait_idle(3000, "reads after the core reset");
+      word_log_on = 0;
+      line_words(line, cycles, ownership, owners);
+      $display("  reads of line %h after the reset at the memory side %0d cycles apart", line, cycles[cycles.size() - 1] - cycles[0]);
+      if (cycles.size() != 2 || cycles[1] - cycles[0] != 1) begin
+        bench_fail($sformatf("two reads of line %h offered before ready rose gave %0d words %0d cycles apart, expected 2 words 1 cycle apart", line, cycles.size(), cycles[cycles.size() - 1] - cycles[0]));
+      end
+    end
+  endtask
+
+  task automatic run_eco2_reads();
+    $display("eco2 reads: requests of one line under the ECO 2 rule");
+    eco2_start();
+    $display("eco2 reads: reads of one line in flight, then an ownership request");
+    reads_then_ownership();
+    $display("eco2 reads: an ownership request in flight, then reads");
+    ownership_then_reads();
+    $display("eco2 reads: two requests without ownership in consecutive slots");
+    consecutive_reads();
+    $display("eco2 reads: a read meets a read unique in every entry of the in-flight table");
+    entry_sweep();
+    rule_toggle();
+    reset_cases();
+    full_table();
+  endtask
+
+  // The make unique of cluster 2 behind a read stream of its line from cluster 0, with swept offsets. It waits from its
+  // first retry, and is ordered once the reads ordered before that retry have left the table.
+  localparam int WRITER_TRIES = 8;
+
+  task automatic run_eco2_writer();
+    longint unsigned worst = 0;
+    $display("eco2 writer: a make unique of cluster 2 behind a read stream of its line from cluster 0");
+    eco2_start();
+    for (int k = 0; k < WRITER_TRIES; k++) begin
+      line_t line = make_line(32'h00B1_0000 + 32'(k), 9'h081 + 9'(2 * k));
+      longint unsigned cycles [$];
+      bit ownership [$];
+      int owners [$];
+      longint unsigned accepted;
+      longint unsigned writer_cycle = 0;
+      int reads_before = 0;
+      int waited = 0;
+      start_log();
+      for (int i = 0; i < 80; i++) send(0, line, REQ_READ_SHARED);
+      wait_cycles(k);
+      request_cycle_of[2].delete(line);
+      response_of[2].delete(line);
+      send(2, line, REQ_MAKE_UNIQUE);
+      while (!request_cycle_of[2].exists(line)) @(posedge clk);
+      accepted = request_cycle_of[2][line];
+
+      pause_ordering(100);
+      while (!response_of[2].exists(line) && waited < 3000) begin
+        @(posedge clk);
+        waited++;
+      end
+      wait_idle(5000, $sformatf("writer try %0d", k));
+      word_log_on = 0;
+      line_words(line, cycles, ownership, owners);
+      foreach (cycles[i]) begin
+        if (ownership[i]) writer_cycle = cycles[i];
+        else if (writer_cycle == 0) reads_before++;
+      end
+      $display("  try %0d: make unique taken at cycle %0d, at the memory side %0d cycles later behind %0d of the reads", k, accepted, writer_cycle - accepted, reads_before);
+      if (writer_cycle != 0 && writer_cycle - accepted > worst) worst = writer_cycle - accepted;
+      if (writer_cycle == 0 || writer_cycle - accepted > WRITER_BOUND) begin
+        bench_fail($sformatf("try %0d: the make unique of line %h was not at the memory side within the %0d cycles its wait allows (%0d)", k, line, WRITER_BOUND, writer_cycle - accepted));
+      end
+    end
+    $display("FIGURE eco2_writer_wait_cycles %0d", worst);
+  endtask
+
   // Case: an eviction or a downgrade whose compare meets an allocation of the same set in the decision stage. The
   // allocation takes the way of the updated line, so only the overlay shows the compare that the line is gone.
   localparam int OVERLAY_OFFSETS = 14;
@@ -4266,6 +4705,18 @@
     current_test = -1;
   end
 
+  initial forever begin
+    wait (current_test == 29);
+    run_eco2_reads();
+    current_test = -1;
+  end
+
+  initial forever begin
+    wait (current_test == 30);
+    run_eco2_writer();
+    current_test = -1;
+  end
+
   // Watchdog
   initial begin
     #80000;
@@ -4319,6 +4770,8 @@
     if ($test$plusargs("keep_order_enable")) keep_order_enable = 1;
     if ($test$plusargs("split_pairs")) split_pairs = 1;
     if ($test$plusargs("rate_reads")) rate_reads = 1;
+    if ($test$plusargs("ownership_off")) ownership_off = 1;
+    if ($test$plusargs("order_pause")) order_pause = 1;
 
     // Run each test of a comma-separated list, each from its own reset
     begin
@@ -4364,6 +4817,8 @@
           "update_overlay": test_number = 26;
           "eco1_rates": test_number = 27;
           "eco1_own_free": test_number = 28;
+          "eco2_reads": test_number = 29;
+          "eco2_writer": test_number = 30;
           default: bench_fail($sformatf("unknown test %s", tests[t]));
         endcase
         if (test_number >= 0) begin

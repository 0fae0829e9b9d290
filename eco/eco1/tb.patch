--- a/designs/hatysa.json
+++ b/designs/hatysa.json
@@ -81,17 +81,17 @@
     "inc": [],
     "plusargs": [
       "+test=workload",
-      "+test=stall,stall_bubble",
-      "+test=bank_budget",
-      "+test=share",
-      "+test=core_reset,update_starve",
+      "+test=stall,bank_budget,stall_bubble",
+      "+test=share,core_reset,update_starve",
       "+test=apb_reset,alloc_window,confirm_leak,fill_overtake,hold_capture,evict_race,victim_entries,evict_pending,victim_unique,victim_lines,apb_core_reset,write_back_race",
       "+test=victim,victim_behind,victim_hold",
       "+test=hold,update_overlay",
       "+test=registers",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=cancel"
+      "+test=cancel",
+      "+test=eco1_rates",
+      "+test=eco1_own_free"
     ]
   },
   "spec": "doc/plan.rst",
--- a/designs/ring_stop.json
+++ b/designs/ring_stop.json
@@ -59,17 +59,17 @@
     "instance": "dut.u_stop0",
     "plusargs": [
       "+test=workload",
-      "+test=stall,stall_bubble",
-      "+test=bank_budget",
-      "+test=share",
-      "+test=core_reset,update_starve",
+      "+test=stall,bank_budget,stall_bubble",
+      "+test=share,core_reset,update_starve",
       "+test=apb_reset,alloc_window,confirm_leak,fill_overtake,hold_capture,evict_race,victim_entries,evict_pending,victim_unique,victim_lines,write_back_race",
       "+test=victim,victim_behind,victim_hold",
       "+test=hold,update_overlay",
       "+test=registers",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=cancel"
+      "+test=cancel",
+      "+test=eco1_rates",
+      "+test=eco1_own_free"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/hatysa_tb.sv
+++ b/tb/hatysa_tb.sv
@@ -10,6 +10,7 @@
   localparam int SETTLE_CYCLES = 200;
   localparam int APB_TIMEOUT = 400;
   localparam logic [31:0] ID_VALUE = 32'h4852_0100;
+  localparam logic [31:0] STOP_STATUS_IDLE = 32'h0000_0101;
   localparam real PCLK_FIRST_RISE_NS = 1.7;
   localparam real PCLK_PERIOD_NS = 5.0;
 
@@ -174,6 +175,9 @@
   longint unsigned offer_cycle [STOP_COUNT];
   bit evict_outstanding = 0;
   bit pslverr_from_reset = 0;
+  bit keep_order_enable = 0;
+  bit split_pairs = 0;
+  bit rate_reads = 0;
   bit ignore_open_requests = 0;
   int give_up_checks = 0;
 
@@ -184,6 +188,9 @@
   longint unsigned ordered_by_owner [STOP_COUNT];
   longint unsigned stall_cycles = 0;
   logic [RESPONSE_WIDTH-1:0] response_of [STOP_COUNT][line_t];
+  bit word_log_on = 0;
+  mem_req_t word_log [$];
+  longint unsigned word_log_cycle [$];
   longint unsigned word_cycle_of [STOP_COUNT][line_t];
 
   // Lines each cluster holds, and the fills it still waits for
@@ -814,6 +821,10 @@
         response_of[word.owner][word.request.line_addr] = word.response;
         word_cycle_of[word.owner][word.request.line_addr] = cycle;
         check_holders(word);
+        if (word_log_on) begin
+          word_log.push_back(word);
+          word_log_cycle.push_back(cycle);
+        end
         model.ordered_observed(word, cycle);
         fill_ordered(int'(word.owner), word.request.txn_id);
         request_taken(word);
@@ -1174,6 +1185,7 @@
     wait_cycles(30);
     measure(2000, count);
     $display("FIGURE ordered_per_kcycle %0d", count * 1000 / 2000);
+    check_rate("cluster 0 stream", real'(count) * 1000.0 / 2000.0, 1000.0 * expected_rate(4'b0001));
 
     // Measure again once every set is full and each request back-invalidates
     while (ordered_seen < 2100) @(posedge clk);
@@ -1870,11 +1882,19 @@
           request_queue[owner][0] = head;
         end
         response_of[reader].delete(line);
+        response_of[owner].delete(line);
+
+        // Send the ownership read once the reallocation has reached the memory side, so that it is ordered after it
         fork
           automatic line_t later = line;
           automatic int later_reader = reader;
+          automatic int later_owner = owner;
           begin
-            wait_cycles(40);
+            int waited = 0;
+            while (!response_of[later_owner].exists(later) && waited < 2000) begin
+              @(posedge clk);
+              waited++;
+            end
             send(later_reader, later, REQ_READ_UNIQUE);
           end
         join_none
@@ -2093,6 +2113,7 @@
       apb_read(stop_register(1, OFFSET_STOP_STATUS), status[1]);
       $display("  STOP_STATUS 0 %h, 1 %h with both snoop sinks stopped", status[0], status[1]);
       if (!status[0][1] && !status[1][1]) bench_fail("neither stop with a stopped snoop sink requests a hold");
+      if (!status[0][8] || !status[1][8]) bench_fail("STOP_STATUS.stepping reads 0 under load");
       if (status[0][7:2] == 0 || status[1][7:2] == 0 || !status[0][0] || !status[1][0]) bench_fail("a stop with a stopped snoop sink shows no queued snoops");
     end
     snoop_blocked[1] = 0;
@@ -2102,7 +2123,7 @@
     apb_read(ADDR_STATUS, value);
     if (value != 0) bench_fail($sformatf("STATUS %h at idle", value));
     apb_read(stop_register(1, OFFSET_STOP_STATUS), value);
-    if (value != 32'h1) bench_fail($sformatf("stop 1 STOP_STATUS %h at idle", value));
+    if (value != STOP_STATUS_IDLE) bench_fail($sformatf("stop 1 STOP_STATUS %h at idle, expected %h", value, STOP_STATUS_IDLE));
     hold_confirmation();
   endtask
 
@@ -2181,7 +2202,7 @@
     expect_register(ADDR_MEM_STALL, 32'h0, "MEM_STALL_CYCLES");
     for (int s = 0; s < STOP_COUNT; s++) begin
       expect_register(stop_register(s, OFFSET_STOP_CTRL), 32'h1, $sformatf("STOP_CTRL %0d", s));
-      expect_register(stop_register(s, OFFSET_STOP_STATUS), 32'h1, $sformatf("STOP_STATUS %0d", s));
+      expect_register(stop_register(s, OFFSET_STOP_STATUS), STOP_STATUS_IDLE, $sformatf("STOP_STATUS %0d", s));
       for (int offset = 8; offset <= 24; offset += 4) begin
         expect_register(stop_register(s, 12'(offset)), 32'h0, $sformatf("stop %0d counter %h", s, offset));
       end
@@ -2192,6 +2213,12 @@
     expect_register(ADDR_ID, ID_VALUE, "ID after a write");
     apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
     expect_register(ADDR_CTRL, 32'h1, "CTRL reserved bits");
+
+    // Check that stepping stays 1 in every stop whatever is written
+    for (int s = 0; s < STOP_COUNT; s++) begin
+      apb_write(stop_register(s, OFFSET_STOP_STATUS), (s % 2 == 0) ? 32'h0 : 32'hFFFF_FFFF);
+      expect_register(stop_register(s, OFFSET_STOP_STATUS), STOP_STATUS_IDLE, $sformatf("STOP_STATUS %0d after a write", s));
+    end
     for (int s = 0; s < STOP_COUNT; s++) begin
       apb_write(stop_register(s, OFFSET_STOP_CTRL), 32'hFFFF_FFFE);
       expect_register(stop_register(s, OFFSET_STOP_CTRL), 32'h0, $sformatf("STOP_CTRL %0d reserved bits", s));
@@ -2576,49 +2603,9 @@
     wait_cycles(20);
   endtask
 
-  localparam int BUBBLE_BURST = 64;
   localparam int BUBBLE_LEAD = 20;
-  localparam int BUBBLE_LONGEST = 16;
   localparam int DRAIN_WORDS = 130;
 
-  // Stall the memory side for k cycles in the middle of a burst from an idle ring
-  task automatic bubble_burst(input int k, input line_t base);
-    longint unsigned seen_before = ordered_seen;
-    int first = -1;
-    int last = -1;
-    int words = 0;
-    int idle = 0;
-    int stalled = 0;
-    start_output_log();
-    stream(0, base, BUBBLE_BURST, 1, REQ_READ_SHARED);
-    while (ordered_seen - seen_before < BUBBLE_LEAD) @(posedge clk);
-    #0.1;
-    mem_blocked = 1;
-    wait_cycles(k);
-    #0.1;
-    mem_blocked = 0;
-    wait_drained(3000, $sformatf("stall bubble burst %0d", k));
-    output_watch = 0;
-
-    // Count the words, and the idle and stalled cycles between the first word and the last
-    foreach (output_valid[i]) begin
-      if (output_valid[i] && output_ready[i]) begin
-        if (first < 0) first = i;
-        last = i;
-        words++;
-      end
-    end
-    for (int i = first; i >= 0 && i <= last; i++) begin
-      if (!output_valid[i]) idle++;
-      else if (!output_ready[i]) stalled++;
-    end
-    $display("  %0d-cycle stall: %0d words in %0d cycles, %0d stalled and %0d idle", k, words, last - first + 1, stalled, idle);
-    if (words != BUBBLE_BURST || stalled != k) bench_fail($sformatf("stall bubble: burst with a %0d-cycle stall gave %0d words and %0d stalled cycles", k, words, stalled));
-    if (idle != 0 || last - first + 1 != BUBBLE_BURST + k) begin
-      bench_fail($sformatf("stall bubble: a %0d-cycle stall cost %0d output cycles (%0d idle)", k, last - first + 1 - BUBBLE_BURST, idle));
-    end
-  endtask
-
   // Stall the memory side until the output stage and the buffer are full, then count the words that leave
   task automatic bubble_fill(input int stall_length);
     logic [31:0] status;
@@ -2658,11 +2645,13 @@
 
   task automatic run_stall_bubble();
     int errors_before;
-    $display("stall bubble: cluster 0 streams, the memory side stalls for 1 to %0d cycles in a burst", BUBBLE_LONGEST);
+    $display("stall bubble: cluster 0 streams, the memory side stalls until the output stage and the buffer are full");
     start_up();
     errors_before = bench_errors + model.errors;
-    for (int k = 1; k <= BUBBLE_LONGEST; k++) bubble_burst(k, 41'h0_0520_0000 + line_t'(k) * 41'h100);
-    bubble_fill(900);
+
+    // Under ECO 1 the stream orders one request every two cycles and the output catches up after a short stall, so
+    // only the long stall applies, lengthened for the lower rate
+    bubble_fill(1400);
     if (bench_errors + model.errors != errors_before) $error("stall bubble: a memory-side stall cost the output more cycles than it lasted");
   endtask
 
@@ -3726,6 +3715,310 @@
     wait_idle(5000, "victim hold");
   endtask
 
+  // Ordering rates under the ECO 1 rule. With k loaded clusters, k1 of them among clusters 1 to 3 and k0 = 1 when
+  // cluster 0 is loaded, the ring orders k / (2 k1 + k0 + 1) requests per cycle and each cluster gets an equal share.
+  localparam int RATE_WINDOW = 2000;
+  localparam real RATE_TOLERANCE = 0.01;
+
+  function automatic real expected_rate(bit [STOP_COUNT-1:0] loaded);
+    int k0 = int'(loaded[0]);
+    int k1 = int'(loaded[1]) + int'(loaded[2]) + int'(loaded[3]);
+    return real'(k0 + k1) / real'(2 * k1 + k0 + 1);
+  endfunction
+
+  // Cycles in which every slot serves each loaded cluster once
+  function automatic int round_cycles(bit [STOP_COUNT-1:0] loaded);
+    int k0 = int'(loaded[0]);
+    int k1 = int'(loaded[1]) + int'(loaded[2]) + int'(loaded[3]);
+    return (2 * k1 + k0 + 1) * RING_LENGTH;
+  endfunction
+
+  function automatic void check_rate(string what, real measured, real expected);
+    if (measured < expected * (1.0 - RATE_TOLERANCE) || measured > expected * (1.0 + RATE_TOLERANCE)) begin
+      bench_fail($sformatf("%s: %0.1f ordered per 1,000 cycles, expected %0.1f within 1%%", what, measured, expected));
+    end
+  endfunction
+
+  function automatic line_t rate_base(int c, int key);
+    return 41'h0_0500_0000 + line_t'(key) * 41'h10_0000 + line_t'(c) * 41'h1_0000;
+  endfunction
+
+  // Measure the total and each loaded cluster's rate over a whole number of rounds once the streams are steady
+  task automatic measure_rates(input bit [STOP_COUNT-1:0] loaded, input string name, input int settle);
+    int round = round_cycles(loaded);
+    int window = round * ((RATE_WINDOW + round - 1) / round);
+    int loaded_count = $countones(loaded);
+    real expected = 1000.0 * expected_rate(loaded);
+    real rate;
+    longint unsigned start [STOP_COUNT];
+    longint unsigned total_start;
+    wait_cycles(settle + 2 * round);
+    total_start = ordered_seen;
+    for (int c = 0; c < STOP_COUNT; c++) start[c] = ordered_by_owner[c];
+    wait_cycles(window);
+    rate = 1000.0 * real'(ordered_seen - total_start) / real'(window);
+    $display("  clusters %b: %0d ordered in %0d cycles", loaded, ordered_seen - total_start, window);
+    $display("FIGURE %s_ordered_per_kcycle %0.1f", name, rate);
+    check_rate($sformatf("clusters %b loaded", loaded), rate, expected);
+    for (int c = 0; c < STOP_COUNT; c++) begin
+      real own = 1000.0 * real'(ordered_by_owner[c] - start[c]) / real'(window);
+      if (!loaded[c]) continue;
+      if (loaded_count > 1) begin
+        $display("FIGURE %s_share_cluster%0d_pct %0.1f", name, c, (ordered_seen == total_start) ? 0.0 : 100.0 * real'(ordered_by_owner[c] - start[c]) / real'(ordered_seen - total_start));
+      end
+      check_rate($sformatf("cluster %0d of clusters %b", c, loaded), own, expected / real'(loaded_count));
+    end
+  endtask
+
+  // Load a set of clusters, cluster 0 first and the others lead cycles apart in ring order from stop 3, and measure
+  task automatic rate_case(input bit [STOP_COUNT-1:0] loaded, input string name, input int lead, input int key, input req_type_t kind);
+    int round = round_cycles(loaded);
+    int window = round * ((RATE_WINDOW + round - 1) / round);
+    int requests = int'((real'(window + 2 * round + 300) * expected_rate(loaded)) / real'($countones(loaded))) + 8;
+    int early = 3 * lead / 2;
+    logic [31:0] held;
+
+    // With +rate_reads every load streams reads, whose allocations can hold the ring, which the hold check must catch
+    if (rate_reads) kind = REQ_READ_SHARED;
+    $display("eco1 rates: clusters %b loaded %0d cycles apart, %0d %s requests each", loaded, lead, requests, kind.name());
+    #0.3;
+    start_up();
+    // Give each cluster what it orders, at most one request every two cycles, before the last one loads
+    if (loaded[0]) stream(0, rate_base(0, key), requests + early, 1, kind);
+    for (int c = STOP_COUNT - 1; c > 0; c--) begin
+      if (!loaded[c]) continue;
+      wait_cycles(lead);
+      early -= lead / 2;
+      stream(c, rate_base(c, key), requests + early, 1, kind);
+    end
+    measure_rates(loaded, name, 60);
+
+    // Check that the filter banks never held the ring, which the rates assume
+    apb_read(ADDR_HOLD, held);
+    if (held != 0) bench_fail($sformatf("clusters %b: the ring held for %0d cycles during the rate measurement", loaded, held));
+    wait_idle(20000, $sformatf("clusters %b", loaded));
+  endtask
+
+  task automatic run_eco1_rates();
+    $display("eco1 rates: ordering rates and shares for each set of loaded clusters");
+    rate_case(4'b0001, "eco1_cluster0", 0, 0, REQ_READ_SHARED);
+    rate_case(4'b0010, "eco1_cluster1", 0, 1, REQ_READ_SHARED);
+    rate_case(4'b0100, "eco1_cluster2", 0, 2, REQ_READ_SHARED);
+    rate_case(4'b1000, "eco1_cluster3", 0, 3, REQ_READ_SHARED);
+    rate_case(4'b0101, "eco1_clusters02", 0, 6, REQ_READ_SHARED);
+    rate_case(4'b1111, "eco1_four_cluster", 0, 7, REQ_READ_SHARED);
+
+    // Interleaved read streams of clusters 1 to 3 put consecutive lookups in one bank, whose allocation writes then
+    // hold the ring. Write backs allocate nothing, so these loads use them to keep to the conditions of the rates.
+    rate_case(4'b0110, "eco1_clusters12", 0, 4, REQ_WRITE_BACK);
+    rate_case(4'b1110, "eco1_clusters123", 0, 5, REQ_WRITE_BACK);
+
+    // Cluster 0 loads first, and the others follow one by one from stop 3
+    rate_case(4'b1111, "eco1_staggered", 150, 8, REQ_WRITE_BACK);
+
+    #0.3;
+    start_up();
+    for (int c = STOP_COUNT - 1; c >= 0; c--) one_bank_case(c);
+  endtask
+
+  // Every allocation of a stream that stays in one bank stays in the filter. Each slot carries the owner's requests
+  // in bursts, whose lookups and allocation writes all meet in one bank and hold the ring.
+  localparam int ONE_BANK_LINES = 150;
+
+  task automatic one_bank_case(input int c);
+    int reader = (c + 1) % STOP_COUNT;
+    int missed = 0;
+    longint unsigned count;
+    $display("eco1 rates: cluster %0d streams in one bank", c);
+    stream(c, rate_base(c, 9), ONE_BANK_LINES, 2, REQ_READ_UNIQUE);
+    wait_cycles(60);
+    measure(300, count);
+    $display("FIGURE eco1_one_bank_cluster%0d_ordered_per_kcycle %0d", c, count * 1000 / 300);
+    wait_idle(20000, $sformatf("cluster %0d one-bank stream", c));
+
+    // Read every line back from the next cluster, which stop c must snoop
+    for (int i = 0; i < ONE_BANK_LINES; i++) begin
+      response_of[reader].delete(salted(rate_base(c, 9) + line_t'(2 * i)));
+      send(reader, salted(rate_base(c, 9) + line_t'(2 * i)), REQ_READ_SHARED);
+    end
+    wait_idle(20000, $sformatf("cluster %0d one-bank read-back", c));
+    for (int i = 0; i < ONE_BANK_LINES; i++) begin
+      line_t line = salted(rate_base(c, 9) + line_t'(2 * i));
+      if (!response_of[reader].exists(line) || !partial_in(response_of[reader][line], c).snooped) missed++;
+    end
+    if (missed > 0) bench_fail($sformatf("stop %0d missed %0d of the %0d lines that its cluster streamed in one bank", c, missed, ONE_BANK_LINES));
+  endtask
+
+  // Rate per un-held cycle while another stop's update queue holds the ring at swept offsets
+  task automatic held_rates(input bit [STOP_COUNT-1:0] loaded, input int burst_stop, input int key);
+    localparam int BURSTS = 28;
+    int loaded_count = $countones(loaded);
+    real expected = expected_rate(loaded);
+    int requests = 0;
+    logic [31:0] held;
+    longint unsigned start_cycle;
+    longint unsigned span;
+    longint unsigned total_start;
+    longint unsigned count;
+    longint unsigned start [STOP_COUNT];
+    real unheld;
+    real slack;
+    $display("eco1 own free: clusters %b loaded, stop %0d holds the ring %0d times", loaded, burst_stop, BURSTS);
+    requests = int'(real'(BURSTS * 40 + 800) * expected / real'(loaded_count)) + 8;
+    for (int c = 0; c < STOP_COUNT; c++) if (loaded[c]) stream(c, rate_base(c, key), requests, 1, REQ_READ_SHARED);
+    wait_cycles(2 * round_cycles(loaded) + 60);
+
+    // Clear the hold count with the ring running, then hold it repeatedly, then count again with the ring running
+    apb_write(ADDR_HOLD, 32'h0);
+    start_cycle = cycle;
+    total_start = ordered_seen;
+    for (int c = 0; c < STOP_COUNT; c++) start[c] = ordered_by_owner[c];
+    for (int k = 0; k < BURSTS; k++) begin
+      wait_cycles(19 + k % 14);
+      hold_burst(burst_stop, 6, key * 64 + k);
+    end
+    wait_cycles(200);
+    span = cycle - start_cycle;
+    count = ordered_seen - total_start;
+    for (int c = 0; c < STOP_COUNT; c++) start[c] = ordered_by_owner[c] - start[c];
+    apb_read(ADDR_HOLD, held);
+    unheld = real'(span) - real'(held);
+    $display("  %0d cycles, %0d held, %0d ordered", span, held, count);
+
+    // The ring moves only in un-held cycles, so the ordered count follows them to within a slot round
+    slack = 2.0 + real'(RING_LENGTH) * 0.5;
+    if (real'(count) < expected * unheld - slack || real'(count) > expected * unheld + slack) begin
+      bench_fail($sformatf("clusters %b: %0d ordered in %0.0f un-held cycles, expected %0.1f", loaded, count, unheld, expected * unheld));
+    end
+    for (int c = 0; c < STOP_COUNT; c++) begin
+      real own = real'(start[c]);
+      if (!loaded[c]) continue;
+      if (own < expected * unheld / real'(loaded_count) - slack || own > expected * unheld / real'(loaded_count) + slack) begin
+        bench_fail($sformatf("cluster %0d of clusters %b: %0.0f ordered in %0.0f un-held cycles, expected %0.1f", c, loaded, own, unheld, expected * unheld / real'(loaded_count)));
+      end
+    end
+    wait_idle(20000, "held streams");
+  endtask
+
+  // Every slot filled while order_enable is low is retried lap after lap and keeps its request
+  task automatic retried_slots();
+    logic [31:0] value;
+    int injected [STOP_COUNT];
+    int total = 0;
+    int matched = 0;
+    bit retried_seen [STOP_COUNT][RING_LENGTH];
+    $display("eco1 own free: four clusters fill every slot while order_enable is low");
+
+    // With +keep_order_enable the slots are freed and refilled, which the checks below must catch
+    apb_write(ADDR_CTRL, keep_order_enable ? 32'h1 : 32'h0);
+    for (int s = 0; s < STOP_COUNT; s++) apb_write(stop_register(s, OFFSET_INJECT), 32'h0);
+    for (int c = 0; c < STOP_COUNT; c++) stream(c, rate_base(c, 20), 12, 1, REQ_READ_SHARED);
+    wait_cycles(300);
+    for (int s = 0; s < STOP_COUNT; s++) begin
+      apb_read(stop_register(s, OFFSET_INJECT), value);
+      injected[s] = int'(value);
+      total += injected[s];
+    end
+    $display("  injected %0d %0d %0d %0d with order_enable low", injected[0], injected[1], injected[2], injected[3]);
+    if (total != RING_LENGTH) bench_fail($sformatf("%0d requests injected while order_enable is low, expected one in each of the %0d slots", total, RING_LENGTH));
+    for (int c = 0; c < STOP_COUNT; c++) for (int k = 0; k < RING_LENGTH; k++) retried_seen[c][k] = 0;
+
+    // The retried requests are ordered first, in the order in which their slots pass the ordering point
+    word_log.delete();
+    word_log_cycle.delete();
+    word_log_on = 1;
+    apb_write(ADDR_CTRL, 32'h1);
+    wait_idle(5000, "retried slots");
+    word_log_on = 0;
+    for (int i = 0; i < RING_LENGTH && i < word_log.size(); i++) begin
+      int owner = int'(word_log[i].owner);
+      line_t offset = salted(word_log[i].request.line_addr) - rate_base(owner, 20);
+      if (offset < line_t'(injected[owner]) && offset < line_t'(RING_LENGTH) && !retried_seen[owner][int'(offset)]) begin
+        retried_seen[owner][int'(offset)] = 1;
+        matched++;
+      end
+    end
+    if (matched != RING_LENGTH) bench_fail($sformatf("%0d of the first %0d requests ordered after order_enable rose were requests retried in the slots", matched, RING_LENGTH));
+  endtask
+
+  // Each stop's own request retried for a collision passes its stop unchanged and is ordered later
+  task automatic retried_collisions();
+    logic [31:0] retries_first;
+    logic [31:0] retries_last;
+    $display("eco1 own free: each stop's own request is retried for a collision");
+    apb_read(ADDR_RETRY, retries_first);
+    for (int c = 0; c < STOP_COUNT; c++) begin
+      line_t line = make_line(32'h0088_0000 + 32'(c), 9'h011 + 9'(2 * c));
+      int other = (c + 2) % STOP_COUNT;
+
+      // With +split_pairs the other cluster asks for another line, so that nothing is retried
+      send(other, split_pairs ? line ^ 41'h100 : line, REQ_READ_UNIQUE);
+      send(c, line, REQ_READ_UNIQUE);
+      stream(c, rate_base(c, 21), 8, 1, REQ_READ_SHARED);
+      wait_idle(5000, $sformatf("stop %0d collision", c));
+    end
+    apb_read(ADDR_RETRY, retries_last);
+    $display("  RETRY_COUNT %0d for four collisions", retries_last - retries_first);
+    if (retries_last - retries_first < STOP_COUNT) bench_fail($sformatf("RETRY_COUNT grew by %0d over four same-line pairs sent in the same cycle", retries_last - retries_first));
+  endtask
+
+  // Core reset in mid-traffic with every cluster loaded, requests offered before ready, then the rates again
+  task automatic reset_rates();
+    logic [31:0] rdata;
+    bit error;
+    bit done;
+    int requests;
+    $display("eco1 own free: core reset with every cluster loaded");
+    for (int c = 0; c < STOP_COUNT; c++) stream(c, rate_base(c, 22), 400, 1, REQ_READ_SHARED);
+    wait_cycles(300);
+    forever begin
+      @(posedge clk);
+      #0.1;
+      if (req_valid[0] && req_ready[0]) break;
+    end
+    #0.2;
+    rst_n = 1'b0;
+    $display("  rst_n asserted 300 ps after an edge with cluster 0 valid and ready, at %0t", $realtime);
+    wait_cycles(40);
+
+    // Offer the streams again before ready rises, and read a stop's status in the first access after release
+    for (int c = 0; c < STOP_COUNT; c++) first_accept_cycle[c] = 0;
+    default_behaviour();
+    requests = int'(real'(RATE_WINDOW + 600) * expected_rate(4'b1111) / 4.0) + 8;
+    #0.37;
+    for (int c = 0; c < STOP_COUNT; c++) stream(c, rate_base(c, 23), requests, 1, REQ_READ_SHARED);
+    rst_n = 1'b1;
+    fork
+      begin
+        apb_access(1'b0, stop_register(2, OFFSET_STOP_STATUS), '0, rdata, error, done);
+        if (!done || (!error && rdata !== STOP_STATUS_IDLE && rdata !== 32'h0000_0100) || (error && rdata !== 32'h0)) begin
+          bench_fail($sformatf("APB read of STOP_STATUS 2 just after rst_n release gave pslverr %0b data %h", error, rdata));
+        end
+      end
+      wait_ready();
+    join
+    wait_cycles(2);
+    for (int c = 0; c < STOP_COUNT; c++) begin
+      if (first_accept_cycle[c] != first_ready_cycle[c]) begin
+        bench_fail($sformatf("cluster %0d request offered before ready rose was accepted at cycle %0d, ready rose at %0d", c, first_accept_cycle[c], first_ready_cycle[c]));
+      end
+    end
+    measure_rates(4'b1111, "eco1_after_reset", 40);
+    wait_idle(20000, "streams after the core reset");
+    check_counters("after the core reset", 0, 0);
+  endtask
+
+  task automatic run_eco1_own_free();
+    $display("eco1 own free: freed, retried and reset slots under the ECO 1 rule");
+    start_up();
+    held_rates(4'b0001, 1, 30);
+    held_rates(4'b0100, 3, 31);
+    held_rates(4'b1001, 1, 32);
+    retried_slots();
+    retried_collisions();
+    reset_rates();
+  endtask
+
   // Case: an eviction or a downgrade whose compare meets an allocation of the same set in the decision stage. The
   // allocation takes the way of the updated line, so only the overlay shows the compare that the line is gone.
   localparam int OVERLAY_OFFSETS = 14;
@@ -3961,6 +4254,18 @@
     current_test = -1;
   end
 
+  initial forever begin
+    wait (current_test == 27);
+    run_eco1_rates();
+    current_test = -1;
+  end
+
+  initial forever begin
+    wait (current_test == 28);
+    run_eco1_own_free();
+    current_test = -1;
+  end
+
   // Watchdog
   initial begin
     #80000;
@@ -4011,6 +4316,9 @@
     if ($test$plusargs("evict_outstanding")) evict_outstanding = 1;
     if ($test$plusargs("pslverr_from_reset")) pslverr_from_reset = 1;
     if ($test$plusargs("keep_write_back_data")) keep_write_back_data = 1;
+    if ($test$plusargs("keep_order_enable")) keep_order_enable = 1;
+    if ($test$plusargs("split_pairs")) split_pairs = 1;
+    if ($test$plusargs("rate_reads")) rate_reads = 1;
 
     // Run each test of a comma-separated list, each from its own reset
     begin
@@ -4054,6 +4362,8 @@
           "victim_behind": test_number = 24;
           "victim_hold": test_number = 25;
           "update_overlay": test_number = 26;
+          "eco1_rates": test_number = 27;
+          "eco1_own_free": test_number = 28;
           default: bench_fail($sformatf("unknown test %s", tests[t]));
         endcase
         if (test_number >= 0) begin

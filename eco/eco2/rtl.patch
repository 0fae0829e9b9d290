--- a/rtl/hatysa.sv
+++ b/rtl/hatysa.sv
@@ -79,6 +79,8 @@
   logic [STOP_COUNT-1:0]               cfg_ack;
   logic [STOP_COUNT-1:0][31:0]         cfg_rdata;
   logic                                order_enable;
+  logic                                ownership_only;
+  logic                                lookup_any_type;
   logic                                table_low;
   logic                                table_match;
   logic [LINE_ADDR_WIDTH-1:0]          lookup_addr;
@@ -146,9 +148,11 @@
     .ring_req_out     (order_req),
     .ring_rsp_out     (order_rsp),
     .order_enable     (order_enable),
+    .ownership_only   (ownership_only),
     .table_low        (table_low),
     .table_match      (table_match),
     .lookup_addr      (lookup_addr),
+    .lookup_any_type  (lookup_any_type),
     .pending_alloc    (pending_alloc),
     .alloc_valid      (alloc_valid),
     .alloc_entry      (alloc_entry),
@@ -163,6 +167,7 @@
     .rst_n            (core_rst_n),
     .scan_en          (scan_en),
     .lookup_addr      (lookup_addr),
+    .lookup_any_type  (lookup_any_type),
     .table_match      (table_match),
     .table_low        (table_low),
     .pending_alloc    (pending_alloc),
@@ -249,19 +254,20 @@
   );
 
   top_registers u_registers (
-    .clk           (clk),
-    .rst_n         (core_rst_n),
-    .reg_write     (reg_write),
-    .reg_index     (reg_index),
-    .reg_wdata     (reg_wdata),
-    .reg_rdata     (reg_rdata),
-    .ring_hold     (ring_hold),
-    .entry_count   (entry_count),
-    .buffer_count  (buffer_count),
-    .ordered_event (ordered_event),
-    .retried_event (retried_event),
-    .stall_event   (stall_event),
-    .order_enable  (order_enable)
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .reg_write      (reg_write),
+    .reg_index      (reg_index),
+    .reg_wdata      (reg_wdata),
+    .reg_rdata      (reg_rdata),
+    .ring_hold      (ring_hold),
+    .entry_count    (entry_count),
+    .buffer_count   (buffer_count),
+    .ordered_event  (ordered_event),
+    .retried_event  (retried_event),
+    .stall_event    (stall_event),
+    .order_enable   (order_enable),
+    .ownership_only (ownership_only)
   );
 
   // Pass the ring through the stops, last stop 0
--- a/rtl/top_inflight_table.sv
+++ b/rtl/top_inflight_table.sv
@@ -7,6 +7,7 @@
   input  logic                                   rst_n,
   input  logic                                   scan_en,
   input  logic [LINE_ADDR_WIDTH-1:0]             lookup_addr,
+  input  logic                                   lookup_any_type,
   output logic                                   table_match,
   output logic                                   table_low,
   input  logic                                   pending_alloc,
@@ -86,7 +87,12 @@
     assign entry_response[i] = response_q;
 
     // Compare every entry until it leaves, completed or not
-    assign entry_match[i] = entry_valid_q[i] && (entry_request[i][LINE_ADDR_WIDTH-1:0] == lookup_addr);
+    req_type_t entry_type;
+    logic      entry_any_type;
+
+    assign entry_type = req_type_t'(entry_request[i][LINE_ADDR_WIDTH +: $bits(req_type_t)]);
+    assign entry_any_type = lookup_any_type || asks_ownership(entry_type);
+    assign entry_match[i] = entry_valid_q[i] && entry_any_type && (entry_request[i][LINE_ADDR_WIDTH-1:0] == lookup_addr);
 
   end
 
--- a/rtl/top_ordering_point.sv
+++ b/rtl/top_ordering_point.sv
@@ -12,9 +12,11 @@
   output logic [SLOT_WIDTH-1:0]      ring_req_out,
   output logic [RESPONSE_WIDTH-1:0]  ring_rsp_out,
   input  logic                       order_enable,
+  input  logic                       ownership_only,
   input  logic                       table_low,
   input  logic                       table_match,
   output logic [LINE_ADDR_WIDTH-1:0] lookup_addr,
+  output logic                       lookup_any_type,
   output logic                       pending_alloc,
   output logic                       alloc_valid,
   output logic [REQ_WIDTH+1:0]       alloc_entry,
@@ -38,6 +40,16 @@
   logic                      out_new_order_q;
   logic [CAPTURE_STAGES-1:0] capture_delay_q;
   logic                      bypass_match;
+  logic                      bypass_any_type;
+  logic                      waiting_valid_q;
+  logic [1:0]                waiting_owner_q;
+  logic [LINE_ADDR_WIDTH-1:0] waiting_line_q;
+  logic                      waiting_line_match;
+  logic                      waiting_self;
+  logic                      waiting_block;
+  logic                      waiting_candidate;
+  logic                      waiting_take;
+  logic                      waiting_release;
   logic                      collision;
   logic                      unordered;
   logic                      may_order;
@@ -70,10 +82,20 @@
   assign unordered = in_slot_q.phase == PHASE_UNORDERED;
   assign may_order = unordered && order_enable && !table_low;
 
-  // Compare with the table and with the new order still in the output register
+  // Compare with the table and with the new order still in the output register. A same-line
+  // match collides unless both requests leave ownership alone and the rule is enabled.
   assign lookup_addr = in_slot_q.request.line_addr;
-  assign bypass_match = out_new_order_q && (out_slot_q.request.line_addr == lookup_addr);
-  assign collision = table_match || bypass_match;
+  assign lookup_any_type = !ownership_only || asks_ownership(in_slot_q.request.req_type);
+  assign bypass_any_type = lookup_any_type || asks_ownership(out_slot_q.request.req_type);
+  assign bypass_match = out_new_order_q && bypass_any_type && (out_slot_q.request.line_addr == lookup_addr);
+
+  // Retry every other request of the waiting ownership request's line. The waiting request is
+  // recognised by its owner and type, so that its own slot is not retried by its own register.
+  assign waiting_line_match = waiting_valid_q && (waiting_line_q == lookup_addr);
+  assign waiting_self = (in_slot_q.owner == waiting_owner_q) && asks_ownership(in_slot_q.request.req_type);
+  assign waiting_block = waiting_line_match && !waiting_self;
+
+  assign collision = table_match || bypass_match || waiting_block;
 
   // Order the slot, or leave it unordered so that it is retried on its next lap
   assign order = may_order && !collision;
@@ -100,6 +122,34 @@
 
   assign ring_req_out = out_slot_q;
 
+  // Hold the first ownership request retried for a collision until it is ordered
+  assign waiting_candidate = unordered && ownership_only && asks_ownership(in_slot_q.request.req_type) && !waiting_valid_q;
+  assign waiting_take = waiting_candidate && collision;
+  assign waiting_release = order && waiting_line_match && waiting_self;
+
+  always_ff @(posedge ring_clk) begin
+    if (!rst_n) begin
+      waiting_valid_q <= 1'b0;
+    end else if (!ownership_only) begin
+      waiting_valid_q <= 1'b0;
+    end else if (waiting_take) begin
+      waiting_valid_q <= 1'b1;
+    end else if (waiting_release) begin
+      waiting_valid_q <= 1'b0;
+    end
+  end
+
+  // Load the owner and line of every candidate, so that only the valid bit waits for the compare
+  always_ff @(posedge ring_clk) begin
+    if (!rst_n) begin
+      waiting_owner_q <= '0;
+      waiting_line_q <= '0;
+    end else if (waiting_candidate) begin
+      waiting_owner_q <= in_slot_q.owner;
+      waiting_line_q <= lookup_addr;
+    end
+  end
+
   // Start every response slot empty
   assign ring_rsp_out = '0;
 
--- a/rtl/top_registers.sv
+++ b/rtl/top_registers.sv
@@ -13,20 +13,23 @@
   input  logic        ordered_event,
   input  logic        retried_event,
   input  logic        stall_event,
-  output logic        order_enable
+  output logic        order_enable,
+  output logic        ownership_only
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4852_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h4852_0101;
 
   localparam logic [2:0] INDEX_ID = 3'd0;
   localparam logic [2:0] INDEX_CTRL = 3'd1;
   localparam logic [2:0] INDEX_STATUS = 3'd2;
+  localparam logic [2:0] INDEX_COLLISION = 3'd3;
   localparam logic [2:0] INDEX_ORDERED = 3'd4;
   localparam logic [2:0] INDEX_RETRY = 3'd5;
   localparam logic [2:0] INDEX_HOLD = 3'd6;
   localparam logic [2:0] INDEX_STALL = 3'd7;
 
   logic        order_enable_q;
+  logic        ownership_only_q;
   logic [31:0] ordered_count_q;
   logic [31:0] retry_count_q;
   logic [31:0] hold_cycles_q;
@@ -44,6 +47,15 @@
     end
   end
 
+  // Write the collision rule, in a word of its own that software for version 0x0100 never writes
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ownership_only_q <= 1'b1;
+    end else if (reg_write && (reg_index == INDEX_COLLISION)) begin
+      ownership_only_q <= reg_wdata[0];
+    end
+  end
+
   // Count events; any write clears the counter
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -75,20 +87,22 @@
     end
   end
 
-  // Select the read data; the gap at 0x00C reads zero
+  // Select the read data
   always_comb begin
     case (reg_index)
-      INDEX_ID:      reg_rdata = BLOCK_ID;
-      INDEX_CTRL:    reg_rdata = {31'd0, order_enable_q};
-      INDEX_STATUS:  reg_rdata = {17'd0, buffer_count, entry_count, ring_hold};
-      INDEX_ORDERED: reg_rdata = ordered_count_q;
-      INDEX_RETRY:   reg_rdata = retry_count_q;
-      INDEX_HOLD:    reg_rdata = hold_cycles_q;
-      INDEX_STALL:   reg_rdata = stall_cycles_q;
-      default:       reg_rdata = '0;
+      INDEX_ID:        reg_rdata = BLOCK_ID;
+      INDEX_CTRL:      reg_rdata = {31'd0, order_enable_q};
+      INDEX_STATUS:    reg_rdata = {17'd0, buffer_count, entry_count, ring_hold};
+      INDEX_COLLISION: reg_rdata = {31'd0, ownership_only_q};
+      INDEX_ORDERED:   reg_rdata = ordered_count_q;
+      INDEX_RETRY:     reg_rdata = retry_count_q;
+      INDEX_HOLD:      reg_rdata = hold_cycles_q;
+      INDEX_STALL:     reg_rdata = stall_cycles_q;
+      default:         reg_rdata = '0;
     endcase
   end
 
   assign order_enable = order_enable_q;
+  assign ownership_only = ownership_only_q;
 
 endmodule

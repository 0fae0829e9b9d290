--- a/rtl/stop_config.sv
+++ b/rtl/stop_config.sv
@@ -39,6 +39,9 @@
   localparam logic [3:0] WORD_INJECT_COUNT = 4'h5;
   localparam logic [3:0] WORD_HOLD_REQUEST_CYCLES = 4'h6;
 
+  // Mark the stop's stepping, which the top's ID does not show
+  localparam logic STEPPING = 1'b1;
+
   logic [3:0]  word;
   logic        write_access;
   logic [31:0] lookup_count;
@@ -137,6 +140,7 @@
     status[0] = init_done;
     status[1] = hold_request;
     status[2 +: QUEUE_COUNT_WIDTH] = snoop_count;
+    status[8] = STEPPING;
   end
 
   always_comb begin
--- a/rtl/stop_slot_logic.sv
+++ b/rtl/stop_slot_logic.sv
@@ -28,7 +28,10 @@
   assign last_stop = (stop_id == 2'd0);
   assign ordered = (slot_in.phase == PHASE_ORDERED);
   assign free_slot = own_slot && ((slot_in.phase == PHASE_DONE) || (ordered && last_stop));
-  assign open_slot = (slot_in.phase == PHASE_EMPTY) || free_slot;
+
+  // Fill only a slot that arrives empty. A slot freed here leaves empty, so that the
+  // other stops get the first chance at it.
+  assign open_slot = (slot_in.phase == PHASE_EMPTY);
   assign inject = open_slot && request_available;
 
   // Fill, free, complete or pass the slot

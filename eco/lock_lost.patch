Release 1.6: the tracker's loss-of-lock status, TRACKER status bit 4
(LOCK_LOST), in the command executor. Two registers (LOCKED one cycle
before, and the sticky bit), the set and clear terms, and one term of the
status read multiplexer. Applied after release 1.4's patches for esu4_metal
and after release 1.5's for esu_1g_metal; the executor is the same in both.

diff --git a/rtl/command_executor.sv b/rtl/command_executor.sv
--- a/rtl/command_executor.sv
+++ b/rtl/command_executor.sv
@@ -127,6 +127,12 @@
   logic clear_done;
   logic [2:0] settle;
 
+  // loss-of-lock status
+  logic locked_before;
+  logic lock_lost_event;
+  logic lock_lost_clear;
+  logic lock_lost;
+
   // registers
   logic [15:0] error_count;
   logic [7:0] beam_enable;
@@ -201,7 +207,7 @@
 
   always_comb begin
     case (address[3:0])
-      4'h0: status_value = {28'd0, chirp_active, step_limit, acquiring, locked};
+      4'h0: status_value = {27'd0, lock_lost, chirp_active, step_limit, acquiring, locked};
       4'h1: status_value = beam_status_seen;
       4'h2: status_value = {16'd0, error_count};
       4'h3: status_value = {16'd0, ignored_count};
@@ -424,6 +430,29 @@
     end
   end
 
+  // loss-of-lock status
+  // LOCK_LOST is set in the cycle after LOCKED falls and cleared by CLEAR
+  // bit 4; an event in the cycle of the clear wins. A core reset clears it.
+  // locked_before has no reset: it follows LOCKED, which the tracker's reset
+  // holds low, and the reset of LOCK_LOST covers the cycle in which LOCKED
+  // falls by the reset (the core reset is low for at least three edges).
+  assign lock_lost_event = locked_before && !locked;
+  assign lock_lost_clear = done && config_write && write_clear && first_word[4];
+
+  always_ff @(posedge clk) begin
+    locked_before <= locked;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lock_lost <= 1'b0;
+    end else if (lock_lost_event) begin
+      lock_lost <= 1'b1;
+    end else if (lock_lost_clear) begin
+      lock_lost <= 1'b0;
+    end
+  end
+
   // response
   assign response_write = done && respond_enable;
   assign response_entry = {response_second, response_header, response_data};

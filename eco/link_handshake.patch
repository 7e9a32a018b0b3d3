diff --git a/rtl/async_fifo.sv b/rtl/async_fifo.sv
--- a/rtl/async_fifo.sv
+++ b/rtl/async_fifo.sv
@@ -6,11 +6,13 @@
   input  logic             write_enable,
   input  logic [WIDTH-1:0] write_data,
   output logic [3:0]       write_level,
+  output logic             write_peer_zero,
   input  logic             read_clk,
   input  logic             read_clear,
   input  logic             read_enable,
   output logic [WIDTH-1:0] read_data,
-  output logic             read_empty
+  output logic             read_empty,
+  output logic             read_peer_zero
 );
 
   logic [WIDTH-1:0] words [8];
@@ -83,11 +85,13 @@
   assign read_binary_synced[1] = read_binary_synced[2] ^ read_gray_synced[1];
   assign read_binary_synced[0] = read_binary_synced[1] ^ read_gray_synced[0];
   assign write_level = write_binary - read_binary_synced;
+  assign write_peer_zero = read_gray_synced == 4'd0;
 
   // reader status
   // a word is read only once the synchronized write pointer has passed it,
   // so its storage register is stable when the reader samples it
   assign read_empty = read_gray == write_gray_synced;
+  assign read_peer_zero = write_gray_synced == 4'd0;
   assign read_data = words[read_binary[2:0]];
 
 endmodule
diff --git a/rtl/esu.sv b/rtl/esu.sv
--- a/rtl/esu.sv
+++ b/rtl/esu.sv
@@ -110,6 +110,8 @@
   logic scen_port_open_next;
   logic scen_pointer_clear;
   logic core_pointer_clear;
+  logic command_reader_zero;
+  logic response_writer_zero;
   logic take_enable;
   logic respond_enable;
   logic executor_idle;
@@ -118,6 +120,7 @@
     .clk              (scen_clk),
     .rst_n            (scen_rst_sync_n),
     .core_request     (core_request),
+    .core_pointers_zero (command_reader_zero && response_writer_zero),
     .scen_request     (scen_request),
     .scen_acknowledge (scen_acknowledge),
     .port_open        (scen_port_open),
@@ -161,11 +164,13 @@
     .write_enable (command_write),
     .write_data   (command_write_entry),
     .write_level  (command_level),
+    .write_peer_zero (command_reader_zero),
     .read_clk     (core_clk),
     .read_clear   (core_pointer_clear),
     .read_enable  (command_read),
     .read_data    (command_read_entry),
-    .read_empty   (command_empty)
+    .read_empty   (command_empty),
+    .read_peer_zero ()
   );
 
   // response path
@@ -184,11 +189,13 @@
     .write_enable (response_write),
     .write_data   (response_write_entry),
     .write_level  (response_level),
+    .write_peer_zero (),
     .read_clk     (scen_clk),
     .read_clear   (scen_pointer_clear),
     .read_enable  (response_read),
     .read_data    (response_read_entry),
-    .read_empty   (response_empty)
+    .read_empty   (response_empty),
+    .read_peer_zero (response_writer_zero)
   );
 
   link_transmitter u_link_transmitter (
diff --git a/rtl/link_core_control.sv b/rtl/link_core_control.sv
--- a/rtl/link_core_control.sv
+++ b/rtl/link_core_control.sv
@@ -24,6 +24,7 @@
   logic scen_acknowledge_synced;
   logic scen_request_seen;
   logic [4:0] request_count;
+  logic count_done;
 
   synchronizer #(
     .WIDTH (2)
@@ -33,10 +34,17 @@
     .sync_out ({scen_request_synced, scen_acknowledge_synced})
   );
 
+  assign count_done = request_count == 5'd31;
+
   // handshake steps
-  // in WAIT_RELEASE a request with the acknowledge low counts as new only
-  // after 32 cycles, longer than a stale acknowledge takes to return when a
-  // scenario reset lands in the middle of a handshake
+  // After a core reset the scenario side's bits are not read for 32 cycles,
+  // so that a scenario reset held with this one has acted first. Any
+  // acknowledge may still be a scenario side's state from before its reset,
+  // so the core side opens only once both bits have stayed low for 32 cycles,
+  // longer than such a side can hold them low before its reset raises the
+  // request. A request with the acknowledge low for 32 cycles while releasing
+  // means the scenario side started again: the core side requests again and
+  // takes nothing from a FIFO that no handshake has opened.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state <= WAIT_ACKNOWLEDGE;
@@ -47,7 +55,9 @@
       scen_request_seen <= scen_request_synced;
       case (state)
         WAIT_ACKNOWLEDGE: begin
-          if (scen_acknowledge_synced) begin
+          if (!count_done) begin
+            request_count <= request_count + 5'd1;
+          end else if (scen_acknowledge_synced) begin
             state <= DROP_REQUEST;
           end
         end
@@ -57,15 +67,19 @@
           state <= WAIT_RELEASE;
         end
         WAIT_RELEASE: begin
-          if (scen_acknowledge_synced || !scen_request_synced) begin
+          // cycles in a row with the acknowledge low and the request unchanged
+          if (scen_acknowledge_synced || scen_request_synced != scen_request_seen) begin
             request_count <= 5'd0;
-          end else begin
+          end else if (!count_done) begin
             request_count <= request_count + 5'd1;
           end
-          if (!scen_acknowledge_synced && !scen_request_synced) begin
-            state <= OPEN;
-          end else if (!scen_acknowledge_synced && request_count == 5'd31) begin
-            state <= DRAIN;
+          if (!scen_acknowledge_synced && count_done) begin
+            if (scen_request_synced) begin
+              core_request <= 1'b1;
+              state <= WAIT_ACKNOWLEDGE;
+            end else begin
+              state <= OPEN;
+            end
           end
         end
         OPEN: begin
@@ -76,6 +90,7 @@
         default: begin
           if (command_empty && executor_idle) begin
             core_request <= 1'b1;
+            request_count <= 5'd31;
             state <= WAIT_ACKNOWLEDGE;
           end
         end
@@ -86,6 +101,6 @@
   // ports and pointers
   assign take_enable = state == OPEN || state == DRAIN;
   assign respond_enable = state == OPEN;
-  assign pointer_clear = rst_n && state == WAIT_ACKNOWLEDGE && scen_acknowledge_synced;
+  assign pointer_clear = rst_n && state == WAIT_ACKNOWLEDGE && count_done && scen_acknowledge_synced;
 
 endmodule
diff --git a/rtl/link_scen_control.sv b/rtl/link_scen_control.sv
--- a/rtl/link_scen_control.sv
+++ b/rtl/link_scen_control.sv
@@ -2,6 +2,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic core_request,
+  input  logic core_pointers_zero,
   output logic scen_request,
   output logic scen_acknowledge,
   output logic port_open,
@@ -29,6 +30,9 @@
   );
 
   // handshake steps
+  // the release waits until the core side's pointers are seen cleared too,
+  // so that a request that falls before the core side's reset has acted
+  // cannot open the ports onto pointers that the core side has not cleared
   always_comb begin
     state_next = state;
     case (state)
@@ -38,7 +42,7 @@
         end
       end
       ACKNOWLEDGE: begin
-        if (!core_request_synced) begin
+        if (!core_request_synced && core_pointers_zero) begin
           state_next = RELEASE;
         end
       end
diff --git a/tb/reset/esu_reset_tb.sv b/tb/reset/esu_reset_tb.sv
--- a/tb/reset/esu_reset_tb.sv
+++ b/tb/reset/esu_reset_tb.sv
@@ -35,12 +35,17 @@
   always #(CORE_PERIOD / 2) core_clk = ~core_clk;
   always #(SCEN_PERIOD / 2) scen_clk = ~scen_clk;
 
-  // both resets at their minimum lengths, after a few cycles at an unknown level
+  // both resets at their minimum lengths, after a few cycles at an unknown
+  // level; +core_reset_delay=N or +scen_reset_delay=N asserts one of them N
+  // core_clk cycles after the other, else they fall together
   bit core_checked;
   bit scen_checked;
+  int core_reset_delay;
+  int scen_reset_delay;
 
   initial begin
-    repeat (3) @(negedge core_clk);
+    if (!$value$plusargs("core_reset_delay=%d", core_reset_delay)) core_reset_delay = 0;
+    #((3.25 + core_reset_delay) * CORE_PERIOD);
     core_rst_n = 1'b0;
     repeat (CORE_RESET_CYCLES) @(posedge core_clk);
     @(negedge core_clk);
@@ -50,7 +55,8 @@
   end
 
   initial begin
-    @(negedge scen_clk);
+    if (!$value$plusargs("scen_reset_delay=%d", scen_reset_delay)) scen_reset_delay = 0;
+    #((3.25 + scen_reset_delay) * CORE_PERIOD);
     scen_rst_n = 1'b0;
     repeat (SCEN_RESET_CYCLES) @(posedge scen_clk);
     @(negedge scen_clk);

diff --git a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -61,3 +61,19 @@
 left unchecked, and every later cycle is compared, with zero until the first
 echo after the reset. The generator stops when the reference is valid
 during a core reset or in the 24 cycles after it.
+
+Power-up
+--------
+
+Every run starts with both resets falling together in its first cycle and
+released at their minimum lengths (``core_rst_n`` after 4 cycles,
+``scen_rst_n`` after 9 core cycles, 10 ns, the first whole cycle past three
+``scen_clk`` cycles), so that the core side leaves its reset before the
+scenario reset has acted. In the ``link`` run ``scen_clk`` also starts 16 core
+cycles late: bit 27 of a line of ``stim.hex`` holds ``scen_clk`` still, only
+in lines before the first one that clears it, and ``scen_rst_n`` then stays
+low for 9 more cycles. The first packet of every run reads ``ERROR_COUNT``,
+which must be 0: a word left in the command FIFO at power-up and executed
+before a completed handshake has cleared the FIFO's pointers counts there, so
+the runs with checked responses fail. Only a start from random register
+states can show that, as the netlist simulations do.
diff --git a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -12,6 +12,8 @@
 from model.runs import RUNS
 
 ROOT = Path(__file__).resolve().parent.parent
+# core cycles past three scen_clk cycles (9.6 ns), the minimum scen_rst_n
+SCEN_RESET_CYCLES = 9
 CASES = ROOT / "tests" / "cases"
 
 
@@ -96,7 +98,13 @@
         (folder / "expect_alt.hex").unlink()
     cycles = scenario.cycles
 
-    stim = ((scenario.scen_rst_n.astype(np.int64) << 26) | (scenario.core_rst_n.astype(np.int64) << 25)
+    held = scenario.scen_clock_held.astype(np.int64)
+    if held[-1] or (np.diff(held) > 0).any():
+        raise CaseError(f"{scenario.name}: scen_clk may be held only before it first starts, and must run at the end")
+    started = int(np.argmin(held)) if held.any() else 0
+    if held.any() and (scenario.scen_rst_n[:started + SCEN_RESET_CYCLES] != 0).any():
+        raise CaseError(f"{scenario.name}: scen_rst_n must stay low until three scen_clk cycles after the clock starts")
+    stim = (held << 27) | ((scenario.scen_rst_n.astype(np.int64) << 26) | (scenario.core_rst_n.astype(np.int64) << 25)
             | (scenario.valid.astype(np.int64) << 24) | ((scenario.ref_i & 0xFFF) << 12) | (scenario.ref_q & 0xFFF))
     (folder / "stim.hex").write_text("".join(f"{value:07x}\n" for value in stim.tolist()))
 
diff --git a/model/runs.py b/model/runs.py
--- a/model/runs.py
+++ b/model/runs.py
@@ -13,9 +13,24 @@
 TARGETS = esu.TARGETS
 
 
-def opening(name, cycles, description, seed):
+# power-up: both resets fall together and rise at their minimum lengths, so
+# that the core side leaves reset before the scenario reset has acted, and in
+# the link run scen_clk starts late; the first packet reads ERROR_COUNT, where
+# a word left in the command FIFO at power-up and executed would count
+CORE_RESET_MIN = 4
+SCEN_RESET_MIN = 9
+SCEN_CLOCK_LATE = 16
+POWER_UP_CHECK = 40
+
+
+def opening(name, cycles, description, seed, scen_clock_late=False):
+    late = SCEN_CLOCK_LATE if scen_clock_late else 0
+    description += (" At power-up both resets fall together and are released at their minimum lengths"
+                    + (f", with scen_clk starting {late} core cycles late" if late else "")
+                    + ", and ERROR_COUNT is read first.")
     scenario = Scenario(name, cycles, description, seed)
-    scenario.reset(0, core=16, scen=16)
+    scenario.power_up(core=CORE_RESET_MIN, scen=SCEN_RESET_MIN, scen_clock_late=late)
+    scenario.status_read(ERROR_COUNT, POWER_UP_CHECK, note="power-up check")
     return scenario
 
 
@@ -436,7 +451,8 @@
 
 def run_link():
     case = opening("link", 4200, "Reset defaults of every register, malformed and unknown packets with their "
-                   "error responses and ERROR_COUNT, and every configuration register written and read back.", 16)
+                   "error responses and ERROR_COUNT, and every configuration register written and read back.", 16,
+                   scen_clock_late=True)
     t = 60
     for address in list(range(0x00, 0x07)) + list(range(0x08, 0x10)) + [0x10]:
         case.config_read(address, t)
diff --git a/model/scenario.py b/model/scenario.py
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -46,6 +46,7 @@
         self.ref_q = np.zeros(cycles, dtype=np.int64)
         self.core_rst_n = np.ones(cycles, dtype=np.int64)
         self.scen_rst_n = np.ones(cycles, dtype=np.int64)
+        self.scen_clock_held = np.zeros(cycles, dtype=np.int64)
         self.packets = []
         self.tags = 0
         self.chirp_log = []
@@ -59,6 +60,12 @@
             first = at if scen_at is None else scen_at
             self.scen_rst_n[first:first + scen] = 0
 
+    def power_up(self, core, scen, scen_clock_late=0):
+        """Both resets fall together in the first cycle. scen_clk starts scen_clock_late cycles late, and
+        scen_rst_n is held scen cycles from its start."""
+        self.scen_clock_held[:scen_clock_late] = 1
+        self.reset(0, core=core, scen=scen_clock_late + scen)
+
     def chirp(self, at, length, start_hz, slope=0.0, curve=0.0, amplitude=1600, noise=3.0, missing=(), phase=None):
         phase = self.rng.random() if phase is None else phase
         i, q = chirp_samples(length, start_hz, slope, curve, amplitude, noise, self.rng, phase)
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
+  // opens the ports only onto an empty response FIFO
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
diff --git a/tb/esu_tb.sv b/tb/esu_tb.sv
--- a/tb/esu_tb.sv
+++ b/tb/esu_tb.sv
@@ -59,6 +59,8 @@
   logic         scen_clk = 1'b0;
   logic         core_rst_n = 1'b0;
   logic         scen_rst_n = 1'b0;
+  // scen_clk runs from the first stimulus line whose bit 27 is clear
+  logic         scen_clock_on = 1'b0;
   logic         ref_valid = 1'b0;
   logic [11:0]  ref_i = '0;
   logic [11:0]  ref_q = '0;
@@ -128,6 +130,8 @@
   endtask
 
   // Unused high bits of the last line are preset, so a short file is noticed.
+  // Bit 27 holds scen_clk still until it first clears (a late clock at
+  // power-up), so the last line always has it clear.
   task automatic read_case(output string problem);
     problem = "";
     for (int i = 0; i < 16; i++)
@@ -192,6 +196,7 @@
       finished = 1'b1;
       $finish;
     end else begin
+      scen_clock_on = !stim[0][27];
       scen_rst_n = stim[0][26];
       core_rst_n = stim[0][25];
       ref_valid = stim[0][24];
@@ -227,6 +232,7 @@
   end
 
   initial begin : scen_clock
+    wait (scen_clock_on);
     forever begin
       #1.6;
       scen_clk = 1'b1;
@@ -261,6 +267,8 @@
       stall_until = core_cycle + STALL_LEAD + STALL_HOLD;
 
     line = stim[core_cycle < cycles ? core_cycle : cycles - 1];
+    if (!line[27])
+      scen_clock_on <= 1'b1;
     scen_rst_n <= line[26];
     core_rst_n <= line[25];
     ref_valid <= line[24];
diff --git a/tb/reset/esu_reset_tb.sv b/tb/reset/esu_reset_tb.sv
--- a/tb/reset/esu_reset_tb.sv
+++ b/tb/reset/esu_reset_tb.sv
@@ -35,12 +35,20 @@
   always #(CORE_PERIOD / 2) core_clk = ~core_clk;
   always #(SCEN_PERIOD / 2) scen_clk = ~scen_clk;
 
-  // both resets at their minimum lengths, after a few cycles at an unknown level
+  // Both resets at their minimum lengths, after a few cycles at an unknown
+  // level, falling together or one of them later by +core_reset_delay=N or
+  // +scen_reset_delay=N core_clk cycles. Each falls and rises at a falling
+  // edge of its own clock, so that it lasts exactly its minimum length.
   bit core_checked;
   bit scen_checked;
+  int core_reset_delay;
+  int scen_reset_delay;
 
   initial begin
-    repeat (3) @(negedge core_clk);
+    if (!$value$plusargs("core_reset_delay=%d", core_reset_delay)) core_reset_delay = 0;
+    if (core_reset_delay < 0) $fatal(1, "RESET FAIL: core_reset_delay %0d is negative", core_reset_delay);
+    #((3 + core_reset_delay) * CORE_PERIOD);
+    @(negedge core_clk);
     core_rst_n = 1'b0;
     repeat (CORE_RESET_CYCLES) @(posedge core_clk);
     @(negedge core_clk);
@@ -50,6 +58,9 @@
   end
 
   initial begin
+    if (!$value$plusargs("scen_reset_delay=%d", scen_reset_delay)) scen_reset_delay = 0;
+    if (scen_reset_delay < 0) $fatal(1, "RESET FAIL: scen_reset_delay %0d is negative", scen_reset_delay);
+    #((3 + scen_reset_delay) * CORE_PERIOD);
     @(negedge scen_clk);
     scen_rst_n = 1'b0;
     repeat (SCEN_RESET_CYCLES) @(posedge scen_clk);
@@ -59,6 +70,13 @@
     scen_checked = 1'b1;
   end
 
+  // the link must open: the handshake has completed once scen_rx_ready rises
+  bit link_opened;
+
+  always @(posedge scen_clk) begin
+    if (scen_checked && scen_rx_ready === 1'b1) link_opened <= 1'b1;
+  end
+
   // control outputs of each domain, from the edge where its synchronized reset releases
   int core_errors;
   int scen_errors;
@@ -84,10 +102,14 @@
 
   initial begin
     repeat (RUN_CYCLES) @(posedge core_clk);
-    if (core_errors || scen_errors) begin
+    if (!core_checked || !scen_checked) begin
+      $error("RESET FAIL: a reset was not applied (core %0d, scenario %0d)", core_checked, scen_checked);
+    end else if (!link_opened) begin
+      $error("RESET FAIL: scen_rx_ready never rose, so the link handshake did not complete");
+    end else if (core_errors || scen_errors) begin
       $error("RESET FAIL: unknown outputs in %0d core_clk and %0d scen_clk cycles", core_errors, scen_errors);
     end else begin
-      $display("RESET PASS: beam_out, scen_rx_ready, scen_tx_valid and scen_tx_last known over %0d core_clk cycles",
+      $display("RESET PASS: beam_out, scen_rx_ready, scen_tx_valid and scen_tx_last known over %0d core_clk cycles, link open",
                RUN_CYCLES);
     end
     $finish;

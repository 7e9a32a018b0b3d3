diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -91,7 +91,7 @@
   "macros": [
     "fakeram_256x64",
     "fakeram7_256x32",
-    "esu_beam2"
+    "esu_beam3"
   ],
   "platform": "asap7",
   "flow": {
diff --git a/designs/esu_beam2.json b/designs/esu_beam2.json
deleted file mode 100644
--- a/designs/esu_beam2.json
+++ /dev/null
@@ -1,100 +0,0 @@
-{
-  "top": "esu_beam2",
-  "files": [
-    "rtl/esu_pkg.sv",
-    "rtl/clock_gate.sv",
-    "rtl/sram_256x64.sv",
-    "rtl/sram_256x32.sv",
-    "rtl/sine_rom.sv",
-    "rtl/sine_cosine.sv",
-    "rtl/target_list.sv",
-    "rtl/seed_multiplier.sv",
-    "rtl/seed_unit.sv",
-    "rtl/history.sv",
-    "rtl/beam_lane.sv",
-    "rtl/beam_sum.sv",
-    "rtl/esu_beam.sv"
-  ],
-  "inc": [],
-  "clocks": [
-    {
-      "port": "core_clk",
-      "period_ns": 1.111,
-      "target_ns": 1.111
-    }
-  ],
-  "reset": {
-    "port": "rst_n",
-    "active": "low",
-    "sync": true
-  },
-  "bench": {
-    "top": "esu_tb",
-    "files": [
-      "rtl/synchronizer.sv",
-      "rtl/reset_sync.sv",
-      "rtl/config_register.sv",
-      "rtl/atan_rom.sv",
-      "rtl/ref_capture.sv",
-      "rtl/complex_multiply.sv",
-      "rtl/phase_detector.sv",
-      "rtl/loop_filter.sv",
-      "rtl/tracker_nco.sv",
-      "rtl/chirp_estimator.sv",
-      "rtl/residual_unit.sv",
-      "rtl/chirp_tracker.sv",
-      "rtl/async_fifo.sv",
-      "rtl/link_receiver.sv",
-      "rtl/link_transmitter.sv",
-      "rtl/link_core_control.sv",
-      "rtl/link_scen_control.sv",
-      "rtl/command_executor.sv",
-      "rtl/broadcast_stage.sv",
-      "rtl/output_stage.sv",
-      "rtl/esu.sv",
-      "tb/esu_tb.sv"
-    ],
-    "inc": [],
-    "data": [
-      "tests/cases"
-    ],
-    "instance": "dut.g_beam[0].u_beam",
-    "plusargs": [
-      "+test=workload",
-      "+test=delays",
-      "+test=chirps",
-      "+test=short",
-      "+test=lists",
-      "+test=link",
-      "+test=reset_core",
-      "+test=reset_scen",
-      "+test=reset_both",
-      "+test=saturation",
-      "+test=reset_core +seed=36",
-      "+test=link +seed=2"
-    ]
-  },
-  "spec": "doc/specification.rst",
-  "model": "model/esu_model.py",
-  "macros": [
-    "fakeram_256x64",
-    "fakeram7_256x32"
-  ],
-  "platform": "asap7",
-  "flow": {
-    "config": "flow/esu_beam2/config.mk",
-    "sdc": [
-      "constraints/esu_beam.sdc"
-    ]
-  },
-  "goal": {
-    "figure": "bench_beam_msps",
-    "claimed": null
-  },
-  "lineage": {
-    "kind": "own",
-    "documents": [
-      "Parallel/Serial ALU Interconnecting System for Numerical Integration (Brno University of Technology bachelor's thesis, 2015), chapter on the Taylor series method"
-    ]
-  }
-}
diff --git a/designs/esu_beam3.json b/designs/esu_beam3.json
new file mode 100644
--- /dev/null
+++ b/designs/esu_beam3.json
@@ -0,0 +1,100 @@
+{
+  "top": "esu_beam3",
+  "files": [
+    "rtl/esu_pkg.sv",
+    "rtl/clock_gate.sv",
+    "rtl/sram_256x64.sv",
+    "rtl/sram_256x32.sv",
+    "rtl/sine_rom.sv",
+    "rtl/sine_cosine.sv",
+    "rtl/target_list.sv",
+    "rtl/seed_multiplier.sv",
+    "rtl/seed_unit.sv",
+    "rtl/history.sv",
+    "rtl/beam_lane.sv",
+    "rtl/beam_sum.sv",
+    "rtl/esu_beam.sv"
+  ],
+  "inc": [],
+  "clocks": [
+    {
+      "port": "core_clk",
+      "period_ns": 1.111,
+      "target_ns": 1.111
+    }
+  ],
+  "reset": {
+    "port": "rst_n",
+    "active": "low",
+    "sync": true
+  },
+  "bench": {
+    "top": "esu_tb",
+    "files": [
+      "rtl/synchronizer.sv",
+      "rtl/reset_sync.sv",
+      "rtl/config_register.sv",
+      "rtl/atan_rom.sv",
+      "rtl/ref_capture.sv",
+      "rtl/complex_multiply.sv",
+      "rtl/phase_detector.sv",
+      "rtl/loop_filter.sv",
+      "rtl/tracker_nco.sv",
+      "rtl/chirp_estimator.sv",
+      "rtl/residual_unit.sv",
+      "rtl/chirp_tracker.sv",
+      "rtl/async_fifo.sv",
+      "rtl/link_receiver.sv",
+      "rtl/link_transmitter.sv",
+      "rtl/link_core_control.sv",
+      "rtl/link_scen_control.sv",
+      "rtl/command_executor.sv",
+      "rtl/broadcast_stage.sv",
+      "rtl/output_stage.sv",
+      "rtl/esu.sv",
+      "tb/esu_tb.sv"
+    ],
+    "inc": [],
+    "data": [
+      "tests/cases"
+    ],
+    "instance": "dut.g_beam[0].u_beam",
+    "plusargs": [
+      "+test=workload",
+      "+test=delays",
+      "+test=chirps",
+      "+test=short",
+      "+test=lists",
+      "+test=link",
+      "+test=reset_core",
+      "+test=reset_scen",
+      "+test=reset_both",
+      "+test=saturation",
+      "+test=reset_core +seed=36",
+      "+test=link +seed=2"
+    ]
+  },
+  "spec": "doc/specification.rst",
+  "model": "model/esu_model.py",
+  "macros": [
+    "fakeram_256x64",
+    "fakeram7_256x32"
+  ],
+  "platform": "asap7",
+  "flow": {
+    "config": "flow/esu_beam3/config.mk",
+    "sdc": [
+      "constraints/esu_beam.sdc"
+    ]
+  },
+  "goal": {
+    "figure": "bench_beam_msps",
+    "claimed": null
+  },
+  "lineage": {
+    "kind": "own",
+    "documents": [
+      "Parallel/Serial ALU Interconnecting System for Numerical Integration (Brno University of Technology bachelor's thesis, 2015), chapter on the Taylor series method"
+    ]
+  }
+}
diff --git a/model/test_esu_model.py b/model/test_esu_model.py
--- a/model/test_esu_model.py
+++ b/model/test_esu_model.py
@@ -281,7 +281,8 @@ class Runs(unittest.TestCase):
     # the bench relies on these margins to catch single-bit faults, and a
     # change earlier in the run (one more random draw) can move them
     def test_chirps_run_margins(self):
-        trace = esu.simulate(run_chirps())["trace"]
+        scenario = run_chirps()
+        trace = esu.simulate(scenario)["trace"]
         residual = trace.residual
 
         # largest step sum of the two chirps placed at the limit
@@ -295,7 +296,10 @@ class Runs(unittest.TestCase):
             self.assertTrue(0 < beyond < 256, beyond)
 
         # NCO on table entry 481, with the detector at the edge of its dead zone
-        chirp = trace.chirps[-1]
+        # The tone near zero beat is found by its start, because the lock
+        # detector cases follow it in the run.
+        start = next(at for at, _, start_hz, _ in scenario.chirp_log if start_hz == -1e3)
+        chirp = next(c for c in trace.chirps if c["start"] == start)
         span = slice(chirp["start"], chirp["end"])
         index = (trace.nco_phase[span] >> 20) & 1023
         on_entry = np.isin(index, (481, 542)) & trace.usable[span]
diff --git a/rtl/esu.sv b/rtl/esu.sv
--- a/rtl/esu.sv
+++ b/rtl/esu.sv
@@ -104,6 +104,7 @@ module esu
 
   // link handshake
   logic core_request;
+  logic core_open;
   logic scen_request;
   logic scen_acknowledge;
   logic scen_port_open;
@@ -120,6 +121,7 @@ module esu
     .clk              (scen_clk),
     .rst_n            (scen_rst_sync_n),
     .core_request     (core_request),
+    .core_open        (core_open),
     .core_pointers_zero (command_reader_zero && response_writer_zero),
     .scen_request     (scen_request),
     .scen_acknowledge (scen_acknowledge),
@@ -136,6 +138,7 @@ module esu
     .command_empty    (command_empty),
     .executor_idle    (executor_idle),
     .core_request     (core_request),
+    .core_open        (core_open),
     .take_enable      (take_enable),
     .respond_enable   (respond_enable),
     .pointer_clear    (core_pointer_clear)
@@ -342,7 +345,7 @@ module esu
     logic [13:0] out_i;
     logic [13:0] out_q;
 
-    esu_beam2 u_beam (
+    esu_beam3 u_beam (
       .core_clk     (core_clk),
       .rst_n        (column_rst_n[COLUMN]),
       .bc_start     (column_start[COLUMN]),
diff --git a/rtl/esu_beam.sv b/rtl/esu_beam.sv
--- a/rtl/esu_beam.sv
+++ b/rtl/esu_beam.sv
@@ -1,4 +1,4 @@
-module esu_beam2
+module esu_beam3
   import esu_pkg::*;
 (
   input  logic        core_clk,
diff --git a/rtl/link_core_control.sv b/rtl/link_core_control.sv
--- a/rtl/link_core_control.sv
+++ b/rtl/link_core_control.sv
@@ -6,6 +6,7 @@ module link_core_control (
   input  logic command_empty,
   input  logic executor_idle,
   output logic core_request,
+  output logic core_open,
   output logic take_enable,
   output logic respond_enable,
   output logic pointer_clear
@@ -19,12 +20,20 @@ module link_core_control (
     DRAIN
   } state_t;
 
+  // last counts of the two waits
+  // The first covers a scenario reset pin that falls up to about 63 cycles
+  // after this side's, so that no bit is read before that side's reset has
+  // acted; up to 68 the side read has acknowledged a known c_req.
+  localparam logic [6:0] START_COUNT = 7'd73;
+  localparam logic [6:0] STEADY_COUNT = 7'd15;
+
   state_t state;
   logic scen_request_synced;
   logic scen_acknowledge_synced;
   logic scen_request_seen;
-  logic [4:0] request_count;
-  logic count_done;
+  logic [6:0] request_count;
+  logic start_done;
+  logic steady_done;
 
   synchronizer #(
     .WIDTH (2)
@@ -34,63 +43,69 @@ module link_core_control (
     .sync_out ({scen_request_synced, scen_acknowledge_synced})
   );
 
-  assign count_done = request_count == 5'd31;
+  assign start_done = request_count >= START_COUNT;
+  assign steady_done = request_count >= STEADY_COUNT;
 
   // handshake steps
-  // After a core reset the scenario side's bits are not read for 32 cycles,
-  // so that a scenario reset held with this one has acted first. Any
-  // acknowledge may still be a scenario side's state from before its reset,
-  // so the core side opens only once both bits have stayed low for 32 cycles,
-  // longer than such a side can hold them low before its reset raises the
-  // request. A request with the acknowledge low for 32 cycles while releasing
-  // means the scenario side started again: the core side requests again and
-  // takes nothing from a FIFO that no handshake has opened.
+  // After a core reset the scenario side's bits are not read for 74 cycles,
+  // so that a scenario reset held with this one, or falling up to about 63
+  // cycles later, has acted first. Any acknowledge may still be a scenario side's
+  // state from before its reset, so the core side opens only once both bits
+  // have stayed low for 16 cycles, longer than such a side can hold them low
+  // before its reset raises the request. A request with the acknowledge low
+  // for 16 cycles while releasing means the scenario side started again: the
+  // core side requests again and takes nothing from a FIFO that no handshake
+  // has opened.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state <= WAIT_ACKNOWLEDGE;
       core_request <= 1'b1;
+      core_open <= 1'b0;
       scen_request_seen <= 1'b0;
-      request_count <= 5'd0;
+      request_count <= 7'd0;
     end else begin
       scen_request_seen <= scen_request_synced;
       case (state)
         WAIT_ACKNOWLEDGE: begin
-          if (!count_done) begin
-            request_count <= request_count + 5'd1;
+          if (!start_done) begin
+            request_count <= request_count + 7'd1;
           end else if (scen_acknowledge_synced) begin
             state <= DROP_REQUEST;
           end
         end
         DROP_REQUEST: begin
           core_request <= 1'b0;
-          request_count <= 5'd0;
+          request_count <= 7'd0;
           state <= WAIT_RELEASE;
         end
         WAIT_RELEASE: begin
           // cycles in a row with the acknowledge low and the request unchanged
           if (scen_acknowledge_synced || scen_request_synced != scen_request_seen) begin
-            request_count <= 5'd0;
-          end else if (!count_done) begin
-            request_count <= request_count + 5'd1;
+            request_count <= 7'd0;
+          end else if (!steady_done) begin
+            request_count <= request_count + 7'd1;
           end
-          if (!scen_acknowledge_synced && count_done) begin
+          if (!scen_acknowledge_synced && steady_done) begin
             if (scen_request_synced) begin
               core_request <= 1'b1;
+              request_count <= START_COUNT;
               state <= WAIT_ACKNOWLEDGE;
             end else begin
+              core_open <= 1'b1;
               state <= OPEN;
             end
           end
         end
         OPEN: begin
           if (scen_request_synced && scen_request_seen) begin
+            core_open <= 1'b0;
             state <= DRAIN;
           end
         end
         default: begin
           if (command_empty && executor_idle) begin
             core_request <= 1'b1;
-            request_count <= 5'd31;
+            request_count <= START_COUNT;
             state <= WAIT_ACKNOWLEDGE;
           end
         end
@@ -99,8 +114,10 @@ module link_core_control (
   end
 
   // ports and pointers
-  assign take_enable = state == OPEN || state == DRAIN;
-  assign respond_enable = state == OPEN;
-  assign pointer_clear = rst_n && state == WAIT_ACKNOWLEDGE && count_done && scen_acknowledge_synced;
+  // The enables fall with the synchronized reset, so that nothing is taken
+  // or written on the edge where the reset acts.
+  assign take_enable = rst_n && (state == OPEN || state == DRAIN);
+  assign respond_enable = rst_n && state == OPEN;
+  assign pointer_clear = rst_n && state == WAIT_ACKNOWLEDGE && start_done && scen_acknowledge_synced;
 
 endmodule
diff --git a/rtl/link_receiver.sv b/rtl/link_receiver.sv
--- a/rtl/link_receiver.sv
+++ b/rtl/link_receiver.sv
@@ -40,6 +40,7 @@ module link_receiver
   logic [1:0] error_code;
   logic write_pending;
   logic [4:0] committed_level;
+  logic ready;
 
   assign accept = scen_rx_valid && scen_rx_ready;
   assign closing = port_open && !port_open_next;
@@ -104,12 +105,9 @@ module link_receiver
     if (!rst_n) begin
       state <= HEADER;
       write_pending <= 1'b0;
-    end else if (closing) begin
-      state <= state_next == HEADER ? HEADER : SKIP;
-      write_pending <= 1'b0;
     end else begin
-      state <= state_next;
-      write_pending <= complete;
+      state <= closing && state_next != HEADER ? SKIP : state_next;
+      write_pending <= complete && !closing;
     end
   end
 
@@ -134,7 +132,9 @@ module link_receiver
   end
 
   // command FIFO write
-  assign command_write = write_pending && rst_n;
+  // A command completed on the edge before a scenario reset acts is still
+  // written on that edge, because the core side drains the FIFO.
+  assign command_write = write_pending;
   assign command_entry = {error_code, header, first_word, second_word};
 
   // ready is registered, so it leaves room for the entry waiting to be
@@ -143,10 +143,13 @@ module link_receiver
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      scen_rx_ready <= 1'b0;
+      ready <= 1'b0;
     end else begin
-      scen_rx_ready <= port_open_next && committed_level <= 5'd7;
+      ready <= port_open_next && committed_level <= 5'd7;
     end
   end
 
+  // no word is taken in the cycle before a scenario reset acts
+  assign scen_rx_ready = ready && rst_n;
+
 endmodule
diff --git a/rtl/link_scen_control.sv b/rtl/link_scen_control.sv
--- a/rtl/link_scen_control.sv
+++ b/rtl/link_scen_control.sv
@@ -2,6 +2,7 @@ module link_scen_control (
   input  logic clk,
   input  logic rst_n,
   input  logic core_request,
+  input  logic core_open,
   input  logic core_pointers_zero,
   output logic scen_request,
   output logic scen_acknowledge,
@@ -20,6 +21,7 @@ module link_scen_control (
   state_t state;
   state_t state_next;
   logic core_request_synced;
+  logic core_open_synced;
 
   synchronizer #(
     .WIDTH (1)
@@ -29,32 +31,37 @@ module link_scen_control (
     .sync_out (core_request_synced)
   );
 
+  synchronizer #(
+    .WIDTH (1)
+  ) u_core_open_sync (
+    .clk      (clk),
+    .async_in (core_open),
+    .sync_out (core_open_synced)
+  );
+
   // handshake steps
-  // the release waits until the core side's pointers are seen cleared too,
-  // so that a request that falls before the core side's reset has acted
-  // opens the ports only onto an empty response FIFO
+  // A request seen high leads to the acknowledge from every state, so that
+  // it also sets a side that has read an unknown request. The release waits
+  // until the core side's pointers are seen cleared too, so that a request
+  // that falls before the core side's reset has acted opens the ports only
+  // onto an empty response FIFO.
   always_comb begin
     state_next = state;
-    case (state)
-      REQUEST: begin
-        if (core_request_synced) begin
-          state_next = ACKNOWLEDGE;
-        end
-      end
-      ACKNOWLEDGE: begin
-        if (!core_request_synced && core_pointers_zero) begin
-          state_next = RELEASE;
+    if (core_request_synced) begin
+      state_next = ACKNOWLEDGE;
+    end else begin
+      case (state)
+        ACKNOWLEDGE: begin
+          if (core_pointers_zero) begin
+            state_next = RELEASE;
+          end
         end
-      end
-      RELEASE: begin
-        state_next = OPEN;
-      end
-      default: begin
-        if (core_request_synced) begin
-          state_next = ACKNOWLEDGE;
+        RELEASE: begin
+          state_next = OPEN;
         end
-      end
-    endcase
+        default: ;
+      endcase
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -62,9 +69,12 @@ module link_scen_control (
       state <= REQUEST;
       scen_request <= 1'b1;
       scen_acknowledge <= 1'b0;
+      port_open <= 1'b0;
     end else begin
       state <= state_next;
+      port_open <= port_open_next;
       if (state_next == ACKNOWLEDGE) begin
+        scen_request <= 1'b1;
         scen_acknowledge <= 1'b1;
       end
       if (state_next == OPEN) begin
@@ -75,8 +85,10 @@ module link_scen_control (
   end
 
   // ports and pointers
-  assign pointer_clear = rst_n && state != ACKNOWLEDGE && state_next == ACKNOWLEDGE;
-  assign port_open = state == OPEN;
-  assign port_open_next = rst_n && state_next == OPEN;
+  // Released, the ports open only while the core side is seen open, so that
+  // no command is taken before the core side can execute it. The pointers
+  // stay cleared for as long as the acknowledge lasts.
+  assign pointer_clear = rst_n && state_next == ACKNOWLEDGE;
+  assign port_open_next = rst_n && state_next == OPEN && core_open_synced;
 
 endmodule
diff --git a/rtl/link_transmitter.sv b/rtl/link_transmitter.sv
--- a/rtl/link_transmitter.sv
+++ b/rtl/link_transmitter.sv
@@ -15,7 +15,6 @@ module link_transmitter
 );
 
   logic active;
-  logic accepted;
   logic free;
   logic second_pending;
   logic interrupted;
@@ -23,8 +22,7 @@ module link_transmitter
   logic [31:0] abort_word;
 
   assign active = port_open && port_open_next;
-  assign accepted = scen_tx_valid && scen_tx_ready;
-  assign free = !scen_tx_valid || accepted;
+  assign free = !scen_tx_valid || scen_tx_ready;
   assign response_read = free && !second_pending && active && !response_empty;
 
   // abort word from the tag and opcode of the header just accepted
@@ -52,8 +50,17 @@ module link_transmitter
       scen_tx_data <= response_entry[63:32];
       second_word <= response_entry[31:0];
       second_pending <= response_entry[64];
+      interrupted <= 1'b0;
     end else if (free) begin
+      // Idle, the flags are cleared, and also last while the port is
+      // closed, so that the acknowledge leaves known values after a start
+      // from any state.
       scen_tx_valid <= 1'b0;
+      second_pending <= 1'b0;
+      interrupted <= 1'b0;
+      if (!active) begin
+        scen_tx_last <= 1'b0;
+      end
     end else if (second_pending && !active) begin
       interrupted <= 1'b1;
     end
diff --git a/tb/reset/esu_beam_reset_tb.sv b/tb/reset/esu_beam_reset_tb.sv
--- a/tb/reset/esu_beam_reset_tb.sv
+++ b/tb/reset/esu_beam_reset_tb.sv
@@ -23,7 +23,7 @@ module esu_beam_reset_tb;
   logic [1:0]  scan_in = 'x;
   logic [1:0]  scan_out;
 
-  esu_beam2 dut (.*);
+  esu_beam3 dut (.*);
 
   always #(PERIOD / 2) core_clk = ~core_clk;
 
diff --git a/tb/reset/esu_reset_tb.sv b/tb/reset/esu_reset_tb.sv
--- a/tb/reset/esu_reset_tb.sv
+++ b/tb/reset/esu_reset_tb.sv
@@ -35,37 +35,90 @@ module esu_reset_tb;
   always #(CORE_PERIOD / 2) core_clk = ~core_clk;
   always #(SCEN_PERIOD / 2) scen_clk = ~scen_clk;
 
-  // Both resets at their minimum lengths, after a few cycles at an unknown
-  // level, falling together or one of them later by +core_reset_delay=N or
-  // +scen_reset_delay=N core_clk cycles. Each falls and rises at a falling
-  // edge of its own clock, so that it lasts exactly its minimum length.
+  // Reset orders, one plusarg each. Without one, both resets fall together
+  // after a few cycles at an unknown level. +core_reset_delay=N or
+  // +scen_reset_delay=N delays one of those falls by N core_clk cycles.
+  // +core_release_after=N and +scen_release_after=N hold both pins low from
+  // power-up and release one of them N cycles of its own clock after the
+  // other. +core_fall_after=N and +scen_fall_after=N hold one pin low from
+  // power-up and the other high until it falls N core_clk cycles later. Each
+  // pin falls and rises at a falling edge of its own clock, and lasts exactly
+  // its minimum length unless the order holds it longer.
   bit core_checked;
   bit scen_checked;
   int core_reset_delay;
   int scen_reset_delay;
+  int core_release_after;
+  int scen_release_after;
+  int core_fall_after;
+  int scen_fall_after;
+  bit core_released;
+  bit scen_released;
+
+  function automatic int order_setting(string name);
+    int value;
+    if (!$value$plusargs({name, "=%d"}, value)) return -1;
+    if (value < 0) $fatal(1, "RESET FAIL: %s %0d is negative", name, value);
+    return value;
+  endfunction
 
   initial begin
-    if (!$value$plusargs("core_reset_delay=%d", core_reset_delay)) core_reset_delay = 0;
-    if (core_reset_delay < 0) $fatal(1, "RESET FAIL: core_reset_delay %0d is negative", core_reset_delay);
-    #((3 + core_reset_delay) * CORE_PERIOD);
-    @(negedge core_clk);
-    core_rst_n = 1'b0;
+    core_reset_delay = order_setting("core_reset_delay");
+    scen_reset_delay = order_setting("scen_reset_delay");
+    core_release_after = order_setting("core_release_after");
+    scen_release_after = order_setting("scen_release_after");
+    core_fall_after = order_setting("core_fall_after");
+    scen_fall_after = order_setting("scen_fall_after");
+  end
+
+  initial begin
+    #0;
+    if (core_release_after >= 0 || scen_release_after >= 0 || scen_fall_after >= 0) begin
+      core_rst_n = 1'b0;
+    end else begin
+      if (core_fall_after >= 0) begin
+        core_rst_n = 1'b1;
+        #(core_fall_after * CORE_PERIOD);
+      end else begin
+        #((3 + (core_reset_delay < 0 ? 0 : core_reset_delay)) * CORE_PERIOD);
+      end
+      @(negedge core_clk);
+      core_rst_n = 1'b0;
+    end
     repeat (CORE_RESET_CYCLES) @(posedge core_clk);
+    if (core_release_after >= 0) begin
+      wait (scen_released);
+      repeat (core_release_after) @(posedge core_clk);
+    end
     @(negedge core_clk);
     core_rst_n = 1'b1;
+    core_released = 1'b1;
     repeat (SYNC_STAGES) @(posedge core_clk);
     core_checked = 1'b1;
   end
 
   initial begin
-    if (!$value$plusargs("scen_reset_delay=%d", scen_reset_delay)) scen_reset_delay = 0;
-    if (scen_reset_delay < 0) $fatal(1, "RESET FAIL: scen_reset_delay %0d is negative", scen_reset_delay);
-    #((3 + scen_reset_delay) * CORE_PERIOD);
-    @(negedge scen_clk);
-    scen_rst_n = 1'b0;
+    #0;
+    if (core_release_after >= 0 || scen_release_after >= 0 || core_fall_after >= 0) begin
+      scen_rst_n = 1'b0;
+    end else begin
+      if (scen_fall_after >= 0) begin
+        scen_rst_n = 1'b1;
+        #(scen_fall_after * CORE_PERIOD);
+      end else begin
+        #((3 + (scen_reset_delay < 0 ? 0 : scen_reset_delay)) * CORE_PERIOD);
+      end
+      @(negedge scen_clk);
+      scen_rst_n = 1'b0;
+    end
     repeat (SCEN_RESET_CYCLES) @(posedge scen_clk);
+    if (scen_release_after >= 0) begin
+      wait (core_released);
+      repeat (scen_release_after) @(posedge scen_clk);
+    end
     @(negedge scen_clk);
     scen_rst_n = 1'b1;
+    scen_released = 1'b1;
     repeat (SYNC_STAGES) @(posedge scen_clk);
     scen_checked = 1'b1;
   end
@@ -74,15 +127,17 @@ module esu_reset_tb;
   bit link_opened;
 
   always @(posedge scen_clk) begin
-    if (scen_checked && scen_rx_ready === 1'b1) link_opened <= 1'b1;
+    if (core_checked && scen_checked && scen_rx_ready === 1'b1) link_opened <= 1'b1;
   end
 
-  // control outputs of each domain, from the edge where its synchronized reset releases
+  // Control outputs from the link's opening. Before it, a domain can still
+  // read the other's power-up state: in the orders with a pin held high, the
+  // scenario side sees an unknown c_req until the core reset has acted.
   int core_errors;
   int scen_errors;
 
   always @(negedge core_clk) begin
-    if (core_checked && $isunknown(beam_out)) begin
+    if (link_opened && $isunknown(beam_out)) begin
       core_errors++;
       if (core_errors <= 4) begin
         $display("RESET FAIL at %0.3f ns: beam_out unknown: %h", $realtime, beam_out);
@@ -91,7 +146,7 @@ module esu_reset_tb;
   end
 
   always @(negedge scen_clk) begin
-    if (scen_checked && $isunknown({scen_rx_ready, scen_tx_valid, scen_tx_last})) begin
+    if (link_opened && $isunknown({scen_rx_ready, scen_tx_valid, scen_tx_last})) begin
       scen_errors++;
       if (scen_errors <= 4) begin
         $display("RESET FAIL at %0.3f ns: scen_rx_ready %b, scen_tx_valid %b, scen_tx_last %b", $realtime,
@@ -100,7 +155,12 @@ module esu_reset_tb;
     end
   end
 
+  // the run goes on for RUN_CYCLES after the later release
   initial begin
+    fork
+      wait (core_released && scen_released);
+      #(10000 * CORE_PERIOD);
+    join_any
     repeat (RUN_CYCLES) @(posedge core_clk);
     if (!core_checked || !scen_checked) begin
       $error("RESET FAIL: a reset was not applied (core %0d, scenario %0d)", core_checked, scen_checked);

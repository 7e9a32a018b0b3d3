diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -91,7 +91,7 @@
   "macros": [
     "fakeram_256x64",
     "fakeram7_256x32",
-    "esu_beam"
+    "esu_beam2"
   ],
   "platform": "asap7",
   "flow": {
diff --git a/designs/esu_beam2.json b/designs/esu_beam2.json
new file mode 100644
--- /dev/null
+++ b/designs/esu_beam2.json
@@ -0,0 +1,100 @@
+{
+  "top": "esu_beam2",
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
+    "config": "flow/esu_beam2/config.mk",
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
diff --git a/rtl/esu.sv b/rtl/esu.sv
--- a/rtl/esu.sv
+++ b/rtl/esu.sv
@@ -342,7 +342,7 @@
     logic [13:0] out_i;
     logic [13:0] out_q;
 
-    esu_beam u_beam (
+    esu_beam2 u_beam (
       .core_clk     (core_clk),
       .rst_n        (column_rst_n[COLUMN]),
       .bc_start     (column_start[COLUMN]),
diff --git a/rtl/esu_beam.sv b/rtl/esu_beam.sv
--- a/rtl/esu_beam.sv
+++ b/rtl/esu_beam.sv
@@ -1,4 +1,4 @@
-module esu_beam
+module esu_beam2
   import esu_pkg::*;
 (
   input  logic        core_clk,
@@ -35,6 +35,7 @@
   localparam int SUM_PAD = P_LAT - LANE_START - SINE_LATENCY - 9;
 
   logic        reset_n;
+  logic        command_clk;
   logic        start;
   logic [15:0] residual;
   logic        command_valid;
@@ -103,6 +104,19 @@
 
   always_ff @(posedge core_clk) begin
     residual <= bc_residual;
+  end
+
+  // Every use of the command word is qualified by command_valid, so its
+  // registers load only with a valid word and hold in the other cycles.
+  clock_gate u_command_gate (
+    .clk       (core_clk),
+    .rst_n     (reset_n),
+    .enable    (bc_cmd_valid),
+    .scan_en   (scan_en),
+    .gated_clk (command_clk)
+  );
+
+  always_ff @(posedge command_clk) begin
     command_select <= bc_cmd_sel;
     command_type <= bc_cmd_type;
     command_address <= bc_cmd_addr;
@@ -143,6 +157,7 @@
   target_list u_target_list (
     .clk           (core_clk),
     .rst_n         (reset_n),
+    .scan_en       (scan_en),
     .write         (list_high),
     .write_address (command_address),
     .write_data    ({command_data, held_word}),
diff --git a/rtl/history.sv b/rtl/history.sv
--- a/rtl/history.sv
+++ b/rtl/history.sv
@@ -100,6 +100,8 @@
 
   sram_256x32 u_memory (
     .clk        (clk),
+    .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .enable     (port_enable),
     .write      (port_write),
     .address    (port_address),
diff --git a/rtl/sram_256x32.sv b/rtl/sram_256x32.sv
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -1,5 +1,7 @@
 module sram_256x32 (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -7,8 +9,23 @@
   output logic [31:0] read_data
 );
 
+  logic macro_clk;
+
+  // The macro is clocked only in the cycles it is enabled. Its read data is
+  // used only in the cycle after its own access, and the macro holds it
+  // while it is disabled, so a stopped clock changes nothing that is read.
+  // Like the registers' gates, the gate is open while reset is asserted and
+  // in scan shift.
+  clock_gate u_clock_gate (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .enable    (enable),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff --git a/rtl/sram_256x64.sv b/rtl/sram_256x64.sv
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -1,5 +1,7 @@
 module sram_256x64 (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -7,8 +9,23 @@
   output logic [63:0] read_data
 );
 
+  logic macro_clk;
+
+  // The macro is clocked only in the cycles it is enabled. Its read data is
+  // used only in the cycle after its own access, and the macro holds it
+  // while it is disabled, so a stopped clock changes nothing that is read.
+  // Like the registers' gates, the gate is open while reset is asserted and
+  // in scan shift.
+  clock_gate u_clock_gate (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .enable    (enable),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff --git a/rtl/target_list.sv b/rtl/target_list.sv
--- a/rtl/target_list.sv
+++ b/rtl/target_list.sv
@@ -1,6 +1,7 @@
 module target_list (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        write,
   input  logic [7:0]  write_address,
@@ -122,6 +123,8 @@
 
   sram_256x64 u_bank_a (
     .clk        (clk),
+    .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .enable     (bank_a_enable),
     .write      (bank_a_write),
     .address    (bank_a_address),
@@ -131,6 +134,8 @@
 
   sram_256x64 u_bank_b (
     .clk        (clk),
+    .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .enable     (bank_b_enable),
     .write      (bank_b_write),
     .address    (bank_b_address),
diff --git a/tb/reset/esu_beam_reset_tb.sv b/tb/reset/esu_beam_reset_tb.sv
--- a/tb/reset/esu_beam_reset_tb.sv
+++ b/tb/reset/esu_beam_reset_tb.sv
@@ -23,7 +23,7 @@
   logic [1:0]  scan_in = 'x;
   logic [1:0]  scan_out;
 
-  esu_beam dut (.*);
+  esu_beam2 dut (.*);
 
   always #(PERIOD / 2) core_clk = ~core_clk;
 

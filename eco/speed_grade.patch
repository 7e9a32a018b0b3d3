Release 1.5, the 1.0 GHz speed grade: release 1.4's RTL with only the
partition's module name changed (esu_beam3 to esu_beam_1g, where the top
instantiates it and where the partition's reset bench does), and the design
descriptions of the grade: core_clk at 1.0 ns, the grade's constraints, and
the partition esu_beam_1g as the top's macro. The top keeps module esu.
Applied after release 1.4's patches.

diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -40,8 +40,8 @@
   "clocks": [
     {
       "port": "core_clk",
-      "period_ns": 1.111,
-      "target_ns": 1.111
+      "period_ns": 1.0,
+      "target_ns": 1.0
     },
     {
       "port": "scen_clk",
@@ -91,13 +91,13 @@
   "macros": [
     "fakeram_256x64",
     "fakeram7_256x32",
-    "esu_beam3"
+    "esu_beam_1g"
   ],
   "platform": "asap7",
   "flow": {
     "config": "flow/esu_eco/config.mk",
     "sdc": [
-      "constraints/esu.sdc"
+      "constraints/esu_1g.sdc"
     ]
   },
   "goal": {
diff --git a/designs/esu_beam3.json b/designs/esu_beam3.json
deleted file mode 100644
--- a/designs/esu_beam3.json
+++ /dev/null
@@ -1,100 +0,0 @@
-{
-  "top": "esu_beam3",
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
-    "config": "flow/esu_beam3/config.mk",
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
diff --git a/designs/esu_beam_1g.json b/designs/esu_beam_1g.json
new file mode 100644
--- /dev/null
+++ b/designs/esu_beam_1g.json
@@ -0,0 +1,100 @@
+{
+  "top": "esu_beam_1g",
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
+      "period_ns": 1.0,
+      "target_ns": 1.0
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
+    "config": "flow/esu_beam_1g/config.mk",
+    "sdc": [
+      "constraints/esu_beam_1g.sdc"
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
@@ -345,7 +345,7 @@
     logic [13:0] out_i;
     logic [13:0] out_q;
 
-    esu_beam3 u_beam (
+    esu_beam_1g u_beam (
       .core_clk     (core_clk),
       .rst_n        (column_rst_n[COLUMN]),
       .bc_start     (column_start[COLUMN]),
diff --git a/rtl/esu_beam.sv b/rtl/esu_beam.sv
--- a/rtl/esu_beam.sv
+++ b/rtl/esu_beam.sv
@@ -1,4 +1,4 @@
-module esu_beam3
+module esu_beam_1g
   import esu_pkg::*;
 (
   input  logic        core_clk,
diff --git a/tb/reset/esu_beam_reset_tb.sv b/tb/reset/esu_beam_reset_tb.sv
--- a/tb/reset/esu_beam_reset_tb.sv
+++ b/tb/reset/esu_beam_reset_tb.sv
@@ -23,7 +23,7 @@
   logic [1:0]  scan_in = 'x;
   logic [1:0]  scan_out;
 
-  esu_beam3 dut (.*);
+  esu_beam_1g dut (.*);
 
   always #(PERIOD / 2) core_clk = ~core_clk;
 

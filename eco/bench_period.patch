Benches of the 1.0 GHz grade: the four-state reset benches and the link
sweep bench take the core period from +period_ns, 1.111 ns when it is not
given, as tb/esu_tb.sv does. The link sweep bench also takes the width of
its F4 phase search from +phase_window_ns, 0.1 ns when it is not given: at
1.0 ns against 3.2 ns the core_clk falling edges meet scen_clk at only 16
phases, 0.2 ns apart, and a 0.1 ns window holds none of them for some of
the six phases. Without these plusargs the benches run as before. Applied
after eco/speed_grade.patch.

diff --git a/tb/link_sweep/link_sweep_tb.sv b/tb/link_sweep/link_sweep_tb.sv
--- a/tb/link_sweep/link_sweep_tb.sv
+++ b/tb/link_sweep/link_sweep_tb.sv
@@ -3,7 +3,15 @@
   timeunit 1ns;
   timeprecision 1ps;
 
-  localparam realtime CORE_PERIOD = 1.111ns;
+  // The period is set in the declaration, which runs before every process, so
+  // the clock's first half period already takes +period_ns.
+  function automatic realtime core_period();
+    real period_ns;
+    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
+    return period_ns * 1ns;
+  endfunction
+
+  realtime CORE_PERIOD = core_period();
   localparam realtime SCEN_PERIOD = 3.2ns;
   localparam int CORE_RESET_CYCLES = 4;
   localparam int SCEN_RESET_CYCLES = 3;
@@ -58,6 +66,7 @@
   int      runs;
   int      first_run;
   realtime keep_open;
+  realtime phase_window;
   realtime span;
   int      report_limit;
   bit      trace;
@@ -66,6 +75,7 @@
     if (!$value$plusargs("sweep=%s", sweep)) sweep = "f2";
     if (!$value$plusargs("first_run=%d", first_run)) first_run = 0;
     if (!$value$plusargs("keep_open_ns=%f", keep_open)) keep_open = 14.1;
+    if (!$value$plusargs("phase_window_ns=%f", phase_window)) phase_window = 0.1;
     if (!$value$plusargs("span_ns=%f", span)) span = 40.0;
     if (!$value$plusargs("report_limit=%d", report_limit)) report_limit = 40;
     trace = $test$plusargs("trace");
@@ -555,7 +565,7 @@
       @(negedge core_clk);
       since = $realtime - SCEN_PERIOD / 2;
       since = since - SCEN_PERIOD * $floor(since / SCEN_PERIOD);
-      if (since >= target && since < target + 0.1ns) return;
+      if (since >= target && since < target + phase_window) return;
     end
     report($sformatf("no core_clk falling edge found at scen_clk phase %0.3f ns", target));
   endtask
diff --git a/tb/reset/esu_beam_reset_tb.sv b/tb/reset/esu_beam_reset_tb.sv
--- a/tb/reset/esu_beam_reset_tb.sv
+++ b/tb/reset/esu_beam_reset_tb.sv
@@ -3,7 +3,15 @@
   timeunit 1ns;
   timeprecision 1ps;
 
-  localparam realtime PERIOD = 1.111ns;
+  // The period is set in the declaration, which runs before every process, so
+  // the clock's first half period already takes +period_ns.
+  function automatic realtime core_period();
+    real period_ns;
+    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
+    return period_ns * 1ns;
+  endfunction
+
+  realtime PERIOD = core_period();
   localparam int RESET_CYCLES = 4;
   localparam int RUN_CYCLES = 600;
 
diff --git a/tb/reset/esu_reset_tb.sv b/tb/reset/esu_reset_tb.sv
--- a/tb/reset/esu_reset_tb.sv
+++ b/tb/reset/esu_reset_tb.sv
@@ -3,7 +3,15 @@
   timeunit 1ns;
   timeprecision 1ps;
 
-  localparam realtime CORE_PERIOD = 1.111ns;
+  // The period is set in the declaration, which runs before every process, so
+  // the clock's first half period already takes +period_ns.
+  function automatic realtime core_period();
+    real period_ns;
+    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
+    return period_ns * 1ns;
+  endfunction
+
+  realtime CORE_PERIOD = core_period();
   localparam realtime SCEN_PERIOD = 3.2ns;
   localparam int CORE_RESET_CYCLES = 4;
   localparam int SCEN_RESET_CYCLES = 3;

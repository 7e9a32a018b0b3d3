Release 1.6: the reference model's TRACKER status bit 4 (LOCK_LOST). The
tracker trace lists the cycles in which LOCKED falls on a return to ACQUIRE
(a fall by a core reset is none), CLEAR bit 4 is a clear of its own, and a
TRACKER read gives bit 4 with the certainty margins of STEP_LIMIT: set when a
loss lies more than STATUS_MARGIN cycles after the last clear's window and
before the read's, and the generator stops when a loss lies within the margin
of either window and none before. A unit test reads the bit set, cleared by
CLEAR bit 4 (not bit 0) and cleared by a core reset. Applied after
eco/lock_lost.patch.

diff --git a/model/esu_model.py b/model/esu_model.py
--- a/model/esu_model.py
+++ b/model/esu_model.py
@@ -190,6 +190,8 @@
         self.track_entries = []
         self.acquire_entries = []
         self.lock_times = []
+        # cycles in which LOCKED falls other than by a core reset (LOCK_LOST)
+        self.lock_losses = []
 
 
 def run_tracker(valid, ref_i, ref_q, in_reset, config, policy):
@@ -300,6 +302,8 @@
                     state["locked"] = True
                     trace.lock_times.append(c)
                 if state["bad"] >= (BAD_COUNT if LOCK_RULE == "1.0" else LOSS_COUNT):
+                    if state["locked"]:
+                        trace.lock_losses.append(c)
                     state.update(locked=False, good=0, bad=0, loop=ACQUIRE,
                               acquire_sum=0, acquire_count=0)
                     trace.acquire_entries.append(c)
@@ -780,7 +784,7 @@
     responses = []
     deferred = []
     commits = [[] for _ in range(BEAMS)]
-    clears = {"step_limit": [], "ignored": [], "partition": []}
+    clears = {"step_limit": [], "ignored": [], "partition": [], "lock_lost": []}
     epoch = 0
     applied_resets = set()
     executed = []
@@ -966,6 +970,8 @@
             clears["ignored"].append((low, high, len(executed)))
         if data & 8:
             clears["partition"].append((low, high, len(executed)))
+        if data & 16:
+            clears["lock_lost"].append((low, high, len(executed)))
     return kind if changed else None
 
 
@@ -1046,10 +1052,14 @@
         steps, unsure = sticky_value(np.nonzero(trace.step_violation)[0].tolist(), job, "step_limit", STATUS_MARGIN)
         if steps == 0 and unsure:
             violations.append(f"{where}: STEP_LIMIT changes near the read")
+        # LOCK_LOST, set in the cycle after LOCKED falls, with the same margins
+        losses, unsure = sticky_value(trace.lock_losses, job, "lock_lost", STATUS_MARGIN)
+        if losses == 0 and unsure:
+            violations.append(f"{where}: LOCK_LOST changes near the read")
         if None in (locked, acquiring, active):
             violations.append(f"{where}: tracker status changes near the read")
             return 0
-        return locked | (acquiring << 1) | (int(steps > 0) << 2) | (active << 3)
+        return locked | (acquiring << 1) | (int(steps > 0) << 2) | (active << 3) | (int(losses > 0) << 4)
     if address == 0x01:
         value = 0
         for beam in range(BEAMS):
diff --git a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -40,6 +40,15 @@
 ``delays``, ``short``, ``link`` and ``saturation`` still pass, because in the
 other runs a commit or partition register write may then meet a seed read.
 
+The TRACKER's sticky bits ``STEP_LIMIT`` and, from release 1.6,
+``LOCK_LOST`` read as set when one of their events lies more than
+``STATUS_MARGIN`` (16) cycles after the window of the last CLEAR of the bit
+and as many before the read's window. The generator stops when a read finds
+no such event but one lies within the margin of either window. A core reset
+counts as a clear at its release. The event of ``LOCK_LOST`` is a fall of
+``LOCKED`` on a return to ACQUIRE (``trace.lock_losses``); a fall by a core
+reset is none.
+
 Packets that may be in flight when a reset starts are marked harmless (reads,
 ``SCRATCH`` writes, and writes that repeat the current value). The generator
 checks that the outputs are the same whether they run or are lost, and those
diff --git a/model/test_esu_model.py b/model/test_esu_model.py
--- a/model/test_esu_model.py
+++ b/model/test_esu_model.py
@@ -4,7 +4,7 @@
 import numpy as np
 
 from model import esu_model as esu
-from model.runs import run_chirps, run_reset_core
+from model.runs import SWEEP, retune, run_chirps, run_reset_core
 from model.scenario import Scenario, entry
 
 
@@ -223,6 +223,35 @@
         self.assertLess(abs(frequency - 0.05), 1e-4)
 
 
+    def test_lock_lost(self):
+        # a loss of lock in mid-chirp sets LOCK_LOST (bit 4) until CLEAR bit 4,
+        # while CLEAR bit 0 leaves it set; a core reset clears it
+        scenario = Scenario("lock_lost", 9000, "", 6)
+        scenario.reset(0, core=16, scen=16)
+        scenario.chirp(100, 3000, **SWEEP)
+        retune(scenario, 1600, 1500, SWEEP["start_hz"] + SWEEP["slope"] * 1500 / 900 + 60e6, SWEEP["slope"])
+        scenario.status_read(0x00, 1300)
+        scenario.status_read(0x00, 3400, wait=True)
+        scenario.config_write(0x10, 0x01, 3400)
+        scenario.status_read(0x00, 3400)
+        scenario.config_write(0x10, 0x10, 3400)
+        scenario.status_read(0x00, 3400)
+        scenario.chirp(4000, 3000, **SWEEP)
+        retune(scenario, 5500, 1500, SWEEP["start_hz"] + SWEEP["slope"] * 1500 / 900 + 60e6, SWEEP["slope"])
+        scenario.status_read(0x00, 7200, wait=True)
+        scenario.reset(7500, core=4)
+        scenario.status_read(0x00, 8000)
+        result = esu.simulate(scenario)
+        self.assertEqual(result["violations"], [])
+        losses = result["trace"].lock_losses
+        self.assertTrue(losses and 1600 < losses[0] < 1600 + 256, losses)
+        self.assertTrue(any(5500 < c < 5500 + 256 for c in losses), losses)
+        words = [word for last, word in result["responses"]]
+        reads = [words[i + 1] for i in range(len(words) - 1) if words[i] >> 24 == 0x85]
+        self.assertEqual([value >> 4 & 1 for value in reads], [0, 1, 1, 0, 1, 0])
+        self.assertEqual(reads[0] & 1, 1)
+
+
 class Lane(unittest.TestCase):
     def test_against_stepping(self):
         rng = np.random.default_rng(4)

diff --git a/model/cases.py b/model/cases.py
index ac6b135..393ab4f 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -122,7 +122,9 @@ def write_case(scenario, base, segments, alternate, keep_responses):
     (folder / "resp.hex").write_text("".join(lines) if lines else f"{0:09x}\n")
 
     active = int(base["live"].max()) if len(base["live"]) else 0
-    meta = [cycles, len(link), len(responses), int(alternate is not None), active]
+    windows = getattr(scenario, "lock_windows", [])
+    meta = [cycles, len(link), len(responses), int(alternate is not None), active, len(windows)]
+    meta += [cycle for window in windows for cycle in window]
     (folder / "meta.hex").write_text("".join(f"{value:08x}\n" for value in meta))
     (folder / "README").write_text(scenario.description.strip() + "\n")
     return active
diff --git a/model/esu_model.py b/model/esu_model.py
index 538a047..282d365 100644
--- a/model/esu_model.py
+++ b/model/esu_model.py
@@ -41,7 +41,7 @@ ACQUIRE_DIFFERENCES = PKG["ACQUIRE_DIFFERENCES"]
 # every other one, and returns to ACQUIRE at BAD_COUNT. Release 1.1 clears
 # the bad count only when the good count reaches GOOD_COUNT, clears the good
 # count only on a bad sample, and returns at LOSS_COUNT.
-LOCK_RULE = "1.0"
+LOCK_RULE = "1.1"
 LOSS_COUNT = 64
 
 CONFIG_RESET = {
diff --git a/model/runs.py b/model/runs.py
index 17b4cbe..7a209f1 100644
--- a/model/runs.py
+++ b/model/runs.py
@@ -1,7 +1,12 @@
+import re
+
+import numpy as np
+
 from model import esu_model as esu
 from model.scenario import (BEAM_BIN, BEAM_ENABLE, BEAM_STATUS, CHIRP_LENGTH, CHIRP_MIN, CLEAR, ERROR_COUNT,
                             F0_HIGH, F0_LOW, GAP_MIN, IGNORED_COUNT, K_HIGH, K_LOW, LOOP_GAIN, OUTPUT_GAIN,
                             SCRATCH, TRACK_CTRL, TRACKER, Scenario, bin_value, entry)
+from model.signals import chirp_samples
 
 SWEEP = dict(start_hz=45e6, slope=10e6, curve=0.3e6)
 D_MAX = esu.D_MAX
@@ -105,10 +110,13 @@ STEEP_DOWN = dict(start_hz=45e6, slope=-20e6, curve=0.3e6)
 
 
 def run_chirps():
-    case = opening("chirps", 22000, "Acquisition of a chirp from 45 MHz after reset, first samples of every chirp, "
-                   "a down chirp on the model of an up chirp, alternating chirps with ALT, a chirp beyond the "
+    case = opening("chirps", CHIRPS_CYCLES, "Acquisition of a chirp from 45 MHz after reset, first samples of every "
+                   "chirp, a down chirp on the model of an up chirp, alternating chirps with ALT, a chirp beyond the "
                    "step limit, step sums just beyond the limit on either side, and a tone near zero beat after "
-                   "a core reset.", 13)
+                   "a core reset. Then the lock detector: ALT set at the first chirp after a core reset and after "
+                   "both resets, a loss of lock in mid-chirp, locked loops whose error sits just inside and just "
+                   "outside the good band, alternating chirps at CHIRP_MIN with one-sample chirps between, and a "
+                   "chirp of 65,535 samples.", 13)
     lists = {}
     for beam in range(esu.BEAMS):
         delays = [0, 16 * (beam + 1), 16 * 8 * beam + 3, 16 * 90 + beam]
@@ -158,9 +166,166 @@ def run_chirps():
     end = case.chirp(quiet + 1500, 3000, start_hz=-1e3, amplitude=2000, phase=504.5 / 4096)
     for address in (TRACKER, F0_LOW, K_LOW):
         case.status_read(address, end + 80, wait=address == TRACKER)
+    lock_cases(case, end + 400)
     return case
 
 
+# lock detector cases
+
+CHIRPS_CYCLES = 124000
+POLL_STEP = 64
+POLL_SAMPLES = 1024
+
+
+def poll_tracker(case, first, samples=POLL_SAMPLES, step=POLL_STEP):
+    for offset in range(0, samples, step):
+        case.status_read(TRACKER, first + offset, note="tracker poll")
+
+
+def lock_window(case, first):
+    """A window in which the bench measures the samples until LOCKED is set again."""
+    case.lock_windows.append((first, first + POLL_SAMPLES))
+    poll_tracker(case, first)
+
+
+def retune(case, at, length, start_hz, slope):
+    """Replaces samples of a chirp in progress by a tone of another frequency, so the loop loses lock."""
+    i, q = chirp_samples(length, start_hz, slope, 0.0, 1600, 3.0, case.rng, case.rng.random())
+    case.ref_i[at:at + length] = i
+    case.ref_q[at:at + length] = q
+
+
+def dither(case, at, length, units):
+    """Turns the phase of each sample by +units and -units of 2^-12 cycle in turn."""
+    sign = np.where(np.arange(length) % 2 == 0, 1.0, -1.0)
+    turn = np.exp(2j * np.pi * sign * units / 4096)
+    sample = (case.ref_i[at:at + length] + 1j * case.ref_q[at:at + length]) * turn
+    case.ref_i[at:at + length] = np.clip(np.round(sample.real), -2048, 2047).astype(np.int64)
+    case.ref_q[at:at + length] = np.clip(np.round(sample.imag), -2048, 2047).astype(np.int64)
+
+
+def edge_noise(case, at, length, units, spread, spike_rate):
+    """Phase noise near the edge of the good band, units +- spread of 2^-12 cycle with a random sign, and
+    single samples turned by a quarter cycle or more at spike_rate."""
+    turn = (units + case.rng.normal(0.0, spread, length)) * case.rng.choice([-1.0, 1.0], length)
+    spikes = case.rng.random(length) < spike_rate
+    turn[spikes] = 1100
+    sample = (case.ref_i[at:at + length] + 1j * case.ref_q[at:at + length]) * np.exp(2j * np.pi * turn / 4096)
+    case.ref_i[at:at + length] = np.clip(np.round(sample.real), -2048, 2047).astype(np.int64)
+    case.ref_q[at:at + length] = np.clip(np.round(sample.imag), -2048, 2047).astype(np.int64)
+
+
+def alternate_after_reset(case, t, scen):
+    """ALT set before the first chirp after a reset: the first down chirp starts from est1 = 0."""
+    case.reset(t, core=4, scen=9 if scen else None)
+    lists = {beam: bin_entries(case, 0, TARGETS, [0, 16 * 7, 16 * 33 + 5, 16 * 80 + beam], amp=(500, 1000))
+             for beam in (0, 5)}
+    case.program(t + 60, lists, enable=0x21, gain=0)
+    case.config_write(TRACK_CTRL, 1, t + 60)
+    t += 1500
+    for index, sweep in enumerate((STEEP_UP, STEEP_DOWN, STEEP_UP, STEEP_DOWN)):
+        end = case.chirp(t, 1200, **sweep)
+        if index == 1:
+            lock_window(case, t + esu.RESTART)
+        case.status_read(TRACKER, end + 60)
+        t = end + 300
+    return t
+
+
+def lock_cases(case, t):
+    case.lock_windows = []
+
+    # ALT set at the first chirp after a core reset alone, then after both resets
+    t = alternate_after_reset(case, t, scen=False)
+    t = alternate_after_reset(case, t + 200, scen=True)
+    case.config_write(TRACK_CTRL, 0, t - 200, wait=True)
+
+    # loss of lock in mid-chirp: the tone steps by 60 MHz at sample 1,500
+    end = case.chirp(t, 3000, **SWEEP)
+    retune(case, t + 1500, 1500, SWEEP["start_hz"] + SWEEP["slope"] * 1500 / 900 + 60e6, SWEEP["slope"])
+    lock_window(case, t + 1500)
+    t = end + 300
+    end = case.chirp(t, 1200, **SWEEP)
+    case.status_read(TRACKER, end + 60)
+    t = end + 300
+
+    # error just inside (230) and just outside (300) the good band of 256
+    for units in (230, 300):
+        end = case.chirp(t, 3000, start_hz=45e6)
+        dither(case, t + 1000, 2000, units)
+        case.status_read(TRACKER, t + 2000)
+        case.status_read(TRACKER, end - 100)
+        t = end + 300
+
+    # shortest chirps, alternating after both resets with ALT set: 56 samples
+    # at a CHIRP_MIN of 64, then 100 samples at 256, with a one-sample chirp
+    case.reset(t, core=4, scen=9)
+    lists = {beam: bin_entries(case, 0, TARGETS, [0, 16 * 3, 16 * 21], amp=(500, 1000)) for beam in (2,)}
+    case.program(t + 60, lists, enable=0x04, gain=0)
+    case.config_write(TRACK_CTRL, 1, t + 60)
+    case.config_write(CHIRP_MIN, 64, t + 60)
+    t += 1500
+    for index in range(16):
+        case.chirp(t, 56, **(STEEP_UP if index % 2 == 0 else STEEP_DOWN))
+        t += 64
+    case.status_read(TRACKER, t + 60, wait=True)
+    case.config_write(CHIRP_MIN, 256, t + 60)
+    t += 400
+    for index in range(16):
+        case.chirp(t, 100, **(STEEP_UP if index % 2 == 0 else STEEP_DOWN))
+        t += 256
+        if index == 7:
+            case.chirp(t, 1, **SWEEP)
+            t += 256
+    case.status_read(TRACKER, t + 60)
+    case.config_write(TRACK_CTRL, 0, t + 60, wait=True)
+
+    # longest chirp, 65,535 samples, ended by a gap, with phase noise near the
+    # edge of the good band and a bad sample in every 500 or so after its
+    # first 5,000 samples, which must not drop lock
+    t += 300
+    end = case.chirp(t, 1200, start_hz=45e6, slope=0.5e6, curve=0.3e6)
+    t = end + 300
+    end = case.chirp(t, 65535, start_hz=45e6, slope=0.5e6, curve=0.3e6)
+    edge_noise(case, t + 5000, 60000, 250, 12, 2e-3)
+    for offset in (2000, 30000, 65000):
+        case.status_read(TRACKER, t + offset)
+    case.status_read(CHIRP_LENGTH, end + 80, wait=True)
+    end = case.chirp(end + 300, 1200, start_hz=45e6, slope=0.5e6, curve=0.3e6)
+    case.status_read(TRACKER, end + 60)
+    settle_polls(case)
+    check_windows(case)
+
+
+def check_windows(case):
+    """The specification's bound: ACQUIRE within 256 samples of a window's start, LOCKED within 512 and kept."""
+    trace = esu.simulate(case)["trace"]
+    for first, last in case.lock_windows:
+        entries = [c for c in trace.acquire_entries if first <= c < last]
+        locks = [c for c in trace.lock_times if entries and c > entries[-1] and c < last]
+        if not entries or entries[0] - first > 256 or not locks or locks[0] - first > 512:
+            raise ValueError(f"{case.name}: window from {first}: ACQUIRE at {entries}, LOCKED at {locks}")
+
+
+def settle_polls(case, margin=8, rounds=30):
+    """Moves each tracker poll that meets a status change later, until the model finds every read steady."""
+    for _ in range(rounds):
+        result = esu.simulate(case)
+        moved = False
+        for violation in result["violations"]:
+            match = re.match(r"status read (\d+) at .*tracker status changes near the read", violation)
+            if not match:
+                continue
+            packet = case.packets[int(match.group(1))]
+            if packet.note != "tracker poll":
+                raise ValueError(f"{case.name}: {violation}")
+            packet.earliest += margin
+            moved = True
+        if not moved:
+            return
+    raise ValueError(f"{case.name}: tracker polls still meet status changes after {rounds} rounds")
+
+
 def run_short():
     case = opening("short", 8000, "Chirp starts closer than CHIRP_MIN and starts during seeding, ignored and counted, "
                    "echoes cut at the chirp end and at the next start, IGNORED_COUNT read right after its clear, "
diff --git a/rtl/loop_filter.sv b/rtl/loop_filter.sv
index 76ee50a..0d107aa 100644
--- a/rtl/loop_filter.sv
+++ b/rtl/loop_filter.sv
@@ -16,6 +16,9 @@ module loop_filter
   output logic               acquiring
 );
 
+  // release 1.1 lock rule, kept out of the package that the partition shares
+  localparam int LOCK_LOSS_COUNT = 64;
+
   logic               track;
   logic [6:0]         good_count;
   logic [6:0]         good_next;
@@ -88,21 +91,19 @@ module loop_filter
       if (track && usable) begin
         if (good_error) begin
           good_count <= good_next;
-          bad_count <= '0;
           if (good_next == 7'(LOCK_GOOD_COUNT)) begin
             locked <= 1'b1;
+            bad_count <= '0;
           end
         end else if (bad_error) begin
           good_count <= '0;
-          if (bad_count == 8'(LOCK_BAD_COUNT - 1)) begin
+          if (bad_count == 8'(LOCK_LOSS_COUNT - 1)) begin
             bad_count <= '0;
             locked <= 1'b0;
             track <= 1'b0;
           end else begin
             bad_count <= bad_count + 8'd1;
           end
-        end else begin
-          good_count <= '0;
         end
       end
     end
diff --git a/tb/esu_tb.sv b/tb/esu_tb.sv
index 1d8cd16..b0db556 100644
--- a/tb/esu_tb.sv
+++ b/tb/esu_tb.sv
@@ -50,6 +50,7 @@ module esu_tb;
     logic           complete;
     request_state_t state;
     logic [31:0]    epoch;
+    logic [31:0]    sent_cycle;
   } request_t;
 
   // design
@@ -532,6 +533,7 @@ module esu_tb;
       // a header taken while a core reset closes the link may be discarded
       request.state = close_pending ? CUT_BY_CORE : LIVE;
       request.epoch = core_starts_seen;
+      request.sent_cycle = core_cycle;
       pending.push_back(request);
       requests_sent++;
     end
@@ -572,6 +574,37 @@ module esu_tb;
     return in_range ? 0 : 3;
   endfunction
 
+  // lock windows: samples from a window's start to the first tracker read that
+  // shows LOCKED after the last one that showed it cleared or ACQUIRING set
+
+  logic        tracker_read = 1'b0;
+  int unsigned tracker_read_cycle = 0;
+  logic        window_lost [0:4];
+  int          window_relock [0:4];
+
+  initial begin
+    for (int w = 0; w < 5; w++) begin
+      window_lost[w] = 1'b0;
+      window_relock[w] = -1;
+    end
+  end
+
+  function automatic int unsigned lock_windows();
+    return meta[5] == '1 ? 0 : (meta[5] > 5 ? 5 : meta[5]);
+  endfunction
+
+  task automatic observe_lock(input int unsigned cycle, input logic locked, input logic acquiring);
+    for (int w = 0; w < lock_windows(); w++) begin
+      if (cycle >= meta[6+2*w] && cycle < meta[7+2*w]) begin
+        if (!locked || acquiring) begin
+          window_lost[w] = 1'b1;
+          window_relock[w] = -1;
+        end else if (window_lost[w] && window_relock[w] < 0)
+          window_relock[w] = cycle - meta[6+2*w];
+      end
+    end
+  endtask
+
   // response accepted by the bench
 
   task automatic response_header(input logic [31:0] word, input logic last);
@@ -609,6 +642,8 @@ module esu_tb;
     end
     tx_packet_state = request.state;
     tx_packet_epoch = request.epoch;
+    tracker_read = request.opcode == OP_STATUS_READ && request.address == 8'h00 && word[31:24] != ERROR_HEADER && !last;
+    tracker_read_cycle = request.sent_cycle;
 
     if (request.state == CUT_BY_SCEN)
       report_error($sformatf("response %08h to tag %02h, a request sent before the last scenario reset", word, request.tag));
@@ -646,6 +681,9 @@ module esu_tb;
   endtask
 
   task automatic response_continuation(input logic [31:0] word, input logic last);
+    if (tracker_read && tx_packet_state == LIVE)
+      observe_lock(tracker_read_cycle, word[0], word[1]);
+    tracker_read = 1'b0;
     if (tx_packet_state == CUT_BY_CORE) begin
       if (word == {ERROR_HEADER, ABORT_CODE, tx_packet_tag, tx_packet_opcode})
         aborts++;
@@ -872,6 +910,18 @@ module esu_tb;
       $display("FIGURE beam_msps %0.1f", lowest < 0.0 ? 0.0 : lowest);
       $display("FIGURE active_targets %0d", meta[4] != '1 ? meta[4] : inferred_targets());
     end
+    if (lock_windows() > 0) begin
+      int worst = 0;
+      for (int w = 0; w < lock_windows(); w++) begin
+        int samples = window_relock[w] < 0 ? meta[7+2*w] - meta[6+2*w] : window_relock[w];
+        $display("bench: lock window %0d from cycle %0d: %s", w, meta[6+2*w],
+                 window_relock[w] >= 0 ? $sformatf("LOCKED again after %0d samples", samples)
+                 : (window_lost[w] ? "LOCKED not set again" : "LOCKED never cleared"));
+        if (samples > worst)
+          worst = samples;
+      end
+      $display("FIGURE relock_samples %0d", worst);
+    end
     if (errors == 0)
       $display("BENCH PASS");
     else

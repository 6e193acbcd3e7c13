diff -ru a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -5,6 +5,7 @@
 
 import copy
 import os
+import random
 import sys
 
 from mtd_model import (
@@ -37,6 +38,7 @@
 OP_LIMIT      = 0x0D
 OP_QUIET      = 0x0E
 OP_STOPPED    = 0x0F
+OP_STICKY     = 0x16
 
 # CPI hook actions
 HOOK_ABORT       = 1
@@ -57,6 +59,18 @@
 STOPPED_BOTH_RESET = 3
 STOPPED_LOAD       = 4
 
+# Sticky-error trials, each a load with something in or around it
+TRIAL_EVENT        = 1
+TRIAL_BUSY         = 2
+TRIAL_RING_RESET   = 3
+TRIAL_CORE_RESET   = 4
+TRIAL_BOTH_RESET   = 5
+TRIAL_CORE_REFUSED = 6
+TRIAL_CORE_FIRST   = 7
+TRIAL_RING_FIRST   = 8
+TRIAL_BOTH_FIRST   = 9
+TRIAL_FLUSH        = 10
+
 # Ready patterns
 READY_ALWAYS = 0
 READY_TOGGLE = 1
@@ -152,12 +166,18 @@
         self.sticky = {"rate_error": 0, "beam_error": 0, "pulse_abort": 0}
         self.loaded_sticky = dict(self.sticky)
         self.pulse_left_open = False
+        self.trials = 0
         self.after_cpi = None
         self.stopped = [StoppedPort()] if self.ready_low and self.live else None
         self.unmodelled = False
         for part in self.parts:
             part.clear()
 
+    # A completed load reports the errors up to its snapshot and clears them.
+    def take_snapshot(self):
+        self.loaded_sticky = dict(self.sticky)
+        self.sticky = dict.fromkeys(self.sticky, 0)
+
     # plain commands
     def wait(self, cycles):
         self.commands.append(field(OP_WAIT, 56, 8) | field(cycles, 0, 32))
@@ -194,6 +214,9 @@
         if reset_offset is not None:
             word |= field(1, 16, 1) | field(reset_offset, 36, 12) | field(RING_RESET_NS, 20, 12)
             self.shadow = [self.shadow[0], self.ring_config]
+            # whether the load completes before the ring reset decides where the errors go
+            if any(self.sticky.values()):
+                raise ValueError("%s: sticky errors in a load cut by a ring reset" % self.name)
         else:
             self.shadow = [self.ring_config]
         self.commands.append(word)
@@ -202,7 +225,7 @@
             self.after_cpi = (tail + 1, azimuth, took_part)
 
         # a one-beam valid after the core has taken its snapshot
-        self.loaded_sticky = dict(self.sticky)
+        self.take_snapshot()
         if late_error:
             self.sticky["beam_error"] = 1
 
@@ -230,7 +253,7 @@
             rate_error = self.sticky["rate_error"]
             beam_error = self.sticky["beam_error"]
             pulse_abort = self.sticky["pulse_abort"]
-            self.loaded_sticky = dict(self.sticky)
+            self.take_snapshot()
         elif any(v is not None for v in (ready, isolated, power_good, learning, rate_error, beam_error, pulse_abort)):
             raise ValueError("%s: status fields need a refresh load" % self.name)
         if status is not None:
@@ -260,6 +283,7 @@
         self.core_reset_state()
         if load_after:
             self.shadow = [self.ring_config]
+            self.take_snapshot()
         self.pulse_left_open = pulse_after
 
     def stopped_clock(self, action, load_during=False):
@@ -271,10 +295,31 @@
             self.core_reset_state()
         if action == STOPPED_LOAD:
             self.shadow = [self.ring_config]
+            self.take_snapshot()
 
     def ring_reset(self, shift_after=True):
         self.commands.append(field(OP_RING_RESET, 56, 8) | field(RING_RESET_NS, 0, 16) | field(int(shift_after), 32, 1))
 
+    def sticky_trial(self, kind, start_bits=0, offset=0, bit=0):
+        """One load with errors, a refused request or a reset placed by the bench's own handshake model.
+
+        The bench keeps its own account of the errors in these trials and
+        checks every report against it, so the model only lists them. Each
+        trial ends with a load of the settings in the ring.
+        """
+        if self.ring_config is None or not quiet_settings(self.ring_config):
+            raise ValueError("%s: sticky trials need blanked settings with an empty extent" % self.name)
+        self.commands.append(field(OP_STICKY, 56, 8) | field(kind, 52, 4) | field(bit, 48, 4)
+                             | field(offset & 0xFF, 40, 8) | field(start_bits, 0, 3))
+        self.estimate_ns += 2500 * RING_NS
+        self.after_cpi = None
+        self.trials += 1
+        if kind in (TRIAL_CORE_RESET, TRIAL_BOTH_RESET, TRIAL_CORE_REFUSED, TRIAL_CORE_FIRST, TRIAL_BOTH_FIRST):
+            self.core_reset_state()
+        self.shadow = [self.ring_config]
+        self.sticky = dict.fromkeys(self.sticky, 0)
+        self.loaded_sticky = dict(self.sticky)
+
     def power(self, good):
         self.commands.append(field(OP_POWER, 56, 8) | field(int(good), 0, 1))
         self.power_event(good)
@@ -361,14 +406,21 @@
         if self.pulse_left_open:
             self.sticky["pulse_abort"] = 1
             self.pulse_left_open = False
+        # hooks in the order they run, so that a load in the CPI reports the errors before it
         if not any(h[2] in (HOOK_CORE_RESET, HOOK_BOTH_RESET) for h in hooks):
-            for hook in hooks:
+            loads = set((h[0], h[1]) for h in hooks if h[2] == HOOK_RING_LOAD)
+            for hook in sorted(hooks, key=lambda h: (h[0], h[1])):
+                if hook[2] in (HOOK_ABORT, HOOK_EXTRA_VALID, HOOK_LOW_ONLY) and (hook[0], hook[1]) in loads:
+                    raise ValueError("%s: an error and a load in the same slot" % self.name)
                 if hook[2] == HOOK_ABORT:
                     self.sticky["pulse_abort"] = 1
+                    break
                 elif hook[2] == HOOK_EXTRA_VALID:
                     self.sticky["rate_error"] = 1
                 elif hook[2] == HOOK_LOW_ONLY:
                     self.sticky["beam_error"] = 1
+                elif hook[2] == HOOK_RING_LOAD:
+                    self.take_snapshot()
 
         outcomes = []
         start_state = (copy.deepcopy(self.parts), self.previous, self.domain, self.live, self.ready,
@@ -589,6 +641,11 @@
     return (not inside) or ((config["blank_mask"] >> sector) & 1) == 1
 
 
+def quiet_settings(config):
+    """Blanked everywhere with an empty extent, so pulses and cells give no reports."""
+    return config["range_first"] > config["range_last"] and config["blank_mask"] == 0xFFFFFFFF
+
+
 def first_record_with(records, bit):
     """Index of the first CPI record header with the given bit set."""
     index = 0
@@ -683,7 +740,8 @@
 
 
 def top_reset_core():
-    case = TopCase("reset_core", "core reset alone in mid-traffic, access after it, load refused in reset")
+    case = TopCase("reset_core", "core reset alone in mid-traffic, access after it, load refused in reset, "
+                   "then sticky errors around the snapshot cycle")
     case.set_scene(MEDIUM)
     config = short(0, 24, learn_scans=0, cfar_scale=24, cfar_floor=16)
     case.ring_write(config)
@@ -717,11 +775,13 @@
     case.cpi(0x318, 4)
     case.cpi(0x320, 5)
     case.ring_read(ready=0xF, learning=0, pulse_abort=1, rate_error=0, beam_error=0, dropped=True)
+    sticky_edges(case)
     case.finish()
 
 
 def top_reset_ring():
-    case = TopCase("reset_ring", "ring reset alone during shifting and traffic, access after it")
+    case = TopCase("reset_ring", "ring reset alone during shifting and traffic, access after it, "
+                   "then a ring reset in each core cycle of the load handshake")
     case.set_scene(MEDIUM)
     first = short(0, 24, learn_scans=0, cfar_scale=24, cfar_floor=16)
     second = short(0, 24, learn_scans=0, cfar_scale=20, cfar_floor=16)
@@ -743,11 +803,13 @@
     case.ring_read(refresh=False, status=3)
     case.cpi(0x420, 5)
     case.ring_read(ready=0xF)
+    sticky_ring_resets(case)
     case.finish()
 
 
 def top_reset_both():
-    case = TopCase("reset_both", "both resets together in mid-traffic")
+    case = TopCase("reset_both", "both resets together in mid-traffic, "
+                   "then a core reset and both resets in each core cycle of the load handshake")
     case.set_scene(MEDIUM)
     config = short(0, 24, learn_scans=0, cfar_scale=24, cfar_floor=16)
     case.ring_write(config)
@@ -769,6 +831,7 @@
     case.wait_ready()
     case.cpi(0x520, 5)
     case.ring_read(ready=0xF, pulse_abort=1)
+    sticky_core_resets(case)
     case.finish()
 
 
@@ -915,8 +978,9 @@
     case.cpi(0x320, 6, hooks=[(7, 25, HOOK_ABORT, 1)])
     case.cpi(0x328, 7)
     case.ring_read(pulse_abort=1, rate_error=0, beam_error=0)
+    # the read before reported the last abort
     case.cpi(0x330, 8, hooks=[(2, 40, HOOK_EXTRA_VALID, 10), (5, 17, HOOK_LOW_ONLY, 0)])
-    case.ring_read(pulse_abort=1, rate_error=1, beam_error=1)
+    case.ring_read(pulse_abort=0, rate_error=1, beam_error=1)
     case.finish()
 
 
@@ -1238,6 +1302,75 @@
 
 
 # ------------------------------------------------------------
+# Sticky errors
+# ------------------------------------------------------------
+# The bench places the snapshot cycle and the completion with its own
+# model of the load handshake. The start bits of each trial are errors
+# made before its load. Each segment ends one of the reset cases, whose
+# runs the sign-off bench and its netlist runs include.
+
+QUIET = settings(range_first=1, range_last=0, blank_mask=0xFFFFFFFF, learn_scans=0)
+
+# A reset in each core cycle from the load edge until the handshake is
+# over in both domains, about seven ring cycles.
+HANDSHAKE_CYCLES = 28
+
+
+# Both resets start the trials clean. The drain ahead of them lets the
+# case's last reports out, and the reset then clears the errors that the
+# bench's handshake model never saw.
+def sticky_start(case):
+    case.drain()
+    case.core_reset(both=True)
+
+    # The ring shifts only once its reset synchronizer lets go, two ring
+    # cycles after the pin rises, so the write waits longer than that.
+    case.wait(20)
+    case.ring_write(QUIET)
+    case.ring_load()
+
+
+def start_bits(generator):
+    return generator.randrange(1, 8)
+
+
+def sticky_edges(case):
+    sticky_start(case)
+    generator = random.Random(0x5717)
+
+    # The start bits leave out the error under test and the one before,
+    # which this trial's load reports, so that neither hides behind them.
+    previous = 0
+    for bit in range(3):
+        for offset in (-1, 0, 1):
+            case.sticky_trial(TRIAL_EVENT, start_bits(generator) & ~(1 << bit | previous), offset, bit)
+            previous = 1 << bit
+    for after in range(1, 10):
+        case.sticky_trial(TRIAL_BUSY, start_bits(generator) & ~previous, after)
+        previous = 0
+    for kind in (TRIAL_CORE_REFUSED, TRIAL_CORE_FIRST, TRIAL_RING_FIRST, TRIAL_BOTH_FIRST):
+        case.sticky_trial(kind, start_bits(generator))
+    case.sticky_trial(TRIAL_FLUSH)
+
+
+def sticky_ring_resets(case):
+    sticky_start(case)
+    generator = random.Random(0x2B1E)
+    for step in range(HANDSHAKE_CYCLES):
+        case.sticky_trial(TRIAL_RING_RESET, start_bits(generator), step)
+    case.sticky_trial(TRIAL_FLUSH)
+
+
+def sticky_core_resets(case):
+    sticky_start(case)
+    generator = random.Random(0x3C0E)
+    for step in range(HANDSHAKE_CYCLES):
+        case.sticky_trial(TRIAL_CORE_RESET, start_bits(generator), step)
+        case.sticky_trial(TRIAL_BOTH_RESET, start_bits(generator), step)
+    case.sticky_trial(TRIAL_FLUSH)
+
+
+# ------------------------------------------------------------
 # Partition case
 # ------------------------------------------------------------
 

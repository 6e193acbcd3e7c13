--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -208,8 +208,10 @@
     def ring_join(self):
         self.commands.append(field(OP_RING_JOIN, 56, 8))
 
-    def ring_load(self, reset_offset=None, repeat=False, late_error=False):
-        word = field(OP_RING_LOAD, 56, 8) | field(int(repeat), 17, 1) | field(int(late_error), 18, 1)
+    def ring_load(self, reset_offset=None, repeat=False, late_error=False, quick=False):
+        """A load request; a quick one lets the next command start while the load is in flight."""
+        word = (field(OP_RING_LOAD, 56, 8) | field(int(repeat), 17, 1) | field(int(late_error), 18, 1)
+                | field(int(quick), 19, 1))
         self.estimate_ns += 40 * RING_NS
         if reset_offset is not None:
             word |= field(1, 16, 1) | field(reset_offset, 36, 12) | field(RING_RESET_NS, 20, 12)
@@ -799,8 +801,9 @@
     case.ring_read(refresh=False, status=0, config_zero=True)
     case.ring_reset()
     case.ring_write(first)
+    # the second request asks for the configuration on its way, so the load completes
     case.ring_load(repeat=True)
-    case.ring_read(refresh=False, status=3)
+    case.ring_read(refresh=False, status=1)
     case.cpi(0x420, 5)
     case.ring_read(ready=0xF)
     sticky_ring_resets(case)
@@ -835,6 +838,31 @@
     case.finish()
 
 
+def top_ring_deferred():
+    case = TopCase("ring_deferred", "a configuration written while a load is in flight and requested in its "
+                   "completion window applies from the next CPI")
+    case.set_scene(MEDIUM)
+    first = short(0, 24, learn_scans=0, cfar_scale=24, cfar_floor=16)
+    second = short(0, 24, learn_scans=0, cfar_scale=40, cfar_floor=48)
+    third = short(0, 24, learn_scans=0, cfar_scale=16, cfar_floor=8)
+    case.ring_write(first)
+    case.ring_load()
+    case.wait_ready()
+    case.cpi(0x600, 1)
+
+    # The write of the third configuration holds off the completion of the
+    # second load, so the request after it lands in that completion window.
+    case.ring_write(second)
+    case.ring_load(quick=True)
+    case.ring_write(third)
+    case.ring_load()
+    case.ring_read(refresh=False, status=1)
+    case.cpi(0x608, 2)
+    case.cpi(0x610, 3)
+    case.ring_read(ready=0xF)
+    case.finish()
+
+
 def top_ring_reset_sweep():
     case = TopCase("ring_reset_sweep", "ring reset in each cycle of the ring-to-core transfer")
     case.set_scene(MEDIUM)
@@ -1700,7 +1728,7 @@
 TOP = [top_workload, top_backpressure, top_reset_core, top_reset_ring, top_reset_both,
        top_ring_reset_sweep, top_extents, top_map_learning, top_config_mid_cpi, top_pulse_abort,
        top_power_cycle, top_stall_order, top_markers_lost, top_power_glitch, top_header_order, top_reset_stopped,
-       top_window_bound, top_long_stall, top_quiet_bad]
+       top_window_bound, top_long_stall, top_quiet_bad, top_ring_deferred]
 PART = [part_workload, part_stop, part_sweep_ends, part_participation, part_clock_gate, part_hysteresis,
         part_markers_lost]
 

diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1375,7 +1375,7 @@
 
 def check_masked_flag(lines, enabled, earlier_reads):
     """The status read after each step of the masked flag, past the earlier status reads of the case."""
-    status = [int(line[2:], 16) & 0xFF for line in lines if line.startswith("B 00000001")][earlier_reads:]
+    status = [int(line[2:], 16) & 0x7F for line in lines if line.startswith("B 00000001")][earlier_reads:]
     status = status[:17]
     check(status == [0, 0, 0x40, 0x40, 0, 0x03] + [0x41] * 8 + [0x41, 0x40, 0],
           "status after each step %s" % " ".join("%02x" % value for value in status))
@@ -1434,7 +1434,7 @@
               % (word, record.sof + sampled, first, last))
         earlier = sum(1 for address, count, _ in reads[:-1] if address <= 1 < address + count)
         expected += [0] * earlier + [model.FLAG_MASKED if set_by_then else 0, model.FLAG_MASKED]
-    status = [int(line[2:], 16) & 0xFF for line in lines if line.startswith("B 00000001")]
+    status = [int(line[2:], 16) & 0x7F for line in lines if line.startswith("B 00000001")]
     check(status[-len(expected):] == expected,
           "status in the timing steps %s" % " ".join("%02x" % value for value in status[-len(expected):]))
     check(enabled == [True] * len(TIMING_STEPS), "mask in force in every timing step")
diff -ruN a/model/supercluster_model.py b/model/supercluster_model.py
--- a/model/supercluster_model.py
+++ b/model/supercluster_model.py
@@ -27,8 +27,9 @@
 THRESHOLDS_MASK = 0x83FF03FF
 MASK_ENABLE = 1 << 31
 WINDOW_RESET = 0x21
-IDENTITY_BASE = 0x5CB00500
+IDENTITY_BASE = 0x5CB00600
 MASK_FLAG = 1 << 15
+CHECK_FLAG = 1 << 14
 
 FLAG_FRAMING = 1 << 0
 FLAG_PACKET = 1 << 1
@@ -36,6 +37,7 @@
 FLAG_SC_OVERFLOW = 1 << 4
 FLAG_SWEEP_LIMIT = 1 << 5
 FLAG_MASKED = 1 << 6
+FLAG_ODD_CHECK = 1 << 7
 STATUS_PORTS = 0x3F
 
 # Assumed bounds for the stream checks. Outputs of an event leave within this many cycles of its
@@ -503,7 +505,7 @@
 
     def value(self, low, high):
         value = 0
-        for n in range(7):
+        for n in range(8):
             bit = 1 << n
             first = self._bit(bit, low)
             last = self._bit(bit, high)
@@ -615,6 +617,8 @@
         if self.event_spaced and self.event_masked and any(data >> (16 * i) & MASK_FLAG for i in range(8)):
             self.segment["flags"].set(FLAG_MASKED, cycle + 1)
             self.notes["masked_words"] += 1
+        if self.event_spaced and sum(data >> (16 * i) & CHECK_FLAG for i in range(8)) // CHECK_FLAG % 2:
+            self.segment["flags"].set(FLAG_ODD_CHECK, cycle + 1)
 
     def _complete_event(self, cycle):
         sof = self.event_sof
@@ -718,7 +722,7 @@
                 self.thresholds = item & THRESHOLDS_MASK
                 self.segment["threshold_log"].append((cycle, self.thresholds))
             elif address == 1:
-                self.segment["flags"].clear(item & 0x7F, cycle + 1)
+                self.segment["flags"].clear(item & 0xFF, cycle + 1)
         elif packet["target"] == TARGET_WINDOW:
             self.window[address] = item & 0xFF
             self.segment["window_log"].append((cycle, address, item & 0xFF))

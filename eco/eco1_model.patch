--- a/model/iprx_model.py
+++ b/model/iprx_model.py
@@ -32,6 +32,7 @@
 SKEW_WINDOW    = 16
 ADAPT_WORD     = 16
 COUNT_LIMIT    = 2047
+COUNTER_MAX    = 0xFFFF
 PHASE_BITS     = 13
 THRESH_RESET   = (16, 32, 48)
 GAIN_RESET     = 16
@@ -81,6 +82,15 @@
     return result
 
 
+# Error counters hold at their maximum, the line count wraps
+def count_error(count):
+    return min(count + 1, COUNTER_MAX)
+
+
+def count_line(count):
+    return (count + 1) & COUNTER_MAX
+
+
 # ============================================================================
 # Configuration
 # ============================================================================
@@ -527,7 +537,7 @@
         self.reading = False
 
     def flush(self):
-        self.errors += 1
+        self.errors = count_error(self.errors)
         self.restart()
 
     def step(self, words):
@@ -623,7 +633,7 @@
 
         if self.state == HEADER:
             if word & 0xFF != HEADER_TYPE:
-                self.header_errors += 1
+                self.header_errors = count_error(self.header_errors)
                 self.state = IDLE
                 return self.fail(), None
             self.packet = Packet((word >> 8) & 0xFFF, config.reverse_scan, config.rgb_order, [])
@@ -641,10 +651,10 @@
         self.state = IDLE
         self.packet.good = (word & 0xFFFF) == self.crc
         if self.packet.good:
-            self.lines += 1
+            self.lines = count_line(self.lines)
             self.failures = 0
             return False, self.packet
-        self.crc_errors += 1
+        self.crc_errors = count_error(self.crc_errors)
         return self.fail(), self.packet
 
     def fail(self):
@@ -798,7 +808,7 @@
         if action == "read" and config.fill_enable:
             line = self.read_slot(self.base % SLOTS)
         elif action == "overrun":
-            self.overruns += 1
+            self.overruns = count_error(self.overruns)
         self.base = base
         return line
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -252,6 +252,53 @@
 
 
 # ============================================================================
+# Status counters
+# ============================================================================
+
+class CounterTest(unittest.TestCase):
+
+    def test_error_counters_hold(self):
+        tx = Transmitter(seed=5)
+        tx.idle(20)
+        for n in range(4):
+            tx.send_packet(sample_line(n), 0x120 + n, crc_error=True)
+            tx.idle(4)
+        for n in range(4):
+            tx.send_packet(sample_line(n), 0x124 + n, header_type=0x5A)
+            tx.idle(4)
+        tx.idle(30)
+        rx = Receiver()
+        rx.parser.crc_errors = COUNTER_MAX - 2
+        rx.parser.header_errors = COUNTER_MAX - 2
+        rx.deskew.errors = COUNTER_MAX - 2
+        rx.run(tx.front_end())
+        counters = rx.counters()
+        self.assertEqual(rx.fill, [])
+        self.assertEqual(counters["crc_errors"], COUNTER_MAX)
+        self.assertEqual(counters["header_errors"], COUNTER_MAX)
+        self.assertEqual(counters["deskew_errors"], COUNTER_MAX)
+
+    def test_overruns_hold(self):
+        reader = LatchFill(LineStore())
+        reader.overruns = COUNTER_MAX - 1
+        for index in (0, 2, 4, 6):
+            reader.accept(to_gray(index), Config())
+        self.assertEqual(reader.overruns, COUNTER_MAX)
+
+    def test_lines_wrap(self):
+        tx = Transmitter(seed=6)
+        tx.idle(20)
+        for n in range(3):
+            tx.send_packet(sample_line(n), 0x120 + n)
+        tx.idle(30)
+        rx = Receiver()
+        rx.parser.lines = COUNTER_MAX - 1
+        rx.run(tx.front_end())
+        self.assertEqual(len(rx.fill), 3)
+        self.assertEqual(rx.counters()["lines"], 1)
+
+
+# ============================================================================
 # Committed vectors
 # ============================================================================
 

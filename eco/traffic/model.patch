diff -ru a/model/csc_model.py b/model/csc_model.py
--- a/model/csc_model.py
+++ b/model/csc_model.py
@@ -181,7 +181,8 @@
         self.faulted = [False, False]
         self.control = None
         self.counters = {"dropped": 0, "mismatch_a": 0, "mismatch_b": 0,
-                         "flushed_a": 0, "flushed_b": 0, "stale": 0}
+                         "flushed_a": 0, "flushed_b": 0, "stale": 0,
+                         "fill_requests": 0, "write_throughs": 0}
 
     def port_reset(self, port):
         """The port's reset as the core sees it begins."""
@@ -337,6 +338,7 @@
         self.pending[line] = fill
         addr = check_line_address(self.check_base, line << 10)
         self.fills.append(FillRequest(port, 0x80 | (fill.generation << 4) | head, addr))
+        self._count("fill_requests")
         return fill
 
     def _send_resends(self):
@@ -489,6 +491,7 @@
         while self.wt_queue and self.wt_credits > 0:
             self.wt_credits -= 1
             self.write_throughs.append(self.wt_queue.pop(0))
+            self._count("write_throughs")
 
     def _settle(self):
         """Let everything that waits on a resource move on, then apply a waiting configuration."""
@@ -540,7 +543,9 @@
                 | counters["mismatch_b"] << 80
                 | counters["flushed_a"] << 96
                 | counters["flushed_b"] << 112
-                | counters["stale"] << 128)
+                | counters["stale"] << 128
+                | counters["fill_requests"] << 144
+                | counters["write_throughs"] << 160)
 
     def _count(self, name, amount=1):
         self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -199,6 +199,60 @@
     assert reply.data >> 144 == 0
 
 
+def status_fields(block, port=0, tag=0x40):
+    block.request(m.STATUS, port=port, tag=tag)
+    data = block.decoder[-1].data
+    return (data >> 144) & 0xFFFF, (data >> 160) & 0xFFFF, data >> 176
+
+
+def test_status_reply_counts_fill_requests_and_write_throughs():
+    block = m.ChiffchaffModel()
+    first = 0x0000
+    second = 0x0400
+    third = 0x0000_0001_0000
+
+    # two misses, one per port, and a lookup that joins the first
+    lookup(block, first, 1)
+    lookup(block, second, 2)
+    lookup(block, first | 0x40, 3)
+    block.read_line(0, block.fills[0].tag, 0)
+    block.read_line(1, block.fills[1].tag, 0)
+    for port, tag in ((0, 1), (0, 3), (1, 2)):
+        block.read_line(port, tag, 0)
+
+    # two hits and a missing update, which sends its write-through at the install
+    update(block, first, 0x1, 0x1)
+    update(block, second, 0x2, 0x1)
+    update(block, third, 0x3, 0x1)
+    block.read_line(0, block.fills[2].tag, 0)
+    assert (len(block.fills), len(block.write_throughs)) == (3, 3)
+
+    # a port reset clears neither counter
+    block.port_reset(1)
+    block.port_reset_end(1)
+    assert status_fields(block) == (3, 3, 0)
+
+    update(block, first, 0x4, 0x1)
+    assert status_fields(block) == (3, 4, 0)
+    block.core_reset()
+    assert status_fields(block) == (0, 0, 0)
+
+
+def test_traffic_counters_saturate():
+    # The counters start one below the limit, since 65,536 updates through the parity code take about 20 s.
+    block = m.ChiffchaffModel()
+    block.counters["fill_requests"] = m.COUNTER_MAX - 1
+    block.counters["write_throughs"] = m.COUNTER_MAX - 1
+    for index in range(2):
+        addr = index << 16
+        lookup(block, addr, 1)
+        block.read_line(0, block.fills[-1].tag, 0)
+        block.read_line(0, 1, 0)
+        update(block, addr, 0x1, 0x1)
+    assert (len(block.fills), len(block.write_throughs)) == (2, 2)
+    assert status_fields(block) == (m.COUNTER_MAX, m.COUNTER_MAX, 0)
+
+
 def test_tag_mismatch_faults_the_port_until_its_reset():
     block = m.ChiffchaffModel()
     lookup(block, 0x80, 3)

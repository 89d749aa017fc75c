diff -ru a/model/lsu.py b/model/lsu.py
--- a/model/lsu.py
+++ b/model/lsu.py
@@ -4,8 +4,9 @@
 from dataclasses import dataclass, field
 
 LINE_BYTES = 64
-ID_VALUE = 0x4C53_5501
+ID_VALUE = 0x4C53_5502
 CONTROL_ADDRESS = 0x04
+CROSSING_ADDRESS = 0x08
 ID_ADDRESS = 0x00
 
 
@@ -47,6 +48,7 @@
     drained: dict = field(default_factory=dict)     # bytes drained into the cache, not yet evicted
     stores: list = field(default_factory=list)      # store queue in program order
     control: int = 0
+    crossing: int = 0
     output: list = field(default_factory=list)
 
     # BYTE VIEWS
@@ -139,6 +141,8 @@
     # REGISTERS AND RESETS
 
     def register_write(self, address, data):
+        if address == CROSSING_ADDRESS:
+            self.crossing = data & 1
         if address != CONTROL_ADDRESS:
             return
         if data & 3 == 3:
@@ -151,6 +155,8 @@
             value = ID_VALUE
         elif address == CONTROL_ADDRESS:
             value = self.control
+        elif address == CROSSING_ADDRESS:
+            value = self.crossing
         else:
             value = 0
         self.output.append(f"read {address:02x} {value:08x}")
@@ -160,6 +166,7 @@
         self.stores.clear()
         self.drained.clear()
         self.control = 0
+        self.crossing = 0
 
 
 # CASE FILES
diff -ru a/model/test_lsu.py b/model/test_lsu.py
--- a/model/test_lsu.py
+++ b/model/test_lsu.py
@@ -57,14 +57,28 @@
 
     def test_registers(self):
         self.assertEqual(responses("registers.txt"), [
-            "read 00 4c535501",
+            "read 00 4c535502",
             "read 04 00000000",
+            "read 08 00000000",
             "read 04 00000002",
             "read 04 00000006",
             "read 08 00000000",
-            "read 00 4c535501",
+            "read 08 00000001",
+            "read 04 00000006",
+            "read 0c 00000000",
+            "read 00 4c535502",
+            "read 08 00000001",
             "read 04 00000006",
+            "read 08 00000001",
             "read 04 00000000",
+            "read 08 00000000",
+        ])
+
+    def test_crossing_forward_disable(self):
+        self.assertEqual(responses("crossing_forward_disable.txt"), [
+            "resp 6 0000000000000000000000002322bbaa 1",
+            "resp 3 2928272625242322bbaa171615141312 2",
+            "resp 4 ffffffffffffffffffffffffffbbaa17 2",
         ])
 
 
@@ -91,6 +105,17 @@
         with self.assertRaises(lsu.CaseError):
             lsu.run_case(case)
 
+    # Only the timing of a load depends on CROSSING, so setting it first changes no response, fill or
+    # eviction.
+    def test_crossing_changes_no_result(self):
+        for name in sorted(CASES.glob("*.txt")):
+            with self.subTest(case=name.name):
+                lines = name.read_text().splitlines()
+                plain = lsu.run_case(lines).output
+                crossing = lsu.run_case(["write 0x08 0x1"] + lines).output
+                self.assertEqual([line for line in crossing if not line.startswith("read")],
+                                 [line for line in plain if not line.startswith("read")])
+
     def test_page_crossing_needs_frame(self):
         with self.assertRaises(lsu.CaseError):
             lsu.run_case(["load 0 0x3ffc 8"])
diff -ru a/tests/cases/crossing_forward_disable.txt b/tests/cases/crossing_forward_disable.txt
--- a/tests/cases/crossing_forward_disable.txt
+++ b/tests/cases/crossing_forward_disable.txt
@@ -0,0 +1,13 @@
+# The loads of line_crossing with CROSSING set. Load 3 crosses and overlaps store 5, so it waits for the
+# drain, and the bytes are those it would have forwarded. Load 6 stays inside one line and forwards.
+bench CROSSING bit 0 set; store 5 committed 60 cycles after load 3, which answers only after the drain
+memory 0x00002038 0x1716151413121110
+memory 0x00002040 0x2726252423222120
+memory 0x00002048 0x2f2e2d2c2b2a2928
+write 0x08 0x1
+store 5 0x00002040 2 0xbbaa
+load 6 0x00002040 4
+commit 5
+drain 5
+load 3 0x0000203a 16
+load 4 0x0000203f 3 signed
diff -ru a/tests/cases/registers.txt b/tests/cases/registers.txt
--- a/tests/cases/registers.txt
+++ b/tests/cases/registers.txt
@@ -1,15 +1,24 @@
-# Control register, the both-ways write, unmapped addresses, and each reset alone
+# Control and crossing registers, the both-ways write, unmapped addresses, and each reset alone
 read 0x00
 read 0x04
+read 0x08
 write 0x04 0x2
 read 0x04
 write 0x04 0x7
 read 0x04
-write 0x08 0xff
+write 0x08 0xfffffffe
+read 0x08
+write 0x08 0xffffffff
 read 0x08
+read 0x04
+write 0x0c 0xff
+read 0x0c
 write 0x00 0x1234
 read 0x00
+read 0x08
 regreset
 read 0x04
+read 0x08
 reset
 read 0x04
+read 0x08

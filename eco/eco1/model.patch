--- a/model/virden_ctm_model.py
+++ b/model/virden_ctm_model.py
@@ -16,6 +16,7 @@
 EVENT_LATENCY = 5
 GRID_CLEAR_CYCLES = 512
 LAST_SAMPLE_INDEX = 0xFFFF
+VERSION = 2
 
 # REGISTER MAP
 ID = 0x000
@@ -176,7 +177,7 @@
 
 
 def thickness_of(spacing, velocity_scale):
-    return max(0, min(0xFFFE, (spacing * velocity_scale) // 65536))
+    return max(0, min(0xFFFE, (spacing * velocity_scale + 0x8000) // 65536))
 
 
 @dataclass(frozen=True)
@@ -616,7 +617,7 @@
 
     def read_register(self, address):
         if address == ID:
-            return 0x5643_0100 | self.lanes
+            return 0x5643_0000 | VERSION << 8 | self.lanes
         if address == CTRL:
             return self.registers[CTRL] | (FLUSH_BUSY if self.flush_busy else 0)
         if address == STATUS:
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -52,6 +52,17 @@
         self.assertEqual(ctm.thickness_of(256 * 390, 0xFFFF), 0xFFFE)
         self.assertEqual(ctm.thickness_of(256 * 200, 0x1DA0), 5925)
 
+    def test_thickness_rounds_to_nearest(self):
+        self.assertEqual(ctm.thickness_of(0x1234_8000, 1), 0x1235)
+        self.assertEqual(ctm.thickness_of(0x1234_7FFF, 1), 0x1234)
+        self.assertEqual(ctm.thickness_of(3, 0x8000), 2)
+        self.assertEqual(ctm.thickness_of(-1, 0x8000), 0)
+
+    def test_rounding_to_the_empty_code_reads_full_scale(self):
+        self.assertEqual(ctm.thickness_of(0x1_FFFF, 0x7FFF), 0xFFFE)
+        self.assertEqual(ctm.thickness_of(0x1_FFFD, 0x8000), 0xFFFE)
+        self.assertEqual(ctm.thickness_of(0x1_FFFF, 0x8000), 0xFFFE)
+
 
 class Gate(unittest.TestCase):
     def test_arms_before_it_triggers(self):
@@ -145,6 +156,9 @@
         self.assertEqual([o[1:] for o in model.outputs], [("event", 0, 0, 0)])
         self.assertEqual(model.outputs[0][0] - model.beams[0].start, 255 + ctm.EVENT_LATENCY)
 
+    def test_id_gives_version_and_lanes(self):
+        self.assertEqual(ctm.Model([], lanes=39).read_register(ctm.ID), 0x5643_0227)
+
     def test_malformed_line_is_refused(self):
         with self.assertRaises(ValueError):
             ctm.read_stimulus("beam 00 896\n")

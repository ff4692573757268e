diff -ru a/model/psw_model.py b/model/psw_model.py
--- a/model/psw_model.py
+++ b/model/psw_model.py
@@ -216,8 +216,11 @@
             self.configuration.load(data)
             return
 
-        if mask not in (0b0000, 0b0001, 0b0011, 0b0111, 0b1111):
-            raise ValueError("lane mask %s is not contiguous" % format(mask, "04b"))
+        # A mask is taken as its run of ones from lane 0
+        lanes = 0
+        while mask >> lanes & 1:
+            lanes += 1
+        mask = (1 << lanes) - 1
 
         if mask == 0 and not end_of_draw:
             return
diff -ru a/model/test_psw_model.py b/model/test_psw_model.py
--- a/model/test_psw_model.py
+++ b/model/test_psw_model.py
@@ -120,6 +120,16 @@
         self.assertEqual(index_beats, [0xFFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF_4000, (1 << 128) - 1])
         self.assertEqual(packed_words, [(1, 7 << 64), (0, 0), (1, 20 << 64)])
 
+    def test_mask_taken_from_lane_0(self):
+        vertices = [(lane + 3, float_bits(lane + 1.0), 0, 0) for lane in range(4)]
+        side, data = psw_model.vertex_beat(vertices)
+        for mask in range(16):
+            taken = next(value for value in (0b1111, 0b0111, 0b0011, 0b0001, 0) if mask & value == value)
+            for end_of_draw in (0, 1 << 5):
+                given = psw_model.run([(mask | end_of_draw, data), (1 << 5, 0)])
+                expected = psw_model.run([(taken | end_of_draw, data), (1 << 5, 0)])
+                self.assertEqual(given, expected, format(mask, "04b"))
+
     def test_draw_number_wraps(self):
         zero = float_bits(0.0)
         beats = [psw_model.configuration_beat([zero] * 3, [0, 0, 0], 0, 0xFFFF), (1 << 5, 0), (1 << 5, 0)]

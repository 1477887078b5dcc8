Release 1.6 in the reference model: error_clear (control bits 45:42) clears the flags that it
names when its packet commits, and irq_clear_only (bit 46) keeps sts_irq_clear from clearing the
flags; with the model's tests of both. Applied with patch -p1 to a copy by make metal-patch.

diff --git a/model/ccal_model.py b/model/ccal_model.py
--- a/model/ccal_model.py
+++ b/model/ccal_model.py
@@ -415,6 +415,7 @@
         self.irq_done_en = 1
         self.irq_error_en = 1
         self.irq_error_mask = 0
+        self.irq_clear_only = 0
         self.results = []
         self.error = 0
         self.group = 0
@@ -429,9 +430,15 @@
 
     def clear(self):
         """sts_irq_clear at one edge between two beats."""
-        self.error = 0
+        if not self.irq_clear_only:
+            self.error = 0
         self.irq = 0
 
+    def clear_named(self, flags):
+        """error_clear of a committed control packet, at the edge after its
+        commit; an event at that edge comes after it here."""
+        self.error &= ~flags
+
     def drop_set(self):
         if self.set is not None:
             self.set = None
@@ -530,6 +537,8 @@
             self.irq_done_en = (word >> 32) & 1
             self.irq_error_en = (word >> 33) & 1
             self.irq_error_mask = (word >> 34) & 0xF
+            self.irq_clear_only = (word >> 46) & 1
+            self.clear_named((word >> 42) & 0xF)
             return
         self.set[role] = packet["beats"]
         self.set["stage"] = role
diff --git a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -72,8 +72,9 @@
 # Interrupt and error mask
 # ======================================================================
 
-def control_packet(mask=0, done_en=1, error_en=1):
+def control_packet(mask=0, done_en=1, error_en=1, error_clear=0, clear_only=0):
     word = gen_cases.control_word(done_en=done_en, error_en=error_en) | (mask << 34)
+    word |= (error_clear << 42) | (clear_only << 46)
     return gen_cases.packet(model.TYPE_CONTROL, 0, [word])
 
 
@@ -203,3 +204,60 @@
     assert (block.irq_error_mask, block.error, block.irq) == (0, 0, 0)
     raise_flag(block.run(gen_cases.FLUSH), model.ERROR_MALFORMED)
     assert block.irq == 1
+
+
+# ======================================================================
+# Flags cleared by name (release 1.6)
+# ======================================================================
+
+@pytest.mark.parametrize("bit", range(4))
+def test_error_clear_clears_its_flag_alone(bit):
+    block = started(mask=0)
+    for flag in range(4):
+        raise_flag(block, flag)
+    assert (block.error, block.irq) == (0xF, 1)
+
+    block.run(control_packet(error_clear=1 << bit))
+    assert (block.error, block.irq) == (0xF ^ (1 << bit), 1)
+    block.run(control_packet())
+    assert block.error == 0xF ^ (1 << bit)
+
+
+@pytest.mark.parametrize("bit", range(4))
+def test_flag_rises_again_after_error_clear(bit):
+    block = raise_flag(started(mask=0), bit)
+    block.clear()
+    block.run(control_packet(error_clear=1 << bit, clear_only=1))
+    assert (block.error, block.irq) == (0, 0)
+    raise_flag(block, bit)
+    assert (block.error, block.irq) == (1 << bit, 1)
+
+
+@pytest.mark.parametrize("bad", ["tlast_on_header", "too_long"])
+def test_error_clear_of_rejected_packet_clears_nothing(bad):
+    word = gen_cases.control_word() | (0xF << 42) | (1 << 46)
+    header = gen_cases.header(model.TYPE_CONTROL, 0, 1)
+    beats = {"tlast_on_header": [(1, header), (1, word)],
+             "too_long":        [(0, header), (0, word), (1, 0)]}
+    block = raise_flag(started(mask=0), model.ERROR_PIVOT).run(beats[bad])
+    flags = (1 << model.ERROR_PIVOT) | (1 << model.ERROR_MALFORMED)
+    assert (block.error, block.irq, block.irq_clear_only) == (flags, 1, 0)
+
+
+def test_irq_clear_only_keeps_the_flags():
+    block = started()
+    block.run(control_packet(clear_only=1))
+    raise_flag(block, model.ERROR_SATURATION)
+    block.clear()
+    assert (block.error, block.irq) == (1 << model.ERROR_SATURATION, 0)
+
+    block.run(control_packet(clear_only=0))
+    block.clear()
+    assert (block.error, block.irq) == (0, 0)
+
+
+def test_reset_clears_irq_clear_only():
+    block = started()
+    block.run(control_packet(clear_only=1))
+    block.reset()
+    assert block.irq_clear_only == 0

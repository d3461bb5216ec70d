--- a/model/xtc_model.py
+++ b/model/xtc_model.py
@@ -32,6 +32,7 @@
 STATUS_ALIGNED = 1 << 0
 STATUS_OVERFLOW = 1 << 1
 STATUS_MISALIGN = 1 << 2
+STATUS_REFUSED = 1 << 4
 
 COMMAND_LOAD = 1
 COMMAND_SNAPSHOT = 2
@@ -468,6 +469,7 @@
         self.subcarrier_control = 0
         self.overflow = 0
         self.misalign = 0
+        self.refused = 0
         self.dual_pilot_count = 0
         self.holding = 0
 
@@ -476,6 +478,7 @@
         value = STATUS_ALIGNED if self.deskew.aligned else 0
         value |= STATUS_OVERFLOW if self.overflow else 0
         value |= STATUS_MISALIGN if self.misalign else 0
+        value |= STATUS_REFUSED if self.refused else 0
         return value
 
     def step(self, valid=0, sof=0, pilot=0, data=0, rst_n=1):
@@ -529,9 +532,14 @@
                 self.overflow = 0
             if data & STATUS_MISALIGN:
                 self.misalign = 0
+            if data & STATUS_REFUSED:
+                self.refused = 0
             return OKAY
         if address == ADDRESS_COMMAND:
-            return self.command(data & 0x3, (data >> 8) & 0x1F)
+            response = self.command(data & 0x3, (data >> 8) & 0x1F)
+            if response == SLVERR:
+                self.refused = 1
+            return response
         if address == ADDRESS_DUAL_PILOT_COUNT:
             self.dual_pilot_count = 0
             return OKAY
--- a/model/README.rst
+++ b/model/README.rst
@@ -36,7 +36,10 @@
 that the specification gives for a single access, with byte strobes, window
 strobe checks and the holding register of the coefficient store. A command
 completes before the next edge, so ``STATUS.BUSY`` always reads 0, and a load
-drops every LMS update still in flight. A ``CONTROL`` or
+drops every LMS update still in flight. A ``COMMAND`` write refused for its
+operation sets ``STATUS.REFUSED`` (release 2.1), which a ``STATUS`` write with
+bit 4 set or the core reset clears. A refusal while ``BUSY`` is set cannot
+arise in the model. A ``CONTROL`` or
 ``SUBCARRIER_CONTROL`` write takes effect at the next edge rather than two
 cycles after the write. ``Config.for_tile`` forms each tile's configuration
 from the two registers, so a held tile is given ``adapt`` 0 and a bypassed
--- a/tests/model/test_refused.py
+++ b/tests/model/test_refused.py
@@ -0,0 +1,75 @@
+import xtc_model as xtc
+
+REFUSED = xtc.STATUS_REFUSED
+
+
+def status(block):
+    value, response = block.read(xtc.ADDRESS_STATUS)
+    assert response == xtc.OKAY
+    return value
+
+
+def test_unknown_operations_are_refused_and_flagged():
+    for operation in (0, 3):
+        block = xtc.Block()
+        block.store[8 * 2] = 0x123
+        assert block.write(xtc.ADDRESS_COMMAND, (2 << 8) | operation) == xtc.SLVERR
+        assert status(block) == REFUSED
+        assert block.store[8 * 2] == 0x123
+        assert block.tiles[0].coefficients() == [(0, 0)] * 8
+
+
+def test_accepted_commands_leave_the_flag_clear():
+    block = xtc.Block()
+    assert block.write(xtc.ADDRESS_COMMAND, (1 << 8) | xtc.COMMAND_LOAD) == xtc.OKAY
+    assert block.write(xtc.ADDRESS_COMMAND, (4 << 8) | xtc.COMMAND_SNAPSHOT) == xtc.OKAY
+    assert status(block) == 0
+
+
+def test_flag_is_sticky():
+    block = xtc.Block()
+    block.write(xtc.ADDRESS_COMMAND, 3)
+    assert block.write(xtc.ADDRESS_COMMAND, xtc.COMMAND_LOAD) == xtc.OKAY
+    for _ in range(5):
+        block.step()
+    assert status(block) & REFUSED
+    assert status(block) & REFUSED
+
+
+def test_write_one_clears_only_the_flags_it_names():
+    block = xtc.Block()
+    block.overflow = 1
+    block.write(xtc.ADDRESS_COMMAND, 0)
+    assert status(block) == REFUSED | xtc.STATUS_OVERFLOW
+    block.write(xtc.ADDRESS_STATUS, 0xFFFFFFEF)
+    assert status(block) == REFUSED
+    block.overflow = 1
+    block.write(xtc.ADDRESS_STATUS, REFUSED)
+    assert status(block) == xtc.STATUS_OVERFLOW
+
+
+def test_status_write_ignores_strobes():
+    block = xtc.Block()
+    block.write(xtc.ADDRESS_COMMAND, 0)
+    block.write(xtc.ADDRESS_STATUS, REFUSED, strobe=0)
+    assert status(block) == 0
+
+
+def test_core_reset_clears_the_flag():
+    block = xtc.Block()
+    block.write(xtc.ADDRESS_COMMAND, 3)
+    block.step(rst_n=0)
+    block.step(rst_n=1)
+    block.step(rst_n=1)
+    assert status(block) == 0
+
+    # a refusal straight after the reset is flagged again
+    assert block.write(xtc.ADDRESS_COMMAND, 3) == xtc.SLVERR
+    assert status(block) == REFUSED
+
+
+def test_read_ahead_of_a_refused_write_sees_the_flag_clear():
+    block = xtc.Block()
+    assert status(block) == 0
+    assert block.write(xtc.ADDRESS_COMMAND, 3) == xtc.SLVERR
+    assert status(block) == REFUSED

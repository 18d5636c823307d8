--- a/model/pim_model.py
+++ b/model/pim_model.py
@@ -15,6 +15,14 @@
 STATUS_ECC_UNCORRECTABLE = 1 << 6
 STATUS_RX_FRAMING = 1 << 7
 STATUS_ALIGN_LOST = 1 << 8
+STATUS_RX_CLIPPED = 1 << 9
+STATUS_BITS = 0x3FF
+
+CTRL_CLIP_HOLD = 1 << 5
+CTRL_SETTINGS = 0x27
+
+# the two full-scale codes of a receive half, as transferred at the RX port
+CLIP_CODES = (-32768, 32767)
 
 ADDRESS_ID = 0x000
 ADDRESS_CTRL = 0x004
@@ -129,6 +137,11 @@
     return sat(coefficient[0] + ui, 18), sat(coefficient[1] + uq, 18)
 
 
+# a branch-sample is clipped when its I or its Q half is at full scale, before cancellation
+def clipped(sample):
+    return sample[0] in CLIP_CODES or sample[1] in CLIP_CODES
+
+
 def multiply_accumulate(coefficients, taps):
     acc_i = 0
     acc_q = 0
@@ -185,6 +198,7 @@
 class Shadow:
     def __init__(self):
         self.cancel_en = 0
+        self.clip_hold = 0
         self.adapt_dmrs_en = 0
         self.adapt_empty_en = 0
         self.step3 = 0
@@ -222,6 +236,7 @@
         self.irq_en = 0
         self.ecc_mask = 0
         self.coef_clear_pending = 0
+        self.last_clipped = [False] * BRANCHES
         self.ref_ready = [0, 0]
         self.ref_number = [0, 0]
         self.active = 1
@@ -271,7 +286,7 @@
         return ADDRESS_REFBUF0 <= address < ADDRESS_REFBUF1 + 4 * REFERENCE_LENGTH
 
     def ctrl_value(self):
-        return (self.ctrl & 7) | (self.coef_clear_pending << 3)
+        return (self.ctrl & CTRL_SETTINGS) | (self.coef_clear_pending << 3)
 
     def irq(self):
         return 1 if self.status & self.irq_en else 0
@@ -281,7 +296,7 @@
             return ERROR
         data &= 0xFFFF_FFFF
         if address == ADDRESS_CTRL:
-            self.ctrl = data & 7
+            self.ctrl = data & CTRL_SETTINGS
             if data & 8:
                 self.coef_clear_pending = 1
             if data & 16:
@@ -293,9 +308,9 @@
         elif address == ADDRESS_GAIN:
             self.gain = data & 0xFF
         elif address == ADDRESS_STATUS:
-            self.status &= ~data & 0x1FF
+            self.status &= ~data & STATUS_BITS
         elif address == ADDRESS_IRQ_EN:
-            self.irq_en = data & 0x1FF
+            self.irq_en = data & STATUS_BITS
         elif address == ADDRESS_ECC_MASK:
             self.ecc_mask = data & 0x7F
         elif address in (ADDRESS_REF0, ADDRESS_REF1):
@@ -385,6 +400,7 @@
         shadow.cancel_en = self.ctrl & 1
         shadow.adapt_dmrs_en = (self.ctrl >> 1) & 1
         shadow.adapt_empty_en = (self.ctrl >> 2) & 1
+        shadow.clip_hold = (self.ctrl >> 5) & 1
         shadow.step3 = self.step & 0xF
         shadow.step5 = (self.step >> 4) & 0xF
         shadow.step_ch = (self.step >> 8) & 0xF
@@ -499,8 +515,11 @@
             update_pim = aligned and body and self.in_symbol and shadow.adapt_empty_en
         update_channel = aligned and body and dmrs_symbol and self.ref_ok and shadow.adapt_dmrs_en
 
-        # branches
+        # branches; every processed beat is checked for full-scale samples, whatever its kind and alignment
         received = split_beat(data)
+        self.last_clipped = [clipped(sample) for sample in received]
+        if any(self.last_clipped):
+            self.status |= STATUS_RX_CLIPPED
         output = []
         for branch in range(BRANCHES):
             taps = self.history3[branch] + self.history5[branch]
@@ -511,6 +530,9 @@
             canc = cancel(received[branch], e16)
             output.append(canc if shadow.cancel_en and aligned else received[branch])
             err = error(canc, acc_pilot if pilot_on else (0, 0))
+            if shadow.clip_hold and self.last_clipped[branch]:
+                # no coefficient of the branch, PIM or channel, moves on this sample
+                err = (0, 0)
 
             updated = list(coefficients)
             if update_pim:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -110,6 +110,9 @@
         model.status = 0x1FF
         model.host_write(ADDRESS_STATUS, 0x005)
         self.assertEqual(model.host_read(ADDRESS_STATUS), (OKAY, 0x1FA))
+        model.status = 0x3FF
+        model.host_write(ADDRESS_STATUS, 0x200)
+        self.assertEqual(model.host_read(ADDRESS_STATUS), (OKAY, 0x1FF))
 
 
 class Beat(unittest.TestCase):
@@ -169,6 +172,154 @@
         self.assertEqual((model.lead, model.status), (LEAD_MAX, STATUS_ALIGN_LOST))
 
 
+class ClipHold(unittest.TestCase):
+    """Release 1.1: the receive clipping hold, CTRL[5], STATUS[9] and IRQ_EN[9]."""
+
+    def setUp(self):
+        self.model = PimCanceller(4)
+        self.transmit = join_beat([(16384, -8192), (-12000, 9000), (7000, 7000), (-16384, 0)])
+
+    def body(self, samples, user=0, last=0):
+        return split_beat(self.model.rx_beat(join_beat(samples), user, last))
+
+    def start_symbol(self, ctrl_value, dmrs=0, cp=1):
+        model = self.model
+        model.host_write(ADDRESS_CTRL, ctrl_value)
+        model.tx_beat(self.transmit, 1)
+        for _ in range(cp):
+            model.tx_beat(self.transmit, 0)
+            model.rx_beat(join_beat([(100, -100)] * 4), 1 | (dmrs << 1), 0)
+        for _ in range(8):
+            model.tx_beat(self.transmit, 0)
+
+    def test_codes(self):
+        for code in (-32768, 32767):
+            self.assertTrue(clipped((code, 0)))
+            self.assertTrue(clipped((0, code)))
+            self.assertTrue(clipped((code, code)))
+        for near in (-32767, 32766, 0, 1, -1):
+            self.assertFalse(clipped((near, near)))
+        self.assertFalse(clipped((-32767, 32766)))
+
+    def test_registers(self):
+        model = self.model
+        model.host_write(ADDRESS_CTRL, 0xFFFF_FFE7)
+        self.assertEqual(model.host_read(ADDRESS_CTRL), (OKAY, 0x27))
+        model.host_write(ADDRESS_CTRL, CTRL_CLIP_HOLD)
+        self.assertEqual(model.host_read(ADDRESS_CTRL), (OKAY, 0x20))
+        model.host_write(ADDRESS_IRQ_EN, 0xFFFF_FFFF)
+        self.assertEqual(model.host_read(ADDRESS_IRQ_EN), (OKAY, 0x3FF))
+        model.status = 0x3FF
+        model.host_write(ADDRESS_STATUS, STATUS_RX_CLIPPED)
+        self.assertEqual(model.host_read(ADDRESS_STATUS), (OKAY, 0x1FF))
+        model.reset_clk()
+        self.assertEqual([model.host_read(address)[1] for address in (ADDRESS_CTRL, ADDRESS_IRQ_EN, ADDRESS_STATUS)],
+                         [0, 0, 0])
+        self.assertEqual(model.shadow.clip_hold, 0)
+
+    def test_status_and_irq(self):
+        model = self.model
+        model.host_write(ADDRESS_IRQ_EN, STATUS_RX_CLIPPED)
+        # before any symbol start: unaligned, not in a symbol, no hold, still flagged
+        self.body([(0, 0), (0, 0), (0, 0), (0, 0x7FFE)])
+        self.assertEqual((model.status, model.irq()), (0, 0))
+        self.body([(0, 0), (0, 0), (0, 0), (0, 32767)])
+        self.assertEqual((model.status, model.irq()), (STATUS_RX_CLIPPED, 1))
+        model.host_write(ADDRESS_STATUS, STATUS_RX_CLIPPED)
+        self.assertEqual((model.status, model.irq()), (0, 0))
+        # a cyclic-prefix beat of a DMRS symbol without a reference
+        self.body([(-32768, 5), (0, 0), (0, 0), (0, 0)], user=3)
+        self.assertEqual(model.status & STATUS_RX_CLIPPED, STATUS_RX_CLIPPED)
+        model.host_write(ADDRESS_IRQ_EN, 0)
+        self.assertEqual(model.irq(), 0)
+
+    def coefficients_after(self, ctrl_value, dmrs=0):
+        model = self.model
+        if dmrs:
+            reference = [((7000 * (n % 3 - 1)), (5000 * (n % 2) - 2500)) for n in range(REFERENCE_LENGTH)]
+            for index in list(range(REFERENCE_LENGTH - 4, REFERENCE_LENGTH)) + list(range(8)):
+                model.host_write(ADDRESS_REFBUF0 + 4 * index, pack_sample(*reference[index]))
+            model.host_write(ADDRESS_REF0, (1 << 31) | 0)
+        model.host_write(ADDRESS_STEP, 0x222)
+        self.start_symbol(ctrl_value, dmrs=dmrs, cp=4)
+        outputs = []
+        samples = [(1200, -800), (-32768, 40), (300, 32767), (32766, -32767)]
+        for n in range(4):
+            outputs.append(self.body(samples))
+        return outputs, model.coefficients
+
+    def test_hold_freezes_clipped_branches(self):
+        outputs_off, coefficients_off = self.coefficients_after(ctrl(1, 0, 1))
+        self.setUp()
+        outputs_on, coefficients_on = self.coefficients_after(ctrl(1, 0, 1) | CTRL_CLIP_HOLD)
+        zero = [(0, 0)] * 12
+        # branches 1 and 2 are clipped and keep their coefficients, 0 and 3 (near misses) adapt as before
+        self.assertEqual(coefficients_on[1], zero)
+        self.assertEqual(coefficients_on[2], zero)
+        self.assertNotEqual(coefficients_off[1], zero)
+        self.assertNotEqual(coefficients_off[2], zero)
+        self.assertEqual(coefficients_on[0], coefficients_off[0])
+        self.assertEqual(coefficients_on[3], coefficients_off[3])
+        self.assertNotEqual(coefficients_on[3], zero)
+        # the output of the clipped branches is that of release 1.0: zero coefficients give the sample back
+        for beat in outputs_on:
+            self.assertEqual(beat[1], (-32768, 40))
+            self.assertEqual(beat[2], (300, 32767))
+        self.assertEqual(outputs_on[0], outputs_off[0])
+
+    def test_hold_in_dmrs_symbol(self):
+        outputs_off, coefficients_off = self.coefficients_after(ctrl(1, 1, 0), dmrs=1)
+        self.setUp()
+        outputs_on, coefficients_on = self.coefficients_after(ctrl(1, 1, 0) | CTRL_CLIP_HOLD, dmrs=1)
+        self.assertEqual(self.model.status & STATUS_REF_MISSING, 0)
+        zero = [(0, 0)] * 12
+        for branch in (1, 2):
+            self.assertEqual(coefficients_on[branch], zero)
+            self.assertNotEqual(coefficients_off[branch][8:], [(0, 0)] * 4)
+        for branch in (0, 3):
+            self.assertEqual(coefficients_on[branch], coefficients_off[branch])
+            self.assertNotEqual(coefficients_on[branch][8:], [(0, 0)] * 4)
+
+    def test_hold_through_shadow(self):
+        model = self.model
+        self.start_symbol(ctrl(1, 0, 1))
+        model.host_write(ADDRESS_CTRL, ctrl(1, 0, 1) | CTRL_CLIP_HOLD)
+        self.assertEqual((model.ctrl_value(), model.shadow.clip_hold), (0x25, 0))
+        # the symbol of the write still adapts on clipped samples
+        before = [list(row) for row in model.coefficients]
+        self.body([(-32768, 0)] * 4, last=1)
+        self.assertTrue(all(model.coefficients[branch] != before[branch] for branch in range(4)))
+        # from the next symbol start the hold acts, on every branch alike
+        model.rx_beat(join_beat([(5, 5)] * 4), 1, 0)
+        self.assertEqual(model.shadow.clip_hold, 1)
+        before = [list(row) for row in model.coefficients]
+        self.body([(-32768, 0)] * 4)
+        self.assertEqual([list(row) for row in model.coefficients], before)
+        self.body([(20000, -20000)] * 4)
+        self.assertTrue(all(model.coefficients[branch] != before[branch] for branch in range(4)))
+        # resync keeps the shadow, a reset clears it
+        model.host_write(ADDRESS_CTRL, ctrl(1, 0, 1) | CTRL_CLIP_HOLD | 16)
+        self.assertEqual(model.shadow.clip_hold, 1)
+        model.reset_clk()
+        self.assertEqual(model.shadow.clip_hold, 0)
+
+    def test_release_10_unchanged_without_hold(self):
+        # with CTRL[5] clear the coefficients follow release 1.0 arithmetic exactly
+        model = self.model
+        self.start_symbol(ctrl(1, 0, 1))
+        taps = model.history3[0] + model.history5[0]
+        before = list(model.coefficients[0])
+        self.body([(-32768, 32767)] * 4)
+        taps = model.history3[0] + model.history5[0]
+        canc = cancel((-32768, 32767), estimate(multiply_accumulate(before[:8], taps)))
+        err = error(canc, (0, 0))
+        self.assertEqual(model.coefficients[0][:8], [update(before[j], err, taps[j], 0) for j in range(8)])
+
+
+def ctrl(cancel, adapt_dmrs, adapt_empty):
+    return cancel | (adapt_dmrs << 1) | (adapt_empty << 2)
+
+
 class Reset(unittest.TestCase):
     def test_write_at_reset_is_lost(self):
         model = PimCanceller(4)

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
@@ -129,7 +137,21 @@
     return sat(coefficient[0] + ui, 18), sat(coefficient[1] + uq, 18)
 
 
+def defined_update(coefficient, err, tap, step):
+    if None in (coefficient, err, tap):
+        return None
+    return update(coefficient, err, tap, step)
+
+
+# a branch-sample is clipped when its I or its Q half is at full scale, before cancellation
+def clipped(sample):
+    return sample[0] in CLIP_CODES or sample[1] in CLIP_CODES
+
+
+# an undefined coefficient or tap (None) leaves the sum undefined
 def multiply_accumulate(coefficients, taps):
+    if None in coefficients or None in taps:
+        return None
     acc_i = 0
     acc_q = 0
     for (ci, cq), (xi, xq) in zip(coefficients, taps):
@@ -185,6 +207,7 @@
 class Shadow:
     def __init__(self):
         self.cancel_en = 0
+        self.clip_hold = 0
         self.adapt_dmrs_en = 0
         self.adapt_empty_en = 0
         self.step3 = 0
@@ -222,6 +245,7 @@
         self.irq_en = 0
         self.ecc_mask = 0
         self.coef_clear_pending = 0
+        self.last_clipped = [False] * BRANCHES
         self.ref_ready = [0, 0]
         self.ref_number = [0, 0]
         self.active = 1
@@ -240,10 +264,13 @@
         self.cp_index = 0
         self.body_index = 0
         self.framing_checked = False
+        self.first_symbol = True
         self.resync()
 
     # a resynchronization falls between two receive beats, and the symbol state carries on across it
     def resync(self):
+        self.first_symbol_before = self.first_symbol
+        self.first_symbol = True
         self.written_max = 0
         self.tx_started = 0
         self.rx_started = 0
@@ -271,7 +298,7 @@
         return ADDRESS_REFBUF0 <= address < ADDRESS_REFBUF1 + 4 * REFERENCE_LENGTH
 
     def ctrl_value(self):
-        return (self.ctrl & 7) | (self.coef_clear_pending << 3)
+        return (self.ctrl & CTRL_SETTINGS) | (self.coef_clear_pending << 3)
 
     def irq(self):
         return 1 if self.status & self.irq_en else 0
@@ -281,7 +308,7 @@
             return ERROR
         data &= 0xFFFF_FFFF
         if address == ADDRESS_CTRL:
-            self.ctrl = data & 7
+            self.ctrl = data & CTRL_SETTINGS
             if data & 8:
                 self.coef_clear_pending = 1
             if data & 16:
@@ -293,9 +320,9 @@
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
@@ -349,10 +376,14 @@
         if address == ADDRESS_REF_STATE:
             return OKAY, self.active | (self.dmrs_count << 16)
         if address == ADDRESS_COEF_Q:
-            return OKAY, self.coef_q & 0xFFFF_FFFF
+            return OKAY, None if self.coef_q is None else self.coef_q & 0xFFFF_FFFF
         if ADDRESS_COEF <= address < ADDRESS_REFBUF0:
             index = (address - ADDRESS_COEF) // 4
-            ci, cq = self.coefficients[index // 16][index % 16]
+            coefficient = self.coefficients[index // 16][index % 16]
+            if coefficient is None:
+                self.coef_q = None
+                return OKAY, None
+            ci, cq = coefficient
             self.coef_q = cq
             return OKAY, ci & 0xFFFF_FFFF
         return OKAY, 0
@@ -360,18 +391,28 @@
     # transmit side
 
     def tx_beat(self, data, marker):
+        written = self.tx_write(data, marker)
+        if written:
+            self.step_lead(1)
+        return written
+
+    def tx_write(self, data, marker):
         if not self.tx_started:
             if not marker:
                 return False
             self.tx_started = 1
         self.align_slots[self.tx_written % ALIGN_DEPTH] = data
         self.tx_written += 1
-        self.step_lead(1)
         return True
 
-    # availability follows the saturating lead, which equals W-R until align_lost
+    # the receive count that the lead implies, W minus the lead, which differs from R after align_lost
+    def counted_read(self):
+        return self.tx_written - self.lead
+
+    # availability follows the saturating lead, which equals W-R until align_lost, and a transmit beat
+    # that may also have been written raises it by one
     def transmit_available(self, needed, written=None):
-        lead = self.lead if written is None else written - self.rx_read
+        lead = self.lead if written is None else self.lead + written - self.tx_written
         return needed >= 0 and 0 < lead + self.rx_read - needed <= ALIGN_DEPTH
 
     # receive side
@@ -385,6 +426,7 @@
         shadow.cancel_en = self.ctrl & 1
         shadow.adapt_dmrs_en = (self.ctrl >> 1) & 1
         shadow.adapt_empty_en = (self.ctrl >> 2) & 1
+        shadow.clip_hold = (self.ctrl >> 5) & 1
         shadow.step3 = self.step & 0xF
         shadow.step5 = (self.step >> 4) & 0xF
         shadow.step_ch = (self.step >> 8) & 0xF
@@ -416,8 +458,9 @@
         if not self.rx_started:
             self.rx_started = 1
             self.rx_read = 0
-        elif not last_before:
+        if not self.first_symbol and not last_before:
             self.status |= STATUS_RX_FRAMING
+        self.first_symbol = False
 
     def reference_sample(self, index):
         if not self.pilot_written[self.active][index]:
@@ -430,13 +473,21 @@
             self.status |= STATUS_ECC_UNCORRECTABLE
         return unpack_sample(data)
 
-    def rx_beat(self, data, user, last, written_max=None, written_floor=0):
+    # write: a transmit beat (data, marker) written in the cycle of this read
+    # resync_cycle: the resynchronization of the latest CTRL write acts in the cycle in which this beat starts.
+    # The beat follows the new numbering, but a symbol start in that cycle is checked for TLAST as before the
+    # resynchronization, and the symbol start after it is not.
+    def rx_beat(self, data, user, last, written_max=None, written_floor=0, write=None, resync_cycle=False):
         cp = user & 1
         dmrs = (user >> 1) & 1
         old_delay = self.shadow.tx_delay
         self.written_max = self.tx_written
         if cp and not self.previous_cp:
+            if resync_cycle:
+                self.first_symbol = self.first_symbol_before
             self.symbol_start(dmrs, self.previous_last)
+            if resync_cycle:
+                self.first_symbol = True
         self.previous_cp = cp
         self.previous_last = last
         shadow = self.shadow
@@ -448,26 +499,33 @@
             needed = self.rx_read - shadow.tx_delay
             if written_max is not None:
                 # the overwrite rule stops transmit from running further ahead
-                bound = self.rx_read - min(old_delay, shadow.tx_delay) + ALIGN_DEPTH
+                bound = self.counted_read() - min(old_delay, shadow.tx_delay) + ALIGN_DEPTH
                 written_max = max(self.tx_written, written_floor, min(written_max, bound))
                 self.written_max = written_max
                 if self.transmit_available(needed) != self.transmit_available(needed, written_max):
                     raise AmbiguousTransmit("receive beat %d needs %d, written %d..%d"
                                             % (self.rx_read, needed, self.tx_written, written_max))
             if self.transmit_available(needed):
-                slot = self.align_slots[needed % ALIGN_DEPTH]
-                if slot is None:
+                if not needed < self.tx_written or self.written_max - needed > ALIGN_DEPTH:
+                    # after align_lost the lead can take a slot that does not hold this beat
+                    transmit = [None] * BRANCHES
+                elif self.align_slots[needed % ALIGN_DEPTH] is None:
                     raise AmbiguousTransmit("receive beat %d reads slot %d, not written since the numbering restarted"
                                             % (self.rx_read, needed % ALIGN_DEPTH))
-                transmit = split_beat(slot)
+                else:
+                    transmit = split_beat(self.align_slots[needed % ALIGN_DEPTH])
             elif needed >= 0:
                 self.status |= STATUS_TX_UNDERRUN
             self.rx_read += 1
-            self.step_lead(-1)
+
+        # a write and a read in one cycle leave the lead as it is
+        written = write is not None and self.tx_write(*write)
+        self.step_lead(int(written) - int(aligned))
 
         # basis histories
         for branch in range(BRANCHES):
-            b3, b5 = basis(transmit[branch][0], transmit[branch][1], shadow.gain3, shadow.gain5)
+            b3, b5 = (None, None) if transmit[branch] is None else \
+                basis(transmit[branch][0], transmit[branch][1], shadow.gain3, shadow.gain5)
             self.history3[branch] = [b3] + self.history3[branch][:-1]
             self.history5[branch] = [b5] + self.history5[branch][:-1]
 
@@ -499,28 +557,37 @@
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
             coefficients = self.coefficients[branch]
             acc_pim = multiply_accumulate(coefficients[:2 * self.taps], taps)
             acc_pilot = multiply_accumulate(coefficients[2 * self.taps:], self.dmrs_history)
-            e16 = estimate(acc_pim)
-            canc = cancel(received[branch], e16)
+            canc = None if acc_pim is None else cancel(received[branch], estimate(acc_pim))
             output.append(canc if shadow.cancel_en and aligned else received[branch])
-            err = error(canc, acc_pilot if pilot_on else (0, 0))
+            if pilot_on:
+                err = None if canc is None or acc_pilot is None else error(canc, acc_pilot)
+            else:
+                err = None if canc is None else error(canc, (0, 0))
+            if shadow.clip_hold and self.last_clipped[branch]:
+                # no coefficient of the branch, PIM or channel, moves on this sample
+                err = (0, 0)
 
             updated = list(coefficients)
             if update_pim:
                 for j in range(2 * self.taps):
                     step = shadow.step3 if j < self.taps else shadow.step5
-                    updated[j] = update(coefficients[j], err, taps[j], step)
+                    updated[j] = defined_update(coefficients[j], err, taps[j], step)
             if update_channel:
                 for k in range(CHANNEL_TAPS):
                     j = 2 * self.taps + k
-                    updated[j] = update(coefficients[j], err, self.dmrs_history[k], shadow.step_ch)
+                    updated[j] = defined_update(coefficients[j], err, self.dmrs_history[k], shadow.step_ch)
             self.coefficients[branch] = updated
 
-        return join_beat(output)
+        # an output beat with an undefined branch is undefined as a whole (None)
+        return None if None in output else join_beat(output)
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
@@ -161,6 +164,44 @@
         model.host_write(ADDRESS_CTRL, 0x11)
         self.assertEqual(model.lead, 0)
 
+    def test_write_and_read_in_one_cycle(self):
+        model = self.model
+        model.rx_beat(self.receive, 1, 0)
+        model.lead = LEAD_MIN
+        model.rx_beat(self.receive, 0, 0, write=(self.transmit, 1))
+        self.assertEqual((model.lead, model.tx_written, model.status & STATUS_ALIGN_LOST), (LEAD_MIN, 1, 0))
+        model.rx_beat(self.receive, 0, 0)
+        self.assertEqual((model.lead, model.status & STATUS_ALIGN_LOST), (LEAD_MIN, STATUS_ALIGN_LOST))
+
+    def test_slot_after_align_lost(self):
+        model = self.model
+        model.host_write(ADDRESS_CTRL, 5)
+        model.rx_beat(self.receive, 1, 0)
+        model.lead, model.rx_read = LEAD_MIN, -LEAD_MIN
+        model.rx_beat(self.receive, 0, 0)
+        self.assertEqual(model.lead - (model.tx_written - model.rx_read), 1)
+        for _ in range(-LEAD_MIN + 1):
+            model.tx_beat(self.transmit, 1)
+        # the lead takes the beat as written one beat before it is
+        self.assertEqual(model.tx_written, model.rx_read)
+        self.assertIsNone(model.rx_beat(self.receive, 0, 0))
+        self.assertIsNone(model.coefficients[0][0])
+        model.host_write(ADDRESS_CTRL, 0x1D)
+        model.rx_beat(self.receive, 1, 0)
+        self.assertEqual(model.coefficients[0][0], (0, 0))
+
+    def test_symbol_start_in_resync_cycle(self):
+        model = self.model
+        model.rx_beat(self.receive, 1, 0)
+        model.rx_beat(self.receive, 0, 0)
+        model.host_write(ADDRESS_CTRL, 0x11)
+        model.rx_beat(self.receive, 1, 0, resync_cycle=True)
+        self.assertEqual((model.status & STATUS_RX_FRAMING, model.rx_started, model.rx_read), (STATUS_RX_FRAMING, 1, 1))
+        model.status = 0
+        model.rx_beat(self.receive, 0, 0)
+        model.rx_beat(self.receive, 1, 0)
+        self.assertEqual(model.status & STATUS_RX_FRAMING, 0)
+
     def test_lead_limit_high(self):
         model = self.model
         model.tx_beat(self.transmit, 1)
@@ -169,6 +210,154 @@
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

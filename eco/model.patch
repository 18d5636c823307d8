--- a/model/pim_model.py
+++ b/model/pim_model.py
@@ -16,10 +16,16 @@
 STATUS_RX_FRAMING = 1 << 7
 STATUS_ALIGN_LOST = 1 << 8
 STATUS_RX_CLIPPED = 1 << 9
-STATUS_BITS = 0x3FF
+STATUS_ERRPOW_DONE = 1 << 10
+STATUS_BITS = 0x7FF
 
 CTRL_CLIP_HOLD = 1 << 5
-CTRL_SETTINGS = 0x27
+CTRL_ERRPOW_EN = 1 << 6
+CTRL_SETTINGS = 0x1E7
+
+# full scale of the error power sum and count
+ERRPOW_MAX = (1 << 27) - 1
+ERRPOW_COUNT_MAX = (1 << 12) - 1
 
 # the two full-scale codes of a receive half, as transferred at the RX port
 CLIP_CODES = (-32768, 32767)
@@ -36,6 +42,8 @@
 ADDRESS_REF1 = 0x024
 ADDRESS_REF_STATE = 0x028
 ADDRESS_COEF_Q = 0x02C
+ADDRESS_ERRPOW = 0x030
+ADDRESS_ERRPOW_COUNT = 0x034
 ADDRESS_COEF = 0x100
 ADDRESS_REFBUF0 = 0x2000
 ADDRESS_REFBUF1 = 0x4000
@@ -216,6 +224,8 @@
         self.gain3 = 0
         self.gain5 = 0
         self.tx_delay = 0
+        self.errpow_en = 0
+        self.errpow_branch = 0
 
 
 class UnwrittenReference(Exception):
@@ -265,6 +275,14 @@
         self.body_index = 0
         self.framing_checked = False
         self.first_symbol = True
+        self.errpow = 0
+        self.errpow_count = 0
+        self.errpow_measured_branch = 0
+        self.errpow_sum = 0
+        self.errpow_samples = 0
+        # closes of dmrs symbols, measured or not, after which the cases read the results, and those reported
+        self.dmrs_closes = 0
+        self.errpow_reports = 0
         self.resync()
 
     # a resynchronization falls between two receive beats, and the symbol state carries on across it
@@ -291,7 +309,7 @@
     def address_valid(self, address, size):
         if size != 2 or address & 3 or address > 0xFFFF:
             return False
-        if address <= ADDRESS_COEF_Q:
+        if address <= ADDRESS_ERRPOW_COUNT:
             return True
         if ADDRESS_COEF <= address < ADDRESS_COEF + 4 * 16 * BRANCHES:
             return (address - ADDRESS_COEF) // 4 % 16 < self.ncoef
@@ -377,6 +395,10 @@
             return OKAY, self.active | (self.dmrs_count << 16)
         if address == ADDRESS_COEF_Q:
             return OKAY, None if self.coef_q is None else self.coef_q & 0xFFFF_FFFF
+        if address == ADDRESS_ERRPOW:
+            return OKAY, self.errpow
+        if address == ADDRESS_ERRPOW_COUNT:
+            return OKAY, self.errpow_count | (self.errpow_measured_branch << 16)
         if ADDRESS_COEF <= address < ADDRESS_REFBUF0:
             index = (address - ADDRESS_COEF) // 4
             coefficient = self.coefficients[index // 16][index % 16]
@@ -417,7 +439,31 @@
 
     # receive side
 
+    # The first beat of a symbol closes the symbol before it with the settings of that symbol. A clk reset
+    # clears in_symbol, so the symbol in progress then never closes.
+    def errpow_close(self):
+        if not self.in_symbol or not self.symbol_dmrs:
+            return
+        self.dmrs_closes += 1
+        if not self.shadow.errpow_en:
+            return
+        self.errpow = self.errpow_sum
+        self.errpow_count = self.errpow_samples
+        self.errpow_measured_branch = self.shadow.errpow_branch
+        self.status |= STATUS_ERRPOW_DONE
+        self.errpow_reports += 1
+        self.errpow_sum = 0
+        self.errpow_samples = 0
+
+    def errpow_add(self, err):
+        if err is None or self.errpow_sum is None:
+            self.errpow_sum = None
+        else:
+            self.errpow_sum = min(self.errpow_sum + err[0] * err[0] + err[1] * err[1], ERRPOW_MAX)
+        self.errpow_samples = min(self.errpow_samples + 1, ERRPOW_COUNT_MAX)
+
     def symbol_start(self, dmrs, last_before):
+        self.errpow_close()
         if self.coef_clear_pending:
             self.coefficients = [[(0, 0)] * self.ncoef for _ in range(BRANCHES)]
             self.coef_clear_pending = 0
@@ -433,6 +479,8 @@
         shadow.gain3 = self.gain & 0xF
         shadow.gain5 = (self.gain >> 4) & 0xF
         shadow.tx_delay = self.delay
+        shadow.errpow_en = (self.ctrl >> 6) & 1
+        shadow.errpow_branch = (self.ctrl >> 7) & 3
         self.shadow = shadow
 
         self.in_symbol = True
@@ -556,6 +604,7 @@
         else:
             update_pim = aligned and body and self.in_symbol and shadow.adapt_empty_en
         update_channel = aligned and body and dmrs_symbol and self.ref_ok and shadow.adapt_dmrs_en
+        counted = aligned and body and dmrs_symbol and self.ref_ok and shadow.errpow_en
 
         # branches; every processed beat is checked for full-scale samples, whatever its kind and alignment
         received = split_beat(data)
@@ -577,6 +626,8 @@
             if shadow.clip_hold and self.last_clipped[branch]:
                 # no coefficient of the branch, PIM or channel, moves on this sample
                 err = (0, 0)
+            if counted and branch == shadow.errpow_branch:
+                self.errpow_add(err)
 
             updated = list(coefficients)
             if update_pim:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -102,7 +102,7 @@
         self.assertEqual(model.host_read(ADDRESS_COEF + 4 * 12)[0], ERROR)
         self.assertEqual(model.host_read(ADDRESS_COEF + 4 * 11)[0], OKAY)
         self.assertEqual(model.host_read(ADDRESS_STEP, 1)[0], ERROR)
-        self.assertEqual(model.host_write(0x0030, 1), ERROR)
+        self.assertEqual(model.host_write(0x0038, 1), ERROR)
         self.assertEqual(PimCanceller(6).host_read(ADDRESS_COEF + 4 * 15)[0], OKAY)
 
     def test_status(self):
@@ -242,11 +242,11 @@
     def test_registers(self):
         model = self.model
         model.host_write(ADDRESS_CTRL, 0xFFFF_FFE7)
-        self.assertEqual(model.host_read(ADDRESS_CTRL), (OKAY, 0x27))
+        self.assertEqual(model.host_read(ADDRESS_CTRL), (OKAY, 0x1E7))
         model.host_write(ADDRESS_CTRL, CTRL_CLIP_HOLD)
         self.assertEqual(model.host_read(ADDRESS_CTRL), (OKAY, 0x20))
         model.host_write(ADDRESS_IRQ_EN, 0xFFFF_FFFF)
-        self.assertEqual(model.host_read(ADDRESS_IRQ_EN), (OKAY, 0x3FF))
+        self.assertEqual(model.host_read(ADDRESS_IRQ_EN), (OKAY, 0x7FF))
         model.status = 0x3FF
         model.host_write(ADDRESS_STATUS, STATUS_RX_CLIPPED)
         self.assertEqual(model.host_read(ADDRESS_STATUS), (OKAY, 0x1FF))
@@ -369,7 +369,219 @@
         self.assertEqual(model.host_read(ADDRESS_DELAY), (OKAY, 0))
         self.assertEqual(model.host_write_at_reset(ADDRESS_DELAY, 9), OKAY)
         self.assertEqual(model.host_read(ADDRESS_DELAY), (OKAY, 0))
-        self.assertEqual(model.host_write_at_reset(0x0030, 9), ERROR)
+        self.assertEqual(model.host_write_at_reset(0x0038, 9), ERROR)
+
+
+def errpow_ctrl(branch, enable=1, value=0):
+    return value | (enable << 6) | (branch << 7)
+
+
+# with zero coefficients and no transmit, canc is the receive sample and err = sat_8(rs(y, 8))
+def error_beat(errors):
+    return join_beat([(ei << 8, eq << 8) for ei, eq in errors])
+
+
+class ErrorPower(unittest.TestCase):
+    """The error power monitor, CTRL[8:6], ERRPOW, ERRPOW_COUNT, STATUS[10] and IRQ_EN[10]."""
+
+    def setUp(self):
+        self.model = PimCanceller(4)
+        self.load(0, 0)
+
+    def load(self, buffer, number, length=64):
+        model = self.model
+        base = (ADDRESS_REFBUF0, ADDRESS_REFBUF1)[buffer]
+        for index in list(range(REFERENCE_LENGTH - 4, REFERENCE_LENGTH)) + list(range(length)):
+            model.host_write(base + 4 * index, pack_sample(300 * (index % 5) - 600, 200 - 100 * (index % 3)))
+        model.host_write(ADDRESS_REF0 + 4 * buffer, (1 << 31) | number)
+
+    def symbol(self, beats, dmrs=1, cp=4, last=1):
+        model = self.model
+        for _ in range(cp):
+            model.rx_beat(error_beat([(1, 2)] * 4), 1 | (dmrs << 1), 0)
+        for index, errors in enumerate(beats):
+            model.rx_beat(error_beat(errors), dmrs << 1, last if index == len(beats) - 1 else 0)
+
+    def results(self):
+        model = self.model
+        return model.host_read(ADDRESS_ERRPOW)[1], model.host_read(ADDRESS_ERRPOW_COUNT)[1]
+
+    def test_map_and_registers(self):
+        model = self.model
+        self.assertEqual(model.host_read(ADDRESS_ERRPOW), (OKAY, 0))
+        self.assertEqual(model.host_read(ADDRESS_ERRPOW_COUNT), (OKAY, 0))
+        self.assertEqual(model.host_write(ADDRESS_ERRPOW, 0xFFFF_FFFF), OKAY)
+        self.assertEqual(model.host_write(ADDRESS_ERRPOW_COUNT, 0xFFFF_FFFF), OKAY)
+        self.assertEqual(self.results(), (0, 0))
+        for address in (0x0038, 0x003C, 0x00FC):
+            self.assertEqual(model.host_read(address)[0], ERROR)
+            self.assertEqual(model.host_write(address, 1), ERROR)
+        model.host_write(ADDRESS_CTRL, errpow_ctrl(3))
+        self.assertEqual(model.host_read(ADDRESS_CTRL), (OKAY, 0x1C0))
+        model.host_write(ADDRESS_IRQ_EN, STATUS_ERRPOW_DONE)
+        self.assertEqual(model.host_read(ADDRESS_IRQ_EN), (OKAY, 0x400))
+        model.status = 0x7FF
+        model.host_write(ADDRESS_STATUS, STATUS_ERRPOW_DONE)
+        self.assertEqual(model.host_read(ADDRESS_STATUS), (OKAY, 0x3FF))
+
+    def test_counted_samples(self):
+        model = self.model
+        model.host_write(ADDRESS_CTRL, errpow_ctrl(2))
+        beats = [[(n, -n), (5, 5), (n - 3, 7), (9, 9)] for n in range(6)]
+        self.symbol(beats)
+        # nothing reported before the next symbol starts
+        self.assertEqual((self.results(), model.status & STATUS_ERRPOW_DONE), ((0, 0), 0))
+        self.symbol([[(0, 0)] * 4], dmrs=0)
+        expected = sum((n - 3) ** 2 + 49 for n in range(6))
+        self.assertEqual(self.results(), (expected, 6 | (2 << 16)))
+        self.assertEqual(model.status & STATUS_ERRPOW_DONE, STATUS_ERRPOW_DONE)
+
+    def test_each_branch(self):
+        model = self.model
+        beats = [[(1, 0), (0, 2), (3, 0), (-4, -5)]] * 3
+        for branch, square in enumerate((1, 4, 9, 41)):
+            model.host_write(ADDRESS_CTRL, errpow_ctrl(branch))
+            self.load(1 - model.active, model.dmrs_count)
+            self.symbol(beats)
+            self.symbol([[(0, 0)] * 4], dmrs=0)
+            self.assertEqual(self.results(), (3 * square, 3 | (branch << 16)))
+
+    def test_settings_ignored(self):
+        # cancellation and adaptation do not change what is counted
+        model = self.model
+        model.host_write(ADDRESS_CTRL, errpow_ctrl(0, value=6))
+        self.symbol([[(-128, 127)] * 4])
+        self.symbol([[(0, 0)] * 4], dmrs=0)
+        self.assertEqual(self.results(), (128 * 128 + 127 * 127, 1))
+
+    def test_hold_adds_zero_and_counts(self):
+        model = self.model
+        model.host_write(ADDRESS_CTRL, errpow_ctrl(1, value=CTRL_CLIP_HOLD))
+        self.symbol([[(0, 0), (-128, 5), (0, 0), (0, 0)], [(0, 0), (3, 4), (0, 0), (0, 0)]])
+        self.symbol([[(0, 0)] * 4], dmrs=0)
+        self.assertEqual(self.results(), (25, 2 | (1 << 16)))
+
+    def test_close_uses_closing_symbol(self):
+        model = self.model
+        model.host_write(ADDRESS_CTRL, errpow_ctrl(3))
+        self.symbol([[(0, 0), (0, 0), (0, 0), (2, 2)]])
+        # switched off and to another branch inside the symbol, so the symbol still reports on branch 3
+        model.host_write(ADDRESS_CTRL, errpow_ctrl(1, enable=0))
+        self.symbol([[(0, 0), (0, 0), (0, 0), (2, 2)]], cp=0)
+        self.load(1 - model.active, model.dmrs_count)
+        self.symbol([[(6, 6)] * 4])
+        self.assertEqual(self.results(), (16, 2 | (3 << 16)))
+        model.status = 0
+        self.symbol([[(0, 0)] * 4], dmrs=0)
+        self.assertEqual((self.results(), model.status & STATUS_ERRPOW_DONE), ((16, 2 | (3 << 16)), 0))
+
+    def test_dmrs_in_a_row(self):
+        model = self.model
+        model.host_write(ADDRESS_CTRL, errpow_ctrl(0))
+        self.symbol([[(1, 1)] * 4] * 2)
+        self.load(1 - model.active, model.dmrs_count)
+        self.symbol([[(2, 2)] * 4] * 3)
+        self.assertEqual(self.results(), (4, 2))
+        self.symbol([[(3, 0)] * 4], dmrs=0)
+        self.assertEqual(self.results(), (24, 3))
+
+    def test_empty_symbol_closes_nothing(self):
+        model = self.model
+        model.host_write(ADDRESS_CTRL, errpow_ctrl(0))
+        self.symbol([[(1, 1)] * 4], dmrs=0)
+        self.symbol([[(1, 1)] * 4], dmrs=0)
+        self.assertEqual((self.results(), model.status), ((0, 0), STATUS_TX_UNDERRUN))
+
+    def test_without_reference(self):
+        model = self.model
+        model.host_write(ADDRESS_CTRL, errpow_ctrl(2))
+        model.host_write(ADDRESS_REF0, 0)
+        self.symbol([[(5, 5)] * 4] * 3)
+        self.symbol([[(0, 0)] * 4], dmrs=0)
+        self.assertEqual(self.results(), (0, 2 << 16))
+        self.assertTrue(model.status & STATUS_REF_MISSING and model.status & STATUS_ERRPOW_DONE)
+        # a short cyclic prefix leaves the symbol without its reference
+        self.load(1 - model.active, model.dmrs_count)
+        model.host_write(ADDRESS_CTRL, errpow_ctrl(1))
+        model.status = 0
+        self.symbol([[(5, 5)] * 4] * 3, cp=3)
+        self.symbol([[(0, 0)] * 4], dmrs=0)
+        self.assertEqual(self.results(), (0, 1 << 16))
+        self.assertEqual(model.status & (STATUS_RX_FRAMING | STATUS_ERRPOW_DONE), STATUS_RX_FRAMING | STATUS_ERRPOW_DONE)
+
+    def test_switched_on_inside_symbol(self):
+        model = self.model
+        self.symbol([[(5, 5)] * 4] * 2)
+        model.host_write(ADDRESS_CTRL, errpow_ctrl(0))
+        self.symbol([[(5, 5)] * 4], cp=0)
+        self.symbol([[(0, 0)] * 4], dmrs=0)
+        self.assertEqual((self.results(), model.status & STATUS_ERRPOW_DONE), ((0, 0), 0))
+
+    def saturation_symbol(self, length, errors):
+        model = self.model
+        for index in range(REFERENCE_LENGTH):
+            model.host_write(ADDRESS_REFBUF0 + 4 * (1 - model.active) * 0x800 + 4 * index, 0)
+        model.host_write(ADDRESS_REF0 + 4 * (1 - model.active), (1 << 31) | model.dmrs_count)
+        model.host_write(ADDRESS_CTRL, errpow_ctrl(1))
+        for _ in range(4):
+            model.rx_beat(0, 3, 0)
+        data = join_beat([errors] * 4)
+        for _ in range(length):
+            model.rx_beat(data, 2, 0)
+        model.rx_beat(0, 1, 0)
+        model.rx_beat(0, 0, 1)
+        return self.results()
+
+    def test_saturation(self):
+        full = (-32768, -32768)
+        self.assertEqual(self.saturation_symbol(4095, full), (4095 << 15, 4095 | (1 << 16)))
+        self.assertEqual(self.saturation_symbol(4096, full), (ERRPOW_MAX, 4095 | (1 << 16)))
+        self.assertEqual(self.saturation_symbol(4100, full), (ERRPOW_MAX, 4095 | (1 << 16)))
+        # the count saturates on its own
+        self.assertEqual(self.saturation_symbol(4100, (-32768, 0)), (4100 << 14, 4095 | (1 << 16)))
+
+    def test_resync_does_not_close(self):
+        model = self.model
+        model.host_write(ADDRESS_CTRL, errpow_ctrl(0))
+        self.symbol([[(3, 0)] * 4] * 2, last=0)
+        model.host_write(ADDRESS_CTRL, errpow_ctrl(0, value=16))
+        self.assertEqual((self.results(), model.status & STATUS_ERRPOW_DONE), ((0, 0), 0))
+        self.symbol([[(4, 0)] * 4] * 2, cp=0)
+        self.symbol([[(0, 0)] * 4], dmrs=0)
+        self.assertEqual(self.results(), (18, 2))
+
+    def test_clk_reset(self):
+        model = self.model
+        model.host_write(ADDRESS_CTRL, errpow_ctrl(3))
+        model.host_write(ADDRESS_IRQ_EN, STATUS_ERRPOW_DONE)
+        self.symbol([[(1, 1)] * 4])
+        self.load(1 - model.active, model.dmrs_count)
+        self.symbol([[(2, 2)] * 4], last=0)
+        self.assertEqual((self.results(), model.irq()), ((2, 1 | (3 << 16)), 1))
+        model.reset_clk()
+        self.assertEqual(self.results(), (0, 0))
+        self.assertEqual([model.host_read(address)[1] for address in (ADDRESS_CTRL, ADDRESS_IRQ_EN, ADDRESS_STATUS)],
+                         [0, 0, 0])
+        self.assertEqual((model.shadow.errpow_en, model.shadow.errpow_branch), (0, 0))
+        # the symbol in progress is lost, and the first symbol after the reset closes nothing
+        self.load(0, 0)
+        model.host_write(ADDRESS_CTRL, errpow_ctrl(3))
+        self.symbol([[(3, 3)] * 4])
+        self.assertEqual((self.results(), model.status & STATUS_ERRPOW_DONE), ((0, 0), 0))
+        self.symbol([[(0, 0)] * 4], dmrs=0)
+        self.assertEqual(self.results(), (18, 1 | (3 << 16)))
+
+    def test_status_and_irq(self):
+        model = self.model
+        model.host_write(ADDRESS_CTRL, errpow_ctrl(0))
+        model.host_write(ADDRESS_IRQ_EN, STATUS_RX_CLIPPED)
+        self.symbol([[(1, 1)] * 4])
+        self.symbol([[(0, 0)] * 4], dmrs=0)
+        self.assertEqual((model.status & STATUS_ERRPOW_DONE, model.irq()), (STATUS_ERRPOW_DONE, 0))
+        model.host_write(ADDRESS_IRQ_EN, STATUS_ERRPOW_DONE)
+        self.assertEqual(model.irq(), 1)
+        model.host_write(ADDRESS_STATUS, STATUS_ERRPOW_DONE)
+        self.assertEqual((model.status & STATUS_ERRPOW_DONE, model.irq(), self.results()), (0, 0, (2, 1)))
 
 
 if __name__ == "__main__":

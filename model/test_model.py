import os
import sys
import unittest

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pim_model import *


class Rounding(unittest.TestCase):
    def test_half_up(self):
        self.assertEqual(rs(5, 1), 3)
        self.assertEqual(rs(-5, 1), -2)
        self.assertEqual(rs(-3, 2), -1)
        self.assertEqual(rs(6, 2), 2)
        self.assertEqual(rs(7, 0), 7)

    def test_saturation(self):
        self.assertEqual(sat(40000, 16), 32767)
        self.assertEqual(sat(-40000, 16), -32768)
        self.assertEqual(sat(-128, 8), -128)
        self.assertEqual(sat(128, 8), 127)
        self.assertEqual(satu(-1, 17), 0)
        self.assertEqual(satu(200000, 17), 131071)


class Basis(unittest.TestCase):
    def test_power(self):
        # the largest |x|^2 is 65536, so its 17-bit narrowing never clamps
        self.assertEqual(power2(-32768, -32768), 65536)
        self.assertEqual(power2(181, 0), 1)
        self.assertEqual(power2(16384, 0), 8192)
        self.assertEqual(power4(65536), 131071)
        self.assertEqual(power4(8192), 2048)

    def test_terms(self):
        self.assertEqual(basis(16384, 0, 0, 0), ((4096, 0), (1024, 0)))
        self.assertEqual(basis(16384, 0, 4, 5), ((32767, 0), (32767, 0)))
        self.assertEqual(basis(-16384, 0, 4, 4), ((-32768, 0), (-16384, 0)))
        self.assertEqual(basis(0, 0, 15, 15), ((0, 0), (0, 0)))


class Output(unittest.TestCase):
    def test_estimate(self):
        self.assertEqual(estimate((1 << 30, -(1 << 30))), (32767, -32768))
        self.assertEqual(estimate((16384, -16384)), (1, 0))

    def test_cancel(self):
        self.assertEqual(cancel((-30000, 30000), (10000, -10000)), (-32768, 32767))
        self.assertEqual(cancel((5000, 0), (4096, 1)), (904, -1))

    def test_error(self):
        self.assertEqual(error((32767, -32768), (0, 0)), (127, -128))
        self.assertEqual(error((128, -128), (0, 0)), (1, 0))
        self.assertEqual(error((0, 0), (1 << 31, -(1 << 31))), (-128, 127))

    def test_multiply_accumulate(self):
        self.assertEqual(multiply_accumulate([(3, 4)], [(5, 6)]), (-9, 38))


class Update(unittest.TestCase):
    def test_conjugate_product(self):
        self.assertEqual(update((10, -10), (2, 3), (1000, 2000), 1), (41, -14))

    def test_coefficient_saturation(self):
        self.assertEqual(update((131000, -131000), (127, 0), (32767, 0), 0), (131071, -131000))
        self.assertEqual(update((-131000, 0), (-128, 0), (32767, 0), 0), (-131072, 0))

    def test_product_limit(self):
        # the largest product after the shift is 65536, inside 18 bits
        self.assertEqual(update((0, 0), (-128, -128), (-32768, -32768), 0), (65536, 0))


class Secded(unittest.TestCase):
    def test_encode(self):
        self.assertEqual(ecc_encode(0), 0)
        self.assertEqual(ecc_encode(1), 0x43_0000_0001)
        self.assertEqual(ecc_encode(0xFFFF_FFFF), 0x18_FFFF_FFFF)

    def test_clean(self):
        self.assertEqual(ecc_decode(0x18_FFFF_FFFF), (0xFFFF_FFFF, False, False))

    def test_single(self):
        self.assertEqual(ecc_decode(0x43_0000_0001 ^ (1 << 5)), (1, True, False))
        self.assertEqual(ecc_decode(0x43_0000_0001 ^ (1 << 32)), (1, True, False))
        self.assertEqual(ecc_decode(0x43_0000_0001 ^ (1 << 38)), (1, True, False))

    def test_double(self):
        self.assertEqual(ecc_decode(0x43_0000_0001 ^ (3 << 32)), (1, False, True))
        self.assertEqual(ecc_decode(0x43_0000_0001 ^ (0x41 << 32)), (1, False, True))

    def test_triple(self):
        self.assertEqual(ecc_decode(0x43_0000_0001 ^ (0x07 << 32)), (9, True, False))
        self.assertEqual(ecc_decode(0x43_0000_0001 ^ (0x38 << 32)), (1, False, True))


class Registers(unittest.TestCase):
    def test_map(self):
        model = PimCanceller(4)
        self.assertEqual(model.host_read(ADDRESS_ID), (OKAY, 0x5049_4D04))
        self.assertEqual(model.host_read(ADDRESS_COEF + 4 * 12)[0], ERROR)
        self.assertEqual(model.host_read(ADDRESS_COEF + 4 * 11)[0], OKAY)
        self.assertEqual(model.host_read(ADDRESS_STEP, 1)[0], ERROR)
        self.assertEqual(model.host_write(0x0030, 1), ERROR)
        self.assertEqual(PimCanceller(6).host_read(ADDRESS_COEF + 4 * 15)[0], OKAY)

    def test_status(self):
        model = PimCanceller(4)
        model.status = 0x1FF
        model.host_write(ADDRESS_STATUS, 0x005)
        self.assertEqual(model.host_read(ADDRESS_STATUS), (OKAY, 0x1FA))
        model.status = 0x3FF
        model.host_write(ADDRESS_STATUS, 0x200)
        self.assertEqual(model.host_read(ADDRESS_STATUS), (OKAY, 0x1FF))


class Beat(unittest.TestCase):
    def test_first_tap(self):
        model = PimCanceller(4)
        model.host_write(ADDRESS_CTRL, 1)
        model.coefficients[0][0] = (32767, 0)
        model.tx_beat(join_beat([(16384, 0)] * 4), 1)
        output = model.rx_beat(join_beat([(5000, 0)] * 4), 1, 0)
        self.assertEqual(split_beat(output)[0], (904, 0))
        self.assertEqual(split_beat(output)[1], (5000, 0))


class Alignment(unittest.TestCase):
    def setUp(self):
        self.model = PimCanceller(4)
        self.model.host_write(ADDRESS_CTRL, 1)
        self.model.coefficients[0][0] = (32767, 0)
        self.transmit = join_beat([(16384, 0)] * 4)
        self.receive = join_beat([(5000, 0)] * 4)

    def first_branch(self, user, last=0):
        return split_beat(self.model.rx_beat(self.receive, user, last))[0]

    def test_resync_between_beats(self):
        model = self.model
        model.tx_beat(self.transmit, 1)
        self.assertEqual(self.first_branch(1), (904, 0))
        model.host_write(ADDRESS_CTRL, 0x11)
        self.assertEqual(self.first_branch(1), (5000, 0))
        self.assertFalse(model.tx_beat(join_beat([(-16384, 0)] * 4), 0))
        self.assertTrue(model.tx_beat(self.transmit, 1))
        self.assertEqual(self.first_branch(0, 0), (5000, 0))
        self.assertEqual(self.first_branch(1), (904, 0))
        self.assertEqual(model.status, 0)

    def test_lead_saturates(self):
        model = self.model
        model.tx_beat(self.transmit, 1)
        model.rx_beat(self.receive, 1, 0)
        model.lead = LEAD_MIN + 1
        model.rx_beat(self.receive, 1, 0)
        self.assertEqual((model.lead, model.status & STATUS_ALIGN_LOST), (LEAD_MIN, 0))
        model.rx_beat(self.receive, 1, 0)
        self.assertEqual((model.lead, model.status & STATUS_ALIGN_LOST), (LEAD_MIN, STATUS_ALIGN_LOST))
        model.host_write(ADDRESS_STATUS, STATUS_ALIGN_LOST)
        model.tx_beat(self.transmit, 0)
        self.assertEqual((model.lead, model.status & STATUS_ALIGN_LOST), (LEAD_MIN + 1, 0))
        model.host_write(ADDRESS_CTRL, 0x11)
        self.assertEqual(model.lead, 0)

    def test_write_and_read_in_one_cycle(self):
        model = self.model
        model.rx_beat(self.receive, 1, 0)
        model.lead = LEAD_MIN
        model.rx_beat(self.receive, 0, 0, write=(self.transmit, 1))
        self.assertEqual((model.lead, model.tx_written, model.status & STATUS_ALIGN_LOST), (LEAD_MIN, 1, 0))
        model.rx_beat(self.receive, 0, 0)
        self.assertEqual((model.lead, model.status & STATUS_ALIGN_LOST), (LEAD_MIN, STATUS_ALIGN_LOST))

    def test_slot_after_align_lost(self):
        model = self.model
        model.host_write(ADDRESS_CTRL, 5)
        model.rx_beat(self.receive, 1, 0)
        model.lead, model.rx_read = LEAD_MIN, -LEAD_MIN
        model.rx_beat(self.receive, 0, 0)
        self.assertEqual(model.lead - (model.tx_written - model.rx_read), 1)
        for _ in range(-LEAD_MIN + 1):
            model.tx_beat(self.transmit, 1)
        # the lead takes the beat as written one beat before it is
        self.assertEqual(model.tx_written, model.rx_read)
        self.assertIsNone(model.rx_beat(self.receive, 0, 0))
        self.assertIsNone(model.coefficients[0][0])
        model.host_write(ADDRESS_CTRL, 0x1D)
        model.rx_beat(self.receive, 1, 0)
        self.assertEqual(model.coefficients[0][0], (0, 0))

    def test_symbol_start_in_resync_cycle(self):
        model = self.model
        model.rx_beat(self.receive, 1, 0)
        model.rx_beat(self.receive, 0, 0)
        model.host_write(ADDRESS_CTRL, 0x11)
        model.rx_beat(self.receive, 1, 0, resync_cycle=True)
        self.assertEqual((model.status & STATUS_RX_FRAMING, model.rx_started, model.rx_read), (STATUS_RX_FRAMING, 1, 1))
        model.status = 0
        model.rx_beat(self.receive, 0, 0)
        model.rx_beat(self.receive, 1, 0)
        self.assertEqual(model.status & STATUS_RX_FRAMING, 0)

    def test_lead_limit_high(self):
        model = self.model
        model.tx_beat(self.transmit, 1)
        model.lead = LEAD_MAX
        model.tx_beat(self.transmit, 0)
        self.assertEqual((model.lead, model.status), (LEAD_MAX, STATUS_ALIGN_LOST))


class ClipHold(unittest.TestCase):
    """The receive clipping hold, CTRL[5], STATUS[9] and IRQ_EN[9]."""

    def setUp(self):
        self.model = PimCanceller(4)
        self.transmit = join_beat([(16384, -8192), (-12000, 9000), (7000, 7000), (-16384, 0)])

    def body(self, samples, user=0, last=0):
        return split_beat(self.model.rx_beat(join_beat(samples), user, last))

    def start_symbol(self, ctrl_value, dmrs=0, cp=1):
        model = self.model
        model.host_write(ADDRESS_CTRL, ctrl_value)
        model.tx_beat(self.transmit, 1)
        for _ in range(cp):
            model.tx_beat(self.transmit, 0)
            model.rx_beat(join_beat([(100, -100)] * 4), 1 | (dmrs << 1), 0)
        for _ in range(8):
            model.tx_beat(self.transmit, 0)

    def test_codes(self):
        for code in (-32768, 32767):
            self.assertTrue(clipped((code, 0)))
            self.assertTrue(clipped((0, code)))
            self.assertTrue(clipped((code, code)))
        for near in (-32767, 32766, 0, 1, -1):
            self.assertFalse(clipped((near, near)))
        self.assertFalse(clipped((-32767, 32766)))

    def test_registers(self):
        model = self.model
        model.host_write(ADDRESS_CTRL, 0xFFFF_FFE7)
        self.assertEqual(model.host_read(ADDRESS_CTRL), (OKAY, 0x27))
        model.host_write(ADDRESS_CTRL, CTRL_CLIP_HOLD)
        self.assertEqual(model.host_read(ADDRESS_CTRL), (OKAY, 0x20))
        model.host_write(ADDRESS_IRQ_EN, 0xFFFF_FFFF)
        self.assertEqual(model.host_read(ADDRESS_IRQ_EN), (OKAY, 0x3FF))
        model.status = 0x3FF
        model.host_write(ADDRESS_STATUS, STATUS_RX_CLIPPED)
        self.assertEqual(model.host_read(ADDRESS_STATUS), (OKAY, 0x1FF))
        model.reset_clk()
        self.assertEqual([model.host_read(address)[1] for address in (ADDRESS_CTRL, ADDRESS_IRQ_EN, ADDRESS_STATUS)],
                         [0, 0, 0])
        self.assertEqual(model.shadow.clip_hold, 0)

    def test_status_and_irq(self):
        model = self.model
        model.host_write(ADDRESS_IRQ_EN, STATUS_RX_CLIPPED)
        # before any symbol start: unaligned, not in a symbol, no hold, still flagged
        self.body([(0, 0), (0, 0), (0, 0), (0, 0x7FFE)])
        self.assertEqual((model.status, model.irq()), (0, 0))
        self.body([(0, 0), (0, 0), (0, 0), (0, 32767)])
        self.assertEqual((model.status, model.irq()), (STATUS_RX_CLIPPED, 1))
        model.host_write(ADDRESS_STATUS, STATUS_RX_CLIPPED)
        self.assertEqual((model.status, model.irq()), (0, 0))
        # a cyclic-prefix beat of a DMRS symbol without a reference
        self.body([(-32768, 5), (0, 0), (0, 0), (0, 0)], user=3)
        self.assertEqual(model.status & STATUS_RX_CLIPPED, STATUS_RX_CLIPPED)
        model.host_write(ADDRESS_IRQ_EN, 0)
        self.assertEqual(model.irq(), 0)

    def coefficients_after(self, ctrl_value, dmrs=0):
        model = self.model
        if dmrs:
            reference = [((7000 * (n % 3 - 1)), (5000 * (n % 2) - 2500)) for n in range(REFERENCE_LENGTH)]
            for index in list(range(REFERENCE_LENGTH - 4, REFERENCE_LENGTH)) + list(range(8)):
                model.host_write(ADDRESS_REFBUF0 + 4 * index, pack_sample(*reference[index]))
            model.host_write(ADDRESS_REF0, (1 << 31) | 0)
        model.host_write(ADDRESS_STEP, 0x222)
        self.start_symbol(ctrl_value, dmrs=dmrs, cp=4)
        outputs = []
        samples = [(1200, -800), (-32768, 40), (300, 32767), (32766, -32767)]
        for n in range(4):
            outputs.append(self.body(samples))
        return outputs, model.coefficients

    def test_hold_freezes_clipped_branches(self):
        outputs_off, coefficients_off = self.coefficients_after(ctrl(1, 0, 1))
        self.setUp()
        outputs_on, coefficients_on = self.coefficients_after(ctrl(1, 0, 1) | CTRL_CLIP_HOLD)
        zero = [(0, 0)] * 12
        # branches 1 and 2 are clipped and keep their coefficients, 0 and 3 (near misses) adapt as before
        self.assertEqual(coefficients_on[1], zero)
        self.assertEqual(coefficients_on[2], zero)
        self.assertNotEqual(coefficients_off[1], zero)
        self.assertNotEqual(coefficients_off[2], zero)
        self.assertEqual(coefficients_on[0], coefficients_off[0])
        self.assertEqual(coefficients_on[3], coefficients_off[3])
        self.assertNotEqual(coefficients_on[3], zero)
        # the output of the clipped branches is that of release 1.0: zero coefficients give the sample back
        for beat in outputs_on:
            self.assertEqual(beat[1], (-32768, 40))
            self.assertEqual(beat[2], (300, 32767))
        self.assertEqual(outputs_on[0], outputs_off[0])

    def test_hold_in_dmrs_symbol(self):
        outputs_off, coefficients_off = self.coefficients_after(ctrl(1, 1, 0), dmrs=1)
        self.setUp()
        outputs_on, coefficients_on = self.coefficients_after(ctrl(1, 1, 0) | CTRL_CLIP_HOLD, dmrs=1)
        self.assertEqual(self.model.status & STATUS_REF_MISSING, 0)
        zero = [(0, 0)] * 12
        for branch in (1, 2):
            self.assertEqual(coefficients_on[branch], zero)
            self.assertNotEqual(coefficients_off[branch][8:], [(0, 0)] * 4)
        for branch in (0, 3):
            self.assertEqual(coefficients_on[branch], coefficients_off[branch])
            self.assertNotEqual(coefficients_on[branch][8:], [(0, 0)] * 4)

    def test_hold_through_shadow(self):
        model = self.model
        self.start_symbol(ctrl(1, 0, 1))
        model.host_write(ADDRESS_CTRL, ctrl(1, 0, 1) | CTRL_CLIP_HOLD)
        self.assertEqual((model.ctrl_value(), model.shadow.clip_hold), (0x25, 0))
        # the symbol of the write still adapts on clipped samples
        before = [list(row) for row in model.coefficients]
        self.body([(-32768, 0)] * 4, last=1)
        self.assertTrue(all(model.coefficients[branch] != before[branch] for branch in range(4)))
        # from the next symbol start the hold acts, on every branch alike
        model.rx_beat(join_beat([(5, 5)] * 4), 1, 0)
        self.assertEqual(model.shadow.clip_hold, 1)
        before = [list(row) for row in model.coefficients]
        self.body([(-32768, 0)] * 4)
        self.assertEqual([list(row) for row in model.coefficients], before)
        self.body([(20000, -20000)] * 4)
        self.assertTrue(all(model.coefficients[branch] != before[branch] for branch in range(4)))
        # resync keeps the shadow, a reset clears it
        model.host_write(ADDRESS_CTRL, ctrl(1, 0, 1) | CTRL_CLIP_HOLD | 16)
        self.assertEqual(model.shadow.clip_hold, 1)
        model.reset_clk()
        self.assertEqual(model.shadow.clip_hold, 0)

    def test_release_10_unchanged_without_hold(self):
        # with CTRL[5] clear the coefficients follow release 1.0 arithmetic exactly
        model = self.model
        self.start_symbol(ctrl(1, 0, 1))
        taps = model.history3[0] + model.history5[0]
        before = list(model.coefficients[0])
        self.body([(-32768, 32767)] * 4)
        taps = model.history3[0] + model.history5[0]
        canc = cancel((-32768, 32767), estimate(multiply_accumulate(before[:8], taps)))
        err = error(canc, (0, 0))
        self.assertEqual(model.coefficients[0][:8], [update(before[j], err, taps[j], 0) for j in range(8)])


def ctrl(cancel, adapt_dmrs, adapt_empty):
    return cancel | (adapt_dmrs << 1) | (adapt_empty << 2)


class Reset(unittest.TestCase):
    def test_write_at_reset_is_lost(self):
        model = PimCanceller(4)
        model.host_write(ADDRESS_REFBUF0 + 4 * 5, 0x1111_2222)
        word = model.pilot_memory[0][5]
        model.host_write(ADDRESS_DELAY, 7)
        self.assertEqual(model.host_write_at_reset(ADDRESS_REFBUF0 + 4 * 5, 0x3333_4444), OKAY)
        self.assertEqual(model.pilot_memory[0][5], word)
        self.assertEqual(model.host_read(ADDRESS_DELAY), (OKAY, 0))
        self.assertEqual(model.host_write_at_reset(ADDRESS_DELAY, 9), OKAY)
        self.assertEqual(model.host_read(ADDRESS_DELAY), (OKAY, 0))
        self.assertEqual(model.host_write_at_reset(0x0030, 9), ERROR)


if __name__ == "__main__":
    unittest.main()

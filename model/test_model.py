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

    def test_lead_limit_high(self):
        model = self.model
        model.tx_beat(self.transmit, 1)
        model.lead = LEAD_MAX
        model.tx_beat(self.transmit, 0)
        self.assertEqual((model.lead, model.status), (LEAD_MAX, STATUS_ALIGN_LOST))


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

BRANCHES = 4
CHANNEL_TAPS = 4
REFERENCE_LENGTH = 2048
ALIGN_DEPTH = 512
LEAD_MAX = 32767
LEAD_MIN = -32768
ID_BASE = 0x5049_4D00

STATUS_TX_OVERRUN = 1 << 0
STATUS_TX_UNDERRUN = 1 << 1
STATUS_REF_MISSING = 1 << 2
STATUS_REF_STALE = 1 << 3
STATUS_ACTIVE_WRITE = 1 << 4
STATUS_ECC_CORRECTED = 1 << 5
STATUS_ECC_UNCORRECTABLE = 1 << 6
STATUS_RX_FRAMING = 1 << 7
STATUS_ALIGN_LOST = 1 << 8
STATUS_RX_CLIPPED = 1 << 9
STATUS_BITS = 0x3FF

CTRL_CLIP_HOLD = 1 << 5
CTRL_SETTINGS = 0x27

# the two full-scale codes of a receive half, as transferred at the RX port
CLIP_CODES = (-32768, 32767)

ADDRESS_ID = 0x000
ADDRESS_CTRL = 0x004
ADDRESS_DELAY = 0x008
ADDRESS_STEP = 0x00C
ADDRESS_GAIN = 0x010
ADDRESS_STATUS = 0x014
ADDRESS_IRQ_EN = 0x018
ADDRESS_ECC_MASK = 0x01C
ADDRESS_REF0 = 0x020
ADDRESS_REF1 = 0x024
ADDRESS_REF_STATE = 0x028
ADDRESS_COEF_Q = 0x02C
ADDRESS_COEF = 0x100
ADDRESS_REFBUF0 = 0x2000
ADDRESS_REFBUF1 = 0x4000

OKAY = 0
ERROR = 1


# narrowing

def rs(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def satu(value, bits):
    high = (1 << bits) - 1
    return high if value > high else 0 if value < 0 else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# beats and samples

def split_beat(beat):
    samples = []
    for branch in range(BRANCHES):
        word = (beat >> (32 * branch)) & 0xFFFF_FFFF
        samples.append((signed(word, 16), signed(word >> 16, 16)))
    return samples


def join_beat(samples):
    beat = 0
    for branch, (i, q) in enumerate(samples):
        beat |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * branch)
    return beat


def pack_sample(i, q):
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def unpack_sample(word):
    return signed(word, 16), signed(word >> 16, 16)


# basis generator

def power2(xi, xq):
    return satu(rs(xi * xi + xq * xq, 15), 17)


def power4(p2):
    return satu(rs(p2 * p2, 15), 17)


def basis(xi, xq, gain3, gain5):
    p2 = power2(xi, xq)
    p4 = power4(p2)
    b3 = (sat(rs((xi * p2) << gain3, 15), 16), sat(rs((xq * p2) << gain3, 15), 16))
    b5 = (sat(rs((xi * p4) << gain5, 15), 16), sat(rs((xq * p4) << gain5, 15), 16))
    return b3, b5


# output and update

def estimate(accumulator):
    return sat(rs(accumulator[0], 15), 16), sat(rs(accumulator[1], 15), 16)


def cancel(y, e16):
    return sat(y[0] - e16[0], 16), sat(y[1] - e16[1], 16)


def error(canc, pilot):
    di = (canc[0] << 15) - pilot[0]
    dq = (canc[1] << 15) - pilot[1]
    return sat(rs(di, 23), 8), sat(rs(dq, 23), 8)


def update(coefficient, err, tap, step):
    ei, eq = err
    xi, xq = tap
    gi = ei * xi + eq * xq
    gq = eq * xi - ei * xq
    ui = sat(rs(gi, 7 + step), 18)
    uq = sat(rs(gq, 7 + step), 18)
    return sat(coefficient[0] + ui, 18), sat(coefficient[1] + uq, 18)


def defined_update(coefficient, err, tap, step):
    if None in (coefficient, err, tap):
        return None
    return update(coefficient, err, tap, step)


# a branch-sample is clipped when its I or its Q half is at full scale, before cancellation
def clipped(sample):
    return sample[0] in CLIP_CODES or sample[1] in CLIP_CODES


# an undefined coefficient or tap (None) leaves the sum undefined
def multiply_accumulate(coefficients, taps):
    if None in coefficients or None in taps:
        return None
    acc_i = 0
    acc_q = 0
    for (ci, cq), (xi, xq) in zip(coefficients, taps):
        acc_i += ci * xi - cq * xq
        acc_q += ci * xq + cq * xi
    return acc_i, acc_q


# secded

DATA_POSITIONS = [position for position in range(1, 39) if position & (position - 1)]
CHECK_POSITIONS = [1 << k for k in range(6)]


def ecc_encode(data):
    code = {}
    for index, position in enumerate(DATA_POSITIONS):
        code[position] = (data >> index) & 1
    checks = 0
    for k in range(6):
        bit = 0
        for position in DATA_POSITIONS:
            if position & (1 << k):
                bit ^= code[position]
        checks |= bit << k
    parity = bin(data).count("1") & 1
    parity ^= bin(checks).count("1") & 1
    return data | (checks << 32) | (parity << 38)


def ecc_decode(word):
    data = word & 0xFFFF_FFFF
    checks = (word >> 32) & 0x3F
    syndrome = 0
    for index, position in enumerate(DATA_POSITIONS):
        if (data >> index) & 1:
            syndrome ^= position
    for k in range(6):
        if (checks >> k) & 1:
            syndrome ^= 1 << k
    parity = bin(word & ((1 << 39) - 1)).count("1") & 1
    if syndrome == 0 and parity == 0:
        return data, False, False
    if parity == 1:
        if syndrome == 0 or syndrome in CHECK_POSITIONS:
            return data, True, False
        if syndrome <= 38:
            return data ^ (1 << DATA_POSITIONS.index(syndrome)), True, False
        return data, False, True
    return data, False, True


class Shadow:
    def __init__(self):
        self.cancel_en = 0
        self.clip_hold = 0
        self.adapt_dmrs_en = 0
        self.adapt_empty_en = 0
        self.step3 = 0
        self.step5 = 0
        self.step_ch = 0
        self.gain3 = 0
        self.gain5 = 0
        self.tx_delay = 0


class UnwrittenReference(Exception):
    pass


class AmbiguousTransmit(Exception):
    pass


class PimCanceller:
    def __init__(self, taps=4):
        self.taps = taps
        self.ncoef = 2 * taps + CHANNEL_TAPS
        self.pilot_memory = [[0] * REFERENCE_LENGTH, [0] * REFERENCE_LENGTH]
        self.pilot_written = [[False] * REFERENCE_LENGTH, [False] * REFERENCE_LENGTH]
        self.reset_clk()

    # resets

    def reset_clk(self):
        self.ctrl = 0
        self.delay = 0
        self.step = 0
        self.gain = 0
        self.status = 0
        self.irq_en = 0
        self.ecc_mask = 0
        self.coef_clear_pending = 0
        self.last_clipped = [False] * BRANCHES
        self.ref_ready = [0, 0]
        self.ref_number = [0, 0]
        self.active = 1
        self.dmrs_count = 0
        self.coef_q = 0
        self.coefficients = [[(0, 0)] * self.ncoef for _ in range(BRANCHES)]
        self.history3 = [[(0, 0)] * self.taps for _ in range(BRANCHES)]
        self.history5 = [[(0, 0)] * self.taps for _ in range(BRANCHES)]
        self.dmrs_history = [(0, 0)] * CHANNEL_TAPS
        self.shadow = Shadow()
        self.previous_cp = 0
        self.previous_last = 0
        self.in_symbol = False
        self.symbol_dmrs = 0
        self.ref_ok = 0
        self.cp_index = 0
        self.body_index = 0
        self.framing_checked = False
        self.first_symbol = True
        self.resync()

    # a resynchronization falls between two receive beats, and the symbol state carries on across it
    def resync(self):
        self.first_symbol_before = self.first_symbol
        self.first_symbol = True
        self.written_max = 0
        self.tx_started = 0
        self.rx_started = 0
        self.tx_written = 0
        self.rx_read = 0
        self.lead = 0
        self.align_slots = [None] * ALIGN_DEPTH

    def step_lead(self, step):
        lead = self.lead + step
        if LEAD_MIN <= lead <= LEAD_MAX:
            self.lead = lead
        else:
            self.status |= STATUS_ALIGN_LOST

    # host side

    def address_valid(self, address, size):
        if size != 2 or address & 3 or address > 0xFFFF:
            return False
        if address <= ADDRESS_COEF_Q:
            return True
        if ADDRESS_COEF <= address < ADDRESS_COEF + 4 * 16 * BRANCHES:
            return (address - ADDRESS_COEF) // 4 % 16 < self.ncoef
        return ADDRESS_REFBUF0 <= address < ADDRESS_REFBUF1 + 4 * REFERENCE_LENGTH

    def ctrl_value(self):
        return (self.ctrl & CTRL_SETTINGS) | (self.coef_clear_pending << 3)

    def irq(self):
        return 1 if self.status & self.irq_en else 0

    def host_write(self, address, data, size=2):
        if not self.address_valid(address, size):
            return ERROR
        data &= 0xFFFF_FFFF
        if address == ADDRESS_CTRL:
            self.ctrl = data & CTRL_SETTINGS
            if data & 8:
                self.coef_clear_pending = 1
            if data & 16:
                self.resync()
        elif address == ADDRESS_DELAY:
            self.delay = data & 0x1FF
        elif address == ADDRESS_STEP:
            self.step = data & 0xFFF
        elif address == ADDRESS_GAIN:
            self.gain = data & 0xFF
        elif address == ADDRESS_STATUS:
            self.status &= ~data & STATUS_BITS
        elif address == ADDRESS_IRQ_EN:
            self.irq_en = data & STATUS_BITS
        elif address == ADDRESS_ECC_MASK:
            self.ecc_mask = data & 0x7F
        elif address in (ADDRESS_REF0, ADDRESS_REF1):
            buffer = (address - ADDRESS_REF0) // 4
            if buffer == self.active:
                self.status |= STATUS_ACTIVE_WRITE
            elif data >> 31:
                self.ref_ready[buffer] = 1
                self.ref_number[buffer] = data & 0xFFFF
            else:
                self.ref_ready[buffer] = 0
        elif address >= ADDRESS_REFBUF0:
            buffer = 0 if address < ADDRESS_REFBUF1 else 1
            index = (address - (ADDRESS_REFBUF0, ADDRESS_REFBUF1)[buffer]) // 4
            if buffer == self.active:
                self.status |= STATUS_ACTIVE_WRITE
            else:
                self.pilot_memory[buffer][index] = ecc_encode(data) ^ (self.ecc_mask << 32)
                self.pilot_written[buffer][index] = True
        return OKAY

    # the write gets OKAY but reaches neither the registers nor the pilot SRAM
    def host_write_at_reset(self, address, data, size=2):
        if not self.address_valid(address, size):
            return ERROR
        self.reset_clk()
        return OKAY

    def host_read(self, address, size=2):
        if not self.address_valid(address, size):
            return ERROR, 0
        if address == ADDRESS_ID:
            return OKAY, ID_BASE + self.taps
        if address == ADDRESS_CTRL:
            return OKAY, self.ctrl_value()
        if address == ADDRESS_DELAY:
            return OKAY, self.delay
        if address == ADDRESS_STEP:
            return OKAY, self.step
        if address == ADDRESS_GAIN:
            return OKAY, self.gain
        if address == ADDRESS_STATUS:
            return OKAY, self.status
        if address == ADDRESS_IRQ_EN:
            return OKAY, self.irq_en
        if address == ADDRESS_ECC_MASK:
            return OKAY, self.ecc_mask
        if address in (ADDRESS_REF0, ADDRESS_REF1):
            buffer = (address - ADDRESS_REF0) // 4
            return OKAY, (self.ref_ready[buffer] << 31) | self.ref_number[buffer]
        if address == ADDRESS_REF_STATE:
            return OKAY, self.active | (self.dmrs_count << 16)
        if address == ADDRESS_COEF_Q:
            return OKAY, None if self.coef_q is None else self.coef_q & 0xFFFF_FFFF
        if ADDRESS_COEF <= address < ADDRESS_REFBUF0:
            index = (address - ADDRESS_COEF) // 4
            coefficient = self.coefficients[index // 16][index % 16]
            if coefficient is None:
                self.coef_q = None
                return OKAY, None
            ci, cq = coefficient
            self.coef_q = cq
            return OKAY, ci & 0xFFFF_FFFF
        return OKAY, 0

    # transmit side

    def tx_beat(self, data, marker):
        written = self.tx_write(data, marker)
        if written:
            self.step_lead(1)
        return written

    def tx_write(self, data, marker):
        if not self.tx_started:
            if not marker:
                return False
            self.tx_started = 1
        self.align_slots[self.tx_written % ALIGN_DEPTH] = data
        self.tx_written += 1
        return True

    # the receive count that the lead implies, W minus the lead, which differs from R after align_lost
    def counted_read(self):
        return self.tx_written - self.lead

    # availability follows the saturating lead, which equals W-R until align_lost, and a transmit beat
    # that may also have been written raises it by one
    def transmit_available(self, needed, written=None):
        lead = self.lead if written is None else self.lead + written - self.tx_written
        return needed >= 0 and 0 < lead + self.rx_read - needed <= ALIGN_DEPTH

    # receive side

    def symbol_start(self, dmrs, last_before):
        if self.coef_clear_pending:
            self.coefficients = [[(0, 0)] * self.ncoef for _ in range(BRANCHES)]
            self.coef_clear_pending = 0

        shadow = Shadow()
        shadow.cancel_en = self.ctrl & 1
        shadow.adapt_dmrs_en = (self.ctrl >> 1) & 1
        shadow.adapt_empty_en = (self.ctrl >> 2) & 1
        shadow.clip_hold = (self.ctrl >> 5) & 1
        shadow.step3 = self.step & 0xF
        shadow.step5 = (self.step >> 4) & 0xF
        shadow.step_ch = (self.step >> 8) & 0xF
        shadow.gain3 = self.gain & 0xF
        shadow.gain5 = (self.gain >> 4) & 0xF
        shadow.tx_delay = self.delay
        self.shadow = shadow

        self.in_symbol = True
        self.symbol_dmrs = dmrs
        self.cp_index = 0
        self.body_index = 0
        self.framing_checked = False
        self.ref_ok = 0
        if dmrs:
            number = self.dmrs_count
            self.dmrs_count = (self.dmrs_count + 1) & 0xFFFF
            other = 1 - self.active
            if self.ref_ready[other] and self.ref_number[other] == number:
                self.ref_ready[self.active] = 0
                self.active = other
                self.ref_ok = 1
            else:
                self.status |= STATUS_REF_MISSING
                if self.ref_ready[other] and 1 <= (number - self.ref_number[other]) % 65536 <= 32767:
                    self.ref_ready[other] = 0
                    self.status |= STATUS_REF_STALE

        if not self.rx_started:
            self.rx_started = 1
            self.rx_read = 0
        if not self.first_symbol and not last_before:
            self.status |= STATUS_RX_FRAMING
        self.first_symbol = False

    def reference_sample(self, index):
        if not self.pilot_written[self.active][index]:
            raise UnwrittenReference("buffer %d sample %d read before written" % (self.active, index))
        word = self.pilot_memory[self.active][index]
        data, corrected, uncorrectable = ecc_decode(word)
        if corrected:
            self.status |= STATUS_ECC_CORRECTED
        if uncorrectable:
            self.status |= STATUS_ECC_UNCORRECTABLE
        return unpack_sample(data)

    # write: a transmit beat (data, marker) written in the cycle of this read
    # resync_cycle: the resynchronization of the latest CTRL write acts in the cycle in which this beat starts.
    # The beat follows the new numbering, but a symbol start in that cycle is checked for TLAST as before the
    # resynchronization, and the symbol start after it is not.
    def rx_beat(self, data, user, last, written_max=None, written_floor=0, write=None, resync_cycle=False):
        cp = user & 1
        dmrs = (user >> 1) & 1
        old_delay = self.shadow.tx_delay
        self.written_max = self.tx_written
        if cp and not self.previous_cp:
            if resync_cycle:
                self.first_symbol = self.first_symbol_before
            self.symbol_start(dmrs, self.previous_last)
            if resync_cycle:
                self.first_symbol = True
        self.previous_cp = cp
        self.previous_last = last
        shadow = self.shadow

        # transmit sample
        aligned = self.rx_started
        transmit = [(0, 0)] * BRANCHES
        if aligned:
            needed = self.rx_read - shadow.tx_delay
            if written_max is not None:
                # the overwrite rule stops transmit from running further ahead
                bound = self.counted_read() - min(old_delay, shadow.tx_delay) + ALIGN_DEPTH
                written_max = max(self.tx_written, written_floor, min(written_max, bound))
                self.written_max = written_max
                if self.transmit_available(needed) != self.transmit_available(needed, written_max):
                    raise AmbiguousTransmit("receive beat %d needs %d, written %d..%d"
                                            % (self.rx_read, needed, self.tx_written, written_max))
            if self.transmit_available(needed):
                if not needed < self.tx_written or self.written_max - needed > ALIGN_DEPTH:
                    # after align_lost the lead can take a slot that does not hold this beat
                    transmit = [None] * BRANCHES
                elif self.align_slots[needed % ALIGN_DEPTH] is None:
                    raise AmbiguousTransmit("receive beat %d reads slot %d, not written since the numbering restarted"
                                            % (self.rx_read, needed % ALIGN_DEPTH))
                else:
                    transmit = split_beat(self.align_slots[needed % ALIGN_DEPTH])
            elif needed >= 0:
                self.status |= STATUS_TX_UNDERRUN
            self.rx_read += 1

        # a write and a read in one cycle leave the lead as it is
        written = write is not None and self.tx_write(*write)
        self.step_lead(int(written) - int(aligned))

        # basis histories
        for branch in range(BRANCHES):
            b3, b5 = (None, None) if transmit[branch] is None else \
                basis(transmit[branch][0], transmit[branch][1], shadow.gain3, shadow.gain5)
            self.history3[branch] = [b3] + self.history3[branch][:-1]
            self.history5[branch] = [b5] + self.history5[branch][:-1]

        # dmrs history
        body = not cp
        dmrs_symbol = self.in_symbol and self.symbol_dmrs
        if dmrs_symbol and body and not self.framing_checked:
            self.framing_checked = True
            if self.cp_index < 4:
                self.status |= STATUS_RX_FRAMING
                self.ref_ok = 0
        if dmrs_symbol and self.ref_ok:
            if cp and self.cp_index < 4:
                sample = self.reference_sample(REFERENCE_LENGTH - 4 + self.cp_index)
                self.dmrs_history = [sample] + self.dmrs_history[:-1]
            elif body:
                sample = self.reference_sample(self.body_index % REFERENCE_LENGTH)
                self.dmrs_history = [sample] + self.dmrs_history[:-1]
        if cp:
            self.cp_index += 1
        else:
            self.body_index += 1

        # update flags
        pilot_on = dmrs_symbol and body and self.ref_ok
        if dmrs_symbol:
            update_pim = aligned and body and self.ref_ok and shadow.adapt_dmrs_en
        else:
            update_pim = aligned and body and self.in_symbol and shadow.adapt_empty_en
        update_channel = aligned and body and dmrs_symbol and self.ref_ok and shadow.adapt_dmrs_en

        # branches; every processed beat is checked for full-scale samples, whatever its kind and alignment
        received = split_beat(data)
        self.last_clipped = [clipped(sample) for sample in received]
        if any(self.last_clipped):
            self.status |= STATUS_RX_CLIPPED
        output = []
        for branch in range(BRANCHES):
            taps = self.history3[branch] + self.history5[branch]
            coefficients = self.coefficients[branch]
            acc_pim = multiply_accumulate(coefficients[:2 * self.taps], taps)
            acc_pilot = multiply_accumulate(coefficients[2 * self.taps:], self.dmrs_history)
            canc = None if acc_pim is None else cancel(received[branch], estimate(acc_pim))
            output.append(canc if shadow.cancel_en and aligned else received[branch])
            if pilot_on:
                err = None if canc is None or acc_pilot is None else error(canc, acc_pilot)
            else:
                err = None if canc is None else error(canc, (0, 0))
            if shadow.clip_hold and self.last_clipped[branch]:
                # no coefficient of the branch, PIM or channel, moves on this sample
                err = (0, 0)

            updated = list(coefficients)
            if update_pim:
                for j in range(2 * self.taps):
                    step = shadow.step3 if j < self.taps else shadow.step5
                    updated[j] = defined_update(coefficients[j], err, taps[j], step)
            if update_channel:
                for k in range(CHANNEL_TAPS):
                    j = 2 * self.taps + k
                    updated[j] = defined_update(coefficients[j], err, self.dmrs_history[k], shadow.step_ch)
            self.coefficients[branch] = updated

        # an output beat with an undefined branch is undefined as a whole (None)
        return None if None in output else join_beat(output)

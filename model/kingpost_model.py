SLOT_CHIPS = 864
TAPS = 16
CELLS = 4
CODES = 16
SYMBOLS = 44
MAX_STAGES = 3

FIELD1_END = 352
MIDAMBLE_END = 496
FIELD2_END = 848
FIELD2_SYMBOL = 22
MIDAMBLE_PERIOD = 128
MIDAMBLE_SHIFT_STEP = 16

PACKET_CONFIG = 0x1
PACKET_DECISIONS = 0x2
PACKET_TAPS = 0x3
TAP_HEADER_TYPE = 0xA
TAP_HEADER_SAT = 22


class UnplayableCase(Exception):
    pass


# NUMBER FORMATS

def rnd(value, shift):
    if shift == 0:
        return value
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return magnitude if value >= 0 else -magnitude


def sat(value, low, high):
    return min(max(value, low), high)


def sat12(value):
    return sat(value, -2048, 2047)


def sat16(value):
    return sat(value, -32768, 32767)


def sat31(value):
    return sat(value, -31, 31)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def popcount(value):
    return bin(value).count("1")


# WORD FORMATS

def pack_pair(pair):
    return ((pair[0] & 0xFFF) << 12) | (pair[1] & 0xFFF)


def unpack_pair(word):
    return (signed(word >> 12, 12), signed(word, 12))


def packet_type(header):
    return (header >> 28) & 0xF


def tap_header(mask, stages, number, saturated=False):
    return ((TAP_HEADER_TYPE << 28) | (mask << 24) | (int(saturated) << TAP_HEADER_SAT) | (stages << 20)
            | (number & 0xFFFF))


def tap_word(cell, k, tap):
    return (cell << 30) | (k << 26) | pack_pair(tap)


def tap_packet(mask, stages, number, final_taps, saturated=False):
    words = [tap_header(mask, stages, number, saturated)]
    for cell in active_cells(mask):
        words += [tap_word(cell, k, final_taps[cell][k]) for k in range(TAPS)]
    return [(index == len(words) - 1, word) for index, word in enumerate(words)]


# REGISTERS

REG_SLOT = 0x00
REG_WEIGHT1 = 0x01
OFFSET_MID = 0x0
OFFSET_CODE = 0x1
OFFSET_SCRAMBLE = 0x9
OFFSET_NORM = 0xA
OFFSET_GAIN = 0xB


def cell_register(cell, offset):
    return 0x10 + 16 * cell + offset


def register_bits(address):
    """Mask of the value bits a register holds, None where no register is."""
    if address == REG_SLOT:
        return 0x3F
    if 1 <= address <= MAX_STAGES:
        return 0x1FF
    cell, offset = divmod(address - 0x10, 16)
    if address < 0x10 or cell >= CELLS:
        return None
    if offset == OFFSET_MID:
        return 0xFF1F
    if offset == OFFSET_NORM:
        return 0x1FFFFF
    if offset < OFFSET_GAIN + 4:
        return 0xFFFF
    return None


def write_register(registers, word):
    address = (word >> 24) & 0xFF
    bits = register_bits(address)
    if bits is not None:
        registers[address] = word & bits


def active_cells(mask):
    return [cell for cell in range(CELLS) if (mask >> cell) & 1]


def slot_mask(registers):
    return registers.get(REG_SLOT, 0) & 0xF


def stage_count(registers):
    return max(1, (registers.get(REG_SLOT, 0) >> 4) & 0x3)


def stage_weight(registers, stage):
    return registers.get(REG_WEIGHT1 + stage - 1, 0)


class CellSetup:
    def __init__(self, registers, cell):
        def field(offset):
            return registers.get(cell_register(cell, offset), 0)

        mid = field(OFFSET_MID)
        self.midamble_gain = mid & 0x1F
        self.midamble_shifts = (mid >> 8) & 0xFF
        self.basic_code = 0
        for i in range(8):
            self.basic_code |= field(OFFSET_CODE + i) << (16 * i)
        self.scramble = field(OFFSET_SCRAMBLE)
        norm = field(OFFSET_NORM)
        self.norm_gain = norm & 0xFFFF
        self.norm_shift = (norm >> 16) & 0x1F
        self.code_gains = []
        for i in range(4):
            gains = field(OFFSET_GAIN + i)
            self.code_gains += [(gains >> (4 * j)) & 0xF for j in range(4)]


# CHIPS

def bipolar(bit):
    return 1 - 2 * bit


def hadamard(m, q):
    return -1 if popcount(m & q) & 1 else 1


def spread(word, part, q, gains):
    total = 0
    for m in range(CODES):
        total += gains[m] * bipolar((word >> (2 * m + part)) & 1) * hadamard(m, q)
    return sat31(total)


def data_chip(word, q, setup):
    scramble = bipolar((setup.scramble >> q) & 1)
    return (spread(word, 0, q, setup.code_gains) * scramble,
            spread(word, 1, q, setup.code_gains) * scramble)


def midamble_chip(i, setup):
    total = 0
    for k in range(8):
        if (setup.midamble_shifts >> k) & 1:
            position = (i + MIDAMBLE_SHIFT_STEP * k) % MIDAMBLE_PERIOD
            total += bipolar((setup.basic_code >> position) & 1)
    return (sat31(setup.midamble_gain * total), 0)


def rotate(u, n):
    turn = n % 4
    if turn == 0:
        return (u[0], u[1])
    if turn == 1:
        return (-u[1], u[0])
    if turn == 2:
        return (-u[0], -u[1])
    return (u[1], -u[0])


def chip_value(n, setup, words):
    if n < FIELD1_END:
        return data_chip(words[n // 16], n % 16, setup)
    if n < MIDAMBLE_END:
        return midamble_chip(n - FIELD1_END, setup)
    if n < FIELD2_END:
        return data_chip(words[FIELD2_SYMBOL + (n - MIDAMBLE_END) // 16], n % 16, setup)
    return (0, 0)


def cell_chips(setup, words):
    return [rotate(chip_value(n, setup, words), n) for n in range(SLOT_CHIPS)]


def chip_energy(chips):
    return sum(x[0] * x[0] + x[1] * x[1] for x in chips)


# PHASES

def convolve(taps, chips):
    replica = []
    for n in range(SLOT_CHIPS):
        total_i = 0
        total_q = 0
        for k in range(min(TAPS, n + 1)):
            product = cmul(taps[k], chips[n - k])
            total_i += product[0]
            total_q += product[1]
        replica.append((sat16(rnd(total_i, 6)), sat16(rnd(total_q, 6))))
    return replica


def replica_sum(replicas, cells):
    total = []
    for n in range(SLOT_CHIPS):
        total.append((sum(replicas[c][n][0] for c in cells),
                      sum(replicas[c][n][1] for c in cells)))
    return total


def residual(samples, total, own, weight):
    result = []
    for y, z_sum, z_own in zip(samples, total, own):
        result.append((sat12(y[0] - rnd(weight * (z_sum[0] - z_own[0]), 8)),
                       sat12(y[1] - rnd(weight * (z_sum[1] - z_own[1]), 8))))
    return result


def correlate(residual_samples, chips):
    sums = []
    for k in range(TAPS):
        total_i = 0
        total_q = 0
        for n in range(k, SLOT_CHIPS):
            product = cmul(residual_samples[n], conj(chips[n - k]))
            total_i += product[0]
            total_q += product[1]
        sums.append((total_i, total_q))
    return sums


def normalize(sums, gain, shift):
    return [(sat12(rnd(c[0] * gain, shift)), sat12(rnd(c[1] * gain, shift))) for c in sums]


def clips(sums, gain, shift):
    """True when saturation changes the I or the Q part of any tap."""
    parts = [rnd(value * gain, shift) for c in sums for value in c]
    return any(sat12(part) != part for part in parts)


def zero_taps():
    return [(0, 0)] * TAPS


# SLOT PROCESSING

class SlotRecord:
    """Inputs and per-stage taps of one processed slot."""

    def __init__(self, number, mask, stages):
        self.number = number
        self.mask = mask
        self.stages = stages
        self.seeds = {}
        self.stage_taps = []
        self.stage_clipped = []
        self.saturated = False
        self.largest_sum = 0
        self.tap_words = []


def process_slot(registers, decision_words, samples, seeds, number):
    mask = slot_mask(registers)
    stages = stage_count(registers)
    cells = active_cells(mask)
    record = SlotRecord(number, mask, stages)
    record.seeds = dict(seeds)

    setups = {c: CellSetup(registers, c) for c in cells}
    chips = {}
    for index, cell in enumerate(cells):
        words = decision_words[SYMBOLS * index:SYMBOLS * (index + 1)]
        chips[cell] = cell_chips(setups[cell], words)

    # initial convolution
    replicas = {c: convolve(seeds[c], chips[c]) for c in cells}

    taps = {}
    for stage in range(1, stages + 1):
        weight = stage_weight(registers, stage)
        total = replica_sum(replicas, cells)
        clipped = False
        for cell in cells:
            residual_samples = residual(samples, total, replicas[cell], weight)
            sums = correlate(residual_samples, chips[cell])
            record.largest_sum = max([record.largest_sum] + [abs(v) for c in sums for v in c])
            taps[cell] = normalize(sums, setups[cell].norm_gain, setups[cell].norm_shift)
            clipped = clipped or clips(sums, setups[cell].norm_gain, setups[cell].norm_shift)
        record.stage_taps.append(dict(taps))
        record.stage_clipped.append(clipped)
        if stage < stages:
            replicas = {c: convolve(taps[c], chips[c]) for c in cells}

    # SAT reports the taps that leave the block, which are the last stage's
    record.saturated = record.stage_clipped[-1]
    record.tap_words = tap_packet(mask, stages, number, taps, record.saturated)
    return taps, record


# SAMPLE WRITER

class SlotBuffer:
    def __init__(self, index):
        self.index = index
        self.samples = []
        self.waiting = False

    def clear(self):
        self.samples = []
        self.waiting = False


# BLOCK

class Kingpost:
    def __init__(self):
        self.reset()

    def reset(self):
        self.registers = {}
        self.loaded_taps = [zero_taps() for _ in range(CELLS)]
        self.load_flags = [False] * CELLS
        self.latest_taps = [None] * CELLS
        self.buffers = [SlotBuffer(0), SlotBuffer(1)]
        self.fill_index = 0
        self.skip_to_last = True
        self.waiting_slots = []
        self.slot_number = 0
        self.packet = None
        self.tap_stream = []
        self.records = []

    # sample stream
    def sample(self, data, last):
        if self.skip_to_last:
            self.skip_to_last = not last
            return
        buffer = self.buffers[self.fill_index]
        if buffer.waiting:
            raise UnplayableCase("sample arrives while both slot buffers are busy")
        buffer.samples.append(unpack_pair(data))
        count = len(buffer.samples)
        if last and count == SLOT_CHIPS:
            buffer.waiting = True
            self.waiting_slots.append(buffer)
            self.fill_index = 1 - self.fill_index
        elif last:
            buffer.clear()
        elif count == SLOT_CHIPS:
            buffer.clear()
            self.skip_to_last = True

    # decision stream
    def decision(self, data, last):
        if self.packet is None:
            self.packet = self.open_packet(data)
        else:
            self.packet_word(data)
        if last:
            self.close_packet()
            self.packet = None

    def open_packet(self, header):
        packet = {"type": packet_type(header), "words": []}
        if packet["type"] == PACKET_TAPS:
            packet["cell"] = header & 0x3
            self.load_flags[packet["cell"]] = False
        elif packet["type"] == PACKET_DECISIONS:
            packet["slot"] = self.waiting_slots[0] if self.waiting_slots else None
            packet["length"] = SYMBOLS * len(active_cells(slot_mask(self.registers)))
        return packet

    def packet_word(self, data):
        if self.packet["type"] == PACKET_CONFIG:
            write_register(self.registers, data)
        elif self.packet["type"] in (PACKET_TAPS, PACKET_DECISIONS):
            self.packet["words"].append(data)

    def close_packet(self):
        packet = self.packet
        if packet["type"] == PACKET_TAPS and len(packet["words"]) == TAPS:
            self.loaded_taps[packet["cell"]] = [unpack_pair(w) for w in packet["words"]]
            self.load_flags[packet["cell"]] = True
        elif packet["type"] == PACKET_DECISIONS and packet["slot"] is not None:
            if len(packet["words"]) == packet["length"]:
                self.start_slot(packet["slot"], packet["words"])

    def seed(self, cell):
        if self.load_flags[cell]:
            self.load_flags[cell] = False
            return self.loaded_taps[cell]
        if self.latest_taps[cell] is not None:
            return self.latest_taps[cell]
        return zero_taps()

    def start_slot(self, buffer, decision_words):
        registers = dict(self.registers)
        seeds = {c: self.seed(c) for c in active_cells(slot_mask(registers))}
        final_taps, record = process_slot(registers, decision_words, buffer.samples, seeds,
                                          self.slot_number)
        for cell, taps in final_taps.items():
            self.latest_taps[cell] = taps
        self.tap_stream += record.tap_words
        self.records.append(record)
        self.slot_number = (self.slot_number + 1) & 0xFFFF
        self.waiting_slots.remove(buffer)
        buffer.clear()


def play(steps):
    """Run the steps of a case from reset; returns the tap stream and the slot records."""
    block = Kingpost()
    for kind, words in steps:
        port = block.sample if kind == "smp" else block.decision
        for last, data in words:
            port(data, last)
    return block.tap_stream, block.records

import collections
from typing import NamedTuple

LANES = 2
SUBCARRIERS = 8
COEFFICIENTS = 8
SYMBOL_BITS = 24
WORD_BITS = SYMBOL_BITS * LANES

TILE_LATENCY = 6
LMS_LANDING = 9
FIFO_DEPTH = 64
FIFO_LIMIT = FIFO_DEPTH - 1
PILOT_ENTRIES = 256
STORE_WORDS = 256
DUAL_PILOT_LIMIT = 0xFFFF

ID_VALUE = 0x58544301
CONTROL_RESET = 0x00001040
CONTROL_MASK = 0x00003F73
SUBCARRIER_CONTROL_MASK = 0x0000FFFF

ADDRESS_ID = 0x0000
ADDRESS_CONTROL = 0x0004
ADDRESS_STATUS = 0x0008
ADDRESS_COMMAND = 0x000C
ADDRESS_DUAL_PILOT_COUNT = 0x0010
ADDRESS_SUBCARRIER_CONTROL = 0x0014
PILOT_WINDOW = 0x1000
STORE_WINDOW = 0x2000

STATUS_ALIGNED = 1 << 0
STATUS_OVERFLOW = 1 << 1
STATUS_MISALIGN = 1 << 2
STATUS_REFUSED = 1 << 4

COMMAND_LOAD = 1
COMMAND_SNAPSHOT = 2

OKAY = 0
SLVERR = 2


# arithmetic

def rnd(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((half - value) >> shift)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat6(value):
    return saturate(value, 6)


def sat14(value):
    return saturate(value, 14)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conjugate(a):
    return (a[0], -a[1])


def subtract(a, b):
    return (a[0] - b[0], a[1] - b[1])


# packing

def unpack_symbol(value):
    fields = [signed(value >> (6 * index), 6) for index in range(4)]
    return ((fields[0], fields[1]), (fields[2], fields[3]))


def pack_symbol(symbol):
    fields = (symbol[0][0], symbol[0][1], symbol[1][0], symbol[1][1])
    value = 0
    for index, field in enumerate(fields):
        value |= (field & 0x3F) << (6 * index)
    return value


def lane_symbol(data, lane):
    return unpack_symbol(data >> (SYMBOL_BITS * lane))


def pack_word(symbols):
    value = 0
    for lane, symbol in enumerate(symbols):
        value |= pack_symbol(symbol) << (SYMBOL_BITS * lane)
    return value


def unpack_coefficient(value):
    return (signed(value, 6), signed(value >> 6, 6))


def pack_coefficient(coefficient):
    return (coefficient[0] & 0x3F) | ((coefficient[1] & 0x3F) << 6)


def coefficient_of(accumulator):
    return (sat6(rnd(accumulator[0], 8)), sat6(rnd(accumulator[1], 8)))


def lms_scale(part, k):
    if k == 4:
        return part << 1
    return rnd(part, k - 5)


class Word(NamedTuple):
    valid: int = 0
    sof: int = 0
    pilot: int = 0
    data: int = 0


IDLE = Word()


class Config(NamedTuple):
    adapt: int = 0
    bypass: int = 0
    step: int = 4
    pilot_amp: int = 16

    @classmethod
    def from_control(cls, value):
        return cls(adapt=value & 1,
                   bypass=(value >> 1) & 1,
                   step=(value >> 4) & 0x7,
                   pilot_amp=(value >> 8) & 0x3F)

    def for_tile(self, subcarrier_control, tile):
        hold = (subcarrier_control >> tile) & 1
        bypass = (subcarrier_control >> (8 + tile)) & 1
        return self._replace(adapt=self.adapt & (1 - hold), bypass=self.bypass | bypass)


class CoefficientRequest(NamedTuple):
    read: int
    index: int
    data: int = 0


class TileOutput(NamedTuple):
    valid: int
    sof: int
    pilot: int
    data: int
    coef_valid: int
    coef_data: int


class BlockOutput(NamedTuple):
    valid: int
    sof: int
    pilot: int
    data: int


class Sample(NamedTuple):
    edge: int = -1
    word: Word = IDLE
    lo_data: int = 0
    hi_data: int = 0
    corrected: tuple = ()
    bypass: int = 0


class Update(NamedTuple):
    edge: int
    increments: tuple


class Tile:
    def __init__(self):
        self.cycle = 0
        self.reset_stage = 1
        self.clear()

    def clear(self):
        self.accumulators = [(0, 0)] * COEFFICIENTS
        self.snapshot_register = [(0, 0)] * COEFFICIENTS
        self.samples = collections.deque([Sample()] * TILE_LATENCY, maxlen=TILE_LATENCY)
        self.pending = {}
        self.last_load = [-1] * COEFFICIENTS
        self.coef_request = None
        self.snap_request = 0
        self.read_register = None
        self.coef_output = None

    def coefficients(self):
        return [coefficient_of(accumulator) for accumulator in self.accumulators]

    def step(self, own=IDLE, lo_data=0, hi_data=0, pilot_ref=0, config=Config(),
             coef=None, coef_snap=0, rst_n=1):
        edge = self.cycle
        self.cycle += 1

        # the port reset is registered once more inside the tile
        in_reset = not self.reset_stage
        self.reset_stage = rst_n
        if in_reset:
            self.clear()
            return self.output()

        # coefficients in use, from the accumulators as they were before this edge
        coefficients = self.coefficients()

        # multiply array, sum, round
        corrected = ()
        if own.valid:
            corrected = self.correct(own.data, lo_data, hi_data, coefficients)
        self.samples.appendleft(Sample(edge, own, lo_data, hi_data, corrected, config.bypass))

        # the reference of the word sampled two edges ago arrives now
        pilot_sample = self.samples[2]
        if config.adapt and pilot_sample.word.valid and pilot_sample.word.pilot:
            increments = self.increments(pilot_sample, pilot_ref, config)
            self.pending[pilot_sample.edge + LMS_LANDING] = Update(pilot_sample.edge, increments)

        # accumulators, where a load also cancels the updates of pilots sampled up to its own edge
        load = self.coef_request if self.coef_request and not self.coef_request.read else None
        update = self.pending.pop(edge, None)
        for index in range(COEFFICIENTS):
            if load and load.index == index:
                part = unpack_coefficient(load.data)
                self.accumulators[index] = (256 * part[0], 256 * part[1])
                self.last_load[index] = edge - 1
            elif update and update.edge > self.last_load[index]:
                accumulator = self.accumulators[index]
                increment = update.increments[index]
                self.accumulators[index] = (sat14(accumulator[0] + increment[0]),
                                            sat14(accumulator[1] + increment[1]))

        # snapshot and read-back, both from the values held before this edge
        self.coef_output = self.read_register
        self.read_register = None
        if self.coef_request and self.coef_request.read:
            self.read_register = self.snapshot_register[self.coef_request.index]
        if self.snap_request:
            self.snapshot_register = coefficients

        self.coef_request = coef
        self.snap_request = coef_snap
        return self.output()

    def correct(self, own_data, lo_data, hi_data, coefficients):
        corrected = []
        for lane in range(LANES):
            x_own = lane_symbol(own_data, lane)
            x_lo = lane_symbol(lo_data, lane)
            x_hi = lane_symbol(hi_data, lane)
            y = []
            for p in range(2):
                total = (128 * x_own[p][0], 128 * x_own[p][1])
                for q in range(2):
                    total = subtract(total, multiply(coefficients[2 * p + q], x_lo[q]))
                    total = subtract(total, multiply(coefficients[4 + 2 * p + q], x_hi[q]))
                y.append((sat6(rnd(total[0], 7)), sat6(rnd(total[1], 7))))
            corrected.append(tuple(y))
        return tuple(corrected)

    def increments(self, sample, pilot_ref, config):
        lane = 0 if sample.word.pilot & 1 else 1
        y = sample.corrected[lane]
        neighbors = (lane_symbol(sample.lo_data, lane), lane_symbol(sample.hi_data, lane))
        amplitude = config.pilot_amp
        k = config.step + 4

        errors = []
        for p in range(2):
            sign_i = -1 if (pilot_ref >> (2 * p)) & 1 else 1
            sign_q = -1 if (pilot_ref >> (2 * p + 1)) & 1 else 1
            errors.append(subtract(y[p], (amplitude * sign_i, amplitude * sign_q)))

        increments = []
        for index in range(COEFFICIENTS):
            side, p, q = index // 4, (index // 2) % 2, index % 2
            product = multiply(errors[p], conjugate(neighbors[side][q]))
            increments.append((lms_scale(product[0], k), lms_scale(product[1], k)))
        return tuple(increments)

    def output(self):
        sample = self.samples[-1]
        word = sample.word
        data = 0
        if word.valid:
            data = word.data if sample.bypass else pack_word(sample.corrected)
        coef_valid = int(self.coef_output is not None)
        coef_data = pack_coefficient(self.coef_output) if coef_valid else 0
        return TileOutput(word.valid, word.sof, word.pilot, data, coef_valid, coef_data)

    # effects of the store commands, applied between two edges

    def load_all(self, coefficients):
        for index, coefficient in enumerate(coefficients):
            self.accumulators[index] = (256 * coefficient[0], 256 * coefficient[1])
            self.last_load[index] = self.cycle - 1

    def take_snapshot(self):
        self.snapshot_register = self.coefficients()
        return list(self.snapshot_register)


class Fifo:
    def __init__(self):
        self.memory = [IDLE] * FIFO_DEPTH
        self.overflows = 0
        self.empty()

    def empty(self):
        self.count = 0
        self.started = False
        self.read_address = 0
        self.write_address = 0

    def write(self, word):
        self.memory[self.write_address] = word
        self.write_address = (self.write_address + 1) % FIFO_DEPTH
        self.count += 1
        self.started = True

    def read(self, arriving):
        self.started = True
        if self.count == 0:
            return arriving
        word = self.memory[self.read_address]
        if arriving is not None:
            assert self.write_address != self.read_address, "deskew read and write on one address"
            self.memory[self.write_address] = arriving
            self.write_address = (self.write_address + 1) % FIFO_DEPTH
        else:
            self.count -= 1
        self.read_address = (self.read_address + 1) % FIFO_DEPTH
        return word


class Deskew:
    def __init__(self):
        self.fifos = [Fifo() for _ in range(SUBCARRIERS)]
        self.clear()

    def clear(self):
        self.restart()
        self.read_words = None
        self.output = [IDLE] * SUBCARRIERS

    def restart(self):
        for fifo in self.fifos:
            fifo.empty()
            fifo.overflows = 0
        self.aligned = False

    def step(self, input_words):
        overflow = False

        # deskew output register and flag check
        read_words = self.read_words
        self.read_words = None
        if read_words is not None and len({(word.sof, word.pilot) for word in read_words}) > 1:
            self.output = [IDLE] * SUBCARRIERS
            self.restart()
            return overflow, True
        self.output = read_words or [IDLE] * SUBCARRIERS

        # a FIFO before its start-of-frame drops every word
        arriving = []
        for fifo, word in zip(self.fifos, input_words):
            taken = word.valid and (fifo.started or word.sof)
            arriving.append(word if taken else None)

        # read all eight together once each holds a word
        if all(fifo.count or word for fifo, word in zip(self.fifos, arriving)):
            self.read_words = [fifo.read(word) for fifo, word in zip(self.fifos, arriving)]
            for fifo in self.fifos:
                fifo.overflows = 0
            self.aligned = True
            return overflow, False

        # write, or overflow when full
        full = []
        for index, (fifo, word) in enumerate(zip(self.fifos, arriving)):
            if word is None:
                continue
            if fifo.count == FIFO_LIMIT:
                full.append(index)
            else:
                fifo.write(word)
        if not full:
            return overflow, False

        if self.aligned:
            overflow = True
        for index in full:
            self.fifos[index].overflows += 1
            if self.fifos[index].overflows > 1:
                overflow = True
        if overflow:
            self.restart()
        else:
            for index in full:
                self.fifos[index].empty()
        return overflow, False


class PilotSequencer:
    def __init__(self):
        self.clear()

    def clear(self):
        self.next_entry = 0
        self.address = 0
        self.reference = 0

    def step(self, word, table):
        delivered = self.reference

        # entry read in the cycle after the pilot enters the tiles
        self.reference = table[self.address]

        if word.valid and word.pilot:
            entry = 0 if word.sof else self.next_entry
            self.address = entry
            self.next_entry = (entry + 1) % PILOT_ENTRIES
        elif word.valid and word.sof:
            self.next_entry = 0
        return delivered


class Block:
    def __init__(self):
        self.tiles = [Tile() for _ in range(SUBCARRIERS)]
        self.deskew = Deskew()
        self.sequencer = PilotSequencer()
        self.pilot_table = [0] * PILOT_ENTRIES
        self.store = [0] * STORE_WORDS
        self.reset_stage = 1
        self.cycle = 0
        self.clear_core()

    def clear_core(self):
        self.input_registers = [IDLE] * SUBCARRIERS
        self.feeders = [IDLE] * SUBCARRIERS
        self.deskew.clear()
        self.sequencer.clear()
        self.control = CONTROL_RESET
        self.subcarrier_control = 0
        self.overflow = 0
        self.misalign = 0
        self.refused = 0
        self.dual_pilot_count = 0
        self.holding = 0

    @property
    def status(self):
        value = STATUS_ALIGNED if self.deskew.aligned else 0
        value |= STATUS_OVERFLOW if self.overflow else 0
        value |= STATUS_MISALIGN if self.misalign else 0
        value |= STATUS_REFUSED if self.refused else 0
        return value

    def step(self, valid=0, sof=0, pilot=0, data=0, rst_n=1):
        self.cycle += 1
        core_reset = not self.reset_stage
        config = Config.from_control(self.control)

        # tiles, fed by the feeder registers
        reference = self.sequencer.step(self.feeders[0], self.pilot_table)
        outputs = []
        for index, tile in enumerate(self.tiles):
            lo_data = self.feeders[index - 1].data if index > 0 else 0
            hi_data = self.feeders[index + 1].data if index < SUBCARRIERS - 1 else 0
            pilot_ref = (reference >> (4 * index)) & 0xF
            tile_config = config.for_tile(self.subcarrier_control, index)
            outputs.append(tile.step(self.feeders[index], lo_data, hi_data, pilot_ref, tile_config,
                                     rst_n=self.reset_stage))

        # feeders, deskew and input registers
        if core_reset:
            self.clear_core()
        else:
            self.feeders = list(self.deskew.output)
            overflow, misalign = self.deskew.step(self.input_registers)
            self.overflow |= overflow
            self.misalign |= misalign
            aligned_word = self.deskew.output[0]
            if aligned_word.valid and aligned_word.pilot == 0b11:
                self.dual_pilot_count = min(self.dual_pilot_count + 1, DUAL_PILOT_LIMIT)

        if rst_n and not core_reset:
            self.input_registers = split_inputs(valid, sof, pilot, data)
        else:
            self.input_registers = [IDLE] * SUBCARRIERS
        self.reset_stage = rst_n

        return join_outputs(outputs)

    # register port, by effect: a command completes before the next edge

    def write(self, address, data, strobe=0xF):
        address &= 0x3FFC
        mask = strobe_mask(strobe)
        if address == ADDRESS_ID:
            return OKAY
        if address == ADDRESS_CONTROL:
            self.control = ((self.control & ~mask) | (data & mask)) & CONTROL_MASK
            return OKAY
        if address == ADDRESS_STATUS:
            if data & STATUS_OVERFLOW:
                self.overflow = 0
            if data & STATUS_MISALIGN:
                self.misalign = 0
            if data & STATUS_REFUSED:
                self.refused = 0
            return OKAY
        if address == ADDRESS_COMMAND:
            response = self.command(data & 0x3, (data >> 8) & 0x1F)
            if response == SLVERR:
                self.refused = 1
            return response
        if address == ADDRESS_DUAL_PILOT_COUNT:
            self.dual_pilot_count = 0
            return OKAY
        if address == ADDRESS_SUBCARRIER_CONTROL:
            value = (self.subcarrier_control & ~mask) | (data & mask)
            self.subcarrier_control = value & SUBCARRIER_CONTROL_MASK
            return OKAY
        if strobe != 0xF:
            return SLVERR
        if PILOT_WINDOW <= address < PILOT_WINDOW + 4 * PILOT_ENTRIES:
            self.pilot_table[(address - PILOT_WINDOW) >> 2] = data & 0xFFFFFFFF
            return OKAY
        if STORE_WINDOW <= address < STORE_WINDOW + 16 * STORE_WORDS:
            word = (address - STORE_WINDOW) >> 4
            part = (address >> 2) & 3
            if part < 3:
                shift = 32 * part
                self.holding = (self.holding & ~(0xFFFFFFFF << shift)) | ((data & 0xFFFFFFFF) << shift)
            else:
                self.store[word] = (self.holding & ((1 << 96) - 1)) | ((data & 0xFFFFFFFF) << 96)
            return OKAY
        return SLVERR

    def read(self, address):
        address &= 0x3FFC
        if address == ADDRESS_ID:
            return ID_VALUE, OKAY
        if address == ADDRESS_CONTROL:
            return self.control, OKAY
        if address == ADDRESS_STATUS:
            return self.status, OKAY
        if address == ADDRESS_COMMAND:
            return 0, OKAY
        if address == ADDRESS_DUAL_PILOT_COUNT:
            return self.dual_pilot_count, OKAY
        if address == ADDRESS_SUBCARRIER_CONTROL:
            return self.subcarrier_control, OKAY
        if PILOT_WINDOW <= address < PILOT_WINDOW + 4 * PILOT_ENTRIES:
            return self.pilot_table[(address - PILOT_WINDOW) >> 2], OKAY
        if STORE_WINDOW <= address < STORE_WINDOW + 16 * STORE_WORDS:
            word = (address - STORE_WINDOW) >> 4
            part = (address >> 2) & 3
            return (self.store[word] >> (32 * part)) & 0xFFFFFFFF, OKAY
        return 0, SLVERR

    def command(self, operation, set_index):
        words = range(SUBCARRIERS * set_index, SUBCARRIERS * (set_index + 1))
        if operation == COMMAND_LOAD:
            for tile, word in zip(self.tiles, words):
                value = self.store[word]
                tile.load_all([unpack_coefficient(value >> (12 * index)) for index in range(COEFFICIENTS)])
            return OKAY
        if operation == COMMAND_SNAPSHOT:
            for tile, word in zip(self.tiles, words):
                value = 0
                for index, coefficient in enumerate(tile.take_snapshot()):
                    value |= pack_coefficient(coefficient) << (12 * index)
                self.store[word] = value
            return OKAY
        return SLVERR


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if (strobe >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def split_inputs(valid, sof, pilot, data):
    words = []
    for index in range(SUBCARRIERS):
        words.append(Word(valid=(valid >> index) & 1,
                          sof=(sof >> index) & 1,
                          pilot=(pilot >> (LANES * index)) & ((1 << LANES) - 1),
                          data=(data >> (WORD_BITS * index)) & ((1 << WORD_BITS) - 1)))
    return words


def join_outputs(outputs):
    valid = sof = pilot = data = 0
    for index, output in enumerate(outputs):
        valid |= output.valid << index
        sof |= output.sof << index
        pilot |= output.pilot << (LANES * index)
        data |= output.data << (WORD_BITS * index)
    return BlockOutput(valid, sof, pilot, data)

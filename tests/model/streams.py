import xtc_model as xtc

FRAME = 192
PILOT_SPACING = 32
BYPASS = 0x1042


def tag_symbol(position, subcarrier):
    return ((position % 64) - 32, ((position // 64) % 64) - 32), (subcarrier, 0)


def tag_of(data):
    symbol = xtc.lane_symbol(data, 0)
    return (symbol[0][0] + 32) + 64 * (symbol[0][1] + 32)


def stream(subcarrier, cycles, first_sof=4, frame=FRAME, slip_at=None, slip=0):
    sof_position = xtc.LANES * first_sof
    words = []
    for cycle in range(cycles):
        symbols = []
        pilot = sof = 0
        for lane in range(xtc.LANES):
            position = xtc.LANES * cycle + lane
            if slip_at is not None and cycle >= slip_at:
                position += slip
            distance = position - sof_position
            if distance % PILOT_SPACING == 0:
                pilot |= 1 << lane
                if distance >= 0 and distance % (xtc.LANES * frame) == 0:
                    sof = 1
            symbols.append(tag_symbol(position, subcarrier))
        words.append(xtc.Word(1, sof, pilot, xtc.pack_word(symbols)))
    return words


def streams(cycles, **options):
    return [stream(subcarrier, cycles, **options) for subcarrier in range(xtc.SUBCARRIERS)]


def merge(words_by_subcarrier, skews, cycles):
    lines = []
    for cycle in range(cycles):
        valid = sof = pilot = data = 0
        for subcarrier, (words, skew) in enumerate(zip(words_by_subcarrier, skews)):
            position = cycle - skew
            if not 0 <= position < len(words):
                continue
            word = words[position]
            valid |= word.valid << subcarrier
            sof |= word.sof << subcarrier
            pilot |= word.pilot << (xtc.LANES * subcarrier)
            data |= word.data << (xtc.WORD_BITS * subcarrier)
        lines.append((valid, sof, pilot, data))
    return lines


class Run:
    def __init__(self, lines, resets=(), control=BYPASS):
        self.block = xtc.Block()
        self.block.write(xtc.ADDRESS_CONTROL, control)
        self.outputs = []
        self.status = []
        self.counts = []
        for cycle, line in enumerate(lines):
            self.outputs.append(self.block.step(*line, rst_n=int(cycle not in resets)))
            self.status.append(self.block.status)
            self.counts.append([fifo.count for fifo in self.block.deskew.fifos])

    def valid_cycles(self):
        return [cycle for cycle, output in enumerate(self.outputs) if output.valid]

    def positions(self, cycle):
        words = xtc.split_inputs(*self.outputs[cycle])
        return [tag_of(word.data) for word in words]

    def flags(self, cycle, mask):
        return any(value & mask for value in self.status[:cycle + 1])

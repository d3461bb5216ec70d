import xtc_model as xtc
from streams import Run, merge, streams

TABLE = [(0x1000 + entry) * 0x10001 for entry in range(xtc.PILOT_ENTRIES)]
PILOT = xtc.Word(valid=1, pilot=0b01)
START = xtc.Word(valid=1, sof=1, pilot=0b10)


def run(words):
    sequencer = xtc.PilotSequencer()
    return [sequencer.step(word, TABLE) for word in words + [xtc.IDLE] * 2]


def entries(words):
    delivered = run(words)
    return [TABLE.index(delivered[cycle + 2]) for cycle, word in enumerate(words) if word.valid and word.pilot]


def test_reference_two_cycles_after_word():
    delivered = run([xtc.IDLE, START, xtc.IDLE, xtc.IDLE, PILOT])
    assert delivered[3] == TABLE[0]
    assert delivered[6] == TABLE[1]


def test_start_of_frame_selects_entry_0():
    words = [PILOT] * 5 + [START, xtc.IDLE, PILOT, PILOT]
    assert entries(words) == [0, 1, 2, 3, 4, 0, 1, 2]


def test_wraps_from_255_to_0():
    words = [START] + [PILOT, xtc.IDLE] * 257
    assert entries(words) == list(range(256)) + [0, 1]


def test_start_of_frame_without_pilot():
    words = [START, PILOT, PILOT, xtc.Word(valid=1, sof=1), xtc.IDLE, PILOT, PILOT]
    assert entries(words) == [0, 1, 2, 0, 1]


def test_invalid_words_ignored():
    words = [START, PILOT._replace(valid=0), xtc.Word(sof=1), PILOT]
    assert entries(words) == [0, 1]


def test_block_delivers_entry_of_each_subcarrier():
    recorded = {index: [] for index in range(xtc.SUBCARRIERS)}
    run = Run([], control=0x1040)
    block = run.block
    for index in range(xtc.SUBCARRIERS):
        block.write(xtc.PILOT_WINDOW + 4 * index, 0x76543210 + 0x11111111 * index)

    for index, tile in enumerate(block.tiles):
        def spy(*arguments, _step=tile.step, _index=index, **options):
            recorded[_index].append((arguments[0], arguments[3]))
            return _step(*arguments, **options)
        tile.step = spy

    for line in merge(streams(120), [0] * 8, 120):
        block.step(*line)

    for index, samples in recorded.items():
        pilots = [cycle for cycle, (own, _) in enumerate(samples) if own.valid and own.pilot]
        assert len(pilots) == 7
        for number, cycle in enumerate(pilots):
            entry = 0x76543210 + 0x11111111 * number
            assert samples[cycle + 2][1] == (entry >> (4 * index)) & 0xF

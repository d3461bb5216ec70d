import random

import xtc_model as xtc

HELD = 3
BYPASSED = 5
ADAPT_CONTROL = 0x1001 | (2 << 4)


def seeded_block(rng):
    block = xtc.Block()
    for entry in range(xtc.PILOT_ENTRIES):
        block.write(xtc.PILOT_WINDOW + 4 * entry, rng.getrandbits(32))
    for tile in range(xtc.SUBCARRIERS):
        value = 0
        for index in range(xtc.COEFFICIENTS):
            value |= xtc.pack_coefficient((rng.randrange(-6, 7), rng.randrange(-6, 7))) << (12 * index)
        for part in range(4):
            block.write(xtc.STORE_WINDOW + 16 * tile + 4 * part, (value >> (32 * part)) & 0xFFFFFFFF)
    block.write(xtc.ADDRESS_COMMAND, xtc.COMMAND_LOAD)
    return block


def drive(block, rng, cycles, pilot_period=4):
    inputs = []
    outputs = []
    for cycle in range(cycles):
        data = rng.getrandbits(xtc.WORD_BITS * xtc.SUBCARRIERS)
        sof = 0xFF if cycle == 0 else 0
        pilot = 0x5555 if cycle % pilot_period == 0 else 0
        inputs.append(data)
        outputs.append(block.step(0xFF, sof, pilot, data))
    return inputs, [output for output in outputs if output.valid]


def field(data, subcarrier):
    return (data >> (xtc.WORD_BITS * subcarrier)) & ((1 << xtc.WORD_BITS) - 1)


def test_register_fields_and_byte_strobes():
    block = xtc.Block()
    assert block.read(xtc.ADDRESS_SUBCARRIER_CONTROL) == (0, xtc.OKAY)
    assert block.write(xtc.ADDRESS_SUBCARRIER_CONTROL, 0xFFFFFFFF) == xtc.OKAY
    assert block.read(xtc.ADDRESS_SUBCARRIER_CONTROL) == (0xFFFF, xtc.OKAY)
    block.write(xtc.ADDRESS_SUBCARRIER_CONTROL, 0x00001200, strobe=0b0010)
    assert block.read(xtc.ADDRESS_SUBCARRIER_CONTROL + 2)[0] == 0x12FF
    block.write(xtc.ADDRESS_SUBCARRIER_CONTROL, 0x56780034, strobe=0b1101)
    assert block.read(xtc.ADDRESS_SUBCARRIER_CONTROL)[0] == 0x1234
    assert block.read(xtc.ADDRESS_CONTROL)[0] == xtc.CONTROL_RESET


def test_core_reset_clears_the_masks():
    block = xtc.Block()
    block.write(xtc.ADDRESS_SUBCARRIER_CONTROL, 0xA55A)
    block.step(rst_n=0)
    block.step(rst_n=1)
    block.step(rst_n=1)
    assert block.read(xtc.ADDRESS_SUBCARRIER_CONTROL)[0] == 0


def test_tile_configuration():
    config = xtc.Config.from_control(ADAPT_CONTROL)
    assert config.for_tile(0, 2) == config
    assert config.for_tile(1 << 2, 2).adapt == 0
    assert config.for_tile(1 << 2, 1).adapt == 1
    assert config.for_tile(1 << 10, 2).bypass == 1
    assert config.for_tile(1 << 10, 3).bypass == 0
    bypassed = xtc.Config.from_control(ADAPT_CONTROL | 2)
    assert bypassed.for_tile(0, 6).bypass == 1
    assert bypassed.for_tile(0xFFFF, 6) == bypassed._replace(adapt=0)


def test_held_and_bypassed_tile_among_adapting_ones():
    rng = random.Random(11)
    block = seeded_block(rng)
    block.write(xtc.ADDRESS_CONTROL, ADAPT_CONTROL)
    block.write(xtc.ADDRESS_SUBCARRIER_CONTROL, (1 << HELD) | (1 << (8 + HELD)) | (1 << (8 + BYPASSED)))
    before = [list(tile.accumulators) for tile in block.tiles]
    inputs, outputs = drive(block, rng, 400)

    # held tile frozen, the others adapt, the bypassed one included
    for index, tile in enumerate(block.tiles):
        if index == HELD:
            assert tile.accumulators == before[index]
        else:
            assert tile.accumulators != before[index]

    # bypassed tiles give their own symbols in order, the others correct them
    assert len(outputs) > 300
    for subcarrier in range(xtc.SUBCARRIERS):
        sent = [field(data, subcarrier) for data in inputs[:len(outputs)]]
        received = [field(output.data, subcarrier) for output in outputs]
        if subcarrier in (HELD, BYPASSED):
            assert received == sent
        else:
            assert sum(a != b for a, b in zip(received, sent)) > len(sent) // 2


def test_zero_masks_give_release_one_behaviour():
    runs = []
    for masks in (None, 0):
        rng = random.Random(5)
        block = seeded_block(rng)
        block.write(xtc.ADDRESS_CONTROL, ADAPT_CONTROL)
        if masks is not None:
            block.write(xtc.ADDRESS_SUBCARRIER_CONTROL, 0xFFFF)
            block.write(xtc.ADDRESS_SUBCARRIER_CONTROL, masks)
        runs.append(drive(block, rng, 200)[1])
    assert runs[0] == runs[1]

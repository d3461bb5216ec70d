import xtc_model as xtc


def test_identity_and_reset_values():
    block = xtc.Block()
    assert block.read(xtc.ADDRESS_ID) == (0x58544301, xtc.OKAY)
    assert block.read(xtc.ADDRESS_CONTROL) == (0x1040, xtc.OKAY)
    assert block.read(xtc.ADDRESS_STATUS) == (0, xtc.OKAY)
    assert block.read(xtc.ADDRESS_COMMAND) == (0, xtc.OKAY)
    assert block.read(xtc.ADDRESS_SUBCARRIER_CONTROL) == (0, xtc.OKAY)
    assert block.read(0x001C) == (0, xtc.SLVERR)
    assert block.write(0x001C, 1) == xtc.SLVERR


def test_control_fields_and_byte_strobes():
    block = xtc.Block()
    block.write(xtc.ADDRESS_CONTROL, 0xFFFFFFFF)
    assert block.read(xtc.ADDRESS_CONTROL)[0] == 0x3F73
    block.write(xtc.ADDRESS_CONTROL, 0x00002500, strobe=0b0010)
    assert block.read(xtc.ADDRESS_CONTROL)[0] == 0x2573
    assert xtc.Config.from_control(0x2573) == xtc.Config(adapt=1, bypass=1, step=7, pilot_amp=37)


def test_window_needs_all_strobes():
    block = xtc.Block()
    assert block.write(xtc.PILOT_WINDOW + 8, 0x12345678, strobe=0b0111) == xtc.SLVERR
    assert block.read(xtc.PILOT_WINDOW + 8) == (0, xtc.OKAY)
    assert block.write(xtc.PILOT_WINDOW + 8, 0x12345678) == xtc.OKAY
    assert block.read(xtc.PILOT_WINDOW + 8) == (0x12345678, xtc.OKAY)
    assert block.pilot_table[2] == 0x12345678


def test_store_writes_through_holding_register():
    block = xtc.Block()
    word = 37
    base = xtc.STORE_WINDOW + 16 * word
    for part, value in enumerate((0x11111111, 0x22222222, 0x33333333)):
        block.write(base + 4 * part, value)
    assert block.store[word] == 0
    block.write(base + 12, 0x44444444)
    assert block.store[word] == 0x44444444_33333333_22222222_11111111
    assert block.read(base + 4) == (0x22222222, xtc.OKAY)

    # the holding register is not tied to an address
    block.write(xtc.STORE_WINDOW + 16 * 3 + 12, 0x55555555)
    assert block.store[3] == 0x55555555_33333333_22222222_11111111


def test_load_and_snapshot_commands():
    block = xtc.Block()
    coefficients = [[((tile + index) % 7 - 3, 2 - index) for index in range(8)] for tile in range(8)]
    for tile in range(8):
        value = 0
        for index, coefficient in enumerate(coefficients[tile]):
            value |= xtc.pack_coefficient(coefficient) << (12 * index)
        block.store[8 * 5 + tile] = value | (0xABCD << 100)
    assert block.write(xtc.ADDRESS_COMMAND, (5 << 8) | xtc.COMMAND_LOAD) == xtc.OKAY
    assert [tile.coefficients() for tile in block.tiles] == coefficients

    assert block.write(xtc.ADDRESS_COMMAND, (9 << 8) | xtc.COMMAND_SNAPSHOT) == xtc.OKAY
    assert block.store[8 * 9:8 * 10] == [value & ((1 << 96) - 1) for value in block.store[8 * 5:8 * 6]]
    assert block.write(xtc.ADDRESS_COMMAND, 3) == xtc.SLVERR


def test_status_clears_by_writing_one():
    block = xtc.Block()
    block.overflow = 1
    block.misalign = 1
    assert block.read(xtc.ADDRESS_STATUS)[0] == 0b0110
    block.write(xtc.ADDRESS_STATUS, 0b0100)
    assert block.read(xtc.ADDRESS_STATUS)[0] == 0b0010


def test_core_reset_clears_registers_but_not_memories():
    block = xtc.Block()
    block.write(xtc.ADDRESS_CONTROL, 0x0003)
    block.write(xtc.PILOT_WINDOW, 0xCAFE)
    block.write(xtc.STORE_WINDOW, 0x1234)
    block.store[8] = 0x3F
    block.write(xtc.ADDRESS_COMMAND, (1 << 8) | xtc.COMMAND_LOAD)
    block.step(rst_n=0)
    block.step(rst_n=1)
    block.step(rst_n=1)
    assert block.read(xtc.ADDRESS_CONTROL)[0] == 0x1040
    assert block.holding == 0
    assert block.pilot_table[0] == 0xCAFE
    assert block.tiles[0].coefficients()[0] == (0, 0)

import xtc_model as xtc

REFUSED = xtc.STATUS_REFUSED


def status(block):
    value, response = block.read(xtc.ADDRESS_STATUS)
    assert response == xtc.OKAY
    return value


def test_unknown_operations_are_refused_and_flagged():
    for operation in (0, 3):
        block = xtc.Block()
        block.store[8 * 2] = 0x123
        assert block.write(xtc.ADDRESS_COMMAND, (2 << 8) | operation) == xtc.SLVERR
        assert status(block) == REFUSED
        assert block.store[8 * 2] == 0x123
        assert block.tiles[0].coefficients() == [(0, 0)] * 8


def test_accepted_commands_leave_the_flag_clear():
    block = xtc.Block()
    assert block.write(xtc.ADDRESS_COMMAND, (1 << 8) | xtc.COMMAND_LOAD) == xtc.OKAY
    assert block.write(xtc.ADDRESS_COMMAND, (4 << 8) | xtc.COMMAND_SNAPSHOT) == xtc.OKAY
    assert status(block) == 0


def test_flag_is_sticky():
    block = xtc.Block()
    block.write(xtc.ADDRESS_COMMAND, 3)
    assert block.write(xtc.ADDRESS_COMMAND, xtc.COMMAND_LOAD) == xtc.OKAY
    for _ in range(5):
        block.step()
    assert status(block) & REFUSED
    assert status(block) & REFUSED


def test_write_one_clears_only_the_flags_it_names():
    block = xtc.Block()
    block.overflow = 1
    block.write(xtc.ADDRESS_COMMAND, 0)
    assert status(block) == REFUSED | xtc.STATUS_OVERFLOW
    block.write(xtc.ADDRESS_STATUS, 0xFFFFFFEF)
    assert status(block) == REFUSED
    block.overflow = 1
    block.write(xtc.ADDRESS_STATUS, REFUSED)
    assert status(block) == xtc.STATUS_OVERFLOW


def test_status_write_ignores_strobes():
    block = xtc.Block()
    block.write(xtc.ADDRESS_COMMAND, 0)
    block.write(xtc.ADDRESS_STATUS, REFUSED, strobe=0)
    assert status(block) == 0


def test_core_reset_clears_the_flag():
    block = xtc.Block()
    block.write(xtc.ADDRESS_COMMAND, 3)
    block.step(rst_n=0)
    block.step(rst_n=1)
    block.step(rst_n=1)
    assert status(block) == 0

    # a refusal straight after the reset is flagged again
    assert block.write(xtc.ADDRESS_COMMAND, 3) == xtc.SLVERR
    assert status(block) == REFUSED


def test_read_ahead_of_a_refused_write_sees_the_flag_clear():
    block = xtc.Block()
    assert status(block) == 0
    assert block.write(xtc.ADDRESS_COMMAND, 3) == xtc.SLVERR
    assert status(block) == REFUSED

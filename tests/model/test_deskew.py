import pytest

import xtc_model as xtc
from streams import FRAME, Run, merge, stream, streams

ALIGNED = xtc.STATUS_ALIGNED
OVERFLOW = xtc.STATUS_OVERFLOW
MISALIGN = xtc.STATUS_MISALIGN


def check_paired(run, cycles):
    for cycle in cycles:
        assert run.outputs[cycle].valid == 0xFF, cycle
        positions = run.positions(cycle)
        assert len(set(positions)) == 1, (cycle, positions)


def test_skew_0_latency_10():
    run = Run(merge(streams(100), [0] * 8, 120))
    valid = run.valid_cycles()

    # the start-of-frame word is at the inputs before edge 4
    assert valid == list(range(13, 109))
    assert run.outputs[13].sof == 0xFF
    assert run.outputs[13].pilot == 0x5555
    assert run.positions(13) == [8] * 8
    check_paired(run, valid)
    assert all(not output.valid or output.valid == 0xFF for output in run.outputs)
    assert run.status[-1] == ALIGNED


@pytest.mark.parametrize("skews", [
    [0] * 7 + [63],
    [63] + [0] * 7,
    [63, 10, 0, 40, 5, 62, 1, 33],
])
def test_skew_63_aligns(skews):
    run = Run(merge(streams(600), skews, 700))
    valid = run.valid_cycles()

    # latency of the last subcarrier is still 10 cycles
    assert valid[0] == 4 + 63 + 9
    assert run.outputs[valid[0]].sof == 0xFF
    assert len(valid) == 600 - 4
    check_paired(run, valid)
    second_frame = valid[0] + FRAME
    assert run.outputs[second_frame].sof == 0xFF
    assert max(max(counts) for counts in run.counts) == xtc.FIFO_LIMIT
    assert not run.flags(len(run.status) - 1, OVERFLOW | MISALIGN)


def test_skew_64_overflows_at_second_frame():
    run = Run(merge(streams(700), [0] + [64] * 7, 800))
    first_overflow = 4 + 64
    second_overflow = first_overflow + FRAME

    # the early FIFO fills to 63 words and is emptied without a flag
    assert run.counts[first_overflow - 1][0] == xtc.FIFO_LIMIT
    assert run.counts[first_overflow][0] == 0
    assert not run.flags(second_overflow - 1, OVERFLOW)
    assert run.status[second_overflow] & OVERFLOW
    assert run.valid_cycles() == []
    assert not run.flags(len(run.status) - 1, ALIGNED)


def test_fifo_flushed_before_first_alignment():
    skews = [6, 7, 8, 0, 9, 10, 7, 6]
    resets = range(90, 105)
    run = Run(merge(streams(500, first_sof=100), skews, 520), resets=resets)

    # subcarrier 3 lost its start-of-frame in reset, the others overflow once
    assert not run.flags(len(run.status) - 1, OVERFLOW | MISALIGN)
    valid = run.valid_cycles()
    assert valid[0] == 100 + FRAME + 10 + 9
    assert run.outputs[valid[0]].sof == 0xFF
    check_paired(run, valid)


def test_reset_port_cycles():
    r, q = 50, 60
    run = Run(merge(streams(260), [0] * 8, 260), resets=range(r, q))
    valid = run.valid_cycles()

    # words taken before r leave after r and r + 1, then nothing until the next frame
    assert r in valid and r + 1 in valid
    assert [cycle for cycle in valid if r + 2 <= cycle < 4 + FRAME + 9] == []
    assert valid[valid.index(r + 1) + 1] == 4 + FRAME + 9


@pytest.mark.parametrize("sof_cycle, aligned", [(60, False), (61, True)])
def test_first_symbol_taken_after_reset(sof_cycle, aligned):
    run = Run(merge(streams(120, first_sof=sof_cycle), [0] * 8, 120), resets=range(50, 60))
    valid = run.valid_cycles()
    if aligned:
        assert valid[0] == sof_cycle + 9
        assert run.outputs[valid[0]].sof == 0xFF
    else:
        assert valid == []


def slip_run(slip, cycles=520):
    words = streams(cycles)
    words[3] = stream(3, cycles, slip_at=60, slip=slip)
    return Run(merge(words, [0, 0, 0, 10, 0, 0, 0, 0], cycles))


def test_slip_caught_at_pilot():
    run = slip_run(10)
    valid = run.valid_cycles()

    # subcarrier 3 skips ten symbols, so its pilot of stream cycle 68 comes at 63
    mismatch = 63 + 10
    last_before = mismatch - 1 + 9
    assert valid[:valid.index(last_before) + 1] == list(range(14 + 9, last_before + 1))
    assert run.positions(last_before)[3] == run.positions(last_before)[0] + 10
    assert not run.status[mismatch + 1] & MISALIGN
    assert run.status[mismatch + 2] & MISALIGN
    assert not run.status[mismatch + 2] & ALIGNED

    # realigned at the next frame, with subcarrier 3 now five cycles late
    resumed = valid[valid.index(last_before) + 1]
    assert resumed == 4 + FRAME + 5 + 9
    assert run.outputs[resumed].sof == 0xFF
    check_paired(run, valid[valid.index(resumed):])


def test_slip_caught_at_start_of_frame():
    run = slip_run(32)
    valid = run.valid_cycles()

    # pilots still coincide, so every word up to the frame is output
    mismatch = 4 + FRAME - 16 + 10
    assert valid[:valid.index(mismatch + 8) + 1] == list(range(14 + 9, mismatch + 9))
    assert run.status[mismatch + 2] & MISALIGN
    assert not run.status[mismatch + 1] & MISALIGN


def test_slip_caught_by_pilot_lane():
    run = slip_run(-1)
    assert run.flags(len(run.status) - 1, MISALIGN)
    mismatch = 68 + 10
    assert run.status[mismatch + 2] & MISALIGN
    assert not run.status[mismatch + 1] & MISALIGN


@pytest.mark.parametrize("gap, overflow", [(63, False), (64, True)])
def test_overflow_while_aligned(gap, overflow):
    words = streams(400)
    words[2] = words[2][:100] + [xtc.IDLE] * gap + words[2][100:]
    run = Run(merge(words, [0] * 8, 500))
    assert bool(run.status[-1] & OVERFLOW) == overflow
    if not overflow:
        check_paired(run, run.valid_cycles())


def test_dual_pilot_count():
    words = streams(100)
    for subcarrier in range(8):
        for cycle in (20, 21, 40):
            words[subcarrier][cycle] = words[subcarrier][cycle]._replace(pilot=0b11)
    run = Run(merge(words, [0] * 8, 120))
    assert run.block.read(xtc.ADDRESS_DUAL_PILOT_COUNT) == (3, xtc.OKAY)
    run.block.write(xtc.ADDRESS_DUAL_PILOT_COUNT, 0)
    assert run.block.read(xtc.ADDRESS_DUAL_PILOT_COUNT) == (0, xtc.OKAY)

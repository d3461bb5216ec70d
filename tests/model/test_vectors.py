import subprocess
import sys
from pathlib import Path

import pytest

import xtc_model as xtc

CASES = Path(__file__).resolve().parents[1] / "cases" / "model"
FILES = ("setup.hex", "stimulus.hex", "expected.hex")


def lines(name):
    return (CASES / name).read_text().split()


def test_generator_reproduces_committed_files(tmp_path):
    subprocess.run([sys.executable, str(CASES / "generate.py"), "--output", str(tmp_path)],
                   check=True, capture_output=True)
    for name in FILES:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def test_file_formats():
    setup = lines("setup.hex")
    assert len(setup) == 256 + 1 + 64
    assert all(len(line) == 8 for line in setup[:257])
    assert all(len(line) == 3 for line in setup[257:])
    assert all(len(line) == 104 for line in lines("stimulus.hex"))
    assert all(len(line) == 102 for line in lines("expected.hex"))


@pytest.fixture(scope="module")
def replay():
    setup = [int(line, 16) for line in lines("setup.hex")]
    block = xtc.Block()
    for index, entry in enumerate(setup[:256]):
        block.write(xtc.PILOT_WINDOW + 4 * index, entry)
    for tile in range(8):
        value = 0
        for index in range(8):
            value |= setup[257 + 8 * tile + index] << (12 * index)
        for part in range(4):
            block.write(xtc.STORE_WINDOW + 16 * tile + 4 * part, (value >> (32 * part)) & 0xFFFFFFFF)
    block.write(xtc.ADDRESS_COMMAND, xtc.COMMAND_LOAD)
    block.write(xtc.ADDRESS_CONTROL, setup[256])

    outputs = []
    for line in lines("stimulus.hex"):
        value = int(line, 16)
        outputs.append(block.step(value >> 408, (value >> 400) & 0xFF, (value >> 384) & 0xFFFF,
                                  value & ((1 << 384) - 1)))
    return block, setup, outputs


def test_replay_matches_expected(replay):
    block, _, outputs = replay
    assert all(output.valid in (0, 0xFF) for output in outputs)
    produced = [f"{output.sof:02x}{output.pilot:04x}{output.data:096x}" for output in outputs if output.valid]
    assert produced == lines("expected.hex")
    assert block.status == xtc.STATUS_ALIGNED


def test_stimulus_content():
    stimulus = [int(line, 16) for line in lines("stimulus.hex")]
    valid = [value >> 408 for value in stimulus]
    assert len(stimulus) >= 2000
    assert set(valid) == {0, 0xFF}
    starts = [cycle for subcarrier in range(8) for cycle, value in enumerate(stimulus)
              if (value >> (400 + subcarrier)) & 1]
    assert 0 < max(starts) - min(starts) < 63
    assert len(starts) == 8


def test_adaptation_reduces_pilot_error(replay):
    _, setup, _ = replay
    table = setup[:256]
    errors = []
    entry = 0
    for line in lines("expected.hex"):
        value = int(line, 16)
        pilot = (value >> 384) & 0xFFFF
        if not pilot:
            continue
        if value >> 400:
            entry = 0
        lane = 0 if pilot & 1 else 1
        total = 0
        for subcarrier in range(8):
            symbol = xtc.lane_symbol(value >> (48 * subcarrier), lane)
            bits = (table[entry] >> (4 * subcarrier)) & 0xF
            amplitude = (setup[256] >> 8) & 0x3F
            for part in range(4):
                reference = -amplitude if (bits >> part) & 1 else amplitude
                total += abs(symbol[part // 2][part % 2] - reference)
        errors.append(total)
        entry += 1
    assert len(errors) > 100
    assert sum(errors[-20:]) < 0.75 * sum(errors[:20])

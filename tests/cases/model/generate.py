#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import xtc_model as xtc

SEED = 1
ACTIVE_CYCLES = 1984
DRAIN_CYCLES = 16
MAX_SKEW = 6

# stream layout, in symbols of each subcarrier's own stream
PILOT_SPACING = 32
FRAME_PILOTS = 256
SOF_CYCLE = 24
PILOT_LANE = 1
AMPLITUDE = 16

CONTROL = 0x1021

# leakage into polarization p from the neighbor's polarization q, in units of 2^-7
LEAKAGE_LOW = (((5, -3), (-2, 1)),
               ((1, 2), (4, 3)))
LEAKAGE_HIGH = (((-4, 2), (2, -1)),
                ((-1, -3), (-5, -2)))


def qpsk(signs, jitter):
    return tuple((AMPLITUDE * signs[2 * p] + jitter[2 * p], AMPLITUDE * signs[2 * p + 1] + jitter[2 * p + 1])
                 for p in range(2))


def reference_signs(entry, subcarrier):
    bits = (entry >> (4 * subcarrier)) & 0xF
    return [-1 if (bits >> bit) & 1 else 1 for bit in range(4)]


def leak(own, low, high):
    received = []
    for p in range(2):
        total = (128 * own[p][0], 128 * own[p][1])
        for q in range(2):
            for leakage, neighbor in ((LEAKAGE_LOW, low), (LEAKAGE_HIGH, high)):
                if neighbor is None:
                    continue
                term = xtc.multiply(leakage[p][q], neighbor[q])
                total = (total[0] + term[0], total[1] + term[1])
        received.append((xtc.sat6(xtc.rnd(total[0], 7)), xtc.sat6(xtc.rnd(total[1], 7))))
    return tuple(received)


def build(rng):
    pilot_table = [rng.getrandbits(32) for _ in range(xtc.PILOT_ENTRIES)]
    seeds = []
    for _ in range(xtc.SUBCARRIERS * xtc.COEFFICIENTS):
        seeds.append((rng.choice((-3, -2, -1, 1, 2, 3)), rng.choice((-3, -2, -1, 1, 2, 3))))
    skews = [rng.randrange(MAX_SKEW + 1) for _ in range(xtc.SUBCARRIERS)]

    # transmitted symbols, from the earliest one that any skew brings into the file
    first_symbol = -xtc.LANES * MAX_SKEW
    symbols = xtc.LANES * ACTIVE_CYCLES - first_symbol
    sof_symbol = xtc.LANES * SOF_CYCLE + PILOT_LANE
    transmitted = [[None] * symbols for _ in range(xtc.SUBCARRIERS)]
    pilots = [None] * symbols
    for offset in range(symbols):
        distance = first_symbol + offset - sof_symbol
        if distance % PILOT_SPACING == 0:
            pilots[offset] = (distance // PILOT_SPACING) % FRAME_PILOTS
        for subcarrier in range(xtc.SUBCARRIERS):
            if pilots[offset] is None:
                signs = [rng.choice((-1, 1)) for _ in range(4)]
            else:
                signs = reference_signs(pilot_table[pilots[offset]], subcarrier)
            jitter = [rng.choice((-1, 0, 0, 1)) for _ in range(4)]
            transmitted[subcarrier][offset] = qpsk(signs, jitter)

    # crosstalk from both neighbors
    received = [[None] * symbols for _ in range(xtc.SUBCARRIERS)]
    for subcarrier in range(xtc.SUBCARRIERS):
        for offset in range(symbols):
            low = transmitted[subcarrier - 1][offset] if subcarrier > 0 else None
            high = transmitted[subcarrier + 1][offset] if subcarrier < xtc.SUBCARRIERS - 1 else None
            received[subcarrier][offset] = leak(transmitted[subcarrier][offset], low, high)

    # every subcarrier valid in every active cycle, each delayed by its own skew
    stimulus = []
    for cycle in range(ACTIVE_CYCLES):
        valid = sof = pilot = data = 0
        for subcarrier, skew in enumerate(skews):
            offset = xtc.LANES * (cycle - skew) - first_symbol
            lanes = range(offset, offset + xtc.LANES)
            valid |= 1 << subcarrier
            for lane, position in enumerate(lanes):
                if pilots[position] is not None:
                    pilot |= 1 << (xtc.LANES * subcarrier + lane)
                    if pilots[position] == 0:
                        sof |= 1 << subcarrier
            word = xtc.pack_word([received[subcarrier][position] for position in lanes])
            data |= word << (xtc.WORD_BITS * subcarrier)
        stimulus.append((valid, sof, pilot, data))
    stimulus += [(0, 0, 0, 0)] * DRAIN_CYCLES
    return pilot_table, seeds, stimulus


def configure(block, pilot_table, seeds):
    for index, entry in enumerate(pilot_table):
        assert block.write(xtc.PILOT_WINDOW + 4 * index, entry) == xtc.OKAY
    for tile in range(xtc.SUBCARRIERS):
        value = 0
        for index in range(xtc.COEFFICIENTS):
            value |= xtc.pack_coefficient(seeds[xtc.COEFFICIENTS * tile + index]) << (12 * index)
        for part in range(4):
            address = xtc.STORE_WINDOW + 16 * tile + 4 * part
            assert block.write(address, (value >> (32 * part)) & 0xFFFFFFFF) == xtc.OKAY
    assert block.write(xtc.ADDRESS_COMMAND, xtc.COMMAND_LOAD) == xtc.OKAY
    assert block.write(xtc.ADDRESS_CONTROL, CONTROL) == xtc.OKAY


def expected_lines(block, stimulus):
    lines = []
    for valid, sof, pilot, data in stimulus:
        output = block.step(valid, sof, pilot, data)
        assert output.valid in (0, 0xFF), "partial sym_out_valid"
        if output.valid:
            lines.append(f"{output.sof:02x}{output.pilot:04x}{output.data:096x}")
    return lines


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=Path(__file__).resolve().parent)
    arguments = parser.parse_args()

    rng = random.Random(SEED)
    pilot_table, seeds, stimulus = build(rng)

    block = xtc.Block()
    configure(block, pilot_table, seeds)
    expected = expected_lines(block, stimulus)

    setup = [f"{entry:08x}" for entry in pilot_table]
    setup.append(f"{CONTROL:08x}")
    setup += [f"{xtc.pack_coefficient(seed):03x}" for seed in seeds]

    arguments.output.mkdir(parents=True, exist_ok=True)
    write_lines(arguments.output / "setup.hex", setup)
    write_lines(arguments.output / "stimulus.hex",
                [f"{valid:02x}{sof:02x}{pilot:04x}{data:096x}" for valid, sof, pilot, data in stimulus])
    write_lines(arguments.output / "expected.hex", expected)
    print(f"{len(stimulus)} stimulus cycles, {len(expected)} output words")


if __name__ == "__main__":
    main()

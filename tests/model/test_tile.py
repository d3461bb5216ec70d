import random
from fractions import Fraction

import pytest

import xtc_model as xtc
from test_arithmetic import nearest_away

ZERO = ((0, 0), (0, 0))
ADAPT = xtc.Config(adapt=1, bypass=0, step=0, pilot_amp=63)


def word(lane0=ZERO, lane1=ZERO, pilot=0, sof=0):
    return xtc.Word(1, sof, pilot, xtc.pack_word([lane0, lane1]))


def load(index, coefficient):
    return xtc.CoefficientRequest(read=0, index=index, data=xtc.pack_coefficient(coefficient))


def read(index):
    return xtc.CoefficientRequest(read=1, index=index)


def run(schedule, cycles, config=ADAPT, tile=None):
    tile = tile or xtc.Tile()
    outputs = []
    accumulators = []
    for edge in range(cycles):
        inputs = dict(schedule.get(edge, {}))
        inputs.setdefault("config", config)
        outputs.append(tile.step(**inputs))
        accumulators.append(list(tile.accumulators))
    return outputs, accumulators


def put(schedule, edge, **inputs):
    schedule.setdefault(edge, {}).update(inputs)


def pilot(schedule, edge, own, lo_data=0, hi_data=0, reference=0):
    put(schedule, edge, own=own, lo_data=lo_data, hi_data=hi_data)
    put(schedule, edge + 2, pilot_ref=reference)


def symbol_x(output, lane=0):
    return xtc.lane_symbol(output.data, lane)[0]


def clamp(value):
    return max(-32, min(31, value))


def corrected(own, low, high, coefficients):
    result = []
    for p in range(2):
        real = Fraction(own[p][0])
        imaginary = Fraction(own[p][1])
        for q in range(2):
            for coefficient, x in ((coefficients[2 * p + q], low[q]), (coefficients[4 + 2 * p + q], high[q])):
                real -= Fraction(coefficient[0] * x[0] - coefficient[1] * x[1], 128)
                imaginary -= Fraction(coefficient[0] * x[1] + coefficient[1] * x[0], 128)
        result.append((clamp(nearest_away(real)), clamp(nearest_away(imaginary))))
    return tuple(result)


def increments(y, low, high, reference, amplitude, k):
    errors = []
    for p in range(2):
        sign_i = -1 if (reference >> (2 * p)) & 1 else 1
        sign_q = -1 if (reference >> (2 * p + 1)) & 1 else 1
        errors.append((y[p][0] - amplitude * sign_i, y[p][1] - amplitude * sign_q))
    result = []
    for index in range(8):
        neighbor = (low, high)[index // 4][index % 2]
        error = errors[(index // 2) % 2]
        product = (error[0] * neighbor[0] + error[1] * neighbor[1], error[1] * neighbor[0] - error[0] * neighbor[1])
        result.append(tuple(nearest_away(Fraction(part) * Fraction(2) ** (5 - k)) for part in product))
    return result


def random_symbol(rng, limit=32):
    return tuple((rng.randrange(-limit, limit), rng.randrange(-limit, limit)) for _ in range(2))


# datapath

def test_latency_is_six_cycles():
    schedule = {}
    own = word(((5, -7), (3, 2)), ((-1, 0), (31, -32)))
    put(schedule, 3, own=own)
    outputs, _ = run(schedule, 12)
    assert [output.valid for output in outputs] == [0] * 8 + [1] + [0] * 3
    assert outputs[8].data == own.data


@pytest.mark.parametrize("limit", [8, 32])
def test_correction_matches_formula(limit):
    rng = random.Random(limit)
    coefficients = [(rng.randrange(-32, 32), rng.randrange(-32, 32)) for _ in range(8)]
    schedule = {}
    for index, coefficient in enumerate(coefficients):
        put(schedule, index, coef=load(index, coefficient))
    cases = {}
    for edge in range(10, 60):
        own, low, high = ([random_symbol(rng, limit) for _ in range(2)] for _ in range(3))
        put(schedule, edge, own=word(*own), lo_data=xtc.pack_word(low), hi_data=xtc.pack_word(high))
        cases[edge] = [corrected(own[lane], low[lane], high[lane], coefficients) for lane in range(2)]
    outputs, _ = run(schedule, 66, config=xtc.Config())
    for edge, expected in cases.items():
        output = outputs[edge + 5]
        assert output.valid
        assert [xtc.lane_symbol(output.data, lane) for lane in range(2)] == expected


def test_output_saturates():
    schedule = {0: {"coef": load(0, (31, 0))}}
    put(schedule, 2, own=word(((31, -32), ZERO[1])), lo_data=xtc.pack_word([((-32, 31), (0, 0))] * 2))
    put(schedule, 3, own=word(((-32, 31), ZERO[1])), lo_data=xtc.pack_word([((31, -32), (0, 0))] * 2))
    outputs, _ = run(schedule, 9, config=xtc.Config())
    assert symbol_x(outputs[7]) == (31, -32)
    assert symbol_x(outputs[8]) == (-32, 31)


def test_bypass_outputs_own_symbols_and_still_adapts():
    low = ((20, -9), (3, 14))
    own = word(((6, 1), (-4, 2)))
    schedules = []
    for bypass in (0, 1):
        schedule = {0: {"coef": load(0, (12, -5))}}
        pilot(schedule, 2, own._replace(pilot=1), lo_data=xtc.pack_word([low, low]), reference=0b0110)
        schedules.append(run(schedule, 14, config=ADAPT._replace(bypass=bypass)))
    (normal, normal_accumulators), (bypassed, bypassed_accumulators) = schedules
    assert bypassed[7].data == own.data
    assert normal[7].data != own.data
    assert normal_accumulators[-1] == bypassed_accumulators[-1] != normal_accumulators[0]


# lms

@pytest.mark.parametrize("k", range(4, 12))
def test_step_size(k):
    own = ((5, -3), (-20, 9))
    low = ((7, 2), (-13, 30))
    high = ((-31, 17), (8, -8))
    reference = 0b1001
    schedule = {}
    pilot(schedule, 0, word(own, pilot=1), xtc.pack_word([low, ZERO]), xtc.pack_word([high, ZERO]), reference)
    config = xtc.Config(adapt=1, step=k - 4, pilot_amp=16)
    _, accumulators = run(schedule, 11, config=config)
    y = corrected(own, low, high, [(0, 0)] * 8)
    assert accumulators[8] == [(0, 0)] * 8
    assert accumulators[9] == increments(y, low, high, reference, 16, k)


def test_accumulator_saturates():
    schedule = {}
    own = word(pilot=1)
    low = xtc.pack_word([((31, 0), (0, 0))] * 2)
    for edge in range(0, 40, 9):
        pilot(schedule, edge, own, lo_data=low)
    _, accumulators = run(schedule, 50)
    assert accumulators[-1][0] == (-8192, -8192)
    assert accumulators[-1][2] == (-8192, -8192)


PROBE = {"own": word(), "lo_data": xtc.pack_word([((31, 0), (0, 0))] * 2)}
PILOT = {"own": word(pilot=1), "lo_data": PROBE["lo_data"]}


def probe_outputs(schedule, edges, cycles):
    for edge in edges:
        put(schedule, edge, **PROBE)
    outputs, accumulators = run(schedule, cycles)
    return {edge: symbol_x(outputs[edge + 5]) for edge in edges}, accumulators


def test_update_lands_at_n_plus_9():
    n = 2
    schedule = {}
    pilot(schedule, n, **PILOT)
    probes, accumulators = probe_outputs(schedule, range(n + 1, n + 13), n + 20)

    # error -63-63j against a neighbor of 31, step 2^-4
    assert accumulators[n + 8][0] == (0, 0)
    assert accumulators[n + 9][0] == (-3906, -3906)
    for edge, value in probes.items():
        assert value == ((4, 4) if edge >= n + 10 else (0, 0)), edge


def test_consecutive_pilots_use_old_coefficients():
    n = 2
    schedule = {}
    pilot(schedule, n, **PILOT)
    pilot(schedule, n + 1, **PILOT)
    probes, accumulators = probe_outputs(schedule, range(n + 2, n + 14), n + 20)
    assert accumulators[n + 9][0] == (-3906, -3906)
    assert accumulators[n + 10][0] == (-7812, -7812)
    expected = {n + 10: (4, 4), n + 11: (8, 8)}
    for edge, value in probes.items():
        assert value == expected.get(edge, (0, 0) if edge < n + 10 else (8, 8)), edge


def test_pilot_at_n_plus_10_sees_first_update():
    outcomes = {}
    for gap in (9, 10):
        schedule = {}
        pilot(schedule, 0, **PILOT)
        pilot(schedule, gap, **PILOT)
        _, accumulators = run(schedule, gap + 12)
        outcomes[gap] = accumulators[-1][0]

    # at 9 the second error is still -63, at 10 it is 4 - 63 = -59
    assert outcomes[9] == (-7812, -7812)
    assert outcomes[10] == (-3906 - 3658, -3906 - 3658)


@pytest.mark.parametrize("flags, lane", [(0b01, 0), (0b10, 1), (0b11, 0)])
def test_pilot_lane(flags, lane):
    low = [((9, -4), (0, 0)), ((-30, 11), (0, 0))]
    schedule = {}
    pilot(schedule, 0, word(pilot=flags), lo_data=xtc.pack_word(low))
    _, accumulators = run(schedule, 10)
    y = corrected(ZERO, low[lane], ZERO, [(0, 0)] * 8)
    assert accumulators[9] == increments(y, low[lane], ZERO, 0, 63, 4)


def test_no_update_without_adapt_or_valid():
    schedule = {}
    pilot(schedule, 0, **PILOT)
    _, accumulators = run(schedule, 12, config=ADAPT._replace(adapt=0))
    assert accumulators[-1] == [(0, 0)] * 8

    schedule = {}
    pilot(schedule, 0, own=PILOT["own"]._replace(valid=0), lo_data=PILOT["lo_data"])
    _, accumulators = run(schedule, 12)
    assert accumulators[-1] == [(0, 0)] * 8


# coefficient load, snapshot and read-back

def test_load_timing():
    s = 5
    schedule = {s: {"coef": load(0, (-15, -15))}}
    probes, accumulators = probe_outputs(schedule, range(s - 2, s + 5), s + 12)
    assert accumulators[s][0] == (0, 0)
    assert accumulators[s + 1][0] == (-3840, -3840)
    for edge, value in probes.items():
        assert value == ((4, 4) if edge >= s + 2 else (0, 0)), edge


@pytest.mark.parametrize("offset", range(0, 9))
def test_load_drops_updates_of_earlier_pilots(offset):
    n = 3
    schedule = {}
    pilot(schedule, n, **PILOT)
    put(schedule, n + offset, coef=load(0, (5, -6)))
    _, accumulators = run(schedule, n + 12)
    assert accumulators[-1][0] == (1280, -1536)
    assert accumulators[-1][2] == (-3906, -3906)


def test_load_keeps_update_of_later_pilot():
    s = 4
    schedule = {s: {"coef": load(0, (-15, -15))}}
    pilot(schedule, s + 1, **PILOT)
    _, accumulators = run(schedule, s + 12)

    # the pilot was multiplied by the old coefficient, so its error is -63
    assert accumulators[s + 9][0] == (-3840, -3840)
    assert accumulators[s + 10][0] == (-3840 - 3906, -3840 - 3906)


def test_snapshot_takes_coefficients_in_use():
    s = 10
    schedule = {
        s - 1: {"coef": load(4, (7, -2))},
        s: {"coef": load(5, (-9, 3)), "coef_snap": 1},
        s + 2: {"coef": read(4)},
        s + 3: {"coef": read(5)},
        s + 4: {"coef": read(0)},
        s + 5: {"coef": read(1)},
    }
    pilot(schedule, s - 9, **PILOT)
    put(schedule, s - 8, own=word(pilot=1), lo_data=xtc.pack_word([((0, 0), (31, 0))] * 2))
    outputs, _ = run(schedule, s + 10)

    # loads and updates landing by the strobe edge are in, later ones are not
    returned = [(edge, output.coef_data) for edge, output in enumerate(outputs) if output.coef_valid]
    assert returned == [
        (s + 4, xtc.pack_coefficient((7, -2))),
        (s + 5, xtc.pack_coefficient((0, 0))),
        (s + 6, xtc.pack_coefficient((-15, -15))),
        (s + 7, xtc.pack_coefficient((0, 0))),
    ]


def test_read_with_snapshot_returns_previous_snapshot():
    schedule = {
        0: {"coef": load(3, (2, 2))},
        2: {"coef_snap": 1},
        3: {"coef": load(3, (-4, 9))},
        5: {"coef": read(3), "coef_snap": 1},
        6: {"coef": read(3)},
    }
    outputs, _ = run(schedule, 10)
    assert [output.coef_valid for output in outputs] == [0] * 7 + [1, 1, 0]
    assert outputs[7].coef_data == xtc.pack_coefficient((2, 2))
    assert outputs[8].coef_data == xtc.pack_coefficient((-4, 9))


# reset

def test_reset_is_registered_once_in_the_tile():
    schedule = {0: {"coef": load(1, (3, 3))}}
    for edge in range(2, 12):
        put(schedule, edge, own=word(((edge, 0), (0, 0))))
    put(schedule, 8, rst_n=0)
    outputs, accumulators = run(schedule, 16)
    assert accumulators[8][1] == (768, 768)
    assert accumulators[9][1] == (0, 0)

    # the clearing edge empties the pipeline and takes no word
    assert [output.valid for output in outputs] == [0] * 7 + [1, 1] + [0] * 6 + [1]
    assert symbol_x(outputs[15]) == (10, 0)

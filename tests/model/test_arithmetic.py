from fractions import Fraction

import pytest

import xtc_model as xtc


def nearest_away(value):
    magnitude = abs(value)
    whole = int(magnitude)
    if magnitude - whole >= Fraction(1, 2):
        whole += 1
    return whole if value >= 0 else -whole


@pytest.mark.parametrize("value, shift, expected", [
    (1, 1, 1), (-1, 1, -1), (3, 1, 2), (-3, 1, -2),
    (5, 2, 1), (6, 2, 2), (-6, 2, -2), (-5, 2, -1), (-7, 2, -2),
    (63, 7, 0), (64, 7, 1), (-63, 7, 0), (-64, 7, -1), (192, 7, 2), (-192, 7, -2),
    (127, 8, 0), (128, 8, 1), (-128, 8, -1), (-129, 8, -1), (-384, 8, -2),
    (0, 7, 0), (17, 0, 17), (-17, 0, -17),
])
def test_rounding_ties_away_from_zero(value, shift, expected):
    assert xtc.rnd(value, shift) == expected


def test_rounding_matches_exact_division():
    for shift in range(0, 10):
        for value in range(-3000, 3001):
            assert xtc.rnd(value, shift) == nearest_away(Fraction(value, 2 ** shift))


def test_saturation_limits():
    assert [xtc.sat6(value) for value in (-100, -33, -32, 0, 31, 32, 100)] == [-32, -32, -32, 0, 31, 31, 31]
    assert [xtc.sat14(value) for value in (-9000, -8193, -8192, 8191, 8192)] == [-8192, -8192, -8192, 8191, 8191]


@pytest.mark.parametrize("accumulator, coefficient", [
    ((0, 0), (0, 0)), ((127, -127), (0, 0)), ((128, -128), (1, -1)),
    ((384, -384), (2, -2)), ((8191, -8192), (31, -32)), ((7936, 7935), (31, 31)),
    ((-8064, -8065), (-32, -32)),
])
def test_coefficient_from_accumulator(accumulator, coefficient):
    assert xtc.coefficient_of(accumulator) == coefficient


@pytest.mark.parametrize("k", range(4, 12))
def test_step_scaling(k):
    for product in range(-5000, 5001, 7):
        assert xtc.lms_scale(product, k) == nearest_away(Fraction(product) * Fraction(2) ** (5 - k))


def test_symbol_packing():
    symbol = ((-32, 31), (1, -1))
    value = xtc.pack_symbol(symbol)
    assert value & 0x3F == 0x20
    assert (value >> 6) & 0x3F == 0x1F
    assert (value >> 12) & 0x3F == 0x01
    assert (value >> 18) & 0x3F == 0x3F
    assert xtc.unpack_symbol(value) == symbol


def test_coefficient_packing():
    assert xtc.pack_coefficient((-1, 2)) == 0x0BF
    assert xtc.unpack_coefficient(0x0BF) == (-1, 2)
    assert xtc.unpack_coefficient(0x820) == (-32, -32)

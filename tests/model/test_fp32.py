# Lane arithmetic against the host's double-precision FMA

import math
import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

import numpy
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import fp32  # noqa: E402

CANONICAL_NAN = 0x7FC00000
CORNERS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, 0x00800001,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF, 0x3F7FFFFF, 0x7F7FFFFF, 0xFF7FFFFF,
    0x7F000000, 0x1F800000, 0x5F800000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFF800001,
    0x7F800001, 0x33800000, 0xB3800000,
]


def bits_to_float(bits):
    return struct.unpack(">f", struct.pack(">I", bits))[0]


def float_to_bits(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def flushed(bits):
    if (bits >> 23) & 0xFF == 0:
        return bits & 0x80000000
    return bits


def host_fma(a, b, c):
    # math.fma where the host has it, else a product that is exact in binary64 and one addition
    if hasattr(math, "fma"):
        try:
            return math.fma(a, b, c)
        except ValueError:
            return math.nan
    with numpy.errstate(invalid="ignore"):
        return float(numpy.float64(a) * numpy.float64(b) + numpy.float64(c))


def reference(a_bits, b_bits, c_bits):
    a = bits_to_float(flushed(a_bits))
    b = bits_to_float(flushed(b_bits))
    c = bits_to_float(flushed(c_bits))
    if math.isnan(a) or math.isnan(b) or math.isnan(c):
        return CANONICAL_NAN
    result = host_fma(a, b, c)
    if math.isnan(result):
        return CANONICAL_NAN
    if math.isinf(result) or result == 0.0:
        return float_to_bits(result)

    # The binary64 sum of an exact product has an exact error term (two-sum). Rounding to 24
    # bits a second time goes wrong only from a binary32 midpoint, so step off it towards the
    # error first.
    product = a * b
    difference = result - product
    error = (product - (result - difference)) + (c - difference)
    fraction, exponent = math.frexp(result)
    if error != 0.0 and math.ldexp(fraction, 25) % 2 == 1:
        result = math.nextafter(result, math.copysign(math.inf, error))
        fraction, exponent = math.frexp(result)

    # 24 bits on an unbounded exponent, then range
    rounded = math.ldexp(float(numpy.float32(fraction)), exponent)
    if abs(rounded) >= 2.0 ** 128:
        return 0x7F800000 | (0x80000000 if rounded < 0 else 0)
    if abs(rounded) < 2.0 ** -126:
        return 0x80000000 if rounded < 0 else 0
    return float_to_bits(rounded)


def random_normal(generator, low, high):
    sign = generator.getrandbits(1) << 31
    return sign | generator.randint(low, high) << 23 | generator.getrandbits(23)


def operands(count, seed):
    generator = random.Random(seed)
    cases = []
    for a in CORNERS:
        for b in CORNERS:
            for c in CORNERS:
                cases.append((a, b, c))
    while len(cases) < count:
        kind = generator.randrange(8)
        if kind == 0:
            # any bits
            cases.append(tuple(generator.getrandbits(32) for _ in range(3)))
        elif kind == 1:
            # operands of like size
            cases.append(tuple(random_normal(generator, 100, 154) for _ in range(3)))
        elif kind == 2:
            # cancellation against the rounded product
            a = random_normal(generator, 60, 190)
            b = random_normal(generator, 60, 190)
            product = fp32.flush(float_to_bits(numpy.float32(bits_to_float(a) * bits_to_float(b))))
            c = (product ^ 0x80000000) + generator.randint(-3, 3)
            cases.append((a, b, c & 0xFFFFFFFF))
        elif kind == 3:
            # products near the bottom of the normal range
            a = random_normal(generator, 1, 126)
            b_field = max(1, min(254, 127 - ((a >> 23) & 0xFF) + generator.randint(-2, 3)))
            b = generator.getrandbits(1) << 31 | b_field << 23 | generator.getrandbits(23)
            c = random_normal(generator, 1, 4) if generator.random() < 0.5 else 0
            cases.append((a, b, c))
        elif kind == 4:
            # products near the top
            a = random_normal(generator, 127, 254)
            b_field = max(1, min(254, 254 - ((a >> 23) & 0xFF) + generator.randint(-1, 2)))
            b = generator.getrandbits(1) << 31 | b_field << 23 | generator.getrandbits(23)
            c = random_normal(generator, 250, 254)
            cases.append((a, b, c))
        elif kind == 5:
            # addends on the rounding position of the product
            a = random_normal(generator, 110, 140)
            b = 0x3F800000 | generator.getrandbits(1) << 31
            field = (a >> 23) & 0xFF
            c = generator.getrandbits(1) << 31 | max(1, field - 24 + generator.randint(-1, 1)) << 23
            c |= generator.getrandbits(2) if generator.random() < 0.3 else 0
            cases.append((a, b, c))
        elif kind == 6:
            # a product of half a unit of c, less one unit 46 bits further down, so that the
            # binary64 sum lands on a binary32 midpoint
            c = random_normal(generator, 40, 200)
            field = (c >> 23) & 0xFF
            a = generator.getrandbits(1) << 31 | (field - 24) << 23 | 1
            b = generator.getrandbits(1) << 31 | 126 << 23 | 0x7FFFFE
            cases.append((a, b, c))
        else:
            # short significands, so exact results and ties are common
            short = [generator.getrandbits(1) << 31 | generator.randint(120, 134) << 23
                     | generator.getrandbits(4) << 19 for _ in range(3)]
            cases.append(tuple(short))
    return cases


def test_fma_against_host():
    cases = operands(120_000, 20_250_611)
    mismatches = []
    for a, b, c in cases:
        expected = reference(a, b, c)
        got = fp32.fma(a, b, c)
        if got != expected:
            mismatches.append((hex(a), hex(b), hex(c), hex(got), hex(expected)))
    assert len(cases) >= 100_000
    assert not mismatches, f"{len(mismatches)} mismatches, first {mismatches[:5]}"


HAND = [
    # 1 * 1 + 1
    (0x3F800000, 0x3F800000, 0x3F800000, 0x40000000),
    # fused: (1 + 2^-23)^2 - (1 + 2^-22) = 2^-46
    (0x3F800001, 0x3F800001, 0xBF800002, 0x28800000),
    # ties to even: 1 + 2^-24 and 1 + 3 * 2^-24
    (0x3F800000, 0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800001, 0x3F800000, 0x33800000, 0x3F800002),
    # 2^-126 is kept, 2^-127 flushes with its sign
    (0x20000000, 0x20000000, 0x00000000, 0x00800000),
    (0x1F800000, 0x20000000, 0x00000000, 0x00000000),
    (0x9F800000, 0x20000000, 0x00000000, 0x80000000),
    # 2^-126 - 2^-152 rounds up to 2^-126 and stays
    (0x3F800001, 0x0AFFFFFF, 0x8AFFFFF9, 0x00800000),
    # 2^-126 - 2^-149 is below the rounding point and flushes
    (0x3F7FFFFF, 0x00800000, 0x00000000, 0x00000000),
    # subnormal operands are zeros of their sign
    (0x00400000, 0x3F800000, 0x80000000, 0x00000000),
    (0x80400000, 0x3F800000, 0x80000000, 0x80000000),
    (0x00000001, 0x7F800000, 0x3F800000, CANONICAL_NAN),
    # zero results
    (0x3F800000, 0xBF800000, 0x3F800000, 0x00000000),
    (0x80000000, 0x3F800000, 0x80000000, 0x80000000),
    (0x00000000, 0xBF800000, 0x00000000, 0x00000000),
    # overflow, infinities and NaNs
    (0x7F7FFFFF, 0x40000000, 0x00000000, 0x7F800000),
    (0x7F7FFFFF, 0xC0000000, 0x7F7FFFFF, 0xFF7FFFFF),
    (0x7F800000, 0x3F800000, 0xFF800000, CANONICAL_NAN),
    (0x7F800000, 0xBF800000, 0xFF800000, 0xFF800000),
    (0x3F800000, 0x3F800000, 0xFF800001, CANONICAL_NAN),
    (0x3F800000, 0x3F800000, 0x7F800000, 0x7F800000),
]


@pytest.mark.parametrize("a, b, c, expected", HAND)
def test_fma_hand_cases(a, b, c, expected):
    assert fp32.fma(a, b, c) == expected


def test_seed():
    for field in list(range(1, 253)) + [126, 127, 128]:
        for m8 in range(256):
            d = field << 23 | m8 << 15 | 0x5A5A
            expected = Fraction(1 << 18, 512 + 2 * m8 + 1) + Fraction(1, 2)
            expected = math.floor(expected)
            assert 256 <= expected <= 511
            got = fp32.seed(d)
            assert got == (253 - field) << 23 | (expected & 0xFF) << 15
            assert fp32.seed(d | 0x80000000) == got | 0x80000000
            product = Fraction(*bits_to_float(d).as_integer_ratio()) * Fraction(
                *bits_to_float(got).as_integer_ratio())
            assert abs(product - 1) < Fraction(1, 256)
    for d in (0x7E800000, 0x7F7FFFFF, 0x7F800000, 0xFF800000, 0xFE800001):
        assert fp32.seed(d) == d & 0x80000000


def align_reference(v_bits, k, b):
    if fp32.is_nan(v_bits):
        value = Fraction(0)
    elif fp32.is_inf(v_bits):
        value = Fraction(-(1 << 300) if v_bits >> 31 else 1 << 300)
    else:
        value = Fraction(*bits_to_float(flushed(v_bits)).as_integer_ratio())
    width = Fraction(2) ** k
    position = max(-(1 << 22), min(1 << 22, math.floor(value / width)))
    index = max(0, min(255, position - b))
    limit = (1 << 22) * width
    offset = max(-limit, min(limit, value)) - (b + index) * width
    return index, offset


def nearest_even(value):
    # binary32 nearest even of a rational, subnormals flushed with the sign kept
    if value == 0:
        return 0
    sign = 0x80000000 if value < 0 else 0
    value = abs(value)
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    while value >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while value < Fraction(2) ** exponent:
        exponent -= 1
    scaled = value / Fraction(2) ** (exponent - 23)
    kept = math.floor(scaled)
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept % 2 == 1):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1
    if exponent < -126:
        return sign
    return sign | (exponent + 127) << 23 | (kept - (1 << 23))


def test_align():
    generator = random.Random(7)
    inexact = 0
    for count in range(40_000):
        k = generator.randint(-20, 4)
        b = generator.randint(-400, 300)
        start = b * 2.0 ** k
        kind = count % 4
        if kind == 0:
            voltage = start + generator.uniform(-20, 276) * 2.0 ** k
        elif kind == 1:
            voltage = start + generator.randint(-2, 258) * 2.0 ** k
        elif kind == 2:
            voltage = generator.choice([-1, 1]) * 2.0 ** generator.uniform(-40, 40)
        else:
            voltage = math.ldexp(generator.choice([-1, 1]), k + 22) * generator.uniform(0.999, 1.001)
        v_bits = fp32.flush(float_to_bits(numpy.float32(voltage)))
        index, offset = fp32.align(v_bits, k, b)
        expected_index, expected_offset = align_reference(v_bits, k, b)
        assert index == expected_index
        assert offset == nearest_even(expected_offset)
        got = Fraction(*bits_to_float(offset).as_integer_ratio())
        assert fp32.align_is_exact(v_bits, k, b) == (got == expected_offset)
        if got != expected_offset:
            inexact += 1
        if 0 < expected_index < 255:
            # a small negative voltage can round its offset up to the full width
            assert 0 <= got <= Fraction(2) ** k

        # offsets of nonnegative voltages inside the table are exact
        if 0 < expected_index < 255 and not v_bits >> 31:
            assert got == expected_offset
    assert inexact < 10_000

    # ends of the grid, infinities and NaN
    assert fp32.align(0x7F800000, -8, -64) == (255, fp32.from_float(16383.25390625))
    assert fp32.align(0xFF800000, -8, -64) == (0, fp32.from_float(-16383.75))
    assert fp32.align(CANONICAL_NAN, -8, -64) == (64, 0)
    assert fp32.align(fp32.from_float(0.3), -8, -64) == (140, fp32.from_float(float(numpy.float32(0.3)) - 76 / 256))
    assert fp32.align(0x80000000, -8, 0) == (0, 0)


def test_double():
    generator = random.Random(3)
    for _ in range(10_000):
        x = generator.getrandbits(1) << 31 | generator.randint(1, 253) << 23 | generator.getrandbits(23)
        assert bits_to_float(fp32.double(x)) == 2 * bits_to_float(x)
    assert fp32.double(0) == 0
    assert fp32.double(0x80000000) == 0x80000000


def test_conversions():
    generator = random.Random(5)
    for _ in range(20_000):
        x = fp32.flush(generator.getrandbits(32))
        if fp32.is_nan(x):
            assert fp32.from_float(fp32.to_float(x)) == CANONICAL_NAN
        else:
            assert fp32.from_float(fp32.to_float(x)) == x
    assert fp32.from_float(1e-40) == 0
    assert fp32.from_float(-1e-40) == 0x80000000
    assert fp32.from_float(1e39) == 0x7F800000
    assert fp32.from_float(0.1) == 0x3DCCCCCD
    assert fp32.mag_compare(0xC0000000, 0x3F800000) == 1
    assert fp32.mag_compare(0x00400000, 0x80000000) == 0
    assert fp32.mag_less(0x7F800000, CANONICAL_NAN)

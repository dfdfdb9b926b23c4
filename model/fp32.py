# Bit-true binary32 arithmetic of the lanes, on 32-bit integers

import math

ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
NEG_ONE = 0xBF800000
TWO = 0x40000000
HALF = 0x3F000000
INF = 0x7F800000
NEG_INF = 0xFF800000
NAN = 0x7FC00000
MIN_NORMAL = 0x00800000
MAX_FINITE = 0x7F7FFFFF

SIGN = 0x80000000
MAGNITUDE = 0x7FFFFFFF
FRACTION = 0x007FFFFF
HIDDEN = 0x00800000


def is_nan(x):
    return (x & MAGNITUDE) > INF


def is_inf(x):
    return (x & MAGNITUDE) == INF


def is_finite(x):
    return (x & MAGNITUDE) < INF


def is_zero(x):
    # subnormals count as zero
    return (x & 0x7F800000) == 0


def neg(x):
    return x ^ SIGN


def flush(x):
    if (x & 0x7F800000) == 0:
        return x & SIGN
    return x


def magnitude(x):
    # flushed magnitude as an ordered integer: NaN above infinity
    return flush(x) & MAGNITUDE


def mag_compare(a, b):
    first = magnitude(a)
    second = magnitude(b)
    return (first > second) - (first < second)


def mag_less(a, b):
    return magnitude(a) < magnitude(b)


def decode(x):
    # finite nonzero operand as (sign, significand, exponent), value = significand * 2^exponent
    field = (x >> 23) & 0xFF
    return x >> 31, (x & FRACTION) | HIDDEN, field - 150


def round_pack(sign, significand, exponent):
    # Nearest even on an unbounded exponent, then range: tininess is judged after rounding,
    # so a value that rounds up to 2^-126 stays normal.
    if significand == 0:
        return sign << 31
    shift = significand.bit_length() - 24
    if shift > 0:
        kept = significand >> shift
        rest = significand - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
    else:
        kept = significand << -shift
    field = exponent + shift + 150
    if field >= 255:
        return sign << 31 | INF
    if field <= 0:
        return sign << 31
    return sign << 31 | field << 23 | (kept - HIDDEN)


def round_exact(numerator, exponent):
    # signed integer times 2^exponent, rounded once
    if numerator < 0:
        return round_pack(1, -numerator, exponent)
    return round_pack(0, numerator, exponent)


def fma(a, b, c):
    # special operands
    if is_nan(a) or is_nan(b) or is_nan(c):
        return NAN
    a_zero = (a & 0x7F800000) == 0
    b_zero = (b & 0x7F800000) == 0
    c_zero = (c & 0x7F800000) == 0
    a_inf = is_inf(a)
    b_inf = is_inf(b)
    c_inf = is_inf(c)
    product_sign = (a ^ b) >> 31
    addend_sign = c >> 31
    if (a_inf and b_zero) or (b_inf and a_zero):
        return NAN
    if a_inf or b_inf:
        if c_inf and addend_sign != product_sign:
            return NAN
        return product_sign << 31 | INF
    if c_inf:
        return c

    # zero terms
    if a_zero or b_zero:
        if c_zero:
            return (product_sign & addend_sign) << 31
        return c
    _, a_significand, a_exponent = decode(a)
    _, b_significand, b_exponent = decode(b)
    product = a_significand * b_significand
    product_exponent = a_exponent + b_exponent
    if product_sign:
        product = -product
    if c_zero:
        return round_exact(product, product_exponent)

    # exact sum on the lower exponent
    _, c_significand, c_exponent = decode(c)
    if addend_sign:
        c_significand = -c_significand
    if product_exponent >= c_exponent:
        total = (product << (product_exponent - c_exponent)) + c_significand
        exponent = c_exponent
    else:
        total = product + (c_significand << (c_exponent - product_exponent))
        exponent = product_exponent
    if total == 0:
        return ZERO
    return round_exact(total, exponent)


def mul(a, b):
    # a -0 addend leaves every product, zeros included, as IEEE multiplication gives it
    return fma(a, b, NEG_ZERO)


def add(a, c):
    return fma(a, ONE, c)


def sub(a, c):
    return fma(a, ONE, neg(c))


# conversions
def to_float(x):
    if is_nan(x):
        return math.nan
    sign = -1.0 if x >> 31 else 1.0
    field = (x >> 23) & 0xFF
    if field == 255:
        return sign * math.inf
    if field == 0:
        return sign * 0.0
    return sign * math.ldexp((x & FRACTION) | HIDDEN, field - 150)


def from_float(value):
    value = float(value)
    if math.isnan(value):
        return NAN
    if math.isinf(value):
        return NEG_INF if value < 0 else INF
    if value == 0.0:
        return NEG_ZERO if math.copysign(1.0, value) < 0 else ZERO
    numerator, denominator = value.as_integer_ratio()
    exponent = -(denominator.bit_length() - 1)
    return round_exact(numerator, exponent)


def exact_value(x):
    # finite operand as (signed integer, exponent), zero for zeros and subnormals
    if (x & 0x7F800000) == 0:
        return 0, 0
    sign, significand, exponent = decode(x)
    return (-significand if sign else significand), exponent


# reciprocal seed
def seed_mantissa(m8):
    divisor = 512 + 2 * m8 + 1
    return ((1 << 19) + divisor) // (2 * divisor)


SEED_TABLE = [seed_mantissa(m8) & 0xFF for m8 in range(256)]


def seed(d):
    # About 1/d to 8 bits. Fields of 253 and above have no normal reciprocal and give a zero.
    # Field 0 takes the same table path; the lane replaces such pivots before the seed.
    sign = d & SIGN
    field = (d >> 23) & 0xFF
    if field >= 253:
        return sign
    return sign | (253 - field) << 23 | SEED_TABLE[(d >> 15) & 0xFF] << 15


# segment alignment
GRID_LIMIT = 1 << 22


def align(v, k, b):
    # segment index and offset from its start, for segments of width 2^k from b * 2^k
    if is_nan(v):
        numerator, exponent = 0, 0
    elif is_inf(v):
        numerator, exponent = (-1 if v >> 31 else 1) << 200, k
    else:
        numerator, exponent = exact_value(v)

    # index, the grid position saturated
    if exponent >= k:
        position = numerator << (exponent - k)
    else:
        position = numerator >> (k - exponent)
    position = max(-GRID_LIMIT, min(GRID_LIMIT, position))
    index = max(0, min(255, position - b))

    # clamped voltage less the segment start, on the finer of the two grids
    low = min(exponent, k)
    value = numerator << (exponent - low)
    limit = GRID_LIMIT << (k - low)
    value = max(-limit, min(limit, value))
    offset = value - ((b + index) << (k - low))
    if offset == 0:
        return index, ZERO
    return index, round_exact(offset, low)


def align_is_exact(v, k, b):
    # whether align's offset needed no rounding or flushing
    if not is_finite(v):
        return True
    numerator, exponent = exact_value(v)
    index, offset = align(v, k, b)
    low = min(exponent, k)
    limit = GRID_LIMIT << (k - low)
    value = max(-limit, min(limit, numerator << (exponent - low)))
    wanted = value - ((b + index) << (k - low))
    got, got_exponent = exact_value(offset)
    if got_exponent >= low:
        return (got << (got_exponent - low)) == wanted
    return wanted << (low - got_exponent) == got


def double(x):
    # 2x for an align offset: one more in the exponent field
    if (x & 0x7F800000) == 0:
        return x
    return x + (1 << 23)

# ----------------------------------------------------------------------------
# solver.py : bit-exact angle solver arithmetic
# ----------------------------------------------------------------------------

FRACTION_BITS = 13
ONE = 1 << FRACTION_BITS
MULTIPLICATIONS_PER_PAIR = 48
NEWTON_ITERATIONS = 3


def saturate(value):
    return max(-32768, min(32767, value))


def multiply(a, b):
    return saturate((a * b + (1 << 12)) >> 13)


def multiply_shift(a, b, shift):
    return saturate((a * b + (1 << (shift - 1))) >> shift)


# ----------------------------------------------------------------------------
# Seed tables
# ----------------------------------------------------------------------------

def reciprocal_seed(index):
    return (1 << 29) // ((1 << 14) + index * 256 + 128)


def rsqrt_seed(index):
    middle = (index * 512 + 256) / 32768.0
    return round(16384.0 / middle ** 0.5)


def rsqrt_square_seed(index):
    return (1 << 28) // (index * 512 + 256)


RECIPROCAL_TABLE = [reciprocal_seed(i) for i in range(64)]
RSQRT_TABLE = [rsqrt_seed(i) if i >= 16 else 0 for i in range(64)]
RSQRT_SQUARE_TABLE = [rsqrt_square_seed(i) if i >= 16 else 0 for i in range(64)]


# ----------------------------------------------------------------------------
# Normalization
# ----------------------------------------------------------------------------

def normalize(magnitude):
    magnitude = max(1, min(32767, magnitude))
    shift = 0
    while magnitude < (1 << 14):
        magnitude <<= 1
        shift += 1
    return magnitude, shift


def normalize_even(magnitude):
    magnitude = max(1, min(32767, magnitude))
    shift = 0
    while magnitude < (1 << 13):
        magnitude <<= 2
        shift += 2
    return magnitude, shift


def reciprocal(mantissa, count):
    """Two multiplications: one Newton step on a table seed, Q1.14 result."""
    seed = RECIPROCAL_TABLE[(mantissa >> 8) & 63]
    product = (mantissa * seed + (1 << 14)) >> 15
    count.append("reciprocal")
    refined = min(32767, (seed * (32768 - product) + (1 << 13)) >> 14)
    count.append("reciprocal")
    return refined


# ----------------------------------------------------------------------------
# One hit-track pair
# ----------------------------------------------------------------------------

def solve(hit_x, hit_y, track, config, trace=None):
    """Emission angle cosine (Q2.13) of one pair; 48 multiplications."""
    count = []

    def mul(a, b):
        count.append("mul")
        return multiply(a, b)

    def mul_shift(a, b, shift):
        count.append("mul")
        return multiply_shift(a, b, shift)

    ex, ey = track["ex"], track["ey"]
    ux, uy = track["ux"], track["uy"]

    # hit in mirror frame
    offset_x = saturate(hit_x - config["mirror_cx"])
    offset_y = saturate(hit_y - config["mirror_cy"])
    dx = mul_shift(offset_x, config["mirror_scale"], 15)
    dy = mul_shift(offset_y, config["mirror_scale"], 15)

    # quartic coefficients
    p1 = mul(ex, dx)
    p2 = mul(ey, dy)
    p3 = mul(ex, dy)
    p4 = mul(ey, dx)
    a = saturate(p1 - p2)
    b = saturate(p3 + p4)
    s = saturate(ex + dx)
    t_sum = saturate(ey + dy)
    a4 = saturate((-(b + t_sum)) >> 1)
    a3 = saturate(-(2 * a + s))
    a2 = saturate(3 * b)
    a1 = saturate(2 * a - s)
    a0 = saturate((t_sum - b) >> 1)
    d3 = saturate((3 * a3) >> 2)
    d2 = saturate(a2 >> 1)
    d1 = saturate(a1 >> 2)

    t = saturate((t_sum >> 3) + (t_sum >> 5))

    # Newton iterations on g(t) = a4 t^4 + a3 t^3 + a2 t^2 + a1 t + a0
    for _ in range(NEWTON_ITERATIONS):
        g = mul(a4, t)
        g = saturate(g + a3)
        g = mul(g, t)
        g = saturate(g + a2)
        g = mul(g, t)
        g = saturate(g + a1)
        g = mul(g, t)
        g = saturate(g + a0)

        slope = mul(a4, t)
        slope = saturate(slope + d3)
        slope = mul(slope, t)
        slope = saturate(slope + d2)
        slope = mul(slope, t)
        slope = saturate(slope + d1)

        mantissa, shift = normalize(abs(slope))
        inverse = reciprocal(mantissa, count)
        step = multiply_shift(g, inverse, 18 - shift)
        count.append("mul")
        if slope < 0:
            step = saturate(-step)
        t = saturate(t - step)
        if trace is not None:
            trace.append((g, slope, step, t))

    # reflection point on the unit circle
    t_square = mul(t, t)
    denominator = saturate(ONE + t_square)
    mantissa, shift = normalize(denominator)
    inverse = reciprocal(mantissa, count)
    numerator = saturate(ONE - t_square)
    cos_point = mul_shift(numerator, inverse, 16 - shift)
    sin_point = mul_shift(saturate(2 * t), inverse, 16 - shift)

    # emission angle cosine
    wx = saturate(cos_point - ex)
    wy = saturate(sin_point - ey)
    dot = saturate(mul(wx, ux) + mul(wy, uy))
    length_square = saturate(mul(wx, wx) + mul(wy, wy))
    mantissa, shift = normalize_even(length_square)
    index = (mantissa >> 9) & 63
    seed = RSQRT_TABLE[index]
    seed_square = RSQRT_SQUARE_TABLE[index]
    product = (mantissa * seed_square + (1 << 14)) >> 15
    count.append("rsqrt")
    correction = saturate(3 * ONE - product)
    inverse_length = min(32767, (seed * correction + (1 << 13)) >> 14)
    count.append("rsqrt")
    half = shift // 2
    cosine = mul_shift(dot, inverse_length, 15 - half)

    assert len(count) == MULTIPLICATIONS_PER_PAIR, len(count)
    return cosine

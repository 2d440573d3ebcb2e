"""Fixed-point arithmetic shared by the reference model."""

ANGLE_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

# 2^14 divided by the CORDIC gain, so that a rotation ends near 1024 after round_4
ROTATION_START = 9949

HALF_TURN = 1 << 15
QUARTER_TURN = 1 << 14
VECTOR_LIMIT = 1 << 14


def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def wrap(value, bits):
    modulus = 1 << bits
    value &= modulus - 1
    if value >= modulus >> 1:
        value -= modulus
    return value


def round_ratio(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


# Reciprocal tables
SYMBOL_RECIPROCAL = {j: round_ratio(1 << 16, j) for j in range(1, 18)}
RECIPROCAL_SEED = tuple(round_ratio(1 << 22, 2 * k + 129) for k in range(64))


def cordic_angle(x, y):
    # The iteration alone would return sum(ANGLE_TABLE) for a zero input
    if x == 0 and y == 0:
        return 0

    shift = 0
    while not (-VECTOR_LIMIT <= x >> shift < VECTOR_LIMIT and -VECTOR_LIMIT <= y >> shift < VECTOR_LIMIT):
        shift += 1
    x >>= shift
    y >>= shift

    z = 0
    if x < 0:
        x = -x
        y = -y
        z = HALF_TURN

    for k, step in enumerate(ANGLE_TABLE):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + step
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - step

    return wrap(z, 16)


def cordic_phasor(phase):
    z = wrap(phase, 16)
    if -QUARTER_TURN <= z < QUARTER_TURN:
        x = ROTATION_START
    else:
        x = -ROTATION_START
        z = wrap(z - HALF_TURN, 16)
    y = 0

    for k, step in enumerate(ANGLE_TABLE):
        if z >= 0:
            x, y, z = x - (y >> k), y + (x >> k), z - step
        else:
            x, y, z = x + (y >> k), y - (x >> k), z + step

    return round_shift(x, 4), round_shift(y, 4)


def derotate(i, q, c, s):
    return round_shift(i * c + q * s, 10), round_shift(q * c - i * s, 10)


def reciprocal(power):
    """Return (e, r1) with r1 close to 2^30 / g, g being power normalized into [2^15, 2^16)."""
    exponent = power.bit_length() - 1
    if exponent >= 15:
        normalized = power >> (exponent - 15)
    else:
        normalized = power << (15 - exponent)

    seed = RECIPROCAL_SEED[(normalized >> 9) & 63]
    product = (normalized * seed) >> 15
    refined = (seed * (65536 - product)) >> 15
    return exponent, refined


def normalize_like_power(value, exponent):
    if exponent >= 15:
        value >>= exponent - 15
    else:
        value <<= 15 - exponent
    return saturate(value, 20)


def combine(h0, y0, h1, y1, csi_shift):
    """Maximal-ratio combining of two antennas: returns (x_i, x_q, csi)."""
    numerator_i = h0[0] * y0[0] + h0[1] * y0[1] + h1[0] * y1[0] + h1[1] * y1[1]
    numerator_q = h0[0] * y0[1] - h0[1] * y0[0] + h1[0] * y1[1] - h1[1] * y1[0]
    power = h0[0] * h0[0] + h0[1] * h0[1] + h1[0] * h1[0] + h1[1] * h1[1]

    if power == 0:
        return 0, 0, 0

    exponent, inverse = reciprocal(power)
    scaled_i = normalize_like_power(numerator_i, exponent)
    scaled_q = normalize_like_power(numerator_q, exponent)
    x_i = saturate(round_shift(scaled_i * inverse, 20), 12)
    x_q = saturate(round_shift(scaled_q * inverse, 20), 12)
    csi = min(4095, power >> csi_shift)
    return x_i, x_q, csi


# Slicer constants by MOD: (levels, scale to grid, point spacing)
SLICER_TABLE = (
    (2, 1024, 1024),
    (2, 1448, 724),
    (4, 3238, 324),
    (8, 6636, 158),
    (16, 13351, 79),
    (16, 13351, 79),
    (16, 13351, 79),
    (16, 13351, 79),
)


def slice_level(value, modulation):
    levels, scale, _ = SLICER_TABLE[modulation]
    grid = (value * scale) >> 10
    level = 2 * (grid >> 11) + 1
    return min(max(level, -(levels - 1)), levels - 1)


def decide(x_i, x_q, modulation):
    """Return the decided point (1024 is 1.0) and its odd-integer levels."""
    spacing = SLICER_TABLE[modulation][2]
    level_i = slice_level(x_i, modulation)
    if modulation == 0:
        level_q = 0
    else:
        level_q = slice_level(x_q, modulation)
    return (level_i * spacing, level_q * spacing), (level_i, level_q)


def refine(correction, estimate, received, decision, mu_shift):
    """Least-mean-squares step of one antenna's running correction."""
    model_i = round_shift(estimate[0] * decision[0] - estimate[1] * decision[1], 10)
    model_q = round_shift(estimate[0] * decision[1] + estimate[1] * decision[0], 10)
    error_i = received[0] - model_i
    error_q = received[1] - model_q

    bits = 10 + mu_shift
    step_i = round_shift(error_i * decision[0] + error_q * decision[1], bits)
    step_q = round_shift(error_q * decision[0] - error_i * decision[1], bits)
    return saturate(correction[0] + step_i, 16), saturate(correction[1] + step_q, 16)

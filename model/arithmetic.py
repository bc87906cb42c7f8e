# ============================================================================
# arithmetic.py : fixed-point kernels of the reference model
# ============================================================================

# CORDIC angle table, turns times 2^16
ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1)

CORDIC_GAIN_INVERSE = 19898

# About four times the discriminator's noise at lock, so that one symbol with
# a large power step into the next cannot move mu by a whole sample
TIMING_ERROR_LIMIT = 1024


# ----------------------------------------------------------------------------
# Integer operations
# ----------------------------------------------------------------------------

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def sat16(value):
    return saturate(value, 16)[0]


def trunc_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


# ----------------------------------------------------------------------------
# Multiply-accumulate
# ----------------------------------------------------------------------------

def weight_fields(word):
    weight_i = wrap(word, 10)
    weight_q = wrap(word >> 10, 10)
    parity_ok = bin(word & 0x1FFFFF).count("1") % 2 == 0
    return weight_i, weight_q, parity_ok


def antenna_fields(tdata, antenna):
    field = tdata >> (20 * antenna)
    return wrap(field, 10), wrap(field >> 10, 10)


def mac(antennas, weights):
    acc_re = 0
    acc_im = 0
    for (a_i, a_q), (w_i, w_q) in zip(antennas, weights):
        acc_re += a_i * w_i - a_q * w_q
        acc_im += a_i * w_q + a_q * w_i
    return sat16((acc_re + 64) >> 7), sat16((acc_im + 64) >> 7)


# ----------------------------------------------------------------------------
# Farrow resampler, one component
# ----------------------------------------------------------------------------

def farrow(xm2, xm1, x0, x1, m):
    a = (x1 - xm2) + 3 * (xm1 - x0)
    e = (xm2 + x1) - (xm1 + x0)
    d = x0 - xm1
    h1 = 3 * e + ((m * a) >> 15)
    h2 = 24 * d - a + ((m * h1) >> 15)
    h3 = -3 * e + ((m * h2) >> 15)
    return sat16(((24 * (xm1 + x0) + h3) * 43691 + (1 << 20)) >> 21)


# ----------------------------------------------------------------------------
# NCO derotator, CORDIC in rotation mode
# ----------------------------------------------------------------------------

def rotate(y_i, y_q, phase):
    r = wrap(-(phase >> 16), 16)
    x = y_i * 4
    y = y_q * 4

    if r >= 16384:
        x, y = -y, x
        r -= 16384
    elif r < -16384:
        x, y = y, -x
        r += 16384

    for i, angle in enumerate(ATAN_TABLE):
        if r >= 0:
            x, y = x - (y >> i), y + (x >> i)
            r -= angle
        else:
            x, y = x + (y >> i), y - (x >> i)
            r += angle

    z_i = sat16((x * CORDIC_GAIN_INVERSE + 65536) >> 17)
    z_q = sat16((y * CORDIC_GAIN_INVERSE + 65536) >> 17)
    return z_i, z_q


# ----------------------------------------------------------------------------
# Loop discriminators
# ----------------------------------------------------------------------------

def magnitude(sum_i, sum_q):
    a = abs(sum_i >> 6)
    b = abs(sum_q >> 6)
    low = min(a, b)
    return max(a, b) + (low >> 2) + (low >> 3)


def timing_error(on_time, late):
    mean = (on_time + late) >> 1
    if mean == 0:
        return 0
    shift = max(0, mean.bit_length() - 16)
    error = trunc_divide(((late >> shift) - (on_time >> shift)) * 16384, mean >> shift)
    return max(-TIMING_ERROR_LIMIT, min(TIMING_ERROR_LIMIT, error))


def vector_angle(sum_i, sum_q):
    shift = max(0, max(abs(sum_i), abs(sum_q)).bit_length() - 15)
    x = sum_i >> shift
    y = sum_q >> shift
    angle = 0

    if x < 0:
        x, y = -x, -y
        angle = 32768

    for i, step in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += step
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= step

    return wrap(angle, 16)


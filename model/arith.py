# ===========================================================================
# arith.py : canceller arithmetic, bit-exact
# ===========================================================================

import math

# ---------------------------------------------------------------------------
# Rounding and saturation
# ---------------------------------------------------------------------------

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    if value > high:
        return high
    low = -(1 << (width - 1))
    if value < low:
        return low
    return value


def rnd_sat(value, shift, width):
    return sat(rnd(value, shift), width)


def complex_rnd_sat(value, shift, width):
    return (rnd_sat(value[0], shift, width), rnd_sat(value[1], shift, width))


# ---------------------------------------------------------------------------
# Field packing
# ---------------------------------------------------------------------------

def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def unpack_sample(word):
    """32-bit word with I in the low half and Q in the high half."""
    return (signed(word, 16), signed(word >> 16, 16))


def pack_sample(sample):
    return (sample[0] & 0xFFFF) | ((sample[1] & 0xFFFF) << 16)


def pack_complex(value, width):
    mask = (1 << width) - 1
    return (value[0] & mask) | ((value[1] & mask) << width)


def unpack_complex(word, width):
    return (signed(word, width), signed(word >> width, width))


# ---------------------------------------------------------------------------
# Kernel
# ---------------------------------------------------------------------------

def square(x):
    xi, xq = x
    return (rnd_sat(xi * xi - xq * xq, 14, 18), rnd_sat(2 * xi * xq, 14, 18))


def cross(s, y):
    """S times conj(Y)."""
    si, sq = s
    yi, yq = y
    return (rnd_sat(si * yi + sq * yq, 16, 18), rnd_sat(sq * yi - si * yq, 16, 18))


def kernel(x, y):
    return cross(square(x), y)


def operands(kernel_number, band_a, band_b):
    if kernel_number == 1:
        return band_a, band_b
    return band_b, band_a


# ---------------------------------------------------------------------------
# Phasor table and rotation
# ---------------------------------------------------------------------------

def _round_away(value):
    if value >= 0:
        return math.floor(value + 0.5)
    return -math.floor(-value + 0.5)


PHASOR_TABLE = tuple(_round_away(32767 * math.cos(2 * math.pi * i / 1024)) for i in range(257))


def phasor_index(phase):
    """Phase index p of a 32-bit accumulator (top ten bits)."""
    return (phase >> 22) & 0x3FF


def phasor(index):
    quadrant = (index >> 8) & 3
    i = index & 0xFF
    near = PHASOR_TABLE[i]
    far = PHASOR_TABLE[256 - i]
    if quadrant == 0:
        return (near, far)
    if quadrant == 1:
        return (-far, near)
    if quadrant == 2:
        return (-near, -far)
    return (far, -near)


def rotate(p, rotation):
    pi, pq = p
    cos, sin = rotation
    return (rnd_sat(pi * cos - pq * sin, 15, 18), rnd_sat(pi * sin + pq * cos, 15, 18))


# ---------------------------------------------------------------------------
# Memory filter
# ---------------------------------------------------------------------------

def effective_shift(shift):
    """The 4-bit SHIFT field, where 15 acts as 14."""
    return 14 if shift >= 14 else shift


def estimate(coefficients, regressor, shift):
    """Sum of conj(C_i) times z[n-i], rounded by SHIFT + 6."""
    real = 0
    imag = 0
    for (cr, ci), (zr, zi) in zip(coefficients, regressor):
        real += cr * zr + ci * zi
        imag += cr * zi - ci * zr
    total_shift = effective_shift(shift) + 6
    return (rnd_sat(real, total_shift, 18), rnd_sat(imag, total_shift, 18))


# ---------------------------------------------------------------------------
# Subtraction
# ---------------------------------------------------------------------------

def residual(receive, estimate_1, estimate_2):
    """Exact residual 4r - est1 - est2 in estimate units."""
    return (4 * receive[0] - estimate_1[0] - estimate_2[0],
            4 * receive[1] - estimate_1[1] - estimate_2[1])


def output_sample(error):
    return (rnd_sat(error[0], 2, 16), rnd_sat(error[1], 2, 16))

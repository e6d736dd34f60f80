# ===========================================================================
# tracker_math.py : Kalman tracker fixed-point numerics, bit-exact
# ===========================================================================

INIT_CYCLES = 64

ACC_WIDTH     = 72
PRELOAD_LIMIT = (1 << 70) - 1
ALPHA_FLOOR   = 1 << 35
EXPONENT_MAX  = 63
NORM_TARGET   = 26
Q_SCALE       = 18
SEED_BITS     = 6
COEF_SHIFT    = 19


# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def sign_bits(value, width):
    """Redundant sign bits of a two's complement value of the given width."""
    magnitude = value if value >= 0 else -value - 1
    return width - 1 - magnitude.bit_length()


def seed(index):
    """Reciprocal seed for mantissa 1 + (index + 0.5) / 64, ten bits."""
    divisor = 129 + 2 * index
    return ((1 << 17) + divisor // 2) // divisor


SEED_TABLE = tuple(seed(i) for i in range(1 << SEED_BITS))


# ---------------------------------------------------------------------------
# Multiply-accumulate
# ---------------------------------------------------------------------------

def preload(word, shift):
    return max(-PRELOAD_LIMIT - 1, min(PRELOAD_LIMIT, word << shift))


def accumulate(terms):
    total = 0
    for term in terms:
        total = wrap(total + term, ACC_WIDTH)
    return total


def result(terms, shift):
    return sat(rnd(accumulate(terms), shift), 32)


# ---------------------------------------------------------------------------
# State layout
# ---------------------------------------------------------------------------

def upper_index(taps, i, j):
    """Word of P[i][j], i <= j, in row order of the upper triangle."""
    return i * taps - i * (i - 1) // 2 + (j - i)


def words_per_source(taps):
    return taps * (taps + 1) // 2 + taps


def init_state(taps, p0):
    """P = P0 I at exponent 0, c = 0. The exponent sits in P[0][0]'s imaginary half."""
    p = [(0, 0)] * (taps * (taps + 1) // 2)
    for i in range(taps):
        p[upper_index(taps, i, i)] = (wrap(p0, 32), 0)
    return {"p": p, "c": [(0, 0)] * taps}


def sram_words(state):
    """The source's covariance SRAM words, {im, re}, in address order."""
    return [(re & 0xFFFFFFFF) | ((im & 0xFFFFFFFF) << 32) for re, im in state["p"] + state["c"]]


def coefficients(state):
    return [(sat(rnd(re, COEF_SHIFT), 12), sat(rnd(im, COEF_SHIFT), 12)) for re, im in state["c"]]


# ---------------------------------------------------------------------------
# Schedule
# ---------------------------------------------------------------------------

MAC_LATENCY = 7


def schedule(taps):
    """Issue edges of the phases, counted from the update start edge."""
    t = taps
    ops_u = 2 * t * (2 * t - 1)
    edges = {}
    edges["u"] = t + 4
    last_u = edges["u"] + ops_u - 1
    edges["alpha"] = last_u + 1
    edges["alpha_last"] = max(last_u + 2 * t, last_u + MAC_LATENCY)
    edges["q"] = edges["alpha_last"] + 2
    edges["newton"] = edges["alpha_last"] + 9
    edges["gain"] = edges["newton"] + 3 * MAC_LATENCY + MAC_LATENCY
    edges["covariance"] = edges["gain"] + max(2 * t, MAC_LATENCY)
    edges["coefficient"] = edges["covariance"] + 2 * t * t
    edges["p_done"] = edges["coefficient"] - 1 + 8
    edges["c_done"] = edges["coefficient"] + 4 * t - 1 + 8
    return edges


def RECURSION_CYCLES(taps):
    """Update start edge to the edge that writes the last P word."""
    return schedule(taps)["p_done"]


def UPDATE_CYCLES(taps):
    """Update start edge to the edge that writes the last c word."""
    return schedule(taps)["c_done"]


# ---------------------------------------------------------------------------
# Update
# ---------------------------------------------------------------------------

def update(state, taps, snap_z, shift, e, r, q):
    """One measurement update. Returns (new_state, committed coefficients)."""
    t = taps
    shift = min(shift, 14)
    p = state["p"]
    c = state["c"]

    # Regressor normalization
    parts = [v for pair in snap_z for v in pair]
    norm = min(sign_bits(v, 18) for v in parts)
    x = [(re << (14 + norm), im << (14 + norm)) for re, im in snap_z]

    # Covariance exponent
    exponent = p[0][1]
    largest = max(p[upper_index(t, i, i)][0] for i in range(t))
    step = NORM_TARGET - (largest.bit_length() - 1) if largest > 0 else 0
    step = max(step, -exponent)
    step = min(step, EXPONENT_MAX - exponent)
    exponent_new = exponent + step

    # Process noise at the new exponent
    q_work = result([preload(q, max(0, exponent_new - Q_SCALE))], max(0, Q_SCALE - exponent_new))

    # u = P x
    def entry(i, j):
        if i <= j:
            return p[upper_index(t, i, j)]
        re, im = p[upper_index(t, j, i)]
        return (re, -im)

    u = []
    for i in range(t):
        terms_re = []
        terms_im = []
        for j in range(t):
            pr, pi = entry(i, j)
            xr, xi = x[j]
            if i == j:
                terms_re.append(pr * xr)
                terms_im.append(pr * xi)
            else:
                terms_re += [pr * xr, -pi * xi]
                terms_im += [pr * xi, pi * xr]
        u.append((result(terms_re, 31 - step), result(terms_im, 31 - step)))

    # alpha = x^H u + R
    r_shift = 17 + exponent_new + 2 * shift + 2 * norm
    terms = [preload(r, r_shift)]
    for i in range(t):
        terms += [x[i][0] * u[i][0], x[i][1] * u[i][1]]
    alpha = max(accumulate(terms), ALPHA_FLOOR)
    position = alpha.bit_length() - 1
    mantissa = result([alpha], position - 30)

    # Reciprocal, seed and two Newton steps
    y = SEED_TABLE[(mantissa >> (30 - SEED_BITS)) & ((1 << SEED_BITS) - 1)] << 20
    for _ in range(2):
        correction = result([preload(1, 61), -mantissa * y], 30)
        y = result([y * correction], 30)

    # Gain, k = gain * 2^(31 - position)
    gain = [(result([ur * y], 30), result([ui * y], 30)) for ur, ui in u]

    # P - k u^H + Q I
    scale = position - 31
    p_new = list(p)
    for i in range(t):
        for j in range(i, t):
            pr, pi = p[upper_index(t, i, j)]
            kr, ki = gain[i]
            ur, ui = u[j]
            terms = [preload(pr, scale + step), -kr * ur, -ki * ui]
            if i == j:
                terms.append(preload(q_work, scale))
            re = result(terms, scale)
            if i == j:
                im = exponent_new if i == 0 else 0
            else:
                im = result([preload(pi, scale + step), -ki * ur, kr * ui], scale)
            p_new[upper_index(t, i, j)] = (re, im)

    # c + k e*
    c_shift = position - 39 - shift - norm
    lift = max(0, -c_shift)
    c_shift = max(0, c_shift)
    er = sat(e[0] << lift, 32)
    ei = sat(e[1] << lift, 32)
    c_new = []
    for i in range(t):
        cr, ci = c[i]
        kr, ki = gain[i]
        re = result([preload(cr, c_shift), kr * er, ki * ei], c_shift)
        im = result([preload(ci, c_shift), ki * er, -kr * ei], c_shift)
        c_new.append((re, im))

    new_state = {"p": p_new, "c": c_new}
    return new_state, coefficients(new_state)

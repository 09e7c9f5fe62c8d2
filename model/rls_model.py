"""Bit-accurate reference model of the Howse-EQ RLS arithmetic.

Every value is an integer mantissa with a fixed binary point, as in the RTL.
The partition processes its bins strictly in admission order and never holds
two bins of one address at once, so a sequential model per bin is exact.
"""

# Formats (fraction bits)
X_FRAC = 11        # x and reference, 12-bit signed
W_FRAC = 13        # weights, y, e, error power
P_FRAC = 13        # P mantissa, value = Pn * 2^(E - 13)
PI_FRAC = 12       # pi = Pn x, in the mantissa frame
K_FRAC = 12        # gain k, in the mantissa frame
LAMBDA_FRAC = 16   # lambda, unsigned 16-bit
LAMBDA_INV_FRAC = 14
ALPHA_FRAC = X_FRAC + PI_FRAC   # 23

WORD = 16
EXP_BITS = 6
EXP_MIN = -(1 << (EXP_BITS - 1))
EXP_MAX = (1 << (EXP_BITS - 1)) - 1
ALPHA_BITS = 40
ALPHA_FLOOR = 1 << 15           # alpha' below 2^-8 saturates the reciprocal

LANES = 4
ADDRESSES = 64

# Upper triangle order in the P word: diagonal first, then off-diagonal
P_DIAG = [(0, 0), (1, 1), (2, 2), (3, 3)]
P_OFF = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]

# Reciprocal seed: 2^23 / (midpoint of each of 64 intervals of [2^15, 2^16))
RECIP_SEED = [(2 ** 23 + (m >> 1)) // m for m in (2 ** 15 + i * 2 ** 9 + 2 ** 8 for i in range(64))]


def saturate(value, bits=WORD):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def round_shift(value, shift):
    """Arithmetic right shift, rounding half up."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def csat(value, shift):
    return (saturate(round_shift(value[0], shift)), saturate(round_shift(value[1], shift)))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Reciprocal of alpha' (integer in units of 2^-23)
def newton_reciprocal(mantissa):
    """Approximates 2^30 / mantissa for mantissa in [2^15, 2^16)."""
    estimate = RECIP_SEED[(mantissa >> 9) & 63] << 8
    for _ in range(2):
        product = (mantissa * estimate) >> 15
        correction = (2 << 16) - product
        estimate = (estimate * correction) >> 16
    return min(estimate >> 1, (1 << 15) - 1)


def reciprocal(alpha):
    """Returns (rm, rsh) with 1/alpha' close to rm * 2^-rsh, alpha' in units of 2^-23."""
    if alpha < ALPHA_FLOOR:
        return (1 << 15) - 1, 7
    length = alpha.bit_length()
    mantissa = alpha >> (length - 16)
    return newton_reciprocal(mantissa), length - 9


def alpha_of(lambda_m, exponent, quadratic):
    if exponent <= 7:
        term = lambda_m << (7 - exponent)
    else:
        term = lambda_m >> (exponent - 7)
    return min(term + quadratic, (1 << ALPHA_BITS) - 1)


def p_full(p_diag, p_off):
    """Full Hermitian 4x4 from the stored upper triangle."""
    full = [[(0, 0)] * LANES for _ in range(LANES)]
    for lane, (i, _) in enumerate(P_DIAG):
        full[i][i] = (p_diag[lane], 0)
    for slot, (i, j) in enumerate(P_OFF):
        full[i][j] = p_off[slot]
        full[j][i] = conj(p_off[slot])
    return full


def normalize(values, exponent):
    """Block renormalization of the 16 stored P components."""
    largest = max(abs(v) for v in values)
    if largest >= 1 << 14 and exponent < EXP_MAX:
        return [v >> 1 for v in values], exponent + 1
    if 0 < largest < 1 << 13:
        shift = min(14 - largest.bit_length(), exponent - EXP_MIN)
        return [v << shift for v in values], exponent - shift
    return list(values), exponent


class BinState:
    """Stored state of one bin: W (4x4 complex), P upper triangle, exponent."""

    def __init__(self, delta_exp=0):
        one = 1 << 13
        self.w = [[(one if i == j else 0, 0) for j in range(LANES)] for i in range(LANES)]
        self.p_diag = [one] * LANES
        self.p_off = [(0, 0)] * len(P_OFF)
        self.exponent = delta_exp

    def copy(self):
        other = BinState()
        other.w = [row[:] for row in self.w]
        other.p_diag = self.p_diag[:]
        other.p_off = self.p_off[:]
        other.exponent = self.exponent
        return other


class Config:
    def __init__(self, lambda_m=0xFC00, lambda_inv=0x4104, delta_exp=2, train=1):
        self.lambda_m = lambda_m
        self.lambda_inv = lambda_inv
        self.delta_exp = delta_exp
        self.train = train


def process_bin(state, x, d, config, trace=None):
    """One RLS step on a bin. x and d are four (I, Q) pairs of 12-bit ints.

    Returns (y, error_power) and updates state in place when training.
    """
    # Output phase: y = W x, e = d - y, error power
    y = []
    for i in range(LANES):
        acc = (0, 0)
        for j in range(LANES):
            prod = cmul(state.w[i][j], x[j])
            acc = (acc[0] + prod[0], acc[1] + prod[1])
        y.append(csat(acc, X_FRAC))
    e = [(saturate((d[i][0] << 2) - y[i][0]), saturate((d[i][1] << 2) - y[i][1])) for i in range(LANES)]
    power = [saturate(round_shift(e[i][0] ** 2 + e[i][1] ** 2, W_FRAC)) for i in range(LANES)]

    # Output phase: pi = Pn x, alpha'
    full = p_full(state.p_diag, state.p_off)
    pi = []
    for i in range(LANES):
        acc = (0, 0)
        for j in range(LANES):
            prod = cmul(full[i][j], x[j])
            acc = (acc[0] + prod[0], acc[1] + prod[1])
        pi.append(csat(acc, P_FRAC + X_FRAC - PI_FRAC))
    quadratic = 0
    for i in range(LANES):
        quadratic += cmul(conj(x[i]), pi[i])[0]
    alpha = alpha_of(config.lambda_m, state.exponent, quadratic)

    if trace is not None:
        trace.update(y=y, e=e, power=power, pi=pi, quadratic=quadratic, alpha=alpha)

    if not config.train:
        return y, power

    # Gain k = pi / alpha'
    rm, rsh = reciprocal(alpha)
    k = [(saturate(round_shift(p[0] * rm, rsh)), saturate(round_shift(p[1] * rm, rsh))) for p in pi]

    # P = (P - k pi^H) / lambda, then renormalize. The division by lambda is
    # skipped once the exponent has reached the initial one, so that P never
    # grows past about twice delta I in a bin that sees no signal.
    scale = config.lambda_inv if state.exponent < config.delta_exp else 1 << LAMBDA_INV_FRAC
    updated = {}
    for (i, j) in P_DIAG + P_OFF:
        old = full[i][j]
        prod = cmul(k[i], conj(pi[j]))
        t = ((old[0] << 11) - prod[0], (old[1] << 11) - prod[1])
        u = csat(t, 11)
        if i == j:
            u = (u[0], 0)
        v = (saturate(round_shift(u[0] * scale, LAMBDA_INV_FRAC)), saturate(round_shift(u[1] * scale, LAMBDA_INV_FRAC)))
        updated[(i, j)] = v
    flat = [updated[pos][0] for pos in P_DIAG]
    for pos in P_OFF:
        flat += [updated[pos][0], updated[pos][1]]
    flat, exponent = normalize(flat, state.exponent)

    # W = W + e k^H
    w_new = [[None] * LANES for _ in range(LANES)]
    for i in range(LANES):
        for j in range(LANES):
            prod = cmul(e[i], conj(k[j]))
            acc = ((state.w[i][j][0] << 12) + prod[0], (state.w[i][j][1] << 12) + prod[1])
            w_new[i][j] = csat(acc, K_FRAC)

    if trace is not None:
        trace.update(rm=rm, rsh=rsh, k=k, p_unnormalized=dict(updated))

    state.w = w_new
    state.p_diag = flat[:LANES]
    state.p_off = [(flat[LANES + 2 * s], flat[LANES + 2 * s + 1]) for s in range(len(P_OFF))]
    state.exponent = exponent
    return y, power


# Word packing, as on the ports and in the SRAMs
def pack(fields, bits):
    word = 0
    for n, value in enumerate(fields):
        word |= (value & ((1 << bits) - 1)) << (n * bits)
    return word


def unpack(word, bits, count):
    return [to_signed(word >> (n * bits), bits) for n in range(count)]


def pack_complex(values, bits):
    return pack([c for v in values for c in v], bits)


def unpack_complex(word, bits, count):
    flat = unpack(word, bits, 2 * count)
    return [(flat[2 * n], flat[2 * n + 1]) for n in range(count)]


def p_word(state):
    fields = list(state.p_diag)
    for value in state.p_off:
        fields += [value[0], value[1]]
    return pack(fields, WORD)


def w_words(state):
    row01 = [state.w[i][j] for i in (0, 1) for j in range(LANES)]
    row23 = [state.w[i][j] for i in (2, 3) for j in range(LANES)]
    return pack_complex(row01, WORD), pack_complex(row23, WORD)


class Block:
    """The whole block: 512 bins, each with its own state, outputs in arrival order."""

    def __init__(self, config=None):
        self.config = config or Config()
        self.bins = [BinState(self.config.delta_exp) for _ in range(512)]

    def initialize(self):
        self.bins = [BinState(self.config.delta_exp) for _ in range(512)]

    def step(self, index, data):
        """Steps one bin with its 192-bit bin_in_data word and returns (eq_out_data, error powers)."""
        samples = unpack_complex(data, 12, 8)
        x, d = samples[:4], samples[4:]
        y, power = process_bin(self.bins[index], x, d, self.config)
        return pack_complex(y, WORD), power

# -----------------------------------------------------------------------------
# irc_model.py : bit-accurate reference model of Timis-IRC
# -----------------------------------------------------------------------------

ANTENNAS = 8
LAYERS = 4
TONES_PER_RB = 12
RB_PER_SUBBAND = 12
MAX_RBS = 273
MAX_SUBBANDS = 23

L_FRAC = 11
BANK_MAX = (1 << 19) - 1
EXP_MIN = -11
EXP_MAX = 20


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    # Round half up, then arithmetic shift right
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def bitlen(value):
    return value.bit_length()


def cmul(a, b, conj_b=False):
    ar, ai = a
    br, bi = b
    if conj_b:
        bi = -bi
    return (ar * br - ai * bi, ar * bi + ai * br)


def csat(value, bits):
    return (sat(value[0], bits), sat(value[1], bits))


def cround(value, shift, bits=16):
    return (sat(round_shift(value[0], shift), bits), sat(round_shift(value[1], shift), bits))


def recip_mantissa(divisor, quotient_bits):
    # Normalized divisor m in [2^15, 2^16); quotient floor((2^(15+q) - 1) / m)
    return ((1 << (15 + quotient_bits)) - 1) // divisor


# -----------------------------------------------------------------------------
# Word packing
# -----------------------------------------------------------------------------

def unpack_vector(word):
    # 256-bit word: antenna a at bits [32a+31:32a], I low half, Q high half
    vector = []
    for antenna in range(ANTENNAS):
        field = (word >> (32 * antenna)) & 0xFFFFFFFF
        real = field & 0xFFFF
        imag = (field >> 16) & 0xFFFF
        vector.append((real - ((real & 0x8000) << 1), imag - ((imag & 0x8000) << 1)))
    return vector


def pack_vector(vector, bits=16):
    word = 0
    mask = (1 << bits) - 1
    for antenna, (real, imag) in enumerate(vector):
        field = (real & mask) | ((imag & mask) << bits)
        word |= field << (2 * bits * antenna)
    return word


# -----------------------------------------------------------------------------
# Carrier geometry
# -----------------------------------------------------------------------------

def clamp_rbs(rbs):
    return max(1, min(MAX_RBS, rbs))


def subband_rbs(rbs):
    rbs = clamp_rbs(rbs)
    count = (rbs + RB_PER_SUBBAND - 1) // RB_PER_SUBBAND
    sizes = [RB_PER_SUBBAND] * count
    sizes[-1] = rbs - RB_PER_SUBBAND * (count - 1)
    return sizes


# Lower-triangle pairs (i > j) in bank order: column j ascending, then row i
PAIRS = [(i, j) for j in range(ANTENNAS) for i in range(j + 1, ANTENNAS)]


# -----------------------------------------------------------------------------
# Covariance accumulator
# -----------------------------------------------------------------------------

def covariance(residuals, cfg_load, cfg_floor):
    """Sum of r r^H over the subband, normalized to the bank format.

    Returns (offdiag dict (i, j) -> complex 20-bit, diag list, exponent, floor).
    """
    offdiag_sum = {}
    for (i, j) in PAIRS:
        real = 0
        imag = 0
        for r in residuals:
            product = cmul(r[i], r[j], conj_b=True)
            real += product[0]
            imag += product[1]
        offdiag_sum[(i, j)] = (real, imag)
    diag_sum = []
    for i in range(ANTENNAS):
        diag_sum.append(sum(r[i][0] * r[i][0] + r[i][1] * r[i][1] for r in residuals))

    largest = max(diag_sum)
    exponent = max(EXP_MIN, min(EXP_MAX, bitlen(largest) - 19))

    offdiag = {}
    for pair, (real, imag) in offdiag_sum.items():
        offdiag[pair] = (sat(round_shift(real, exponent), 20), sat(round_shift(imag, exponent), 20))
    diag = [min(BANK_MAX, round_shift(value, exponent)) for value in diag_sum]

    diag_max = max(diag)
    load = (diag_max * cfg_load) >> 16
    floor = max(1, (diag_max * cfg_floor) >> 16)
    diag = [min(BANK_MAX, value + load) for value in diag]
    return offdiag, diag, exponent, floor


# -----------------------------------------------------------------------------
# LDL factor unit and pivot reciprocal
# -----------------------------------------------------------------------------

def pivot_reciprocal(pivot):
    """Reciprocal of a positive pivot: 1/d = q * 2^-(p + 15), q in [2^14, 2^15)."""
    position = bitlen(pivot) - 1
    if position <= 15:
        mantissa = pivot << (15 - position)
    else:
        mantissa = pivot >> (position - 15)
    return recip_mantissa(mantissa, 15), position


def factor(offdiag, diag, floor):
    """R = L D L^H. Returns L (dict (i, j) -> Q4.11 complex), reciprocals [(q, p)]."""
    lower = {}
    scaled = {}
    recips = []
    for j in range(ANTENNAS):
        column = {}
        for i in range(j, ANTENNAS):
            if i == j:
                acc = (diag[j] << 7, 0)
            else:
                acc = (offdiag[(i, j)][0] << 7, offdiag[(i, j)][1] << 7)
            for k in range(j):
                if i == j:
                    left = lower[(j, k)]
                else:
                    left = lower[(i, k)]
                product = cmul(left, scaled[(j, k)], conj_b=True)
                acc = (acc[0] - product[0], acc[1] - product[1])
            column[i] = acc
        pivot = max(floor, round_shift(column[j][0], 7))
        q, p = pivot_reciprocal(pivot)
        recips.append((q, p))
        for i in range(j + 1, ANTENNAS):
            scaled[(i, j)] = cround(column[i], 11)
            product = (scaled[(i, j)][0] * q, scaled[(i, j)][1] * q)
            lower[(i, j)] = cround(product, p)
    return lower, recips


# -----------------------------------------------------------------------------
# Forward-backward solver
# -----------------------------------------------------------------------------

def solve(lower, recips, estimate):
    """One layer column h. Returns x (8 complex int16) and the gain g."""
    y = [estimate[0]]
    for i in range(1, ANTENNAS):
        acc = (estimate[i][0] << L_FRAC, estimate[i][1] << L_FRAC)
        for k in range(i):
            product = cmul(y[k], lower[(i, k)])
            acc = (acc[0] - product[0], acc[1] - product[1])
        y.append(cround(acc, L_FRAC))

    p_min = min(p for (_, p) in recips)
    z = []
    gain = 0
    for k in range(ANTENNAS):
        q, p = recips[k]
        value = cround((y[k][0] * q, y[k][1] * q), 15 + p - p_min)
        z.append(value)
        gain += y[k][0] * value[0] + y[k][1] * value[1]

    x = [None] * ANTENNAS
    x[7] = z[7]
    for i in range(ANTENNAS - 2, -1, -1):
        acc = (z[i][0] << L_FRAC, z[i][1] << L_FRAC)
        for k in range(ANTENNAS - 1, i, -1):
            product = cmul(x[k], lower[(k, i)], conj_b=True)
            acc = (acc[0] - product[0], acc[1] - product[1])
        x[i] = cround(acc, L_FRAC)
    return x, gain, p_min


# -----------------------------------------------------------------------------
# Slice output word
# -----------------------------------------------------------------------------

def headroom(value):
    magnitude = value if value >= 0 else ~value
    return 15 - bitlen(magnitude)


def slice_word(x, gain, exponent, p_min, rb, last):
    room = min(min(headroom(re), headroom(im)) for (re, im) in x)
    shift = room - 2
    if shift >= 0:
        x14 = [(re << shift, im << shift) for (re, im) in x]
    else:
        x14 = [cround(value, -shift, 14) for value in x]
    x_exp = -shift

    if gain == 0:
        g_mant = 0
        g_exp = 0
    else:
        length = bitlen(gain)
        g_exp = length - 12
        g_mant = gain >> g_exp if g_exp >= 0 else gain << (-g_exp)

    word = pack_vector(x14, 14)
    word |= ((x_exp - g_exp) & 0x7F) << 224
    word |= g_mant << 231
    word |= ((g_exp - exponent - p_min) & 0x7F) << 243
    word |= rb << 250
    word |= int(last) << 254
    return word


def unpack_slice_word(word):
    x14 = []
    for antenna in range(ANTENNAS):
        field = (word >> (28 * antenna)) & ((1 << 28) - 1)
        real = field & 0x3FFF
        imag = field >> 14
        x14.append((real - ((real & 0x2000) << 1), imag - ((imag & 0x2000) << 1)))

    def signed7(value):
        return value - ((value & 0x40) << 1)

    return {
        "x14": x14,
        "w_exp": signed7((word >> 224) & 0x7F),
        "g_mant": (word >> 231) & 0xFFF,
        "s_exp": signed7((word >> 243) & 0x7F),
        "rb": (word >> 250) & 0xF,
        "last": (word >> 254) & 1,
    }


# -----------------------------------------------------------------------------
# SINR and output scaler
# -----------------------------------------------------------------------------

def scale(word, cfg_sinr_floor):
    """Returns (out_data, out_exp, out_sinr) for one queue word."""
    fields = unpack_slice_word(word)
    g_mant = fields["g_mant"]
    if g_mant == 0:
        return 0, 0, 0

    tones = TONES_PER_RB * fields["rb"]
    value = tones * g_mant
    shift = fields["s_exp"] + 6
    if shift >= 0:
        sinr = value << shift
    else:
        sinr = round_shift(value, -shift)
    sinr = min(0xFFFF, sinr)
    if sinr < cfg_sinr_floor:
        return 0, 0, 0

    q = ((1 << 24) - 1) // g_mant
    weights = [cround((re * q, im * q), 11) for (re, im) in fields["x14"]]
    out_exp = fields["w_exp"] - 13
    return pack_vector(weights, 16), out_exp & 0xFF, sinr


# -----------------------------------------------------------------------------
# One carrier's slot
# -----------------------------------------------------------------------------

def carrier_slot(rbs, residual_words, estimate_words, cfg_load, cfg_floor, cfg_sinr_floor):
    """Whole-slot model of one carrier.

    residual_words: 12 * rbs words in tone order.
    estimate_words: 4 words a tone (layer 0 to 3), subband by subband.
    Returns the list of slice words and the list of output beats
    (out_data, out_exp, out_sinr, subband, tone, layer, last).
    """
    sizes = subband_rbs(rbs)
    slice_words = []
    beats = []
    tone_base = 0
    total_tones = TONES_PER_RB * sum(sizes)
    for subband, rb in enumerate(sizes):
        count = TONES_PER_RB * rb
        residuals = [unpack_vector(w) for w in residual_words[tone_base:tone_base + count]]
        offdiag, diag, exponent, floor = covariance(residuals, cfg_load, cfg_floor)
        lower, recips = factor(offdiag, diag, floor)
        for tone in range(count):
            for layer in range(LAYERS):
                index = LAYERS * (tone_base + tone) + layer
                h = unpack_vector(estimate_words[index])
                x, gain, p_min = solve(lower, recips, h)
                last = (tone_base + tone == total_tones - 1) and layer == LAYERS - 1
                word = slice_word(x, gain, exponent, p_min, rb, last)
                slice_words.append(word)
                data, out_exp, sinr = scale(word, cfg_sinr_floor)
                beats.append((data, out_exp, sinr, subband, tone, layer, int(last)))
        tone_base += count
    return slice_words, beats

"""Bit-exact reference model of the Diorite-MLD detector."""

import math

# CONSTANTS
INF = 16383                       # 14-bit metric that stands for an empty sum
DELTA_MAX = 1023                  # stored bit-metric offsets are 10 bits
MAX_RES_PER_RB = 84
W_SHIFT = 11                      # whitening matrix is Q4.11
CLASS_POINTS = (4, 16, 64)        # QPSK, 16QAM, 64QAM
CLASS_LEVELS = (2, 4, 8)
CLASS_SCALE = (23170, 10362, 5056)  # round(2^15 / sqrt(2, 10, 42))
SERVING_SCALE = 5056
LOG_POINTS = (11, 22, 33)         # round(8 ln M)
METRIC_BIAS = 64                  # keeps log-sums of many small metrics above zero
SHARE_BIAS = 64
CORRECTION = tuple(int(math.floor(8.0 * math.log1p(math.exp(-d / 8.0)) + 0.5)) for d in range(22))

MODE_AUTO = 0
ERR_ORDER = 1 << 0
ERR_CARRIER = 1 << 1
ERR_OVERLONG = 1 << 2
ERR_STALE_RE = 1 << 3
ERR_MISSING_LAST = 1 << 4


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def cap(value):
    return min(value, INF)


# LOG-SUM ARITHMETIC
def lse(a, b):
    if a == INF:
        return b
    if b == INF:
        return a
    difference = min(abs(a - b), len(CORRECTION))
    correction = CORRECTION[difference] if difference < len(CORRECTION) else 0
    return max(min(a, b) - correction, 0)


def lse_tree(values):
    values = list(values)
    while len(values) > 1:
        reduced = [lse(values[i], values[i + 1]) for i in range(0, len(values) - 1, 2)]
        if len(values) % 2:
            reduced.append(values[-1])
        values = reduced
    return values[0]


def add_metric(a, b):
    return INF if a == INF or b == INF else cap(a + b)


# INPUT WORDS
def unpack_re(word):
    y = [(signed(field(word, 32 * k, 16), 16), signed(field(word, 32 * k + 16, 16), 16)) for k in range(2)]
    h = [(signed(field(word, 64 + 24 * k, 12), 12), signed(field(word, 76 + 24 * k, 12), 12)) for k in range(4)]
    return y, h[0:2], h[2:4]


def pack_re(y, hs, hi):
    word = 0
    for k in range(2):
        word |= (y[k][0] & 0xFFFF) << (32 * k)
        word |= (y[k][1] & 0xFFFF) << (32 * k + 16)
    for k, (re, im) in enumerate(list(hs) + list(hi)):
        word |= (re & 0xFFF) << (64 + 24 * k)
        word |= (im & 0xFFF) << (76 + 24 * k)
    return word


def unpack_wm(word):
    w11 = signed(field(word, 0, 16), 16)
    w22 = signed(field(word, 16, 16), 16)
    w21 = (signed(field(word, 32, 16), 16), signed(field(word, 48, 16), 16))
    return w11, w22, w21


def pack_wm(w11, w22, w21):
    return (w11 & 0xFFFF) | (w22 & 0xFFFF) << 16 | (w21[0] & 0xFFFF) << 32 | (w21[1] & 0xFFFF) << 48


# WHITENING AND QR
def whiten_vector(matrix, v1, v2):
    w11, w22, w21 = matrix
    first = tuple(sat((w11 * c) >> W_SHIFT, 16) for c in v1)
    re = w21[0] * v1[0] - w21[1] * v1[1] + w22 * v2[0]
    im = w21[0] * v1[1] + w21[1] * v1[0] + w22 * v2[1]
    second = (sat(re >> W_SHIFT, 16), sat(im >> W_SHIFT, 16))
    return first, second


def inner(u, v):
    """Sum over antennas of conj(u) * v."""
    re = sum(a[0] * b[0] + a[1] * b[1] for a, b in zip(u, v))
    im = sum(a[0] * b[1] - a[1] * b[0] for a, b in zip(u, v))
    return re, im


def divide(numerator, divisor):
    if divisor == 0:
        return 0
    quotient = abs(numerator) // divisor
    return sat(-quotient if numerator < 0 else quotient, 16)


def reduce_re(re_word, wm_word):
    """Whitened, triangular RE: (z1, z2, r12, r11, r22)."""
    matrix = unpack_wm(wm_word)
    y, hs, hi = unpack_re(re_word)
    y = whiten_vector(matrix, *y)
    hs = whiten_vector(matrix, *hs)
    hi = whiten_vector(matrix, *hi)

    power_s = inner(hs, hs)[0]
    cross = inner(hs, hi)
    proj_y = inner(hs, y)
    power_i = inner(hi, hi)[0]
    proj_iy = inner(hi, y)

    r11 = min(math.isqrt(power_s), 32767)
    r12 = (divide(cross[0], r11), divide(cross[1], r11))
    z1 = (divide(proj_y[0], r11), divide(proj_y[1], r11))
    residual = max(power_i - (r12[0] * r12[0] + r12[1] * r12[1]), 0)
    r22 = min(math.isqrt(residual), 32767)
    num_re = proj_iy[0] - (r12[0] * z1[0] + r12[1] * z1[1])
    num_im = proj_iy[1] - (r12[0] * z1[1] - r12[1] * z1[0])
    z2 = (divide(num_re, r22), divide(num_im, r22))
    return z1, z2, r12, r11, r22


def pack_tone(tone):
    z1, z2, r12, r11, r22 = tone
    parts = [z1[0], z1[1], z2[0], z2[1], r12[0], r12[1], r11, r22]
    return sum((p & 0xFFFF) << (16 * k) for k, p in enumerate(parts))


def unpack_tone(word):
    p = [signed(field(word, 16 * k, 16), 16) for k in range(8)]
    return (p[0], p[1]), (p[2], p[3]), (p[4], p[5]), p[6], p[7]


# METRIC LANE
def gray(index):
    return index ^ (index >> 1)


def _flip_table():
    table = []
    for bit in range(3):
        row = []
        for index in range(8):
            want = ((gray(index) >> bit) & 1) ^ 1
            options = [j for j in range(8) if (gray(j) >> bit) & 1 == want]
            best = min(abs(j - index) for j in options)
            nearest = [j for j in options if abs(j - index) == best]
            assert len(nearest) == 1
            row.append(nearest[0])
        table.append(row)
    return table


FLIP = _flip_table()


def distance(value):
    magnitude = min(abs(value >> 2), 2047)
    return (magnitude * magnitude) >> 5


def slice_dimension(u, r11s):
    nearest = sum(1 for j in range(1, 8) if u >= r11s * (2 * j - 8))

    def level_distance(index):
        return distance(u - r11s * (2 * index - 7))

    best = level_distance(nearest)
    per_bit = []
    for bit in range(3):
        own = (gray(nearest) >> bit) & 1
        other = level_distance(FLIP[bit][nearest])
        per_bit.append((best, other) if own == 0 else (other, best))
    return best, per_bit


def hypothesis_scaled(tone, hypothesis):
    z1, z2, r12, r11, r22 = tone
    scale = CLASS_SCALE[hypothesis]
    r22h = (r22 * scale) >> 15
    r12h = ((r12[0] * scale) >> 15, (r12[1] * scale) >> 15)
    r11s = (r11 * SERVING_SCALE) >> 15
    return z1, z2, r12h, r11s, r22h


def point_of(hypothesis, index):
    levels = CLASS_LEVELS[hypothesis]
    return 2 * (index % levels) - (levels - 1), 2 * (index // levels) - (levels - 1)


def lane_metrics(scaled, a, b):
    """13 metrics of one interferer point: bit b value v at 2b+v, best at 12."""
    z1, z2, r12h, r11s, r22h = scaled
    e_re = z2[0] - r22h * a
    e_im = z2[1] - r22h * b
    u_re = z1[0] - (r12h[0] * a - r12h[1] * b)
    u_im = z1[1] - (r12h[0] * b + r12h[1] * a)
    m2 = cap(distance(e_re) + distance(e_im))
    best_i, bits_i = slice_dimension(u_re, r11s)
    best_q, bits_q = slice_dimension(u_im, r11s)
    base = m2 + METRIC_BIAS
    metrics = []
    for bit in range(3):
        for value in range(2):
            metrics.append(cap(base + bits_i[bit][value] + best_q))
    for bit in range(3):
        for value in range(2):
            metrics.append(cap(base + best_i + bits_q[bit][value]))
    metrics.append(cap(base + best_i + best_q))
    return metrics


def cycles_for(hypothesis, lanes):
    return -(-CLASS_POINTS[hypothesis] // lanes)


def hypothesis_result(tone, hypothesis, lanes):
    """Class log-likelihood and the 12 stored bit-metric offsets of one RE."""
    scaled = hypothesis_scaled(tone, hypothesis)
    even = [INF] * 13
    odd = [INF] * 13
    for cycle in range(cycles_for(hypothesis, lanes)):
        per_lane = []
        for lane in range(lanes):
            index = cycle * lanes + lane
            if index < CLASS_POINTS[hypothesis]:
                per_lane.append(lane_metrics(scaled, *point_of(hypothesis, index)))
            else:
                per_lane.append([INF] * 13)
        values = [lse_tree(m[k] for m in per_lane) for k in range(13)]
        target = even if cycle % 2 == 0 else odd
        for k in range(13):
            target[k] = lse(target[k], values[k])
    merged = [lse(even[k], odd[k]) for k in range(13)]
    best = merged[12]
    likelihood = INF if best == INF else cap(best + LOG_POINTS[hypothesis])
    deltas = []
    for k in range(12):
        if merged[k] == INF or best == INF:
            deltas.append(DELTA_MAX)
        else:
            deltas.append(min(max(merged[k] - best, 0), DELTA_MAX))
    return likelihood, deltas


def pack_metrics(deltas):
    return sum(d << (10 * k) for k, d in enumerate(deltas))


def pack_likelihoods(likelihoods):
    return sum(l << (16 * k) for k, l in enumerate(likelihoods))


# POSTERIOR AND COMBINER
def run_em(likelihoods, iterations=4):
    prior = [0, 0, 0]
    for _ in range(iterations):
        even = [INF] * 3
        odd = [INF] * 3
        for n, row in enumerate(likelihoods):
            weighted = [add_metric(prior[c], row[c]) for c in range(3)]
            norm = lse(lse(weighted[0], weighted[1]), weighted[2])
            target = even if n % 2 == 0 else odd
            for c in range(3):
                share = INF if weighted[c] == INF else cap(max(weighted[c] - norm, 0) + SHARE_BIAS)
                target[c] = lse(target[c], share)
        sums = [lse(even[c], odd[c]) for c in range(3)]
        total = lse(lse(sums[0], sums[1]), sums[2])
        prior = [INF if s == INF else max(s - total, 0) for s in sums]
    return prior


def fixed_prior(mode):
    return [0 if c == mode - 1 else INF for c in range(3)]


def combine(prior, likelihood_row, deltas_by_class, scale):
    weights = [add_metric(prior[c], likelihood_row[c]) for c in range(3)]
    llrs = []
    for bit in range(6):
        sums = []
        for value in range(2):
            terms = [INF if weights[c] == INF else cap(weights[c] + deltas_by_class[c][2 * bit + value])
                     for c in range(3)]
            sums.append(lse(lse(terms[0], terms[1]), terms[2]))
        raw = sums[1] - sums[0]
        llrs.append(max(-127, min(127, (raw * scale) >> 6)))
    return llrs


# PAIR DETECTION
def detect_pair(tones, mode, scale, lanes=8):
    classes = range(3) if mode == MODE_AUTO else [mode - 1]
    likelihoods = []
    deltas = []
    for tone in tones:
        row = [INF, INF, INF]
        per_class = [[DELTA_MAX] * 12 for _ in range(3)]
        for c in classes:
            row[c], per_class[c] = hypothesis_result(tone, c, lanes)
        likelihoods.append(row)
        deltas.append(per_class)
    prior = run_em(likelihoods) if mode == MODE_AUTO else fixed_prior(mode)
    return [combine(prior, likelihoods[n], deltas[n], scale) for n in range(len(tones))], prior, likelihoods


def pack_llr(llrs, carrier, rb_last, pair_last):
    word = sum((v & 0xFF) << (8 * b) for b, v in enumerate(llrs))
    return word | carrier << 48 | int(rb_last) << 50 | int(pair_last) << 51


# FRAMING
class Pair:
    def __init__(self, tag, carrier, mode, scale):
        self.tag = tag
        self.carrier = carrier
        self.mode = mode
        self.scale = scale
        self.res = []
        self.slot0_count = 0


def frame(matrices, res, config):
    """Split the two transfer streams into PRB pairs.

    matrices: list of (wm_data, carrier, slot, pair); res: list of
    (re_data, last, slot, pair); config(pair_index, carrier) -> (mode, scale)
    at the moment the pair's slot-0 matrix is taken. Returns closed pairs
    (with their REs as (re_data, wm_data)) and the sticky error bits.
    """
    pairs = []
    errors = 0
    wm_pos = 0
    re_pos = 0
    current = None
    slot = None
    matrix = None
    in_rb = False
    rb_count = 0
    opened = 0

    def close_pair():
        nonlocal current
        if current is not None and current.res:
            pairs.append(current)
        current = None

    def open_pair(entry):
        nonlocal current, slot, matrix, in_rb, rb_count, opened
        mode, scale = config(opened, entry[1])
        opened += 1
        current = Pair(entry[3], entry[1], mode, scale)
        slot, matrix, in_rb, rb_count = 0, entry[0], True, 0

    while True:
        if not in_rb:
            if wm_pos == len(matrices):
                break
            entry = matrices[wm_pos]
            wm_pos += 1
            data, carrier, wm_slot, tag = entry
            if current is not None:
                if wm_slot == 1 and tag == current.tag and carrier == current.carrier:
                    slot, matrix, in_rb, rb_count = 1, data, True, 0
                elif wm_slot == 1:
                    errors |= ERR_CARRIER if tag == current.tag else ERR_ORDER
                    close_pair()
                else:
                    errors |= ERR_ORDER
                    close_pair()
                    open_pair(entry)
            elif wm_slot == 0:
                open_pair(entry)
            else:
                errors |= ERR_ORDER
            continue

        if re_pos == len(res):
            break
        data, last, re_slot, tag = res[re_pos]
        step = ((tag * 2 + re_slot) - (current.tag * 2 + slot)) % 16
        if step == 0:
            re_pos += 1
            if rb_count < MAX_RES_PER_RB:
                current.res.append((data, matrix))
                rb_count += 1
                if slot == 0:
                    current.slot0_count += 1
            else:
                errors |= ERR_OVERLONG
            if last:
                in_rb = False
                if slot == 1:
                    close_pair()
        elif step >= 9:
            re_pos += 1
            errors |= ERR_STALE_RE
        else:
            errors |= ERR_MISSING_LAST
            in_rb = False
            if slot == 1:
                close_pair()
    return pairs, errors


def run_stream(matrices, res, config, lanes=8):
    """Expected llr_data words, in order, and the sticky error bits."""
    pairs, errors = frame(matrices, res, config)
    words = []
    for pair in pairs:
        tones = [reduce_re(re_word, wm_word) for re_word, wm_word in pair.res]
        llrs, _, _ = detect_pair(tones, pair.mode, pair.scale, lanes)
        count = len(llrs)
        for n, values in enumerate(llrs):
            rb_last = n == pair.slot0_count - 1 or n == count - 1
            words.append(pack_llr(values, pair.carrier, rb_last, n == count - 1))
    return words, errors, pairs

"""Writes the testbench's own vector cases under tests/cases from the reference model."""

import math
import os
import random
import sys

from mld_model import (ERR_STALE_RE, INF, detect_pair, divide, frame, hypothesis_result, inner, pack_re, pack_wm,
                       reduce_re, run_stream, unpack_re, unpack_wm, whiten_vector)
from scenario import NOISE_STD, Carrier, constellation, gaussian, pair_traffic, quantize, whitening_matrix
from gen_vectors import traffic

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
LANES = 6
AUTO = {0: (0, 16), 1: (0, 24), 2: (0, 40), 3: (0, 8)}
RESET_CONFIG = {c: (0, 64) for c in range(4)}

# CARRIER_CFG writes of the cfg_change case, each made while the pair before
# NEW_FROM is open and before that pair's slot-0 matrix is offered
CFG_CHANGE = {0: ((0, 16), (3, 40), 4), 1: ((2, 24), (0, 48), 5)}


def write_case(name, matrices, res, config, table):
    """config(pair_index, carrier) -> (mode, scale); table holds the values written before traffic."""
    words, errors, pairs = run_stream(matrices, res, config, LANES)
    folder = os.path.join(ROOT, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "wm.hex"), "w") as out:
        for data, carrier, slot, tag in matrices:
            out.write("%018x\n" % (tag << 67 | slot << 66 | carrier << 64 | data))
    with open(os.path.join(folder, "re.hex"), "w") as out:
        for data, last, slot, tag in res:
            out.write("%042x\n" % (tag << 162 | slot << 161 | int(last) << 160 | data))
    with open(os.path.join(folder, "llr.hex"), "w") as out:
        for word in words:
            out.write("%016x\n" % word)
    with open(os.path.join(folder, "meta.hex"), "w") as out:
        out.write("%08x\n%08x\n%08x\n%08x\n%08x\n" % (len(matrices), len(res), len(words), errors, len(pairs)))
        for carrier in range(4):
            mode, scale = table[carrier]
            out.write("%08x\n" % (scale << 8 | mode))
    print("%s: %d matrices, %d REs, %d LLRs, %d pairs, errors %02x"
          % (name, len(matrices), len(res), len(words), len(pairs), errors), file=sys.stderr)
    return words, errors, pairs


def fixed(table):
    return lambda _pair_index, carrier: table[carrier]


# CORE RESET INSIDE A RESOURCE BLOCK
def matrices_taken(matrices, res, count):
    """Matrices the block has taken once it holds the first count REs, with a resource block still open.

    A probe RE one key behind the open block is appended. The model reaches it,
    and flags it stale, only when every earlier RE has been taken.
    """
    _, _, slot, tag = res[count - 1]
    key = (2 * tag + slot - 1) % 16
    probe = (0, False, key % 2, key // 2)
    for taken in range(1, len(matrices) + 1):
        if frame_errors(matrices[:taken], res[:count] + [probe]) & ERR_STALE_RE:
            return taken
    raise ValueError("REs before the cut are never all taken")


def frame_errors(matrices, res):
    return frame(matrices, res, fixed(AUTO))[1]


def write_cut(name, source, cut_pair, cut_slot, offset):
    """Transfers left after a core reset that hits REs of one resource block mid-way."""
    matrices, res = source
    start = [k for k, r in enumerate(res) if r[3] == cut_pair % 8 and r[2] == cut_slot][0]
    count = start + offset
    assert not res[count - 1][1], "the cut must fall inside a resource block"
    assert not frame_errors(matrices, res[:count]) & ERR_STALE_RE
    taken = matrices_taken(matrices, res, count)
    write_case(name, matrices[taken:], res[count:], fixed(RESET_CONFIG), RESET_CONFIG)
    print("%s: cut after %d REs and %d matrices" % (name, count, taken), file=sys.stderr)


def read_case(name):
    folder = os.path.join(ROOT, name)
    matrices = []
    for line in open(os.path.join(folder, "wm.hex")):
        word = int(line, 16)
        matrices.append((word & (1 << 64) - 1, word >> 64 & 3, word >> 66 & 1, word >> 67 & 7))
    res = []
    for line in open(os.path.join(folder, "re.hex")):
        word = int(line, 16)
        res.append((word & (1 << 160) - 1, bool(word >> 160 & 1), word >> 161 & 1, word >> 162 & 7))
    return matrices, res


# PAIRS THAT CLOSE WITH NO RE
def empty_pairs():
    rng = random.Random(31)
    matrices, res = traffic(rng, [(0, 20, 20), (1, 20, 20), (2, 20, 20), (3, 20, 20), (0, 20, 20), (1, 20, 20), (2, 20, 20)])

    # pair 1 keeps its matrices and loses every RE
    res = [r for r in res if r[3] != 1]

    # pair 3 loses its REs and its slot-1 matrix, so the next slot-0 matrix closes it
    res = [r for r in res if r[3] != 3]
    matrices = [m for m in matrices if not (m[3] == 3 and m[2] == 1)]

    # pair 4 gets a slot-1 matrix of another carrier, which leaves its slot-1 REs stale
    index = [k for k, m in enumerate(matrices) if m[3] == 4 and m[2] == 1][0]
    data, carrier, slot, tag = matrices[index]
    matrices[index] = (data, (carrier + 1) % 4, slot, tag)
    return matrices, res


# PER-CARRIER CONFIGURATION CHANGED DURING TRAFFIC
def cfg_change():
    rng = random.Random(32)
    matrices, res = traffic(rng, [(n % 2, 84, 84) for n in range(7)])

    def config(pair_index, carrier):
        old, new, new_from = CFG_CHANGE[carrier]
        return new if pair_index >= new_from else old

    table = {0: CFG_CHANGE[0][0], 1: CFG_CHANGE[1][0], 2: (0, 64), 3: (0, 64)}
    return matrices, res, config, table


# CLASS DECISIONS
def class_pairs():
    """Weak interferer on carrier 0 and a QPSK interferer at 10 dB on carrier 1."""
    rng = random.Random(33)
    weak = Carrier(rng, 16, -10, 64)
    strong = Carrier(rng, 16, 10, 4)
    matrices, res = [], []
    for index in range(4):
        carrier, carrier_id = (weak, 0) if index % 2 == 0 else (strong, 1)
        m, r = pair_traffic(carrier, carrier_id, index % 8)
        tones = [reduce_re(word, m[slot][0]) for word, _, slot, _ in r]
        _, prior, _ = detect_pair(tones, 0, 64, LANES)
        if carrier_id == 0:
            assert max(prior) - min(prior) <= 2, "weak interferer favours a class: %s" % prior
        else:
            assert prior[0] < min(prior[1], prior[2]), "QPSK interferer not found: %s" % prior
        print("classes: pair %d prior %s" % (index, prior), file=sys.stderr)
        matrices += m
        res += r
    return matrices, res


# VALUES AT THE CLAMPS
UNIT_MATRIX = pack_wm(2048, 2048, (0, 0))
QAM64 = 2
CLAMP_CONFIG = {0: (0, 64), 1: (0, 64), 2: (3, 64), 3: (0, 64)}


def residual_negative(word, wm):
    """Whether |h_i|^2 - |r12|^2 of the second QR row comes out below zero."""
    matrix = unpack_wm(wm)
    _, hs, hi = unpack_re(word)
    hs = whiten_vector(matrix, *hs)
    hi = whiten_vector(matrix, *hi)
    r11 = min(math.isqrt(inner(hs, hs)[0]), 32767)
    cross = inner(hs, hi)
    r12 = (divide(cross[0], r11), divide(cross[1], r11))
    return inner(hi, hi)[0] < r12[0] ** 2 + r12[1] ** 2


def parallel_block(rng, wm, count):
    """REs whose interferer channel is the serving one turned by a multiple of 90 degrees."""
    words = []
    while len(words) < count:
        hs = [complex(rng.randint(-1500, 1500), rng.randint(-1500, 1500)) for _ in range(2)]
        hi = [h * rng.choice((1, 1j, -1, -1j)) for h in hs]
        xs, xi = constellation(rng, 64), constellation(rng, 4)
        y = [hs[k] * xs + hi[k] * xi + gaussian(rng, NOISE_STD) for k in range(2)]
        word = pack_re([quantize(v, 16) for v in y], [quantize(h, 12) for h in hs], [quantize(h, 12) for h in hi])
        if residual_negative(word, wm):
            words.append(word)
    return words


def saturated_block(rng, count):
    """REs whose 64QAM likelihood lies within 1023 of INF, so that a weighted bit-3 term passes INF.

    Serving and interferer channels sit on antennas 1 and 2 alone, so that z1 = y1 and z2 = y2. The
    interferer is near one point, and one serving dimension lies about 2,800 beyond the outer level.
    """
    words = []
    while len(words) < count:
        wanted = 6 + len(words) % 2
        serving = rng.randint(900, 2000)
        interferer = rng.randint(900, 2000)
        r11s = (serving * 5056) >> 15
        r22h = (interferer * 5056) >> 15
        y2 = tuple(r22h * rng.choice(range(-7, 8, 2)) + rng.randint(-20, 20) for _ in range(2))
        near = r11s * rng.choice(range(-7, 8, 2)) + rng.randint(-30, 30)
        far = rng.choice((1, -1)) * (7 * r11s + rng.randint(2600, 2900))
        y1 = (near, far) if rng.random() < 0.5 else (far, near)
        word = pack_re([y1, y2], [(serving, 0), (0, 0)], [(0, 0), (interferer, 0)])
        likelihood, offsets = hypothesis_result(reduce_re(word, UNIT_MATRIX), QAM64, LANES)
        if INF - 1023 <= likelihood < INF and likelihood + offsets[wanted] > INF:
            words.append(word)
    return words


def clamps():
    """A pair whose REs clamp the negative residual of the second QR row, then a 64QAM pair whose terms saturate."""
    rng = random.Random(34)
    noise = NOISE_STD ** 2
    wm = pack_wm(*whitening_matrix((1.3 * noise, 0.3 * noise * complex(0.5, 0.3), 1.3 * noise)))
    matrices, res = [], []
    for slot in range(2):
        matrices.append((wm, 0, slot, 0))
        words = parallel_block(rng, wm, 24)
        res += [(word, n == len(words) - 1, slot, 0) for n, word in enumerate(words)]
    for slot in range(2):
        matrices.append((UNIT_MATRIX, 2, slot, 1))
        words = saturated_block(rng, 16)
        res += [(word, n == len(words) - 1, slot, 1) for n, word in enumerate(words)]
    return matrices, res


# SMALLEST PAIR
def pair_of_two():
    """One RE in each slot of a carrier-0 pair."""
    return traffic(random.Random(35), [(0, 1, 1)])


def main():
    write_case("empty_pairs", *empty_pairs(), fixed(AUTO), AUTO)
    write_case("cfg_change", *cfg_change())
    write_case("classes", *class_pairs(), fixed(RESET_CONFIG), RESET_CONFIG)
    write_case("clamps", *clamps(), fixed(CLAMP_CONFIG), CLAMP_CONFIG)
    write_case("pair_of_two", *pair_of_two(), fixed(RESET_CONFIG), RESET_CONFIG)
    write_cut("cut_slot0", read_case("short_pairs"), 3, 0, 40)
    write_cut("cut_slot1", read_case("framing"), 3, 1, 15)


if __name__ == "__main__":
    main()

"""Writes the rate testbench's vector cases under tests/cases from the reference model."""

import cmath
import math
import random

from gen_bench_cases import fixed, write_case
from gen_vectors import traffic
from mld_model import pack_re, pack_wm
from scenario import constellation, gaussian, quantize

AUTO, QPSK, QAM16, QAM64 = 0, 1, 2, 3
SCALES = (16, 24, 40, 8)
FULL = 84


def uniform(mode):
    return {c: (mode, SCALES[c]) for c in range(4)}


# FULL PAIRS OVER FOUR CARRIERS, ONE CLASS MODE
def interleaved(name, seed, mode, pairs):
    matrices, res = traffic(random.Random(seed), [(n % 4, FULL, FULL) for n in range(pairs)])
    table = uniform(mode)
    write_case(name, matrices, res, fixed(table), table)


# A FULL AUTOMATIC PAIR FOLLOWED BY A SHORTER ONE
# Couple j uses carriers 2j and 2j + 1 modulo 4, so the full pairs run on carriers 0 and 2.
def couples(name, seed, second_mode, second_count, count):
    plan = []
    for j in range(count):
        first = 2 * j % 4
        plan += [(first, FULL, FULL), (first + 1, second_count // 2, second_count - second_count // 2)]
    matrices, res = traffic(random.Random(seed), plan)
    table = {0: (AUTO, 16), 1: (second_mode, 24), 2: (AUTO, 40), 3: (second_mode, 8)}
    write_case(name, matrices, res, fixed(table), table)


# STRONG CHANNELS
# Each RE draws its own whitened channel, so that r11 and r22 step through every power of two up to 32,000. The
# matrix is a 15.6x gain on both antennas, which keeps the raw channel within 12 bits at the top of the range.
# Every second RE puts a strong root against a weak one, to keep the whitened y below saturation.
STRONG_GAIN = 32000
STRONG_ROOTS = (40, 100, 300, 700, 1500, 2500, 3500, 4200, 5000, 6500, 8000, 9500, 12000, 14500, 16500, 19000,
                22000, 24500, 27000, 30000, 32000)


def strong_block(rng, count, first):
    matrix = pack_wm(STRONG_GAIN, STRONG_GAIN, (rng.randrange(-200, 200), rng.randrange(-200, 200)))
    words = []
    for n in range(count):
        strong_root = STRONG_ROOTS[(first + n // 2) % len(STRONG_ROOTS)]
        weak_root = STRONG_ROOTS[(first + 3 * n) % 6]
        r11, r22 = (strong_root, weak_root) if n % 2 == 0 else (weak_root, strong_root)
        angle = rng.uniform(0.1, 0.5 * math.pi - 0.1)
        u = [cmath.rect(math.cos(angle), rng.uniform(0, 2 * math.pi)), cmath.rect(math.sin(angle), rng.uniform(0, 2 * math.pi))]
        across = [-u[1].conjugate(), u[0].conjugate()]
        lean = rng.uniform(-0.3, 0.3) * r22
        raw = 2 ** 11 / STRONG_GAIN
        hs = [r11 * raw * u[k] for k in range(2)]
        hi = [(lean * u[k] + r22 * across[k]) * raw for k in range(2)]
        xs = constellation(rng, 64)
        xi = constellation(rng, 16)
        y = [hs[k] * xs * 0.6 + hi[k] * xi * 0.6 + gaussian(rng, 4.0) for k in range(2)]
        words.append(pack_re([quantize(v, 16) for v in y], [quantize(v, 12) for v in hs], [quantize(v, 12) for v in hi]))
    return matrix, words


def strong(name, seed, mode, counts):
    rng = random.Random(seed)
    matrices, res = [], []
    first = 0
    for tag, (carrier, count0, count1) in enumerate(counts):
        for slot, count in ((0, count0), (1, count1)):
            matrix, words = strong_block(rng, count, first)
            first += count
            matrices.append((matrix, carrier, slot, tag))
            res += [(word, n == count - 1, slot, tag) for n, word in enumerate(words)]
    table = uniform(mode)
    write_case(name, matrices, res, fixed(table), table)


def main():
    interleaved("rate_fixed_qpsk", 41, QPSK, 8)
    interleaved("rate_fixed_16qam", 42, QAM16, 8)
    interleaved("rate_fixed_64qam", 43, QAM64, 8)
    couples("rate_couple_fixed144", 44, QAM64, 144, 6)
    couples("rate_couple_fixed100", 45, QAM64, 100, 6)
    couples("rate_couple_auto144", 46, AUTO, 144, 6)
    couples("rate_couple_auto100", 47, AUTO, 100, 6)
    interleaved("rate_llr_hold", 48, QAM64, 10)
    strong("rate_strong", 49, QAM16, [(1, 21, 21), (2, 12, 9)])


if __name__ == "__main__":
    main()

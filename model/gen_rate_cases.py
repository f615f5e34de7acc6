"""Writes the rate testbench's vector cases under tests/cases from the reference model."""

import random

from gen_bench_cases import fixed, write_case
from gen_vectors import traffic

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


def main():
    interleaved("rate_fixed_qpsk", 41, QPSK, 8)
    interleaved("rate_fixed_16qam", 42, QAM16, 8)
    interleaved("rate_fixed_64qam", 43, QAM64, 8)
    couples("rate_couple_fixed144", 44, QAM64, 144, 6)
    couples("rate_couple_fixed100", 45, QAM64, 100, 6)
    couples("rate_couple_auto144", 46, AUTO, 144, 6)
    couples("rate_couple_auto100", 47, AUTO, 100, 6)
    interleaved("rate_llr_hold", 48, QAM64, 10)


if __name__ == "__main__":
    main()

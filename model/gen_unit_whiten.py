"""Writes the whitening unit's test vectors under tests/cases/unit_whiten from the reference model."""

import math
import os
import random
import sys

from mld_model import pack_re, pack_tone, pack_wm, reduce_re, unpack_re, unpack_wm, whiten_vector, inner
from scenario import Carrier

FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "unit_whiten")
SCENARIO_PAIRS = 8
CORNER_COUNT = 700


def random_matrix(rng, bits):
    top = (1 << (bits - 1)) - 1
    return (rng.randint(-top - 1, top), rng.randint(-top - 1, top), (rng.randint(-top - 1, top), rng.randint(-top - 1, top)))


def random_complex(rng, bits):
    top = (1 << (bits - 1)) - 1
    return (rng.randint(-top - 1, top), rng.randint(-top - 1, top))


def extreme_complex(rng, bits):
    top = (1 << (bits - 1)) - 1
    return (rng.choice((-top - 1, top)), rng.choice((-top - 1, top)))


def scenario_traffic(rng):
    """REs of several carriers' PRB pairs, with a new whitening matrix per resource block."""
    carriers = [Carrier(rng, rng.uniform(12, 22), rng.uniform(0, 18), rng.choice((4, 16, 64))) for _ in range(4)]
    entries = []
    for pair in range(SCENARIO_PAIRS):
        carrier = carriers[pair % 4]
        index = 0
        for _ in range(2):
            wm, words = carrier.resource_block(rng.choice((84, 40, 12, 1)))
            for word in words:
                entries.append((word, wm, index, pair % 2))
                index += 1
    return entries


def corner_re(rng, kind):
    """One RE word and matrix of a named corner case."""
    matrix = random_matrix(rng, rng.choice((6, 12, 14, 16)))
    y = [random_complex(rng, 16) for _ in range(2)]
    hs = [random_complex(rng, 12) for _ in range(2)]
    hi = [random_complex(rng, 12) for _ in range(2)]
    if kind == "zero_channel":
        hs = [(0, 0), (0, 0)]
        hi = [(0, 0), (0, 0)]
    elif kind == "zero_serving":
        hs = [(0, 0), (0, 0)]
    elif kind == "zero_interferer":
        hi = [(0, 0), (0, 0)]
    elif kind == "parallel":
        hi = list(hs)
    elif kind == "scaled":
        scale = rng.choice((-2, -1, 2, 3))
        hi = [(max(-2048, min(2047, scale * c[0])), max(-2048, min(2047, scale * c[1]))) for c in hs]
    elif kind == "extreme":
        matrix = (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)),
                  (rng.choice((-32768, 32767)), rng.choice((-32768, 32767))))
        y = [extreme_complex(rng, 16) for _ in range(2)]
        hs = [extreme_complex(rng, 12) for _ in range(2)]
        hi = [extreme_complex(rng, 12) for _ in range(2)]
    elif kind == "largest":
        matrix = (-32768, -32768, (-32768, -32768))
        y = [(-32768, -32768), (-32768, -32768)]
        hs = [(-2048, -2048), (-2048, -2048)]
        hi = [(-2048, -2048), (-2048, -2048)]
    elif kind == "identity":
        matrix = (2048, 2048, (0, 0))
        y = [random_complex(rng, rng.choice((8, 12, 16))) for _ in range(2)]
        hs = [random_complex(rng, rng.choice((3, 6, 12))) for _ in range(2)]
        hi = [random_complex(rng, rng.choice((3, 6, 12))) for _ in range(2)]
    elif kind == "small":
        matrix = random_matrix(rng, 13)
        hs = [random_complex(rng, 4) for _ in range(2)]
        hi = [random_complex(rng, 4) for _ in range(2)]
    return pack_re(y, hs, hi), pack_wm(*matrix)


KINDS = ("random", "zero_channel", "zero_serving", "zero_interferer", "parallel", "scaled",
         "extreme", "largest", "identity", "small")


def corner_traffic(rng):
    entries = []
    wm = None
    for n in range(CORNER_COUNT):
        kind = KINDS[n % len(KINDS)] if n < 3 * len(KINDS) else rng.choice(KINDS)
        word, matrix = corner_re(rng, kind)
        # Reuse the previous matrix now and then, so that runs of REs share one.
        if wm is None or rng.random() < 0.7:
            wm = matrix
        entries.append((word, wm, rng.randrange(256), rng.randrange(2)))
    return entries


def coverage(entries):
    """Counts of the arithmetic corners that the vectors reach."""
    counts = dict.fromkeys(("r11_zero", "r22_zero", "r11_saturated", "r22_saturated", "quotient_saturated_positive",
                            "quotient_saturated_negative", "negative_with_remainder", "residual_clamped",
                            "whitening_saturated"), 0)
    for word, wm, _, _ in entries:
        z1, z2, r12, r11, r22 = reduce_re(word, wm)
        matrix = unpack_wm(wm)
        y, hs, hi = unpack_re(word)
        white = [whiten_vector(matrix, *v) for v in (y, hs, hi)]
        values = [c for vector in white for pair in vector for c in pair]
        counts["whitening_saturated"] += any(abs(v) >= 32767 for v in values)
        counts["r11_zero"] += r11 == 0
        counts["r22_zero"] += r22 == 0
        counts["r11_saturated"] += r11 == 32767
        counts["r22_saturated"] += r22 == 32767
        quotients = list(z1) + list(z2) + list(r12)
        counts["quotient_saturated_positive"] += 32767 in quotients
        counts["quotient_saturated_negative"] += -32768 in quotients
        cross = inner(white[1], white[2])
        power_i = inner(white[2], white[2])[0]
        if r11:
            counts["negative_with_remainder"] += any(n < 0 and abs(n) % r11 and abs(n) // r11 < 32768 for n in cross)
            counts["residual_clamped"] += power_i - (r12[0] ** 2 + r12[1] ** 2) < 0
    return counts


def main():
    rng = random.Random(21)
    entries = scenario_traffic(rng) + corner_traffic(rng)
    os.makedirs(FOLDER, exist_ok=True)
    with open(os.path.join(FOLDER, "vectors.hex"), "w") as out:
        out.write("// Written by model/gen_unit_whiten.py: tone, bank, index, matrix, RE\n")
        for word, wm, index, bank in entries:
            tone = pack_tone(reduce_re(word, wm))
            out.write("%091x\n" % (tone << 233 | bank << 232 | index << 224 | wm << 160 | word))
    with open(os.path.join(FOLDER, "count.hex"), "w") as out:
        out.write("// Written by model/gen_unit_whiten.py\n")
        out.write("%08x\n" % len(entries))
    print("%d REs" % len(entries), file=sys.stderr)
    for name, value in coverage(entries).items():
        print("%-28s %d" % (name, value), file=sys.stderr)


if __name__ == "__main__":
    main()

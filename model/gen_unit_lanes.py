"""Writes the lane and log-sum tree unit vectors under tests/cases/unit_lanes from the reference model."""

import os
import random

from mld_model import (CLASS_POINTS, INF, hypothesis_result, pack_likelihoods, pack_metrics, pack_tone,
                       reduce_re, unpack_tone)
from scenario import Carrier

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "unit_lanes")
LANE_COUNTS = {6: 120, 8: 320, 12: 120}


def scenario_tones(rng, count):
    tones = []
    while len(tones) < count:
        carrier = Carrier(rng, rng.uniform(8, 24), rng.uniform(-5, 18), rng.choice((4, 16, 64)))
        wm, words = carrier.resource_block(rng.randrange(4, 24))
        tones += [reduce_re(word, wm) for word in words]
    return tones[:count]


def corner_tones(rng):
    big = (32767, -32768)
    tones = [
        ((0, 0), (0, 0), (0, 0), 0, 0),
        ((100, -200), (50, 60), (300, -40), 0, 900),
        ((-32768, 32767), (32767, -32768), (0, 0), 2000, 1500),
        ((32767, 32767), (-32768, -32768), (-32768, 32767), 32767, 32767),
        ((-32768, -32768), (32767, 32767), (32767, -32768), 1, 1),
        ((5000, -7000), (-9000, 4000), (-20000, 20000), 30000, 3),
        ((0, 0), (32767, -32768), (0, 0), 32767, 0),
    ]
    for _ in range(12):
        tones.append(((rng.choice(big), rng.choice(big)), (rng.choice(big), rng.choice(big)),
                      (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)),
                      rng.randrange(0, 64), rng.randrange(0, 64)))
    # Whole random words give negative r11 and r22 too, which the arithmetic must still follow.
    for _ in range(16):
        tones.append(unpack_tone(rng.getrandbits(128)))
    return tones


def write_case(lanes, count, seed):
    rng = random.Random(seed)
    tones = corner_tones(rng) + scenario_tones(rng, count)
    rng.shuffle(tones)
    stimulus = []
    metric_writes = []
    llh_writes = []
    index = rng.randrange(256)
    bank = 0
    for tone in tones:
        mask = rng.choice((7, 7, 7, 7, 7, 1, 2, 4, 3, 5, 6))
        gap = 0 if rng.random() < 0.8 else rng.randrange(1, 6)
        if rng.random() < 0.05:
            bank ^= 1
        row = [INF, INF, INF]
        for hypothesis in range(3):
            if mask >> hypothesis & 1:
                likelihood, deltas = hypothesis_result(tone, hypothesis, lanes)
                row[hypothesis] = likelihood
                metric_writes.append(hypothesis << 137 | bank << 136 | index << 128 | pack_metrics(deltas))
        llh_writes.append(bank << 72 | index << 64 | pack_likelihoods(row))
        stimulus.append(gap << 140 | bank << 139 | index << 131 | mask << 128 | pack_tone(tone))
        index = (index + 1) % 256

    os.makedirs(ROOT, exist_ok=True)
    prefix = os.path.join(ROOT, "lanes%d_" % lanes)
    header = "// written by model/gen_unit_lanes.py\n"
    with open(prefix + "stimulus.hex", "w") as out:
        out.write(header)
        out.writelines("%037x\n" % word for word in stimulus)
    with open(prefix + "metric.hex", "w") as out:
        out.write(header)
        out.writelines("%035x\n" % word for word in metric_writes)
    with open(prefix + "llh.hex", "w") as out:
        out.write(header)
        out.writelines("%019x\n" % word for word in llh_writes)
    with open(prefix + "counts.hex", "w") as out:
        out.write(header)
        out.write("%08x\n%08x\n%08x\n" % (len(stimulus), len(metric_writes), len(llh_writes)))
    points = sum(CLASS_POINTS[h] for word in stimulus for h in range(3) if word >> (128 + h) & 1)
    print("lanes %d: %d REs, %d metric writes, %d points" % (lanes, len(stimulus), len(metric_writes), points))


def main():
    for seed, (lanes, count) in enumerate(sorted(LANE_COUNTS.items())):
        write_case(lanes, count, 40 + seed)


if __name__ == "__main__":
    main()

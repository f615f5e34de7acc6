"""Writes the posterior and combiner unit vectors under tests/cases/unit_posterior from the reference model."""

import os
import random

from mld_model import (DELTA_MAX, INF, combine, fixed_prior, hypothesis_result, pack_likelihoods, pack_llr,
                       pack_metrics, reduce_re, run_em)
from scenario import Carrier

FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "unit_posterior")
LANES = 8

# back-pressure patterns of the testbench
READY_ALWAYS = 0
READY_RANDOM_HIGH = 1
READY_RANDOM_LOW = 2
READY_LONG_STALL = 3


class Case:
    def __init__(self, name, mode, rows, deltas, written, scale, carrier, slot0_count, ready):
        self.name = name
        self.mode = mode
        self.rows = rows
        self.deltas = deltas
        self.written = written
        self.scale = scale
        self.carrier = carrier
        self.slot0_count = slot0_count
        self.ready = ready


def traffic_case(rng, name, mode, count, interferer, inr_db, scale, carrier, slot0_count, ready):
    source = Carrier(rng, rng.uniform(12, 22), inr_db, interferer)
    classes = range(3) if mode == 0 else [mode - 1]
    rows, deltas, written = [], [], []
    remaining = count
    while remaining:
        size = min(remaining, 84)
        wm, words = source.resource_block(size)
        for word in words:
            tone = reduce_re(word, wm)
            row = [INF] * 3
            per_class = [[DELTA_MAX] * 12 for _ in range(3)]
            for c in classes:
                row[c], per_class[c] = hypothesis_result(tone, c, LANES)
            rows.append(row)
            deltas.append(per_class)
            written.append([c in classes for c in range(3)])
        remaining -= size
    return Case(name, mode, rows, deltas, written, scale, carrier, slot0_count, ready)


def synthetic_case(rng, name, count, draw_row, scale, carrier, slot0_count, ready):
    """Rows from draw_row(); a class with an empty likelihood keeps its metric word unwritten."""
    rows, deltas, written = [], [], []
    for _ in range(count):
        row = draw_row()
        rows.append(row)
        deltas.append([[rng.choice((0, rng.randrange(1024))) for _ in range(12)] for _ in range(3)])
        written.append([row[c] != INF for c in range(3)])
    return Case(name, 0, rows, deltas, written, scale, carrier, slot0_count, ready)


def expected(case):
    prior = run_em(case.rows) if case.mode == 0 else fixed_prior(case.mode)
    # A prior above INF acts as INF in add_metric, so the hardware holds it saturated.
    held = [min(p, INF) for p in prior]
    count = len(case.rows)
    words = []
    for n in range(count):
        deltas = [case.deltas[n][c] if case.written[n][c] else [DELTA_MAX] * 12 for c in range(3)]
        llrs = combine(prior, case.rows[n], deltas, case.scale)
        assert llrs == combine(held, case.rows[n], deltas, case.scale)
        rb_last = n == case.slot0_count - 1 or n == count - 1
        words.append(pack_llr(llrs, case.carrier, rb_last, n == count - 1))
    return prior, held, words


def build_cases():
    rng = random.Random(2024)
    cases = []

    # TRAFFIC
    cases.append(traffic_case(rng, "full_64qam", 0, 168, 64, 15, 16, 0, 84, READY_ALWAYS))
    cases.append(traffic_case(rng, "full_qpsk", 0, 168, 4, 12, 24, 1, 84, READY_RANDOM_HIGH))
    cases.append(traffic_case(rng, "full_16qam_stall", 0, 168, 16, 10, 40, 2, 84, READY_LONG_STALL))
    cases.append(traffic_case(rng, "one_re", 0, 1, 16, 8, 8, 3, 1, READY_ALWAYS))
    cases.append(traffic_case(rng, "two_res", 0, 2, 4, 14, 64, 0, 1, READY_RANDOM_LOW))
    cases.append(traffic_case(rng, "three_res", 0, 3, 64, 4, 20, 1, 2, READY_ALWAYS))
    cases.append(traffic_case(rng, "weak_interferer", 0, 60, 4, 0, 16, 2, 30, READY_RANDOM_HIGH))
    cases.append(traffic_case(rng, "fixed_qpsk", 1, 40, 4, 12, 20, 3, 20, READY_RANDOM_HIGH))
    cases.append(traffic_case(rng, "fixed_16qam", 2, 17, 16, 12, 32, 0, 9, READY_ALWAYS))
    cases.append(traffic_case(rng, "fixed_64qam_stall", 3, 168, 64, 12, 20, 1, 84, READY_LONG_STALL))
    cases.append(traffic_case(rng, "uneven_slots", 0, 121, 16, 16, 255, 2, 84, READY_RANDOM_LOW))

    # CORNERS
    def near_row():
        base = rng.randrange(0, 3000)
        return [min(base + rng.randrange(0, 30), INF - 1) for _ in range(3)]

    def sprinkled_row():
        return [INF if rng.random() < 0.25 else rng.randrange(0, 4000) for _ in range(3)]

    def empty_class_row():
        return [rng.randrange(50, 400), INF, rng.randrange(50, 400)]

    def extreme_row():
        return rng.choice(([0, INF - 1, INF], [INF - 1, INF, 0], [0, INF - 1, INF - 30], [5, INF - 2, INF]))

    def high_row():
        return [rng.randrange(INF - 700, INF) for _ in range(3)]

    cases.append(synthetic_case(rng, "close_values", 168, near_row, 64, 3, 84, READY_RANDOM_HIGH))
    cases.append(synthetic_case(rng, "sprinkled_empty", 75, sprinkled_row, 24, 0, 40, READY_RANDOM_LOW))
    cases.append(synthetic_case(rng, "empty_class", 30, empty_class_row, 16, 1, 15, READY_ALWAYS))
    cases.append(synthetic_case(rng, "all_empty", 5, lambda: [INF, INF, INF], 16, 2, 3, READY_RANDOM_HIGH))
    cases.append(synthetic_case(rng, "extreme", 9, extreme_row, 1, 3, 0, READY_ALWAYS))
    # Class 1 passes INF after the first iteration and must stay empty from then on.
    overflow = iter([[0, INF - 23, INF]] + [[0, INF, INF]] * 20)
    cases.append(synthetic_case(rng, "prior_overflow", 21, lambda: next(overflow), 32, 2, 21, READY_ALWAYS))
    cases.append(synthetic_case(rng, "near_saturation", 33, high_row, 128, 0, 33, READY_RANDOM_HIGH))
    cases.append(synthetic_case(rng, "scale_zero", 8, near_row, 0, 1, 4, READY_ALWAYS))
    cases.append(synthetic_case(rng, "one_empty_re", 1, lambda: [INF, INF, INF], 16, 2, 1, READY_ALWAYS))
    cases.append(synthetic_case(rng, "short_stall", 12, sprinkled_row, 200, 3, 6, READY_LONG_STALL))
    return cases


def main():
    cases = build_cases()
    os.makedirs(FOLDER, exist_ok=True)
    headers, priors, llh_lines, metric_lines, mask_lines, llr_lines = [], [], [], [], [], []
    offset = 0
    for case in cases:
        prior, held, words = expected(case)
        count = len(case.rows)
        headers.append(count | case.slot0_count << 12 | case.mode << 20 | case.ready << 24 | case.carrier << 28
                       | case.scale << 32 | offset << 40)
        priors.append(sum(p << (14 * c) for c, p in enumerate(held)))
        for n in range(count):
            llh_lines.append(pack_likelihoods(case.rows[n]))
            for c in range(3):
                metric_lines.append(pack_metrics(case.deltas[n][c]))
            mask_lines.append(sum(int(case.written[n][c]) << c for c in range(3)))
        llr_lines.extend(words)
        offset += count

    def write(name, width, values):
        with open(os.path.join(FOLDER, name), "w") as out:
            out.write("// Generated by model/gen_unit_posterior.py\n")
            for value in values:
                out.write("%0*x\n" % (width, value))

    # An all-ones header ends the list.
    write("header.hex", 16, headers + [(1 << 64) - 1])
    write("prior.hex", 11, priors)
    write("llh.hex", 16, llh_lines)
    write("metric.hex", 32, metric_lines)
    write("written.hex", 1, mask_lines)
    write("llr.hex", 16, llr_lines)
    for index, case in enumerate(cases):
        print("case %d: %s, %d REs" % (index, case.name, len(case.rows)))


if __name__ == "__main__":
    main()

"""Writes the testbench's vector files under tests/cases from the reference model."""

import os
import random
import sys

from mld_model import run_stream
from scenario import Carrier, pair_traffic

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
LANES = 6


def write_case(name, matrices, res, config_table, tail=None):
    """config_table: carrier -> (mode, scale), fixed for the case."""
    def config(_pair_index, carrier):
        return config_table[carrier]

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
            mode, scale = config_table[carrier]
            out.write("%08x\n" % (scale << 8 | mode))
    return words, errors, pairs


def traffic(rng, plan):
    """plan: list of (carrier, count0, count1); tags count up from 0."""
    carriers = {}
    matrices = []
    res = []
    for index, (carrier_id, count0, count1) in enumerate(plan):
        if carrier_id not in carriers:
            carriers[carrier_id] = Carrier(rng, rng.uniform(12, 22), rng.uniform(0, 18), rng.choice((4, 16, 64)))
        m, r = pair_traffic(carriers[carrier_id], carrier_id, index % 8, count0, count1)
        matrices += m
        res += r
    return matrices, res


def main():
    auto = {0: (0, 16), 1: (0, 24), 2: (0, 40), 3: (0, 8)}

    rng = random.Random(11)
    matrices, res = traffic(rng, [(n % 4, 84, 84) for n in range(12)])
    write_case("workload", matrices, res, auto)

    rng = random.Random(12)
    carrier = Carrier(rng, 16, 12, 64)
    matrices, res = [], []
    for index in range(4):
        m, r = pair_traffic(carrier, 1, index % 8)
        matrices += m
        res += r
    write_case("partial", matrices, res, {0: (0, 64), 1: (3, 20), 2: (0, 64), 3: (0, 64)})

    rng = random.Random(13)
    matrices, res = traffic(rng, [(0, 84, 84), (1, 1, 1), (2, 20, 20), (3, 84, 84), (0, 60, 60), (1, 84, 36), (2, 1, 1)])
    write_case("short_pairs", matrices, res, auto)

    rng = random.Random(14)
    matrices, res = traffic(rng, [(0, 84, 84), (1, 84, 84), (2, 84, 84), (3, 84, 84), (0, 84, 84)])
    write_case("idle_then_traffic", matrices, res, {0: (1, 20), 1: (2, 20), 2: (3, 20), 3: (0, 20)})

    # framing faults, each followed by good traffic
    rng = random.Random(15)
    matrices, res = traffic(rng, [(0, 30, 30), (1, 30, 30), (2, 30, 30), (3, 30, 30), (0, 30, 30), (1, 30, 30)])
    pair1 = [k for k, r in enumerate(res) if r[3] == 1 and r[2] == 0]
    data, _, slot, tag = res[pair1[-1]]
    res[pair1[-1]] = (data, False, slot, tag)          # lost re_last
    matrices.insert(6, matrices[5])                      # extra whitening transfer
    long_rb = [k for k, r in enumerate(res) if r[3] == 4 and r[2] == 1]
    extra = [(res[long_rb[0]][0], False, 1, 4)] * 60
    res[long_rb[0]:long_rb[0]] = extra                   # overlong resource block
    words, errors, pairs = write_case("framing", matrices, res, auto)
    print("framing: %d LLRs, %d pairs, errors %x" % (len(words), len(pairs), errors), file=sys.stderr)


if __name__ == "__main__":
    main()

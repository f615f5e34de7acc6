"""Writes the testbench's own vector cases under tests/cases from the reference model."""

import os
import random
import sys

from mld_model import ERR_STALE_RE, detect_pair, frame, reduce_re, run_stream
from scenario import Carrier, pair_traffic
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


def main():
    write_case("empty_pairs", *empty_pairs(), fixed(AUTO), AUTO)
    write_case("cfg_change", *cfg_change())
    write_case("classes", *class_pairs(), fixed(RESET_CONFIG), RESET_CONFIG)
    write_cut("cut_slot0", read_case("short_pairs"), 3, 0, 40)
    write_cut("cut_slot1", read_case("framing"), 3, 1, 15)


if __name__ == "__main__":
    main()

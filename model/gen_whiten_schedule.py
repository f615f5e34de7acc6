"""Writes rtl/mld_whiten_schedule.sv, the whitening unit's modulo schedule for every frame that LANES gives."""

import os
import random
import sys

RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "mld_whiten_schedule.sv")
FRAMES = (9, 8, 6, 5, 4)
STARTS = 24
STEPS = 1500
LATENCY_WEIGHT = 16
AGE_BITS = 9

# Jobs in the RTL's order: name, unit kind, dependencies as (job, cycles).
# Cycles from a job's age to a consumer's age: a product reaches another unit's
# operand register after one cycle and its multipliers after two, a register
# input after one. A divider result is registered nine cycles after its start.
TO_OPERAND = 2
TO_INPUT = 1
DIVIDER_TO_DIVIDER = 10
DIVIDER_TO_OPERAND = 11
WHITE = ("whiten_hs1_hi1re", "whiten_hs_re", "whiten_hs_im", "whiten_hi1im_y1", "whiten_hi_re",
         "whiten_hi_im", "whiten_y_re", "whiten_y_im")
HS = ("whiten_hs1_hi1re", "whiten_hs_re", "whiten_hs_im")
HI = ("whiten_hs1_hi1re", "whiten_hi1im_y1", "whiten_hi_re", "whiten_hi_im")
Y = ("whiten_hi1im_y1", "whiten_y_re", "whiten_y_im")


def operands(*groups):
    return [(job, TO_OPERAND) for job in sorted(set(j for g in groups for j in g))]


JOBS = [(name, "product3", []) for name in WHITE] + [
    ("residual", "product3", [("inner_c", TO_INPUT), ("divide_r12_re", DIVIDER_TO_OPERAND),
                              ("divide_r12_im", DIVIDER_TO_OPERAND)]),
    ("inner_p", "product4", operands(HS)),
    ("inner_a_re", "product4", operands(HS, HI)),
    ("inner_a_im", "product4", operands(HS, HI)),
    ("inner_c", "product4", operands(HI)),
    ("inner_b_re", "product4", operands(HS, Y)),
    ("inner_b_im", "product4", operands(HS, Y)),
    ("inner_d_re", "product4", operands(HI, Y)),
    ("inner_d_im", "product4", operands(HI, Y)),
    ("numerator", "product4", [("inner_d_re", TO_INPUT), ("inner_d_im", TO_INPUT)]
     + [(j, DIVIDER_TO_OPERAND) for j in ("divide_r12_re", "divide_r12_im", "divide_z1_re", "divide_z1_im")]),
    ("root_r11", "divider", [("inner_p", TO_INPUT)]),
    ("divide_z1_re", "divider", [("root_r11", DIVIDER_TO_DIVIDER), ("inner_b_re", TO_INPUT)]),
    ("divide_z1_im", "divider", [("root_r11", DIVIDER_TO_DIVIDER), ("inner_b_im", TO_INPUT)]),
    ("divide_r12_re", "divider", [("root_r11", DIVIDER_TO_DIVIDER), ("inner_a_re", TO_INPUT)]),
    ("divide_r12_im", "divider", [("root_r11", DIVIDER_TO_DIVIDER), ("inner_a_im", TO_INPUT)]),
    ("root_r22", "divider", [("residual", TO_INPUT)]),
    ("divide_z2_re", "divider", [("root_r22", DIVIDER_TO_DIVIDER), ("numerator", TO_INPUT)]),
    ("divide_z2_im", "divider", [("root_r22", DIVIDER_TO_DIVIDER), ("numerator", TO_INPUT)]),
]
INDEX = {name: n for n, (name, _, _) in enumerate(JOBS)}
UNIT_JOBS = {"product3": 9, "product4": 9, "divider": 8}

# Held values as in mld_whiten: width, producer (None for the take), producer's offset, readers.
# A reader is (job, offset from its age) or "tone", read in the cycle of the write.
WRITE = "tone"


def readers(jobs, offset):
    return [(j, offset) for j in jobs]


VALUES = [
    ("w11", 16, None, 0, readers(("whiten_hs1_hi1re", "whiten_hi1im_y1"), -1)),
    ("w_rest", 48, None, 0, readers(WHITE[1:3] + WHITE[4:], -1)),
    ("y1", 32, None, 0, readers(("whiten_hi1im_y1", "whiten_y_re", "whiten_y_im"), -1)),
    ("y2", 32, None, 0, readers(("whiten_y_re", "whiten_y_im"), -1)),
    ("hs1", 24, None, 0, readers(HS, -1)),
    ("hs2", 24, None, 0, readers(HS[1:], -1)),
    ("hi1", 24, None, 0, readers(HI[:2] + HI[2:], -1)),
    ("hi2", 24, None, 0, readers(HI[2:], -1)),
    ("place", 9, None, 0, [WRITE]),
]
for job, width in (("whiten_hs1_hi1re", 48), ("whiten_hi1im_y1", 48)) + tuple((j, 16) for j in WHITE if "1" not in j):
    users = [name for name, kind, deps in JOBS if kind == "product4" and any(d == job for d, _ in deps)]
    VALUES.append((job, width, job, 0, readers(users, -1)))
for job, reader in (("inner_p", "root_r11"), ("inner_a_re", "divide_r12_re"), ("inner_a_im", "divide_r12_im"),
                    ("inner_b_re", "divide_z1_re"), ("inner_b_im", "divide_z1_im"), ("inner_c", "residual"),
                    ("inner_d_re", "numerator"), ("inner_d_im", "numerator"), ("residual", "root_r22")):
    VALUES.append((job, 34, job, 0, [(reader, 0)]))
VALUES += [
    ("numerator", 68, "numerator", 0, [("divide_z2_re", 0), ("divide_z2_im", 0)]),
    ("r11", 15, "root_r11", 9, readers(("divide_z1_re", "divide_z1_im", "divide_r12_re", "divide_r12_im"), 0) + [WRITE]),
    ("r12_re", 16, "divide_r12_re", 9, [("residual", -1), ("numerator", -1), WRITE]),
    ("r12_im", 16, "divide_r12_im", 9, [("residual", -1), ("numerator", -1), WRITE]),
    ("z1_re", 16, "divide_z1_re", 9, [("numerator", -1), WRITE]),
    ("z1_im", 16, "divide_z1_im", 9, [("numerator", -1), WRITE]),
    ("r22", 15, "root_r22", 9, readers(("divide_z2_re", "divide_z2_im"), 0) + [WRITE]),
    ("z2_re", 16, "divide_z2_re", 9, [WRITE]),
    ("z2_im", 16, "divide_z2_im", 9, [WRITE]),
]


def copies(kind, frame):
    return -(-UNIT_JOBS[kind] // frame)


def latency(ages):
    return max(ages[INDEX["divide_z2_re"]], ages[INDEX["divide_z2_im"]]) + 10


def flops(ages, frame):
    """Flops of the held values and the live register, as mld_whiten builds them."""
    write = latency(ages)
    total = latency(ages)
    for name, width, producer, offset, users in VALUES:
        start = offset if producer is None else ages[INDEX[producer]] + offset
        last = max(write if u == WRITE else ages[INDEX[u[0]]] + u[1] for u in users)
        total += width * ((last - start - 1) // frame + 1)
    return total


def schedule(frame, order, wait):
    """Places the jobs in the given order, each at its earliest free residue on some copy."""
    ages = [None] * len(JOBS)
    copy = [None] * len(JOBS)
    taken = {kind: [set() for _ in range(copies(kind, frame))] for kind in UNIT_JOBS}
    for n in order:
        name, kind, deps = JOBS[n]
        age = 2 + wait[n]
        for dep, cycles in deps:
            age = max(age, ages[INDEX[dep]] + cycles + wait[n])
        while True:
            free = [k for k, used in enumerate(taken[kind]) if age % frame not in used]
            if free:
                break
            age += 1
        taken[kind][free[0]].add(age % frame)
        ages[n] = age
        copy[n] = free[0]
    return ages, copy


def order_of(priority):
    """Jobs in dependency order, the lowest priority value first among those ready."""
    done = set()
    order = []
    while len(order) < len(JOBS):
        ready = [n for n, (_, _, deps) in enumerate(JOBS)
                 if n not in done and all(INDEX[d] in done for d, _ in deps)]
        n = min(ready, key=lambda m: priority[m])
        done.add(n)
        order.append(n)
    return order


def cost(ages, frame):
    # A cycle of latency is weighed against 16 held flops.
    return LATENCY_WEIGHT * latency(ages) + flops(ages, frame)


def best_schedule(frame):
    """Hill climbing from several starts over job priorities and added waits."""
    rng = random.Random(frame)
    best = None
    for start in range(STARTS):
        priority = list(range(len(JOBS))) if start == 0 else [rng.random() for _ in JOBS]
        wait = [0] * len(JOBS)
        ages, copy = schedule(frame, order_of(priority), wait)
        current = cost(ages, frame)
        for _ in range(STEPS):
            trial_priority = list(priority)
            trial_wait = list(wait)
            for _ in range(rng.randint(1, 2)):
                n = rng.randrange(len(JOBS))
                if rng.random() < 0.6:
                    trial_priority[n] = rng.random() * len(JOBS)
                else:
                    trial_wait[n] = max(0, trial_wait[n] + rng.choice((-1, 1)))
            trial_ages, trial_copy = schedule(frame, order_of(trial_priority), trial_wait)
            trial_cost = cost(trial_ages, frame)
            if trial_cost <= current:
                priority, wait, ages, copy, current = trial_priority, trial_wait, trial_ages, trial_copy, trial_cost
        if best is None or current < best[0]:
            best = (current, ages, copy)
    return (latency(best[1]), flops(best[1], frame)), best[1], best[2]


def check(frame, ages, copy):
    for n, (name, kind, deps) in enumerate(JOBS):
        for dep, cycles in deps:
            assert ages[n] >= ages[INDEX[dep]] + cycles, (frame, name, dep)
        for m in range(n):
            if JOBS[m][1] == kind and copy[m] == copy[n]:
                assert ages[m] % frame != ages[n] % frame, (frame, name, JOBS[m][0])
    assert latency(ages) <= 336


def packed(values, bits):
    return "{" + ", ".join("%d'd%d" % (bits, v) for v in reversed(values)) + "}"


def main():
    lines = ["// Generated by model/gen_whiten_schedule.py: the whitening unit's job ages and unit copies per frame.",
             "package mld_whiten_schedule;", "",
             "    localparam int JOBS = %d;" % len(JOBS), ""]
    for n, (name, kind, _) in enumerate(JOBS):
        lines.append("    localparam int %s = %d;" % (name.upper(), n))
    tables = {}
    for frame in FRAMES:
        (lat, count), ages, copy = best_schedule(frame)
        check(frame, ages, copy)
        tables[frame] = (ages, copy, lat)
        print("frame %d: latency %d, held flops %d" % (frame, lat, count), file=sys.stderr)
        for n, (name, kind, _) in enumerate(JOBS):
            print("  %-18s %-8s copy %d age %3d" % (name, kind, copy[n], ages[n]), file=sys.stderr)
    for function, bits, pick in (("job_ages", AGE_BITS, 0), ("job_copies", 2, 1)):
        lines += ["", "    function automatic logic [JOBS-1:0][%d:0] %s(input int frame);" % (bits - 1, function),
                  "        case (frame)"]
        for frame in FRAMES:
            lines.append("            %d: return %s;" % (frame, packed(tables[frame][pick], bits)))
        lines += ["            default: return '0;", "        endcase", "    endfunction"]
    lines += ["", "    function automatic int latency(input int frame);", "        case (frame)"]
    for frame in FRAMES:
        lines.append("            %d: return %d;" % (frame, tables[frame][2]))
    lines += ["            default: return 0;", "        endcase", "    endfunction", "", "endpackage"]
    with open(RTL, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

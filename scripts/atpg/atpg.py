#!/usr/bin/env python3
import argparse
import multiprocessing
import random
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netmodel  # noqa: E402
from netmodel import AND, BUF, CONST0, CONST1, FREE, MUX, NOT, OR, XSOURCE  # noqa: E402

# Fault classes, in report order: (key, detected, untestable, description)
CLASSES = [
    ("detected", True, False, "detected by the capture patterns"),
    ("shift", True, False, "detected by the scan shift (chain links, clocks, scan-enable tree stuck at 0)"),
    ("sram", False, True, "SRAM shadow, seen or set only through the macros (memory BIST)"),
    ("tap", False, True, "TAP flops and logic off the chains"),
    ("sync", False, True, "synchronizer first stages off the chains"),
    ("tie", False, True, "tie cells"),
    ("held", False, True, "lines held by test_mode and the TAP pins in capture"),
    ("scan_en", False, True, "lines held by scan_en low in capture"),
    ("unused", False, True, "no load"),
    ("redundant", False, True, "proven untestable by SAT"),
    ("aborted", False, False, "aborted (SAT conflict limit or time)"),
    ("undetected", False, False, "not detected"),
]


class Union:
    def __init__(self):
        self.parent = {}

    def find(self, key):
        self.parent.setdefault(key, key)
        root = key
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[key] != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[max(a, b, key=str)] = min(a, b, key=str)


# FAULT LIST
def fault_list(builder):
    # Every pin of every logic cell, stuck at 0 and 1. Pins that share a net with one load are the net's own
    # faults, and an input fault that leaves a cell output constant joins that output fault.
    model = builder.model
    union = Union()
    faults = []
    for name, kind in builder.kinds.items():
        cell, pins = builder.instances[name]
        info = builder.library[cell]
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                label = f"{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 else pin
                for value in (0, 1):
                    key = (name, label)
                    node = builder.pin_node.get(key, builder.stem.get(key))
                    site = ("node", node, value) if node is not None else ("pin", name, label, value)
                    faults.append((name, label, value, site))
                    union.find(site)
        if kind == "comb" and len(info["functions"]) == 1:
            out_pin, function = next(iter(info["functions"].items()))
            if function.strip() in ("0", "1") or (name, out_pin) not in builder.stem:
                continue
            tree = netmodel.parse_expression(function)
            inputs = sorted(netmodel.variables(tree))
            if len(inputs) > 8:
                continue
            for (pin, value), output in equivalence_table(cell, tree, inputs).items():
                node = builder.pin_node.get((name, pin))
                if node is not None:
                    union.join(("node", node, value), ("node", builder.stem[(name, out_pin)], output))
    for port, direction in builder.port_direction.items():
        if direction == "input":
            for bit in builder.port_bits[port]:
                for value in (0, 1):
                    site = ("node", builder.driver[bit], value)
                    faults.append(("", bit, value, site))
                    union.find(site)
    return faults, union


_equivalence_cache = {}


def equivalence_table(cell, tree, inputs):
    if cell not in _equivalence_cache:
        _equivalence_cache[cell] = netmodel.equivalences(tree, inputs)
    return _equivalence_cache[cell]


# STRUCTURAL ANALYSIS
def constants(model, sources, fixed):
    # Three-valued propagation with the given source kinds at their values and every other source unknown
    types, fanins = model.types, model.fanins
    value = [None] * len(types)
    for node, kind in enumerate(types):
        if kind in (CONST0, CONST1):
            if sources.get(node, "const") in fixed:
                value[node] = 1 if kind == CONST1 else 0
        elif kind == BUF:
            value[node] = value[fanins[node][0]]
        elif kind == NOT:
            v = value[fanins[node][0]]
            value[node] = None if v is None else 1 - v
        elif kind == AND:
            vs = [value[f] for f in fanins[node]]
            value[node] = 0 if 0 in vs else (1 if all(v == 1 for v in vs) else None)
        elif kind == OR:
            vs = [value[f] for f in fanins[node]]
            value[node] = 1 if 1 in vs else (0 if all(v == 0 for v in vs) else None)
        elif kind == MUX:
            s, a, b = (value[f] for f in fanins[node])
            value[node] = a if s == 0 else b if s == 1 else (a if a == b else None)
    return value


def analyse(builder):
    model = builder.model
    types, fanins = model.types, model.fanins
    size = len(types)
    fanouts = [[] for _ in range(size)]
    for node in range(size):
        for source in fanins[node]:
            fanouts[source].append(node)
    sources = dict(builder.sources)
    for node, kind in enumerate(types):
        if kind in (CONST0, CONST1) and node not in sources:
            sources[node] = "const"
    always = {"const", "clocknet"}
    tie_values = constants(model, sources, always | {"tie"})
    scan_en_nodes = {builder.driver["scan_en"]}
    sources_scan_en = dict(sources)
    for node in scan_en_nodes:
        sources_scan_en[node] = "scan_en"
    held_values = constants(model, sources_scan_en, always | {"tie", "held", "scan"})
    all_values = constants(model, sources_scan_en, always | {"tie", "held", "scan", "scan_en"})

    # Free inputs and unknown sources in each fan-in cone (bit 0 free, 1 SRAM, 2 TAP, 3 synchronizer)
    cone = [0] * size
    for node, kind in enumerate(types):
        if kind == FREE:
            cone[node] = 1
        elif kind == XSOURCE:
            source = sources.get(node)
            if source == "sram":
                cone[node] = 2
            elif source == "nonscan":
                cone[node] = 4 if "tap" in builder.x_domain.get(node, "") else 8
            else:
                cone[node] = 8
        else:
            bits = 0
            for f in fanins[node]:
                bits |= cone[f]
            cone[node] = bits

    # Observation: capture observe points, SRAM inputs and flops off the chains (bit 0, 1, 2, 3 as above)
    reach = [0] * size
    for node in builder.observe:
        reach[node] |= 1
    for node, label in builder.sinks.items():
        reach[node] |= {"sram": 2, "tap": 4, "sync": 8}[label]
    for node in range(size - 1, -1, -1):
        bits = reach[node]
        for f in fanouts[node]:
            bits |= reach[f]
        reach[node] = bits

    # Chain links: nodes whose every load is a scan input of a flop or lockup latch
    chain = [False] * size
    for name in builder.flop_names:
        node = builder.pin_node.get((name, "SI"))
        if node is not None:
            chain[node] = True
    for name, kind in builder.kinds.items():
        if kind == "latch":
            for key in ((name, "D"), (name, "Q")):
                node = builder.pin_node.get(key, builder.stem.get(key))
                if node is not None:
                    chain[node] = True
    observed = set(builder.observe)
    for node in range(size - 1, -1, -1):
        if not chain[node] and fanouts[node] and node not in observed and types[node] in (BUF, NOT):
            chain[node] = all(chain[f] for f in fanouts[node])
    for node in range(size - 1, -1, -1):
        if not chain[node] and fanouts[node] and node not in observed and types[node] in (BUF, NOT, FREE):
            if all(chain[f] for f in fanouts[node]) and types[node] != FREE:
                chain[node] = True

    # The scan-enable tree: buffers and inverters fed by scan_en alone
    tree = [False] * size
    for node in scan_en_nodes:
        tree[node] = True
    for node in range(size):
        if types[node] in (BUF, NOT) and tree[fanins[node][0]]:
            tree[node] = True
    return {"fanouts": fanouts, "tie": tie_values, "held": held_values, "all": all_values, "cone": cone,
            "reach": reach, "chain": chain, "tree": tree, "sources": sources}


def classify(builder, analysis, faults, union):
    # Returns {representative: class or None for a target}
    classes = {}
    clock_cells = builder.clock_cells
    for name, label, value, site in faults:
        representative = union.find(site)
        if representative in classes and classes[representative] is not None:
            continue
        classes[representative] = structural_class(builder, analysis, name, label, representative, clock_cells)
    return classes


def structural_class(builder, analysis, name, label, site, clock_cells):
    if site[0] == "pin":
        kind = builder.kinds.get(name)
        if kind == "macro":
            return "sram"
        if kind == "ff" and name not in builder.scan_flops:
            return builder.nonscan_domain.get(name, "sync")
        if name in clock_cells or label in ("CLK", "GCLK", "clk"):
            if builder.nonscan_domain.get(name) == "tap" or tck_clocked(builder, name):
                return "tap"
            return "shift"
        return "unused"
    _, node, value = site
    sources = analysis["sources"]
    if name in clock_cells or sources.get(node) == "clocknet":
        return "tap" if tck_clocked(builder, name) else "shift"
    if analysis["chain"][node] or sources.get(node) == "scan":
        return "shift"
    reach = analysis["reach"][node]
    if not reach & 1:
        if reach & 2:
            return "sram"
        if reach & 4:
            return "tap"
        if reach & 8:
            return "sync"
        return "unused"
    if analysis["tie"][node] == value:
        return "tie"
    if analysis["held"][node] == value:
        return "held"
    if analysis["all"][node] == value:
        return "shift" if value == 0 and analysis["tree"][node] else "scan_en"
    cone = analysis["cone"][node]
    if analysis["all"][node] is None and not cone & 1:
        if cone & 2:
            return "sram"
        if cone & 4:
            return "tap"
        return "sync"
    return None


def tck_clocked(builder, name):
    if name not in builder.instances:
        return False
    return builder.clock_roots.get(name) == "tck"


# SAT
MODEL = {}


def sat_target(task):
    node, value, relax, budget = task
    model = MODEL["model"]
    fanouts = MODEL["fanouts"]
    types, fanins = model.types, model.fanins
    observe = MODEL["observe"]
    sinks = MODEL["sinks"]
    sources = MODEL["sources"]
    from pysat.solvers import Solver

    # Fan-out cone of the site
    cone = set()
    stack = [node]
    limit = 60000
    capped = False
    while stack:
        current = stack.pop()
        if current in cone:
            continue
        cone.add(current)
        if len(cone) > limit:
            capped = True
            break
        stack.extend(fanouts[current])
    points = [n for n in cone if n in observe or (relax and sinks.get(n) in relax)]
    if not points:
        return ("unsat" if not capped else "aborted", None)

    counter = [1]
    true = 1

    def new():
        counter[0] += 1
        return counter[0]

    clauses = [[true]]
    good = {}
    free = {}

    def rail(n):
        # Good dual rail of node n, built on demand through its fan-in
        if n in good:
            return good[n]
        order = []
        stack2 = [n]
        while stack2:
            current = stack2[-1]
            if current in good:
                stack2.pop()
                continue
            missing = [f for f in fanins[current] if f not in good]
            if missing:
                stack2.extend(missing)
                continue
            stack2.pop()
            good[current] = encode(current, [good[f] for f in fanins[current]])
        return good[n]

    def encode(current, inputs):
        kind = types[current]
        if kind == FREE:
            variable = new()
            free[current] = variable
            return (variable, -variable)
        if kind == XSOURCE:
            if relax and sources.get(current) in relax:
                variable = new()
                return (variable, -variable)
            return (-true, -true)
        if kind == CONST0:
            return (-true, true)
        if kind == CONST1:
            return (true, -true)
        if kind == BUF:
            return inputs[0]
        if kind == NOT:
            return (inputs[0][1], inputs[0][0])
        if kind == AND:
            return (conjoin([i[0] for i in inputs]), disjoin([i[1] for i in inputs]))
        if kind == OR:
            return (disjoin([i[0] for i in inputs]), conjoin([i[1] for i in inputs]))
        (sh, sl), (ah, al), (bh, bl) = inputs
        high = disjoin([conjoin([sl, ah]), conjoin([sh, bh]), conjoin([ah, bh])])
        low = disjoin([conjoin([sl, al]), conjoin([sh, bl]), conjoin([al, bl])])
        return (high, low)

    def conjoin(literals):
        if -true in literals:
            return -true
        literals = [l for l in literals if l != true]
        if not literals:
            return true
        if len(literals) == 1:
            return literals[0]
        out = new()
        for l in literals:
            clauses.append([-out, l])
        clauses.append([out] + [-l for l in literals])
        return out

    def disjoin(literals):
        if true in literals:
            return true
        literals = [l for l in literals if l != -true]
        if not literals:
            return -true
        if len(literals) == 1:
            return literals[0]
        out = new()
        for l in literals:
            clauses.append([out, -l])
        clauses.append([-out] + literals)
        return out

    faulty = {node: (true, -true) if value else (-true, true)}
    for current in sorted(cone):
        if current == node:
            continue
        inputs = [faulty[f] if f in faulty else rail(f) for f in fanins[current]]
        faulty[current] = encode(current, inputs) if types[current] not in (FREE, XSOURCE) else rail(current)
    site_high, site_low = rail(node)
    clauses.append([site_low if value else site_high])
    detect = []
    for point in points:
        gh, gl = rail(point)
        fh, fl = faulty[point]
        detect.append(conjoin([gh, fl]))
        detect.append(conjoin([gl, fh]))
    detect = [d for d in detect if d != -true]
    if not detect:
        return ("unsat" if not capped else "aborted", None)
    clauses.append(detect)

    # Sensitized path from the site to an observed point. A detecting assignment always has one, so these
    # clauses only prune, and they let the solver refute blocked cones early.
    if not capped:
        ends = set(points)
        path = {n: new() for n in cone}
        clauses.append([path[node]])
        for current in cone:
            gh, gl = rail(current)
            fh, fl = faulty[current]
            differ = disjoin([conjoin([gh, fl]), conjoin([gl, fh])])
            clauses.append([-path[current], differ])
            if current not in ends:
                clauses.append([-path[current]] + [path[f] for f in fanouts[current] if f in path])
    select = MODEL["capture_select"]
    if all(s in free for s in select):
        a, b = (free[s] for s in select)
        clauses.append([a, b])
        clauses.append([-a, -b])
    with Solver(name="cadical153", bootstrap_with=clauses) as solver:
        if budget:
            solver.conf_budget(budget)
            result = solver.solve_limited()
        else:
            result = solver.solve()
        if result is None:
            return ("aborted", None)
        if not result:
            return ("aborted" if capped else "unsat", None)
        assignment = set(l for l in solver.get_model() if l > 0)
    cube = {n: int(v in assignment) for n, v in free.items()}
    return ("sat", cube)


def sat_worker(task):
    k, relax, budget, deadline = task
    dropped = MODEL["dropped"]
    if relax is None and dropped[k]:
        return (k, "dropped", None)
    gate, lock, busy = MODEL["gate"], MODEL["lock"], MODEL["busy"]
    while True:
        gate.wait()
        with lock:
            if gate.is_set():
                busy.value += 1
                break
    try:
        if relax is None and dropped[k]:
            return (k, "dropped", None)
        if time.time() >= deadline:
            return (k, "late", None)
        node, value = MODEL["sites"][k]
        result, cube = sat_target((node, value, relax, budget))
    finally:
        with lock:
            busy.value -= 1
    return (k, result, cube)


# PATTERNS
def write_model(path, builder, targets):
    model = builder.model
    with open(path, "w") as out:
        out.write(f"nodes {len(model.types)}\n")
        for kind, fanin in zip(model.types, model.fanins):
            out.write(f"{kind} {len(fanin)} {' '.join(map(str, fanin))}\n")
        out.write(f"inputs {len(builder.inputs)}\n" + "\n".join(map(str, builder.inputs)) + "\n")
        out.write(f"observe {len(builder.observe)}\n" + "\n".join(map(str, builder.observe)) + "\n")
        out.write(f"faults {len(targets)}\n")
        for node, value in targets:
            out.write(f"{node} {value}\n")


def run(command, log):
    started = time.time()
    with open(log, "a") as handle:
        result = subprocess.run(command, stderr=handle, stdout=handle)
    if result.returncode != 0:
        sys.exit(f"atpg: FAIL {' '.join(command[:2])} exited {result.returncode}, see {log}")
    return time.time() - started


def read_numbers(path):
    return [int(line) for line in Path(path).read_text().split()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--scan", required=True, help="chain description from scan_chains.py --scan")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--faultsim", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-limit", type=int, default=32768)
    parser.add_argument("--sat-seconds", type=float, default=420)
    parser.add_argument("--conflicts", type=int, nargs="+", default=[300, 3000, 20000],
                        help="conflict limit of each SAT pass")
    parser.add_argument("--reason-seconds", type=float, default=60)
    parser.add_argument("--grade-seconds", type=float, default=5)
    parser.add_argument("--fills", type=int, default=2, help="random fills of each merged cube")
    args = parser.parse_args()
    started = time.time()
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    log = out / "faultsim.log"
    log.write_text("")
    times = {}

    # MODEL
    builder = netmodel.Builder(args.netlist, args.liberty, args.scan)
    builder.build()
    builder.x_domain = {}
    builder.clock_roots = {}
    for name, node in builder.nonscan.items():
        builder.x_domain[node] = builder.nonscan_domain.get(name, "sync")
    for name, kind in builder.kinds.items():
        if kind in ("ff", "latch", "icg") and "CLK" in builder.instances[name][1]:
            builder.clock_roots[name] = builder.clock_root(name, "CLK")
    for name in list(builder.clock_cells):
        cell, pins = builder.instances[name]
        pin = "CLK" if builder.kinds.get(name) == "icg" else "A"
        if pin in pins:
            builder.clock_roots[name] = builder.clock_root(name, pin)
    times["model"] = time.time() - started
    print(f"atpg: model of {len(builder.model.types)} nodes, {len(builder.flop_names)} scan flops, "
          f"{len(builder.inputs)} inputs, {len(builder.observe)} observe points")

    # FAULTS
    faults, union = fault_list(builder)
    analysis = analyse(builder)
    classes = classify(builder, analysis, faults, union)
    representatives = sorted(classes, key=str)
    targets = [r for r in representatives if classes[r] is None]
    print(f"atpg: {len(faults)} pin faults, {len(representatives)} after collapsing, {len(targets)} to target")
    target_sites = [(r[1], r[2]) for r in targets]
    model_path = out / "model.txt"
    write_model(model_path, builder, target_sites)
    times["faults"] = time.time() - started - times["model"]

    # RANDOM PATTERNS
    # Resets are asserted in one pattern in ten and reg_clk captures in one in eight.
    index = {node: k for k, node in enumerate(builder.inputs)}
    weights = out / "weights.txt"
    with weights.open("w") as handle:
        for port in ("core_rst_n", "reg_rst_n"):
            for bit in builder.port_bits.get(port, []):
                handle.write(f"{index[builder.driver[bit]]} 0.9\n")
        core, reg = (index[builder.capture_select[c]] for c in netmodel.CLOCKS)
        handle.write(f"onehot {core} {reg} 0.875\n")
    status = out / "status_random.txt"
    random_patterns = out / "random_patterns.txt"
    env_threads = str(args.threads)
    import os
    os.environ["ATPG_THREADS"] = env_threads
    times["random"] = run([args.faultsim, "random", str(model_path), str(weights), "-", str(status),
                           str(random_patterns), str(args.seed), str(args.random_limit), "20"], log)
    first = read_numbers(status)
    patterns = [line for line in random_patterns.read_text().split()]
    print(f"atpg: random patterns kept {len(patterns)}, detected {sum(v >= 0 for v in first)} of {len(targets)}")

    # SAT TOP-OFF
    # Faults left by the random patterns are targeted by worker processes in passes of rising conflict limit. The
    # cubes found so far are merged, filled at random and fault-simulated every few seconds, and workers skip the
    # faults this drops. The time limit is checked before every fault.
    sat_started = time.time()
    sat_deadline = sat_started + args.sat_seconds
    reason_deadline = sat_deadline
    sat_deadline -= min(args.reason_seconds, args.sat_seconds / 4)
    verdict = {}
    rng = random.Random(args.seed)
    weight_of = {}
    for line in weights.read_text().splitlines():
        fields = line.split()
        if fields[0] != "onehot":
            weight_of[int(fields[0])] = float(fields[1])
    context = multiprocessing.get_context("fork")
    dropped = context.RawArray("b", len(targets))
    for k, v in enumerate(first):
        dropped[k] = v >= 0
    gate, lock, busy = context.Event(), context.Lock(), context.RawValue("i", 0)
    gate.set()
    MODEL.update(model=builder.model, fanouts=analysis["fanouts"], observe=set(builder.observe),
                 sinks=builder.sinks, sources=analysis["sources"], sites=target_sites, dropped=dropped,
                 gate=gate, lock=lock, busy=busy,
                 capture_select=[builder.capture_select[c] for c in netmodel.CLOCKS])
    pool = context.Pool(args.threads)
    sat_counts = Counter()
    cubes = []
    block_count = 0

    def grade_cubes():
        # Workers are held at the gate so that the fault simulator gets every thread
        nonlocal first, patterns, cubes, block_count
        with lock:
            gate.clear()
        while busy.value:
            time.sleep(0.002)
        merged = merge_cubes(cubes)
        block = [fill(cube, builder, index, weight_of, rng) for cube in merged for _ in range(args.fills)]
        cubes = []
        block_path = out / "sat_block.txt"
        block_path.write_text("\n".join(block) + "\n")
        status_in = out / "status_in.txt"
        status_in.write_text("\n".join(map(str, first)) + "\n")
        run([args.faultsim, "grade", str(model_path), str(block_path), str(status_in), str(status),
             str(out / "counts.txt"), str(len(patterns))], log)
        first = read_numbers(status)
        for k, v in enumerate(first):
            if v >= 0:
                dropped[k] = 1
        patterns += block
        block_count += len(block)
        gate.set()

    for budget in args.conflicts:
        keys = [k for k, v in enumerate(first) if v < 0 and verdict.get(k, "aborted") == "aborted"]
        if not keys or time.time() >= sat_deadline:
            break
        pass_started = time.time()
        pass_counts = Counter()
        last_grade = time.time()
        tasks = [(k, None, budget, sat_deadline) for k in keys]
        for k, result, cube in pool.imap_unordered(sat_worker, tasks, chunksize=2):
            pass_counts[result] += 1
            if result in ("dropped", "late"):
                continue
            sat_counts[result] += 1
            verdict[k] = result
            if result == "sat":
                cubes.append(cube)
            if cubes and (len(cubes) >= 512 or time.time() - last_grade > args.grade_seconds):
                grade_cubes()
                last_grade = time.time()
        if cubes:
            grade_cubes()
        print(f"atpg: SAT pass of {budget} conflicts, {len(keys)} faults, {pass_counts['sat']} found, "
              f"{pass_counts['unsat']} untestable, {pass_counts['aborted']} aborted, {pass_counts['dropped']} dropped, "
              f"{pass_counts['late']} not reached, {sum(v < 0 for v in first)} faults left, "
              f"{time.time() - pass_started:.0f} s")
    for k, result in verdict.items():
        if result == "sat" and first[k] < 0:
            verdict[k] = "undetected"
    print(f"atpg: SAT top-off {block_count} patterns, {time.time() - sat_started:.0f} s")

    # Untestable faults are told apart by giving the SRAMs, then the flops off the chains, back to the ATPG. Faults
    # this pass does not reach in its time stay in the redundant class, which their proof already supports.
    untestable = [k for k, v in verdict.items() if v == "unsat"]
    reasons = {}
    unsorted = set()
    reason_started = time.time()
    for relax, label in (({"sram"}, "sram"), ({"sram", "nonscan", "tap", "sync"}, "nonscan")):
        tasks = [(k, relax, args.conflicts[0], reason_deadline) for k in untestable if k not in reasons]
        for k, result, _ in pool.imap_unordered(sat_worker, tasks, chunksize=2):
            if result == "sat":
                reasons[k] = label
            elif result == "late":
                unsorted.add(k)
    pool.close()
    pool.join()
    if unsorted:
        sat_counts["reason not sorted"] = len(unsorted)
    print(f"atpg: untestable faults {len(untestable)}, {len(reasons)} blocked by SRAMs or flops off the chains, "
          f"{len(unsorted)} not sorted, {time.time() - reason_started:.0f} s")
    times["sat"] = time.time() - sat_started

    # COMPACTION
    # Reverse-order fault simulation drops patterns whose faults later patterns also detect.
    compact_started = time.time()
    reverse = out / "reverse.txt"
    reverse.write_text("\n".join(reversed(patterns)) + "\n")
    run([args.faultsim, "grade", str(model_path), str(reverse), "-", str(status), str(out / "counts.txt"), "0"], log)
    counts = read_numbers(out / "counts.txt")
    keep = [p for p, c in zip(reversed(patterns), counts) if c > 0]
    keep.reverse()
    # Core captures first, so that the simulation's subset starts with the patterns that detect most
    final = out / "final_patterns.txt"
    final.write_text("\n".join(keep) + "\n")
    run([args.faultsim, "grade", str(model_path), str(final), "-", str(status), str(out / "counts.txt"), "0"], log)
    first = read_numbers(status)
    responses = out / "responses.txt"
    run([args.faultsim, "respond", str(model_path), str(final), str(responses)], log)
    times["compaction"] = time.time() - compact_started

    # CLASSES
    final_class = {}
    for representative in representatives:
        final_class[representative] = classes[representative]
    for k, representative in enumerate(targets):
        if first[k] >= 0:
            final_class[representative] = "detected"
        elif verdict.get(k) == "unsat":
            label = reasons.get(k)
            if label == "sram":
                final_class[representative] = "sram"
            elif label == "nonscan":
                cone = analysis["cone"][representative[1]]
                final_class[representative] = "tap" if cone & 4 else "sync"
            else:
                final_class[representative] = "redundant"
        elif verdict.get(k) == "undetected":
            final_class[representative] = "undetected"
        else:
            final_class[representative] = "aborted"

    write_patterns(out / "diorite_mld.pat", args.netlist, builder, keep, responses)
    write_faults(out / "faults.txt", faults, union, final_class, targets, first)
    total_time = time.time() - started
    summary = write_report(out / "coverage.txt", args, builder, faults, final_class, len(keep), times, total_time,
                           sat_counts)
    print(summary)


def merge_cubes(cubes):
    merged = []
    for cube in sorted(cubes, key=len, reverse=True):
        for target in merged[-32:]:
            if all(target.get(n, v) == v for n, v in cube.items()):
                target.update(cube)
                break
        else:
            merged.append(dict(cube))
    return merged


def fill(cube, builder, index, weight_of, rng):
    bits = []
    core, reg = (builder.capture_select[c] for c in netmodel.CLOCKS)
    if core in cube or reg in cube:
        chosen_core = cube[core] if core in cube else 1 - cube[reg]
    else:
        chosen_core = int(rng.random() < 0.875)
    for node in builder.inputs:
        if node == core:
            bits.append(str(chosen_core))
        elif node == reg:
            bits.append(str(1 - chosen_core))
        elif node in cube:
            bits.append(str(cube[node]))
        else:
            bits.append("1" if rng.random() < weight_of.get(index[node], 0.5) else "0")
    return "".join(bits)


def write_patterns(path, netlist, builder, patterns, responses):
    index = {node: k for k, node in enumerate(builder.inputs)}
    inputs = [n for n in builder.inputs if builder.sources[n] == "input"]
    names = builder.model.names
    flops = builder.flop_names
    flop_columns = [index[builder.flop_state[f]] for f in flops]
    input_columns = [index[n] for n in inputs]
    core = index[builder.capture_select["core_clk"]]
    lines = responses.read_text().split()
    if len(lines) != len(patterns):
        sys.exit("atpg: FAIL responses and patterns differ in count")
    with open(path, "w") as out:
        out.write(f"# Scan test patterns of diorite_mld, generated by scripts/atpg/atpg.py from {netlist}. Do not edit.\n"
                  "# Values are listed in the order of the inputs, outputs and flops sections. A flop's value is the\n"
                  "# one taken at its D or SI pin (QN drives its complement). Each pattern loads the flops, applies the\n"
                  "# inputs with test_mode 1 and scan_en 0, measures the outputs, pulses the capture clock once and\n"
                  "# unloads. X is an unknown response and must not be compared.\n")
        out.write(f"held test_mode 1 scan_en 0 trst_n 0 tck 0 tms 1 tdi 0\n")
        out.write(f"inputs {len(inputs)}\n")
        for n in inputs:
            out.write(f"  {names[n]}\n")
        out.write(f"outputs {len(builder.outputs)}\n")
        for name in builder.outputs:
            out.write(f"  {name}\n")
        out.write(f"flops {len(flops)}\n")
        for name in flops:
            out.write(f"  {name}\n")
        flop_count = len(flops)
        for number, (pattern, response) in enumerate(zip(patterns, lines)):
            clock = "core_clk" if pattern[core] == "1" else "reg_clk"
            out.write(f"pattern {number} capture {clock}\n")
            out.write("  inputs " + "".join(pattern[c] for c in input_columns) + "\n")
            out.write("  load " + "".join(pattern[c] for c in flop_columns) + "\n")
            out.write("  outputs " + response[flop_count:] + "\n")
            out.write("  unload " + response[:flop_count] + "\n")


def write_faults(path, faults, union, final_class, targets, first):
    target_index = {r: k for k, r in enumerate(targets)}
    with open(path, "w") as out:
        out.write("# instance pin stuck-at class first-detecting-pattern representative\n")
        for name, label, value, site in faults:
            representative = union.find(site)
            k = target_index.get(representative)
            detected = first[k] if k is not None and first[k] >= 0 else "-"
            out.write(f"{name or '.'} {label} {value} {final_class[representative]} {detected} "
                      f"{'=' if representative == site else '~'}\n")


def write_report(path, args, builder, faults, final_class, pattern_count, times, total_time, sat_counts):
    counts = Counter(final_class.values())
    total = len(final_class)
    detected = sum(counts[key] for key, is_detected, _, _ in CLASSES if is_detected)
    untestable = sum(counts[key] for key, _, is_untestable, _ in CLASSES if is_untestable)
    test_coverage = 100.0 * detected / (total - untestable) if total > untestable else 0.0
    fault_coverage = 100.0 * detected / total if total else 0.0
    capture_only = 100.0 * counts["detected"] / (total - untestable - counts["shift"]) if total else 0.0
    lines = [f"Stuck-at coverage of diorite_mld, generated by scripts/atpg/atpg.py from {args.netlist}",
             f"chains {args.scan}", "",
             f"{'class':<12} {'faults':>8}  description"]
    for key, _, _, description in CLASSES:
        lines.append(f"{key:<12} {counts[key]:>8}  {description}")
    lines += [f"{'total':<12} {total:>8}  collapsed faults ({len(faults)} pin faults before collapsing)", "",
              f"detected     {detected}",
              f"untestable   {untestable}",
              f"test coverage   {test_coverage:.2f} %  detected / (total - untestable)",
              f"fault coverage  {fault_coverage:.2f} %  detected / total",
              f"capture only    {capture_only:.2f} %  capture detections over testable faults off the shift path",
              f"patterns        {pattern_count}",
              f"SAT calls       {dict(sat_counts)}",
              "times           " + ", ".join(f"{k} {v:.0f} s" for k, v in times.items()) + f", total {total_time:.0f} s"]
    Path(path).write_text("\n".join(lines) + "\n")
    return (f"atpg: test coverage {test_coverage:.2f} %, fault coverage {fault_coverage:.2f} %, "
            f"{pattern_count} patterns, {counts['aborted']} aborted, {total_time:.0f} s")


if __name__ == "__main__":
    main()

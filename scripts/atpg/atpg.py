#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import random
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netmodel  # noqa: E402
from netmodel import AND, BUF, CONST0, CONST1, FREE, MUX, NOT, OR, XSOURCE  # noqa: E402

# Fault classes, in report order: (key, detected, untestable, excluded from test coverage, description)
CLASSES = [
    ("detected", True, False, False, "detected by the capture patterns"),
    ("shift", True, False, False, "detected by the scan shift (chain links, clocks, scan-enable tree stuck at 0)"),
    ("sram_in", False, True, False, "ends at a macro input, observable only at macro input pins"),
    ("sram_out", False, True, False, "starts at a macro output, testable only with the macro's read data set"),
    ("offchain", False, True, False, "off the chains, testable only with the TAP or synchronizer flops free"),
    ("held", False, True, False, "held by test_mode, scan_en or the TAP pins in capture"),
    ("constant", False, True, True, "constant in capture, tied or never excited"),
    ("redundant", False, True, True, "redundant, no test even with every source free"),
    ("unused", False, True, True, "unused, the fan-out reaches no flop, port or macro"),
    ("spare", False, True, True, "spare cells for metal-only changes, inputs tied and outputs open"),
    ("aborted", False, False, False, "aborted at the conflict limit, in targeting or in sorting"),
    ("undetected", False, False, False, "test found but not detected after fill"),
]
REASONS = [key for key, _, untestable, _, _ in CLASSES if untestable]
EXCLUDED = [key for key, _, _, excluded, _ in CLASSES if excluded]

# Spare cells for later metal-only changes, by name
SPARE_PREFIX = "spare_"

# Structural classes and the reason each one stands for
STRUCTURAL = {"tap": "offchain", "sync": "offchain", "tie": "constant", "scan_en": "held"}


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

    # The same through the paths that the capture constants leave open. A gate input is blocked when another
    # input holds the gate's controlling value, and a mux input when the select holds the other side.
    held = all_values
    open_reach = [0] * size
    for node in builder.observe:
        open_reach[node] |= 1
    for node, label in builder.sinks.items():
        open_reach[node] |= {"sram": 2, "tap": 4, "sync": 8}[label]
    for node in range(size - 1, -1, -1):
        bits = open_reach[node]
        for f in fanouts[node]:
            if not blocked(types[f], fanins[f], node, held):
                bits |= open_reach[f]
        open_reach[node] = bits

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
            "reach": reach, "open": open_reach, "chain": chain, "tree": tree, "sources": sources}


def blocked(kind, inputs, source, held):
    if inputs.count(source) > 1:
        return False
    if kind == AND:
        return any(held[i] == 0 for i in inputs if i != source)
    if kind == OR:
        return any(held[i] == 1 for i in inputs if i != source)
    if kind == MUX:
        select, low, high = inputs
        if source == select:
            return held[low] is not None and held[low] == held[high]
        return held[select] == (1 if source == low else 0)
    return False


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
    # The order follows the relaxations of the SAT sorting, so that both give a fault the same class. A case
    # that the structure cannot settle is left to SAT.
    if name and name.startswith(SPARE_PREFIX):
        return "spare"
    if site[0] == "pin":
        kind = builder.kinds.get(name)
        if kind == "macro":
            return "sram_in"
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
    if not reach:
        return "unused"
    if analysis["tie"][node] == value:
        return "tie"
    if analysis["held"][node] == value:
        return "held"
    if analysis["all"][node] == value:
        return "shift" if value == 0 and analysis["tree"][node] else "scan_en"
    # Faults next to an SRAM always go to SAT, because a read mux that synthesis wrote as a sum of products can
    # look open to the propagation of constants while the held select blocks it.
    open_reach = analysis["open"][node]
    cone = analysis["cone"][node]
    if not reach & 1:
        if reach & 2:
            return None
        if open_reach & 4:
            return "tap"
        if open_reach & 8:
            return "sync"
        return None
    if analysis["all"][node] is None and not cone & 1:
        if cone & 2 or not open_reach & 1:
            return None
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

# Relaxations of the capture model, switched on in this order to find why a fault is untestable: macro read
# data free, macro inputs observed, flops off the chains free and observed, held ports free
LADDER = ("sram_out", "sram_in", "offchain", "held")


def sat_target(task):
    # Returns (result, cube, reason). The CNF holds four switches that free the SRAM outputs, observe the SRAM
    # inputs, free and observe the flops off the chains, and free the ports held in capture. The target itself is
    # solved with every switch off, and an untestable fault is then sorted by solving again under assumptions.
    node, value, budget, reason_budget = task
    model = MODEL["model"]
    fanouts = MODEL["fanouts"]
    types, fanins = model.types, model.fanins
    observe = MODEL["observe"]
    sinks = MODEL["sinks"]
    sources = MODEL["sources"]
    held_ports = MODEL["held_ports"]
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
    cone = sorted(cone)
    points = [n for n in cone if n in observe or n in sinks]
    if not points:
        return ("aborted" if capped else "unsat", None, "unused")

    counter = [1]
    true = 1

    def new():
        counter[0] += 1
        return counter[0]

    switch = {label: new() for label in LADDER}
    detect_on = new()
    clauses = [[true]]
    good = {}
    free = {}

    def rail(n):
        # Good dual rail of node n, built on demand through its fan-in
        if n in good:
            return good[n]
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
            source = sources.get(current)
            label = "sram_out" if source == "sram" else "offchain" if source == "nonscan" else None
            if label is None:
                return (-true, -true)
            variable = new()
            return (conjoin([variable, switch[label]]), conjoin([-variable, switch[label]]))
        if kind in (CONST0, CONST1) and current in held_ports:
            variable = new()
            on = switch["held"]
            if kind == CONST1:
                return (disjoin([-on, variable]), conjoin([on, -variable]))
            return (conjoin([on, variable]), disjoin([-on, -variable]))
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

    def sink_switch(n):
        return None if n in observe else switch["sram_in" if sinks[n] == "sram" else "offchain"]

    faulty = {node: (true, -true) if value else (-true, true)}
    for current in cone:
        if current == node:
            continue
        inputs = [faulty[f] if f in faulty else rail(f) for f in fanins[current]]
        faulty[current] = encode(current, inputs) if types[current] not in (FREE, XSOURCE) else rail(current)
    site_high, site_low = rail(node)
    excite = site_low if value else site_high
    detect = []
    for point in points:
        gh, gl = rail(point)
        fh, fl = faulty[point]
        guard = sink_switch(point)
        extra = [guard] if guard else []
        detect.append(conjoin([gh, fl] + extra))
        detect.append(conjoin([gl, fh] + extra))
    detect = [d for d in detect if d != -true]
    clauses.append([-detect_on] + detect)

    # Sensitized path from the site to an observed point. A detecting assignment always has one, so these
    # clauses only prune, and they let the solver refute blocked cones early. An SRAM or off-chain input ends a
    # path only while its switch is on.
    if not capped:
        path = {n: new() for n in cone}
        clauses.append([-detect_on, path[node]])
        for current in cone:
            gh, gl = rail(current)
            fh, fl = faulty[current]
            differ = disjoin([conjoin([gh, fl]), conjoin([gl, fh])])
            clauses.append([-path[current], differ])
            if current in observe:
                continue
            onward = [path[f] for f in fanouts[current] if f in path]
            if current in sinks:
                onward.append(sink_switch(current))
            clauses.append([-path[current]] + onward)
    select = MODEL["capture_select"]
    if all(s in free for s in select):
        a, b = (free[s] for s in select)
        clauses.append([a, b])
        clauses.append([-a, -b])

    with Solver(name="cadical153", bootstrap_with=clauses) as solver:
        def solve(on, detecting, limit):
            assumptions = [excite] + ([detect_on] if detecting else [])
            assumptions += [switch[label] if label in on else -switch[label] for label in LADDER]
            solver.conf_budget(limit)
            return solver.solve_limited(assumptions=assumptions)

        result = solve((), True, budget)
        if result is None:
            return ("aborted", None, None)
        if result:
            model_literals = set(l for l in solver.get_model() if l > 0)
            return ("sat", {n: int(v in model_literals) for n, v in free.items()}, None)
        if capped:
            return ("aborted", None, None)

        # Sorting: the first relaxation that admits a test names the reason
        result = solve(LADDER, True, reason_budget)
        if result is None:
            return ("unsat", None, None)
        if not result:
            excitable = solve(LADDER, False, reason_budget)
            if excitable is None:
                return ("unsat", None, None)
            return ("unsat", None, "redundant" if excitable else "constant")
        for depth in range(1, len(LADDER)):
            result = solve(LADDER[:depth], True, reason_budget)
            if result is None:
                return ("unsat", None, None)
            if result:
                return ("unsat", None, LADDER[depth - 1])
        return ("unsat", None, LADDER[-1])


def sat_worker(task):
    k, budget, reason_budget = task
    node, value = MODEL["sites"][k]
    result, cube, reason = sat_target((node, value, budget, reason_budget))
    return (k, result, cube, reason)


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
    # String hashing must not vary between runs, because the model's build order follows some sets of names
    if os.environ.get("PYTHONHASHSEED") != "0":
        os.environ["PYTHONHASHSEED"] = "0"
        os.execv(sys.executable, [sys.executable] + sys.argv)
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--scan", required=True, help="chain description from scan_chains.py --scan")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--faultsim", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-limit", type=int, default=32768)
    parser.add_argument("--conflicts", type=int, nargs="+", default=[300, 1000, 20000],
                        help="conflict limit of each SAT pass")
    parser.add_argument("--reason-conflicts", type=int, default=3000,
                        help="conflict limit of each call that sorts an untestable fault")
    parser.add_argument("--batch", type=int, default=512, help="faults solved between two gradings")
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
    os.environ["ATPG_THREADS"] = str(args.threads)
    times["random"] = run([args.faultsim, "random", str(model_path), str(weights), "-", str(status),
                           str(random_patterns), str(args.seed), str(args.random_limit), "20"], log)
    first = read_numbers(status)
    patterns = [line for line in random_patterns.read_text().split()]
    print(f"atpg: random patterns kept {len(patterns)}, detected {sum(v >= 0 for v in first)} of {len(targets)}")

    # SAT TOP-OFF
    # Faults left by the random patterns are targeted in passes of rising conflict limit. Each pass takes its
    # faults in the fixed fault order, in batches of a fixed number still undetected. A batch is solved by the
    # workers, its cubes are merged in fault order, filled from the seeded generator and fault-simulated, and
    # the next batch skips what they detect. Results therefore depend on neither the worker count nor the load.
    # A later pass also takes the untestable faults that the earlier sorting left unsorted, and sorts them at
    # its own limit where that is above the sorting limit.
    sat_started = time.time()
    verdict = {}
    reasons = {}
    rng = random.Random(args.seed)
    weight_of = {}
    for line in weights.read_text().splitlines():
        fields = line.split()
        if fields[0] != "onehot":
            weight_of[int(fields[0])] = float(fields[1])
    held_ports = {builder.driver[p] for p in netmodel.HELD if p in builder.driver}
    MODEL.update(model=builder.model, fanouts=analysis["fanouts"], observe=set(builder.observe),
                 sinks=builder.sinks, sources=analysis["sources"], sites=target_sites, held_ports=held_ports,
                 capture_select=[builder.capture_select[c] for c in netmodel.CLOCKS])
    context = multiprocessing.get_context("fork")
    pool = context.Pool(args.threads)
    sat_counts = Counter()
    block_count = 0
    grade_count = 0

    def grade_cubes(cubes):
        nonlocal first, patterns, block_count, grade_count
        merged = merge_cubes(cubes)
        block = [fill(cube, builder, index, weight_of, rng) for cube in merged for _ in range(args.fills)]
        block_path = out / "sat_block.txt"
        block_path.write_text("\n".join(block) + "\n")
        status_in = out / "status_in.txt"
        status_in.write_text("\n".join(map(str, first)) + "\n")
        run([args.faultsim, "grade", str(model_path), str(block_path), str(status_in), str(status),
             str(out / "counts.txt"), str(len(patterns))], log)
        first = read_numbers(status)
        patterns += block
        block_count += len(block)
        grade_count += 1

    for budget in args.conflicts:
        keys = [k for k, v in enumerate(first)
                if v < 0 and (verdict.get(k, "aborted") == "aborted" or verdict[k] == "unsat" and reasons[k] is None)]
        if not keys:
            break
        reason_budget = max(budget, args.reason_conflicts)
        pass_started = time.time()
        pass_counts = Counter()
        position = 0
        shown = grade_count
        while position < len(keys):
            batch = []
            while position < len(keys) and len(batch) < args.batch:
                if first[keys[position]] < 0:
                    batch.append(keys[position])
                else:
                    pass_counts["dropped"] += 1
                position += 1
            tasks = [(k, budget, reason_budget) for k in batch]
            cubes = []
            for k, result, cube, reason in pool.map(sat_worker, tasks, chunksize=1):
                pass_counts[result] += 1
                sat_counts[result] += 1
                verdict[k] = result
                if result == "sat":
                    cubes.append(cube)
                elif result == "unsat":
                    reasons[k] = reason
                    pass_counts["unsorted"] += reason is None
            if cubes:
                grade_cubes(cubes)
            if position < len(keys) and grade_count >= shown + 20:
                shown = grade_count
                print(f"atpg: SAT pass of {budget} conflicts at fault {position} of {len(keys)}, "
                      f"{time.time() - pass_started:.0f} s", flush=True)
        print(f"atpg: SAT pass of {budget} conflicts, {len(keys)} faults, {pass_counts['sat']} found, "
              f"{pass_counts['unsat']} untestable ({pass_counts['unsorted']} not sorted), "
              f"{pass_counts['aborted']} aborted, {pass_counts['dropped']} dropped, "
              f"{sum(v < 0 for v in first)} faults left, {time.time() - pass_started:.0f} s", flush=True)
    pool.close()
    pool.join()
    for k, result in verdict.items():
        if result == "sat" and first[k] < 0:
            verdict[k] = "undetected"
    unsorted = sum(1 for k, v in verdict.items() if v == "unsat" and reasons.get(k) is None)
    sat_counts["sorting aborted"] = unsorted
    print(f"atpg: SAT top-off {block_count} patterns in {grade_count} batches, "
          f"{sum(v == 'unsat' for v in verdict.values())} untestable, {unsorted} of them not sorted, "
          f"{time.time() - sat_started:.0f} s")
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
        final_class[representative] = STRUCTURAL.get(classes[representative], classes[representative])
    for k, representative in enumerate(targets):
        if first[k] >= 0:
            final_class[representative] = "detected"
        elif verdict.get(k) == "unsat":
            final_class[representative] = reasons.get(k) or "aborted"
        elif verdict.get(k) == "undetected":
            final_class[representative] = "undetected"
        else:
            final_class[representative] = "aborted"

    labels = fault_labels(builder, analysis, faults, union, final_class)
    write_patterns(out / "diorite_mld.pat", args.netlist, builder, keep, responses)
    write_faults(out / "faults.txt", faults, union, final_class, targets, first)
    total_time = time.time() - started
    summary = write_report(out / "coverage.txt", args, faults, final_class, labels, len(keep), times, total_time,
                           sat_counts)
    untestable_report(out, builder, analysis, faults, union, final_class, labels)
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


# Labels within a class: faults on the macros' own pins, and macro read data that a held port keeps from
# every observed point (the read mux behind the memory test select)
LABELS = [
    ("macro_pin_in", "sram_in", "on the macros' own input pins"),
    ("macro_pin_out", "sram_out", "on the macros' own output pins"),
    ("held_read", "held", "macro read data blocked by a held port"),
]


def fault_labels(builder, analysis, faults, union, final_class):
    labels = defaultdict(set)
    for name, label, value, site in faults:
        representative = union.find(site)
        kind = final_class[representative]
        if builder.kinds.get(name) == "macro" and kind in ("sram_in", "sram_out"):
            labels[representative].add("macro_pin_in" if kind == "sram_in" else "macro_pin_out")
        if kind == "held" and representative[0] == "node":
            cone = analysis["cone"][representative[1]]
            if cone & 2 and not cone & 1:
                labels[representative].add("held_read")
    return labels


def write_report(path, args, faults, final_class, labels, pattern_count, times, total_time, sat_counts):
    counts = Counter(final_class.values())
    label_counts = Counter(label for found in labels.values() for label in found)
    total = len(final_class)
    detected = sum(counts[key] for key, is_detected, _, _, _ in CLASSES if is_detected)
    excluded = sum(counts[key] for key in EXCLUDED)
    testable = total - excluded
    test_coverage = 100.0 * detected / testable if testable else 0.0
    fault_coverage = 100.0 * detected / total if total else 0.0
    capture_only = 100.0 * counts["detected"] / (testable - counts["shift"]) if testable > counts["shift"] else 0.0
    lines = [f"Stuck-at coverage of diorite_mld, generated by scripts/atpg/atpg.py from {args.netlist}",
             f"chains {args.scan}", "",
             f"{'class':<12} {'faults':>8}  description"]
    for key, _, _, _, description in CLASSES:
        lines.append(f"{key:<12} {counts[key]:>8}  {description}")
    lines.append(f"{'total':<12} {total:>8}  collapsed faults ({len(faults)} pin faults before collapsing)")
    lines += ["", f"{'label':<14} {'class':<10} {'faults':>8}  description"]
    for key, kind, description in LABELS:
        lines.append(f"{key:<14} {kind:<10} {label_counts[key]:>8}  {description}")
    lines += ["",
              f"detected        {detected}  capture and shift",
              f"excluded        {excluded}  {', '.join(EXCLUDED)}",
              f"test coverage   {test_coverage:.2f} %  detected / (total - {' - '.join(EXCLUDED)})",
              f"fault coverage  {fault_coverage:.2f} %  detected / total",
              f"capture only    {capture_only:.2f} %  capture detections / (total - excluded - shift)",
              f"patterns        {pattern_count}",
              f"SAT calls       {dict(sat_counts)}",
              "times           " + ", ".join(f"{k} {v:.0f} s" for k, v in times.items()) + f", total {total_time:.0f} s"]
    Path(path).write_text("\n".join(lines) + "\n")
    return (f"atpg: test coverage {test_coverage:.2f} %, fault coverage {fault_coverage:.2f} %, "
            f"{pattern_count} patterns, {counts['aborted']} aborted, {total_time:.0f} s")



# UNTESTABLE FAULTS BY UNIT
def unit_of(name):
    if not name or "." not in name:
        return "(top)"
    return name.split(".")[0]


def register_of(name):
    # RTL register of a flop instance: the name less its bit index and cell suffix, with the lane folded
    if "$" not in name:
        return None
    return fold_lane(re.sub(r"\[\d+\]$", "", name.split("$")[0]))


def fold_lane(name):
    return re.sub(r"^u_lane\[\d+\]", "u_lane[*]", name)


def nearest_register(builder, fanouts, node, cache):
    # First scan flop or output port reached from the node, breadth first
    if node in cache:
        return cache[node]
    observed = builder.observe_index
    seen = {node}
    level = [node]
    found = None
    while level and found is None:
        hits = sorted(observed[n] for n in level if n in observed)
        if hits:
            found = hits[0]
            break
        following = set()
        for n in level:
            following.update(f for f in fanouts[n] if f not in seen)
        seen |= following
        level = sorted(following)
    if found is None:
        label = None
    else:
        name = builder.observe_names[found]
        label = register_of(name) or re.sub(r"\[\d+\]$", "", name) + " (port)"
    cache[node] = label
    return label


def shares_net(builder, name, label):
    # Synthesis sometimes ties two inputs of a cell together (A2 and A3 of an AO32 as an AO22), which leaves
    # the non-controlling fault of each of them redundant.
    if name not in builder.instances:
        return False
    cell, pins = builder.instances[name]
    if len(pins.get(label) or []) != 1:
        return False
    net = builder.net(pins[label][0])
    return any(other != label and len(bits) == 1 and builder.net(bits[0]) == net
               and builder.pin_direction(cell, other) == "input" for other, bits in pins.items())


def untestable_report(out, builder, analysis, faults, union, final_class, labels):
    owner = {}
    for name, label, value, site in faults:
        representative = union.find(site)
        if representative == site or representative not in owner:
            owner[representative] = (name, label, site)
    table = defaultdict(Counter)
    for representative, kind in final_class.items():
        if kind in REASONS or kind == "aborted":
            unit = unit_of(owner[representative][0])
            table[unit][kind] += 1
            for label in labels.get(representative, ()):
                table[unit][label] += 1
    columns = REASONS + ["aborted"]
    label_columns = [key for key, _, _ in LABELS]
    units = sorted(table, key=lambda u: (u == "(top)", u))
    with open(out / "untestable.csv", "w") as handle:
        handle.write("unit," + ",".join(columns + ["total"] + label_columns) + "\n")
        for unit in units + ["total"]:
            counts = table[unit] if unit != "total" else sum((table[u] for u in units), Counter())
            row = [counts[c] for c in columns]
            handle.write(f"{unit}," + ",".join(map(str, row + [sum(row)] + [counts[c] for c in label_columns])) + "\n")

    # Redundant faults by the register their cell belongs to or feeds
    builder.observe_index = {}
    for k, node in enumerate(builder.observe):
        builder.observe_index.setdefault(node, k)
    groups = defaultdict(lambda: [0, set()])
    cache = {}
    for representative, kind in final_class.items():
        if kind != "redundant":
            continue
        name, label, site = owner[representative]
        group = register_of(name) if name else None
        if group is None and shares_net(builder, name, label):
            group = fold_lane(unit_of(name)) + " (two input pins of a cell on one net)"
        if group is None and site[0] == "node":
            group = nearest_register(builder, analysis["fanouts"], site[1], cache)
        if group is None:
            group = fold_lane(unit_of(name)) + " (no scan flop or port in the fan-out)"
        groups[group][0] += 1
        groups[group][1].add(name or label)
    with open(out / "redundant.txt", "w") as handle:
        handle.write("# register faults cells\n")
        for group, (count, cells) in sorted(groups.items(), key=lambda item: (-item[1][0], item[0])):
            handle.write(f"{group} {count} {len(cells)}\n")


if __name__ == "__main__":
    main()

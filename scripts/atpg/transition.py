#!/usr/bin/env python3
import argparse
import gc
import multiprocessing
import os
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parent))
import atpg  # noqa: E402
import frames  # noqa: E402
import netmodel  # noqa: E402
from netmodel import AND, BUF, CONST0, CONST1, FREE, NOT, OR, XSOURCE  # noqa: E402

# Transition fault classes, in report order: (key, untestable, excluded from both coverages, description)
CLASSES = [
    ("detected", False, False, "detected by the launch and capture pulses"),
    ("shift", False, False, "shift class: scan-in links, lockup latch, clock pins and tree, scan-enable tree"),
    ("sram_out", True, False, "behind an SRAM output side, testable only with the macro's read data set"),
    ("sram_in", True, False, "behind an SRAM input side, observable only at macro input pins"),
    ("offchain", True, False, "off the chains, testable only with the TAP or synchronizer flops free"),
    ("held", True, False, "held by the test pins (test_mode, scan_en, TAP pins) or the held resets"),
    ("input", True, False, "held primary input, needs an input to switch between launch and capture"),
    ("output", True, False, "output only, observable only at an output port"),
    ("crossing", True, False, "crossing between domains, needs the launch in one domain and the capture in the other"),
    ("launch", True, False, "not launchable in two frames, testable as a stuck-at fault from a free launched state"),
    ("constant", True, True, "constant, the site never switches"),
    ("redundant", True, True, "redundant, the stuck-at fault of the same polarity is redundant"),
    ("unused", True, True, "unused, the fan-out reaches no flop, port or macro"),
    ("spare", True, True, "spare cells for metal-only changes, inputs tied and outputs open"),
    ("aborted", False, False, "aborted at the conflict limit, in targeting or in sorting"),
    ("power", False, False, "aborted for power, every new test exceeded the switching limit"),
    ("undetected", False, False, "test found but not detected after fill"),
]
EXCLUDED = [key for key, _, excluded, _ in CLASSES if excluded]

# Relaxations of the two-frame model, switched on cumulatively in this order to sort an untestable fault
LADDER = ("sram_out", "sram_in", "offchain", "held", "input", "output", "crossing", "launch")
STUCK_LADDER = ("sram_out", "sram_in", "offchain", "held")
KINDS = ("rise", "fall")


# STUCK-AT CLASSES
def read_stuck_classes(path, faults):
    # Classes of the stuck-at run on the same netlist, by (instance, pin, value)
    classes = {}
    lines = [line.split() for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    if len(lines) != len(faults):
        sys.exit(f"transition: FAIL {path} lists {len(lines)} faults, the netlist {len(faults)}")
    for fields, (name, label, value, _) in zip(lines, faults):
        if len(fields) < 4 or fields[0] != (name or ".") or fields[1] != label or fields[2] != str(value):
            sys.exit(f"transition: FAIL {path} does not match the fault list at {' '.join(fields[:3])}")
        classes[(name, label, value)] = fields[3]
    return classes


# SITES
def transition_sites(faults):
    # Pins on one model node are one site; a pin without a node is a site of its own
    sites = {}
    pins = defaultdict(list)
    for name, label, value, site in faults:
        if value:
            continue
        key = ("node", site[1]) if site[0] == "node" else ("pin", name, label)
        sites.setdefault(key, len(sites))
        pins[key].append((name, label))
    return list(sites), pins


def reach_bits(tf, fanouts, builder):
    # Observed in frame 2: bit 0 a core_clk scan flop, 1 an output, 2 an SRAM input, 3 a flop off the chains,
    # 4 a reg_clk scan flop
    reach = bytearray(len(tf.types))
    for name, node in zip(builder.flop_names, tf.s2):
        reach[node] |= 1 if builder.scan_flops[name][2] == "core_clk" else 16
    for node in tf.outputs2:
        reach[node] |= 2
    for node, label in tf.sinks2.items():
        reach[node] |= 4 if label == "sram" else 8
    for node in range(len(tf.types) - 1, -1, -1):
        bits = reach[node]
        for f in fanouts[node]:
            bits |= reach[f]
        reach[node] = bits
    return reach


def source_bits(builder, tf):
    # Sources in the frame-1 fan-in: bit 0 a core_clk scan flop, 1 a reg_clk scan flop, 2 a primary input, 3 an
    # SRAM output, 4 a flop off the chains, 5 a held port
    domain = {builder.flop_state[name]: 1 if builder.scan_flops[name][2] == "core_clk" else 2
              for name in builder.flop_names}
    held = tf.held_nodes
    sources = builder.sources
    bits = bytearray(tf.frame1_size)
    for node in range(tf.frame1_size):
        kind = tf.types[node]
        if node in domain:
            bits[node] = domain[node]
        elif node in held:
            bits[node] = 32
        elif kind == FREE:
            bits[node] = 4 if sources.get(node) == "input" else 0
        elif kind == XSOURCE:
            bits[node] = {"sram": 8, "nonscan": 16}.get(sources.get(node), 0)
        else:
            value = 0
            for f in tf.fanins[node]:
                value |= bits[f]
            bits[node] = value
    return bits


LEVEL = {label: k + 1 for k, label in enumerate(LADDER)}


def structural_level(source, reach):
    # First relaxation that the structure does not rule out. The launch pulse can change the site only through a
    # scan flop of the pulsed domain in its frame-1 fan-in, and the capture pulse observes it only at a scan flop
    # of that domain, so a site without both in one domain needs a relaxation that frees another source or
    # observes another point.
    launches = [(domain, 0) for bit, domain in ((1, "core"), (2, "reg")) if source & bit]
    launches += [(None, LEVEL[label]) for bit, label in ((8, "sram_out"), (16, "offchain"), (32, "held"),
                                                          (4, "input")) if source & bit]
    observes = [(domain, 0) for bit, domain in ((1, "core"), (16, "reg")) if reach & bit]
    observes += [(None, LEVEL[label]) for bit, label in ((4, "sram_in"), (8, "offchain"), (2, "output"))
                 if reach & bit]
    best = LEVEL["launch"]
    for launch, launch_level in launches:
        for observe, observe_level in observes:
            if launch and observe and launch != observe:
                best = min(best, LEVEL["crossing"])
            else:
                best = min(best, max(launch_level, observe_level))
    return best


def classify_sites(builder, tf, sites, pins, stuck, reach, source):
    # Returns per fault (2 per site, rise then fall) a class, or None for a SAT target, with the ladder level at
    # which its sorting starts
    size = tf.frame1_size
    one = SimpleNamespace(types=tf.types[:size], fanins=tf.fanins[:size])
    sources = dict(builder.sources)
    for node in tf.held_nodes:
        sources[node] = "held"
    always = {"const", "clocknet", "tie"}
    tie_values = atpg.constants(one, sources, always)
    held_values = atpg.constants(one, sources, always | {"held", "scan"})
    result = []
    for key in sites:
        stuck_of = [[stuck[(n, l, v)] for n, l in pins[key]] for v in (0, 1)]
        shift = any(c == "shift" for classes in stuck_of for c in classes)
        for value in (0, 1):
            classes = stuck_of[value]
            polarity = next((c for c in classes if c in ("spare", "constant", "redundant", "unused")), None)
            if shift:
                result.append(("shift", 0))
                continue
            if key[0] == "pin":
                result.append((polarity or classes[0], 0))
                continue
            node = key[1]
            if tie_values[node] is not None:
                result.append(("constant", 0))
                continue
            if polarity:
                result.append((polarity, 0))
                continue
            # A stuck-at fault that needs a relaxation of the capture model gives its transition faults the same
            # reason, and so does a site that the test pins and the held resets keep constant.
            ladder = [c for c in classes if c in STUCK_LADDER]
            if ladder:
                result.append((max(ladder, key=STUCK_LADDER.index), 0))
                continue
            if held_values[node] is not None:
                result.append(("held", 0))
                continue
            level = structural_level(source[node], reach[tf.map2[node]])
            result.append((LADDER[level - 1], 0) if level else (None, 0))
    return result


# SMALL JUSTIFICATION
def justify(types, fanins, goals, inputs, sources):
    # Smallest cube found over the inputs that sets each goal node to its value in three-valued logic, or None
    from pysat.solvers import Solver
    cone = set()
    stack = list(goals)
    while stack:
        node = stack.pop()
        if node not in cone:
            cone.add(node)
            stack.extend(fanins[node])
    order = sorted(cone)
    counter = [0]

    def new():
        counter[0] += 1
        return counter[0]

    true = new()
    clauses = [[true]]
    rail = {}
    free = {}
    for node in order:
        kind = types[node]
        if kind == FREE and node in inputs:
            high, low = new(), new()
            clauses.append([-high, -low])
            free[node] = (high, low)
            rail[node] = (high, low)
        elif kind in (FREE, XSOURCE):
            rail[node] = (-true, -true)
        elif kind in (CONST0, CONST1):
            rail[node] = (true, -true) if kind == CONST1 else (-true, true)
        elif kind == BUF:
            rail[node] = rail[fanins[node][0]]
        elif kind == NOT:
            high, low = rail[fanins[node][0]]
            rail[node] = (low, high)
        else:
            ins = [rail[f] for f in fanins[node]]
            high, low = new(), new()
            if kind == AND:
                terms_high, terms_low = [[i[0] for i in ins]], [[i[1]] for i in ins]
            elif kind == OR:
                terms_high, terms_low = [[i[0]] for i in ins], [[i[1] for i in ins]]
            else:
                (sh, sl), (ah, al), (bh, bl) = ins
                terms_high = [[sl, ah], [sh, bh], [ah, bh]]
                terms_low = [[sl, al], [sh, bl], [al, bl]]
            for out, terms in ((high, terms_high), (low, terms_low)):
                # out holds exactly when one of the terms holds
                term_vars = []
                for term in terms:
                    t = new()
                    for literal in term:
                        clauses.append([-t, literal])
                    clauses.append([t] + [-literal for literal in term])
                    term_vars.append(t)
                for t in term_vars:
                    clauses.append([out, -t])
                clauses.append([-out] + term_vars)
            rail[node] = (high, low)
    assumptions = [rail[node][0] if value else rail[node][1] for node, value in goals.items()]
    with Solver(name="cadical153", bootstrap_with=clauses) as solver:
        solver.set_phases([-v for pair in free.values() for v in pair])
        if not solver.solve(assumptions=assumptions):
            return None
        model = set(l for l in solver.get_model() if l > 0)
    cube = {n: 1 if h in model else 0 for n, (h, l) in free.items() if h in model or l in model}
    # Drop each bit that three-valued simulation shows is not needed
    for node in sorted(cube):
        trial = dict(cube)
        del trial[node]
        if all(simulate3(types, fanins, order, trial, n) == v for n, v in goals.items()):
            cube = trial
    return cube


def simulate3(types, fanins, order, cube, target):
    value = {}
    for node in order:
        kind = types[node]
        if kind == FREE:
            v = cube.get(node)
        elif kind == XSOURCE:
            v = None
        elif kind in (CONST0, CONST1):
            v = int(kind == CONST1)
        elif kind == BUF:
            v = value[fanins[node][0]]
        elif kind == NOT:
            a = value[fanins[node][0]]
            v = None if a is None else 1 - a
        elif kind in (AND, OR):
            vs = [value[f] for f in fanins[node]]
            control = 0 if kind == AND else 1
            v = control if control in vs else (None if None in vs else 1 - control)
        else:
            s, a, b = (value[f] for f in fanins[node])
            v = a if s == 0 else b if s == 1 else (a if a == b else None)
        value[node] = v
    return value[target]


# FILL AND ACTIVITY SPECIFICATIONS
def write_fill_spec(path, builder, tf, index):
    types, fanins = tf.types, tf.fanins
    inputs = set(tf.inputs)
    sources = builder.sources
    _, gate_paths = frames.clock_tree(builder)
    ports = [index[n] for n in tf.inputs if builder.sources[n] == "input"]
    chains = chain_elements(builder, index)
    gates = []
    for gate in sorted(builder.icg_enable, key=lambda g: (len(gate_paths.get(g, ("", ()))[1]), g)):
        if gate not in gate_paths:
            continue
        root, above = gate_paths[gate]
        enable = builder.icg_enable[gate]
        close = justify(types, fanins, {enable: 0}, inputs, sources)
        opening = justify(types, fanins, {builder.icg_enable[g]: 1 for g in above}, inputs, sources)
        gates.append((enable, index[builder.capture_select[root]], close or {}, opening or {}))
    with open(path, "w") as out:
        core, reg = (index[n] for n in tf.select)
        out.write(f"select {core} {reg}\n")
        out.write(f"ports {len(ports)} {' '.join(map(str, ports))}\n")
        out.write(f"chains {len(chains)}\n")
        for chain in chains:
            out.write(f"chain {len(chain)}\n" + "".join(f"{i} {inv}\n" for i, inv, _ in chain))
        out.write(f"gates {len(gates)}\n")
        for enable, select, close, opening in gates:
            bits = lambda cube: f"{len(cube)} " + " ".join(f"{index[n]} {v}" for n, v in sorted(cube.items()))
            out.write(f"gate {enable} {select} {bits(close)} {bits(opening)}\n")
    return len(gates), sum(1 for g in gates if not g[2]), sum(1 for g in gates if not g[3])


def chain_elements(builder, index):
    # Per chain, in shift order from scan_in: (input index of the flop, 1 where it holds the complement of the
    # bit that scan_in carries, flop name)
    chains = []
    for chain in builder.chains:
        elements = []
        for position, kind, name, clock, load, unload in chain["elements"]:
            if kind == "flop":
                elements.append((index[builder.flop_state[name]], load, name))
        chains.append(elements)
    return chains


def write_activity_spec(path, builder, tf, index, wire):
    loads = frames.net_loads(builder, wire)
    owner_load, gate_paths = frames.clock_tree(builder, wire)
    clocks = []
    for owner, load in sorted(owner_load.items()):
        if owner in netmodel.CLOCKS:
            clocks.append((builder.capture_select[owner], load))
        elif owner in gate_paths:
            root, gates = gate_paths[owner]
            terms = [builder.capture_select[root]] + [builder.icg_enable[g] for g in gates]
            clocks.append((tf.add(AND, terms), load))
    observe_index = {name: k for k, name in enumerate(builder.flop_names)}
    with open(path, "w") as out:
        out.write(f"nets {len(loads)}\n" + "".join(f"{n} {tf.map2[n]} {load:.4f}\n" for n, load in loads))
        out.write(f"clocks {len(clocks)}\n" + "".join(f"{n} {load:.4f}\n" for n, load in clocks))
        chains = chain_elements(builder, index)
        out.write(f"chains {len(chains)}\n")
        for chain in chains:
            out.write(f"chain {len(chain)}\n")
            for input_index, inverted, name in chain:
                out.write(f"{input_index} {observe_index[name]} {inverted} "
                          f"{frames.flop_output_load(builder, name, wire):.4f}\n")
    return sum(load for _, load in loads), owner_load


# SAT
MODEL = {}


def sat_group(task):
    # Returns (k, result, cube, reason) for each fault of a group of neighbouring faults. One solver holds the
    # group: the good circuit of both frames is encoded once, as far as the faults need it, and each fault adds
    # its frame-2 faulty cone and a detection literal of its own. The target is solved with every relaxation
    # switch off, and an untestable fault is sorted by switching them on cumulatively from its floor.
    keys, budget, reason_budget = task
    types, fanins, fanouts = MODEL["types"], MODEL["fanins"], MODEL["fanouts"]
    tag, sources = MODEL["tag"], MODEL["sources"]
    observe, sinks, outputs = MODEL["observe"], MODEL["sinks"], MODEL["outputs"]
    held, selects = MODEL["held"], MODEL["selects"]
    from pysat.solvers import Solver

    counter = [1]
    true = 1

    def new():
        counter[0] += 1
        return counter[0]

    switch = {label: new() for label in LADDER}
    clauses = [[true]]
    good = {}
    free = {}
    binary = {}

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

    def choose(on, relaxed, normal):
        return (disjoin([conjoin([on, relaxed[0]]), conjoin([-on, normal[0]])]),
                disjoin([conjoin([on, relaxed[1]]), conjoin([-on, normal[1]])]))

    def three_valued():
        # Both rails false is an unknown
        high, low = new(), new()
        clauses.append([-high, -low])
        return high, low

    def encode(current, inputs):
        kind = types[current]
        label = tag.get(current)
        if label:
            if label == "state":
                return choose(switch["launch"], three_valued(), inputs[0])
            if label == "port":
                return choose(switch["input"], three_valued(), inputs[0])
            if label == "sram":
                # Freed read data may differ between the frames
                variable = new()
                return (conjoin([variable, switch["sram_out"]]), conjoin([-variable, switch["sram_out"]]))
            if label == "select":
                variable = new()
                binary[current] = variable
                return choose(switch["crossing"], (variable, -variable), inputs[0])
            variable = new()
            return choose(switch["held"], (variable, -variable), inputs[0])
        if kind == FREE:
            if current in selects:
                variable = new()
                binary[current] = variable
                free[current] = (variable, -variable)
                return (variable, -variable)
            pair = three_valued()
            free[current] = pair
            return pair
        if kind == XSOURCE:
            source = sources.get(current)
            label = "sram_out" if source == "sram" else "offchain" if source == "nonscan" else None
            if label is None:
                return (-true, -true)
            variable = new()
            return (conjoin([variable, switch[label]]), conjoin([-variable, switch[label]]))
        if kind in (CONST0, CONST1) and current in held:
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

    def rail(n):
        if n in good:
            return good[n]
        work = [n]
        while work:
            current = work[-1]
            if current in good:
                work.pop()
                continue
            missing = [f for f in fanins[current] if f not in good]
            if missing:
                work.extend(missing)
                continue
            work.pop()
            good[current] = encode(current, [good[f] for f in fanins[current]])
        return good[n]

    def guard(n):
        if n in observe:
            return None
        if n in outputs:
            return switch["output"]
        return switch["sram_in" if sinks[n] == "sram" else "offchain"]

    def support(nodes):
        # Free inputs in the good fan-in of the nodes, the only ones a cube of this fault may hold
        seen = set()
        stack = list(nodes)
        while stack:
            current = stack.pop()
            if current not in seen:
                seen.add(current)
                stack.extend(fanins[current])
        return [n for n in seen if n in free]

    results = []
    added = 0
    paired = False
    with Solver(name="cadical153") as solver:
        for k in keys:
            node1, value, floor = MODEL["faults"][k]
            site = MODEL["map2"][node1]
            cone = set()
            stack = [site]
            capped = False
            while stack:
                current = stack.pop()
                if current in cone:
                    continue
                cone.add(current)
                if len(cone) > 60000:
                    capped = True
                    break
                stack.extend(fanouts[current])
            cone = sorted(cone)
            points = [n for n in cone if n in observe or n in sinks or n in outputs]
            if not points:
                results.append((k, "aborted" if capped else "unsat", None, None if capped else "unused"))
                continue

            # Faulty cone and detection of this fault
            detect_on = new()
            faulty = {site: (true, -true) if value else (-true, true)}
            for current in cone:
                if current == site:
                    continue
                inputs = [faulty[f] if f in faulty else rail(f) for f in fanins[current]]
                faulty[current] = encode(current, inputs)
            launch_high, launch_low = rail(node1)
            launched = launch_high if value else launch_low
            site_high, site_low = rail(site)
            excite = site_low if value else site_high
            detect = []
            for point in points:
                gh, gl = rail(point)
                fh, fl = faulty[point]
                extra = [guard(point)] if guard(point) else []
                detect.append(conjoin([gh, fl] + extra))
                detect.append(conjoin([gl, fh] + extra))
            detect = [d for d in detect if d != -true]
            clauses.append([-detect_on] + detect)
            if not capped:
                path = {n: new() for n in cone}
                clauses.append([-detect_on, path[site]])
                for current in cone:
                    gh, gl = rail(current)
                    fh, fl = faulty[current]
                    clauses.append([-path[current], disjoin([conjoin([gh, fl]), conjoin([gl, fh])])])
                    if current in observe:
                        continue
                    onward = [path[f] for f in fanouts[current] if f in path]
                    if current in sinks or current in outputs:
                        onward.append(guard(current))
                    clauses.append([-path[current]] + onward)
            if not paired:
                for pair in (selects, MODEL["selects2"]):
                    if all(s in binary for s in pair):
                        a, b = (binary[s] for s in pair)
                        clauses.append([a, b])
                        clauses.append([-a, -b])
                paired = all(s in binary for s in selects) and all(s in binary for s in MODEL["selects2"])
            solver.append_formula(clauses[added:])
            added = len(clauses)

            def solve(depth, limit):
                assumptions = [launched, excite, detect_on]
                assumptions += [switch[label] if i < depth else -switch[label] for i, label in enumerate(LADDER)]
                solver.conf_budget(limit)
                return solver.solve_limited(assumptions=assumptions)

            results.append(classify_fault(k, floor, capped, solve, solver, budget, reason_budget, free, selects,
                                          support([node1, site] + points)))
    return results


def classify_fault(k, floor, capped, solve, solver, budget, reason_budget, free, selects, inputs):
    if floor == 0:
        result = solve(0, budget)
        if result is None:
            return (k, "aborted", None, None)
        if result:
            literals = set(l for l in solver.get_model() if l > 0)
            cube = {}
            for n in sorted(inputs):
                high, low = free[n]
                if high in literals:
                    cube[n] = 1
                elif n in selects or low in literals:
                    cube[n] = 0
            # A pattern pulses one domain. Where one select alone lies in the fault's fan-in, the other is its
            # complement; left out, a core_clk cube and a reg_clk cube could merge into a pattern that pulses both.
            core, reg = selects
            if core in cube and reg not in cube:
                cube[reg] = 1 - cube[core]
            elif reg in cube and core not in cube:
                cube[core] = 1 - cube[reg]
            return (k, "sat", cube, None)
        if capped:
            return (k, "aborted", None, None)
    # The relaxations are cumulative, so a test found at one depth stands at every deeper one, and the shallowest
    # depth with a test is found by bisection: at most four calls for the eight depths, where stepping down the
    # ladder took up to eight.
    low, high = max(floor, 1), len(LADDER)
    found = set()
    while low < high:
        middle = (low + high) // 2
        result = solve(middle, reason_budget)
        if result is None:
            return (k, "unsat", None, None)
        if result:
            found.add(middle)
            high = middle
        else:
            low = middle + 1
    if low not in found:
        result = solve(low, reason_budget)
        if result is None:
            return (k, "unsat", None, None)
        if not result:
            return (k, "unsat", None, "untestable")
    return (k, "unsat", None, LADDER[low - 1])


# FLOW
def run(command, log):
    started = time.time()
    with open(log, "a") as handle:
        result = subprocess.run([str(c) for c in command], stderr=handle, stdout=handle)
    if result.returncode != 0:
        sys.exit(f"transition: FAIL {' '.join(map(str, command[:2]))} exited {result.returncode}, see {log}")
    return time.time() - started


def read_numbers(path):
    return [int(line) for line in Path(path).read_text().split()]


def read_lines(path):
    return [line for line in Path(path).read_text().split("\n") if line and not line.startswith("#")]


class Run:
    """One transition ATPG: the two-frame model, its faults and the tools that grade, fill and measure patterns."""

    def __init__(self, args, out):
        self.args = args
        self.out = out
        self.log = out / "faultsim.log"
        self.times = {}
        started = time.time()
        builder = netmodel.Builder(args.netlist, args.liberty, args.scan)
        builder.build()
        builder.x_domain = {node: builder.nonscan_domain.get(name, "sync") for name, node in builder.nonscan.items()}
        builder.clock_roots = {}
        builder.capacitance = frames.read_capacitance(args.liberty)
        self.builder = builder
        self.faults, self.union = atpg.fault_list(builder)
        self.stuck = read_stuck_classes(args.stuck_faults, self.faults)
        tf = frames.TwoFrames(builder)
        self.tf = tf
        self.index = {node: k for k, node in enumerate(tf.inputs)}
        self.fanouts = tf.fanouts()
        self.sites, self.pins = transition_sites(self.faults)
        reach = reach_bits(tf, self.fanouts, builder)
        self.classes = classify_sites(builder, tf, self.sites, self.pins, self.stuck, reach, source_bits(builder, tf))
        del reach
        self.records = []
        for position, key in enumerate(self.sites):
            for value in (0, 1):
                floor = self.classes[2 * position + value][1]
                self.records.append((key[1], value, floor) if key[0] == "node" else None)
        self.targets = [k for k, (c, floor) in enumerate(self.classes) if c is None and floor == 0]
        self.sorting = [k for k, (c, floor) in enumerate(self.classes) if c is None and floor > 0]
        self.times["model"] = time.time() - started
        print(f"transition: model of {len(tf.types)} nodes in two frames, {len(tf.inputs)} inputs, "
              f"{len(tf.s2)} scan flops observed, {len(self.sites)} sites, {2 * len(self.sites)} faults, "
              f"{len(self.targets)} to target, {len(self.sorting)} to sort", flush=True)

        self.activity_spec = out / "activity_spec.txt"
        self.net_load, self.clock_load = write_activity_spec(self.activity_spec, builder, tf, self.index,
                                                                 args.wire_per_pin)
        self.fill_spec = out / "fill_spec.txt"
        gates, no_close, no_open = write_fill_spec(self.fill_spec, builder, tf, self.index)
        print(f"transition: {gates} clock gates, {no_close} without a closing and {no_open} without an opening "
              f"assignment", flush=True)
        self.limit = read_limits(args.limit) if args.limit is not None else None
        self.model_path = out / "model.txt"
        tf.write(self.model_path, [(tf.map2[self.records[k][0]], self.records[k][1]) for k in self.targets],
                 initial=[self.records[k][0] for k in self.targets])
        self.times["faults"] = time.time() - started - self.times["model"]
        os.environ["ATPG_THREADS"] = str(args.threads)

    # Patterns and cubes are strings over the inputs of the model
    def cube_string(self, cube):
        return "".join("X" if n not in cube else str(cube[n]) for n in self.tf.inputs)

    def faultsim(self, *arguments):
        return run([self.args.faultsim, *arguments], self.log)

    def grade(self, patterns, status_in, offset, name="block"):
        block = self.out / f"{name}_patterns.txt"
        block.write_text("".join(p + "\n" for p in patterns))
        status_path = self.out / f"{name}_status_in.txt"
        if status_in is None:
            status_arg = "-"
        else:
            status_path.write_text("".join(f"{v}\n" for v in status_in))
            status_arg = status_path
        self.faultsim("grade", self.model_path, block, status_arg, self.out / "status.txt", self.out / "counts.txt",
                      offset)
        return read_numbers(self.out / "status.txt"), read_numbers(self.out / "counts.txt")

    def fill(self, cubes, mode, seed):
        cube_path = self.out / "cubes_in.txt"
        cube_path.write_text("".join(c + "\n" for c in cubes))
        filled = self.out / "filled.txt"
        self.faultsim("fill", self.model_path, self.fill_spec, cube_path, filled, mode, seed)
        return read_lines(filled)

    def activity(self, patterns, name):
        path = self.out / f"{name}_patterns.txt"
        path.write_text("".join(p + "\n" for p in patterns))
        result = self.out / f"{name}_activity.txt"
        self.faultsim("activity", self.model_path, self.activity_spec, path, result)
        rows = [tuple(map(float, line.split())) for line in read_lines(result)]
        if len(rows) != len(patterns):
            sys.exit(f"transition: FAIL activity of {len(rows)} patterns for {len(patterns)}")
        return rows

    def responses(self, patterns):
        path = self.out / "final_patterns.txt"
        path.write_text("".join(p + "\n" for p in patterns))
        result = self.out / "responses.txt"
        self.faultsim("respond", self.model_path, path, result)
        return read_lines(result)

    def start_pool(self):
        tf = self.tf
        MODEL.update(types=tf.types, fanins=tf.fanins, fanouts=self.fanouts, tag=tf.tag, sources=tf.sources,
                     observe=set(tf.s2), sinks=tf.sinks2, outputs=set(tf.outputs2), held=set(tf.held_nodes),
                     selects=list(tf.select), selects2=[tf.map2[n] for n in tf.select], map2=tf.map2,
                     faults=self.records)
        gc.collect()
        gc.freeze()
        return multiprocessing.get_context("fork").Pool(self.args.threads)

    # SAT passes: the faults still open are taken in fault order, in batches of a fixed number still
    # undetected. A batch is solved by the workers, its cubes are merged in fault order, filled and graded,
    # and the next batch skips what they detect. The untestable faults that sorting left open are sorted again
    # at the next pass's limit.
    def sat_passes(self, pool, keys_all, first, patterns, cubes, verdict, reasons, conflicts):
        position_of = {k: i for i, k in enumerate(self.targets)}
        counts_total = Counter()
        for budget in conflicts:
            keys = [k for k in keys_all if (k not in position_of or first[position_of[k]] < 0) and
                    (verdict.get(k, "aborted") == "aborted" or verdict[k] == "unsat" and reasons.get(k) is None)]
            if not keys:
                break
            reason_budget = max(budget, self.args.reason_conflicts)
            started = time.time()
            counts = Counter()
            position = 0
            batches = 0
            while position < len(keys):
                batch = []
                while position < len(keys) and len(batch) < self.args.batch:
                    k = keys[position]
                    if k in position_of and first[position_of[k]] >= 0:
                        counts["dropped"] += 1
                    else:
                        batch.append(k)
                    position += 1
                found, found_keys = [], []
                size = self.args.group
                groups = [(batch[i:i + size], budget, reason_budget) for i in range(0, len(batch), size)]
                solved = [r for group in pool.map(sat_group, groups, chunksize=1) for r in group]
                for k, result, cube, reason in solved:
                    counts[result] += 1
                    verdict[k] = result
                    if result == "sat":
                        found.append(cube)
                        found_keys.append(k)
                    elif result == "unsat":
                        reasons[k] = reason
                        counts["unsorted"] += reason is None
                if found:
                    seed = self.args.seed + len(patterns)
                    if self.limit:
                        block, block_cubes, over = self.merge_within(found, seed)
                        for i in over:
                            verdict[found_keys[i]] = "power"
                            counts["power"] += 1
                    else:
                        block_cubes = [self.cube_string(c) for c in atpg.merge_cubes(found)]
                        block = self.fill(block_cubes, self.args.fill, seed)
                    if block:
                        first, _ = self.grade(block, first, len(patterns))
                        patterns += block
                        cubes += block_cubes
                batches += 1
                if batches % 20 == 0 and position < len(keys):
                    print(f"transition: SAT pass of {budget} conflicts at fault {position} of {len(keys)}, "
                          f"{counts['sat']} found, {counts['unsat']} untestable, {counts['aborted']} aborted, "
                          f"{counts['dropped']} dropped, {len(patterns)} patterns, {time.time() - started:.0f} s",
                          flush=True)
            left = sum(v < 0 for v in first)
            print(f"transition: SAT pass of {budget} conflicts, {len(keys)} faults, {counts['sat']} found, "
                  f"{counts['unsat']} untestable ({counts['unsorted']} not sorted), {counts['aborted']} aborted, "
                  f"{counts['power']} over the capture limit alone, {counts['dropped']} dropped, {left} targets left, "
                  f"{time.time() - started:.0f} s", flush=True)
            counts_total.update(counts)
        return first, counts_total

    # Power-aware merging: the cubes of a batch are merged as without a limit, each merged pattern is filled and
    # its launch-to-capture WSA computed, and a pattern above the capture limit is split into two halves of its
    # cubes, merged and measured again, down to single cubes. A single cube above the limit is a fault whose own
    # test exceeds it. Returns the patterns, their cubes and the indices of the cubes left over.
    def merge_within(self, found, seed):
        groups = []
        for i in sorted(range(len(found)), key=lambda i: len(found[i]), reverse=True):
            cube = found[i]
            for target in groups[-32:]:
                if all(target[0].get(n, v) == v for n, v in cube.items()):
                    target[0].update(cube)
                    target[1].append(i)
                    break
            else:
                groups.append([dict(cube), [i]])
        pending = [((position,), members) for position, (_, members) in enumerate(groups)]
        accepted, over = [], []
        while pending:
            merged = []
            for _, members in pending:
                cube = {}
                for i in members:
                    cube.update(found[i])
                merged.append(self.cube_string(cube))
            filled = self.fill(merged, self.args.fill, seed)
            rows = self.activity(filled, "limit")
            following = []
            for (key, members), cube, pattern, (capture, _) in zip(pending, merged, filled, rows):
                if capture <= self.limit[0]:
                    accepted.append((key, pattern, cube))
                elif len(members) == 1:
                    over.append(members[0])
                else:
                    half = len(members) // 2
                    following += [(key + (0,), members[:half]), (key + (1,), members[half:])]
            pending = following
        accepted.sort(key=lambda item: item[0])
        return [p for _, p, _ in accepted], [c for _, _, c in accepted], sorted(over)

    def compact(self, patterns, cubes, base=None):
        # Reverse-order fault simulation keeps the patterns that detect a fault no later pattern detects
        _, counts = self.grade(list(reversed(patterns)), base, 0, "reverse")
        keep = [i for i, c in zip(range(len(patterns) - 1, -1, -1), counts) if c > 0]
        keep.reverse()
        patterns = [patterns[i] for i in keep]
        cubes = [cubes[i] for i in keep]
        first, _ = self.grade(patterns, base, 0, "final")
        return patterns, cubes, first

    def final_classes(self, first, verdict, reasons):
        position_of = {k: i for i, k in enumerate(self.targets)}
        result = []
        first_pattern = []
        for k, (cls, floor) in enumerate(self.classes):
            detected = -1
            if cls is None:
                if k in position_of and first[position_of[k]] >= 0:
                    cls = "detected"
                    detected = first[position_of[k]]
                elif verdict.get(k) == "unsat":
                    cls = reasons.get(k) or "aborted"
                elif verdict.get(k) == "sat":
                    cls = "undetected"
                elif verdict.get(k) == "power":
                    cls = "power"
                else:
                    cls = "aborted"
            if cls == "untestable":
                cls = "launch"
            result.append(cls)
            first_pattern.append(detected)
        return result, first_pattern


# RESULTS
def write_results(run, out, patterns, cubes, first, verdict, reasons, sat_counts, started, heading, limit=None,
                  notes=()):
    args = run.args
    builder, tf = run.builder, run.tf
    classes, first_pattern = run.final_classes(first, verdict, reasons)
    finished = time.time()
    responses = run.responses(patterns)
    if len(responses) != len(patterns):
        sys.exit("transition: FAIL responses and patterns differ in count")
    chosen = run.activity(patterns, "chosen")
    random_filled = run.fill(cubes, "random", args.seed)
    randomized = run.activity(random_filled, "random")
    run.times["results"] = time.time() - finished
    core = run.index[tf.select[0]]
    domains = ["core_clk" if p[core] == "1" else "reg_clk" for p in patterns]
    write_patterns(out / "diorite_mld_transition.pat", args.netlist, builder, tf, run.index, patterns, responses,
                   domains)
    (out / "cubes.txt").write_text("# Care bits of each pattern before the fill, generated by "
                                   "scripts/atpg/transition.py. Do not edit.\n" + "".join(c + "\n" for c in cubes))
    with open(out / "activity.csv", "w") as handle:
        handle.write("pattern,domain,capture_wsa,shift_wsa,capture_wsa_random,shift_wsa_random\n")
        for number, (domain, (capture, shift), (capture_random, shift_random)) in enumerate(
                zip(domains, chosen, randomized)):
            handle.write(f"{number},{domain},{capture:.3f},{shift:.3f},{capture_random:.3f},{shift_random:.3f}\n")
    write_faults(out / "faults.txt", run, classes, first_pattern)
    summary = write_report(out / "coverage.txt", run, classes, patterns, domains, chosen, randomized, sat_counts,
                           time.time() - started, heading, limit, notes)
    print(summary, flush=True)
    return classes


def write_patterns(path, netlist, builder, tf, index, patterns, responses, domains):
    names = builder.model.names
    inputs = [n for n in tf.inputs if builder.sources[n] == "input"]
    input_columns = [index[n] for n in inputs]
    flop_columns = [index[builder.flop_state[f]] for f in builder.flop_names]
    held = " ".join(f"{port} {value}" for port, value in frames.HELD.items())
    with open(path, "w") as out:
        out.write(f"# Launch-on-capture transition patterns of diorite_mld, generated by scripts/atpg/transition.py "
                  f"from {netlist}. Do not edit.\n"
                  "# Values are listed in the order of the inputs and flops sections. A flop's value is the one taken\n"
                  "# at its D or SI pin (QN drives its complement). Each pattern loads the flops with scan_en 1, holds\n"
                  "# the inputs from the end of the load with scan_en 0, pulses its clock twice at the functional\n"
                  "# period (launch, then capture) and unloads. Outputs are not compared. X is an unknown response\n"
                  "# and must not be compared.\n")
        out.write(f"held {held}\n")
        out.write(f"inputs {len(inputs)}\n" + "".join(f"  {names[n]}\n" for n in inputs))
        out.write(f"outputs {len(builder.outputs)}\n" + "".join(f"  {name}\n" for name in builder.outputs))
        out.write(f"flops {len(builder.flop_names)}\n" + "".join(f"  {name}\n" for name in builder.flop_names))
        for number, (pattern, response, domain) in enumerate(zip(patterns, responses, domains)):
            out.write(f"pattern {number} launch_capture {domain}\n")
            out.write("  inputs " + "".join(pattern[c] for c in input_columns) + "\n")
            out.write("  load " + "".join(pattern[c] for c in flop_columns) + "\n")
            out.write("  unload " + response[:len(flop_columns)] + "\n")


def write_faults(path, run, classes, first_pattern):
    site_index = {key: k for k, key in enumerate(run.sites)}
    with open(path, "w") as out:
        out.write("# instance pin rise|fall class first-detecting-pattern\n")
        for name, label, value, site in run.faults:
            key = ("node", site[1]) if site[0] == "node" else ("pin", name, label)
            k = 2 * site_index[key] + value
            detected = first_pattern[k] if first_pattern[k] >= 0 else "-"
            out.write(f"{name or '.'} {label} {KINDS[value]} {classes[k]} {detected}\n")


def stuck_redundant(run):
    # Redundant stuck-at faults of the stuck-at run, collapsed, by stuck value
    counts = [set(), set()]
    for name, label, value, site in run.faults:
        if run.stuck[(name, label, value)] == "redundant":
            counts[value].add(run.union.find(site))
    return [len(c) for c in counts]


def distribution(values):
    ordered = sorted(values)
    if not ordered:
        return "none"
    pick = lambda q: ordered[min(len(ordered) - 1, int(q * len(ordered)))]
    return (f"mean {sum(ordered) / len(ordered):.0f}, median {pick(0.5):.0f}, 90% {pick(0.9):.0f}, "
            f"99% {pick(0.99):.0f}, max {ordered[-1]:.0f}, total {sum(ordered):.0f}")


def write_report(path, run, classes, patterns, domains, chosen, randomized, sat_counts, total_time, heading, limit,
                 notes):
    args = run.args
    by_kind = [Counter(classes[0::2]), Counter(classes[1::2])]
    counts = by_kind[0] + by_kind[1]
    total = len(classes)
    excluded = sum(counts[k] for k in EXCLUDED)
    denominator = total - excluded
    shift = counts["shift"]
    detected = counts["detected"]
    at_speed = 100.0 * detected / (denominator - shift) if denominator > shift else 0.0
    test_coverage = 100.0 * (detected + shift) / denominator if denominator else 0.0
    fault_coverage = 100.0 * (detected + shift) / total if total else 0.0
    lines = [f"{heading} of diorite_mld, generated by scripts/atpg/transition.py from {args.netlist}",
             f"chains {args.scan}, stuck-at classes from {args.stuck_faults}", "",
             f"{'class':<12} {'rise':>8} {'fall':>8} {'faults':>8}  description"]
    for key, _, _, description in CLASSES:
        lines.append(f"{key:<12} {by_kind[0][key]:>8} {by_kind[1][key]:>8} {counts[key]:>8}  {description}")
    lines.append(f"{'total':<12} {total // 2:>8} {total // 2:>8} {total:>8}  two faults at each of {total // 2} "
                 f"sites ({len(run.faults) // 2} pins)")
    sa0, sa1 = stuck_redundant(run)
    lines += ["",
              f"redundant       slow-to-rise {by_kind[0]['redundant']}, slow-to-fall {by_kind[1]['redundant']}; "
              f"stuck-at run: stuck-at-0 {sa0}, stuck-at-1 {sa1} (collapsed)",
              f"untestable      {sat_counts.get('untestable', 0)} faults with no test under every relaxation but a "
              f"testable stuck-at fault, counted as not launchable",
              "",
              f"detected        {detected}  launch and capture pulses",
              f"shift           {shift}  counted as detected by the chain test, never at speed",
              f"excluded        {excluded}  {', '.join(EXCLUDED)}",
              f"at-speed coverage  {at_speed:.2f} %  detected / (total - {' - '.join(EXCLUDED)} - shift)",
              f"test coverage      {test_coverage:.2f} %  (detected + shift) / (total - {' - '.join(EXCLUDED)})",
              f"fault coverage     {fault_coverage:.2f} %  (detected + shift) / total",
              f"patterns        {len(patterns)} ({domains.count('core_clk')} core_clk, "
              f"{domains.count('reg_clk')} reg_clk)"]
    if limit:
        lines.append(f"WSA limit       capture {limit[0]:.3f}, shift {limit[1]:.3f}")
    lines += list(notes)
    lines += ["",
              "weighted switching activity, fF toggled (zero-delay good-circuit simulation, an estimate)",
              f"capture, low-power fill  {distribution([c for c, _ in chosen])}",
              f"capture, random fill     {distribution([c for c, _ in randomized])}",
              f"shift, low-power fill    {distribution([s for _, s in chosen])}",
              f"shift, random fill       {distribution([s for _, s in randomized])}",
              f"load of all nets {run.net_load:.0f}, clock trees {sum(run.clock_load.values()):.0f}",
              "",
              f"SAT calls       {dict(sorted(sat_counts.items()))}",
              "times           " + ", ".join(f"{k} {v:.0f} s" for k, v in run.times.items()) +
              f", total {total_time:.0f} s"]
    Path(path).write_text("\n".join(lines) + "\n")
    return (f"transition: at-speed coverage {at_speed:.2f} %, test coverage {test_coverage:.2f} %, "
            f"fault coverage {fault_coverage:.2f} %, {len(patterns)} patterns, {counts['aborted']} aborted, "
            f"{total_time:.0f} s")


# MAIN
def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--scan", required=True, help="chain description from scan_chains.py --scan")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--faultsim", required=True)
    parser.add_argument("--stuck-faults", required=True, help="faults.txt of the stuck-at run on the same netlist")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fill", choices=("low-power", "random"), default="low-power")
    parser.add_argument("--random-limit", type=int, default=16384)
    parser.add_argument("--random-yield", type=int, default=50, help="new detections a block must reach")
    parser.add_argument("--random-core", type=float, default=0.875, help="share of core_clk random patterns")
    parser.add_argument("--random-open", type=float, default=0.1, help="share of gates a random pattern opens")
    parser.add_argument("--random-density", type=float, default=0.2, help="share of flops with a random care bit")
    parser.add_argument("--conflicts", type=int, nargs="+", default=[300, 20000],
                        help="conflict limit of each SAT pass")
    parser.add_argument("--reason-conflicts", type=int, default=1000,
                        help="conflict limit of each call that sorts an untestable fault")
    parser.add_argument("--batch", type=int, default=512, help="faults solved between two gradings")
    parser.add_argument("--group", type=int, default=64, help="neighbouring faults that share one solver")
    parser.add_argument("--wire-per-pin", type=float, default=0.35,
                        help="wire capacitance in fF added to a net for each load pin")
    parser.add_argument("--limit", type=Path,
                        help="limit file, lines 'capture WSA' and 'shift WSA': every pattern generated within them")
    return parser.parse_args()


def main():
    if os.environ.get("PYTHONHASHSEED") != "0":
        os.environ["PYTHONHASHSEED"] = "0"
        os.execv(sys.executable, [sys.executable] + sys.argv)
    args = arguments()
    started = time.time()
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    (out / "faultsim.log").write_text("")
    if args.limit is not None:
        read_limits(args.limit)
    run = Run(args, out)
    limit = run.limit

    # RANDOM PATTERNS
    # Under a limit, a random pattern above the capture limit is discarded before grading.
    status = out / "status_random.txt"
    power = [run.activity_spec, f"{limit[0]:.3f}"] if limit else []
    run.times["random"] = run.faultsim(
        "trandom", run.model_path, run.fill_spec, "-", status, out / "random_patterns.txt", out / "random_cubes.txt",
        args.seed, args.random_limit, args.random_yield, args.random_core, args.random_open, args.random_density,
        args.fill, *power)
    first = read_numbers(status)
    patterns = read_lines(out / "random_patterns.txt")
    cubes = read_lines(out / "random_cubes.txt")
    print(f"transition: random patterns kept {len(patterns)}, detected {sum(v >= 0 for v in first)} of "
          f"{len(run.targets)}, {run.times['random']:.0f} s", flush=True)

    # SAT TOP-OFF
    # A conflict limit of 0 leaves the top-off out, and the faults that random patterns miss count as aborted.
    sat_started = time.time()
    verdict, reasons = {}, {}
    sat_counts = Counter()
    if args.conflicts != [0]:
        pool = run.start_pool()
        first, sat_counts = run.sat_passes(pool, run.targets + run.sorting, first, patterns, cubes, verdict,
                                           reasons, args.conflicts)
        pool.close()
        pool.join()
    sat_counts["untestable"] = sum(1 for r in reasons.values() if r == "untestable")
    run.times["sat"] = time.time() - sat_started

    # COMPACTION
    # Compaction drops patterns, which changes the shift of their followers, so under a limit the set is checked
    # once more, and a fault that only a dropped pattern detected is counted as aborted for power.
    compact_started = time.time()
    patterns, cubes, first = run.compact(patterns, cubes)
    notes = []
    if limit:
        detected = [v >= 0 for v in first]
        keep, count = within(run, patterns, limit)
        if count:
            patterns = [patterns[i] for i in keep]
            cubes = [cubes[i] for i in keep]
            first, _ = run.grade(patterns, None, 0, "final")
        position_of = {k: i for i, k in enumerate(run.targets)}
        lost = 0
        for k in run.targets:
            if detected[position_of[k]] and first[position_of[k]] < 0:
                verdict[k] = "power"
                lost += 1
        notes.append(f"limit check    {count} patterns above a limit after compaction dropped, {lost} faults lost; "
                     f"{sat_counts.get('power', 0)} faults whose own test exceeds the capture limit")
    run.times["compaction"] = time.time() - compact_started
    write_results(run, out, patterns, cubes, first, verdict, reasons, sat_counts, started,
                  "Transition-delay coverage (launch on capture" + (", within the switching limits)" if limit else ")"),
                  limit, notes)


# SWITCHING LIMITS
def read_limits(path):
    if path is None or not path.is_file():
        sys.exit(f"transition: FAIL no limit file {path or '(none given)'}")
    limits = {}
    for line in path.read_text().splitlines():
        fields = line.split("#")[0].split()
        if not fields:
            continue
        try:
            if len(fields) != 2 or fields[0] not in ("capture", "shift") or fields[0] in limits:
                raise ValueError
            limits[fields[0]] = float(fields[1])
        except ValueError:
            sys.exit(f"transition: FAIL unparsed line of {path}: {line.strip()[:80]}")
    if set(limits) != {"capture", "shift"} or min(limits.values()) <= 0:
        sys.exit(f"transition: FAIL {path} must give a positive capture and shift limit")
    return limits["capture"], limits["shift"]


def within(run, patterns, limit, previous=None):
    # Drops every pattern above a limit until none is left above. The shift of a pattern depends on the
    # response of the pattern before it, so a drop can change its follower.
    kept = list(range(len(patterns)))
    while kept:
        trial = ([previous] if previous else []) + [patterns[i] for i in kept]
        rows = run.activity(trial, "screen")[1 if previous else 0:]
        keep = [i for i, (capture, shift) in zip(kept, rows) if capture <= limit[0] and shift <= limit[1]]
        if len(keep) == len(kept):
            break
        kept = keep
    return kept, len(patterns) - len(kept)


if __name__ == "__main__":
    main()

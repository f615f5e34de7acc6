#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts" / "atpg"))
import scan_chains  # noqa: E402
import netmodel  # noqa: E402

# Cell-level check of a launch-on-capture pattern file on a small netlist, apart from the ATPG's own model.
# Each pattern is loaded, given its launch and capture pulses with every clock gate's enable latched while the
# clock is low, and unloaded, and the unload is compared where it is not X. With --faults every transition fault
# that the fault list calls detected is planted in turn: the net or pin keeps its value from before the launch
# through the capture pulse where the good value rises (slow-to-rise) or falls (slow-to-fall). The pattern that
# the list names must then show a difference at a known unload bit.
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("patterns", type=Path)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--faults", type=Path)
args = parser.parse_args()

instances, assigns, ports = scan_chains.parse(args.netlist, "diorite_mld")
library = netmodel.read_liberty(args.liberty)
alias = dict(assigns)


def net(bit):
    while bit in alias:
        bit = alias[bit]
    return bit


def direction(cell, pin):
    return library[cell]["pins"].get(pin)


def three(tree, values):
    # Three-valued evaluation by trying both values of every unknown variable
    unknown = [name for name in netmodel.variables(tree) if values.get(name) is None]
    results = set()
    for mask in range(1 << len(unknown)):
        trial = dict(values)
        for k, name in enumerate(unknown):
            trial[name] = mask >> k & 1
        results.add(netmodel.evaluate(tree, trial))
    return results.pop() if len(results) == 1 else None


flops = {n: c for n, (c, _) in instances.items() if library.get(c, {}).get("ff")}
gates = {n: c for n, (c, _) in instances.items() if library.get(c, {}).get("icg", {}).get("kind")}
latches = {n: c for n, (c, _) in instances.items() if library.get(c, {}).get("latch") and n not in gates}


def settle(state, inputs, latched, clock_high, force_net, force_pin):
    values = {net(k): v for k, v in inputs.items()}
    values.update({k: v for k, v in force_net.items()})
    for _ in range(100):
        changed = False
        for name, (cell, pins) in instances.items():
            info = library.get(cell)
            if info is None or not info["functions"] and name not in gates:
                continue
            pin_values = {}
            for pin, bits in pins.items():
                if bits and direction(cell, pin) == "input":
                    pin_values[pin] = force_pin.get((name, pin), values.get(net(bits[0])))
            outputs = {}
            if name in gates:
                icg = info["icg"]
                clock = pin_values.get(icg["clock_gate_clock_pin"])
                outputs[icg["clock_gate_out_pin"]] = 0 if clock == 0 or latched[name] == 0 else \
                    1 if clock == 1 and latched[name] == 1 else None
            elif name in flops:
                ff = info["ff"]
                for pin, function in info["functions"].items():
                    outputs[pin] = three(netmodel.parse_expression(function),
                                         {ff["vars"][0]: state[name],
                                          ff["vars"][1]: None if state[name] is None else 1 - state[name]})
            elif name in latches:
                outputs = {p: (pin_values.get("D") if not clock_high else state.get(name))
                           for p in info["functions"]}
            else:
                for pin, function in info["functions"].items():
                    outputs[pin] = three(netmodel.parse_expression(function), pin_values)
            for pin, value in outputs.items():
                bits = pins.get(pin) or []
                if bits and net(bits[0]) not in force_net and values.get(net(bits[0]), "unset") != value:
                    values[net(bits[0])] = value
                    changed = True
        if not changed:
            return values
    sys.exit("simulate_small: FAIL the netlist does not settle")


def pin_value(values, name, pin, force_pin):
    bits = instances[name][1].get(pin) or []
    return force_pin.get((name, pin), values.get(net(bits[0])) if bits else None)


def pulse(state, inputs, clock, force_net, force_pin):
    low = dict(inputs, core_clk=0, reg_clk=0)
    latched = {g: None for g in gates}
    values = settle(state, low, latched, False, force_net, force_pin)
    for name, cell in gates.items():
        icg = library[cell]["icg"]
        enable = pin_value(values, name, icg["clock_gate_enable_pin"], force_pin)
        test = pin_value(values, name, icg["clock_gate_test_pin"], force_pin)
        latched[name] = 1 if 1 in (enable, test) else 0 if enable == 0 and test == 0 else None
    for name in latches:
        state[name] = pin_value(values, name, "D", force_pin)
    high = settle(state, dict(low, **{clock: 1}), latched, True, force_net, force_pin)
    following = dict(state)
    for name, cell in flops.items():
        edge = pin_value(high, name, "CLK", {})
        if edge == 0:
            continue
        ff = library[cell]["ff"]
        tree = netmodel.parse_expression(ff["next_state"])
        captured = three(tree, {p: pin_value(values, name, p, force_pin) for p in netmodel.variables(tree)})
        following[name] = captured if edge == 1 else (captured if captured == state[name] else None)
    return following, values


def stored(cell, value):
    # State variable that a flop holds after taking value at D with SE low
    tree = netmodel.parse_expression(library[cell]["ff"]["next_state"])
    return three(tree, {"D": value, "SE": 0, "SI": None})


def taken(cell, state):
    return None if state is None else next(v for v in (0, 1) if stored(cell, v) == state)


def run(pattern, sections, held, fault=None):
    state = {name: None for name in list(flops) + list(latches)}
    for name, bit in zip(sections["flops"], pattern["load"]):
        state[name] = stored(flops[name], int(bit))
    inputs = dict(held)
    inputs.update({name: int(bit) for name, bit in zip(sections["inputs"], pattern["inputs"])})
    launched, before = pulse(state, inputs, pattern["clock"], {}, {})
    force_net, force_pin = {}, {}
    if fault:
        name, pin, kind = fault
        after = settle(launched, dict(inputs, core_clk=0, reg_clk=0), {g: None for g in gates}, False, {}, {})
        if name == ".":
            target = ("net", net(pin))
        elif direction(instances[name][0], pin) == "input":
            target = ("pin", (name, pin))
        else:
            target = ("net", net(instances[name][1][pin][0]))
        if target[0] == "net":
            old, new = before.get(target[1]), after.get(target[1])
        else:
            old = pin_value(before, *target[1], {})
            new = pin_value(after, *target[1], {})
        wanted = (0, 1) if kind == "rise" else (1, 0)
        if (old, new) == wanted:
            (force_net if target[0] == "net" else force_pin)[target[1]] = old
    captured, _ = pulse(launched, inputs, pattern["clock"], force_net, force_pin)
    return "".join("X" if captured[n] is None else str(taken(flops[n], captured[n])) for n in sections["flops"])


# PATTERN FILE
held, sections, patterns, current = None, {}, [], None
lines = args.patterns.read_text().splitlines()
position = 0
while position < len(lines):
    fields = lines[position].split()
    position += 1
    if not fields or fields[0].startswith("#"):
        continue
    if fields[0] == "held":
        held = dict(zip(fields[1::2], (int(v) for v in fields[2::2])))
    elif fields[0] in ("inputs", "outputs", "flops") and len(fields) == 2 and current is None:
        sections[fields[0]] = [n.strip() for n in lines[position:position + int(fields[1])]]
        position += int(fields[1])
    elif fields[0] == "pattern":
        current = {"clock": fields[3]}
        patterns.append(current)
    else:
        current[fields[0]] = fields[1]

mismatches = 0
for number, pattern in enumerate(patterns):
    response = run(pattern, sections, held)
    for bit, (expected, got) in enumerate(zip(pattern["unload"], response)):
        if expected != "X" and expected != got:
            mismatches += 1
            print(f"pattern {number}: {sections['flops'][bit]} expected {expected}, simulated {got}")
print(f"simulate_small: {len(patterns)} patterns, {mismatches} unload mismatches")

missed = checked = 0
if args.faults:
    for line in args.faults.read_text().splitlines():
        fields = line.split()
        if line.startswith("#") or fields[3] != "detected":
            continue
        name, pin, kind, _, first = fields
        pattern = patterns[int(first)]
        good = run(pattern, sections, held)
        bad = run(pattern, sections, held, (name, pin, kind))
        checked += 1
        if not any(g != "X" and b != "X" and g != b for g, b in zip(good, bad)):
            missed += 1
            print(f"fault {name} {pin} {kind}: pattern {first} shows no difference")
    print(f"simulate_small: {checked} detected faults planted, {missed} not seen by their pattern")
sys.exit(1 if mismatches or missed else 0)

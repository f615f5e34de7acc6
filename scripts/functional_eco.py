#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

The two netlists are simulated over the same random register states and inputs. A register whose next state
differs takes an existing net of the routed netlist where one carries the new function; otherwise its fan-in cone
is copied from the new netlist down to nets that the routed netlist already has. Gates that then drive nothing are
removed. The result is a Tcl script of database edits and a record of the change.
"""
import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent / "atpg"))
import scan_chains  # noqa: E402
from netmodel import cell_kind, parse_expression, read_liberty, variables  # noqa: E402

WIDTH = 1024
MASK = (1 << WIDTH) - 1
# Ports held in functional mode, as the sign-off's equivalence check holds them
HELD = {"scan_en": 0, "test_mode": 0}
# A net that differs from a constant in fewer vectors than this is not taken as an existing copy of a function
RICH = 16


class EcoError(Exception):
    pass


# NETLIST
class Netlist:
    def __init__(self, path, library, top, seed_names):
        self.instances, assigns, ports = scan_chains.parse(path, top)
        self.library = library
        self.alias = dict(assigns)
        self.directions = {}
        text = Path(path).read_text()[:400000]
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
            for name in names.replace(",", " ").split():
                bits = [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)] if msb else [name]
                for bit in bits:
                    self.directions[bit] = direction
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            info = library.get(cell)
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = self.net(bits[0])
                direction = info["pins"].get(pin) if info else None
                if direction is None and info is None:
                    raise EcoError(f"{name}: cell {cell} is not in the Liberty files")
                if direction == "output":
                    if net in self.driver:
                        raise EcoError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.seed_names = seed_names
        self.state_names = {}
        self.values = {}

    def net(self, bit):
        seen = 0
        while bit in self.alias and seen < 100:
            bit = self.alias[bit]
            seen += 1
        return bit

    def kind(self, name):
        return cell_kind(self.library.get(self.instances[name][0]))

    def pin_net(self, name, pin):
        bits = self.instances[name][1].get(pin) or []
        return self.net(bits[0]) if len(bits) == 1 else None

    # SIMULATION
    def source(self, key):
        return self.seed_names(key)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = re.fullmatch(r"1'b([01])", current)
            if constant:
                self.values[current] = MASK if constant.group(1) == "1" else 0
                stack.pop()
                continue
            if current not in self.driver:
                if self.directions.get(current) == "input":
                    held = HELD.get(current)
                    self.values[current] = self.source(("port", current)) if held is None else (MASK if held else 0)
                else:
                    self.values[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            info = self.library[cell]
            kind = cell_kind(info)
            if kind in ("ff", "latch"):
                group = info["ff"] or info["latch"]
                state = self.source(("state", self.state_names.get(name, name)))
                function = info["functions"].get(pin, "")
                if function.strip() == group["vars"][0]:
                    self.values[current] = state
                elif function.strip() == group["vars"][1]:
                    self.values[current] = state ^ MASK
                else:
                    raise EcoError(f"{name}.{pin}: unhandled register output {function}")
                stack.pop()
                continue
            if kind in ("macro", "icg"):
                self.values[current] = self.source(("pin", name, pin))
                stack.pop()
                continue
            tree = parse_expression(info["functions"][pin])
            missing = []
            inputs = {}
            for variable in variables(tree):
                input_net = self.pin_net(name, variable)
                if input_net is None:
                    inputs[variable] = 0
                elif input_net in self.values:
                    inputs[variable] = self.values[input_net]
                else:
                    missing.append(input_net)
            if missing:
                if len(stack) > 200000:
                    raise EcoError("combinational loop or runaway depth")
                stack.extend(missing)
                continue
            self.values[current] = evaluate(tree, inputs)
            stack.pop()
        return self.values[net]

    def next_state(self, name):
        cell, pins = self.instances[name]
        info = self.library[cell]
        group = info["ff"]
        tree = parse_expression(group["next_state"])
        inputs = {}
        for variable in variables(tree):
            net = self.pin_net(name, variable)
            inputs[variable] = 0 if net is None else self.value(net)
        return evaluate(tree, inputs)

    def data_pin(self, name):
        # The pin that carries the functional next state: D of a plain or a scan flop
        info = self.library[self.instances[name][0]]
        names = variables(parse_expression(info["ff"]["next_state"]))
        for pin in ("D",):
            if pin in names:
                return pin
        raise EcoError(f"{name}: no D pin in {info['ff']['next_state']}")


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    results = [evaluate(term, values) for term in tree[1]]
    result = results[0]
    for term in results[1:]:
        if kind == "and":
            result &= term
        elif kind == "or":
            result |= term
        else:
            result ^= term
    return result


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# PROOF
# A net of the routed netlist is taken for a net of the patched one only when SAT proves the two equal over their
# cones, down to the shared register states, ports and macro outputs. Random vectors alone miss differences that
# need a long carry, such as bit 13 of a - b against bit 13 of not (b - a).
class Prover:
    def __init__(self, old, new, limit, budget):
        self.netlists = {"old": old, "new": new}
        self.limit = limit
        self.budget = budget
        self.count = 0
        self.keys = {}
        self.true = self.fresh()
        self.proved = 0
        self.refuted = 0
        self.undecided = 0

    def fresh(self):
        self.count += 1
        return self.count

    def source(self, key):
        if key not in self.keys:
            self.keys[key] = self.fresh()
        return self.keys[key]

    def cone(self, side, net, clauses):
        # Literal of a net, with the clauses of its cone; None when the cone exceeds the limit
        netlist = self.netlists[side]
        literals = {}
        stack = [net]
        gates = 0
        while stack:
            current = stack[-1]
            if current in literals:
                stack.pop()
                continue
            constant = re.fullmatch(r"1'b([01])", current)
            if constant:
                literals[current] = self.true if constant.group(1) == "1" else -self.true
                stack.pop()
                continue
            if current not in netlist.driver:
                if netlist.directions.get(current) == "input":
                    held = HELD.get(current)
                    literals[current] = self.source(("port", current)) if held is None else \
                        (self.true if held else -self.true)
                else:
                    literals[current] = -self.true
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            cell = netlist.instances[name][0]
            info = netlist.library[cell]
            kind = cell_kind(info)
            if kind in ("ff", "latch"):
                group = info["ff"] or info["latch"]
                state = self.source(("state", netlist.state_names.get(name, name)))
                function = info["functions"].get(pin, "").strip()
                literals[current] = state if function == group["vars"][0] else -state
                stack.pop()
                continue
            if kind in ("macro", "icg"):
                literals[current] = self.source(("pin", name, pin))
                stack.pop()
                continue
            tree = parse_expression(info["functions"][pin])
            inputs = {}
            missing = []
            for variable in variables(tree):
                input_net = netlist.pin_net(name, variable)
                if input_net is None:
                    inputs[variable] = -self.true
                elif input_net in literals:
                    inputs[variable] = literals[input_net]
                else:
                    missing.append(input_net)
            if missing:
                stack.extend(missing)
                continue
            gates += 1
            if gates > self.limit:
                return None
            literals[current] = self.encode(tree, inputs, clauses)
            stack.pop()
        return literals[net]

    def encode(self, tree, inputs, clauses):
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            return self.true if tree[1] else -self.true
        if kind == "not":
            return -self.encode(tree[1], inputs, clauses)
        terms = [self.encode(term, inputs, clauses) for term in tree[1]]
        result = terms[0]
        for term in terms[1:]:
            output = self.fresh()
            if kind == "and":
                clauses += [[-output, result], [-output, term], [output, -result, -term]]
            elif kind == "or":
                clauses += [[output, -result], [output, -term], [-output, result, term]]
            else:
                clauses += [[-output, result, term], [-output, -result, -term], [output, -result, term],
                            [output, result, -term]]
            result = output
        return result

    def equal(self, new_net, old_net):
        from pysat.solvers import Solver
        clauses = [[self.true]]
        first = self.cone("new", new_net, clauses)
        second = self.cone("old", old_net, clauses)
        if first is None or second is None:
            self.undecided += 1
            return False
        differ = self.fresh()
        clauses += [[-differ, first, second], [-differ, -first, -second], [differ]]
        with Solver(name="cadical153", bootstrap_with=clauses) as solver:
            solver.conf_budget(self.budget)
            answer = solver.solve_limited()
        if answer is False:
            self.proved += 1
            return True
        if answer is None:
            self.undecided += 1
        else:
            self.refuted += 1
        return False


def seeded(seed):
    cache = {}

    def draw(key):
        if key not in cache:
            cache[key] = random.Random(f"{seed}:{key}").getrandbits(WIDTH)
        return cache[key]
    return draw


def rich(signature):
    ones = bin(signature).count("1")
    return RICH <= ones <= WIDTH - RICH


def tcl(name):
    return "{" + name + "}"


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="netlist of the routed database")
    parser.add_argument("patched", help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="diorite_mld")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--edits", required=True, help="Tcl script of database edits")
    parser.add_argument("--record", required=True, help="record of the change")
    parser.add_argument("--max-cells", type=int, default=1000, help="fail when the patch would add more cells")
    parser.add_argument("--cone-limit", type=int, default=20000, help="largest cone, in gates, that a proof takes")
    parser.add_argument("--conflicts", type=int, default=200000, help="conflict budget of one proof")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    draw = seeded(arguments.seed)
    old = Netlist(arguments.routed, library, arguments.top, draw)
    new = Netlist(arguments.patched, library, arguments.top, draw)
    record = []

    # REGISTERS
    # Synthesis appends the inferred register type to a name, which a changed constant can change
    old_registers = {register_key(n): n for n in old.instances if old.kind(n) == "ff"}
    new_registers = {register_key(n): n for n in new.instances if new.kind(n) == "ff"}
    missing = sorted(set(new_registers) - set(old_registers))
    if missing:
        raise EcoError(f"{len(missing)} registers of the patched netlist are not in the routed one: {missing[:5]}")
    extra = sorted(set(old_registers) - set(new_registers))
    record.append(f"registers {len(new_registers)} compared; {len(extra)} only in the routed netlist")
    new.state_names = {name: old_registers[key] for key, name in new_registers.items()}

    changed = []
    for key in sorted(new_registers):
        if old.next_state(old_registers[key]) != new.next_state(new_registers[key]):
            changed.append((old_registers[key], new_registers[key]))
    record.append(f"registers with a new next state: {len(changed)}")

    # Outputs of the block and macro inputs must not change: the patch handles registers alone
    for net, direction in new.directions.items():
        if direction == "output" and old.value(old.net(net)) != new.value(new.net(net)):
            raise EcoError(f"output {net} changes outside a register")
    for name in new.instances:
        if new.kind(name) in ("macro", "icg"):
            cell, pins = new.instances[name]
            for pin, bits in pins.items():
                if new.library[cell]["pins"].get(pin) == "input" and len(bits) == 1 and name in old.instances:
                    old_net = old.pin_net(name, pin)
                    if old_net is not None and "CLK" not in pin and pin != "clk" and \
                            old.value(old_net) != new.value(new.net(bits[0])):
                        raise EcoError(f"input {name}.{pin} changes outside a register")

    # EXISTING NETS BY FUNCTION
    by_signature = defaultdict(list)
    for net in list(old.driver):
        name, pin = old.driver[net]
        if old.kind(name) in ("comb", "ff") and net in old.loads:
            signature = old.value(net)
            if rich(signature):
                by_signature[signature].append(net)

    def register_output(netlist, net):
        if net not in netlist.driver:
            return None
        name, pin = netlist.driver[net]
        return (name, pin) if netlist.kind(name) == "ff" else None

    prover = Prover(old, new, arguments.cone_limit, arguments.conflicts)

    def existing(new_net, signature, prefer=None):
        # The first candidate of the same signature that the proof holds equal, the preferred one first
        candidates = sorted(by_signature.get(signature, []),
                            key=lambda n: (register_output(old, n) is None, len(old.loads[n]), n))
        if prefer is not None:
            candidates = [prefer] + [n for n in candidates if n != prefer]
        for candidate in candidates[:3]:
            if prover.equal(new_net, candidate):
                return candidate
        return None

    # NEW CONNECTIONS
    reconnect = []
    added = {}
    added_nets = {}
    counter = [0]

    def copy_net(net):
        # An existing net of the same function, the same register output, or a copied gate
        registered = register_output(new, net)
        if registered:
            name, pin = registered
            old_net = old.pin_net(new.state_names[name], pin)
            if old_net is None:
                raise EcoError(f"register output {name}.{pin} has no net in the routed netlist")
            return old_net
        if net not in new.driver:
            if new.directions.get(net) == "input" or re.fullmatch(r"1'b[01]", net):
                return net
            raise EcoError(f"undriven net {net} in the patched netlist")
        signature = new.value(net)
        found = existing(net, signature)
        if found:
            return found
        name, pin = new.driver[net]
        if new.kind(name) != "comb":
            raise EcoError(f"net {net} is driven by {name} ({new.kind(name)}), which the patch cannot copy")
        if name not in added:
            counter[0] += 1
            scope = name.rsplit(".", 1)[0] + "." if "." in name else ""
            copy = f"{scope}{arguments.prefix}{counter[0]}"
            cell, pins = new.instances[name]
            added[name] = {"name": copy, "cell": cell, "pins": {}}
            info = new.library[cell]
            for cell_pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                if info["pins"].get(cell_pin) == "output":
                    net_name = f"{scope}{arguments.prefix}net{counter[0]}_{cell_pin}"
                    added_nets[new.net(bits[0])] = net_name
                    added[name]["pins"][cell_pin] = net_name
            for cell_pin, bits in pins.items():
                if len(bits) == 1 and info["pins"].get(cell_pin) != "output":
                    added[name]["pins"][cell_pin] = copy_net(new.net(bits[0]))
            if len(added) > arguments.max_cells:
                raise EcoError(f"the patch would add more than {arguments.max_cells} cells")
        return added_nets[net]

    # Each register first takes an existing net of its new next state: the D pin's net of another register whose
    # old next state it is, else any. Only then are cones copied.
    old_d_nets = {name: old.pin_net(name, old.data_pin(name)) for name, _ in changed}
    for name, new_name in changed:
        new_net = new.pin_net(new_name, new.data_pin(new_name))
        signature = new.value(new_net)
        preferred = None
        for other, _ in changed:
            if other != name and old.value(old_d_nets[other]) == signature:
                preferred = old_d_nets[other]
                break
        # The D net of a register whose old next state this is is tried first, even where the function is nearly
        # constant
        found = existing(new_net, signature, preferred) if preferred is not None or rich(signature) else None
        if found is None:
            found = copy_net(new_net)
            how = "copied cone"
        else:
            how = "existing net"
        reconnect.append((name, old.data_pin(name), old_d_nets[name], found, how))

    # DEAD GATES
    # Loads that the edit removes, then every gate whose outputs drive nothing, back to the registers
    loads = {net: list(items) for net, items in old.loads.items()}
    for name, pin, before, after, how in reconnect:
        if before == after:
            continue
        loads[before] = [item for item in loads[before] if item != (name, pin)]
    used = set()
    for copy in added.values():
        used.update(copy["pins"].values())
    for name, pin, before, after, how in reconnect:
        used.add(after)
    removed = []
    queue = [before for _, _, before, after, _ in reconnect if before != after]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in used or old.directions.get(net) == "output" or net not in old.driver:
            continue
        name, pin = old.driver[net]
        if old.kind(name) != "comb" or name in removed:
            continue
        cell, pins = old.instances[name]
        info = old.library[cell]
        outputs = [old.net(bits[0]) for p, bits in pins.items() if info["pins"].get(p) == "output" and len(bits) == 1]
        if any(loads.get(output) or output in used or old.directions.get(output) == "output" for output in outputs):
            continue
        removed.append(name)
        for p, bits in pins.items():
            if info["pins"].get(p) != "output" and len(bits) == 1:
                input_net = old.net(bits[0])
                loads[input_net] = [item for item in loads.get(input_net, []) if item != (name, p)]
                queue.append(input_net)

    # EDITS
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    lines.append("# NEW NETS")
    for net in sorted(set(added_nets.values())):
        lines.append(f"odb::dbNet_create $block {tcl(net)}")
    lines.append("")
    lines.append("# NEW CELLS")
    for source in sorted(added, key=lambda n: added[n]["name"]):
        copy = added[source]
        lines.append(f"eco_add_cell {tcl(copy['name'])} {copy['cell']} {{" +
                     " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(copy["pins"].items())) + "}")
    lines.append("")
    lines.append("# REGISTER INPUTS")
    for name, pin, before, after, how in reconnect:
        if before != after:
            lines.append(f"eco_reconnect {tcl(name)} {pin} {tcl(after)}")
    lines.append("")
    lines.append("# DEAD GATES")
    for name in removed:
        lines.append(f"eco_remove_cell {tcl(name)}")
    Path(arguments.edits).write_text("\n".join(lines) + "\n")

    record.append(f"net matches proved {prover.proved}, refuted {prover.refuted}, undecided {prover.undecided}")
    record.append(f"cells added {len(added)}")
    record.append(f"cells removed {len(removed)}")
    record.append("")
    record.append("# register, pin, old net, new net, how")
    for name, pin, before, after, how in reconnect:
        record.append(f"reconnect {name} {pin} {before} {after} {how}")
    record.append("")
    for source in sorted(added, key=lambda n: added[n]["name"]):
        record.append(f"added {added[source]['name']} {added[source]['cell']} from {source}")
    for name in removed:
        record.append(f"removed {name} {old.instances[name][0]}")
    Path(arguments.record).write_text("\n".join(record) + "\n")
    print("\n".join(record[:4]))


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"functional_eco: {error}")
        sys.exit(1)

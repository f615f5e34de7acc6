import gzip
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import scan_chains  # noqa: E402

# Node types shared with faultsim.cpp
FREE, XSOURCE, CONST0, CONST1, BUF, NOT, AND, OR, MUX = range(9)

# Ports the test setup holds in capture, with their value
HELD = {"test_mode": 1, "scan_en": 0, "trst_n": 0, "tck": 0, "tms": 1, "tdi": 0}
CLOCKS = ("core_clk", "reg_clk")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*$")


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            read_cells(handle, cells)
    return cells


def read_cells(handle, cells):
    stack = []
    cell = None
    pin = None
    group = None
    for line in handle:
        text = line.strip()
        head = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{", text)
        opens = text.count("{")
        if head:
            kind, argument = head.group(1), head.group(2).strip().strip('"')
            stack.append(kind)
            opens -= 1
            if kind == "cell" and len(stack) == 2:
                cell = {"name": argument, "pins": {}, "functions": {}, "ff": None, "latch": None, "icg": {}}
                cells[argument] = cell
            elif kind in ("pin", "bus") and len(stack) == 3 and cell:
                pin = argument
                cell["pins"][pin] = None
            elif kind in ("ff", "latch") and len(stack) == 3 and cell:
                group = {"vars": [v.strip() for v in argument.split(",")]}
                cell[kind] = group
        stack += ["group"] * opens
        attribute = re.match(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
        if attribute and cell and len(stack) >= 2:
            key, value = attribute.groups()
            context = stack[-1]
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell["icg"]["kind"] = value
            elif len(stack) == 3 and context in ("pin", "bus"):
                if key == "direction":
                    cell["pins"][pin] = value
                elif key == "function":
                    cell["functions"][pin] = value
                elif key.startswith("clock_gate_") and value == "true":
                    cell["icg"][key] = pin
            elif len(stack) == 3 and context in ("ff", "latch"):
                group[key] = value
        for _ in range(text.count("}")):
            if stack:
                stack.pop()
        if len(stack) < 2:
            cell = None


# BOOLEAN EXPRESSIONS
EXPRESSION = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!()*&+|^'])")


def parse_expression(text):
    # Returns a tree of ("var", name), ("const", v), ("not", a), ("and", [..]), ("or", [..]), ("xor", [..])
    tokens = EXPRESSION.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced {text}")
            result = node
        elif token in ("0", "1"):
            result = ("const", int(token))
        else:
            result = ("var", token)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] == "not":
        variables(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            variables(term, found)
    return found


def equivalences(tree, pins):
    # Input faults whose faulty function equals an output stuck-at: (pin, value) -> output value
    result = {}
    for pin in pins:
        for value in (0, 1):
            outputs = set()
            others = [p for p in pins if p != pin]
            for combination in itertools.product((0, 1), repeat=len(others)):
                values = dict(zip(others, combination))
                values[pin] = value
                outputs.add(evaluate(tree, values))
                if len(outputs) > 1:
                    break
            if len(outputs) == 1:
                result[(pin, value)] = outputs.pop()
    return result


# MODEL
class Model:
    def __init__(self):
        self.types = []
        self.fanins = []
        self.names = []

    def add(self, kind, fanins=(), name=""):
        self.types.append(kind)
        self.fanins.append(list(fanins))
        self.names.append(name)
        return len(self.types) - 1


def read_scan(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "chain":
            chains.append({"index": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                           "length": int(fields[5]), "inverting": int(fields[7]), "elements": []})
        else:
            position, kind, name, clock, load, unload = fields
            chains[-1]["elements"].append((int(position), kind, name, clock, int(load), int(unload)))
    return chains


def cell_kind(cell):
    if cell is None:
        return "macro"
    if cell["icg"].get("kind"):
        return "icg"
    if cell["ff"]:
        return "ff"
    if cell["latch"]:
        return "latch"
    if not cell["functions"]:
        # A cell with outputs and no function is a black box
        return "macro" if any(d == "output" for d in cell["pins"].values()) else "none"
    return "comb"


class Builder:
    """Capture-cycle model of a flat scan netlist.

    Nodes carry three-valued logic. Scan flops become free inputs (their value after the load) and each one gets
    a next-state node, the value it holds after the capture pulse.
    """

    def __init__(self, netlist_path, liberty_paths, scan_path, top="diorite_mld"):
        self.instances, assigns, self.ports = scan_chains.parse(netlist_path, top)
        self.library = read_liberty(liberty_paths)
        self.chains = read_scan(scan_path)
        self.netlist = scan_chains.Netlist(self.instances, assigns)
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        self.port_bits = {}
        self.port_direction = {}
        self.read_port_directions(netlist_path)

    def read_port_directions(self, path):
        # Port widths come from the parser, directions from the declarations
        text = Path(path).read_text()[:200000]
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
            for name in names.replace(",", " ").split():
                if msb:
                    bits = [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
                else:
                    bits = [name]
                self.port_bits[name] = bits
                self.port_direction[name] = direction

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 100:
            name = self.alias[name]
            seen += 1
        return name

    def build(self):
        lib = self.library
        model = Model()
        self.model = model
        driver = {}          # net -> node
        self.driver = driver
        self.kinds = {}
        self.flop_state = {}  # scan flop -> free node
        self.stem = {}
        self.nonscan = {}
        loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if FILL.match(cell):
                continue
            info = lib.get(cell)
            kind = cell_kind(info)
            if kind == "none":
                continue
            self.kinds[name] = kind
            for pin, bits in pins.items():
                direction = self.pin_direction(cell, pin)
                for bit in bits:
                    if direction == "input":
                        loads[self.net(bit)].append((name, pin))
        self.loads = loads
        scan_flops = {}
        for chain in self.chains:
            for position, kind, name, clock, load, unload in chain["elements"]:
                if kind == "flop":
                    scan_flops[name] = (chain["index"], position, clock)
        self.scan_flops = scan_flops

        # SOURCES
        self.sources = {}
        constant_nets = {"1'b0": 0, "1'b1": 1}
        for port, direction in self.port_direction.items():
            if direction != "input":
                continue
            for bit in self.port_bits[port]:
                if port in HELD or port in CLOCKS or port == "scan_in":
                    value = HELD.get(port, 0)
                    node = model.add(CONST1 if value else CONST0, name=bit)
                    self.sources[node] = "held" if port != "scan_in" else "scan"
                else:
                    node = model.add(FREE, name=bit)
                    self.sources[node] = "input"
                driver[bit] = node
        for net, value in constant_nets.items():
            driver[net] = model.add(CONST1 if value else CONST0, name=net)
            self.sources[driver[net]] = "tie"
        self.capture_select = {clock: model.add(FREE, name=f"capture:{clock}") for clock in CLOCKS}
        for node in self.capture_select.values():
            self.sources[node] = "clock"

        # Sequential outputs, SRAM outputs and ties
        self.flop_next = {}
        for name, kind in self.kinds.items():
            cell, pins = self.instances[name]
            info = lib.get(cell)
            if kind == "ff":
                ff = info["ff"]
                for pin, function in info["functions"].items():
                    if pin not in pins or not pins[pin]:
                        continue
                    inverted = function.strip().replace(" ", "") in ("!" + ff["vars"][0], ff["vars"][1])
                    if name in scan_flops:
                        if name not in self.flop_state:
                            self.flop_state[name] = model.add(FREE, name=name)
                            self.sources[self.flop_state[name]] = "flop"
                        state = self.flop_state[name]
                        stored_inverted = self.stored_inverted(ff)
                        node = model.add(NOT if inverted != stored_inverted else BUF, [state], name=pins[pin][0])
                    else:
                        node = model.add(XSOURCE, name=pins[pin][0])
                        self.nonscan[name] = node
                        self.sources[node] = "nonscan"
                    driver[self.net(pins[pin][0])] = node
                    self.stem[(name, pin)] = node
            elif kind == "macro":
                for pin, bits in pins.items():
                    if self.pin_direction(cell, pin) == "output":
                        for index, bit in enumerate(bits):
                            node = model.add(XSOURCE, name=bit)
                            self.sources[node] = "sram"
                            driver[self.net(bit)] = node
                            self.stem[(name, f"{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 else pin)] = node
            elif kind == "comb":
                for pin, function in info["functions"].items():
                    if function.strip() in ("0", "1") and pins.get(pin):
                        node = model.add(CONST1 if function.strip() == "1" else CONST0, name=pins[pin][0])
                        self.sources[node] = "tie"
                        driver[self.net(pins[pin][0])] = node
                        self.stem[(name, pin)] = node

        # COMBINATIONAL CELLS
        pending = {}
        for name, kind in self.kinds.items():
            cell, pins = self.instances[name]
            info = lib.get(cell)
            if kind == "comb" and not all(f.strip() in ("0", "1") for f in info["functions"].values()):
                pending[name] = [self.net(b) for p, bits in pins.items()
                                 if self.pin_direction(cell, p) == "input" for b in bits]
            elif kind in ("latch", "icg"):
                pending[name] = [self.net(b) for p, bits in pins.items()
                                 if self.pin_direction(cell, p) == "input" for b in bits]
        self.pin_node = {}
        self.cell_equivalence = {}
        self.clock_cells = set()
        self.icg_enable = {}
        waiting = defaultdict(list)
        missing = {}
        ready = []
        for name, nets in pending.items():
            count = sum(1 for n in dict.fromkeys(nets) if n not in driver)
            missing[name] = count
            for n in dict.fromkeys(nets):
                if n not in driver:
                    waiting[n].append(name)
            if count == 0:
                ready.append(name)
        undriven = set()
        while ready or missing:
            while ready:
                name = ready.pop()
                del missing[name]
                for net in self.emit(name):
                    for other in waiting.pop(net, []):
                        missing[other] -= 1
                        if missing[other] == 0:
                            ready.append(other)
            if missing:
                # An undriven net or a loop: the first undriven net becomes unknown
                stuck = [n for n in waiting if n not in driver]
                if not stuck:
                    raise RuntimeError("combinational loop in the netlist")
                net = stuck[0]
                driver[net] = model.add(XSOURCE, name=net)
                self.sources[driver[net]] = "undriven"
                undriven.add(net)
                for other in waiting.pop(net, []):
                    missing[other] -= 1
                    if missing[other] == 0:
                        ready.append(other)
        self.undriven = undriven

        # CAPTURE
        self.observe = []
        self.observe_names = []
        self.flop_names = sorted(scan_flops, key=lambda n: (scan_flops[n][0], scan_flops[n][1]))
        enable_cache = {}
        for name in self.flop_names:
            cell, pins = self.instances[name]
            info = lib[cell]
            ff = info["ff"]
            tree = parse_expression(ff["next_state"])
            values = {p: self.input_node(name, p) for p in variables(tree)}
            next_node = self.expression(tree, values)
            if self.stored_inverted(ff):
                next_node = model.add(NOT, [next_node])
            root, gates = self.clock_path(name)
            key = (root, tuple(gates))
            if key not in enable_cache:
                terms = [self.capture_select[root]] + [self.icg_enable[g] for g in gates]
                enable_cache[key] = terms[0] if len(terms) == 1 else model.add(AND, terms)
            state = self.flop_state[name]
            captured = model.add(MUX, [enable_cache[key], state, next_node], name=f"next:{name}")
            self.flop_next[name] = captured
            self.observe.append(captured)
            self.observe_names.append(name)
        self.outputs = []
        for port, direction in self.port_direction.items():
            if direction == "output":
                for bit in self.port_bits[port]:
                    net = self.net(bit)
                    node = driver.get(net)
                    if node is None:
                        node = model.add(XSOURCE, name=bit)
                        self.sources[node] = "undriven"
                    self.observe.append(node)
                    self.observe_names.append(bit)
                    self.outputs.append(bit)
        self.inputs = [n for n, s in self.sources.items() if s in ("input", "flop", "clock")]
        self.add_sinks()
        return model

    def clock_root(self, name, pin):
        net = self.net((self.instances[name][1].get(pin) or [None])[0] or "")
        for _ in range(200):
            source = self.netlist.driver.get(net)
            if source is None:
                return net
            self.clock_cells.add(source)
            source_pins = self.instances[source][1]
            net = self.net((source_pins.get("CLK") if self.kinds.get(source) == "icg" else source_pins.get("A"))[0])
        return None

    def add_sinks(self):
        # Inputs of the SRAMs and of flops off the chains end paths that capture cannot see
        self.sinks = {}
        self.nonscan_domain = {}
        for name, kind in self.kinds.items():
            cell, pins = self.instances[name]
            info = self.library[cell]
            if kind == "ff" and name not in self.scan_flops:
                root = self.clock_root(name, "CLK")
                self.nonscan_domain[name] = "tap" if root == "tck" else "sync"
                label = self.nonscan_domain[name]
            elif kind == "macro":
                label = "sram"
            else:
                continue
            for pin, bits in pins.items():
                if info["pins"].get(pin) != "input" or pin in ("CLK", "clk"):
                    continue
                for index, bit in enumerate(bits):
                    key = (name, f"{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 else pin)
                    net = self.net(bit)
                    stem = self.driver.get(net)
                    if stem is None:
                        continue
                    if len(self.loads.get(net, [])) > 1 or net in self.port_outputs():
                        node = self.model.add(BUF, [stem], name=f"{key[0]}/{key[1]}")
                    else:
                        node = stem
                    self.pin_node[key] = node
                    self.sinks[node] = label
        # Clock cells of every clocked pin
        for name, kind in self.kinds.items():
            pins = self.instances[name][1]
            for pin in ("CLK", "clk"):
                if pin in pins and kind in ("ff", "latch", "icg", "macro"):
                    self.clock_root(name, pin)

    def pin_direction(self, cell, pin):
        info = self.library.get(cell)
        return None if info is None else info["pins"].get(pin)

    @staticmethod
    def stored_inverted(ff):
        # The state variable holds the complement of D when the next state reads "!D"
        tree = parse_expression(ff["next_state"])
        names = variables(tree)
        values = {n: 0 for n in names}
        values["D"] = 1
        return evaluate(tree, values) == 0

    def input_node(self, name, pin):
        key = (name, pin)
        if key in self.pin_node:
            return self.pin_node[key]
        cell, pins = self.instances[name]
        bits = pins.get(pin) or []
        if len(bits) != 1:
            node = self.model.add(XSOURCE, name=f"{name}/{pin}")
            self.sources[node] = "undriven"
            self.pin_node[key] = node
            return node
        net = self.net(bits[0])
        stem = self.driver[net]
        if len(self.loads.get(net, [])) > 1 or net in self.port_outputs():
            node = self.model.add(BUF, [stem], name=f"{name}/{pin}")
        else:
            node = stem
        self.pin_node[key] = node
        return node

    def port_outputs(self):
        if not hasattr(self, "_outputs"):
            self._outputs = {self.net(b) for p, d in self.port_direction.items() if d == "output"
                             for b in self.port_bits[p]}
        return self._outputs

    def emit(self, name):
        model = self.model
        cell, pins = self.instances[name]
        info = self.library[cell]
        kind = self.kinds[name]
        made = []
        if kind == "latch":
            # A lockup latch is transparent ahead of the capture edge
            output = [p for p, d in info["pins"].items() if d == "output"][0]
            if pins.get(output):
                node = model.add(BUF, [self.input_node(name, "D")], name=pins[output][0])
                self.stem[(name, output)] = node
                self.driver[self.net(pins[output][0])] = node
                made.append(self.net(pins[output][0]))
            return made
        if kind == "icg":
            icg = info["icg"]
            enable = self.input_node(name, icg["clock_gate_enable_pin"])
            test = self.input_node(name, icg["clock_gate_test_pin"])
            self.icg_enable[name] = model.add(OR, [enable, test], name=f"enable:{name}")
            # The gated clock is low ahead of the capture edge
            output = pins.get(icg["clock_gate_out_pin"]) or []
            for bit in output:
                node = model.add(CONST0, name=bit)
                self.sources[node] = "clocknet"
                self.driver[self.net(bit)] = node
                made.append(self.net(bit))
            return made
        values = {}
        for pin, direction in info["pins"].items():
            if direction == "input":
                values[pin] = self.input_node(name, pin)
        for pin, function in info["functions"].items():
            if not pins.get(pin):
                continue
            tree = parse_expression(function)
            node = self.expression(tree, values)
            # The output net gets a node of its own, which is the fault site of the pin
            node = model.add(BUF, [node], name=pins[pin][0])
            net = self.net(pins[pin][0])
            self.driver[net] = node
            self.stem[(name, pin)] = node
            made.append(net)
        return made

    def expression(self, tree, values):
        model = self.model
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return model.add(CONST1 if tree[1] else CONST0)
        if kind == "not":
            return model.add(NOT, [self.expression(tree[1], values)])
        terms = [self.expression(term, values) for term in tree[1]]
        if kind == "and":
            return model.add(AND, terms)
        if kind == "or":
            return model.add(OR, terms)
        # Exclusive or as two-level logic
        result = terms[0]
        for term in terms[1:]:
            left = model.add(AND, [result, model.add(NOT, [term])])
            right = model.add(AND, [model.add(NOT, [result]), term])
            result = model.add(OR, [left, right])
        return result

    def clock_path(self, name):
        # Clock root and the gates on the way, walked back through buffers, inverters and ICGs
        cell, pins = self.instances[name]
        net = self.net(pins["CLK"][0])
        gates = []
        for _ in range(200):
            source = self.netlist.driver.get(net)
            if source is None:
                if net not in CLOCKS:
                    raise RuntimeError(f"clock of {name} comes from {net}")
                return net, gates
            self.clock_cells.add(source)
            source_cell, source_pins = self.instances[source]
            if self.kinds.get(source) == "icg":
                gates.append(source)
                net = self.net(source_pins["CLK"][0])
            else:
                net = self.net(source_pins["A"][0])
        raise RuntimeError(f"clock of {name} loops")

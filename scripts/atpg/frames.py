import gzip
import re
from collections import defaultdict

import netmodel
from netmodel import BUF, CONST0, CONST1, FREE, XSOURCE

# Resets held deasserted in every launch-on-capture pattern, beside the test pins
RESETS = {"core_rst_n": 1, "reg_rst_n": 1}
HELD = dict(netmodel.HELD, **RESETS)

# Frame-2 copies that the SAT sorting can cut loose from frame 1, one relaxation each
PORT2, HELD2, SELECT2, STATE2, SRAM2 = "port", "held", "select", "state", "sram"


# LIBERTY CAPACITANCE
def read_capacitance(paths):
    # Input pin capacitance in fF by cell and pin. A bus gives every bit its own capacitance.
    caps = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        scale = 1.0
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                unit = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
                if unit:
                    scale = float(unit.group(1)) * {"ff": 1.0, "pf": 1000.0}[unit.group(2).lower()]
                head = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{", text)
                if head:
                    kind, argument = head.group(1), head.group(2).strip().strip('"')
                    if kind == "cell":
                        cell, cell_depth = argument, depth
                        caps.setdefault(cell, {})
                    elif kind in ("pin", "bus") and cell and depth == cell_depth + 1:
                        pin, pin_depth = argument, depth
                value = re.match(r"^capacitance\s*:\s*([\d.eE+-]+)\s*;", text)
                if value and pin is not None and depth == pin_depth + 1:
                    caps[cell][pin] = float(value.group(1)) * scale
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return caps


# TWO FRAMES
class TwoFrames:
    """Launch-on-capture model: frame 1 is the one-frame model from the loaded state, frame 2 a copy of its logic
    from the launched state s1, with the primary inputs held. Node numbers of frame 1 are those of the one-frame
    model, so every frame-2 node comes after them."""

    def __init__(self, builder):
        self.builder = builder
        one = builder.model
        size = len(one.types)
        self.frame1_size = size
        types = list(one.types)
        fanins = [list(f) for f in one.fanins]
        sources = builder.sources
        self.held_nodes = {}
        for port, value in HELD.items():
            for bit in builder.port_bits.get(port, []):
                node = builder.driver[bit]
                self.held_nodes[node] = value
                if port in RESETS:
                    types[node] = CONST1 if value else CONST0
        state_flop = {node: name for name, node in builder.flop_state.items()}
        select_nodes = set(builder.capture_select.values())
        self.tag = {}
        map2 = [0] * size
        for node in range(size):
            kind = types[node]
            source = sources.get(node)
            if node in state_flop:
                copy = (BUF, [builder.flop_next[state_flop[node]]], STATE2)
            elif node in select_nodes:
                copy = (BUF, [node], SELECT2)
            elif node in self.held_nodes:
                copy = (BUF, [node], HELD2)
            elif kind == FREE:
                copy = (BUF, [node], PORT2)
            elif kind == XSOURCE and source == "sram":
                # A disabled macro holds its outputs through both pulses
                copy = (BUF, [node], SRAM2)
            elif kind in (XSOURCE, CONST0, CONST1):
                copy = (kind, [], None)
            else:
                copy = (kind, [map2[f] for f in fanins[node]], None)
            kind2, fanin2, tag = copy
            map2[node] = len(types)
            types.append(kind2)
            fanins.append(fanin2)
            if tag:
                self.tag[map2[node]] = tag
        self.types = types
        self.fanins = fanins
        self.map2 = map2
        self.sources = dict(sources)
        for node in range(size):
            if node in sources:
                self.sources[map2[node]] = sources[node]
        flops = builder.flop_names
        self.s1 = [builder.flop_next[f] for f in flops]
        self.s2 = [map2[n] for n in self.s1]
        self.observe = list(self.s2)
        self.outputs2 = [map2[n] for n in builder.observe[len(flops):]]
        self.sinks2 = {map2[n]: label for n, label in builder.sinks.items()}
        self.inputs = [n for n in builder.inputs if n not in self.held_nodes]
        self.state_nodes = [builder.flop_state[f] for f in flops]
        self.select = [builder.capture_select[c] for c in netmodel.CLOCKS]

    def add(self, kind, fanins):
        self.types.append(kind)
        self.fanins.append(list(fanins))
        return len(self.types) - 1

    def fanouts(self):
        fanouts = [[] for _ in self.types]
        for node, fanin in enumerate(self.fanins):
            for source in fanin:
                fanouts[source].append(node)
        return fanouts

    def write(self, path, faults, initial=None, second=None):
        # faults: (node, value) pairs. initial: frame-1 node whose good value must equal the stuck value (a
        # transition fault). second: a further node stuck at the same value (a stuck-at fault in both frames).
        with open(path, "w") as out:
            out.write(f"nodes {len(self.types)}\n")
            out.write("".join(f"{kind} {len(fanin)} {' '.join(map(str, fanin))}\n"
                              for kind, fanin in zip(self.types, self.fanins)))
            out.write(f"inputs {len(self.inputs)}\n" + "\n".join(map(str, self.inputs)) + "\n")
            out.write(f"observe {len(self.observe)}\n" + "\n".join(map(str, self.observe)) + "\n")
            out.write(f"faults {len(faults)}\n")
            out.write("".join(f"{node} {value}\n" for node, value in faults))
            if initial is not None:
                out.write(f"initial {len(initial)}\n" + "".join(f"{node}\n" for node in initial))
            if second is not None:
                out.write(f"second {len(second)}\n" + "".join(f"{node}\n" for node in second))


# CLOCK TREE
PASS = re.compile(r"^(BUF|HB|CKINV|INV)\w*$")


def clock_tree(builder, wire=0.0):
    # Each clock net belongs to its root port or to the gate that drives it through buffers and inverters.
    # Returns {owner: load in fF} and {gate: (root, gates from the root down to it)}. Every load pin adds the
    # given wire capacitance.
    caps = builder.capacitance
    owner_load = defaultdict(float)
    gates = {}
    stack = [(root, root, root, ()) for root in netmodel.CLOCKS]
    seen = set()
    while stack:
        net, owner, root, path = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in builder.loads.get(net, []):
            cell = builder.instances[name][0]
            owner_load[owner] += caps.get(cell, {}).get(pin, 0.0) + wire
            kind = builder.kinds.get(name)
            pins = builder.instances[name][1]
            if kind == "icg" and pin == "CLK":
                gates[name] = (root, path + (name,))
                for bit in pins.get(builder.library[cell]["icg"]["clock_gate_out_pin"]) or []:
                    stack.append((builder.net(bit), name, root, path + (name,)))
            elif kind == "comb" and pin == "A" and PASS.match(cell):
                for bit in pins.get("Y") or []:
                    stack.append((builder.net(bit), owner, root, path))
    return dict(owner_load), gates


# NET LOADS
def net_loads(builder, wire=0.0):
    # (driver node, load in fF) of every net with a model driver, pin capacitance and wire per load pin
    caps = builder.capacitance
    result = []
    for net, loads in sorted(builder.loads.items()):
        node = builder.driver.get(net)
        if node is None:
            continue
        load = sum(caps.get(builder.instances[name][0], {}).get(pin, 0.0) + wire for name, pin in loads)
        if load > 0:
            result.append((node, load))
    return result


def flop_output_load(builder, name, wire=0.0):
    cell, pins = builder.instances[name]
    info = builder.library[cell]
    caps = builder.capacitance
    total = 0.0
    for pin, direction in info["pins"].items():
        if direction != "output":
            continue
        for bit in pins.get(pin) or []:
            net = builder.net(bit)
            total += sum(caps.get(builder.instances[n][0], {}).get(p, 0.0) + wire for n, p in builder.loads.get(net, []))
    return total

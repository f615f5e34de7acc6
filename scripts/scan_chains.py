#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)

# Cells that pass a signal through unchanged or inverted, with their output pin
PASS_CELLS = [(re.compile(r"^(BUF|HB)\w*$"), "Y", 0), (re.compile(r"^(CK)?INV\w*$"), "Y", 1)]
SCAN_FLOP = re.compile(r"^SDF[HL]\w*$")
LOCKUP = re.compile(r"^DLL\w*$")
FLOP = re.compile(r"^S?DFF?\w*$")
# Spare cells for metal-only changes are on no chain, whatever their type
SPARE = re.compile(r"^spare_")
CLOCK_CELLS = PASS_CELLS + [(re.compile(r"^ICG\w*$"), "GCLK", 0)]


class ChainError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, based, number, comment, other = match.groups()
        if comment:
            continue
        yield escaped or word or based or number or other


def parse(path, top):
    # Flat netlist: instances with named pin connections and assign statements
    stream = tokens(Path(path).read_text())
    instances = {}
    assigns = []
    ports = {}
    found = False
    inside = False

    def net_expr(first):
        # Returns a list of bit names, and the token that ended the expression
        bits = []
        token = first
        if token == "{":
            token = next(stream)
            while token != "}":
                if token == ",":
                    token = next(stream)
                    continue
                sub, token = net_expr(token)
                bits += sub
            return bits, next(stream)
        name = token
        token = next(stream)
        if token == "[":
            index = next(stream)
            token = next(stream)
            if token == ":":
                raise ChainError(f"part select of {name} is not handled")
            name = f"{name}[{index}]"
            token = next(stream)
        return [name], token

    for token in stream:
        if token == "module":
            name = next(stream)
            if name != top:
                raise ChainError(f"netlist is not flat: it holds module {name}")
            found = True
            inside = True
            while token != ";":
                token = next(stream)
            continue
        if token == "endmodule":
            inside = False
            continue
        if not inside:
            continue
        if token in ("input", "output", "inout", "wire", "supply0", "supply1"):
            direction = token
            width = 1
            token = next(stream)
            if token == "[":
                msb = int(next(stream))
                next(stream)
                lsb = int(next(stream))
                next(stream)
                width = abs(msb - lsb) + 1
                token = next(stream)
            while token != ";":
                if direction in ("input", "output") and token != ",":
                    ports[token] = width
                token = next(stream)
            continue
        if token == "assign":
            left, token = net_expr(next(stream))
            if token != "=":
                raise ChainError(f"unparsed assign to {left}")
            right, token = net_expr(next(stream))
            if token != ";" or len(left) != len(right):
                raise ChainError(f"unparsed assign to {left}")
            assigns += zip(left, right)
            continue
        cell = token
        name = next(stream)
        if name == "#":
            raise ChainError(f"parameterized instance of {cell} is not handled")
        if next(stream) != "(":
            raise ChainError(f"unparsed statement at {cell} {name}")
        pins = {}
        token = next(stream)
        while token != ")":
            if token == ",":
                token = next(stream)
                continue
            if token != ".":
                raise ChainError(f"instance {name} has positional connections")
            pin = next(stream)
            if next(stream) != "(":
                raise ChainError(f"unparsed pin {pin} of {name}")
            token = next(stream)
            if token == ")":
                pins[pin] = []
            else:
                bits, token = net_expr(token)
                if token != ")":
                    raise ChainError(f"unparsed connection of {name}.{pin}")
                pins[pin] = bits
            token = next(stream)
        if next(stream) != ";":
            raise ChainError(f"missing ';' after instance {name}")
        instances[name] = (cell, pins)
    if not found:
        raise ChainError(f"module {top} not found")
    return instances, assigns, ports


def pass_rule(cell, rules):
    for pattern, output, inversion in rules:
        if pattern.match(cell):
            return output, inversion
    return None


class Netlist:
    def __init__(self, instances, assigns):
        self.instances = instances
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, bits in pins.items():
                if len(bits) == 1:
                    self.loads[bits[0]].append((name, pin))
            rule = pass_rule(cell, CLOCK_CELLS)
            if rule and pins.get(rule[0]):
                self.driver[pins[rule[0]][0]] = name
        self.alias_of = defaultdict(list)
        self.alias_from = {}
        for left, right in assigns:
            self.alias_of[right].append(left)
            self.alias_from[left] = right

    def pin(self, name, pin):
        bits = self.instances[name][1].get(pin) or []
        return bits[0] if len(bits) == 1 else None

    def next_element(self, net, scan_out):
        # Follows buffers, inverters and assigns from net to the scan inputs it reaches
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversion = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in scan_out:
                found.append(("out", current, inversion))
            for alias in self.alias_of.get(current, []):
                frontier.append((alias, inversion))
            for name, pin in self.loads.get(current, []):
                cell = self.instances[name][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversion))
                elif LOCKUP.match(cell) and pin == "D":
                    found.append(("latch", name, inversion))
                elif pin == "A" and name.startswith("scan_out_gate") and cell.startswith("AND2"):
                    # The test_mode gate at a chain's end passes the chain while test_mode is high
                    output = self.pin(name, "Y")
                    if output:
                        frontier.append((output, inversion))
                elif pin == "A":
                    rule = pass_rule(cell, PASS_CELLS)
                    if rule:
                        output = self.pin(name, rule[0])
                        if output:
                            frontier.append((output, inversion + rule[1]))
        return found

    def clock_root(self, name):
        # Walks the clock pin back through the tree to a port, counting inversions
        net = self.pin(name, "CLK")
        inversion = 0
        for _ in range(200):
            if net is None:
                return None, 0
            if net in self.alias_from:
                net = self.alias_from[net]
                continue
            driver = self.driver.get(net)
            if driver is None:
                return net, inversion % 2
            cell = self.instances[driver][0]
            rule = pass_rule(cell, CLOCK_CELLS)
            inversion += rule[1]
            net = self.pin(driver, "A" if rule[0] == "Y" else "CLK")
        raise ChainError(f"clock of {name} loops")


def trace(netlist, chains, prefix_in, prefix_out):
    scan_out = {f"{prefix_out}[{i}]": i for i in range(chains)}
    result = []
    placed = {}
    for chain in range(chains):
        net = f"{prefix_in}[{chain}]"
        elements = []
        inversion = 0
        while True:
            found = netlist.next_element(net, scan_out)
            if len(found) != 1:
                where = f"after {elements[-1][1]}" if elements else f"at {net}"
                what = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                raise ChainError(f"chain {chain} {where} reaches {what}")
            kind, name, path_inversion = found[0]
            inversion += path_inversion
            if kind == "out":
                if scan_out[name] != chain:
                    raise ChainError(f"chain {chain} ends at {name}")
                break
            if name in placed:
                raise ChainError(f"{name} is on chain {placed[name]} and again on chain {chain}")
            placed[name] = chain
            if kind == "flop":
                inversion += 1
                net = netlist.pin(name, "QN")
            else:
                net = netlist.pin(name, "Q")
            root, edge = netlist.clock_root(name)
            elements.append((kind, name, root, edge))
        result.append((elements, inversion % 2))
    return result, placed


def check_domains(chain, elements):
    # A chain keeps one clock, or passes from reg_clk to core_clk through a lockup latch
    previous = None
    for kind, name, root, edge in elements:
        if root is None:
            raise ChainError(f"chain {chain}: {name} has no clock")
        if kind == "latch":
            if previous is None or previous[2] != root:
                raise ChainError(f"chain {chain}: lockup latch {name} is not clocked by the flop before it")
            previous = ("latch", name, root, edge)
            continue
        if edge:
            raise ChainError(f"chain {chain}: {name} is clocked on the falling edge of {root}")
        if previous and previous[2] != root:
            if previous[0] != "latch":
                raise ChainError(f"chain {chain}: {previous[1]} ({previous[2]}) feeds {name} ({root}) without a lockup latch")
        previous = (kind, name, root, edge)


def link_parities(netlist, chains):
    # Parity from scan_in to the value each element holds, walked again along the traced order
    parities = []
    for chain, (elements, _) in enumerate(chains):
        net = f"scan_in[{chain}]"
        parity = 0
        for kind, name, _, _ in elements:
            found = [item for item in netlist.next_element(net, set()) if item[1] == name]
            if len(found) != 1:
                raise ChainError(f"chain {chain}: {name} not reached again")
            parity += found[0][2]
            parities.append((chain, name, parity % 2))
            if kind == "flop":
                parity += 1
                net = netlist.pin(name, "QN")
            else:
                net = netlist.pin(name, "Q")
    return {(chain, name): parity for chain, name, parity in parities}


def write_scan(path, netlist_path, chains, lengths, parities):
    with path.open("w") as out:
        out.write(f"# Scan chains of diorite_mld, generated by scripts/scan_chains.py from {netlist_path}. Do not edit.\n"
                  "#\n"
                  "# chain INDEX SCAN_IN SCAN_OUT length FLOPS inverting 0|1 lockup LATCHES\n"
                  "#   POSITION flop|latch INSTANCE CLOCK LOAD UNLOAD\n"
                  "#\n"
                  "# Elements are listed from scan_in. POSITION counts flops from 0 at scan_in, and a lockup latch takes\n"
                  "# the position of the flop after it, since it adds no shift cycle. Each element holds the value taken\n"
                  "# at its D or SI pin (an SDFH flop drives its complement on QN). LOAD is 1 where that value is the\n"
                  "# complement of the scan_in bit that reaches it, and UNLOAD is 1 where scan_out shows its complement.\n"
                  "# Every flop captures on the rising edge of CLOCK.\n")
        for chain, (elements, inversion) in enumerate(chains):
            latches = sum(kind == "latch" for kind, *_ in elements)
            out.write(f"chain {chain} scan_in[{chain}] scan_out[{chain}] length {lengths[chain]} "
                      f"inverting {inversion} lockup {latches}\n")
            position = 0
            for kind, name, root, _ in elements:
                load = parities[(chain, name)]
                out.write(f"  {position} {kind} {name} {root} {load} {load ^ inversion}\n")
                if kind == "flop":
                    position += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="diorite_mld")
    parser.add_argument("--include", type=Path, help="SystemVerilog include with lengths and inversions")
    parser.add_argument("--order", type=Path, help="chain order, one element a line")
    parser.add_argument("--scan", type=Path, help="chain description for the tester")
    args = parser.parse_args()

    try:
        instances, assigns, ports = parse(args.netlist, args.top)
        for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
            if port not in ports:
                raise ChainError(f"port {port} is missing")
        if ports["scan_in"] != ports["scan_out"]:
            raise ChainError(f"{ports['scan_in']} scan inputs and {ports['scan_out']} scan outputs")
        count = ports["scan_in"]
        netlist = Netlist(instances, assigns)
        chains, placed = trace(netlist, count, "scan_in", "scan_out")
        for chain, (elements, _) in enumerate(chains):
            check_domains(chain, elements)
        loose = sorted(name for name, (cell, _) in instances.items()
                       if SCAN_FLOP.match(cell) and name not in placed and not SPARE.match(name))
        if loose:
            raise ChainError(f"{len(loose)} scan flops on no chain, first {loose[0]}")
        spares = sum(1 for name, (cell, _) in instances.items() if SPARE.match(name) and FLOP.match(cell))
        parities = link_parities(netlist, chains) if args.scan else None
    except (ChainError, StopIteration, OSError) as error:
        sys.exit(f"scan_chains: FAIL {str(error) or 'the netlist ends early'}")

    lengths = [sum(kind == "flop" for kind, *_ in elements) for elements, _ in chains]
    inversions = [inversion for _, inversion in chains]
    for chain, (elements, inversion) in enumerate(chains):
        roots = []
        for kind, _, root, _ in elements:
            if kind == "flop" and (not roots or roots[-1] != root):
                roots.append(root)
        latches = sum(kind == "latch" for kind, *_ in elements)
        print(f"chain {chain:2d} length {lengths[chain]:5d} inverting {inversion} lockup {latches} clocks {' '.join(roots)}")
    print(f"scan_chains: {len(placed)} elements on {count} chains, lengths {min(lengths)} to {max(lengths)}; "
          f"{spares} spare flops passed over")

    if args.include:
        # Packed vectors with chain 0 in the low bits, since some simulators take no unpacked array parameters
        words = ", ".join(f"32'd{length}" for length in reversed(lengths))
        flags = "".join(str(inversion) for inversion in reversed(inversions))
        args.include.write_text(
            f"// Generated by scripts/scan_chains.py from {args.netlist}. Do not edit.\n"
            f"localparam int SCAN_CHAINS = {count};\n"
            f"localparam logic [32 * SCAN_CHAINS - 1:0] SCAN_LENGTHS = {{{words}}};\n"
            f"localparam logic [SCAN_CHAINS - 1:0] SCAN_INVERT = {count}'b{flags};\n")
    if args.order:
        with args.order.open("w") as out:
            for chain, (elements, inversion) in enumerate(chains):
                out.write(f"chain {chain} length {lengths[chain]} inverting {inversion}\n")
                for kind, name, root, _ in elements:
                    out.write(f"  {kind} {name} {root}\n")
    if args.scan:
        write_scan(args.scan, args.netlist, chains, lengths, parities)


if __name__ == "__main__":
    main()

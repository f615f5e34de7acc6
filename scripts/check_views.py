#!/usr/bin/env python3
"""Hold the block's hand-off views to one set of ports, each Liberty view to its mode and corner.

Usage: check_views.py DESIGN LEF NETLIST MODE_CORNER=VIEW.lib ...
Each mode needs a view at ss and at ff. A view's library must be named DESIGN_MODE_CORNER and hold one cell, DESIGN.
test_mode gates every scan_out, so a functional view has no arc to scan_out and a shift or capture view has one to
each of them. Every clock-to-output arc of a fast view must be at least 20% shorter than in the slow view of its mode.
"""
import re
import sys

from parent_wrapper import port_declarations

CORNERS = ("ss", "ff")
MODES = ("func", "shift", "capture")
FAST_RATIO = 0.8


def lef_pins(path):
    pins = set()
    for line in open(path):
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pins.add(match.group(1))
    return pins


def netlist_ports(path, design):
    ports = set()
    for _, width, name in port_declarations(path, design):
        if width:
            msb, lsb = (int(bit) for bit in width.strip("[] ").split(":"))
            ports.update(f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1))
        else:
            ports.add(name)
    return ports


class Liberty:
    """Library and cell names, pins, the arcs of each pin and the largest clock-to-output delay of each output."""

    def __init__(self, path):
        self.library = None
        self.cells = []
        self.pins = set()
        self.arcs = {}
        self.delays = {}
        pin = None
        related = None
        arc_type = None
        in_table = False
        for line in open(path):
            match = re.match(r'\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                self.library = match.group(1)
                continue
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                self.cells.append(match.group(1))
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                self.pins.add(pin)
                self.arcs.setdefault(pin, set())
                continue
            if re.match(r"\s*timing\s*\(\s*\)", line):
                related = None
                arc_type = None
                continue
            match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
            if match:
                related = match.group(1).strip()
                continue
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match and pin:
                arc_type = match.group(1)
                self.arcs[pin].add((related, arc_type))
                continue
            if arc_type in ("rising_edge", "falling_edge") and re.match(r"\s*cell_(rise|fall)\s*\(", line):
                in_table = True
                continue
            if in_table:
                text = line.split("values(")[-1]
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]
                if numbers:
                    key = (pin, related, arc_type)
                    self.delays[key] = max(self.delays.get(key, 0.0), max(numbers))
                if ")" in line and ";" in line:
                    in_table = False


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    design, lef, netlist = sys.argv[1:4]
    faults = []

    # VIEWS BY MODE AND CORNER
    views = {}
    for argument in sys.argv[4:]:
        name, _, path = argument.partition("=")
        mode, _, corner = name.partition("_")
        if mode not in MODES or corner not in CORNERS or not path:
            sys.exit(f"not MODE_CORNER=VIEW.lib: {argument}")
        views[mode, corner] = Liberty(path)
    modes = sorted({mode for mode, _ in views}, key=MODES.index)
    for mode in modes:
        for corner in CORNERS:
            if (mode, corner) not in views:
                faults.append(f"{mode}: no view at {corner}")

    # NAMES
    for (mode, corner), view in views.items():
        if view.library != f"{design}_{mode}_{corner}":
            faults.append(f"{mode} {corner}: library {view.library}, not {design}_{mode}_{corner}")
        if view.cells != [design]:
            faults.append(f"{mode} {corner}: cells {view.cells}, not {design} alone")

    # PORTS
    ports = netlist_ports(netlist, design)
    if not ports:
        faults.append(f"no ports read from {netlist}")
    pin_sets = {"LEF": lef_pins(lef)}
    for (mode, corner), view in views.items():
        pin_sets[f"Liberty {mode} {corner}"] = view.pins
    for name, pins in pin_sets.items():
        signal_pins = pins - {"VDD", "VSS"}
        missing = sorted(ports - signal_pins)
        extra = sorted(signal_pins - ports)
        if missing or extra:
            faults.append(f"{name}: {len(missing)} ports missing ({missing[:3]}), {len(extra)} extra ({extra[:3]})")

    # MODES
    scan_outputs = sorted(port for port in ports if port.startswith("scan_out"))
    if not scan_outputs:
        faults.append("no scan_out port in the netlist")
    for (mode, corner), view in views.items():
        with_arcs = [pin for pin in scan_outputs if view.arcs.get(pin)]
        if mode == "func" and with_arcs:
            faults.append(f"{mode} {corner}: scan arcs of {len(with_arcs)} scan_out pins in a functional view "
                          f"({with_arcs[:3]})")
        if mode != "func" and len(with_arcs) != len(scan_outputs):
            faults.append(f"{mode} {corner}: scan arcs of {len(with_arcs)} of {len(scan_outputs)} scan_out pins")

    # CORNERS
    for mode in modes:
        slow = views.get((mode, "ss"))
        fast = views.get((mode, "ff"))
        if not slow or not fast:
            continue
        if not slow.delays or set(slow.delays) != set(fast.delays):
            faults.append(f"{mode}: clock-to-output arcs differ: {len(slow.delays)} slow, {len(fast.delays)} fast")
        not_faster = sorted(key[0] for key in slow.delays
                            if key in fast.delays and fast.delays[key] >= FAST_RATIO * slow.delays[key])
        if not_faster:
            faults.append(f"{mode}: {len(not_faster)} outputs are not at least 20% faster in the fast view "
                          f"({not_faster[:3]})")
        if slow.delays:
            worst = max(slow.delays, key=slow.delays.get)
            print(f"views {mode}: {len(slow.delays)} clock-to-output arcs, {worst[0]} from {worst[1]} "
                  f"{slow.delays[worst]:.0f} ps slow and {fast.delays.get(worst, 0):.0f} ps fast")
    print(f"views: {len(ports)} ports, {len(views)} Liberty views")

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print("CHECK FAIL views")
        sys.exit(1)
    print("CHECK PASS views")


if __name__ == "__main__":
    main()

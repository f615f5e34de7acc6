#!/usr/bin/env python3
import re
import sys

from parent_wrapper import port_declarations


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


def liberty(path):
    """Pins of the one cell, and the largest rising-edge delay of each output."""
    pins = set()
    delays = {}
    pin = None
    in_arc = False
    in_table = False
    for line in open(path):
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
            pins.add(pin)
            continue
        if "timing_type : rising_edge" in line:
            in_arc = True
        elif re.match(r"\s*timing\(\)", line):
            in_arc = False
        if in_arc and re.match(r"\s*cell_(rise|fall)\(", line):
            in_table = True
            continue
        if in_table:
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", line.split("values(")[-1])]
            if numbers:
                delays[pin] = max(delays.get(pin, 0.0), max(numbers))
            if ")" in line and ";" in line:
                in_table = False
    return pins, delays


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: check_views.py DESIGN LEF NETLIST SLOW.lib FAST.lib")
    design, lef, netlist, slow, fast = sys.argv[1:]
    faults = []

    # PORTS
    ports = netlist_ports(netlist, design)
    if not ports:
        faults.append(f"no ports read from {netlist}")
    views = {"LEF": lef_pins(lef)}
    slow_pins, slow_delays = liberty(slow)
    fast_pins, fast_delays = liberty(fast)
    views["slow Liberty"] = slow_pins
    views["fast Liberty"] = fast_pins
    for name, pins in views.items():
        signal_pins = pins - {"VDD", "VSS"}
        missing = sorted(ports - signal_pins)
        extra = sorted(signal_pins - ports)
        if missing or extra:
            faults.append(f"{name}: {len(missing)} ports missing ({missing[:3]}), {len(extra)} extra ({extra[:3]})")

    # CORNERS
    if not slow_delays or set(slow_delays) != set(fast_delays):
        faults.append(f"clock-to-output arcs differ: {len(slow_delays)} slow, {len(fast_delays)} fast")
    not_faster = sorted(pin for pin in slow_delays if pin in fast_delays and fast_delays[pin] >= 0.8 * slow_delays[pin])
    if not_faster:
        faults.append(f"{len(not_faster)} outputs are not at least 20% faster in the fast view ({not_faster[:3]})")
    worst = max(slow_delays, key=slow_delays.get) if slow_delays else None
    if worst:
        print(f"views: {len(ports)} ports, {len(slow_delays)} clocked outputs, "
              f"{worst} {slow_delays[worst]:.0f} ps slow and {fast_delays.get(worst, 0):.0f} ps fast")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print("CHECK FAIL views")
        sys.exit(1)
    print("CHECK PASS views")


if __name__ == "__main__":
    main()

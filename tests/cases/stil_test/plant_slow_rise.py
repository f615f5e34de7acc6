#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The net at the named pin (instance, pin) passes through a slow_to_rise cell in a copy of the netlist. At an
# output pin every load of the net sees the late rise, at an input pin only that pin.
OUTPUTS = ("Y", "Q", "QN")
NET = "planted_slow_net"

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("fault", type=Path)
parser.add_argument("-o", "--output", type=Path, required=True)
args = parser.parse_args()

instance, pin = args.fault.read_text().split()[:2]
text = args.netlist.read_text()
name = re.escape("\\" + instance + " ") if re.search(r"[^\w$]", instance) else re.escape(instance) + r"\s"
start = re.search(r"^\s*\w+\s+" + name + r"\s*\(", text, re.M)
if not start:
    sys.exit(f"plant_slow_rise: instance {instance} not found")
end = text.index(";", start.end())
statement = text[start.start():end]
connection = re.search(r"\." + re.escape(pin) + r"\(([^()]*)\)", statement)
if not connection or not connection.group(1).strip():
    sys.exit(f"plant_slow_rise: pin {pin} of {instance} not found")
net = connection.group(1).strip()
spoiled = statement[:connection.start(1)] + NET + statement[connection.end(1):]
if pin in OUTPUTS:
    cell = f" slow_to_rise planted_slow_to_rise (.A({NET}), .Y({net} ));\n"
else:
    cell = f" slow_to_rise planted_slow_to_rise (.A({net} ), .Y({NET}));\n"
header = text.index(");", text.index("module ")) + 2
closing = text.rindex("endmodule")
result = (text[:header] + f"\n wire {NET};" + text[header:start.start()] + spoiled + text[end:closing] + cell +
          text[closing:])
args.output.write_text(result)
print(f"plant_slow_rise: {instance}/{pin} (net {net}) rises late at {'every load' if pin in OUTPUTS else 'that pin'}")

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The pin named in the fault file (instance, pin, stuck-at value) is tied to that value in a copy of the netlist.
parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("fault", type=Path)
parser.add_argument("-o", "--output", type=Path, required=True)
args = parser.parse_args()

instance, pin, value = args.fault.read_text().split()[:3]
text = args.netlist.read_text()
name = re.escape("\\" + instance + " ") if re.search(r"[^\w$]", instance) else re.escape(instance) + r"\s"
start = re.search(r"^\s*\w+\s+" + name + r"\s*\(", text, re.M)
if not start:
    sys.exit(f"plant_fault: instance {instance} not found")
end = text.index(";", start.end())
statement = text[start.start():end]
spoiled, count = re.subn(r"\." + re.escape(pin) + r"\(([^()]*)\)", f".{pin}(1'b{value})", statement)
if count != 1:
    sys.exit(f"plant_fault: pin {pin} of {instance} found {count} times")
args.output.write_text(text[:start.start()] + spoiled + text[end:])
print(f"plant_fault: {instance}/{pin} tied to {value}")

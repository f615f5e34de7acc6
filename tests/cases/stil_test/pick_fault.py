#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Picks a detected fault for a planted netlist copy, from the ATPG's fault list, with the pattern that first
# detects it. Stuck-at: an input pin of a logic cell. Transition: a slow-to-rise at a cell output, first detected
# by a pattern of the named capture procedure in the STIL file.
parser = argparse.ArgumentParser()
parser.add_argument("faults", type=Path)
parser.add_argument("stil", type=Path, help="STIL file of the patterns")
parser.add_argument("--kind", choices=("stuck_at", "transition"), required=True)
parser.add_argument("--procedure", default="launch_capture_core_clk")
parser.add_argument("-o", "--output", type=Path, required=True)
args = parser.parse_args()

procedures = re.findall(r'^\s*Call "(?!load_unload")([^"]+)"', args.stil.read_text(), re.M)
if not procedures:
    sys.exit(f"pick_fault: no capture calls in {args.stil}")
for line in args.faults.read_text().splitlines():
    fields = line.split()
    if line.startswith("#") or not fields:
        continue
    if args.kind == "stuck_at" and len(fields) == 6:
        name, pin, value, kind, first, representative = fields
        wanted = pin in ("A", "B", "A1", "A2", "B1", "B2") and representative == "="
    elif args.kind == "transition" and len(fields) == 5:
        name, pin, value, kind, first = fields
        wanted = value == "rise" and pin == "Y"
    else:
        sys.exit(f"pick_fault: unparsed line of {args.faults}: {line[:80]}")
    if not wanted or kind != "detected" or first == "-" or name.startswith(".") or "$" in name:
        continue
    number = int(first)
    if number >= len(procedures):
        sys.exit(f"pick_fault: {name}/{pin} is claimed by pattern {number}, which {args.stil} does not hold")
    if args.kind == "transition" and procedures[number] != args.procedure:
        continue
    args.output.write_text(f"{name} {pin} {value} {number}\n")
    print(f"pick_fault: {name}/{pin} {value}, first detected by pattern {number} ({procedures[number]})")
    break
else:
    sys.exit("pick_fault: FAIL no detected fault to plant")

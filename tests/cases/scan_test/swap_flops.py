#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# Two flops of one clock trade places inside chain 5 of a chain description. Positions and parities stay, so a
# load made from the copy puts each one's bit into the other.
CHAIN = 5

parser = argparse.ArgumentParser()
parser.add_argument("scan", type=Path)
parser.add_argument("-o", "--output", type=Path, required=True)
args = parser.parse_args()

lines = args.scan.read_text().splitlines()
chain = None
flops = []
for number, line in enumerate(lines):
    fields = line.split()
    if fields and fields[0] == "chain":
        chain = int(fields[1])
    elif chain == CHAIN and len(fields) == 6 and fields[1] == "flop":
        flops.append((number, fields))
middle = len(flops) // 2
first = flops[middle]
second = next((f for f in flops[middle + 1:] if f[1][3] == first[1][3]), None)
if second is None:
    sys.exit(f"swap_flops: no two flops of one clock on chain {CHAIN}")
for (number, fields), other in ((first, second[1]), (second, first[1])):
    fields = list(fields)
    fields[2] = other[2]
    lines[number] = "  " + " ".join(fields)
args.output.write_text("\n".join(lines) + "\n")
print(f"swap_flops: chain {CHAIN} positions {first[1][0]} and {second[1][0]} traded ({first[1][2]}, {second[1][2]})")

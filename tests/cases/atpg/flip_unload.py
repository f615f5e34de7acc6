#!/usr/bin/env python3
import sys
from pathlib import Path

# Copies a pattern file with the first known unload bit of pattern 1 inverted
source, target = Path(sys.argv[1]), Path(sys.argv[2])
lines = source.read_text().splitlines()
pattern = None
for number, line in enumerate(lines):
    fields = line.split()
    if fields and fields[0] == "pattern":
        pattern = fields[1]
    elif pattern == "1" and fields and fields[0] == "unload":
        bits = list(fields[1])
        position = next(k for k, bit in enumerate(bits) if bit != "X")
        bits[position] = "1" if bits[position] == "0" else "0"
        lines[number] = "  unload " + "".join(bits)
        break
else:
    sys.exit(f"flip_unload: no unload line of pattern 1 in {source}")
target.write_text("\n".join(lines) + "\n")

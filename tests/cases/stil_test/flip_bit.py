#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# One expected scan-out value of a pattern, L or H, is flipped in a copy of a STIL file. A pattern's unload is
# in the load_unload call after its capture call, which is the next pattern's call or the closing one.
parser = argparse.ArgumentParser()
parser.add_argument("stil", type=Path)
parser.add_argument("--pattern", type=int, required=True)
parser.add_argument("-o", "--output", type=Path, required=True)
parser.add_argument("--expect", type=Path, required=True, help="file for the mismatch line the bench must print")
args = parser.parse_args()

text = args.stil.read_text()
start = text.find(f'"pattern {args.pattern}": Call "load_unload"')
capture = text.find("Call ", text.find("}", start)) if start >= 0 else -1
unload = text.find('Call "load_unload"', capture + 1) if capture >= 0 else -1
if unload < 0:
    sys.exit(f"flip_bit: pattern {args.pattern} and the call that unloads it not found")
group = re.search(r"^\s*\"so\" = '([^']*)'", text, re.M)
if not group:
    sys.exit("flip_bit: no so group")
scan_out = [name.strip().strip('"') for name in group.group(1).split("+")]
end = text.index("}", unload)
for match in re.finditer(r'"([^"]+)" = ([LHX]+);', text[unload:end]):
    data = match.group(2)
    known = [k for k, value in enumerate(data) if value in "LH"]
    if match.group(1) not in scan_out or not known:
        continue
    cycle = known[len(known) // 2]
    old = data[cycle]
    new = "H" if old == "L" else "L"
    position = unload + match.start(2) + cycle
    args.output.write_text(text[:position] + new + text[position + 1:])
    bit = scan_out.index(match.group(1))
    args.expect.write_text(f"pattern {args.pattern} unload cycle {cycle} scan bit {bit}: "
                           f"{'1' if old == 'H' else '0'}, expected {'1' if new == 'H' else '0'}\n")
    print(f"flip_bit: pattern {args.pattern} {match.group(1)} cycle {cycle} flipped from {old} to {new}")
    break
else:
    sys.exit(f"flip_bit: pattern {args.pattern} has no L or H to flip")

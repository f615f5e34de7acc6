import collections
import re
import sys

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
counts = collections.Counter()
flops = collections.Counter()
for line in open(sys.argv[1]):
    match = instance.match(line)
    if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
        continue
    cell, name = match.groups()
    name = name.lstrip("\\")
    unit = re.split(r"[./]", name)[0]
    unit = re.sub(r"\[\d+\]$", "[*]", unit) if unit.startswith("u_lane") or unit.startswith("g_lane") else unit
    if "." not in name and "/" not in name:
        unit = "(top)"
    counts[unit] += 1
    if cell.startswith(("DFF", "SDF")):
        flops[unit] += 1

print(f"{'unit':<28}{'cells':>8}{'flops':>8}")
for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
    print(f"{unit:<28}{count:>8}{flops[unit]:>8}")
print(f"{'total':<28}{sum(counts.values()):>8}{sum(flops.values()):>8}")

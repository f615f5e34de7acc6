#!/usr/bin/env python3
import re
import sys
from pathlib import Path

ASPECT = 4.0 / 3.0
ASPECT_TOLERANCE = 0.01
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.02
UNCOUNTED = re.compile(r"^(FILLER|DECAP)")


class OutlineError(Exception):
    pass


def lef_sizes(lef_paths):
    sizes = {"MACRO": {}, "SITE": {}}
    for path in lef_paths:
        kind = name = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) == 2 and fields[0] in sizes:
                kind, name = fields
            elif name and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                sizes[kind][name] = (float(fields[1]), float(fields[3]))
                name = None
    return sizes["MACRO"], sizes["SITE"]


def read_def(def_path):
    units = die = None
    rows = []
    components = []
    in_components = False
    pending = ""
    with open(def_path) as layout:
        for line in layout:
            text = line.strip()
            if in_components:
                if text.startswith("END COMPONENTS"):
                    break
                pending += " " + text
                if text.endswith(";"):
                    match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) ", pending.strip())
                    if not match:
                        raise OutlineError(f"unplaced or unread component: {pending.strip()[:80]}")
                    components.append(match.group(2))
                    pending = ""
                continue
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(numbers) != 4:
                    raise OutlineError(f"die area is not a rectangle: {text}")
                die = numbers
            elif text.startswith("ROW "):
                fields = text.split()
                x, y, count_x, count_y, step_x, step_y = (int(fields[i]) for i in (3, 4, 7, 9, 11, 12))
                rows.append((x, y, x + max(count_x - 1, 0) * step_x, y + max(count_y - 1, 0) * step_y, fields[2]))
            elif text.startswith("COMPONENTS"):
                in_components = True
    if units is None or die is None or not rows or not components:
        raise OutlineError(f"{def_path}: units, die area, rows or components missing")
    return units, die, rows, components


def check(def_path, lef_paths):
    sizes, sites = lef_sizes(lef_paths)
    units, die, rows, components = read_def(def_path)
    missing_sites = {row[4] for row in rows} - set(sites)
    if missing_sites:
        raise OutlineError(f"no LEF size for the sites {sorted(missing_sites)}")
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] + round(sites[row[4]][0] * units) for row in rows),
            max(row[3] + round(sites[row[4]][1] * units) for row in rows))

    used = 0.0
    unknown = set()
    for master in components:
        if UNCOUNTED.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        used += width * height
    if unknown:
        raise OutlineError(f"no LEF size for {sorted(unknown)[:5]}")

    results = []
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    for label, width, height in (("die", die_width, die_height), ("core", core_width, core_height)):
        ratio = width / height
        ok = abs(ratio - ASPECT) <= ASPECT_TOLERANCE * ASPECT
        results.append((ok, f"{label:12} {width:.3f} x {height:.3f} um, width over height {ratio:.4f} against 4:3"))
    utilization = used / (core_width * core_height)
    ok = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    results.append((ok, f"{'utilization':12} {100 * utilization:.1f} % of the core against {100 * UTILIZATION:.0f} % "
                        f"({used:.0f} um2 of cells, taps and macros)"))
    return results


def main(argv):
    if len(argv) < 3:
        print("usage: outline.py DEF LEF...", file=sys.stderr)
        return 2
    try:
        results = check(argv[1], argv[2:])
    except (OutlineError, OSError, ValueError) as error:
        print(f"OUTLINE FAIL: {error}")
        return 1
    for ok, line in results:
        print(f"{'PASS' if ok else 'FAIL'}  {line}")
    failed = not all(ok for ok, line in results)
    print(f"OUTLINE {'FAIL' if failed else 'PASS'} {argv[1]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

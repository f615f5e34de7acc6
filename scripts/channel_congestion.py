#!/usr/bin/env python3
"""Summarize a RUDY map over the macro pin channels and the rest of the core.

Usage: channel_congestion.py DEF RUDY_CSV
A channel is the gap between the two macros of a pair, over the height of the macros.
"""
import re
import sys


class MapError(Exception):
    pass


def macros(def_path):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        raise MapError(f"{def_path}: no units or die area")
    scale = float(units.group(1))
    found = {}
    pattern = r"^\s*-\s+(\S+\.u_macro)\s+(fakeram_256x\d+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for name, master, x, y in re.findall(pattern, text, re.M):
        found[name.split(".")[0]] = (master, int(x) / scale, int(y) / scale)
    if len(found) != 10:
        raise MapError(f"{def_path}: {len(found)} macros found, 10 expected")
    return found, [int(v) / scale for v in area.groups()]


SIZE = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0)}
PAIRS = ["tone", "metric_qpsk", "metric_16qam", "metric_64qam", "llh"]


def read_map(csv_path):
    cells = []
    with open(csv_path) as csv:
        header = csv.readline().strip()
        if not header.startswith("x0,y0,x1,y1,value"):
            raise MapError(f"{csv_path}: unexpected header {header}")
        for number, line in enumerate(csv, 2):
            fields = line.strip().split(",")
            if len(fields) != 5:
                raise MapError(f"{csv_path}:{number}: {line.strip()}")
            cells.append([float(field) for field in fields])
    if not cells:
        raise MapError(f"{csv_path}: no grid cells")
    return cells


def summary(cells, box):
    x0, y0, x1, y1 = box
    values = [cell[4] for cell in cells
              if cell[0] >= x0 and cell[2] <= x1 and cell[1] >= y0 and cell[3] <= y1]
    if not values:
        raise MapError(f"no grid cell inside {box}")
    values.sort()
    return sum(values) / len(values), values[int(0.95 * (len(values) - 1))], values[-1]


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        placed, die = macros(argv[1])
        cells = read_map(argv[2])
        print(f"{'region':22} {'mean %':>8} {'p95 %':>8} {'max %':>8}")
        for pair in PAIRS:
            west_master, west_x, west_y = placed[f"u_{pair}_bank0"]
            _, east_x, _ = placed[f"u_{pair}_bank1"]
            width, height = SIZE[west_master]
            box = (west_x + width, west_y, east_x, west_y + height)
            mean, p95, peak = summary(cells, box)
            print(f"channel {pair:14} {mean:8.1f} {p95:8.1f} {peak:8.1f}  x {box[0]:.2f} to {box[2]:.2f} um")
        mean, p95, peak = summary(cells, tuple(die))
        print(f"{'die':22} {mean:8.1f} {p95:8.1f} {peak:8.1f}")
    except (MapError, OSError, ValueError) as error:
        print(f"channel_congestion: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

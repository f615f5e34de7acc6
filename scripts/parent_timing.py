#!/usr/bin/env python3
"""Compare the port slacks that a parent reads from the block's views with the block's own flat timing.

Usage: parent_timing.py MODEL.txt FLAT.txt
Both reports come from scripts/parent_timing.tcl in one mode at one corner. A port's slack through the views may be
lower than its flat slack (the view is pessimistic), but not higher by more than the tolerance: a parent would then
pass paths that the block misses. A port that the flat timing constrains and the views leave unconstrained fails
too, and so does the reverse, which marks a view of another mode (a shift view's scan_out arcs under the functional
constraints, for one).
A port whose setup in the block is bound by a path-delay exception (set_max_delay -ignore_clock_latency) is listed
and not compared: a Liberty view gives it a setup arc against the clock, latency included, and can't carry it.
"""
import sys

TOLERANCE_PS = 5.0
UNCONSTRAINED = 1e20


def read(path):
    header = None
    ports = {}
    count = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "side" and len(words) == 6 and words[2] == "mode" and words[4] == "corner":
            header = (words[1], words[3], words[5])
        elif words[0] == "port" and len(words) == 6 and words[5] in ("clocked", "exception", "none"):
            ports[words[1]] = (words[2], float(words[3]), float(words[4]), words[5])
        elif words[0] == "ports" and len(words) == 2:
            count = int(words[1])
        else:
            sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
    if header is None or count is None or count != len(ports) or not ports:
        sys.exit(f"{path}: report incomplete ({len(ports)} ports, count {count})")
    return header, ports


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    (model_side, model_mode, model_corner), model = read(sys.argv[1])
    (flat_side, flat_mode, flat_corner), flat = read(sys.argv[2])
    faults = []
    if (model_side, flat_side) != ("model", "flat"):
        faults.append(f"sides are {model_side} and {flat_side}, not model and flat")
    if model_mode != flat_mode:
        faults.append(f"modes differ: {model_mode} and {flat_mode}")
    if model_corner != flat_corner:
        faults.append(f"corners differ: {model_corner} and {flat_corner}")
    if set(model) != set(flat):
        faults.append(f"port sets differ: {sorted(set(model) ^ set(flat))[:4]}")

    compared = 0
    worst = {"setup": (None, -1e9), "hold": (None, -1e9)}
    pessimism = {"setup": 0.0, "hold": 0.0}
    exceptions = []
    for name in sorted(set(model) & set(flat)):
        for index, check in ((1, "setup"), (2, "hold")):
            through_views = model[name][index]
            own = flat[name][index]
            if own > UNCONSTRAINED:
                if through_views < UNCONSTRAINED:
                    faults.append(f"{name} {check}: {through_views:.1f} ps through the views, "
                                  "unconstrained in the block")
                continue
            if check == "setup" and flat[name][3] == "exception":
                exceptions.append(f"{name} setup: {own:.1f} ps under the block's set_max_delay, "
                                  f"{through_views:.1f} ps through the views against the clock")
                continue
            if through_views > UNCONSTRAINED:
                faults.append(f"{name} {check}: {own:.1f} ps in the block, unconstrained through the views")
                continue
            compared += 1
            gap = through_views - own
            if gap > worst[check][1]:
                worst[check] = (name, gap)
            pessimism[check] = min(pessimism[check], gap)
            if gap > TOLERANCE_PS:
                faults.append(f"{name} {check}: {through_views:.1f} ps through the views, {own:.1f} ps in the block")
    if not compared:
        faults.append("no constrained port compared")

    print(f"parent timing {model_mode} {model_corner}: {len(flat)} ports, {compared} slacks compared, "
          f"tolerance {TOLERANCE_PS} ps")
    for exception in exceptions:
        print(f"  not compared, path-delay exception: {exception}")
    for check in ("setup", "hold"):
        name, gap = worst[check]
        if name:
            print(f"  {check}: views at most {gap:+.1f} ps against the block ({name}), "
                  f"at least {pessimism[check]:+.1f} ps")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print("CHECK FAIL parent timing")
        sys.exit(1)
    print("CHECK PASS parent timing")


if __name__ == "__main__":
    main()

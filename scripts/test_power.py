#!/usr/bin/env python3
import argparse
import csv
import itertools
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bist_power import enable_time  # noqa: E402
from power_ratios import MeasureError, measured_run  # noqa: E402

COLUMNS = ("pattern", "domain", "capture_wsa", "shift_wsa", "capture_wsa_random", "shift_wsa_random")
CYCLE_NS = 1.25                         # the launch-to-capture limit is stated at the core period
PERIODS_NS = {"core_clk": 1.25, "reg_clk": 5.0}
CAPTURE_LEAD_PS = 10
FILLS = ("low", "random")
PHASES = ("capture", "shift")
LEAST_POINTS = 4
LEAST_R2 = 0.9
FLAT_SHARE = 0.05                       # power span, as a share of full load, below which no line is fitted
ESTIMATE = ("activity from zero-delay netlist runs, which count no glitches, so every power figure here is an "
            "estimate")


# PATTERN ACTIVITY
def read_activity(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or tuple(header) != COLUMNS:
            raise MeasureError(f"{path}: header {header}, expected {','.join(COLUMNS)}")
        for number, fields in enumerate(reader, 2):
            try:
                if len(fields) != len(COLUMNS) or fields[1] not in PERIODS_NS:
                    raise ValueError
                pattern = int(fields[0])
                values = [float(field) for field in fields[2:]]
                if any(not math.isfinite(value) or value < 0 for value in values):
                    raise ValueError
            except ValueError:
                raise MeasureError(f"{path}:{number}: unread line '{','.join(fields)}'") from None
            if pattern in rows:
                raise MeasureError(f"{path}:{number}: pattern {pattern} given twice")
            rows[pattern] = dict(zip(COLUMNS[2:], values), domain=fields[1])
    if not rows:
        raise MeasureError(f"{path}: no patterns")
    return rows


def wsa(row, phase, fill):
    return row[f"{phase}_wsa" + ("_random" if fill == "random" else "")]


# CHOICE OF PATTERNS
# The worst patterns by launch-to-capture activity come first, then the worst by shift activity among the rest. The
# spread points, taken in turn from the capture and the shift order at even steps down to the lowest, give both fits
# their span. Random-fill points come from a run of the ATPG with random fill, whose own table gives their
# activity, worst capture and worst shift in turn.
def pick(activity, capture_count, shift_count, spread_count, random_activity, random_count, draw_count=0, seed=1):
    orders = [sorted(activity, key=lambda pattern: (-activity[pattern][f"{phase}_wsa"], pattern)) for phase in PHASES]
    chosen = orders[0][:capture_count]
    chosen += [pattern for pattern in orders[1] if pattern not in chosen][:shift_count]
    for index, order in enumerate(orders):
        steps = len(range(index, spread_count, 2))
        rest = [pattern for pattern in order if pattern not in chosen]
        for step in range(1, steps + 1):
            if rest:
                chosen.append(rest[round(step * (len(rest) - 1) / steps)])
    # Patterns drawn at random from the rest show how far a pattern below the worst lies from the fit.
    rest = sorted(pattern for pattern in activity if pattern not in chosen)
    chosen += sorted(random.Random(seed).sample(rest, min(draw_count, len(rest))))
    points = [(pattern, "low") for pattern in dict.fromkeys(chosen)]
    if random_activity and random_count:
        by_phase = [sorted(random_activity, key=lambda pattern: (-random_activity[pattern][f"{phase}_wsa"], pattern))
                    for phase in PHASES]
        turns = [pattern for pair in itertools.zip_longest(*by_phase) for pattern in pair if pattern is not None]
        points += [(pattern, "random") for pattern in list(dict.fromkeys(turns))[:random_count]]
    return points


def read_points(path):
    points = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit() or fields[1] not in FILLS:
            raise MeasureError(f"{path}:{number}: unread line '{line}'")
        points.append((int(fields[0]), fields[1]))
    if not points:
        raise MeasureError(f"{path}: no points")
    return points


def point_name(pattern, fill, phase=None):
    return f"p{pattern}_{fill}" + (f"_{phase}" if phase else "")


# WINDOWS
# The bench prints the shift that loads a pattern (and unloads the one before) and its pulses. The capture window
# runs from just before the launch edge to just before the capture edge. A stuck-at pattern has one pulse, and its
# window is one core period from just before it.
WINDOW_LINE = re.compile(r"^STIL WINDOW pattern (\d+): shift ([0-9.]+) to ([0-9.]+) ns, "
                         r"(?:launch ([0-9.]+) ns, )?capture ([0-9.]+) ns$")


def windows(log_path, pattern):
    text = Path(log_path).read_text()
    if not re.search(r"^STIL TEST PASS", text, re.M):
        raise MeasureError(f"{log_path}: the bench did not pass the patterns of the run")
    found = [match for match in map(WINDOW_LINE.match, text.splitlines()) if match and int(match.group(1)) == pattern]
    if len(found) != 1:
        raise MeasureError(f"{log_path}: {len(found)} window lines for pattern {pattern}")
    shift_start, shift_end, launch, capture = (None if value is None else round(float(value) * 1000)
                                               for value in found[0].groups()[1:])
    if launch is None:
        domain, launch, period = "single", capture, round(CYCLE_NS * 1000)
    else:
        period = capture - launch
        domains = [domain for domain, ns in PERIODS_NS.items() if round(ns * 1000) == period]
        domain = domains[0] if len(domains) == 1 else None
    if domain is None or not shift_start < shift_end < launch:
        raise MeasureError(f"{log_path}: pattern {pattern} has shift {shift_start} to {shift_end} ps and pulses at "
                           f"{launch} and {capture} ps")
    start = launch - CAPTURE_LEAD_PS
    return [f"shift {shift_start} {shift_end}", f"capture {start} {start + period}", f"domain {domain}"]


def read_windows(path):
    result = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] in PHASES:
            result[fields[0]] = (int(fields[1]), int(fields[2]))
        elif len(fields) == 2 and fields[0] == "domain":
            result["domain"] = fields[1]
        else:
            raise MeasureError(f"{path}: unread line '{line}'")
    if set(result) != set(PHASES) | {"domain"}:
        raise MeasureError(f"{path}: no shift, capture and domain lines")
    return result


# MEASURED POINTS
def cell_leakage_mw(power):
    groups = power["groups"]
    return (groups["Total"]["leakage"] - groups["Macro"]["leakage"] - groups["Pad"]["leakage"]) * 1e3


def sram_accesses(saif_path):
    """Every macro must keep its chip enable low and known through the window."""
    accesses = 0
    for macro, (high, unknown) in sorted(enable_time(saif_path).items()):
        if unknown:
            raise MeasureError(f"{saif_path}: ce_in of {macro} unknown for {unknown} ps")
        if high:
            raise MeasureError(f"{saif_path}: ce_in of {macro} high for {high} ps under the memory test select")
    return accesses


# A random-fill point is a pattern of the random-fill run, so its activity is that run's own.
def measure(folder, activity, pattern, fill):
    folder = Path(folder)
    name = point_name(pattern, fill)
    if activity is None:
        raise MeasureError(f"{name}: no activity table of the {fill}-fill run")
    if pattern not in activity:
        raise MeasureError(f"pattern {pattern} is not in the activity table of the {fill}-fill run")
    row = activity[pattern]
    spans = read_windows(folder / "gate" / f"{name}.windows")
    if spans["domain"] not in (row["domain"], "single"):
        raise MeasureError(f"{name}: the bench pulsed {spans['domain']}, the table gives {row['domain']}")
    point = {"pattern": pattern, "fill": fill, "domain": spans["domain"], "notes": []}
    for phase in PHASES:
        start, end = spans[phase]
        run = measured_run(folder, f"{name}_{phase}", start, end)
        ended = re.findall(r"^WINDOW END at ([0-9.]+) ns$", (folder / "gate" / f"{name}_{phase}.log").read_text(), re.M)
        if [round(float(value) * 1000) for value in ended] != [end]:
            raise MeasureError(f"{name}_{phase}: the run did not end at its window's end, {end} ps")
        cells = run["cells_mw"]
        if phase == "capture":
            # A reg_clk cycle's energy is taken over the core period, so one threshold holds both domains.
            leakage = cell_leakage_mw(run["power"])
            point["window_ns"] = (end - start) / 1000
            point["energy_pj"] = (cells - leakage) * point["window_ns"] + leakage * CYCLE_NS
            cells = leakage + (cells - leakage) * point["window_ns"] / CYCLE_NS
        point[f"{phase}_mw"] = cells
        point[f"{phase}_wsa"] = row[f"{phase}_wsa"]
        point[f"{phase}_accesses"] = sram_accesses(folder / "gate" / f"{name}_{phase}.saif")
        point["notes"].extend(run["notes"])
    return point


def full_load_mw(path):
    """The full-load total on the BIST basis, from the same build's BIST power report."""
    text = Path(path).read_text()
    if not re.search(r"^BIST_POWER PASS$", text, re.M):
        raise MeasureError(f"{path}: no passing BIST power result")
    match = re.search(r"^full load\s+([0-9.]+)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$", text, re.M)
    if not match:
        raise MeasureError(f"{path}: no full load row")
    return float(match.group(5))


# FIT
def fit(points, phase, limit):
    pairs = [(point[f"{phase}_wsa"], point[f"{phase}_mw"]) for point in points]
    count = len(pairs)
    if count < LEAST_POINTS or len({wsa_value for wsa_value, _ in pairs}) < 3:
        raise MeasureError(f"{phase} fit: {count} points, at least {LEAST_POINTS} with three activities needed")
    mean_x = sum(x for x, _ in pairs) / count
    mean_y = sum(y for _, y in pairs) / count
    spread = sum((x - mean_x) ** 2 for x, _ in pairs)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in pairs) / spread
    offset = mean_y - slope * mean_x
    residuals = [y - (offset + slope * x) for x, y in pairs]
    total = sum((y - mean_y) ** 2 for _, y in pairs)
    r2 = 1 - sum(value ** 2 for value in residuals) / total if total else 0.0
    span = (min(x for x, _ in pairs), max(x for x, _ in pairs))
    power_span = max(y for _, y in pairs) - min(y for _, y in pairs)
    found = {"slope": slope, "offset": offset, "line": (offset, slope), "r2": r2, "residuals": residuals, "count": count, "span": span,
             "method": "line"}

    # Where the power barely moves over the points, no line can be told from the scatter, and no power is inferred
    # past them. The threshold is then the largest measured activity, provided that every point, raised by the
    # whole spread of power over the points, stays under the limit: a pattern up to that activity then draws no more
    # than the points do. (A bound through the origin, the earlier rule, charged the fixed part of the power, mostly
    # the clock tree, to the activity and set the threshold below most of the measured points.)
    if r2 < LEAST_R2 and power_span <= FLAT_SHARE * limit:
        highest = max(y for _, y in pairs)
        if highest + power_span > limit:
            raise MeasureError(f"{phase} fit: the flat power, {highest:.3f} mW raised by its spread "
                               f"{power_span:.3f} mW, reaches the limit {limit:.3f} mW")
        margin = max(0.0, max(residuals))
        found.update(method="span", margin=margin, threshold=span[1])
        return found
    if slope <= 0:
        raise MeasureError(f"{phase} fit: slope {slope:.4g} mW per WSA is not positive")
    if r2 < LEAST_R2:
        raise MeasureError(f"{phase} fit: R2 {r2:.3f} is below {LEAST_R2}, with the power spanning "
                           f"{power_span:.3f} mW")

    # The threshold is where the fit, raised by its largest positive residual, reaches the limit.
    margin = max(0.0, max(residuals))
    threshold = (limit - offset - margin) / slope
    if threshold <= 0:
        raise MeasureError(f"{phase} fit: the limit is reached at no positive activity")
    found.update(margin=margin, threshold=threshold)
    return found


def write_fit(path, fits):
    with open(path, "w") as out:
        for phase in PHASES:
            found = fits[phase]
            out.write(f"{phase} {found['offset']:.6e} {found['slope']:.6e} {found['margin']:.6e} "
                      f"{found['threshold']:.6e}\n")


def read_fit(path):
    result = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        try:
            if len(fields) != 5 or fields[0] not in PHASES:
                raise ValueError
            offset, slope, margin, threshold = (float(field) for field in fields[1:])
        except ValueError:
            raise MeasureError(f"{path}: unread line '{line}'") from None
        result[fields[0]] = {"offset": offset, "slope": slope, "margin": margin, "threshold": threshold}
    if set(result) != set(PHASES):
        raise MeasureError(f"{path}: no shift and capture fits")
    return result


def read_threshold(path):
    result = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        try:
            if len(fields) != 2 or fields[0] not in PHASES:
                raise ValueError
            result[fields[0]] = float(fields[1])
        except ValueError:
            raise MeasureError(f"{path}: unread line '{line}'") from None
    if set(result) != set(PHASES):
        raise MeasureError(f"{path}: no capture and shift lines")
    return result


# REPORTS
def print_points(points, limit):
    print(f"{'pattern':>8} {'fill':6} {'domain':8} {'capture WSA':>12} {'capture mW':>11} {'shift WSA':>12} "
          f"{'shift mW':>9} {'SRAM':>5}")
    for point in points:
        over = [phase for phase in PHASES if point[f"{phase}_mw"] > limit]
        print(f"{point['pattern']:8d} {point['fill']:6} {point['domain']:8} {point['capture_wsa']:12.1f} "
              f"{point['capture_mw']:11.3f} {point['shift_wsa']:12.1f} {point['shift_mw']:9.3f} "
              f"{point['capture_accesses'] + point['shift_accesses']:5d}"
              + (f"  over the limit in {' and '.join(over)}" if over else ""))
    for point in points:
        if point["domain"] == "reg_clk":
            print(f"note: pattern {point['pattern']} pulses reg_clk; its {point['window_ns']:g} ns cycle "
                  f"({point['energy_pj']:.2f} pJ) is taken over {CYCLE_NS} ns")
    for note in sorted({note for point in points for note in point["notes"]}):
        print(f"note: {note}")


def print_fit(phase, found):
    residuals = " ".join(f"{value:+.3f}" for value in found["residuals"])
    offset, slope = found["line"]
    print(f"fit {phase}: power = {offset:.3f} mW + {slope:.4e} mW x WSA over {found['count']} points, WSA "
          f"{found['span'][0]:.1f} to {found['span'][1]:.1f}, R2 {found['r2']:.4f}")
    print(f"fit {phase}: residuals (mW) {residuals}")
    if found["method"] == "span":
        print(f"fit {phase}: the power spans less than {100 * FLAT_SHARE:g}% of full load and follows no line, so "
              f"the threshold is the largest measured activity")


def measure_points(folder, points_path, activity, random_activity):
    tables = {"low": activity, "random": random_activity}
    return [measure(folder, tables[fill], pattern, fill) for pattern, fill in read_points(points_path)]


def calibrate(folder, points_path, activity_path, random_path, bist_path, threshold_path, fit_path):
    limit = full_load_mw(bist_path)
    activity = read_activity(activity_path)
    random_activity = read_activity(random_path) if random_path else None
    points = measure_points(folder, points_path, activity, random_activity)
    print(f"note: {ESTIMATE}")
    print(f"limit: full load {limit:.3f} mW on the BIST basis ({bist_path}); SRAM accesses counted from each "
          "window's activity")
    if not random_activity:
        print("note: no random-fill run was given, so every point has the chosen fill")
    print_points(points, limit)
    fits = {phase: fit(points, phase, limit) for phase in PHASES}
    for phase in PHASES:
        found = fits[phase]
        print_fit(phase, found)
        if found["method"] == "line":
            print(f"threshold {phase}: {found['threshold']:.1f} WSA, where the fit raised by {found['margin']:.3f} "
                  f"mW reaches {limit:.3f} mW")
        else:
            highest = max(point[f"{phase}_mw"] for point in points)
            print(f"threshold {phase}: {found['threshold']:.1f} WSA, the largest measured; the points draw at most "
                  f"{highest:.3f} mW against {limit:.3f} mW")
        if found["threshold"] > found["span"][1]:
            print(f"note: the {phase} threshold lies above the largest measured activity "
                  f"({found['span'][1]:.1f} WSA), so it is an extrapolation")
    Path(threshold_path).write_text("".join(f"{phase} {fits[phase]['threshold']:.1f}\n"
                                            for phase in ("capture", "shift")))
    write_fit(fit_path, fits)
    print(f"wrote {threshold_path}")
    print("TEST_POWER_CALIBRATE PASS")
    return 0


def estimate(found, value):
    return found["offset"] + found["slope"] * value


def share(value, limit):
    return f"{value:7.3f} mW {100 * value / limit:5.1f}%"


def report(folder, points_path, activity_path, calibration, bist_path, threshold_path, fit_path, worst_path):
    limit = full_load_mw(bist_path)
    activity = read_activity(activity_path)
    thresholds = read_threshold(threshold_path)
    fits = read_fit(fit_path)
    if any(fill != "low" for _, fill in read_points(points_path)):
        raise MeasureError(f"{points_path}: the final set is measured with its own fill only")
    points = measure_points(folder, points_path, activity, None)
    calibration_folder, calibration_points, calibration_activity, calibration_random = calibration
    reference = measure_points(calibration_folder, calibration_points, read_activity(calibration_activity),
                               read_activity(calibration_random) if calibration_random else None)

    print(f"note: {ESTIMATE}")
    print(f"limit: full load {limit:.3f} mW on the BIST basis ({bist_path})")
    print(f"calibration points ({calibration_folder})")
    print_points(reference, limit)
    for phase in PHASES:
        found = fits[phase]
        print(f"fit {phase}: power = {found['offset']:.3f} mW + {found['slope']:.4e} mW x WSA, threshold "
              f"{thresholds[phase]:.1f} WSA")

    print(f"measured patterns of the final set ({len(points)} of {len(activity)})")
    print_points(points, limit)
    print(f"{'pattern':>8} {'capture residual mW':>20} {'shift residual mW':>18}  (measured less the fit)")
    residuals = {phase: [] for phase in PHASES}
    for point in points:
        values = {phase: point[f"{phase}_mw"] - estimate(fits[phase], point[f"{phase}_wsa"]) for phase in PHASES}
        for phase in PHASES:
            residuals[phase].append(values[phase])
        print(f"{point['pattern']:8d} {values['capture']:+20.3f} {values['shift']:+18.3f}")
    for phase in PHASES:
        found = residuals[phase]
        print(f"residual {phase}: {len(found)} patterns, largest {max(found):+.3f} mW, smallest {min(found):+.3f} mW, "
              f"calibration margin {fits[phase]['margin']:.3f} mW")

    # Chosen fill against random fill of the same care bits, over the whole set
    faults = []
    print(f"final set: {len(activity)} patterns ({activity_path})")
    print(f"{'figure':34} {'chosen fill':>20} {'random fill':>20}")
    for phase in PHASES:
        values = {fill: [wsa(row, phase, fill) for row in activity.values()] for fill in FILLS}
        for label, pick_value in (("mean", lambda numbers: sum(numbers) / len(numbers)), ("worst", max)):
            chosen, random_fill = (pick_value(values[fill]) for fill in FILLS)
            print(f"{phase + ' WSA, ' + label:34} {chosen:20.1f} {random_fill:20.1f}")
            print(f"{phase + ' power by the fit, ' + label:34} {share(estimate(fits[phase], chosen), limit):>20} "
                  f"{share(estimate(fits[phase], random_fill), limit):>20}")
        worst = max(activity, key=lambda pattern: (wsa(activity[pattern], phase, "low"), -pattern))
        value = wsa(activity[worst], phase, "low")
        if value > thresholds[phase]:
            faults.append(f"pattern {worst} has {phase} activity {value:.1f}, above the threshold "
                          f"{thresholds[phase]:.1f}")
        measured = max(points, key=lambda point: (point[f"{phase}_mw"], -point["pattern"]))
        print(f"worst {phase} measured: pattern {measured['pattern']}, {share(measured[f'{phase}_mw'], limit)} of "
              f"full load; worst {phase} activity: pattern {worst}, {value:.1f} WSA against the threshold "
              f"{thresholds[phase]:.1f}")
    randoms = [point for point in reference if point["fill"] == "random"]
    for phase in PHASES:
        if randoms:
            measured = max(randoms, key=lambda point: (point[f"{phase}_mw"], -point["pattern"]))
            print(f"worst {phase} measured with random fill: pattern {measured['pattern']} of the random-fill run, "
                  f"{share(measured[f'{phase}_mw'], limit)} of full load")
    if not randoms:
        print("note: no random-fill pattern was measured; the random-fill figures are the fit's")

    for point in points:
        for phase in PHASES:
            if point[f"{phase}_mw"] > limit:
                faults.append(f"pattern {point['pattern']} draws {point[f'{phase}_mw']:.3f} mW in {phase}, above "
                              f"full load {limit:.3f} mW")
    worst = max(points, key=lambda point: (point["capture_mw"], -point["pattern"]))
    Path(worst_path).write_text(f"{point_name(worst['pattern'], worst['fill'])} {worst['pattern']} "
                                f"{worst['window_ns'] / CYCLE_NS:g} {worst['capture_mw']:.6f}\n")
    for fault in faults:
        print(f"TEST_POWER FAIL: {fault}")
    if not faults:
        print("TEST_POWER PASS")
    return 1 if faults else 0


# GLITCH SHARE
# The worst launch-to-capture cycle, simulated once without delays and once with the SS delays of the final layout,
# as standard-cell power over the same window. The full-load limit is a zero-delay figure too.
def glitch(zero, delayed, window, bist_path):
    limit = full_load_mw(bist_path)
    runs = [measured_run(folder, name, *window) for folder, name in (zero, delayed)]
    without, with_delays = (run["cells_mw"] for run in runs)
    if with_delays < without * 0.999:
        raise MeasureError(f"{with_delays:.3f} mW with delays, below {without:.3f} mW without")
    share = (with_delays - without) / with_delays
    print(f"note: delays are the SS corner's, from the flow's extraction of the final layout; power on the TT "
          f"Liberty as for every test power figure")
    print(f"cycle {zero[1]}, window {window[0] / 1000:.3f} to {window[1] / 1000:.3f} ns")
    print(f"without delays  {share_text(without, limit)}")
    print(f"with delays     {share_text(with_delays, limit)}")
    print(f"glitch share    {100 * share:.1f}% of the cycle's standard-cell power with delays")
    for run in runs:
        for note in run["notes"]:
            print(f"note: {note}")
    print(f"note: full load ({limit:.3f} mW, {bist_path}) is a zero-delay figure, whose own glitch share was not "
          f"measured")
    print("TEST_GLITCH PASS")
    return 0


def share_text(value, limit):
    return f"{value:7.3f} mW, {100 * value / limit:5.1f}% of full load"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    choose = commands.add_parser("pick")
    choose.add_argument("activity", type=Path)
    choose.add_argument("--capture", type=int, default=4)
    choose.add_argument("--shift", type=int, default=2)
    choose.add_argument("--spread", type=int, default=2)
    choose.add_argument("--random-activity", type=Path)
    choose.add_argument("--random", type=int, default=2)
    choose.add_argument("--draw", type=int, default=0, help="patterns drawn at random from the rest")
    choose.add_argument("--seed", type=int, default=1)
    spans = commands.add_parser("windows")
    spans.add_argument("log", type=Path)
    spans.add_argument("pattern", type=int)
    fitting = commands.add_parser("calibrate")
    fitting.add_argument("folder", type=Path)
    fitting.add_argument("points", type=Path)
    fitting.add_argument("activity", type=Path)
    fitting.add_argument("bist_power", type=Path)
    fitting.add_argument("--random-activity", type=Path)
    fitting.add_argument("--threshold", type=Path, required=True)
    fitting.add_argument("--fit", type=Path, required=True)
    final = commands.add_parser("report")
    final.add_argument("folder", type=Path)
    final.add_argument("points", type=Path)
    final.add_argument("activity", type=Path)
    final.add_argument("bist_power", type=Path)
    final.add_argument("--calibration", type=Path, nargs=3, required=True, metavar=("FOLDER", "POINTS", "ACTIVITY"))
    final.add_argument("--calibration-random", type=Path)
    final.add_argument("--threshold", type=Path, required=True)
    final.add_argument("--fit", type=Path, required=True)
    final.add_argument("--worst", type=Path, required=True)
    delayed = commands.add_parser("glitch")
    delayed.add_argument("zero", type=Path, help="folder of the zero-delay run")
    delayed.add_argument("delayed", type=Path, help="folder of the run with delays")
    delayed.add_argument("name")
    delayed.add_argument("window", type=int, nargs=2, metavar=("FROM_PS", "TO_PS"))
    delayed.add_argument("bist_power", type=Path)
    args = parser.parse_args()
    tag = {"calibrate": "TEST_POWER_CALIBRATE", "report": "TEST_POWER", "glitch": "TEST_GLITCH"}.get(args.command,
                                                                                                   "TEST_POWER")
    try:
        if args.command == "pick":
            random_activity = read_activity(args.random_activity) if args.random_activity else None
            for pattern, fill in pick(read_activity(args.activity), args.capture, args.shift, args.spread,
                                      random_activity, args.random, args.draw, args.seed):
                print(pattern, fill)
            return 0
        if args.command == "windows":
            print("\n".join(windows(args.log, args.pattern)))
            return 0
        if args.command == "glitch":
            return glitch((args.zero, args.name), (args.delayed, args.name), args.window, args.bist_power)
        if args.command == "calibrate":
            return calibrate(args.folder, args.points, args.activity, args.random_activity, args.bist_power,
                             args.threshold, args.fit)
        return report(args.folder, args.points, args.activity, [*args.calibration, args.calibration_random],
                      args.bist_power, args.threshold, args.fit, args.worst)
    except (MeasureError, OSError, ValueError, KeyError, ZeroDivisionError) as error:
        print(f"{tag} FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

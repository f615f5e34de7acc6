#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.35
ANNOTATED_LIMIT = 0.95
UNKNOWN_LIMIT = 0.01
RUNS = ("workload", "partial", "idle")


class MeasureError(Exception):
    pass


def figures(log_path):
    values = {}
    for line in Path(log_path).read_text().splitlines():
        match = re.match(r"FIGURE (\S+) (\S+)$", line.strip())
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def window(log_path):
    values = figures(log_path)
    if "power_from_ns" not in values or "power_to_ns" not in values:
        raise MeasureError(f"{log_path}: no power_from_ns and power_to_ns figures")
    start, end = values["power_from_ns"], values["power_to_ns"]
    if end <= start:
        raise MeasureError(f"{log_path}: empty window {start} to {end} ns")
    return round(start * 1000), round(end * 1000)


def unknown_share(saif_path, duration):
    """Share of net time spent unknown, which the simulator leaves out of toggle counts."""
    nets = unknown = 0
    with open(saif_path) as saif:
        for line in saif:
            match = re.match(r"\(\S+ \(T0 \d+\) \(T1 \d+\) \(TX (\d+)\)", line.strip())
            if match:
                nets += 1
                unknown += int(match.group(1))
    if not nets or not duration:
        raise MeasureError(f"{saif_path}: no net records")
    return unknown / (nets * duration)


def bench_failures(log_path, after_ps):
    late = []
    for line in Path(log_path).read_text().splitlines():
        match = re.match(r"BENCH FAIL at ([0-9.]+) ns", line)
        if match and float(match.group(1)) * 1000 >= after_ps:
            late.append(line.strip())
    return late


def activity_duration(saif_path):
    with open(saif_path) as saif:
        head = saif.read(4096)
    scale = re.search(r"\(TIMESCALE (\d+) (\w+)\)", head)
    duration = re.search(r"\(DURATION (\d+)\)", head)
    if not scale or not duration:
        raise MeasureError(f"{saif_path}: no TIMESCALE or DURATION")
    unit = {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[scale.group(2)]
    return int(duration.group(1)) * int(scale.group(1)) * unit


def read_power(report_path):
    text = Path(report_path).read_text()
    power = re.search(r"POWER_JSON_BEGIN\n(.*)\nPOWER_JSON_END", text, re.S)
    annotation = re.search(r"ANNOTATION_BEGIN\n(.*)\nANNOTATION_END", text, re.S)
    if not power or not annotation:
        raise MeasureError(f"{report_path}: no power or annotation section")
    groups = json.loads(power.group(1))
    result = {"groups": groups}
    counts = {}
    for line in annotation.group(1).splitlines():
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            raise MeasureError(f"{report_path}: unread annotation line '{line}'")
        counts[fields[0]] = int(fields[1])
    if "unannotated" not in counts:
        raise MeasureError(f"{report_path}: no count of unannotated pins")
    annotated = sum(count for source, count in counts.items() if source != "unannotated")
    total = annotated + counts["unannotated"]
    result["annotated"] = annotated / total if total else 0.0
    return result


def cell_power_mw(power):
    groups = power["groups"]
    try:
        total = groups["Total"]["total"]
        macro = groups["Macro"]["total"]
        pad = groups["Pad"]["total"]
    except KeyError as missing:
        raise MeasureError(f"power report has no group {missing}")
    return (total - macro - pad) * 1e3, macro * 1e3


def measured_run(folder, name, start, end):
    """Standard-cell power of one netlist run over [start, end] ps, after checking its records."""
    folder = Path(folder)
    notes = []
    gate_log = folder / "gate" / f"{name}.log"
    saif = folder / "gate" / f"{name}.saif"
    report = folder / "power" / f"{name}.txt"
    for path in (gate_log, saif, report):
        if not path.exists():
            raise MeasureError(f"{path} is missing")
    duration = activity_duration(saif)
    if abs(duration - (end - start)) > 0.001 * (end - start):
        raise MeasureError(f"{saif}: {duration:.0f} ps of activity for a window of {end - start} ps")
    late = bench_failures(gate_log, start)
    if late:
        raise MeasureError(f"{gate_log}: bench failed inside the window: {late[0]}")
    if bench_failures(gate_log, 0):
        notes.append(f"{name}: the bench reported failures before the window")
    unknown = unknown_share(saif, duration)
    if unknown > UNKNOWN_LIMIT:
        raise MeasureError(f"{saif}: {100 * unknown:.1f} % of net time in the window is unknown")
    if unknown > 0.001:
        notes.append(f"{name}: {100 * unknown:.1f} % of net time in the window is unknown")
    power = read_power(report)
    if power["annotated"] < ANNOTATED_LIMIT:
        raise MeasureError(f"{report}: {100 * power['annotated']:.1f} % of pins annotated")
    cells, macros = cell_power_mw(power)
    return {"cells_mw": cells, "macros_mw": macros, "power": power, "window_ps": end - start, "notes": notes}


def ratios(folder):
    folder = Path(folder)
    runs = {}
    for name in RUNS:
        rtl_log = folder / "rtl" / f"{name}.log"
        gate_log = folder / "gate" / f"{name}.log"
        start, end = window(rtl_log)
        if not gate_log.exists():
            raise MeasureError(f"{gate_log} is missing")
        gate_figures = figures(gate_log)
        if (round(gate_figures.get("power_from_ns", -1) * 1000), round(gate_figures.get("power_to_ns", -1) * 1000)) != (start, end):
            raise MeasureError(f"{gate_log}: the netlist run's window differs from the RTL run's")
        runs[name] = measured_run(folder, name, start, end)
        runs[name]["start"] = start
        runs[name]["end"] = end

    full = runs["workload"]["cells_mw"]
    if full <= 0:
        raise MeasureError("full-load power is not positive")
    limits = {"workload": None, "partial": PARTIAL_LIMIT, "idle": IDLE_LIMIT}
    failed = False
    print(f"{'run':10} {'window (ns)':>22} {'cells (mW)':>11} {'macros (mW)':>12} {'annotated':>10} {'ratio':>7} {'limit':>6}")
    for name in RUNS:
        run = runs[name]
        ratio = run["cells_mw"] / full
        limit = limits[name]
        verdict = ""
        if limit is not None:
            verdict = "PASS" if ratio <= limit else "FAIL"
            failed |= ratio > limit
        span = f"{run['start'] / 1000:.1f}-{run['end'] / 1000:.1f}"
        print(f"{name:10} {span:>22} {run['cells_mw']:11.3f} {run['macros_mw']:12.3f} "
              f"{100 * run['power']['annotated']:9.1f}% {100 * ratio:6.1f}% "
              f"{'' if limit is None else f'{100 * limit:.0f}%':>6} {verdict}")
        for note in run["notes"]:
            print(f"note: {note}")
    print(f"POWER_RATIOS {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


# PIN ACTIVITY
# The simulator records the nets of a flat netlist, and read_saif annotates pins only, so each net's record is
# copied to the instance pins on it.
SAIF_RECORD = re.compile(r"\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\)(?: \(TC \d+\))?(?: \(IG \d+\))?)\)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s{}]+)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_nets(saif_path):
    head = []
    scope = []
    nets = {}
    macros = {}
    stack = []
    for line in Path(saif_path).read_text().splitlines():
        text = line.strip()
        if not stack and not text.startswith("(INSTANCE"):
            head.append(line)
            continue
        if text.startswith("(INSTANCE "):
            stack.append(text.split(None, 1)[1])
            if len(stack) <= 2:
                scope.append(stack[-1])
            else:
                macros[stack[-1]] = []
        elif text == "(NET":
            stack.append("NET")
        elif text == ")":
            if not stack:
                continue
            stack.pop()
        else:
            match = SAIF_RECORD.match(text)
            if not match or not stack or stack[-1] != "NET":
                raise MeasureError(f"{saif_path}: unread line '{text}'")
            if len(stack) == 3:
                nets[re.sub(r"\\(.)", r"\1", match.group(1))] = match.group(2)
            else:
                macros[stack[-2]].append(text)
    if len(scope) != 2 or not nets:
        raise MeasureError(f"{saif_path}: no nets under a scope of two levels")
    return head, scope, nets, macros


def pin_activity(netlist_path, saif_path, out_path):
    head, scope, nets, macros = read_nets(saif_path)
    netlist = Path(netlist_path).read_text()
    body = netlist[netlist.index(";", netlist.index("module ")) + 1:]
    cells = 0
    pins = 0
    missing = set()
    with open(out_path, "w") as out:
        out.write("\n".join(line for line in head if line.strip() != ")") + "\n")
        out.write(f"(INSTANCE {scope[0]}\n(INSTANCE {scope[1]}\n(NET\n")
        for name, record in nets.items():
            out.write(f"({escaped(name)} {record})\n")
        out.write(")\n")
        for match in INSTANCE.finditer(body):
            master, instance, connections = match.groups()
            if master.startswith("fakeram") or master in ("module", "input", "output", "wire", "assign"):
                continue
            entries = []
            for pin, net in CONNECTION.findall(connections):
                record = nets.get(plain(net))
                if record is None:
                    missing.add(plain(net))
                    continue
                entries.append(f"({pin} {record})")
            if entries:
                cells += 1
                pins += len(entries)
                out.write(f"(INSTANCE {escaped(plain(instance))}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
        for name, records in macros.items():
            out.write(f"(INSTANCE {name}\n(NET\n" + "\n".join(records) + "\n)\n)\n")
        out.write(")\n)\n)\n")
    if missing:
        raise MeasureError(f"{len(missing)} nets of the netlist have no activity, such as {sorted(missing)[:3]}")
    print(f"{cells} cells, {pins} pins from {len(nets)} nets")


def main(argv):
    try:
        if len(argv) == 3 and argv[1] == "window":
            start, end = window(argv[2])
            print(start, end)
            return 0
        if len(argv) == 5 and argv[1] == "pins":
            pin_activity(argv[2], argv[3], argv[4])
            return 0
        if len(argv) == 3 and argv[1] == "ratios":
            return ratios(argv[2])
    except (MeasureError, OSError, ValueError, json.JSONDecodeError) as error:
        print(f"POWER_RATIOS FAIL: {error}", file=sys.stdout if argv[1] == "ratios" else sys.stderr)
        return 1
    print("usage: power_ratios.py window RTL_LOG | ratios MEASURE_FOLDER", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))

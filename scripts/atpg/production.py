#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import atpg  # noqa: E402
import frames  # noqa: E402
import netmodel  # noqa: E402

SHIFT_NS = 10.0
PERIOD_NS = {"core_clk": 1.25, "reg_clk": 5.0}
UNTESTABLE = [key for key, _, untestable, _, _ in atpg.CLASSES if untestable]


# PATTERN FILES
def read_pattern_file(path, kind):
    # Returns the header lines, the inputs and flops sections, and per pattern (clock, inputs, load, text)
    header, sections, patterns = [], {}, []
    held = None
    lines = Path(path).read_text().splitlines()
    position = 0
    while position < len(lines):
        line = lines[position]
        fields = line.split()
        position += 1
        if not fields or fields[0].startswith("#"):
            header.append(line)
            continue
        if fields[0] == "pattern":
            position -= 1
            break
        header.append(line)
        if fields[0] == "held":
            held = dict(zip(fields[1::2], (int(v) for v in fields[2::2])))
        elif fields[0] in ("inputs", "outputs", "flops") and len(fields) == 2:
            count = int(fields[1])
            sections[fields[0]] = [name.strip() for name in lines[position:position + count]]
            header += lines[position:position + count]
            position += count
        else:
            sys.exit(f"production: FAIL unparsed header line of {path}: {line[:80]}")
    if held is None or len(sections) != 3:
        sys.exit(f"production: FAIL {path} has no held line or lacks a section")
    procedure = "launch_capture" if kind == "transition" else "capture"
    current = None
    for line in lines[position:]:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "pattern":
            if len(fields) != 4 or fields[2] != procedure or fields[3] not in netmodel.CLOCKS:
                sys.exit(f"production: FAIL {path}: pattern line '{line.strip()}' is not a {procedure} pattern")
            current = {"clock": fields[3], "lines": []}
            patterns.append(current)
        elif current is not None and fields[0] in ("inputs", "load", "outputs", "unload") and len(fields) <= 2:
            current[fields[0]] = fields[1] if len(fields) == 2 else ""
            current["lines"].append(line)
        else:
            sys.exit(f"production: FAIL unparsed line of {path}: {line.strip()[:80]}")
    for number, pattern in enumerate(patterns):
        if len(pattern.get("inputs", "")) != len(sections["inputs"]) or \
                len(pattern.get("load", "")) != len(sections["flops"]):
            sys.exit(f"production: FAIL pattern {number} of {path} is incomplete")
    return header, held, sections, patterns


def model_strings(builder, nodes, sections, patterns, path):
    # Patterns as strings over the given model inputs: ports by name, flops by their state, clocks by the heading
    names = builder.model.names
    flop_of = {node: name for name, node in builder.flop_state.items()}
    select_of = {node: clock for clock, node in builder.capture_select.items()}
    input_column = {name: k for k, name in enumerate(sections["inputs"])}
    flop_column = {name: k for k, name in enumerate(sections["flops"])}
    columns = []
    for node in nodes:
        if node in select_of:
            columns.append(("clock", select_of[node]))
        elif node in flop_of:
            if flop_of[node] not in flop_column:
                sys.exit(f"production: FAIL {path} does not load {flop_of[node]}")
            columns.append(("load", flop_column[flop_of[node]]))
        else:
            if names[node] not in input_column:
                sys.exit(f"production: FAIL {path} does not set the input {names[node]}")
            columns.append(("inputs", input_column[names[node]]))
    result = []
    for pattern in patterns:
        bits = []
        for kind, column in columns:
            if kind == "clock":
                bits.append("1" if pattern["clock"] == column else "0")
            else:
                bits.append(pattern[kind][column])
        result.append("".join(bits))
    return result


def check_transition_held(held, path):
    wanted = dict(frames.HELD)
    wrong = {pin: held.get(pin) for pin, value in wanted.items() if held.get(pin) != value}
    if wrong:
        sys.exit(f"production: FAIL {path} holds {wrong}, where every transition pattern must hold {wanted}")


# FAULT SIMULATION
def faultsim(args, log, *arguments):
    with open(log, "a") as handle:
        result = subprocess.run([str(a) for a in (args.faultsim,) + arguments], stdout=handle, stderr=handle)
    if result.returncode != 0:
        sys.exit(f"production: FAIL faultsim {arguments[0]} exited {result.returncode}, see {log}")


def numbers(path):
    return [int(v) for v in Path(path).read_text().split()]


def write_lines(path, lines):
    Path(path).write_text("".join(line + "\n" for line in lines))


# MAIN
def main():
    if os.environ.get("PYTHONHASHSEED") != "0":
        os.environ["PYTHONHASHSEED"] = "0"
        os.execv(sys.executable, [sys.executable] + sys.argv)
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--scan", required=True, help="chain description from scan_chains.py --scan")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--faultsim", required=True)
    parser.add_argument("--stuck", required=True, type=Path, help="folder of the stuck-at run")
    parser.add_argument("--transition", required=True, type=Path, help="transition pattern file")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--topup-limit", type=int, help="keep at most this many top-up patterns")
    args = parser.parse_args()
    started = time.time()
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    log = out / "faultsim.log"
    log.write_text("")
    os.environ["ATPG_THREADS"] = str(args.threads)

    # INPUTS
    stuck_pat = args.stuck / "diorite_mld.pat"
    transition_header, held, transition_sections, transition_patterns = read_pattern_file(args.transition,
                                                                                          "transition")
    check_transition_held(held, args.transition)
    stuck_header, _, stuck_sections, stuck_patterns = read_pattern_file(stuck_pat, "stuck_at")
    reference = re.search(r"^test coverage\s+([\d.]+) %", (args.stuck / "coverage.txt").read_text(), re.M)
    if not reference:
        sys.exit(f"production: FAIL no test coverage line in {args.stuck / 'coverage.txt'}")
    reference = float(reference.group(1))

    builder = netmodel.Builder(args.netlist, args.liberty, args.scan)
    builder.build()
    faults, union = atpg.fault_list(builder)
    lines = [line.split() for line in (args.stuck / "faults.txt").read_text().splitlines()
             if not line.startswith("#")]
    if len(lines) != len(faults):
        sys.exit(f"production: FAIL {args.stuck / 'faults.txt'} lists {len(lines)} faults, the netlist {len(faults)}")
    stuck_class = {}
    for fields, (name, label, value, site) in zip(lines, faults):
        if len(fields) != 6 or fields[:3] != [name or ".", label, str(value)]:
            sys.exit(f"production: FAIL {args.stuck / 'faults.txt'} does not match the fault list at "
                     f"{' '.join(fields[:3])}")
        representative = union.find(site)
        if stuck_class.setdefault(representative, fields[3]) != fields[3]:
            sys.exit(f"production: FAIL two classes for one collapsed fault at {name} {label} {value}")
    candidates = [r for r in sorted(stuck_class, key=str)
                  if stuck_class[r] in ("detected", "aborted", "undetected") and r[0] == "node"]
    print(f"production: {len(stuck_class)} collapsed stuck-at faults, {len(candidates)} to grade, "
          f"{len(transition_patterns)} transition and {len(stuck_patterns)} stuck-at patterns", flush=True)

    # GRADING ON THE TRANSITION PATTERNS
    # Each fault is present in both frames, from the loaded state through the launch and the capture pulse, and
    # is credited where a flop's unload after the capture differs from the good machine's known value.
    tf = frames.TwoFrames(builder)
    two_frame = out / "model_two_frames.txt"
    tf.write(two_frame, [(tf.map2[r[1]], r[2]) for r in candidates], second=[r[1] for r in candidates])
    path = out / "transition_patterns.txt"
    write_lines(path, model_strings(builder, tf.inputs, transition_sections, transition_patterns, args.transition))
    faultsim(args, log, "grade", two_frame, path, "-", out / "status_transition.txt", out / "counts.txt", 0)
    credited = numbers(out / "status_transition.txt")
    del tf

    # TOP-UP FROM THE STUCK-AT SET
    # The faults left are graded on the stuck-at patterns in their order, the patterns that detect one are kept,
    # and a reverse-order pass over those drops the ones that later kept patterns make redundant.
    left = [r for r, first in zip(candidates, credited) if first < 0]
    one_frame = out / "model_stuck.txt"
    atpg.write_model(one_frame, builder, [(r[1], r[2]) for r in left])
    stuck_strings = model_strings(builder, builder.inputs, stuck_sections, stuck_patterns, stuck_pat)
    write_lines(out / "stuck_patterns.txt", stuck_strings)
    faultsim(args, log, "grade", one_frame, out / "stuck_patterns.txt", "-", out / "status.txt", out / "counts.txt", 0)
    chosen = [k for k, count in enumerate(numbers(out / "counts.txt")) if count > 0]
    write_lines(out / "reverse.txt", [stuck_strings[k] for k in reversed(chosen)])
    faultsim(args, log, "grade", one_frame, out / "reverse.txt", "-", out / "status.txt", out / "counts.txt", 0)
    chosen = sorted(k for k, count in zip(reversed(chosen), numbers(out / "counts.txt")) if count > 0)
    if args.topup_limit is not None:
        chosen = chosen[:args.topup_limit]
    write_lines(out / "topup_patterns.txt", [stuck_strings[k] for k in chosen])
    faultsim(args, log, "grade", one_frame, out / "topup_patterns.txt", "-", out / "status_topup.txt",
             out / "counts.txt", 0)
    topup_first = numbers(out / "status_topup.txt")

    # TOP-UP PATTERN FILE
    topup_path = out / "diorite_mld_topup.pat"
    with open(topup_path, "w") as handle:
        handle.write(f"# Top-up stuck-at patterns of diorite_mld, generated by scripts/atpg/production.py from "
                     f"{stuck_pat}, the patterns of that set\n# that detect a stuck-at fault the transition patterns "
                     f"of {args.transition} leave. Do not edit.\n")
        for line in stuck_header:
            if not line.startswith("#"):
                handle.write(line + "\n")
        for number, k in enumerate(chosen):
            pattern = stuck_patterns[k]
            handle.write(f"pattern {number} capture {pattern['clock']}\n")
            handle.write("".join(line + "\n" for line in pattern["lines"]))

    # COVERAGE
    by = {}
    for r, first in zip(candidates, credited):
        if first >= 0:
            by[r] = "transition"
    for r, first in zip(left, topup_first):
        if first >= 0:
            by[r] = "topup"
    table = Counter()
    for r, cls in stuck_class.items():
        table[(cls, by.get(r, "-"))] += 1
    total = len(stuck_class)
    excluded = sum(n for (cls, _), n in table.items() if cls in atpg.EXCLUDED)
    shift = sum(n for (cls, _), n in table.items() if cls == "shift")
    detected = len(by) + shift
    coverage = 100.0 * detected / (total - excluded)
    fault_coverage = 100.0 * detected / total
    chain = max(c["length"] for c in builder.chains)
    counts = Counter(p["clock"] for p in transition_patterns)
    transition_ns = sum(2 * SHIFT_NS + 2 * PERIOD_NS[p["clock"]] for p in transition_patterns)
    patterns = len(transition_patterns) + len(chosen)
    cycles = (patterns + 1) * (chain + 1)
    total_ns = cycles * SHIFT_NS + len(chosen) * SHIFT_NS + transition_ns

    report = [f"Production test set of diorite_mld, generated by scripts/atpg/production.py from {args.netlist}",
              f"transition patterns {args.transition}, stuck-at run {args.stuck}", "",
              f"{'stuck-at class':<16} {'faults':>8} {'transition':>11} {'top-up':>8} {'left':>8}"]
    for key, *_ in atpg.CLASSES:
        row = [table[(key, "transition")], table[(key, "topup")], table[(key, "-")]]
        report.append(f"{key:<16} {sum(row):>8} {row[0]:>11} {row[1]:>8} {row[2]:>8}")
    report.append(f"{'total':<16} {total:>8} {sum(1 for v in by.values() if v == 'transition'):>11} "
                  f"{sum(1 for v in by.values() if v == 'topup'):>8} {total - len(by):>8}")
    report += ["",
               "A stuck-at fault is credited to the transition set where it is present in both frames, from the "
               "loaded state",
               "through the launch and the capture pulse, and a flop's unload after the capture differs from the "
               "good machine's",
               "known value. Outputs are not compared. The shift class counts as detected by the chain test.",
               "",
               f"detected        {detected}  transition {sum(1 for v in by.values() if v == 'transition')}, "
               f"top-up {sum(1 for v in by.values() if v == 'topup')}, shift {shift}",
               f"excluded        {excluded}  {', '.join(atpg.EXCLUDED)}",
               f"test coverage   {coverage:.2f} %  detected / (total - {' - '.join(atpg.EXCLUDED)})",
               f"fault coverage  {fault_coverage:.2f} %  detected / total",
               f"stuck-at run    {reference:.2f} %  test coverage of {len(stuck_patterns)} stuck-at patterns",
               f"patterns        {patterns}  transition {len(transition_patterns)} ({counts['core_clk']} core_clk, "
               f"{counts['reg_clk']} reg_clk), top-up stuck-at {len(chosen)}",
               f"tester time     {total_ns / 1e6:.3f} ms at 100 MHz shift",
               f"                ({patterns} + 1) x ({chain} + 1) shift cycles of load_unload, "
               f"{len(chosen)} capture cycles, and per",
               "                transition pattern two shift cycles and two pulses at the functional period",
               f"times           total {time.time() - started:.0f} s"]
    (out / "coverage.txt").write_text("\n".join(report) + "\n")
    print(f"production: stuck-at test coverage {coverage:.2f} % (stuck-at run {reference:.2f} %), "
          f"{patterns} patterns ({len(transition_patterns)} transition, {len(chosen)} top-up), "
          f"tester time {total_ns / 1e6:.3f} ms, {time.time() - started:.0f} s", flush=True)
    if round(coverage, 2) < round(reference, 2):
        sys.exit(f"production: FAIL stuck-at test coverage {coverage:.2f} % is below the stuck-at run's "
                 f"{reference:.2f} %")


if __name__ == "__main__":
    main()

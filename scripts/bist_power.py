#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_ratios import MeasureError, measured_run, window  # noqa: E402

CORE_PERIOD_PS = 1250
ACCESS_PJ = {"fakeram_256x128": 5.0, "fakeram_256x64": 3.1}
MACROS = {
    "u_tone_bank0": "fakeram_256x128",
    "u_tone_bank1": "fakeram_256x128",
    "u_metric_qpsk_bank0": "fakeram_256x128",
    "u_metric_qpsk_bank1": "fakeram_256x128",
    "u_metric_16qam_bank0": "fakeram_256x128",
    "u_metric_16qam_bank1": "fakeram_256x128",
    "u_metric_64qam_bank0": "fakeram_256x128",
    "u_metric_64qam_bank1": "fakeram_256x128",
    "u_llh_bank0": "fakeram_256x64",
    "u_llh_bank1": "fakeram_256x64",
}
SESSIONS = {
    1: ("u_tone_bank0", "u_tone_bank1", "u_llh_bank0", "u_llh_bank1"),
    2: ("u_metric_qpsk_bank0", "u_metric_16qam_bank0", "u_metric_64qam_bank0"),
    3: ("u_metric_qpsk_bank1", "u_metric_16qam_bank1", "u_metric_64qam_bank1"),
}
BENCH = "diorite_mld_tb"
CLOCK = f"{BENCH}.core_clk"
ACTIVE = f"{BENCH}.dut.u_mbist.active"
SESSION = f"{BENCH}.dut.u_mbist.session_now"


# SESSION WINDOWS
# A session's window is the run of core clock edges at which the BIST engine is active on that session. Its accesses
# are the edges inside it at which each macro's ce_in is high, sampled before the edge's own updates.
def read_dump(vcd_path):
    wanted = {CLOCK: "clock", ACTIVE: "active", SESSION: "session"}
    for macro in MACROS:
        wanted[f"{BENCH}.dut.{macro}.u_macro.ce_in"] = macro
    codes = {}
    scope = []
    with open(vcd_path) as vcd:
        for line in vcd:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var":
                name = ".".join(scope + [fields[4]])
                if name in wanted:
                    codes.setdefault(fields[3], []).append(wanted[name])
            elif fields[0] == "$enddefinitions":
                break
        found = {role for roles in codes.values() for role in roles}
        absent = set(wanted.values()) - found
        if absent:
            raise MeasureError(f"{vcd_path}: no signal for {sorted(absent)}")

        values = {role: "x" for role in wanted.values()}
        pending = []
        edges = []
        time = 0
        for line in vcd:
            if line[0] == "#":
                edges.extend(settle(values, pending, time))
                pending = []
                time = int(line[1:])
                continue
            if line[0] == "b":
                value, code = line[1:].split()
            elif line[0] in "01xzXZ":
                value, code = line[0], line[1:].strip()
            else:
                continue
            for role in codes.get(code, ()):
                pending.append((role, value))
        edges.extend(settle(values, pending, time))
    return edges


def settle(values, pending, time):
    edges = []
    rising = values["clock"] == "0" and any(role == "clock" and value == "1" for role, value in pending)
    if rising:
        edges.append((time, dict(values)))
    for role, value in pending:
        values[role] = value
    return edges


def sessions(vcd_path):
    edges = read_dump(vcd_path)
    runs = {}
    for time, state in edges:
        if state["active"] != "1" or "x" in state["session"]:
            continue
        session = int(state["session"], 2)
        if session not in SESSIONS:
            raise MeasureError(f"session {session} active at {time} ps")
        spans = runs.setdefault(session, [])
        if spans and spans[-1]["last"] == time - CORE_PERIOD_PS:
            spans[-1]["last"] = time
        else:
            spans.append({"first": time, "last": time})
    lines = []
    for session, macros in SESSIONS.items():
        if session not in runs:
            raise MeasureError(f"{vcd_path}: session {session} never ran")
        span = runs[session][-1]
        start, end = span["first"], span["last"] + CORE_PERIOD_PS
        counts = {macro: 0 for macro in MACROS}
        for time, state in edges:
            if start <= time < end:
                for macro in MACROS:
                    counts[macro] += state[macro] == "1"
        idle = [macro for macro in MACROS if macro not in macros and counts[macro]]
        silent = [macro for macro in macros if not counts[macro]]
        if idle or silent:
            raise MeasureError(f"session {session}: accesses outside its macros {idle} or none at {silent}")
        accesses = " ".join(f"{macro}={counts[macro]}" for macro in MACROS)
        lines.append(f"session {session} from_ps {start} to_ps {end} runs {len(runs[session])} {accesses}")
    return lines


# Netlist runs of the BIST test drift by some cycles against the RTL run and against each other, so each session's
# netlist run records the middle of its window only, where every cycle of the session is an access.
def inner_window(span):
    margin = (span["end"] - span["start"]) // (10 * CORE_PERIOD_PS) * CORE_PERIOD_PS
    return span["start"] + margin, span["end"] - margin


def read_sessions(path):
    result = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 8 + len(MACROS) or fields[0] != "session":
            raise MeasureError(f"{path}: unread line '{line}'")
        counts = dict(field.split("=") for field in fields[8:])
        result[int(fields[1])] = {
            "start": int(fields[3]),
            "end": int(fields[5]),
            "accesses": {macro: int(count) for macro, count in counts.items()},
        }
    if sorted(result) != sorted(SESSIONS):
        raise MeasureError(f"{path}: sessions {sorted(result)}")
    return result


# ACCESS COUNTS FROM NETLIST ACTIVITY
def enable_time(saif_path):
    """Time that each macro's ce_in is high, and its unknown time, from the simulator's record."""
    high = {}
    current = None
    for line in Path(saif_path).read_text().splitlines():
        text = line.strip()
        match = re.match(r"\(INSTANCE (\S+)\\\.u_macro$", text)
        if match:
            current = match.group(1)
            continue
        match = re.match(r"\(ce_in \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)", text)
        if match and current:
            high[current] = (int(match.group(2)), int(match.group(3)))
            current = None
    if sorted(high) != sorted(MACROS):
        raise MeasureError(f"{saif_path}: ce_in found for {sorted(high)}")
    return high


def netlist_accesses(folder, name):
    counts = {}
    for macro, (high, unknown) in enable_time(Path(folder) / "gate" / f"{name}.saif").items():
        if unknown:
            raise MeasureError(f"{name}: ce_in of {macro} unknown for {unknown} ps")
        counts[macro] = round(high / CORE_PERIOD_PS)
    return counts


def access_power_mw(counts, window_ps):
    energy = sum(count * ACCESS_PJ[MACROS[macro]] for macro, count in counts.items())
    return energy / (window_ps / 1000.0)


def compare(folder):
    folder = Path(folder)
    start, end = window(folder / "rtl" / "workload.log")
    full = measured_run(folder, "workload", start, end)
    full_accesses = netlist_accesses(folder, "workload")
    full_sram = access_power_mw(full_accesses, end - start)
    full_total = full["cells_mw"] + full_sram

    plan = read_sessions(folder / "bist" / "sessions.txt")
    rows = [("full load", end - start, sum(full_accesses.values()), full["cells_mw"], full_sram, full_total, "")]
    failed = False
    notes = list(full["notes"])
    for session in sorted(plan):
        name = f"bist{session}"
        span = plan[session]
        start, end = inner_window(span)
        run = measured_run(folder, name, start, end)
        counts = netlist_accesses(folder, name)
        cycles = (end - start) // CORE_PERIOD_PS
        for macro, count in counts.items():
            expected = cycles if macro in SESSIONS[session] else 0
            if abs(count - expected) > 1:
                raise MeasureError(f"session {session}: {macro} has {count} accesses in {cycles} cycles of the "
                                   f"netlist run, expected {expected}")
        rtl_accesses = sum(span["accesses"].values())
        sram = access_power_mw(counts, end - start)
        total = run["cells_mw"] + sram
        verdict = "PASS" if total <= full_total else "FAIL"
        failed |= total > full_total
        rows.append((f"session {session}", end - start, rtl_accesses, run["cells_mw"], sram, total, verdict))
        notes.extend(run["notes"])

    print(f"{'run':10} {'window (ns)':>12} {'accesses':>9} {'cells (mW)':>11} {'SRAM (mW)':>10} {'total (mW)':>11}")
    print("note: a session's accesses are those of its whole RTL run, its power that of the middle 80 % of it")
    for label, span, accesses, cells, sram, total, verdict in rows:
        print(f"{label:10} {span / 1000:12.1f} {accesses:9d} {cells:11.3f} {sram:10.3f} {total:11.3f} {verdict}")
    print("note: SRAM power is an estimate at 5.0 pJ per 256x128 and 3.1 pJ per 256x64 access")
    for note in notes:
        print(f"note: {note}")
    print(f"BIST_POWER {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main(argv):
    try:
        if len(argv) == 3 and argv[1] == "sessions":
            print("\n".join(sessions(argv[2])))
            return 0
        if len(argv) == 4 and argv[1] == "window":
            print(*inner_window(read_sessions(argv[2])[int(argv[3])]))
            return 0
        if len(argv) == 3 and argv[1] == "compare":
            return compare(argv[2])
    except (MeasureError, OSError, ValueError, KeyError) as error:
        print(f"BIST_POWER FAIL: {error}", file=sys.stdout if argv[1] == "compare" else sys.stderr)
        return 1
    print("usage: bist_power.py sessions VCD | window SESSIONS N | compare MEASURE_FOLDER", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))

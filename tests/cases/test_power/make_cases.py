#!/usr/bin/env python3
import argparse
import json
import shutil
from pathlib import Path

MACROS = ("u_tone_bank0", "u_tone_bank1", "u_metric_qpsk_bank0", "u_metric_qpsk_bank1", "u_metric_16qam_bank0",
          "u_metric_16qam_bank1", "u_metric_64qam_bank0", "u_metric_64qam_bank1", "u_llh_bank0", "u_llh_bank1")
SHIFT_PS = (10_000, 7_290_000)
CAPTURE_PS = (7_299_990, 7_301_240)
MACRO_W = 3.0e-3
CELL_LEAKAGE_W = 1.4e-4

# Each point is (pattern, fill, capture WSA, shift WSA). The powers follow a line with small offsets, so that both fits
# hold and the random-fill points lie above the 28.631 mW limit in capture.
CALIBRATION = [(11, "low", 5600.0, 3400.0), (4, "low", 5400.0, 3100.0), (30, "low", 5200.0, 3000.0),
               (7, "low", 5000.0, 2900.0), (19, "low", 4100.0, 3900.0), (25, "low", 3900.0, 3800.0),
               (11, "random", 21000.0, 19000.0), (19, "random", 19500.0, 20500.0)]
OFFSETS = [0.10, -0.05, 0.02, -0.08, 0.04, -0.03, 0.06, -0.06]
FINAL = [(5, 5300.0, 3300.0), (12, 5100.0, 3200.0), (21, 4900.0, 3000.0), (2, 4800.0, 2900.0),
         (17, 3900.0, 3700.0), (26, 3700.0, 3600.0)]
CASES = {
    "calibrate": {
        "base": "consistent points that the calibration must pass",
        "cut_report": "the power report of one point ends before its power section closes",
        "few_points": "three points only",
        "negative_slope": "capture power falls as the activity rises",
        "scattered": "capture power spans 8 mW with no relation to the activity",
        "flat_near_limit": "shift power flat at 28.2 to 28.5 mW, so that its spread reaches full load",
        "sram_access": "a macro chip enable is high for two shift cycles of one window",
        "short_window": "one activity record is shorter than its window",
        "ended_early": "one window run ended 100 ps before the end of its window",
        "no_random_table": "random-fill points without the table of the random-fill run",
        "no_bist_result": "the BIST power report has no passing result",
    },
    "report": {
        "base": "the final set of the base calibration, every pattern inside the limits",
        "over_limit": "a measured pattern of the final set draws more than full load in capture",
        "over_threshold": "a pattern of the final set has a capture activity above the threshold",
    },
    "windows": {
        "base": "a bench log that passed, with the pattern's window line",
        "failed": "the bench reported mismatches",
        "no_window": "the window line of the pattern is missing",
        "slow_pulses": "launch and capture 2.5 ns apart, the period of neither domain",
    },
    "drop": {
        "base": "a small grid result inside the limit",
        "over_limit": "the worst pin drops 30 mV, 4.3 % of the supply",
        "cut_table": "the voltage table of VSS ends after a few rows",
        "lost_instances": "the power was set on fewer instances than the design has",
    },
}


def capture_power(capture_wsa):
    return 1.2 + 1.3e-3 * capture_wsa


def shift_power(shift_wsa):
    return 2.0 + 4.0e-4 * shift_wsa


# ONE MEASURED POINT
def write_saif(path, duration, enable_high=0):
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", '(PROGRAM_NAME "case")',
             "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {duration})", "(INSTANCE stil_test_tb", "(INSTANCE dut",
             "(NET", f"(net_a (T0 {duration // 2}) (T1 {duration - duration // 2}) (TX 0) (TC 8))",
             f"(net_b (T0 {duration}) (T1 0) (TX 0) (TC 0))", ")"]
    for index, macro in enumerate(MACROS):
        high = enable_high if index == 0 else 0
        lines += [f"(INSTANCE {macro}\\.u_macro", "(NET", f"(ce_in (T0 {duration - high}) (T1 {high}) (TX 0) (TC 0))",
                  ")", ")"]
    lines += [")", ")", ")"]
    path.write_text("\n".join(lines) + "\n")


def write_report(path, cells_mw):
    cells = cells_mw / 1e3
    dynamic = cells - CELL_LEAKAGE_W
    groups = {
        "Sequential": split(0.3 * dynamic, 0.5 * CELL_LEAKAGE_W),
        "Combinational": split(0.5 * dynamic, 0.4 * CELL_LEAKAGE_W),
        "Clock": split(0.2 * dynamic, 0.1 * CELL_LEAKAGE_W),
        "Macro": split(0.5 * MACRO_W, 0.5 * MACRO_W),
        "Pad": split(0.0, 0.0),
    }
    groups["Total"] = {key: sum(group[key] for group in groups.values()) for key in groups["Pad"]}
    path.write_text("database case.odb\nactivity case.saif\nANNOTATION_BEGIN\nsaif        1000\nunannotated 0\n"
                    "ANNOTATION_END\nPOWER_JSON_BEGIN\n" + json.dumps(groups, indent=2) + "\nPOWER_JSON_END\n")


def split(dynamic, leakage):
    return {"internal": dynamic / 2, "switching": dynamic / 2, "leakage": leakage, "total": dynamic + leakage}


def write_point(folder, pattern, fill, capture_mw, shift_mw):
    name = f"p{pattern}_{fill}"
    (folder / "gate" / f"{name}.windows").write_text(
        f"shift {SHIFT_PS[0]} {SHIFT_PS[1]}\ncapture {CAPTURE_PS[0]} {CAPTURE_PS[1]}\ndomain core_clk\n")
    for phase, (start, end), power in (("shift", SHIFT_PS, shift_mw), ("capture", CAPTURE_PS, capture_mw)):
        (folder / "gate" / f"{name}_{phase}.log").write_text(f"WINDOW END at {end / 1000:.3f} ns\n")
        write_saif(folder / "gate" / f"{name}_{phase}.saif", end - start)
        write_report(folder / "power" / f"{name}_{phase}.txt", power)


def write_activity(path, rows):
    lines = ["pattern,domain,capture_wsa,shift_wsa,capture_wsa_random,shift_wsa_random"]
    lines += [f"{pattern},core_clk,{capture:.1f},{shift:.1f},{4 * capture:.1f},{6 * shift:.1f}"
              for pattern, capture, shift in sorted(rows)]
    path.write_text("\n".join(lines) + "\n")


def write_bist(path, passed=True):
    path.write_text("run         window (ns)  accesses  cells (mW)  SRAM (mW)  total (mW)\n"
                    "full load       12500.0      8023      25.906      2.725      28.631 \n"
                    "session 1        2565.0     10240       4.681     12.960      17.641 PASS\n"
                    + ("BIST_POWER PASS\n" if passed else "BIST_POWER FAIL: no sessions\n"))


# CALIBRATION FOLDERS
def calibration(folder, case):
    folder.mkdir(parents=True)
    (folder / "gate").mkdir()
    (folder / "power").mkdir()
    points = CALIBRATION[:3] if case == "few_points" else CALIBRATION
    for (pattern, fill, capture_wsa, shift_wsa), offset in zip(points, OFFSETS):
        capture_mw = capture_power(capture_wsa) + offset
        if case == "negative_slope":
            capture_mw = 40.0 - 1.2e-3 * capture_wsa + offset
        elif case == "scattered":
            capture_mw = 12.0 + 8.0 * ((pattern * 7) % 5) / 4
        shift_mw = shift_power(shift_wsa) - offset
        if case == "flat_near_limit":
            shift_mw = 28.2 + 0.3 * ((pattern * 7) % 5) / 4
        write_point(folder, pattern, fill, capture_mw, shift_mw)
    # The random-fill run's own table gives its random-fill points their activity.
    chosen = {pattern: (capture, shift) for pattern, fill, capture, shift in CALIBRATION if fill == "low"}
    write_activity(folder / "activity.csv",
                   [(pattern, *chosen.get(pattern, (1500.0 + 10 * pattern, 1200.0 + 10 * pattern)))
                    for pattern in sorted(set(chosen) | set(range(0, 32, 3)))])
    randoms = {pattern: (capture, shift) for pattern, fill, capture, shift in CALIBRATION if fill == "random"}
    if case != "no_random_table":
        write_activity(folder / "random_activity.csv",
                       [(pattern, *randoms.get(pattern, (15000.0 + 10 * pattern, 14000.0 + 10 * pattern)))
                        for pattern in sorted(set(randoms) | set(range(0, 32, 4)))])
    (folder / "points.txt").write_text("".join(f"{pattern} {fill}\n" for pattern, fill, _, _ in points))
    write_bist(folder / "bist_power.txt", passed=case != "no_bist_result")
    name = "p4_low_capture"
    if case == "cut_report":
        report = folder / "power" / f"{name}.txt"
        report.write_text(report.read_text().split('"Total"')[0])
    elif case == "sram_access":
        write_saif(folder / "gate" / "p19_low_shift.saif", SHIFT_PS[1] - SHIFT_PS[0], enable_high=20_000)
    elif case == "short_window":
        write_saif(folder / "gate" / f"{name}.saif", CAPTURE_PS[1] - CAPTURE_PS[0] - 30)
    elif case == "ended_early":
        (folder / "gate" / "p30_low_shift.log").write_text(f"WINDOW END at {(SHIFT_PS[1] - 100) / 1000:.3f} ns\n")


def final_set(folder, case):
    folder.mkdir(parents=True)
    (folder / "gate").mkdir()
    (folder / "power").mkdir()
    rows = list(FINAL) + [(pattern, 1200.0 + 10 * pattern, 1100.0 + 10 * pattern)
                          for pattern in range(0, 30) if pattern not in {row[0] for row in FINAL}]
    if case == "over_threshold":
        rows = [(pattern, 26000.0 if pattern == 8 else capture, shift) for pattern, capture, shift in rows]
    for index, (pattern, capture_wsa, shift_wsa) in enumerate(FINAL):
        capture_mw = capture_power(capture_wsa) + OFFSETS[index]
        if case == "over_limit" and index == 0:
            capture_mw = 29.5
        write_point(folder, pattern, "low", capture_mw, shift_power(shift_wsa))
    write_activity(folder / "activity.csv", rows)
    (folder / "points.txt").write_text("".join(f"{pattern} low\n" for pattern, _, _ in FINAL))
    write_bist(folder / "bist_power.txt")


# BENCH LOGS
def windows(folder, case):
    folder.mkdir(parents=True)
    lines = ["stil test: 2 patterns, 728 shift cycles, 290 inputs, 0 outputs"]
    capture = "14602.500" if case == "slow_pulses" else "14601.250"
    if case != "no_window":
        lines.append(f"STIL WINDOW pattern 6: shift 7300.000 to 14580.000 ns, launch 14600.000 ns, capture {capture} ns")
    lines.append("STIL TEST FAIL: 3 mismatches in 23292 compared bits, 1 patterns failing" if case == "failed"
                 else "STIL TEST PASS: 2 patterns, 23292 bits compared")
    (folder / "bench.log").write_text("\n".join(lines) + "\n")


# GRID RESULTS
def drop(folder, case):
    folder.mkdir(parents=True)
    instances = 40
    (folder / "source.txt").write_text("report case.cells.txt\n")
    for net in ("VDD", "VSS"):
        worst = 0.030 if case == "over_limit" and net == "VDD" else 0.0042
        rows = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        for index in range(instances):
            drop_v = worst * (index + 1) / instances
            volts = 0.70 - drop_v if net == "VDD" else drop_v
            rows.append(f"cell_{index},{net},M1,{2.0 * index:.4f},{1.08 * index:.4f},{volts:.6f}")
        if case == "cut_table" and net == "VSS":
            rows = rows[:6]
        (folder / f"{net}.voltage.csv").write_text("\n".join(rows) + "\n")
        set_count = instances - 3 if case == "lost_instances" else instances
        (folder / f"{net}.log").write_text(
            f"DROP_POWER instances {set_count} of {instances} total_w 0.0125 scale 1.25\n"
            "########## IR report #################\n"
            f"Net              : {net}\n"
            "Total power      : 1.25e-02 W\n"
            f"Supply voltage   : {'7.00e-01' if net == 'VDD' else '0.00e+00'} V\n"
            f"Worstcase IR drop: {worst:.2e} V\n"
            "######################################\n"
            f"DROP_DONE {net}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    shutil.rmtree(args.out, ignore_errors=True)
    writers = {"calibrate": calibration, "report": final_set, "windows": windows, "drop": drop}
    for group, cases in CASES.items():
        for case, reason in cases.items():
            writers[group](args.out / group / case, case)
            (args.out / group / case / "reason.txt").write_text(reason + "\n")
    print(f"make_cases: {sum(len(cases) for cases in CASES.values())} cases in {args.out}")


if __name__ == "__main__":
    main()

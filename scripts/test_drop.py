#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_cells import HEADER, ROW  # noqa: E402
from power_ratios import MeasureError  # noqa: E402

RAILS = ("VDD", "VSS")
STRAP_UM = 1.6                          # M9 strap width, the size of each feed point
ROWS_SHARE = 0.98


# FEED POINTS
def write_sources(config_path, folder, supply):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    try:
        points = config["power"]["sources"]
    except KeyError:
        raise MeasureError(f"{config_path}: no [power] sources") from None
    folder.mkdir(parents=True, exist_ok=True)
    for net, volts in (("VDD", supply), ("VSS", 0.0)):
        if not points.get(net):
            raise MeasureError(f"{config_path}: no sources.{net}")
        lines = []
        for point in points[net]:
            if len(point) != 3 or point[0] != "M9":
                raise MeasureError(f"{config_path}: source {point} of {net} is not an M9 point")
            lines.append(f"{point[1]:.3f}, {point[2]:.3f}, {STRAP_UM}, {volts}")
        (folder / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
        print(f"test_drop: {len(lines)} feed points for {net} at {volts} V")


# INSTANCE POWER
# A cycle recorded over a longer window than the core period keeps its leakage and has its dynamic power taken over
# the core period (stretch = window / core period).
def write_report_powers(report_path, folder, stretch):
    rows = []
    with open(report_path) as handle:
        for number, line in enumerate(handle, 1):
            text = " ".join(line.split())
            if not text or text in HEADER or set(text) <= {"-"}:
                continue
            match = ROW.match(line)
            try:
                if not match:
                    raise ValueError
                internal, switching, leakage, total = (float(match.group(index)) for index in range(1, 5))
            except ValueError:
                raise MeasureError(f"{report_path}:{number}: unread line '{line.rstrip()}'") from None
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9) + 1e-12:
                raise MeasureError(f"{report_path}:{number}: the parts do not add up to the total")
            rows.append((match.group(5).replace("\\", ""), leakage + (internal + switching) * stretch))
    source = f"report {report_path}" + (f", dynamic power stretched {stretch:g} times" if stretch != 1 else "")
    write_powers(rows, folder, source)


# The sign-off's own table gives the Liberty power of each instance. Its macros also take the estimate of the
# limits' [power.macro_mw] table, as the sign-off states in its power notes, so that both analyses carry one load.
def write_table_powers(table_path, limits_path, folder):
    with open(limits_path, "rb") as handle:
        extra = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not extra:
        raise MeasureError(f"{limits_path}: no [power.macro_mw] table")
    rows = []
    lines = Path(table_path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise MeasureError(f"{table_path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            watts = float(fields[5])
        except ValueError:
            raise MeasureError(f"{table_path}:{number}: unread line '{line[:60]}'") from None
        rows.append((fields[0], watts + extra.get(fields[1], 0.0) / 1000.0))
    write_powers(rows, folder, f"table {table_path} with {limits_path} [power.macro_mw]")


def write_powers(rows, folder, source):
    if not rows:
        raise MeasureError(f"{source}: no instances")
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "instances.power", "w") as out:
        for name, watts in rows:
            out.write(f"{name} {watts:.6e}\n")
    (folder / "source.txt").write_text(source + "\n")
    print(f"test_drop: {len(rows)} instances, {sum(watts for _, watts in rows) * 1e3:.3f} mW from {source}")


# RESULTS
REPORT_FIELDS = {
    "total": re.compile(r"^Total power\s*:\s*(\S+) W$"),
    "supply": re.compile(r"^Supply voltage\s*:\s*(\S+) V$"),
    "worst": re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V$"),
}


def read_log(path, net):
    """The figures of the router's report on one rail, and the power that the script set."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error.strerror}") from None
    if f"DROP_DONE {net}" not in text:
        raise MeasureError(f"{path}: the analysis of {net} did not finish")
    values = {}
    for line in text.splitlines():
        for key, pattern in REPORT_FIELDS.items():
            match = pattern.match(line.strip())
            if match:
                values[key] = float(match.group(1))
        match = re.match(r"DROP_POWER instances (\d+) of (\d+) total_w (\S+) scale (\S+)$", line)
        if match:
            values["set"], values["instances"] = int(match.group(1)), int(match.group(2))
            values["set_w"], values["scale"] = float(match.group(3)), float(match.group(4))
    missing = {"total", "supply", "worst", "set"} - set(values)
    if missing:
        raise MeasureError(f"{path}: no {', '.join(sorted(missing))} in the report")
    return values


def worst_pin(path, net, supply, instances):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error.strerror}") from None
    if not lines or not lines[0].startswith("Instance,"):
        raise MeasureError(f"{path} has no header line")
    worst = None
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            if len(fields) != 6:
                raise ValueError
            volts = float(fields[5])
            drop = supply - volts if net == "VDD" else volts
            place = (float(fields[3]), float(fields[4]))
        except ValueError:
            raise MeasureError(f"{path} line {number} does not parse: {line[:60]!r}") from None
        if worst is None or drop > worst[0]:
            worst = (drop, fields[0], place)
    if len(lines) - 1 < ROWS_SHARE * instances:
        raise MeasureError(f"{path} has {len(lines) - 1} rows for {instances} instances, so it is not a full table")
    return worst


def check(folder, label, limit_pct, supply, reference):
    failed = False
    rows = []
    for net in RAILS:
        log = read_log(folder / f"{net}.log", net)
        if log["set"] != log["instances"]:
            raise MeasureError(f"{net}: power set on {log['set']} of {log['instances']} instances")
        if abs(log["total"] - log["set_w"]) > 0.006 * log["set_w"]:
            raise MeasureError(f"{net}: the analysis took {log['total']:.3e} W, the script set {log['set_w']:.3e} W")
        if abs(log["supply"] - (supply if net == "VDD" else 0.0)) > 1e-6:
            raise MeasureError(f"{net}: supply {log['supply']} V in the report")
        drop, instance, place = worst_pin(folder / f"{net}.voltage.csv", net, supply, log["set"])
        if abs(drop - log["worst"]) > 0.006 * log["worst"] + 1e-6:
            raise MeasureError(f"{net}: the table's worst pin drops {drop:.4e} V, the report {log['worst']:.4e} V")
        percent = 100 * drop / supply
        verdict = "PASS" if percent <= limit_pct else "FAIL"
        failed |= percent > limit_pct
        rows.append((net, log, drop, percent, verdict, instance, place))

    scale = rows[0][1]["scale"]
    source = (folder / "source.txt").read_text().strip()
    print(f"case {label}: {rows[0][1]['set_w'] * 1e3:.3f} mW on {rows[0][1]['set']} instances, "
          + (f"{scale:g} times the power of {source}" if scale != 1 else f"the power of {source}"))
    print(f"{'rail':5} {'worst (mV)':>11} {'% of ' + f'{supply:.2f} V':>10} {'limit':>6}  worst pin")
    for net, log, drop, percent, verdict, instance, place in rows:
        print(f"{net:5} {drop * 1e3:11.2f} {percent:10.2f} {limit_pct:5.1f}%  {instance} "
              f"({place[0]:.3f}, {place[1]:.3f}) {verdict}")
    if reference:
        for net, log, drop, percent, verdict, instance, place in rows:
            other = read_log_plain(reference / f"{net}.log")
            print(f"reference {net}: {other * 1e3:.2f} mV ({100 * other / supply:.2f}%) in {reference}, "
                  f"{(drop - other) * 1e3:+.2f} mV here")
    print(f"TEST_DROP {'FAIL' if failed else 'PASS'} {label}")
    return 1 if failed else 0


def read_log_plain(path):
    try:
        for line in Path(path).read_text().splitlines():
            match = REPORT_FIELDS["worst"].match(line.strip())
            if match:
                return float(match.group(1))
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error.strerror}") from None
    raise MeasureError(f"{path}: no worst drop")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sources = commands.add_parser("sources")
    sources.add_argument("config", type=Path)
    sources.add_argument("folder", type=Path)
    sources.add_argument("--supply", type=float, required=True)
    powers = commands.add_parser("powers")
    powers.add_argument("folder", type=Path)
    powers.add_argument("--report", type=Path)
    powers.add_argument("--table", type=Path)
    powers.add_argument("--limits", type=Path)
    powers.add_argument("--stretch", type=float, default=1.0)
    judge = commands.add_parser("check")
    judge.add_argument("folder", type=Path)
    judge.add_argument("--label", required=True)
    judge.add_argument("--limit", type=float, required=True, help="percent of the supply")
    judge.add_argument("--supply", type=float, required=True)
    judge.add_argument("--reference", type=Path, help="a sign-off's ir folder, quoted beside the result")
    args = parser.parse_args()
    try:
        if args.command == "sources":
            write_sources(args.config, args.folder, args.supply)
        elif args.command == "powers":
            if args.report and not args.table:
                write_report_powers(args.report, args.folder, args.stretch)
            elif args.table and args.limits and not args.report:
                write_table_powers(args.table, args.limits, args.folder)
            else:
                parser.error("powers takes --report, or --table with --limits")
        else:
            return check(args.folder, args.label, args.limit, args.supply, args.reference)
    except (MeasureError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"TEST_DROP FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

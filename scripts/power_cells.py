#!/usr/bin/env python3
"""Standard-cell power of each netlist run by part of the design, from per-instance power reports.

Usage: power_cells.py MEASURE_DIR FINAL_DEF RUN...

Each RUN reads MEASURE_DIR/power/RUN.cells.txt (report_power -instances, written beside RUN.txt from the same
activity) and MEASURE_DIR/power/RUN.txt. The parts are the SRAM macros, the SRAM test-register flops, the other cells
inside the SRAM wrappers by cell type, the clock buffers, and the units by instance prefix. The sum of the parts'
standard-cell power must equal the run's own standard-cell power within 0.1 %.
"""
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_ratios import MeasureError, cell_power_mw, read_power  # noqa: E402

ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")
HEADER = ("Internal Switching Leakage Total", "Power Power Power Power (Watts)")
WRAPPER = re.compile(r"^(u_(?:tone|metric_qpsk|metric_16qam|metric_64qam|llh)_bank[01])\.(.*)$")
TOLERANCE = 0.001
SHOWN = 8


def masters(def_path):
    """Instance name to cell master, from the COMPONENTS section of the final DEF."""
    result = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return result
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    result[match.group(1).replace("\\", "")] = match.group(2)
    raise MeasureError(f"{def_path}: no complete COMPONENTS section")


def instance_power(path):
    """(name, total power in W) for every row of one report_power -instances report."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = " ".join(line.split())
            if not text or text in HEADER or set(text) <= {"-"}:
                continue
            match = ROW.match(line)
            if not match:
                raise MeasureError(f"{path}:{number}: unread line '{line.rstrip()}'")
            try:
                internal, switching, leakage, total = (float(match.group(i)) for i in range(1, 5))
            except ValueError:
                raise MeasureError(f"{path}:{number}: unread line '{line.rstrip()}'") from None
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9) + 1e-12:
                raise MeasureError(f"{path}:{number}: the parts do not add up to the total")
            rows.append((match.group(5).replace("\\", ""), total))
    if not rows:
        raise MeasureError(f"{path}: no instance rows")
    return rows


def part(name, master):
    if name.endswith(".u_macro"):
        return "SRAM macros"
    wrapper = WRAPPER.match(name)
    if wrapper:
        if wrapper.group(2).startswith("test_word"):
            return "SRAM test-register flops"
        return "SRAM wrappers: " + re.sub(r"_ASAP7_75t_\w+$", "", master)
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock buffers"
    if "." in name:
        return "unit " + re.sub(r"\[\d+\]$", "[*]", name.split(".")[0])
    return "top level and tool-inserted"


def run_parts(folder, name, cell_master):
    report = folder / "power" / f"{name}.txt"
    cells = folder / "power" / f"{name}.cells.txt"
    for path in (report, cells):
        if not path.exists():
            raise MeasureError(f"{path} is missing")
    parts = Counter()
    for instance, total in instance_power(cells):
        if instance not in cell_master:
            raise MeasureError(f"{cells}: instance {instance} is not in the DEF")
        parts[part(instance, cell_master[instance])] += 1e3 * total
    own_cells, own_macros = cell_power_mw(read_power(report))
    summed = sum(value for key, value in parts.items() if key != "SRAM macros")
    if abs(summed - own_cells) > TOLERANCE * own_cells:
        raise MeasureError(f"{name}: parts sum to {summed:.3f} mW of cells against {own_cells:.3f} mW in {report}")
    return parts, own_cells


def main(argv):
    if len(argv) < 4:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    folder, def_path, names = Path(argv[1]), argv[2], argv[3:]
    try:
        cell_master = masters(def_path)
        results = {name: run_parts(folder, name, cell_master) for name in names}
    except (MeasureError, OSError) as error:
        print(f"POWER_CELLS FAIL: {error}")
        return 1
    keys = Counter()
    for parts, _ in results.values():
        for key, value in parts.items():
            keys[key] = max(keys[key], value)
    wrapper_keys = [key for key, _ in keys.most_common() if key.startswith("SRAM wrappers: ")]
    shown = [key for key, _ in keys.most_common() if not key.startswith("SRAM wrappers: ")]
    shown += wrapper_keys[:SHOWN]
    print("mW by part" + "".join(f"{name:>12}" for name in names))
    for key in shown:
        print(f"{key:44}" + "".join(f"{results[name][0][key]:12.3f}" for name in names))
    rest = wrapper_keys[SHOWN:]
    if rest:
        print(f"{'SRAM wrappers: other cell types':44}"
              + "".join(f"{sum(results[name][0][key] for key in rest):12.3f}" for name in names))
    print(f"{'standard cells, as the run reports them':44}" + "".join(f"{results[name][1]:12.3f}" for name in names))
    print("POWER_CELLS PASS: the parts add up to each run's standard-cell power within 0.1 %")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

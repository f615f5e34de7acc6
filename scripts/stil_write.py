#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent / "atpg"))
from netmodel import read_scan  # noqa: E402

TEST_PINS = ("test_mode", "trst_n", "tck", "tms", "tdi")
RESETS = ("core_rst_n", "reg_rst_n")
STROBE = 0.4  # output strobe, as a share of the period ahead of the clock's rise at one half


class PatternError(Exception):
    pass


def read_header(handle, path):
    # Returns the held pins and the inputs, outputs and flops sections, leaving the handle at the first pattern
    held = None
    sections = {}
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "held":
            held = dict(zip(fields[1::2], (int(v) for v in fields[2::2])))
        elif fields[0] in ("inputs", "outputs", "flops") and len(fields) == 2:
            sections[fields[0]] = [next(handle).strip() for _ in range(int(fields[1]))]
        elif fields[0] == "pattern":
            if held is None or len(sections) != 3:
                raise PatternError(f"{path}: header incomplete before the first pattern")
            return held, sections, fields
        else:
            raise PatternError(f"{path}: unparsed header line: {line.strip()[:80]}")
    raise PatternError(f"{path}: no patterns")


def read_patterns(handle, first, path):
    # Yields (number, procedure, fields) with the lines of each pattern
    heading = first
    pattern = {}
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "pattern":
            yield heading, pattern
            heading, pattern = fields, {}
        elif fields[0] in ("inputs", "load", "outputs", "unload") and len(fields) <= 2:
            pattern[fields[0]] = fields[1] if len(fields) == 2 else ""
        else:
            raise PatternError(f"{path}: unparsed line in pattern {heading[1]}: {line.strip()[:80]}")
    yield heading, pattern


def quoted(name):
    return f'"{name}"'


def group(names):
    return "'" + " + ".join(quoted(n) for n in names) + "'"


def time(value):
    return f"'{value:g}ns'"


class ChainData:
    """Shift order of the chains: load word t enters on shift cycle t, unload word j is strobed on cycle j."""

    def __init__(self, chains, flops):
        flop_index = {name: k for k, name in enumerate(flops)}
        described = [e[2] for c in chains for e in c["elements"] if e[1] == "flop"]
        if sorted(described) != sorted(flop_index):
            raise PatternError("the chain description and the patterns name different flops")
        self.shift = max(c["length"] for c in chains)
        shape = (len(chains), self.shift)
        self.load_columns = numpy.zeros(shape, dtype=numpy.int64)
        self.load_parity = numpy.zeros(shape, dtype=numpy.uint8)
        self.unload_columns = numpy.zeros(shape, dtype=numpy.int64)
        self.unload_parity = numpy.zeros(shape, dtype=bool)
        self.unloaded = numpy.zeros(shape, dtype=bool)
        for row, chain in enumerate(chains):
            # The cell nearest scan_out is loaded first and unloaded first. A shorter chain takes a leading copy
            # of its first load bit, which leaves it through scan_out by the end of the load.
            nearest_out = [e for e in chain["elements"] if e[1] == "flop"][::-1]
            if len(nearest_out) != chain["length"]:
                raise PatternError(f"chain {chain['index']}: {len(nearest_out)} flops, length {chain['length']}")
            pad = self.shift - chain["length"]
            for t in range(self.shift):
                _, _, name, _, load, _ = nearest_out[max(t - pad, 0)]
                self.load_columns[row, t] = flop_index[name]
                self.load_parity[row, t] = load
            for j, (_, _, name, _, _, unload) in enumerate(nearest_out):
                self.unload_columns[row, j] = flop_index[name]
                self.unload_parity[row, j] = unload
                self.unloaded[row, j] = True

    def load_rows(self, bits):
        values = numpy.frombuffer(bits.encode(), dtype=numpy.uint8)[self.load_columns]
        if numpy.any((values != ord("0")) & (values != ord("1"))):
            raise PatternError("load holds a value other than 0 or 1")
        return [r.tobytes().decode() for r in (values ^ self.load_parity)]

    def unload_rows(self, bits):
        values = numpy.frombuffer(bits.encode(), dtype=numpy.uint8)[self.unload_columns]
        if numpy.any((values != ord("0")) & (values != ord("1")) & (values != ord("X"))):
            raise PatternError("unload holds a value other than 0, 1 or X")
        chars = numpy.where((values == ord("1")) ^ self.unload_parity, ord("H"), ord("L")).astype(numpy.uint8)
        chars[(values == ord("X")) | ~self.unloaded] = ord("X")
        return [r.tobytes().decode() for r in chars]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patterns", type=Path, nargs="+", help="pattern files, one pattern block each, in burst order")
    parser.add_argument("--scan", type=Path, required=True, help="chain description")
    parser.add_argument("-o", "--output", type=Path, required=True)
    parser.add_argument("--title", default="scan patterns")
    parser.add_argument("--shift-period", type=float, default=10.0, help="ns")
    parser.add_argument("--period", action="append", default=["core_clk=1.25", "reg_clk=5"],
                        help="functional period of a clock in ns, as CLOCK=NS")
    args = parser.parse_args()
    periods = dict((p.split("=")[0], float(p.split("=")[1])) for p in args.period)

    chains = read_scan(args.scan)
    if not chains:
        sys.exit(f"stil_write: FAIL no chains in {args.scan}")
    clocks = []
    for chain in chains:
        for element in chain["elements"]:
            if element[3] not in clocks:
                clocks.append(element[3])
    if any(c not in periods for c in clocks):
        sys.exit(f"stil_write: FAIL no functional period for the clocks {clocks}")
    scan_in = [c["scan_in"] for c in chains]
    scan_out = [c["scan_out"] for c in chains]

    # HEADERS OF THE SETS
    sets = []
    try:
        for path in args.patterns:
            handle = path.open()
            held, sections, first = read_header(handle, path)
            sets.append({"path": path, "handle": handle, "held": held, "sections": sections, "first": first,
                         "kind": "transition" if first[2] == "launch_capture" else "stuck_at"})
    except (PatternError, OSError, ValueError, StopIteration) as error:
        sys.exit(f"stil_write: FAIL {error}")
    flops = sets[0]["sections"]["flops"]
    outputs = sets[0]["sections"]["outputs"]
    held = {}
    for pattern_set in sets:
        if pattern_set["sections"]["flops"] != flops or pattern_set["sections"]["outputs"] != outputs:
            sys.exit(f"stil_write: FAIL {pattern_set['path']} differs from {sets[0]['path']} in flops or outputs")
        for pin, value in pattern_set["held"].items():
            if pin != "scan_en" and held.setdefault(pin, value) != value:
                sys.exit(f"stil_write: FAIL {pin} is held at both values")
    if any(held.get(pin) is None for pin in TEST_PINS):
        sys.exit(f"stil_write: FAIL the held line lacks a test pin: {sorted(held)}")
    for pin in RESETS:
        held.setdefault(pin, 1)
    try:
        data = ChainData(chains, flops)
    except (PatternError, KeyError) as error:
        sys.exit(f"stil_write: FAIL {error}")
    shift = data.shift

    # SIGNALS AND GROUPS
    # One input group a kind of set, since the transition sets hold the resets in the procedures.
    input_lists = {}
    for pattern_set in sets:
        names = pattern_set["sections"]["inputs"]
        if input_lists.setdefault(pattern_set["kind"], names) != names:
            sys.exit(f"stil_write: FAIL two {pattern_set['kind']} sets with different inputs")
    pi_name = {kind: "pi" if len(input_lists) == 1 else f"pi_{kind}" for kind in input_lists}
    all_data = []
    for names in input_lists.values():
        all_data += [n for n in names if n not in all_data]
    data_inputs = [n for n in all_data if n not in RESETS]
    inputs = list(clocks) + list(TEST_PINS) + ["scan_en"] + list(RESETS) + data_inputs + scan_in
    for pattern_set in sets:
        held_pins = set(clocks) | set(TEST_PINS) | {"scan_en"} | set(scan_in)
        if pattern_set["kind"] == "transition":
            held_pins |= set(RESETS)
        stray = set(pattern_set["sections"]["inputs"]) & held_pins
        if stray:
            sys.exit(f"stil_write: FAIL {pattern_set['path']} drives held pins as inputs: {sorted(stray)}")
    out = args.output.open("w")
    write = out.write
    write("STIL 1.0;\n\nHeader {\n")
    write(f'    Title "diorite_mld {args.title}";\n')
    write(f'    Source "{args.patterns[0]}";\n')
    write(f"    Ann {{* Generated by scripts/stil_write.py from {', '.join(str(p) for p in args.patterns)} "
          f"and {args.scan}. Do not edit. *}}\n")
    write("}\n\nSignals {\n")
    for name in inputs:
        attribute = " { ScanIn; }" if name in scan_in else ";"
        write(f"    {quoted(name)} In{attribute}\n")
    for name in outputs:
        attribute = " { ScanOut; }" if name in scan_out else ";"
        write(f"    {quoted(name)} Out{attribute}\n")
    write("}\n\nSignalGroups {\n")
    write(f"    \"all_inputs\" = {group(inputs)};\n")
    write(f"    \"all_outputs\" = {group(outputs)};\n")
    write(f"    \"clocks\" = {group(clocks)};\n")
    write(f"    \"data_inputs\" = {group(data_inputs)};\n")
    for kind, names in input_lists.items():
        write(f"    {quoted(pi_name[kind])} = {group(names)};\n")
    write(f"    \"po\" = {group(outputs)};\n")
    write(f"    \"si\" = {group(scan_in)} {{ ScanIn; }}\n")
    write(f"    \"so\" = {group(scan_out)} {{ ScanOut; }}\n")
    write("}\n\n")

    # SCAN CHAINS
    # A '!' marks a cell whose value is the complement of the one before it, or of scan_in for the first.
    write("ScanStructures {\n")
    for chain in chains:
        flops_in_order = [e for e in chain["elements"] if e[1] == "flop"]
        chain_clocks = []
        for element in flops_in_order:
            if element[3] not in chain_clocks:
                chain_clocks.append(element[3])
        write(f"    ScanChain \"chain_{chain['index']}\" {{\n")
        write(f"        ScanLength {chain['length']};\n")
        write(f"        ScanIn {quoted(chain['scan_in'])};\n")
        write(f"        ScanOut {quoted(chain['scan_out'])};\n")
        write(f"        ScanInversion {chain['inverting']};\n")
        write(f"        ScanMasterClock {' '.join(quoted(c) for c in chain_clocks)};\n")
        write("        ScanCells")
        parity = 0
        for element in flops_in_order:
            mark = "!" if element[4] != parity else ""
            parity = element[4]
            write(f"\n            {mark}{quoted(element[2])}")
        write(";\n    }\n")
    write("}\n\n")

    # TIMING
    # Inputs change at the start of a period and outputs are strobed ahead of the clocks' rise at one half of it.
    # The clocks fall at the start of the next period, so a pulse lasts half the period.
    kinds = {s["kind"] for s in sets}
    tables = [("shift", args.shift_period)]
    if "transition" in kinds:
        tables += [(f"launch_capture_{clock}", periods[clock]) for clock in clocks]
    write("Timing \"diorite_mld\" {\n")
    for name, period in tables:
        write(f"    WaveformTable {quoted(name)} {{\n")
        write(f"        Period {time(period)};\n")
        write("        Waveforms {\n")
        write("            \"all_inputs\" { 01N { '0ns' D/U/N; } }\n")
        write(f"            \"clocks\" {{ P {{ '0ns' D; {time(period / 2)} U; }} }}\n")
        write(f"            \"all_outputs\" {{ LHX {{ '0ns' X; {time(period * STROBE)} L/H/X; }} }}\n")
        write("        }\n    }\n")
    write("}\n\n")

    burst = "diorite_mld_burst"
    pattern_names = [s["path"].name.split(".")[0] for s in sets]
    if len(set(pattern_names)) != len(pattern_names):
        sys.exit("stil_write: FAIL two pattern files of one name")
    write(f"PatternBurst {quoted(burst)} {{\n    PatList {{\n")
    for name in pattern_names:
        write(f"        {quoted(name)};\n")
    write("    }\n}\n\n")
    write(f"PatternExec {{\n    Timing \"diorite_mld\";\n    PatternBurst {quoted(burst)};\n}}\n\n")

    # PROCEDURES
    def assign(name, value):
        return f"{quoted(name)} = {value};"

    def repeat(count, char):
        return "\\r" + f"{count} {char}"

    def vector(items):
        return "V { " + " ".join(items) + " }"

    test_pins = [assign(p, held[p]) for p in TEST_PINS]
    resets = [assign(r, held[r]) for r in RESETS]

    def clocks_to(pulsed):
        return [assign(c, "P" if c in pulsed else 0) for c in clocks]

    write("Procedures {\n")
    # The resets are deasserted for every shift, whatever a stuck-at capture applied to them.
    write("    \"load_unload\" {\n        W \"shift\";\n")
    settle = test_pins + resets + [assign("scan_en", 1)] + clocks_to(()) + [assign("po", repeat(len(outputs), "X"))]
    write(f"        {vector(settle)}\n")
    shift_vector = [assign("si", repeat(len(scan_in), "#")), assign("so", repeat(len(scan_out), "#"))] + \
        clocks_to(clocks)
    write(f"        Shift {{ {vector(shift_vector)} }}\n")
    write("    }\n")
    if "stuck_at" in kinds:
        width = len(input_lists["stuck_at"])
        for clock in clocks:
            capture = test_pins + [assign("scan_en", 0), assign(pi_name["stuck_at"], repeat(width, "#")),
                                   assign("po", repeat(len(outputs), "#"))] + clocks_to((clock,))
            write(f"    \"capture_{clock}\" {{\n        W \"shift\";\n        {vector(capture)}\n    }}\n")
    if "transition" in kinds:
        width = len(input_lists["transition"])
        for clock in clocks:
            settle = test_pins + resets + [assign("scan_en", 0), assign(pi_name["transition"], repeat(width, "#")),
                                           assign("po", repeat(len(outputs), "X"))] + clocks_to(())
            write(f"    \"launch_capture_{clock}\" {{\n        W \"shift\";\n        {vector(settle)}\n")
            write(f"        W \"launch_capture_{clock}\";\n")
            write(f"        \"launch\": {vector(clocks_to((clock,)))}\n")
            write(f"        \"capture\": {vector(clocks_to((clock,)))}\n")
            write(f"        W \"shift\";\n        {vector(clocks_to(()))}\n    }}\n")
    write("}\n\n")

    setup = test_pins + resets + [assign("scan_en", 1)] + clocks_to(()) + [
        assign("data_inputs", repeat(len(data_inputs), 0)), assign("si", repeat(len(scan_in), 0)),
        assign("po", repeat(len(outputs), "X"))]
    write(f"MacroDefs {{\n    \"test_setup\" {{\n        W \"shift\";\n        {vector(setup)}\n    }}\n}}\n")

    # PATTERNS
    # Each load_unload call unloads the pattern before it, so a pattern's response is in the next call.
    number = 0
    counts = []
    try:
        for pattern_set, name in zip(sets, pattern_names):
            kind = pattern_set["kind"]
            width = len(input_lists[kind])
            write(f"\nPattern {quoted(name)} {{\n    W \"shift\";\n")
            write(f"    Ann {{* {pattern_set['path']}: pattern {number} is its pattern {pattern_set['first'][1]} *}}\n")
            write("    \"test_setup\": Macro \"test_setup\";\n")
            previous = None
            count = 0
            for heading, pattern in read_patterns(pattern_set["handle"], pattern_set["first"], pattern_set["path"]):
                procedure = f"{heading[2]}_{heading[3]}"
                expected = "launch_capture" if kind == "transition" else "capture"
                if heading[2] != expected or heading[3] not in clocks:
                    raise PatternError(f"pattern {heading[1]} of {pattern_set['path']}: {procedure}")
                needed = ("inputs", "load", "unload") + (("outputs",) if kind == "stuck_at" else ())
                if any(k not in pattern for k in needed):
                    raise PatternError(f"pattern {heading[1]} of {pattern_set['path']} is incomplete")
                if len(pattern["inputs"]) != width or set(pattern["inputs"]) - {"0", "1"}:
                    raise PatternError(f"pattern {heading[1]}: inputs are not {width} bits of 0 and 1")
                if len(pattern["load"]) != len(flops) or len(pattern["unload"]) != len(flops):
                    raise PatternError(f"pattern {heading[1]}: load or unload is not {len(flops)} bits")
                write(f"    \"pattern {number}\": Call \"load_unload\" {{\n")
                unloads = previous or [repeat(shift, "X")] * len(scan_out)
                for signal, bits in zip(scan_out, unloads):
                    write(f"        {quoted(signal)} = {bits};\n")
                for signal, bits in zip(scan_in, data.load_rows(pattern["load"])):
                    write(f"        {quoted(signal)} = {bits};\n")
                write("    }\n")
                write(f"    Call \"{procedure}\" {{\n        {quoted(pi_name[kind])} = {pattern['inputs']};\n")
                if kind == "stuck_at":
                    if len(pattern["outputs"]) != len(outputs) or set(pattern["outputs"]) - set("01X"):
                        raise PatternError(f"pattern {heading[1]}: outputs are not {len(outputs)} bits")
                    measured = pattern["outputs"].replace("0", "L").replace("1", "H")
                    write(f"        \"po\" = {measured};\n")
                write("    }\n")
                previous = data.unload_rows(pattern["unload"])
                number += 1
                count += 1
            write("    \"unload\": Call \"load_unload\" {\n")
            for signal, bits in zip(scan_out, previous):
                write(f"        {quoted(signal)} = {bits};\n")
            for signal in scan_in:
                write(f"        {assign(signal, repeat(shift, 0))}\n")
            write("    }\n}\n")
            counts.append(f"{count} {kind} from {pattern_set['path']}")
    except (PatternError, ValueError) as error:
        out.close()
        args.output.unlink()
        sys.exit(f"stil_write: FAIL {error}")
    out.close()
    print(f"stil_write: {args.output}: {number} patterns ({'; '.join(counts)}), {len(chains)} chains of "
          f"{min(c['length'] for c in chains)} to {shift} cells, {len(inputs)} inputs, {len(outputs)} outputs")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netmodel import read_scan  # noqa: E402

CHAINS = 16


def read_patterns(path):
    sections = {}
    patterns = []
    lines = iter(Path(path).read_text().splitlines())
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] in ("inputs", "outputs", "flops") and len(fields) == 2 and not patterns:
            sections[fields[0]] = [next(lines).strip() for _ in range(int(fields[1]))]
        elif fields[0] == "pattern":
            patterns.append({"number": int(fields[1]), "capture": fields[3]})
        elif patterns and fields[0] in ("inputs", "load", "outputs", "unload"):
            patterns[-1][fields[0]] = fields[1] if len(fields) > 1 else ""
    return sections, patterns


def select(patterns, every):
    # Every n-th pattern from the first, so that the subset spans the whole set. A capture clock that the stride
    # misses adds its first pattern.
    chosen = patterns[::every]
    for clock in sorted({p["capture"] for p in patterns} - {p["capture"] for p in chosen}):
        chosen.append(next(p for p in patterns if p["capture"] == clock))
    return sorted(chosen, key=lambda p: p["number"])


def hex_word(bits):
    # bits[i] is bit i of the word
    value = 0
    for i, bit in enumerate(bits):
        value |= int(bit) << i
    return f"{value:0{(len(bits) + 3) // 4}x}"


def write_words(path, words):
    # One four-digit hex word of the 16 chains per line
    path.write_text("".join(f"{w:04x}\n" for w in words.ravel().tolist()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patterns", type=Path)
    parser.add_argument("scan", type=Path, help="chain description")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--every", type=int, default=20, help="run every n-th pattern, from the first")
    parser.add_argument("--faults", type=Path, help="fault list, to name a detected fault for the planted case")
    parser.add_argument("--plant", type=Path, help="file for the fault to plant")
    args = parser.parse_args()

    sections, patterns = read_patterns(args.patterns)
    chains = read_scan(args.scan)
    if len(chains) != CHAINS:
        sys.exit(f"scan_data: FAIL {len(chains)} chains in {args.scan}")
    flop_index = {name: k for k, name in enumerate(sections["flops"])}
    described = [e[2] for c in chains for e in c["elements"] if e[1] == "flop"]
    if sorted(described) != sorted(flop_index):
        sys.exit("scan_data: FAIL the chain description and the patterns name different flops")
    chosen = select(patterns, args.every)
    if not chosen:
        sys.exit("scan_data: FAIL no patterns")
    shift = max(c["length"] for c in chains)
    out = args.out
    out.mkdir(parents=True, exist_ok=True)

    # SHIFT DATA
    # Word t of a load enters on shift edge t + 1, and word j of an unload is on scan_out after j edges.
    columns, load_word, unload_word, bit, load_parity, unload_parity = [], [], [], [], [], []
    for chain in chains:
        for position, kind, name, clock, load_flip, unload_flip in chain["elements"]:
            if kind == "flop":
                columns.append(flop_index[name])
                load_word.append(shift - 1 - position)
                unload_word.append(chain["length"] - 1 - position)
                bit.append(chain["index"])
                load_parity.append(load_flip)
                unload_parity.append(unload_flip)
    columns = numpy.array(columns)
    weight = numpy.left_shift(1, numpy.array(bit, dtype=numpy.int64))
    load_parity = numpy.array(load_parity, dtype=numpy.int64)
    unload_parity = numpy.array(unload_parity, dtype=numpy.int64)
    load_word = numpy.array(load_word)
    unload_word = numpy.array(unload_word)
    load = numpy.zeros((len(chosen), shift), dtype=numpy.int64)
    unload = numpy.zeros((len(chosen), shift), dtype=numpy.int64)
    mask = numpy.zeros((len(chosen), shift), dtype=numpy.int64)
    for row, pattern in enumerate(chosen):
        loaded = numpy.frombuffer(pattern["load"].encode(), dtype=numpy.uint8)[columns]
        unloaded = numpy.frombuffer(pattern["unload"].encode(), dtype=numpy.uint8)[columns]
        known = unloaded != ord("X")
        numpy.add.at(load[row], load_word, ((loaded - ord("0")) ^ load_parity) * weight)
        numpy.add.at(unload[row], unload_word, known * (((unloaded == ord("1")) ^ unload_parity) * weight))
        numpy.add.at(mask[row], unload_word, known * weight)
    write_words(out / "load.memh", load)
    write_words(out / "unload.memh", unload)
    write_words(out / "unload_mask.memh", mask)

    # PORT DATA
    # Bit i of each word is entry i of the inputs or outputs section.
    inputs = sections["inputs"]
    outputs = sections["outputs"]
    (out / "inputs.memh").write_text("\n".join(hex_word(p["inputs"]) for p in chosen) + "\n")
    (out / "outputs.memh").write_text(
        "\n".join(hex_word(["0" if b == "X" else b for b in p["outputs"]]) for p in chosen) + "\n")
    (out / "outputs_mask.memh").write_text(
        "\n".join(hex_word(["0" if b == "X" else "1" for b in p["outputs"]]) for p in chosen) + "\n")
    (out / "capture.memh").write_text("\n".join("1" if p["capture"] == "core_clk" else "0" for p in chosen) + "\n")
    stride = "every pattern" if args.every == 1 else f"every {args.every}th"
    numbers = f"{stride} from {chosen[0]['number']} to {chosen[-1]['number']}"

    def concatenation(names):
        # Entry 0 goes to the low bit
        return ", ".join(reversed(names))

    (out / "scan_test.svh").write_text(
        f"// Generated by scripts/atpg/scan_data.py from {args.patterns} and {args.scan}. Do not edit.\n"
        f"// Patterns {numbers}\n"
        f"localparam int PATTERNS = {len(chosen)};\n"
        f"localparam int SHIFT = {shift};\n"
        f"localparam int INPUT_BITS = {len(inputs)};\n"
        f"localparam int OUTPUT_BITS = {len(outputs)};\n"
        f"localparam string DATA = \"{out.resolve()}\";\n")
    (out / "scan_test_ports.svh").write_text(
        f"// Generated by scripts/atpg/scan_data.py from {args.patterns}. Do not edit.\n"
        f"assign {{{concatenation(inputs)}}} = pattern_inputs;\n"
        f"assign pattern_outputs = {{{concatenation(outputs)}}};\n")
    print(f"scan_data: {len(chosen)} of {len(patterns)} patterns ({numbers}), {shift} shift cycles, "
          f"{sum(p['capture'] == 'reg_clk' for p in chosen)} reg_clk captures")

    # PLANTED FAULT
    # An input pin of a logic cell whose fault the first chosen patterns detect
    if args.plant:
        numbers = {p["number"] for p in chosen}
        for line in args.faults.read_text().splitlines():
            fields = line.split()
            if line.startswith("#") or len(fields) != 6:
                continue
            name, pin, value, kind, first, representative = fields
            if kind == "detected" and first != "-" and int(first) in numbers and pin in ("A", "B", "A1", "A2", "B1", "B2") \
                    and not name.startswith(".") and "$" not in name and representative == "=":
                args.plant.write_text(f"{name} {pin} {value} {first}\n")
                print(f"scan_data: planted fault {name}/{pin} stuck at {value}, first detected by pattern {first}")
                break
        else:
            sys.exit("scan_data: FAIL no detected fault to plant")


if __name__ == "__main__":
    main()

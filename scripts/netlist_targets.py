#!/usr/bin/env python3
"""Share of SLVT cells and of flops behind a clock gate in a mapped netlist."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if body is None:
        raise SystemExit("netlist_targets: no module found")
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if statement:
            yield statement + ";"


def read_netlist(path):
    cells = {}
    drivers = {}
    for statement in statements(open(path).read()):
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire", "assign", "reg"):
            if head == "assign":
                match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", statement)
                if match is None:
                    raise SystemExit("netlist_targets: unparsed line: %s" % statement[:80])
                drivers[match.group(1)] = ("assign", match.group(2))
            continue
        match = INSTANCE.match(statement)
        if match is None:
            raise SystemExit("netlist_targets: unparsed line: %s" % statement[:80])
        cell, name, body = match.groups()
        pins = dict(CONNECTION.findall(body))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = ("cell", name)
    return cells, drivers


def is_flop(cell):
    return cell.startswith(("DFF", "SDF", "DHL", "DLL"))


def is_buffer(cell):
    return cell.startswith(("BUF", "INV", "HB", "CKINV", "CKBUF"))


def clock_source(net, cells, drivers):
    """Walk back from a clock net through buffers and assigns."""
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return "port"
        kind, item = driver
        if kind == "assign":
            net = item
            continue
        cell, pins = cells[item]
        if cell.startswith("ICG"):
            return "gate"
        if is_buffer(cell) and "A" in pins:
            net = pins["A"]
            continue
        return "logic"
    return "loop"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=0.25)
    parser.add_argument("--min-gated", type=float, default=0.90)
    parser.add_argument("--macros", default="fakeram_")
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    standard = [c for c, _ in cells.values() if not c.startswith(args.macros) and not c.startswith(PHYSICAL)]
    if not standard:
        raise SystemExit("netlist_targets: no standard cells in %s" % args.netlist)
    slvt = sum(1 for c in standard if c.endswith("_SL"))
    flops = [(name, pins) for name, (cell, pins) in cells.items() if is_flop(cell)]
    if not flops:
        raise SystemExit("netlist_targets: no flops in %s" % args.netlist)
    sources = {}
    for name, pins in flops:
        clock = pins.get("CLK")
        if clock is None:
            raise SystemExit("netlist_targets: flop %s has no CLK pin" % name)
        source = clock_source(clock, cells, drivers)
        sources[source] = sources.get(source, 0) + 1

    slvt_share = slvt / len(standard)
    gated_share = sources.get("gate", 0) / len(flops)
    print("cells %d slvt %d share %.3f (limit %.2f)" % (len(standard), slvt, slvt_share, args.max_slvt))
    print("flops %d gated %d share %.3f (limit %.2f) sources %s"
          % (len(flops), sources.get("gate", 0), gated_share, args.min_gated, sources))
    failed = []
    if slvt_share > args.max_slvt:
        failed.append("slvt")
    if gated_share < args.min_gated:
        failed.append("gated")
    print("netlist targets: %d passed, %d failed" % (2 - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

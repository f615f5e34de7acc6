#!/usr/bin/env python3
"""Turn the sections of scripts/worst_paths.tcl into one table.

Usage: worst_paths.py REPORT...
Every section that the measurement asks for must be present and complete, and every line must parse.
"""
import sys

# corner, mode, check, scope, path count
REQUIRED = [
    ("ss", "func", "setup", "all", 5),
    ("ss", "bist", "setup", "all", 1),
    ("ss", "capture", "setup", "all", 1),
    ("ff", "func", "hold", "all", 1),
    ("ff", "shift", "hold", "all", 1),
    ("ff", "capture", "hold", "all", 1),
    ("ff", "bist", "hold", "all", 1),
    ("ss", "func", "setup", "from_macros", 1),
    ("ss", "capture", "setup", "to_test_registers", 1),
    ("ss", "capture", "setup", "from_test_registers", 1),
]
SECTION_KEYS = ["corner", "mode", "check", "scope", "count", "design_worst", "database", "spef"]
END_KEYS = ["corner", "mode", "check", "scope"]
PATH_KEYS = ["rank", "slack", "start", "end", "launch", "capture", "depth", "buffers", "cell", "wire",
             "clock_to_output", "launch_latency", "capture_latency", "crpr", "units"]
NUMBERS = ["slack", "cell", "wire", "clock_to_output", "capture_latency", "crpr", "design_worst"]


class ReportError(Exception):
    pass


def fields(words, keys, where):
    found = {}
    for word in words:
        key, equals, value = word.partition("=")
        if not equals or key in found or not value:
            raise ReportError(f"{where}: field not understood: {word}")
        found[key] = value
    if list(found) != keys:
        raise ReportError(f"{where}: fields {list(found)}, expected {keys}")
    for key in NUMBERS:
        if key in found:
            try:
                found[key] = float(found[key])
            except ValueError:
                raise ReportError(f"{where}: {key} is not a number: {found[key]}") from None
    for key in ("rank", "count", "depth", "buffers"):
        if key in found:
            if not found[key].isdigit():
                raise ReportError(f"{where}: {key} is not a count: {found[key]}")
            found[key] = int(found[key])
    if "launch_latency" in found and found["launch_latency"] != "none":
        try:
            found["launch_latency"] = float(found["launch_latency"])
        except ValueError:
            raise ReportError(f"{where}: launch_latency is not a number: {found['launch_latency']}") from None
    return found


def read(path, sections):
    current = None
    for number, line in enumerate(open(path), 1):
        where = f"{path}:{number}"
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "section" and current is None:
            header = fields(words[1:], SECTION_KEYS, where)
            current = (header["corner"], header["mode"], header["check"], header["scope"])
            if current in sections:
                raise ReportError(f"{where}: section {current} given twice")
            sections[current] = {"header": header, "paths": [], "ended": False}
        elif words[0] == "path" and current is not None:
            path_fields = fields(words[1:], PATH_KEYS, where)
            section = sections[current]
            if path_fields["rank"] != len(section["paths"]) + 1:
                raise ReportError(f"{where}: path rank {path_fields['rank']} out of order")
            section["paths"].append(path_fields)
        elif words[0] == "end" and current is not None:
            closing = fields(words[1:], END_KEYS, where)
            if (closing["corner"], closing["mode"], closing["check"], closing["scope"]) != current:
                raise ReportError(f"{where}: end of another section than {current}")
            sections[current]["ended"] = True
            current = None
        else:
            raise ReportError(f"{where}: line not understood: {line.rstrip()}")
    if current is not None:
        raise ReportError(f"{path}: section {current} has no end line")


def check(sections):
    for key, section in sections.items():
        count = section["header"]["count"]
        if len(section["paths"]) != count:
            raise ReportError(f"section {key}: {len(section['paths'])} paths, {count} announced")
        slacks = [path["slack"] for path in section["paths"]]
        if slacks != sorted(slacks):
            raise ReportError(f"section {key}: paths not in order of slack")
    for corner, mode, check_name, scope, count in REQUIRED:
        key = (corner, mode, check_name, scope)
        if key not in sections:
            raise ReportError(f"section {key} missing")
        if sections[key]["header"]["count"] < count:
            raise ReportError(f"section {key}: {sections[key]['header']['count']} paths, {count} needed")


def table(sections):
    order = [required[:4] for required in REQUIRED]
    order += sorted(key for key in sections if key not in order)
    rows = []
    names = []
    for key in order:
        section = sections[key]
        for path in section["paths"]:
            label = f"P{len(rows) + 1}"
            launch = path["launch_latency"]
            rows.append([
                label, *key, str(path["rank"]), f"{path['slack']:.1f}", f"{path['launch']}>{path['capture']}",
                f"{path['depth']}/{path['buffers']}", f"{path['cell']:.1f}", f"{path['wire']:.1f}",
                f"{path['clock_to_output']:.1f}", launch if launch == "none" else f"{launch:.1f}",
                f"{path['capture_latency']:.1f}", f"{path['crpr']:.1f}", path["units"],
            ])
            names.append(f"{label} {path['start']} -> {path['end']}")
    head = ["path", "corner", "mode", "check", "scope", "rank", "slack", "clocks", "depth/buf", "cell", "wire",
            "clk>out", "launch_lat", "capture_lat", "crpr", "units"]
    widths = [max(len(row[column]) for row in [head] + rows) for column in range(len(head))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [head] + rows]
    worst = {key[:3]: section["header"]["design_worst"] for key, section in sections.items()}
    lines.append("")
    lines.append("times in ps; cell includes the launch clock-to-output; depth counts combinational cells, buf of them buffers and inverters")
    for (corner, mode, check_name), value in sorted(worst.items()):
        lines.append(f"design worst {check_name} at {corner} in {mode}: {value:.1f} ps")
    lines.append("")
    lines.extend(names)
    return "\n".join(lines)


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    sections = {}
    try:
        for path in sys.argv[1:]:
            read(path, sections)
        check(sections)
    except (ReportError, OSError) as error:
        print(f"worst_paths: FAIL {error}")
        sys.exit(1)
    print(table(sections))


if __name__ == "__main__":
    main()

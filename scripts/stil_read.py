#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_chains  # noqa: E402

TEST_PINS = {"test_mode": "1", "trst_n": "0", "tck": "0", "tms": "1", "tdi": "0"}
RESETS = ("core_rst_n", "reg_rst_n")
DRIVES = {"D": "0", "U": "1", "N": "x", "Z": "z"}
COMPARES = {"L", "H", "X"}
SV_NAME = re.compile(r"^[A-Za-z_]\w*(\[\d+\])?$")
EPSILON = 1e-6


class StilError(Exception):
    pass


# LEXER
SKIP = re.compile(r"(?:\s+|//[^\n]*|/\*.*?\*/)*", re.S)
TOKEN = re.compile(r"(?P<ann>\{\*.*?\*\})|(?P<string>\"[^\"\n]*\")|(?P<expr>'[^'\n]*')|(?P<word>[A-Za-z_]\w*)"
                   r"|(?P<number>\d+(?:\.\d+)?)|(?P<punct>[{};:=!])", re.S)
VECTOR_DATA = re.compile(r"^[\sA-Za-z0-9#%\\]*$")


class Lexer:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.pos = 0
        self.ahead = None

    def line(self, pos=None):
        return self.text.count("\n", 0, self.pos if pos is None else pos) + 1

    def fail(self, message):
        raise StilError(f"{self.path} line {self.line()}: {message}")

    def peek(self):
        if self.ahead is None:
            self.pos = SKIP.match(self.text, self.pos).end()
            if self.pos >= len(self.text):
                self.ahead = ("end", "", self.pos)
            else:
                match = TOKEN.match(self.text, self.pos)
                if not match:
                    closing = {"\"": "\"", "'": "'", "{": "*}"}.get(self.text[self.pos])
                    if closing and self.text.find(closing, self.pos + 1) < 0:
                        self.fail("the file ends inside a string or annotation")
                    self.fail(f"unparsed text {self.text[self.pos:self.pos + 30]!r}")
                if match.end() == len(self.text) and match.lastgroup in ("word", "number"):
                    # A file always ends with a closing brace, so a name or number at its very end was cut.
                    self.fail("the file ends inside a name or number")
                self.ahead = (match.lastgroup, match.group(), match.end())
        return self.ahead

    def next(self, context="a statement"):
        kind, value, end = self.peek()
        if kind == "end":
            self.fail(f"the file ends inside {context}")
        self.pos = end
        self.ahead = None
        return kind, value

    def expect(self, value, context):
        kind, found = self.next(context)
        if found != value:
            self.fail(f"expected '{value}' in {context}, found {found!r}")

    def name(self, context):
        kind, value = self.next(context)
        if kind == "string":
            return value[1:-1]
        if kind == "word":
            return value
        self.fail(f"expected a name in {context}, found {value!r}")

    def raw_until(self, stop, context, data=False):
        # Vector data, waveform characters and events run to the stop character and may hold spaces
        if self.ahead is not None:
            self.pos = self.ahead[2] - len(self.ahead[1])
            self.ahead = None
        end = self.text.find(stop, self.pos)
        if end < 0:
            self.fail(f"the file ends inside {context}")
        raw = self.text[self.pos:end]
        if data and not VECTOR_DATA.match(raw):
            self.fail(f"unterminated data in {context}")
        self.pos = end + 1
        return raw


def expand(raw, context):
    # Vector data: WFC characters, '#' and the repeat \rN
    out = []
    position = 0
    raw = raw.strip()
    while position < len(raw):
        char = raw[position]
        if char.isspace():
            position += 1
        elif char == "\\":
            match = re.compile(r"\\r(\d+)\s+([A-Za-z0-9#]+)").match(raw, position)
            if not match:
                raise StilError(f"{context}: unsupported vector data {raw[position:position + 12]!r}")
            out.append(match.group(2) * int(match.group(1)))
            position = match.end()
        elif char == "%":
            raise StilError(f"{context}: '%' data is not supported")
        else:
            match = re.compile(r"[A-Za-z0-9#]+").match(raw, position)
            out.append(match.group())
            position = match.end()
    return "".join(out)


def parse_time(expression, context):
    match = re.fullmatch(r"'\s*(\d+(?:\.\d+)?)\s*(ns|ps)?\s*'", expression)
    if not match:
        raise StilError(f"{context}: unsupported time expression {expression}")
    value = float(match.group(1))
    return value / 1000 if match.group(2) == "ps" else value


# PARSER
class Stil:
    def __init__(self, path):
        self.path = path
        self.lexer = Lexer(Path(path).read_text(), path)
        self.signals = {}
        self.scan_signals = {}
        self.groups = {}
        self.chains = []
        self.timing = {}
        self.tables = {}
        self.bursts = {}
        self.exec = None
        self.procedures = {}
        self.macros = {}
        self.patterns = []

    def resolve(self, reference, context):
        if reference.startswith("'"):
            names = []
            for term in reference[1:-1].split("+"):
                term = term.strip().strip('"')
                if not term:
                    raise StilError(f"{context}: unsupported signal expression {reference[:40]}")
                names += self.resolve(term, context)
            return names
        if reference in self.groups:
            return self.groups[reference]
        if reference in self.signals:
            return [reference]
        raise StilError(f"{context}: unknown signal or group {reference}")

    def reference(self, context):
        kind, value = self.lexer.next(context)
        if kind == "string":
            return value[1:-1]
        if kind in ("expr", "word"):
            return value
        self.lexer.fail(f"expected a signal reference in {context}, found {value!r}")

    def parse(self, pattern_sink):
        lex = self.lexer
        lex.expect("STIL", "the header")
        kind, version = lex.next("the header")
        if version != "1.0":
            lex.fail(f"STIL version {version} is not supported")
        lex.expect(";", "the header")
        blocks = {"Header": self.header, "Signals": self.parse_signals, "SignalGroups": self.parse_groups,
                  "ScanStructures": self.parse_scan, "Timing": self.parse_timing, "PatternBurst": self.parse_burst,
                  "PatternExec": self.parse_exec, "Procedures": self.parse_procedures, "MacroDefs": self.parse_macros}
        while True:
            kind, value, _ = lex.peek()
            if kind == "end":
                break
            lex.next()
            if value == "Ann":
                lex.next("an annotation")
            elif value == "Pattern":
                self.parse_pattern(pattern_sink)
            elif value in blocks:
                blocks[value]()
            else:
                lex.fail(f"unsupported block {value!r}")
        for required in ("Signals", "ScanStructures", "Timing", "PatternBurst", "PatternExec", "Procedures"):
            if not {"Signals": self.signals, "ScanStructures": self.chains, "Timing": self.tables,
                    "PatternBurst": self.bursts, "PatternExec": self.exec, "Procedures": self.procedures}[required]:
                raise StilError(f"{self.path}: no {required} block")
        burst = self.bursts.get(self.exec["burst"])
        if burst is None or self.exec["timing"] not in self.timing:
            raise StilError(f"{self.path}: PatternExec names an undefined burst or timing")
        if burst != [p["name"] for p in self.patterns]:
            held = [p["name"] for p in self.patterns]
            raise StilError(f"{self.path}: the burst lists {burst}, the file holds {held}")

    def header(self):
        lex = self.lexer
        lex.expect("{", "Header")
        while True:
            kind, value = lex.next("Header")
            if value == "}":
                return
            if value in ("Title", "Date", "Source"):
                lex.next("Header")
                lex.expect(";", "Header")
            elif value == "Ann":
                lex.next("Header")
            elif value == "History":
                lex.expect("{", "History")
                while lex.next("History")[1] != "}":
                    pass
            else:
                lex.fail(f"unsupported Header statement {value!r}")

    def parse_signals(self):
        lex = self.lexer
        lex.expect("{", "Signals")
        while True:
            kind, value = lex.next("Signals")
            if value == "}":
                return
            if kind != "string":
                lex.fail(f"expected a signal name, found {value!r}")
            name = value[1:-1]
            direction = lex.next("Signals")[1]
            if direction not in ("In", "Out"):
                lex.fail(f"unsupported direction {direction} of {name}")
            self.signals[name] = direction
            kind, value = lex.next("Signals")
            if value == "{":
                while True:
                    kind, value = lex.next("Signals")
                    if value == "}":
                        break
                    if value not in ("ScanIn", "ScanOut"):
                        lex.fail(f"unsupported attribute {value} of {name}")
                    self.scan_signals[name] = value
                    lex.expect(";", "Signals")
            elif value != ";":
                lex.fail(f"expected ';' after signal {name}")

    def parse_groups(self):
        lex = self.lexer
        lex.expect("{", "SignalGroups")
        while True:
            kind, value = lex.next("SignalGroups")
            if value == "}":
                return
            name = value[1:-1] if kind == "string" else value
            lex.expect("=", "SignalGroups")
            kind, expression = lex.next("SignalGroups")
            if kind != "expr":
                lex.fail(f"group {name} needs a quoted signal expression")
            self.groups[name] = self.resolve(expression, f"group {name}")
            kind, value = lex.next("SignalGroups")
            if value == "{":
                while True:
                    kind, value = lex.next("SignalGroups")
                    if value == "}":
                        break
                    if value not in ("ScanIn", "ScanOut"):
                        lex.fail(f"unsupported attribute {value} of group {name}")
                    lex.expect(";", "SignalGroups")
            elif value != ";":
                lex.fail(f"expected ';' after group {name}")

    def parse_scan(self):
        lex = self.lexer
        if lex.peek()[0] == "string":
            lex.next()
        lex.expect("{", "ScanStructures")
        while True:
            kind, value = lex.next("ScanStructures")
            if value == "}":
                return
            if value != "ScanChain":
                lex.fail(f"unsupported ScanStructures statement {value!r}")
            chain = {"name": lex.name("ScanChain"), "cells": [], "marks": [], "clocks": []}
            lex.expect("{", "ScanChain")
            while True:
                kind, value = lex.next("ScanChain")
                if value == "}":
                    break
                if value in ("ScanLength", "ScanInversion"):
                    kind, number = lex.next("ScanChain")
                    if kind != "number":
                        lex.fail(f"{value} needs a number")
                    chain[value] = int(number)
                    lex.expect(";", "ScanChain")
                elif value in ("ScanIn", "ScanOut"):
                    chain[value] = lex.name("ScanChain")
                    lex.expect(";", "ScanChain")
                elif value == "ScanMasterClock":
                    while lex.peek()[1] != ";":
                        chain["clocks"].append(lex.name("ScanMasterClock"))
                    lex.next()
                elif value == "ScanCells":
                    mark = False
                    while True:
                        kind, value = lex.next("ScanCells")
                        if value == ";":
                            break
                        if value == "!":
                            mark = not mark
                        elif kind == "string":
                            chain["cells"].append(value[1:-1])
                            chain["marks"].append(int(mark))
                            mark = False
                        else:
                            lex.fail(f"unparsed scan cell {value!r}")
                else:
                    lex.fail(f"unsupported ScanChain statement {value!r}")
            for key in ("ScanLength", "ScanIn", "ScanOut", "ScanInversion"):
                if key not in chain:
                    raise StilError(f"{self.path}: chain {chain['name']} has no {key}")
            self.chains.append(chain)

    def parse_timing(self):
        lex = self.lexer
        name = lex.name("Timing") if lex.peek()[0] == "string" else ""
        self.timing[name] = True
        lex.expect("{", "Timing")
        while True:
            kind, value = lex.next("Timing")
            if value == "}":
                return
            if value != "WaveformTable":
                lex.fail(f"unsupported Timing statement {value!r}")
            table = lex.name("WaveformTable")
            context = f"WaveformTable {table}"
            waves = {}
            period = None
            lex.expect("{", context)
            while True:
                kind, value = lex.next(context)
                if value == "}":
                    break
                if value == "Period":
                    period = parse_time(lex.next(context)[1], context)
                    lex.expect(";", context)
                elif value == "Waveforms":
                    lex.expect("{", context)
                    while True:
                        if lex.peek()[1] == "}":
                            lex.next()
                            break
                        signals = self.resolve(self.reference(context), context)
                        lex.expect("{", context)
                        while lex.peek()[1] != "}":
                            characters = lex.raw_until("{", context).strip()
                            if not re.fullmatch(r"[A-Za-z0-9]+", characters):
                                lex.fail(f"unparsed waveform characters {characters!r}")
                            events = [[] for _ in characters]
                            while lex.peek()[1] != "}":
                                moment = parse_time(lex.next(context)[1], context)
                                codes = lex.raw_until(";", context).strip().split("/")
                                if len(codes) == 1:
                                    codes = codes * len(characters)
                                known = all(c in DRIVES or c in COMPARES for c in codes)
                                if len(codes) != len(characters) or not known:
                                    lex.fail(f"unsupported events {'/'.join(codes)} for {characters}")
                                for k, code in enumerate(codes):
                                    events[k].append((moment, code))
                            lex.next()
                            for signal in signals:
                                for character, wave in zip(characters, events):
                                    if character in waves.setdefault(signal, {}):
                                        lex.fail(f"{signal} has two waveforms for {character}")
                                    waves[signal][character] = sorted(wave, key=lambda e: e[0])
                        lex.next()
                else:
                    lex.fail(f"unsupported WaveformTable statement {value!r}")
            if period is None:
                raise StilError(f"{self.path}: {context} has no Period")
            for wave_set in waves.values():
                for wave in wave_set.values():
                    if any(moment >= period for moment, _ in wave):
                        raise StilError(f"{self.path}: {context} has an event at or after its period")
            self.tables[table] = {"period": period, "waves": waves}

    def parse_burst(self):
        lex = self.lexer
        name = lex.name("PatternBurst")
        lex.expect("{", "PatternBurst")
        lex.expect("PatList", "PatternBurst")
        lex.expect("{", "PatList")
        entries = []
        while True:
            kind, value = lex.next("PatList")
            if value == "}":
                break
            if kind != "string":
                lex.fail(f"unparsed PatList entry {value!r}")
            entries.append(value[1:-1])
            lex.expect(";", "PatList")
        lex.expect("}", "PatternBurst")
        self.bursts[name] = entries

    def parse_exec(self):
        lex = self.lexer
        if lex.peek()[0] == "string":
            lex.next()
        lex.expect("{", "PatternExec")
        self.exec = {}
        while True:
            kind, value = lex.next("PatternExec")
            if value == "}":
                return
            if value not in ("Timing", "PatternBurst"):
                lex.fail(f"unsupported PatternExec statement {value!r}")
            self.exec[value.replace("PatternBurst", "burst").lower()] = lex.name("PatternExec")
            lex.expect(";", "PatternExec")

    def parse_procedures(self, target=None):
        lex = self.lexer
        target = self.procedures if target is None else target
        if lex.peek()[0] == "string":
            lex.fail("named Procedures and MacroDefs blocks are not supported")
        lex.expect("{", "Procedures")
        while True:
            if lex.peek()[1] == "}":
                lex.next()
                return
            name = lex.name("Procedures")
            lex.expect("{", f"procedure {name}")
            target[name] = list(self.statements(f"procedure {name}"))

    def parse_macros(self):
        self.parse_procedures(self.macros)

    def statements(self, context):
        # Yields (label, keyword, argument) until the closing brace
        lex = self.lexer
        while True:
            kind, value = lex.next(context)
            if value == "}":
                return
            label = None
            if kind == "string":
                label = value[1:-1]
                lex.expect(":", context)
                kind, value = lex.next(context)
            if value in ("W", "WaveformTable"):
                yield label, "W", lex.name(context)
                lex.expect(";", context)
            elif value in ("V", "Vector", "C", "Condition"):
                lex.expect("{", context)
                yield label, value[0], self.assignments(context)
            elif value == "Shift":
                lex.expect("{", context)
                yield label, "Shift", list(self.statements(f"Shift of {context}"))
            elif value in ("Call", "Macro"):
                target = lex.name(context)
                kind, following = lex.next(context)
                if following == ";":
                    yield label, value, (target, [])
                elif following == "{":
                    yield label, value, (target, self.assignments(context))
                else:
                    lex.fail(f"expected ';' or '{{' after {value} {target}")
            elif value == "Ann":
                lex.next(context)
            else:
                lex.fail(f"unsupported statement {value!r} in {context}")

    def assignments(self, context):
        lex = self.lexer
        result = []
        while True:
            kind, value, _ = lex.peek()
            if value == "}":
                lex.next()
                return result
            if value == "Ann":
                lex.next()
                lex.next(context)
                continue
            reference = self.reference(context)
            lex.expect("=", context)
            result.append((reference, lex.raw_until(";", context, data=True)))

    def parse_pattern(self, sink):
        name = self.lexer.name("Pattern")
        self.lexer.expect("{", f"Pattern {name}")
        block = {"name": name, "statements": []}
        self.patterns.append(block)
        sink.begin(block)
        for statement in self.statements(f"Pattern {name}"):
            sink.statement(statement)
        sink.end()


# PROCEDURES
class Program:
    """A procedure, a macro or a block's opening statements, as timed events of its vectors."""

    def __init__(self, name):
        self.name = name
        self.vectors = []  # dicts: table, period, events [(time, action)], shift
        self.group_parameters = {}  # group -> "inputs" or "outputs"
        self.shift_parameters = {}  # signal -> "scan_in" or "scan_out"


class Compiler:
    def __init__(self, stil, clocks):
        self.stil = stil
        self.clocks = clocks
        self.dynamic = set()
        for table in stil.tables.values():
            for signal, waves in table["waves"].items():
                for wave in waves.values():
                    drives = [e for e in wave if e[1] in DRIVES]
                    compares = [e for e in wave if e[1] in ("L", "H")]
                    if len(drives) > 1 or compares:
                        self.dynamic.add(signal)
        shapes = None
        for name, table in stil.tables.items():
            shape = {s: set(w) for s, w in table["waves"].items()}
            if shapes is not None and shape != shapes:
                raise StilError(f"{stil.path}: WaveformTable {name} defines other waveform characters")
            shapes = shape

    def compile(self, name, statements, macros=None):
        program = Program(name)
        state = {}
        table = None
        for label, keyword, argument in self.flatten(statements, macros or {}, name):
            if keyword == "W":
                if argument not in self.stil.tables:
                    raise StilError(f"{name}: unknown WaveformTable {argument}")
                table = argument
            elif keyword in ("V", "C", "Shift"):
                if table is None:
                    raise StilError(f"{name}: a vector before any W statement")
                if keyword == "Shift":
                    if len(argument) != 1 or argument[0][1] != "V":
                        raise StilError(f"{name}: a Shift must hold exactly one vector")
                    assigned = self.assign(name, state, argument[0][2], table, program, True)
                else:
                    assigned = self.assign(name, state, argument, table, program, False)
                if keyword != "C":
                    program.vectors.append(self.vector(name, state, assigned, table, keyword == "Shift"))
            else:
                raise StilError(f"{name}: unsupported {keyword} inside a procedure")
        return program

    def flatten(self, statements, macros, name):
        for label, keyword, argument in statements:
            if keyword == "Macro":
                target, parameters = argument
                if target not in macros or parameters:
                    raise StilError(f"{name}: macro {target} is undefined or takes parameters")
                yield from self.flatten(macros[target], macros, target)
            else:
                yield label, keyword, argument

    def assign(self, name, state, assignments, table, program, shift):
        assigned = set()
        for reference, raw in assignments:
            signals = self.stil.resolve(reference, name)
            data = expand(raw, f"{name} {reference}")
            if len(data) != len(signals):
                raise StilError(f"{name}: {len(data)} values for the {len(signals)} signals of {reference}")
            if "#" in data:
                if set(data) != {"#"}:
                    raise StilError(f"{name}: {reference} mixes '#' with fixed values")
                directions = {self.stil.signals[s] for s in signals}
                if len(directions) != 1:
                    raise StilError(f"{name}: parameter group {reference} mixes inputs and outputs")
                use = "inputs" if directions == {"In"} else "outputs"
                if shift:
                    for signal in signals:
                        program.shift_parameters[signal] = "scan_in" if use == "inputs" else "scan_out"
                else:
                    program.group_parameters[reference] = use
                for signal in signals:
                    state[signal] = ("#", reference)
            else:
                waves = self.stil.tables[table]["waves"]
                for signal, character in zip(signals, data):
                    if character not in waves.get(signal, {}):
                        raise StilError(f"{name}: {signal} has no waveform {character} in {table}")
                    state[signal] = character
            assigned.update(signals)
        return assigned

    def vector(self, name, state, assigned, table, shift):
        waves = self.stil.tables[table]["waves"]
        events = []
        groups_done = set()
        for signal in self.stil.signals:
            current = state.get(signal)
            if current is None:
                if signal in self.dynamic or signal in TEST_PINS:
                    raise StilError(f"{name}: {signal} is not set before its first vector")
                continue
            if isinstance(current, tuple):
                reference = current[1]
                direction = self.stil.signals[signal]
                characters = ("0", "1") if direction == "In" else ("L", "H")
                moments = set()
                for character in characters + (() if direction == "In" else ("X",)):
                    if character not in waves.get(signal, {}):
                        raise StilError(f"{name}: {signal} has no waveform {character} in {table}")
                for character in characters:
                    moments.add(tuple(m for m, code in waves[signal][character] if code != "X"))
                if len(moments) != 1 or len(next(iter(moments))) != 1:
                    raise StilError(f"{name}: the waveforms of {signal} in {table} differ in their times")
                moment = next(iter(moments))[0]
                if direction == "Out" and signal not in assigned:
                    raise StilError(f"{name}: {signal} would be compared again in a later vector")
                if direction == "In" and signal not in assigned:
                    continue
                if shift:
                    kind = "scan_in" if direction == "In" else "scan_out"
                    if kind not in groups_done:
                        events.append((moment, (kind,)))
                        groups_done.add(kind)
                elif reference not in groups_done:
                    events.append((moment, ("inputs" if direction == "In" else "outputs", reference)))
                    groups_done.add(reference)
                continue
            wave = waves[signal][current]
            if any(code in ("L", "H") for _, code in wave):
                raise StilError(f"{name}: fixed compare of {signal} is not supported")
            drives = [(m, DRIVES[code]) for m, code in wave if code in DRIVES]
            if signal in assigned or len(drives) > 1:
                for moment, value in drives:
                    events.append((moment, ("drive", signal, value)))
        events.sort(key=lambda e: e[0])
        return {"table": table, "period": self.stil.tables[table]["period"], "events": events, "shift": shift}


def timeline(program, shift_count):
    # Absolute events of a program, with a shift vector repeated shift_count times (its first pass only)
    now = 0.0
    result = []
    for vector in program.vectors:
        for moment, action in vector["events"]:
            result.append((now + moment, action, vector["shift"]))
        now += vector["period"] * (shift_count if vector["shift"] else 1)
    return result, now


def check_procedures(programs, shift_program, clocks, shift_period, periods):
    # The test procedure: test pins held, a shift at the tester period with every clock, and per capture
    # procedure one domain pulsed once (stuck-at) or twice at its functional period (launch and capture).
    problems = []
    for program in programs.values():
        values = {}
        for moment, action, _ in timeline(program, 1)[0]:
            if action[0] == "drive":
                values.setdefault(action[1], []).append(action[2])
        for pin, value in TEST_PINS.items():
            if set(values.get(pin, [])) != {value}:
                problems.append(f"{program.name}: {pin} is not held at {value}")
    shift_vectors = [v for v in shift_program.vectors if v["shift"]]
    if shift_vectors[0]["period"] != shift_period:
        problems.append(f"{shift_program.name}: shift period {shift_vectors[0]['period']} ns")
    shift_events, _ = timeline(shift_program, 1)
    for clock in clocks:
        if not any(a == ("drive", clock, "1") and s for _, a, s in shift_events):
            problems.append(f"{shift_program.name}: {clock} does not pulse in the shift")
    enable = [(m, a[2]) for m, a, s in shift_events if a[:2] == ("drive", "scan_en")]
    if not enable or enable[0][1] != "1" or any(v != "1" for _, v in enable):
        problems.append(f"{shift_program.name}: scan_en is not 1 for the shift")
    enable_rise = enable[0][0] if enable else 0.0

    for program in programs.values():
        if program is shift_program or program.name.startswith("block "):
            continue
        events, length = timeline(program, 1)
        rises = {}
        last = {}
        for moment, action, _ in events:
            if action[0] == "drive":
                signal, value = action[1], action[2]
                if signal in clocks and value == "1" and last.get(signal) != "1":
                    rises.setdefault(signal, []).append(moment)
                last[signal] = value
        pulsed = [c for c in clocks if rises.get(c)]
        if len(pulsed) != 1:
            problems.append(f"{program.name}: pulses {pulsed or 'no clock'}")
            continue
        clock = pulsed[0]
        edges = rises[clock]
        for other in clocks:
            levels = {a[2] for _, a, _ in events if a[:2] == ("drive", other)}
            if other != clock and levels != {"0"}:
                problems.append(f"{program.name}: {other} is not held low")
        enable = [(m, a[2]) for m, a, _ in events if a[:2] == ("drive", "scan_en")]
        applied = [m for m, a, _ in events if a[0] == "inputs"]
        compared = [m for m, a, _ in events if a[0] == "outputs"]
        if len(edges) == 1:
            if [v for _, v in enable] != ["0"] or enable[0][0] > edges[0]:
                problems.append(f"{program.name}: scan_en is not 0 at the capture pulse")
            if any(m > edges[0] for m in applied + compared):
                problems.append(f"{program.name}: inputs or outputs after the capture pulse")
            continue
        if len(edges) != 2:
            problems.append(f"{program.name}: {len(edges)} pulses of {clock}")
            continue
        launch, capture = edges
        period = periods.get(clock)
        if period is None or abs(capture - launch - period) > EPSILON:
            problems.append(f"{program.name}: launch and capture {capture - launch:.3f} ns apart, "
                            f"functional period of {clock} {period} ns")
        falls = [m for m, a, _ in events if a == ("drive", clock, "0") and m > launch]
        for edge in edges:
            width = min((m for m in falls if m > edge), default=length) - edge
            if period is not None and abs(width - period / 2) > EPSILON:
                problems.append(f"{program.name}: pulse of {width:.3f} ns at {edge:.3f} ns, "
                                f"half period {period / 2} ns")
        if [v for _, v in enable] != ["0"] or launch - enable[0][0] < shift_period - EPSILON:
            problems.append(f"{program.name}: scan_en does not fall one shift period ahead of the launch")
        if length - capture + enable_rise < shift_period - EPSILON:
            problems.append(f"{program.name}: scan_en rises {length - capture + enable_rise:.3f} ns after the capture")
        if compared:
            problems.append(f"{program.name}: outputs are compared in a launch and capture")
        if len(applied) != 1 or applied[0] > launch:
            problems.append(f"{program.name}: inputs are not applied once ahead of the launch")
        for moment, action, _ in events:
            if action[0] == "drive" and action[1] != clock and launch < moment <= capture and \
                    action[2] != last_value(events, action[1], moment):
                problems.append(f"{program.name}: {action[1]} changes between launch and capture")
        for reset in RESETS:
            if {a[2] for _, a, _ in events if a[:2] == ("drive", reset)} != {"1"}:
                problems.append(f"{program.name}: {reset} is not held at 1")
    return problems


def last_value(events, signal, moment):
    value = None
    for time_of, action, _ in events:
        if time_of >= moment:
            break
        if action[:2] == ("drive", signal):
            value = action[2]
    return value


# PATTERN DATA
class Collector:
    """Follows the Pattern blocks: opening statements, then a load_unload call and a capture call per pattern,
    closed by a last load_unload call. Every call is checked, and the data of the patterns that keep() accepts
    is held for the bench."""

    def __init__(self, stil, keep):
        self.stil = stil
        self.keep = keep
        self.blocks = []
        self.count = 0
        self.procedures = []
        self.block_names = []
        self.kept = {}
        self.closing = None
        self.programs = None

    def begin(self, block):
        if self.programs is None:
            self.prepare()
        self.block = block
        self.opening = []
        self.state = "opening"
        self.pending = None
        self.block_count = 0

    def prepare(self):
        stil = self.stil
        if not stil.chains or not stil.tables or not stil.procedures:
            raise StilError(f"{stil.path}: a Pattern block ahead of the chains, timing or procedures")
        clocks = []
        for chain in stil.chains:
            clocks += [c for c in chain["clocks"] if c not in clocks]
        self.clocks = clocks
        self.compiler = Compiler(stil, clocks)
        self.programs = {name: self.compiler.compile(name, body, stil.macros) for name, body in stil.procedures.items()}
        shifting = [p for p in self.programs.values() if any(v["shift"] for v in p.vectors)]
        if len(shifting) != 1:
            raise StilError(f"{stil.path}: {len(shifting)} procedures with a Shift")
        self.shift_program = shifting[0]
        self.scan_in = [s for s, use in self.shift_program.shift_parameters.items() if use == "scan_in"]
        self.scan_out = [s for s, use in self.shift_program.shift_parameters.items() if use == "scan_out"]
        self.shift = max(c["ScanLength"] for c in stil.chains)
        self.input_union = []
        self.output_union = []
        self.group_signals = {}
        for program in self.programs.values():
            for reference, use in program.group_parameters.items():
                union = self.input_union if use == "inputs" else self.output_union
                self.group_signals[reference] = stil.resolve(reference, program.name)
                union += [s for s in self.group_signals[reference] if s not in union]
        self.input_position = {s: k for k, s in enumerate(self.input_union)}
        self.output_position = {s: k for k, s in enumerate(self.output_union)}
        self.captures = [n for n, p in self.programs.items() if p is not self.shift_program]

    def statement(self, statement):
        label, keyword, argument = statement
        where = f"{self.stil.path}: Pattern {self.block['name']}"
        if self.state == "opening" and keyword != "Call":
            self.opening.append(statement)
            return
        if keyword != "Call" or argument[0] not in self.programs:
            raise StilError(f"{where}: unsupported {keyword} among the calls")
        target, parameters = argument
        is_shift = self.programs[target] is self.shift_program
        if self.state == "opening":
            self.blocks.append(self.compiler.compile(f"block {self.block['name']}", self.opening, self.stil.macros))
            self.state = "capture"
            if not is_shift:
                raise StilError(f"{where} starts with {target}")
        if is_shift:
            if self.state != "capture":
                raise StilError(f"{where}: two load_unload calls in a row")
            load, unload = self.shift_data(target, parameters)
            if self.pending is not None:
                if self.pending in self.kept:
                    self.kept[self.pending]["unload"] = unload
            elif numpy.any(unload != ord("X")):
                raise StilError(f"{where}: the first call expects values at scan_out")
            self.load = load
            self.label = label
            self.state = "load"
        else:
            if self.state != "load":
                raise StilError(f"{where}: {target} without a load")
            number = self.count
            match = re.fullmatch(r"pattern (\d+)", self.label or "")
            if match and int(match.group(1)) != number:
                raise StilError(f"{where}: the call labelled {self.label!r} is pattern {number} of the burst")
            procedure = self.captures.index(target)
            inputs, outputs = self.capture_data(target, parameters)
            if self.keep(number, procedure, procedure in self.procedures, self.block["name"]):
                self.kept[number] = {"load": self.load, "inputs": inputs, "outputs": outputs,
                                     "procedure": procedure, "block": len(self.blocks) - 1}
            self.procedures.append(procedure)
            self.block_names.append(self.block["name"])
            self.pending = number
            self.count += 1
            self.block_count += 1
            self.state = "capture"

    def end(self):
        if self.state != "load" or self.block_count == 0:
            raise StilError(f"{self.stil.path}: Pattern {self.block['name']} holds no pattern closed by a "
                            "load_unload call")
        self.closing = self.load

    def shift_data(self, target, parameters):
        values = {}
        for reference, raw in parameters:
            signals = self.stil.resolve(reference, target)
            if len(signals) != 1 or signals[0] not in self.shift_program.shift_parameters:
                raise StilError(f"{target}: parameter {reference} is not a scan signal of its Shift")
            values[signals[0]] = expand(raw, f"{target} {reference}")
        missing = set(self.shift_program.shift_parameters) - set(values)
        if missing:
            raise StilError(f"{target}: no data for {sorted(missing)[:3]}")
        lengths = {len(v) for v in values.values()}
        if lengths != {self.shift}:
            raise StilError(f"{target}: scan data of {sorted(lengths)} cycles, the longest chain has {self.shift}")
        load = numpy.array([numpy.frombuffer(values[s].encode(), dtype=numpy.uint8) for s in self.scan_in])
        unload = numpy.array([numpy.frombuffer(values[s].encode(), dtype=numpy.uint8) for s in self.scan_out])
        if numpy.any((load != ord("0")) & (load != ord("1"))):
            raise StilError(f"{target}: scan-in data other than 0 and 1")
        if numpy.any((unload != ord("L")) & (unload != ord("H")) & (unload != ord("X"))):
            raise StilError(f"{target}: scan-out data other than L, H and X")
        return load, unload

    def capture_data(self, target, parameters):
        # Inputs as 0 and 1 over the union of the input groups, outputs as L, H and X over the output groups
        program = self.programs[target]
        inputs = bytearray(b"0" * len(self.input_union))
        outputs = bytearray(b"X" * len(self.output_union))
        given = set()
        for reference, raw in parameters:
            if reference not in program.group_parameters:
                raise StilError(f"{target}: {reference} is not a parameter of the procedure")
            signals = self.group_signals[reference]
            data = expand(raw, f"{target} {reference}")
            if len(data) != len(signals):
                raise StilError(f"{target}: {len(data)} values for the {len(signals)} signals of {reference}")
            use = program.group_parameters[reference]
            allowed = {"0", "1"} if use == "inputs" else {"L", "H", "X"}
            if set(data) - allowed:
                raise StilError(f"{target}: {reference} holds values other than {sorted(allowed)}")
            target_bytes, position = (inputs, self.input_position) if use == "inputs" else \
                (outputs, self.output_position)
            for signal, value in zip(signals, data):
                target_bytes[position[signal]] = ord(value)
            given.add(reference)
        if given != set(program.group_parameters):
            raise StilError(f"{target}: parameters {sorted(set(program.group_parameters) - given)} missing")
        return inputs.decode(), outputs.decode()


# CHAINS AGAINST THE NETLIST
def netlist_ports(path):
    ports = {}
    declaration = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][\w$]*)\s*;", re.M)
    for direction, msb, lsb, name in declaration.findall(Path(path).read_text()):
        kind = "In" if direction == "input" else "Out"
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for index in range(low, high + 1):
                ports[f"{name}[{index}]"] = kind
        else:
            ports[name] = kind
    return ports


def check_chains(stil, netlist_path):
    problems = []
    ports = netlist_ports(netlist_path)
    if set(ports.items()) != set(stil.signals.items()):
        missing = sorted(set(ports) - set(stil.signals))[:3]
        extra = sorted(set(stil.signals) - set(ports))[:3]
        problems.append(f"signals differ from the netlist's ports (missing {missing}, not ports {extra})")
    try:
        instances, assigns, widths = scan_chains.parse(netlist_path, "diorite_mld")
        netlist = scan_chains.Netlist(instances, assigns)
        traced, _ = scan_chains.trace(netlist, widths["scan_in"], "scan_in", "scan_out")
        for index, (elements, _) in enumerate(traced):
            scan_chains.check_domains(index, elements)
        parities = scan_chains.link_parities(netlist, traced)
    except (scan_chains.ChainError, StopIteration, KeyError) as error:
        return problems + [f"the netlist's chains do not trace: {error}"]
    by_input = {c["ScanIn"]: c for c in stil.chains}
    if len(by_input) != len(stil.chains) or len(stil.chains) != len(traced):
        problems.append(f"{len(stil.chains)} chains in the file, {len(traced)} traced in the netlist")
    for index, (elements, inversion) in enumerate(traced):
        chain = by_input.get(f"scan_in[{index}]")
        if chain is None:
            problems.append(f"no chain from scan_in[{index}]")
            continue
        flops = [e for e in elements if e[0] == "flop"]
        names = [e[1] for e in flops]
        if chain["ScanOut"] != f"scan_out[{index}]":
            problems.append(f"{chain['name']} ends at {chain['ScanOut']}, the netlist's at scan_out[{index}]")
        if chain["ScanLength"] != len(flops) or len(chain["cells"]) != len(flops):
            problems.append(f"{chain['name']}: length {chain['ScanLength']} and {len(chain['cells'])} cells, "
                            f"the netlist's {len(flops)}")
            continue
        differ = [k for k, (a, b) in enumerate(zip(chain["cells"], names)) if a != b]
        if differ:
            problems.append(f"{chain['name']}: cell {differ[0]} is {chain['cells'][differ[0]]}, the netlist's "
                            f"{names[differ[0]]} ({len(differ)} cells differ)")
            continue
        parity = 0
        for position, (mark, name) in enumerate(zip(chain["marks"], names)):
            parity ^= mark
            if parity != parities[(index, name)]:
                problems.append(f"{chain['name']}: inversion of cell {position} ({name}) differs from the netlist")
                break
        if chain["ScanInversion"] != inversion:
            problems.append(f"{chain['name']}: ScanInversion {chain['ScanInversion']}, the netlist's {inversion}")
        clocks = []
        for element in flops:
            if element[2] not in clocks:
                clocks.append(element[2])
        if chain["clocks"] != clocks:
            problems.append(f"{chain['name']}: ScanMasterClock {chain['clocks']}, the netlist's {clocks}")
    return problems


# BENCH DATA
def hex_word(bits):
    value = 0
    for k, bit in enumerate(bits):
        value |= int(bit) << k
    return f"{value:0{max(1, (len(bits) + 3) // 4)}x}"


def sv_names(signals):
    for signal in signals:
        if not SV_NAME.match(signal):
            raise StilError(f"signal {signal} has no SystemVerilog name")
    return "{" + ", ".join(reversed(signals)) + "}"


def delay(value):
    return "#" + f"{value:.6f}".rstrip("0").rstrip(".") + ";"


def write_vector(lines, vector, indent, collector, pulses):
    now = 0.0
    for moment, action in vector["events"]:
        if moment > now + EPSILON:
            lines.append(indent + delay(moment - now))
            now = moment
        kind = action[0]
        if kind == "drive":
            lines.append(f"{indent}{action[1]} = 1'b{action[2]};")
            if pulses is not None and action[1] in pulses and action[2] == "1":
                lines.append(f"{indent}note_pulse();")
        elif kind == "inputs":
            mask = [s in collector.group_signals[action[1]] for s in collector.input_union]
            lines.append(f"{indent}apply_inputs(pattern, {len(mask)}'h{hex_word(mask)});")
        elif kind == "outputs":
            mask = [s in collector.group_signals[action[1]] for s in collector.output_union]
            lines.append(f"{indent}check_outputs(pattern, {len(mask)}'h{hex_word(mask)});")
        elif kind == "scan_in":
            lines.append(f"{indent}{sv_names(collector.scan_in)} = load[load_pattern * SHIFT + cycle];")
        elif kind == "scan_out":
            lines.append(f"{indent}check_unload(unload_pattern, cycle);")
    if vector["period"] > now + EPSILON:
        lines.append(indent + delay(vector["period"] - now))


def write_program(lines, program, indent, collector, pulses):
    for vector in program.vectors:
        if vector["shift"]:
            lines.append(f"{indent}shift_start = $realtime;")
            lines.append(f"{indent}for (int cycle = 0; cycle < SHIFT; cycle++) begin")
            write_vector(lines, vector, indent + "    ", collector, None)
            lines.append(f"{indent}end")
            lines.append(f"{indent}shift_end = $realtime;")
        else:
            lines.append(f"{indent}// {vector['table']}")
            write_vector(lines, vector, indent, collector, pulses)


def write_bench_data(out, collector, numbers, source):
    out.mkdir(parents=True, exist_ok=True)
    rows = [collector.kept[n] for n in numbers]

    weight = numpy.left_shift(1, numpy.arange(len(collector.scan_in), dtype=numpy.int64))[:, None]
    digits = (len(collector.scan_in) + 3) // 4

    def words(bits):
        # One word a shift cycle, bit b for scan signal b
        return "".join(f"{w:0{digits}x}\n" for w in (bits.astype(numpy.int64) * weight).sum(axis=0).tolist())

    with open(out / "load.memh", "w") as load, open(out / "unload.memh", "w") as unload, \
            open(out / "unload_mask.memh", "w") as mask:
        for row in rows:
            load.write(words(row["load"] == ord("1")))
            unload.write(words(row["unload"] == ord("H")))
            mask.write(words(row["unload"] != ord("X")))
        load.write(words(collector.closing == ord("1")))
    (out / "inputs.memh").write_text("".join(hex_word([c == "1" for c in r["inputs"]]) + "\n" for r in rows))
    (out / "outputs.memh").write_text("".join(hex_word([c == "H" for c in r["outputs"]]) + "\n" for r in rows))
    (out / "outputs_mask.memh").write_text("".join(hex_word([c != "X" for c in r["outputs"]]) + "\n" for r in rows))
    (out / "procedure.memh").write_text("".join(f"{r['procedure']:x}\n" for r in rows))
    (out / "block.memh").write_text("".join(f"{r['block']:x}\n" for r in rows))
    (out / "number.memh").write_text("".join(f"{n:x}\n" for n in numbers))

    (out / "stil_test.svh").write_text(
        f"// Generated by scripts/stil_read.py from {source}. Do not edit.\n"
        f"localparam int PATTERNS = {len(rows)};\n"
        f"localparam int SHIFT = {collector.shift};\n"
        f"localparam int SCAN_BITS = {len(collector.scan_in)};\n"
        f"localparam int INPUT_BITS = {max(1, len(collector.input_union))};\n"
        f"localparam int OUTPUT_BITS = {max(1, len(collector.output_union))};\n"
        f"localparam string DATA = \"{out.resolve()}\";\n")

    # A file without compared outputs (a transition set) leaves the output word unused.
    inputs = sv_names(collector.input_union)
    outputs = sv_names(collector.output_union) if collector.output_union else "'0"
    lines = [f"// Generated by scripts/stil_read.py from {source}. Do not edit.",
             f"assign pattern_outputs = {outputs};",
             f"assign shift_outputs = {sv_names(collector.scan_out)};",
             "",
             "task automatic apply_inputs(input int pattern, input logic [INPUT_BITS - 1:0] mask);"]
    if collector.input_union:
        lines.append(f"    {inputs} = ({inputs} & ~mask) | (inputs[pattern] & mask);")
    lines += ["endtask",
             "",
             "task automatic run_opening(input int block);",
             "    case (block)"]
    for index, program in enumerate(collector.blocks):
        lines.append(f"        {index}: begin  // {program.name}")
        write_program(lines, program, "            ", collector, None)
        lines.append("        end")
    lines += ["        default: $fatal(1, \"STIL TEST FAIL: no block %0d\", block);",
              "    endcase",
              "endtask",
              "",
              f"// {collector.shift_program.name}",
              "task automatic run_load_unload(input int load_pattern, input int unload_pattern);"]
    write_program(lines, collector.shift_program, "    ", collector, None)
    lines += ["endtask", "",
              "task automatic run_capture(input int procedure_index, input int pattern);",
              "    pulses = 0;",
              "    case (procedure_index)"]
    for index, name in enumerate(collector.captures):
        lines.append(f"        {index}: begin  // {name}")
        write_program(lines, collector.programs[name], "            ", collector, set(collector.clocks))
        lines.append("        end")
    lines += ["        default: $fatal(1, \"STIL TEST FAIL: no procedure %0d\", procedure_index);",
              "    endcase",
              "endtask"]
    (out / "stil_procedures.svh").write_text("\n".join(lines) + "\n")


def pattern_list(text):
    numbers = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        numbers.update(range(int(first), int(last or first) + 1))
    return numbers


def choose(count, procedures, block_names, every, listed, whole):
    if listed is not None:
        outside = sorted(n for n in listed if n >= count)
        if outside:
            raise StilError(f"patterns {outside[:3]} are not in the file of {count}")
        return sorted(listed)
    missing = sorted(set(whole) - set(block_names))
    if missing:
        raise StilError(f"no Pattern block {missing[0]}")
    # Every n-th pattern from the first, with the first pattern of each capture procedure that the stride misses
    chosen = set(range(0, count, every)) | {n for n, name in enumerate(block_names) if name in whole}
    for procedure in sorted(set(procedures) - {procedures[n] for n in chosen}):
        chosen.add(procedures.index(procedure))
    return sorted(chosen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stil", type=Path)
    parser.add_argument("--netlist", type=Path, required=True,
                        help="netlist whose ports and chains the file must match")
    parser.add_argument("--out", type=Path, help="folder for the bench data")
    selection = parser.add_mutually_exclusive_group()
    selection.add_argument("--every", type=int, default=1, help="run every n-th pattern, from the first")
    selection.add_argument("--patterns", help="pattern numbers to run, such as 4,5 or 100-120")
    parser.add_argument("--whole", action="append", default=[], help="Pattern block to run whole beside the stride")
    parser.add_argument("--shards", type=int, default=1, help="split the chosen patterns into this many benches")
    parser.add_argument("--shift-period", type=float, default=10.0, help="ns")
    parser.add_argument("--period", action="append", default=["core_clk=1.25", "reg_clk=5"],
                        help="functional period of a clock in ns, as CLOCK=NS")
    args = parser.parse_args()
    periods = dict((p.split("=")[0], float(p.split("=")[1])) for p in args.period)

    try:
        listed = pattern_list(args.patterns) if args.patterns else None
        if args.every < 1 or args.shards < 1:
            raise StilError("--every and --shards must be 1 or more")
        if listed is not None:
            if args.whole:
                raise StilError("--whole goes with --every, not --patterns")

            def keep(number, procedure, seen, block):
                return number in listed
        else:
            def keep(number, procedure, seen, block):
                return number % args.every == 0 or not seen or block in args.whole
        stil = Stil(args.stil)
        collector = Collector(stil, keep)
        stil.parse(collector)
        programs = {**collector.programs, **{p.name: p for p in collector.blocks}}
        problems = check_chains(stil, args.netlist)
        problems += check_procedures(programs, collector.shift_program, collector.clocks, args.shift_period, periods)
        if problems:
            for problem in problems[:20]:
                print(f"stil_read: {problem}")
            raise StilError(f"{len(problems)} problems in {args.stil}")
        numbers = choose(collector.count, collector.procedures, collector.block_names, args.every, listed, args.whole)
        if not numbers:
            raise StilError("no patterns chosen")
        if args.out and args.shards == 1:
            write_bench_data(args.out, collector, numbers, args.stil)
        elif args.out:
            # Contiguous runs of the chosen patterns, one bench each. A shard opens with its first pattern's block
            # and compares no unload before its first load, as the tester's run of the whole file does.
            if args.shards > len(numbers):
                raise StilError(f"{args.shards} shards for {len(numbers)} patterns")
            bounds = [len(numbers) * k // args.shards for k in range(args.shards + 1)]
            for shard in range(args.shards):
                write_bench_data(args.out / f"shard_{shard}", collector, numbers[bounds[shard]:bounds[shard + 1]],
                                 args.stil)
    except (StilError, OSError, ValueError) as error:
        sys.exit(f"stil_read: FAIL {error}")
    kinds = ", ".join(f"{collector.procedures.count(k)} {name}" for k, name in enumerate(collector.captures)
                      if k in collector.procedures)
    stride = f"patterns {args.patterns}" if args.patterns else \
        ("every pattern" if args.every == 1 else f"one in {args.every}")
    if args.whole:
        stride += f" and the whole of {', '.join(args.whole)}"
    print(f"stil_read: {args.stil}: {collector.count} patterns ({kinds}) in {len(stil.patterns)} blocks, "
          f"{len(stil.chains)} chains matching the netlist, {collector.shift} shift cycles; "
          f"{len(numbers)} chosen ({stride}, {numbers[0]} to {numbers[-1]})"
          f"{f' in {args.shards} shards' if args.shards > 1 and args.out else ''}")


if __name__ == "__main__":
    main()

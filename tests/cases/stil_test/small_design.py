#!/usr/bin/env python3
import argparse
import random
from pathlib import Path

# A netlist of diorite_mld's ports around 50 scan flops, with pattern files and fault lists in the ATPG's formats
# whose responses come from this script's own evaluation of the same cells. Chains 0 to 14 hold three core_clk
# flops each, and chain 15 two reg_clk flops, a lockup latch and two core_clk flops, so that it is the longest.
INPUTS = [("core_clk", 1), ("core_rst_n", 1), ("re_valid", 1), ("re_data", 160), ("re_last", 1), ("re_slot", 1),
          ("re_pair", 3), ("wm_valid", 1), ("wm_data", 64), ("wm_carrier", 2), ("wm_slot", 1), ("wm_pair", 3),
          ("llr_ready", 1), ("reg_clk", 1), ("reg_rst_n", 1), ("reg_req", 1), ("reg_write", 1), ("reg_addr", 16),
          ("reg_wdata", 32), ("tck", 1), ("trst_n", 1), ("tms", 1), ("tdi", 1), ("test_mode", 1), ("scan_en", 1),
          ("scan_in", 16)]
OUTPUTS = [("re_ready", 1), ("wm_ready", 1), ("llr_valid", 1), ("llr_data", 64), ("reg_ack", 1), ("reg_rdata", 32),
           ("tdo", 1), ("scan_out", 16)]
HELD = {"test_mode": 1, "scan_en": 0, "trst_n": 0, "tck": 0, "tms": 1, "tdi": 0}
RESETS = {"core_rst_n": 1, "reg_rst_n": 1}
CELL = {"NAND2": "NAND2xp33_ASAP7_75t_R", "XOR2": "XOR2xp5_ASAP7_75t_R", "INV": "INVx1_ASAP7_75t_R",
        "BUF": "BUFx2_ASAP7_75t_R", "FLOP": "SDFHx1_ASAP7_75t_R", "LATCH": "DLLx1_ASAP7_75t_R",
        "TIELO": "TIELOx1_ASAP7_75t_R"}
FUNCTION = {"NAND2": lambda a, b: 1 - (a & b), "XOR2": lambda a, b: a ^ b, "INV": lambda a: 1 - a,
            "BUF": lambda a: a}
UNKNOWN_FLOP = "f14_c"  # its unload is X in every pattern, to exercise the mask
UNKNOWN_OUTPUT = "llr_data[14]"


def bits(ports):
    return [f"{name}[{k}]" if width > 1 else name for name, width in ports for k in range(width)]


class Design:
    def __init__(self):
        self.flops = {}  # name -> (clock, data net, scan-in net)
        self.logic = []  # (kind, instance, inputs, output) in evaluation order
        self.order = []  # chains of flop and latch names from scan_in
        self.outputs = {}  # output bit -> net

        def qn(flop):
            return f"{flop}_qn"

        def gate(kind, instance, inputs):
            output = f"{instance}_y"
            self.logic.append((kind, instance, inputs, output))
            return output

        for chain in range(15):
            names = [f"f{chain}_{k}" for k in "abc"]
            self.order.append(names)
            for name in names:
                self.flops[name] = ["core_clk", None, None]
        for chain in range(15):
            a, b, c = self.order[chain]
            after = self.order[(chain + 1) % 15][0]
            self.flops[a][1] = gate("XOR2", f"x{chain}", [qn(b), f"re_data[{chain}]"])
            self.flops[b][1] = gate("NAND2", f"n{chain}", [qn(a), qn(after)])
            self.flops[c][1] = gate("NAND2", f"m{chain}", [qn(b), f"re_data[{chain + 15}]"])
            self.outputs[f"llr_data[{chain}]"] = gate("BUF", f"o{chain}", [qn(a)])
        self.order.append(["r0", "r1", "lockup", "g0", "g1"])
        self.flops.update({"r0": ["reg_clk", None, None], "r1": ["reg_clk", None, None],
                           "g0": ["core_clk", None, None], "g1": ["core_clk", None, None]})
        self.flops["r0"][1] = gate("INV", "i_r0", [qn("r1")])
        self.flops["r1"][1] = gate("XOR2", "x_r1", [qn("r0"), "reg_wdata[0]"])
        self.flops["g0"][1] = gate("NAND2", "n_g0", [qn("f0_b"), qn("g0")])
        self.flops["g1"][1] = gate("XOR2", "x_g1", [qn("g0"), qn("f0_c")])
        self.outputs["reg_rdata[0]"] = gate("BUF", "o_r1", [qn("r1")])

        # Chains end at scan_out, chain 15 through an inverter
        for chain, names in enumerate(self.order):
            source = f"scan_in[{chain}]"
            for name in names:
                if name == "lockup":
                    source = "lockup_q"
                    continue
                self.flops[name][2] = source
                source = qn(name)
            if chain == 15:
                source = gate("INV", "so_inv15", [source])
            self.outputs[f"scan_out[{chain}]"] = gate("BUF", f"so_buf{chain}", [source])
        self.flop_names = [n for chain in self.order for n in chain if n != "lockup"]
        self.input_bits = [b for b in bits(INPUTS)
                           if b.split("[")[0] not in HELD and b.split("[")[0] not in ("core_clk", "reg_clk", "scan_in")]
        self.output_bits = bits(OUTPUTS)

    def evaluate(self, state, inputs, force=None):
        # Net values with the flops holding state; force ties one cell pin, (instance, pin) -> value
        values = dict(inputs)
        for name, value in state.items():
            values[f"{name}_qn"] = 1 - value
        for kind, instance, sources, output in self.logic:
            arguments = []
            for pin, net in zip(("A", "B"), sources):
                arguments.append(force[1] if force and force[0] == (instance, pin) else values[net])
            values[output] = FUNCTION[kind](*arguments)
            if force and force[0] == (instance, "Y"):
                values[output] = force[1]
        return values

    def pulse(self, state, inputs, clock, force=None):
        values = self.evaluate(state, inputs, force)
        return {n: values[self.flops[n][1]] if self.flops[n][0] == clock else v for n, v in state.items()}

    def observed(self, after, values, stuck_at):
        unload = "".join("X" if n == UNKNOWN_FLOP else str(after[n]) for n in self.flop_names)
        if not stuck_at:
            return unload, None
        outputs = "".join("X" if b == UNKNOWN_OUTPUT else str(values[self.outputs[b]]) if b in self.outputs else "0"
                          for b in self.output_bits)
        return unload, outputs

    def netlist(self):
        lines = ["module diorite_mld (" + ", ".join(n for n, _ in INPUTS + OUTPUTS) + ");"]
        for direction, ports in (("input", INPUTS), ("output", OUTPUTS)):
            for name, width in ports:
                lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
        nets = [f"{n}_qn" for n in self.flop_names] + [o for *_, o in self.logic] + ["lockup_q", "tie_lo",
                                                                                    "core_clk_buffered"]
        lines += [f"  wire {net};" for net in nets]
        lines.append(f"  {CELL['TIELO']} tie_lo_cell (.L(tie_lo));")
        lines.append(f"  {CELL['BUF']} core_clk_buffer (.A(core_clk), .Y(core_clk_buffered));")
        for kind, instance, sources, output in self.logic:
            pins = ", ".join(f".{p}({n})" for p, n in zip(("A", "B"), sources))
            lines.append(f"  {CELL[kind]} {instance} ({pins}, .Y({output}));")
        for name in self.flop_names:
            clock, data, scan_in = self.flops[name]
            clock = "core_clk_buffered" if clock == "core_clk" else clock
            lines.append(f"  {CELL['FLOP']} {name} (.CLK({clock}), .D({data}), .SE(scan_en), .SI({scan_in}), "
                         f".QN({name}_qn));")
        lines.append(f"  {CELL['LATCH']} lockup (.CLK(reg_clk), .D(r1_qn), .Q(lockup_q));")
        for bit in self.output_bits:
            lines.append(f"  assign {bit} = {self.outputs.get(bit, 'tie_lo')};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def header(out, design, held, inputs):
    out.write(f"held {' '.join(f'{p} {v}' for p, v in held.items())}\n")
    out.write(f"inputs {len(inputs)}\n" + "".join(f"  {b}\n" for b in inputs))
    out.write(f"outputs {len(design.output_bits)}\n" + "".join(f"  {b}\n" for b in design.output_bits))
    out.write(f"flops {len(design.flop_names)}\n" + "".join(f"  {n}\n" for n in design.flop_names))


def stuck_at_set(design, rng, count, path, title):
    patterns = []
    with path.open("w") as out:
        out.write(f"# {title}, generated by tests/cases/stil_test/small_design.py. Do not edit.\n")
        header(out, design, HELD, design.input_bits)
        for number in range(count):
            clock = "reg_clk" if number % 4 == 3 else "core_clk"
            state = {n: rng.randint(0, 1) for n in design.flop_names}
            inputs = {b: rng.randint(0, 1) for b in design.input_bits}
            values = design.evaluate(state, inputs)
            unload, outputs = design.observed(design.pulse(state, inputs, clock), values, True)
            out.write(f"pattern {number} capture {clock}\n")
            out.write("  inputs " + "".join(str(inputs[b]) for b in design.input_bits) + "\n")
            out.write("  load " + "".join(str(state[n]) for n in design.flop_names) + "\n")
            out.write(f"  outputs {outputs}\n  unload {unload}\n")
            patterns.append((state, inputs, clock, unload, outputs))
    return patterns


def transition_set(design, rng, count, path):
    inputs_listed = [b for b in design.input_bits if b not in RESETS]
    patterns = []
    with path.open("w") as out:
        out.write("# Launch-on-capture patterns of the small design, generated by tests/cases/stil_test/small_design.py."
                  " Do not edit.\n")
        header(out, design, dict(HELD, **RESETS), inputs_listed)
        for number in range(count):
            clock = "reg_clk" if number % 5 == 4 else "core_clk"
            state = {n: rng.randint(0, 1) for n in design.flop_names}
            inputs = dict({b: rng.randint(0, 1) for b in inputs_listed}, **RESETS)
            launched = design.pulse(state, inputs, clock)
            unload, _ = design.observed(design.pulse(launched, inputs, clock), None, False)
            out.write(f"pattern {number} launch_capture {clock}\n")
            out.write("  inputs " + "".join(str(inputs[b]) for b in inputs_listed) + "\n")
            out.write("  load " + "".join(str(state[n]) for n in design.flop_names) + "\n")
            out.write(f"  unload {unload}\n")
            patterns.append((state, inputs, clock, launched, unload))
    return patterns


def stuck_at_faults(design, patterns, path):
    with path.open("w") as out:
        out.write("# instance pin stuck-at class first-detecting-pattern representative\n")
        for kind, instance, sources, _ in design.logic:
            for pin in ("A", "B")[:len(sources)]:
                for value in (0, 1):
                    first = "-"
                    for number, (state, inputs, clock, unload, outputs) in enumerate(patterns):
                        force = ((instance, pin), value)
                        values = design.evaluate(state, inputs, force)
                        faulty = design.observed(design.pulse(state, inputs, clock, force), values, True)
                        if any(a != b and "X" not in (a, b) for a, b in zip(unload + outputs, "".join(faulty))):
                            first = number
                            break
                    verdict = "detected" if first != "-" else "undetected"
                    out.write(f"{instance} {pin} {value} {verdict} {first} =\n")


def transition_faults(design, patterns, path):
    # Slow-to-rise at a cell output: 0 in the loaded state, 1 in the launched state, and a stuck-at-0 there in the
    # launched state changes a captured flop
    with path.open("w") as out:
        out.write("# instance pin rise|fall class first-detecting-pattern\n")
        for kind, instance, _, output in design.logic:
            for value, label in ((0, "rise"), (1, "fall")):
                first = "-"
                for number, (state, inputs, clock, launched, unload) in enumerate(patterns):
                    before = design.evaluate(state, inputs)[output]
                    after = design.evaluate(launched, inputs)[output]
                    if before != value or after != 1 - value:
                        continue
                    faulty = design.pulse(launched, inputs, clock, ((instance, "Y"), value))
                    faulty_unload, _ = design.observed(faulty, None, False)
                    if any(a != b and "X" not in (a, b) for a, b in zip(unload, faulty_unload)):
                        first = number
                        break
                verdict = "detected" if first != "-" else "undetected"
                out.write(f"{instance} Y {label} {verdict} {first}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    design = Design()
    out = args.out
    for folder in ("patterns", "netlist"):
        (out / folder).mkdir(parents=True, exist_ok=True)
    (out / "netlist" / "diorite_mld.v").write_text(design.netlist())
    stuck = stuck_at_set(design, rng, 16, out / "patterns" / "stuck_at.pat", "Stuck-at patterns of the small design")
    stuck_at_faults(design, stuck, out / "patterns" / "stuck_at_faults.txt")
    transitions = transition_set(design, rng, 20, out / "patterns" / "transition.pat")
    transition_faults(design, transitions, out / "patterns" / "transition_faults.txt")
    stuck_at_set(design, rng, 4, out / "patterns" / "topup.pat", "Top-up stuck-at patterns of the small design")
    print(f"small_design: {len(design.flop_names)} flops, {len(design.logic)} cells, 16 stuck-at, 20 transition and "
          f"4 top-up patterns in {out}")


if __name__ == "__main__":
    main()

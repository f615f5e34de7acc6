#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import scan_chains  # noqa: E402

CASES = {
    "cut_chain": "the scan input of a flop in the middle of chain 5 is tied low",
    "crossed_domains": "the first reg_clk flop trades places with a core_clk flop in the middle of chain 0",
    "scan_enable_low": "the scan enable of a flop in the middle of chain 7 is tied low",
    "gate_test_low": "the test enable of the clock gate ahead of a flop in the middle of chain 9 is tied low",
}


def reference(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?|\d*'[bh][0-9a-fA-F]+", net) else f"\\{net} "


def reconnect(text, instance, pin, net):
    # Rewrites one pin connection inside the named instance
    start = re.search(rf"\s\\?{re.escape(instance)}\s+\(", text)
    if not start:
        sys.exit(f"spoil_netlist: instance {instance} not found")
    end = text.index(";", start.end())
    body = text[start.end():end]
    new_body, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", lambda _: f".{pin}({reference(net)})", body, count=1)
    if count != 1:
        sys.exit(f"spoil_netlist: {instance} has no pin {pin}")
    return text[:start.end()] + new_body + text[end:]


def flops(chain_elements):
    return [name for kind, name, _, _ in chain_elements if kind == "flop"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    instances, assigns, ports = scan_chains.parse(args.netlist, "diorite_mld")
    netlist = scan_chains.Netlist(instances, assigns)
    chains, _ = scan_chains.trace(netlist, ports["scan_in"], "scan_in", "scan_out")
    text = Path(args.netlist).read_text()

    if args.case == "cut_chain":
        victim = flops(chains[5][0])[len(chains[5][0]) // 2]
        text = reconnect(text, victim, "SI", "1'b0")
    elif args.case == "scan_enable_low":
        victim = flops(chains[7][0])[len(chains[7][0]) // 2]
        text = reconnect(text, victim, "SE", "1'b0")
    elif args.case == "gate_test_low":
        victim = flops(chains[9][0])[len(chains[9][0]) // 2]
        net = netlist.pin(victim, "CLK")
        gate = None
        while net in netlist.driver:
            driver = netlist.driver[net]
            if instances[driver][0].startswith("ICG"):
                gate = driver
                break
            net = netlist.pin(driver, "A")
        if gate is None:
            sys.exit(f"spoil_netlist: no clock gate ahead of {victim}")
        text = reconnect(text, gate, "SE", "1'b0")
        victim = gate
    else:
        # Positions p X q and r Y s become p Y q and r X s.
        reg_chain = next(i for i, (elements, _) in enumerate(chains) if any(e[2] == "reg_clk" for e in elements))
        first = next(e[1] for e in chains[reg_chain][0] if e[2] == "reg_clk")
        core = chains[0][0][len(chains[0][0]) // 2][1]
        after = {}
        for elements, _ in chains:
            for current, following in zip(elements, elements[1:]):
                after[current[1]] = following[1]
        outputs = {name: netlist.pin(name, "QN") for name in (first, core)}
        inputs = {name: netlist.pin(name, "SI") for name in (first, core)}
        text = reconnect(text, first, "SI", inputs[core])
        text = reconnect(text, core, "SI", inputs[first])
        for name, source in ((after[first], core), (after[core], first)):
            pin = "D" if scan_chains.LOCKUP.match(instances[name][0]) else "SI"
            text = reconnect(text, name, pin, outputs[source])
        victim = f"{first} and {core}"

    args.output.write_text(text)
    print(f"spoil_netlist: {args.case}: {CASES[args.case]} ({victim})")


if __name__ == "__main__":
    main()

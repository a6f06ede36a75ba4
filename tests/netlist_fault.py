#!/usr/bin/env python3
"""Writes a copy of a placed netlist with one fault, for the self-tests of the gate-level checks."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))

import gate_netlist as netlist  # noqa: E402
import scan_shift  # noqa: E402


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def set_pin(text, instance, pin, net):
    """Connects one pin of one instance to net (empty: unconnected)."""
    forms = {verilog_name(instance), "\\" + instance + " "}
    names = "|".join(re.escape(form) for form in forms)
    match = re.compile(r"(?m)^\s*\w+\s+(?:" + names + r")\s*\(").search(text)
    if match is None:
        raise SystemExit(f"no instance {instance}")
    end = text.index(";", match.end())
    statement = text[match.end():end]
    connection = re.compile(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    if not connection.search(statement):
        raise SystemExit(f"{instance} has no pin {pin}")
    replacement = f".{pin}({verilog_name(net) if net else ''})"
    statement = connection.sub(lambda _: replacement, statement, count=1)
    return text[:match.end()] + statement + text[end:]


def driving_flop(module, modules, port):
    """The flop whose output reaches an output port through buffers and inverters alone."""
    index = scan_shift.Connectivity(module, modules)
    drivers = {}
    for name, pins in index.pins.items():
        for pin, net in pins.items():
            if pin in scan_shift.CELL_OUTPUTS:
                drivers[net] = (name, pin)
    net = port
    for _ in range(scan_shift.TRACE_DEPTH):
        if net not in drivers:
            break
        name, pin = drivers[net]
        cell = index.cells[name]
        if scan_shift.prefix_match(scan_shift.SCAN_FLOPS, cell):
            return name, index.pins[name]
        passing = scan_shift.prefix_match(scan_shift.CHAIN_CELLS, cell)
        if not passing:
            break
        net = index.pins[name].get(passing[0])
    raise SystemExit(f"no flop drives {port} through buffers alone")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", help="chain file of the netlist, for the chain faults")
    parser.add_argument("--output", required=True)
    faults = parser.add_mutually_exclusive_group(required=True)
    faults.add_argument("--swap-scan-inputs", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                        help="swaps the scan inputs of the flops at POSITION and POSITION + 1 of CHAIN")
    faults.add_argument("--open-scan-input", type=int, metavar="CHAIN",
                        help="leaves the scan input of the first flop of CHAIN unconnected")
    faults.add_argument("--swap-chain-entries", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                        help="writes the chain file with the flops at POSITION and POSITION + 1 of CHAIN swapped")
    faults.add_argument("--hold-output", metavar="PORT",
                        help="feeds the flop behind output PORT from its own output, so that reset never reaches it")
    arguments = parser.parse_args()

    if arguments.swap_chain_entries:
        chain, position = arguments.swap_chain_entries
        lines = Path(arguments.chains).read_text().splitlines(keepends=True)
        header = next(number for number, line in enumerate(lines) if line.split()[:2] == ["chain", str(chain)])
        first = header + 1 + position
        lines[first], lines[first + 1] = lines[first + 1], lines[first]
        Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.output).write_text("".join(lines))
        print(f"chain {chain}: entries {position} and {position + 1} of the list swapped")
        return

    text = Path(arguments.netlist).read_text()
    if arguments.hold_output:
        modules = netlist.read_netlists([arguments.netlist])
        name, pins = driving_flop(modules[arguments.top], modules, arguments.hold_output)
        text = set_pin(text, name, "D", pins["QN"])
        print(f"{arguments.hold_output}: {name} feeds its D from its QN ({pins['QN']})")
    else:
        chains = scan_shift.read_chain_file(arguments.chains)
        if arguments.swap_scan_inputs:
            chain, position = arguments.swap_scan_inputs
            first, second = chains[chain]["flops"][position:position + 2]
            modules = netlist.read_netlists([arguments.netlist])
            index = scan_shift.Connectivity(modules[arguments.top], modules)
            first_input = index.pins[first]["SI"]
            second_input = index.pins[second]["SI"]
            text = set_pin(text, first, "SI", second_input)
            text = set_pin(text, second, "SI", first_input)
            print(f"chain {chain}: scan inputs of {first} and {second} swapped")
        else:
            first = chains[arguments.open_scan_input]["flops"][0]
            text = set_pin(text, first, "SI", "")
            print(f"chain {arguments.open_scan_input}: scan input of {first} left open")
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()

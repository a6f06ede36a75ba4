#!/usr/bin/env python3
"""Scan shift simulation: flushes a walking one and random data through every chain of a placed netlist."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import gate_netlist as netlist

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scan" / "scan_shift_tb.sv"

# cell name prefix: scan input, chain output, inverts
SCAN_FLOPS = {"SDFH": ("SI", "QN", True)}
# cells a chain may pass between its flops: input, output, inverts
# Repair puts clock inverters (CKINVDC) on scan paths too.
CHAIN_CELLS = {"BUF": ("A", "Y", False), "HB": ("A", "Y", False), "INV": ("A", "Y", True), "CKINV": ("A", "Y", True)}
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
TRACE_DEPTH = 64


def prefix_match(table, cell):
    for prefix, value in table.items():
        if cell.startswith(prefix):
            return value
    return None


def read_chain_file(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("chain "):
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"{path}:{number}: a chain line has five fields")
            current = {"length": int(fields[4]), "flops": []}
            chains[int(fields[1])] = current
        elif current is None:
            raise SystemExit(f"{path}:{number}: a flop before the first chain line")
        else:
            current["flops"].append(netlist.plain_name(line))
    if not chains:
        raise SystemExit(f"{path} lists no chain")
    return chains


class Connectivity:
    """Nets of one module, by bit: the load pins of every net and the net of every pin."""

    def __init__(self, module, modules):
        self.cells = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        for cell, name, connections in module.instances:
            self.cells[name] = cell
            block = modules.get(cell)
            for pin, parts in connections.items():
                for pin_bit, net in self.pin_bits(block, pin, parts):
                    self.pins[name][pin_bit] = net
                    if block is not None:
                        is_load = block.directions.get(pin) == "input"
                    else:
                        is_load = pin not in CELL_OUTPUTS
                    if is_load:
                        self.loads[net].append((name, pin_bit))

    @staticmethod
    def pin_bits(block, pin, parts):
        if block is None or block.widths.get(pin, 1) == 1:
            return [(pin, netlist.plain_name(part)) for part in parts[:1]]
        width = block.widths[pin]
        nets = []
        for part in parts:
            part = netlist.plain_name(part)
            bus = re.match(r"^(.*)\[(\d+):(\d+)\]$", part)
            if bus:
                high, low = int(bus.group(2)), int(bus.group(3))
                step = -1 if high >= low else 1
                nets += [f"{bus.group(1)}[{index}]" for index in range(high, low + step, step)]
            else:
                nets.append(part)
        if len(nets) != width:
            return []
        return [(f"{pin}[{width - 1 - position}]", net) for position, net in enumerate(nets)]

    def follow(self, start, accept):
        """Breadth-first from net start through buffers and inverters; the first load or net that accept takes."""
        frontier = [(start, False)]
        seen = {start}
        for _ in range(TRACE_DEPTH):
            following = []
            for net, inverted in frontier:
                if accept(net, None, None):
                    return net, None, inverted
                for instance, pin in self.loads.get(net, []):
                    if accept(net, instance, pin):
                        return net, (instance, pin), inverted
                    passing = prefix_match(CHAIN_CELLS, self.cells[instance])
                    if passing and pin == passing[0]:
                        output = self.pins[instance].get(passing[1])
                        if output and output not in seen:
                            seen.add(output)
                            following.append((output, inverted ^ passing[2]))
            frontier = following
        return None


class Chains:
    """Expected chains of each module that has a chain file, traced through its netlist."""

    def __init__(self, modules, chain_files, ports):
        self.modules = modules
        self.chain_files = chain_files
        self.scan_in, self.scan_out = ports
        self.connectivity = {}
        self.results = {}

    def nets_of(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules)
        return self.connectivity[name]

    def expect(self, module_name, chain):
        """(length, inverts, problems) of one chain; length 0 where nothing tells it."""
        key = (module_name, chain)
        if key not in self.results:
            self.results[key] = self.trace(module_name, chain)
        return self.results[key]

    def trace(self, module_name, chain):
        index = self.nets_of(module_name)
        listed = self.chain_files.get(module_name, {}).get(chain)
        start = f"{self.scan_in}[{chain}]"
        end = f"{self.scan_out}[{chain}]"
        if listed is not None:
            return self.trace_flops(index, listed, start, end)
        return self.trace_blocks(index, start, end)

    def trace_flops(self, index, listed, start, end):
        problems = []
        flops = listed["flops"]
        if listed["length"] != len(flops):
            problems.append(f"the chain file gives {listed['length']} flops and lists {len(flops)}")
        inverts = False
        for name in flops:
            scan = prefix_match(SCAN_FLOPS, index.cells.get(name, ""))
            if scan is None:
                problems.append(f"{name} is not a scan flop of the netlist")
                break
            inverts ^= scan[2]
        net = start
        previous = start
        for name in flops if not problems else []:
            scan_input, scan_output, _ = prefix_match(SCAN_FLOPS, index.cells[name])
            found = index.follow(net, lambda _net, instance, pin: (instance, pin) == (name, scan_input))
            if found is None:
                problems.append(f"{name} is not fed from {previous}")
                break
            inverts ^= found[2]
            net = index.pins[name].get(scan_output)
            previous = name
            if net is None:
                problems.append(f"{name} drives no net from {scan_output}")
                break
        if not problems:
            found = index.follow(net, lambda found_net, instance, _pin: instance is None and found_net == end)
            if found is None:
                problems.append(f"{end} is not fed from {previous}")
            else:
                inverts ^= found[2]
        return len(flops), inverts, problems

    def trace_blocks(self, index, start, end):
        problems = []
        length = 0
        inverts = False
        net = start
        previous = start
        blocks = set(self.chain_files) & set(self.modules)

        def block_input(found_net, instance, pin):
            if instance is None:
                return found_net == end
            return index.cells[instance] in blocks and re.fullmatch(rf"{self.scan_in}\[\d+\]", pin) is not None

        for _ in range(len(index.cells)):
            found = index.follow(net, block_input)
            if found is None:
                problems.append(f"no chain of a block nor {end} is fed from {previous}")
                break
            found_net, load, inverted = found
            inverts ^= inverted
            if load is None:
                break
            instance, pin = load
            block_chain = int(re.search(r"\[(\d+)\]", pin).group(1))
            block_length, block_inverts, block_problems = self.expect(index.cells[instance], block_chain)
            problems += [f"{instance}: {problem}" for problem in block_problems]
            length += block_length
            inverts ^= block_inverts
            previous = f"{instance}/{self.scan_out}[{block_chain}]"
            net = index.pins[instance].get(f"{self.scan_out}[{block_chain}]")
            if net is None:
                problems.append(f"{previous} is not connected")
                break
        if length == 0 and not problems:
            problems.append("the chain holds no flop")
        return length, inverts, problems


def write_setup(path, top, chain_count, expected, margin, ports, clocks, resets):
    lengths = ", ".join(str(expected[chain][0]) for chain in range(chain_count))
    inverts = ", ".join(str(int(expected[chain][1])) for chain in range(chain_count))
    values = {ports["scan_en"]: "scan_enable", ports["scan_in"]: "scan_input"}
    values.update({clock: "clock" for clock in clocks})
    values.update({reset: "1'b1" for reset in resets})
    outputs = {ports["scan_out"]: "scan_output"}
    text = f"""`timescale 1ns/1ps

package scan_setup_pkg;
  localparam int CHAINS = {chain_count};
  localparam int LONGEST = {max(length for length, _, _ in expected.values())};
  localparam int MARGIN = {margin};
  localparam real PERIOD_NS = 10.0;
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTS [CHAINS] = '{{{inverts}}};
endpackage

module scan_design (
  input logic clock,
  input logic scan_enable,
  input logic [{chain_count - 1}:0] scan_input,
  output wire [{chain_count - 1}:0] scan_output
);

  {top.name} dut (
{netlist.harness_connections(top, values, outputs)}
  );

endmodule
"""
    Path(path).write_text(text)


def parse_bench(log):
    results = {}
    for match in re.finditer(r"^chain (\d+) length (-?\d+) measured (-?\d+) checked (\d+) unknown (\d+) "
                             r"mismatches (\d+)$", log, flags=re.M):
        values = [int(value) for value in match.groups()]
        results[values[0]] = dict(zip(["length", "measured", "checked", "unknown", "mismatches"], values[1:]))
    verdict = re.search(r"^SCAN (PASS|FAIL)", log, flags=re.M)
    return results, verdict.group(1) if verdict else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the design")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file (design and blocks)")
    parser.add_argument("--chains", action="append", required=True, metavar="MODULE=FILE",
                        help="chain file that the scan step wrote for a module")
    parser.add_argument("--count", type=int, required=True, help="number of scan chains of the design")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--clocks", default="clk", help="clock ports, comma-separated, all run the shift clock")
    parser.add_argument("--resets", default="rst_n", help="active-low reset ports, held inactive")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--margin", type=int, default=64, help="shift cycles beyond the longest chain, each phase")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--simulate", help="simulator wrapper (default: $SIMULATE)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="kit platform folder")
    parser.add_argument("--timeout", type=int, default=900, help="seconds the simulation may take")
    arguments = parser.parse_args()

    simulate = netlist.simulator_from(arguments.simulate)
    if not arguments.platform:
        raise SystemExit("no kit platform: give --platform or set PLATFORM_DIR")
    for path in arguments.netlist + arguments.models + [str(BENCH)]:
        if not Path(path).is_file():
            raise SystemExit(f"missing input {path}")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    modules = netlist.read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
    top = modules[arguments.top]
    chain_files = {}
    for entry in arguments.chains:
        module_name, _, path = entry.partition("=")
        if not Path(path).is_file():
            raise SystemExit(f"missing chain file {path}")
        chain_files[module_name] = read_chain_file(path)
    ports = {"scan_en": arguments.scan_enable, "scan_in": arguments.scan_in, "scan_out": arguments.scan_out}
    clocks = [port for port in arguments.clocks.split(",") if port]
    resets = [port for port in arguments.resets.split(",") if port]
    for port in clocks + resets + list(ports.values()):
        if port not in top.directions:
            raise SystemExit(f"{arguments.top} has no port {port}")
    for port in ("scan_in", "scan_out"):
        if top.widths[ports[port]] != arguments.count:
            raise SystemExit(f"{ports[port]} is {top.widths[ports[port]]} bits wide, not {arguments.count}")

    # expected chains, traced through the netlists
    chains = Chains(modules, chain_files, (arguments.scan_in, arguments.scan_out))
    expected = {chain: chains.expect(arguments.top, chain) for chain in range(arguments.count)}
    extra = sorted(set(chain_files.get(arguments.top, {})) - set(range(arguments.count)))
    if extra:
        raise SystemExit(f"the chain file of {arguments.top} lists chains {extra} beyond {arguments.count}")

    # simulation
    models = work / "cells.v"
    netlist.prepare_models(modules, arguments.platform, arguments.models, models)
    setup = work / "scan_setup.sv"
    write_setup(setup, top, arguments.count, expected, arguments.margin, ports, clocks, resets)
    file_list = work / "files.f"
    sources = [setup, models] + [Path(path) for path in arguments.models + arguments.netlist] + [BENCH]
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in sources))
    status, seconds, log = netlist.run_simulation(simulate, file_list, "scan_shift_tb", arguments.seed,
                                                  work / "simulation.log", arguments.timeout)
    observed, verdict = parse_bench(log)

    # report
    lines = [f"scan shift of {arguments.top}: {arguments.count} chains, seed {arguments.seed}, "
             f"simulation {seconds:.0f} s, exit {status}", ""]
    lines.append(f"{'chain':>5}  {'length':>6}  {'measured':>8}  {'checked':>7}  {'unknown':>7}  {'mismatch':>8}  result")
    failed = 0
    simulation_failed = 0
    for chain in range(arguments.count):
        length, _, problems = expected[chain]
        result = observed.get(chain)
        reasons = []
        if result is None:
            reasons.append("no result from the simulation")
            columns = ["-"] * 4
        else:
            columns = [result["measured"], result["checked"], result["unknown"], result["mismatches"]]
            if length == 0:
                reasons.append("no expected length")
            elif result["measured"] != length:
                reasons.append(f"flushed after {result['measured']} cycles" if result["measured"] > 0
                               else "scan output never known")
            if result["unknown"]:
                reasons.append(f"{result['unknown']} unknown bits after the flush")
            if result["mismatches"]:
                every = result["mismatches"] == result["checked"] - result["unknown"]
                reasons.append("every bit inverted" if every else f"{result['mismatches']} wrong bits")
        simulation_failed += bool(reasons)
        reasons = problems + reasons
        failed += bool(reasons)
        lines.append(f"{chain:>5}  {length:>6}  {columns[0]:>8}  {columns[1]:>7}  {columns[2]:>7}  {columns[3]:>8}  "
                     + ("FAIL " + "; ".join(reasons) if reasons else "PASS"))
    run_problems = []
    if status != 0:
        run_problems.append(f"the simulation ended with {status}")
    if verdict is None:
        run_problems.append("the bench gave no verdict")
    elif (verdict == "PASS") != (simulation_failed == 0 and status == 0):
        run_problems.append(f"the bench says {verdict}")
    lines.append("")
    lines += run_problems
    passed = failed == 0 and not run_problems
    lines.append(f"SCAN SHIFT {'PASS' if passed else 'FAIL'}: {arguments.count - failed} of {arguments.count} chains "
                 f"pass (log {work / 'simulation.log'})")
    report = "\n".join(lines) + "\n"
    (work / "scan_shift.txt").write_text(report)
    sys.stdout.write(report)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

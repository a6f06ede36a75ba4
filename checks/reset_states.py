#!/usr/bin/env python3
"""Four-state reset simulation: from all-X, no control output of a netlist may stay unknown after reset."""

import argparse
import os
import re
import sys
from pathlib import Path

import gate_netlist as netlist

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "reset" / "reset_states_tb.sv"


def pairs(text, what):
    """NAME:VALUE items, comma-separated."""
    items = []
    for item in filter(None, text.split(",")):
        name, separator, value = item.partition(":") if ":" in item else item.partition("=")
        if not separator:
            raise SystemExit(f"{what} {item} needs a value")
        items.append((name, value))
    return items


def write_setup(path, top, clocks, resets, inputs, outputs, control, reset_cycles, settle, hold):
    clock_names = [name for name, _ in clocks]
    offsets = []
    offset = 0
    for name in outputs:
        offsets.append(offset)
        offset += top.widths[name]
    values = {name: f"clocks[{index}]" for index, name in enumerate(clock_names)}
    values.update({name: f"resets[{index}]" for index, (name, _) in enumerate(resets)})
    values.update(inputs)
    connections = {name: f"outputs[{start + top.widths[name] - 1}:{start}]" if top.widths[name] > 1
                   else f"outputs[{start}]" for name, start in zip(outputs, offsets)}

    def array(items):
        return "'{" + ", ".join(items) + "}"

    text = f"""`timescale 1ns/1ps

package reset_setup_pkg;
  localparam int CLOCKS = {len(clocks)};
  localparam real PERIOD_NS [CLOCKS] = {array(period for _, period in clocks)};
  localparam int RESETS = {len(resets)};
  localparam int RESET_CLOCK [RESETS] = {array(str(clock_names.index(clock)) for _, clock in resets)};
  localparam int RESET_CYCLES = {reset_cycles};
  localparam int SETTLE_CYCLES = {settle};
  localparam int HOLD_CYCLES = {hold};
  localparam int PORTS = {len(outputs)};
  localparam int BITS = {offset};
  localparam string NAME [PORTS] = {array(f'"{name}"' for name in outputs)};
  localparam int OFFSET [PORTS] = {array(str(start) for start in offsets)};
  localparam int WIDTH [PORTS] = {array(str(top.widths[name]) for name in outputs)};
  localparam bit CONTROL [PORTS] = {array(str(int(name in control)) for name in outputs)};
endpackage

module reset_design (
  input logic [{len(clocks) - 1}:0] clocks,
  input logic [{len(resets) - 1}:0] resets,
  output wire [{offset - 1}:0] outputs
);

  {top.name} dut (
{netlist.harness_connections(top, values, connections)}
  );

endmodule
"""
    Path(path).write_text(text)


def parse_bench(log):
    results = {}
    for match in re.finditer(r"^output (\S+) (control|data) width (\d+) known_from (-?\d+) unknown_cycles (\d+)$",
                             log, flags=re.M):
        results[match.group(1)] = {"control": match.group(2) == "control", "width": int(match.group(3)),
                                   "known_from": int(match.group(4)), "unknown": int(match.group(5))}
    verdict = re.search(r"^RESET (PASS|FAIL)", log, flags=re.M)
    return results, verdict.group(1) if verdict else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the design")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file (design and blocks)")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--clocks", default="clk:1.0", help="CLOCK:PERIOD_NS, comma-separated; the first counts")
    parser.add_argument("--resets", default="rst_n:clk", help="active-low RESET:CLOCK, comma-separated")
    parser.add_argument("--control", required=True, help="control output ports, comma-separated")
    parser.add_argument("--inputs", default="", help="PORT=VALUE for inputs that are not 0 when idle")
    parser.add_argument("--reset-cycles", type=int, default=2, help="edges of its clock that each reset is low")
    parser.add_argument("--settle", type=int, default=1,
                        help="cycle after reset from which control outputs must be known (1: the first)")
    parser.add_argument("--hold", type=int, default=256, help="further idle cycles in which they stay known")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--simulate", help="simulator wrapper (default: $SIMULATE)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="kit platform folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds the simulation may take")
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
    clocks = pairs(arguments.clocks, "clock")
    resets = pairs(arguments.resets, "reset")
    inputs = dict(pairs(arguments.inputs, "input"))
    control = [name for name in arguments.control.split(",") if name]
    clock_names = [name for name, _ in clocks]
    for name in clock_names + [reset for reset, _ in resets] + list(inputs):
        if top.directions.get(name) != "input":
            raise SystemExit(f"{arguments.top} has no input {name}")
    for _, clock in resets:
        if clock not in clock_names:
            raise SystemExit(f"reset clock {clock} is not among the clocks")
    for name in control:
        if top.directions.get(name) != "output":
            raise SystemExit(f"{arguments.top} has no output {name}")
    if not clocks or not resets or not control:
        raise SystemExit("give at least one clock, one reset and one control output")
    outputs = [name for name in top.ports if top.directions.get(name) == "output"]

    models = work / "cells.v"
    netlist.prepare_models(modules, arguments.platform, arguments.models, models)
    setup = work / "reset_setup.sv"
    write_setup(setup, top, clocks, resets, inputs, outputs, control, arguments.reset_cycles, arguments.settle,
                arguments.hold)
    file_list = work / "files.f"
    sources = [setup, models] + [Path(path) for path in arguments.models + arguments.netlist] + [BENCH]
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in sources))
    status, seconds, log = netlist.run_simulation(simulate, file_list, "reset_states_tb", arguments.seed,
                                                  work / "simulation.log", arguments.timeout)
    observed, verdict = parse_bench(log)

    lines = [f"reset of {arguments.top} from all-X: {', '.join(reset for reset, _ in resets)} low for "
             f"{arguments.reset_cycles} cycles, control outputs checked from cycle {arguments.settle} to "
             f"{arguments.settle + arguments.hold} after reset, simulation {seconds:.0f} s, exit {status}", ""]
    lines.append(f"{'output':<16}  {'kind':<7}  {'width':>5}  {'known from':>10}  {'unknown':>7}  result")
    failed = 0
    missing = 0
    for name in outputs:
        result = observed.get(name)
        kind = "control" if name in control else "data"
        if result is None:
            failed += kind == "control"
            missing += 1
            lines.append(f"{name:<16}  {kind:<7}  {top.widths[name]:>5}  {'-':>10}  {'-':>7}  FAIL no result")
            continue
        if kind == "control" and result["unknown"]:
            failed += 1
            verdict_text = f"FAIL unknown in {result['unknown']} cycles"
        elif kind == "control":
            verdict_text = "PASS"
        else:
            verdict_text = "known" if not result["unknown"] else f"unknown in {result['unknown']} cycles"
        known = result["known_from"] if result["known_from"] <= arguments.settle + arguments.hold else "never"
        lines.append(f"{name:<16}  {kind:<7}  {top.widths[name]:>5}  {known:>10}  {result['unknown']:>7}  "
                     f"{verdict_text}")
    run_problems = []
    if status != 0:
        run_problems.append(f"the simulation ended with {status}")
    if missing:
        run_problems.append(f"{missing} outputs have no result")
    if verdict is None:
        run_problems.append("the bench gave no verdict")
    elif (verdict == "PASS") != (failed == 0 and status == 0):
        run_problems.append(f"the bench says {verdict}")
    lines.append("")
    lines += run_problems
    passed = failed == 0 and not run_problems
    lines.append(f"RESET STATES {'PASS' if passed else 'FAIL'}: {len(control) - failed} of {len(control)} control "
                 f"outputs known (log {work / 'simulation.log'})")
    report = "\n".join(lines) + "\n"
    (work / "reset_states.txt").write_text(report)
    sys.stdout.write(report)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

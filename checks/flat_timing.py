#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# requirement limits and architecture budgets, ps
INSERTION_LIMIT = 600.0
SKEW_LIMIT = 100.0
LANE_INSERTION_BUDGET = 200.0
LANE_SKEW_BUDGET = 30.0
TOP_INSERTION_BUDGET = 360.0
LANE_PIN_SPREAD_BUDGET = 20.0
PORT_PAIR_BUDGET = 15.0

RUN_FILES = ("summary.tsv", "unannotated.tsv", "clock_tree.tsv", "lane_ports.tsv")
TREE_KINDS = ("input", "driver", "port")


class Unreadable(Exception):
    pass


class Verdicts:
    def __init__(self, budgets_report_only):
        self.budgets_report_only = budgets_report_only
        self.lines = []
        self.requirement_misses = 0
        self.budget_misses = 0

    def add(self, passed, text, budget=False):
        self.lines.append("%s %s" % ("PASS" if passed else "MISS", text))
        if not passed:
            if budget:
                self.budget_misses += 1
            else:
                self.requirement_misses += 1

    def at_most(self, name, value, limit, budget=False, where=""):
        if value is None:
            self.add(False, "%s: cannot be computed" % name)
            return
        kind = "budget" if budget else "requirement"
        relation = "<=" if value <= limit else ">"
        where = " at %s" % where if where else ""
        self.add(value <= limit, "%s: %.1f ps %s %.0f ps (%s)%s" % (name, value, relation, limit, kind, where), budget)

    def failed(self):
        return self.requirement_misses > 0 or (self.budget_misses > 0 and not self.budgets_report_only)


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


class ClockTree:
    def __init__(self, path):
        self.nodes = {}
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:3] != ["pin", "parent", "kind"]:
                raise Unreadable("%s has no clock tree header" % path)
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    raise Unreadable("%s: bad line %r" % (path, line[:80]))
                pin, parent, kind, owner, cell, early, late = fields
                node = {"parent": parent, "kind": kind, "owner": owner, "cell": cell,
                        "early": number(early), "late": number(late)}
                known = self.nodes.get(pin)

                # a clock gate's clock pin is both a register pin and a node of the tree
                if known and kind in TREE_KINDS:
                    node["gate"] = True
                elif known:
                    continue
                self.nodes[pin] = node
        self.depths = {}
        self.roots = {}

    def sinks(self, kind, owner=None):
        return [pin for pin, node in self.nodes.items()
                if node["kind"] == kind and not node.get("gate") and (owner is None or node["owner"] == owner)]

    def entries(self, lane):
        """Clock pins inside a lane that are driven from outside it."""
        found = []
        for pin, node in self.nodes.items():
            parent = self.nodes.get(node["parent"])
            if node["kind"] == "input" and node["owner"] == lane and parent and parent["owner"] != lane:
                found.append(pin)
        return found

    def root(self, pin):
        chain = []
        while pin and pin not in self.roots:
            chain.append(pin)
            parent = self.nodes[pin]["parent"] if pin in self.nodes else ""
            if not parent:
                self.roots[pin] = pin if pin in self.nodes and self.nodes[pin]["kind"] == "port" else ""
                break
            pin = parent
        found = self.roots.get(pin, "")
        for item in chain:
            self.roots[item] = found
        return found

    def depth(self, pin):
        chain = []
        while pin and pin not in self.depths:
            chain.append(pin)
            pin = self.nodes[pin]["parent"] if pin in self.nodes else ""
        depth = self.depths.get(pin, -1)
        for item in reversed(chain):
            depth += 1
            self.depths[item] = depth
        return self.depths[chain[0]] if chain else depth

    def pessimism(self, pin):
        node = self.nodes.get(pin)
        if node is None or node["early"] is None or node["late"] is None:
            return 0.0
        return node["late"] - node["early"]

    def worst_pair(self, sinks):
        """Largest late arrival at one sink less the early arrival at another, less the pessimism of the
        path they share (late minus early at the pin where they part)."""
        levels = defaultdict(lambda: defaultdict(list))
        for pin in sinks:
            node = self.nodes[pin]
            if node["early"] is None or node["late"] is None:
                return None
            parent = node["parent"]
            levels[self.depth(parent)][parent].append((node["late"], pin, node["early"], pin))
        worst = (None, "", "")
        depth = max(levels) if levels else -1
        while depth >= 0:
            for pin, children in levels.pop(depth, {}).items():
                by_late = sorted(range(len(children)), key=lambda index: -children[index][0])
                by_early = sorted(range(len(children)), key=lambda index: children[index][2])
                if len(children) > 1:
                    candidates = []
                    for late_index in by_late[:2]:
                        for early_index in by_early[:2]:
                            if late_index != early_index:
                                candidates.append((children[late_index][0] - children[early_index][2],
                                                   children[late_index][1], children[early_index][3]))
                    skew, late_pin, early_pin = max(candidates)
                    skew -= self.pessimism(pin)
                    if worst[0] is None or skew > worst[0]:
                        worst = (skew, late_pin, early_pin)
                merged = (children[by_late[0]][0], children[by_late[0]][1],
                          children[by_early[0]][2], children[by_early[0]][3])
                parent = self.nodes[pin]["parent"] if pin in self.nodes else ""
                if parent:
                    levels[self.depth(parent)][parent].append(merged)
            depth -= 1
        if len(sinks) == 1:
            return (0.0, sinks[0], sinks[0])
        return worst if worst[0] is not None else None

    def middle(self, pin):
        node = self.nodes[pin]
        return (node["early"] + node["late"]) / 2


def read_summary(path):
    summary = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition("\t")
            summary[key] = value
    return summary


def read_annotation(path):
    """Drivers without parasitics that have loads, and drivers with some loads left out."""
    counts = {"none": 0, "idle": 0, "partial": 0, "unknown": 0}
    examples = []
    with open(path) as handle:
        if handle.readline().split("\t")[:2] != ["driver", "parasitics"]:
            raise Unreadable("%s has no driver list header" % path)
        for line in handle:
            driver, parasitics, loads = line.rstrip("\n").split("\t")
            if loads == "unknown":
                counts["unknown"] += 1
            elif parasitics == "none" and int(loads) == 0:
                counts["idle"] += 1
                continue
            else:
                counts[parasitics] += 1
            if len(examples) < 3:
                examples.append(driver)
    return counts, examples


def read_ports(path):
    ports = []
    with open(path) as handle:
        handle.readline()
        for line in handle:
            pin, direction, launch, capture = line.rstrip("\n").split("\t")
            ports.append((pin, direction, launch.split(), capture.split()))
    return ports


def port_pairs(tree, ports):
    """Worst clock offset between the registers on the two sides of each lane pin, midway between early and
    late at each register, so that the derate counts once, in the skew over all registers."""
    register_of = {}
    for pin in tree.sinks("register"):
        register_of[pin.rsplit("/", 1)[0]] = pin
    results = []
    unpaired = []
    for pin, direction, launch, capture in ports:
        launch_registers = sorted({register_of[item.rsplit("/", 1)[0]] for item in launch
                                   if item.rsplit("/", 1)[0] in register_of})
        capture_registers = sorted({register_of[item.rsplit("/", 1)[0]] for item in capture
                                    if item.rsplit("/", 1)[0] in register_of})
        if not launch_registers or not capture_registers:
            unpaired.append(pin)
            continue
        early_launch = min(launch_registers, key=tree.middle)
        late_launch = max(launch_registers, key=tree.middle)
        early_capture = min(capture_registers, key=tree.middle)
        late_capture = max(capture_registers, key=tree.middle)
        ahead = tree.middle(late_capture) - tree.middle(early_launch)
        behind = tree.middle(late_launch) - tree.middle(early_capture)
        if ahead >= behind:
            results.append((ahead, pin, direction, early_launch, late_capture))
        else:
            results.append((-behind, pin, direction, late_launch, early_capture))
    results.sort(key=lambda item: -abs(item[0]))
    return results, unpaired


def evaluate(folder, verdicts, figures):
    missing = [name for name in RUN_FILES if not os.path.exists(os.path.join(folder, name))]
    if missing:
        raise Unreadable("%s lacks %s" % (folder, ", ".join(missing)))
    summary = read_summary(os.path.join(folder, "summary.tsv"))
    run = "%s/%s" % (summary.get("mode", "?"), summary.get("corner", "?"))
    if run in figures:
        run = os.path.basename(os.path.normpath(folder))
    lanes = summary.get("lanes", "").split()
    if not lanes:
        raise Unreadable("%s names no lane instance" % folder)
    column = figures.setdefault(run, {})

    def figure(name, value):
        column[name] = value
        return value

    # parasitics
    counts, examples = read_annotation(os.path.join(folder, "unannotated.tsv"))
    missing = counts["none"] + counts["partial"] + counts["unknown"]
    verdicts.add(missing == 0, "parasitics %s: %d loaded drivers without parasitics, %d with loads left out, "
                 "%d not found%s (%d unloaded drivers without)" %
                 (run, counts["none"], counts["partial"], counts["unknown"],
                  ", such as %s" % " ".join(examples) if examples else "", counts["idle"]))

    # slack
    for check in ("setup", "hold"):
        worst = figure("%s WNS" % check, number(summary.get("%s_wns_ps" % check, "")))
        total = figure("%s TNS" % check, number(summary.get("%s_tns_ps" % check, "")))
        if worst is None or total is None:
            verdicts.add(False, "%s slack %s: cannot be computed" % (check, run))
        else:
            verdicts.add(worst >= 0, "%s slack %s: WNS %.1f ps, TNS %.1f ps (requirement: WNS >= 0)" %
                         (check, run, worst, total))

    tree = ClockTree(os.path.join(folder, "clock_tree.tsv"))
    registers = tree.sinks("register")
    by_clock = defaultdict(list)
    for pin in registers:
        by_clock[tree.root(pin)].append(pin)
    if "" in by_clock:
        verdicts.add(False, "clock tree %s: %d registers reach no clock port, such as %s" %
                     (run, len(by_clock[""]), by_clock[""][0]))
        del by_clock[""]
    if "clk" not in by_clock:
        raise Unreadable("%s: no register is clocked from clk" % folder)

    # whole design, each clock
    for clock in sorted(by_clock):
        pins = by_clock[clock]
        late = [tree.nodes[pin]["late"] for pin in pins]
        early = [tree.nodes[pin]["early"] for pin in pins]
        if None in late or None in early:
            verdicts.add(False, "insertion %s %s: some registers have no clock arrival" % (clock, run))
            continue
        figure("%s registers" % clock, len(pins))
        figure("%s insertion min" % clock, min(early))
        insertion = figure("%s insertion max" % clock, max(late))
        verdicts.at_most("insertion %s %s" % (clock, run), insertion, INSERTION_LIMIT,
                         where=pins[late.index(insertion)])
        middles = [tree.middle(pin) for pin in pins]
        figure("%s spread, midway" % clock, max(middles) - min(middles))
        pair = tree.worst_pair(pins)
        skew = figure("%s skew" % clock, pair[0] if pair else None)
        verdicts.at_most("skew %s %s" % (clock, run), skew, SKEW_LIMIT,
                         where="%s late, %s early" % (pair[1], pair[2]) if pair else "")

    # lanes from their pins, where the clock reaches the first cell inside
    entries = {lane: tree.entries(lane) for lane in lanes}
    missing_pins = [lane for lane in lanes if not entries[lane]]
    if missing_pins:
        raise Unreadable("%s: no clock enters %s" % (folder, ", ".join(missing_pins)))
    lane_pins = [pin for lane in lanes for pin in entries[lane]]
    worst_insertion = (None, "")
    worst_skew = (None, "")
    for lane in lanes:
        lane_registers = tree.sinks("register", lane)
        if not lane_registers:
            raise Unreadable("%s: no register in %s" % (folder, lane))
        entry = max(tree.nodes[pin]["late"] for pin in entries[lane])
        insertion = max(tree.nodes[item]["late"] for item in lane_registers) - entry
        pair = tree.worst_pair(lane_registers)
        if worst_insertion[0] is None or insertion > worst_insertion[0]:
            worst_insertion = (insertion, lane)
        if pair and (worst_skew[0] is None or pair[0] > worst_skew[0]):
            worst_skew = (pair[0], lane)
    figure("lane insertion from pin", worst_insertion[0])
    figure("lane skew", worst_skew[0])
    verdicts.at_most("lane insertion from its pin %s" % run, worst_insertion[0], LANE_INSERTION_BUDGET,
                     budget=True, where=worst_insertion[1])
    verdicts.at_most("lane skew %s" % run, worst_skew[0], LANE_SKEW_BUDGET, budget=True, where=worst_skew[1])

    # top to the lane pins
    pin_insertion = max(tree.nodes[pin]["late"] for pin in lane_pins)
    figure("insertion to lane pins", pin_insertion)
    verdicts.at_most("top insertion to the lane pins %s" % run, pin_insertion, TOP_INSERTION_BUDGET, budget=True)
    pair = tree.worst_pair(lane_pins)
    figure("lane pin spread", pair[0] if pair else None)
    verdicts.at_most("spread of the lane pins %s" % run, pair[0] if pair else None, LANE_PIN_SPREAD_BUDGET,
                     budget=True, where="%s late, %s early" % (pair[1], pair[2]) if pair else "")

    # balance of the top's registers to the lanes'
    top_registers = [pin for pin in by_clock["clk"] if tree.nodes[pin]["owner"] == "top"]
    lane_registers = [pin for pin in by_clock["clk"] if tree.nodes[pin]["owner"] != "top"]
    if top_registers and lane_registers:
        figure("clk mean, top registers", sum(map(tree.middle, top_registers)) / len(top_registers))
        figure("clk mean, lane registers", sum(map(tree.middle, lane_registers)) / len(lane_registers))

    # lane ports
    results, unpaired = port_pairs(tree, read_ports(os.path.join(folder, "lane_ports.tsv")))
    if not results:
        raise Unreadable("%s: no lane pin has registers on both sides" % folder)
    over = [item for item in results if abs(item[0]) > PORT_PAIR_BUDGET]
    figure("port pairs", len(results))
    figure("port pairs over budget", len(over))
    figure("port pair worst", abs(results[0][0]))
    offset, pin, direction, launch, capture = results[0]
    verdicts.at_most("lane port pairs %s (%d pins, %d over)" % (run, len(results), len(over)), abs(offset),
                     PORT_PAIR_BUDGET, budget=True,
                     where="%s, capture %+.1f ps from launch (%s to %s)" % (pin, offset, launch, capture))
    return run, results, unpaired


FIGURE_ROWS = [
    ("setup WNS", "%.1f"), ("setup TNS", "%.1f"), ("hold WNS", "%.1f"), ("hold TNS", "%.1f"),
    ("clk registers", "%d"), ("clk insertion min", "%.1f"), ("clk insertion max", "%.1f"),
    ("clk skew", "%.1f"), ("clk spread, midway", "%.1f"),
    ("hclk registers", "%d"), ("hclk insertion min", "%.1f"), ("hclk insertion max", "%.1f"),
    ("hclk skew", "%.1f"), ("hclk spread, midway", "%.1f"),
    ("insertion to lane pins", "%.1f"), ("lane pin spread", "%.1f"),
    ("lane insertion from pin", "%.1f"), ("lane skew", "%.1f"),
    ("clk mean, top registers", "%.1f"), ("clk mean, lane registers", "%.1f"),
    ("port pairs", "%d"), ("port pair worst", "%.1f"), ("port pairs over budget", "%d"),
]


def print_figures(figures):
    runs = list(figures)
    print("%-28s" % "figure, ps" + "".join("%12s" % run for run in runs))
    for name, style in FIGURE_ROWS:
        if not any(name in figures[run] for run in runs):
            continue
        cells = []
        for run in runs:
            value = figures[run].get(name)
            cells.append("%12s" % (style % value if value is not None else "-"))
        print("%-28s" % name + "".join(cells))


def main():
    parser = argparse.ArgumentParser(description="Flat timing figures across the lanes and the top.")
    parser.add_argument("runs", nargs="+", help="folders that the flat timing script wrote, one per mode and corner")
    parser.add_argument("--budgets-report-only", action="store_true",
                        help="print the architecture budgets' misses without failing on them")
    parser.add_argument("--ports", type=int, default=10, help="lane pins to list, worst first")
    arguments = parser.parse_args()

    verdicts = Verdicts(arguments.budgets_report_only)
    figures = {}
    listings = []
    for folder in arguments.runs:
        try:
            listings.append(evaluate(folder, verdicts, figures))
        except (Unreadable, OSError, ValueError, KeyError) as error:
            verdicts.add(False, "run %s: cannot be evaluated: %s" % (folder, error))

    if figures:
        print_figures(figures)
    for run, results, unpaired in listings:
        print("\nlane pins of %s, worst first (capture minus launch, midway clock arrivals)" % run)
        print("%-28s %-7s %9s  %s" % ("pin", "dir", "offset", "launch / capture"))
        for offset, pin, direction, launch, capture in results[:arguments.ports]:
            print("%-28s %-7s %9.1f  %s / %s" % (pin, direction, offset, launch, capture))
        if unpaired:
            print("%d pins without a register on one side, such as %s" % (len(unpaired), " ".join(unpaired[:4])))
    print()
    for line in verdicts.lines:
        print(line)
    state = "budgets reported only" if arguments.budgets_report_only else "budgets enforced"
    print("flat timing: %d requirement misses, %d budget misses (%s)" %
          (verdicts.requirement_misses, verdicts.budget_misses, state))
    return 1 if verdicts.failed() else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Where a lane's clock insertion and skew come from, in the flat timing and in the lane's own timing."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import ClockTree, Unreadable  # noqa: E402

DERATE = 0.05


def read_slews(path):
    slews = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["pin", "slew_ps"]:
            raise Unreadable("%s has no slew header" % path)
        for line in handle:
            pin, slew = line.rstrip("\n").split("\t")
            slews[pin] = float(slew) if slew else None
    return slews


class Lane:
    """The registers of one lane and the first pin inside it that the clock reaches."""

    def __init__(self, tree, owner):
        self.tree = tree
        self.registers = tree.sinks("register", owner)
        self.macros = tree.sinks("macro", owner)
        if not self.registers:
            raise Unreadable("no register in %s" % owner)
        if owner == "top":
            ports = [pin for pin, node in tree.nodes.items() if node["kind"] == "port" and pin == "clk"]
            if not ports:
                raise Unreadable("no clock port clk")
            self.port = ports[0]
            entries = [pin for pin, node in tree.nodes.items() if node["parent"] == self.port]
        else:
            entries = tree.entries(owner)
            self.port = tree.nodes[entries[0]]["parent"] if entries else ""
        if len(entries) != 1:
            raise Unreadable("%s: %d clock entries" % (owner, len(entries)))
        self.entry = entries[0]

    def path(self, pin):
        chain = []
        while pin and pin != self.entry:
            chain.append(pin)
            pin = self.tree.nodes[pin]["parent"]
        if pin != self.entry:
            raise Unreadable("%s is not below the lane's entry" % chain[0])
        chain.append(self.entry)
        return list(reversed(chain))

    def common(self, first, second):
        ancestors = set(self.path(first))
        for pin in reversed(self.path(second)):
            if pin in ancestors:
                return pin
        return self.entry


def late(tree, pin):
    return tree.nodes[pin]["late"]


def early(tree, pin):
    return tree.nodes[pin]["early"]


def stage_table(lane, slews, register):
    """Each cell on the way from the lane's entry to one register: its input, delay, wire after it and slew."""
    tree = lane.tree
    rows = []
    path = lane.path(register)
    entry_late = late(tree, lane.entry)
    for index in range(0, len(path) - 1, 2):
        input_pin = path[index]
        output_pin = path[index + 1]
        load = path[index + 2] if index + 2 < len(path) else output_pin
        rows.append((tree.nodes[input_pin]["cell"] or tree.nodes[output_pin]["cell"], input_pin.rsplit("/", 2)[-2],
                     late(tree, input_pin) - entry_late, late(tree, output_pin) - late(tree, input_pin),
                     late(tree, load) - late(tree, output_pin), slews.get(input_pin)))
    return rows


def skew_parts(lane, pair):
    """The worst pair's skew as nominal spread plus the derate on the branches that the two do not share."""
    tree = lane.tree
    skew, late_pin, early_pin = pair
    shared = lane.common(late_pin, early_pin)
    middle = tree.middle
    nominal = middle(late_pin) - middle(early_pin)
    derate_late = (late(tree, late_pin) - middle(late_pin)) - (late(tree, shared) - middle(shared))
    derate_early = (middle(early_pin) - early(tree, early_pin)) - (middle(shared) - early(tree, shared))
    return {
        "skew": skew, "late": late_pin, "early": early_pin, "shared": shared,
        "shared_ps": middle(shared) - middle(lane.entry),
        "unshared_late_ps": middle(late_pin) - middle(shared),
        "unshared_early_ps": middle(early_pin) - middle(shared),
        "nominal": nominal, "derate": derate_late + derate_early,
    }


def describe(name, lane, slews):
    tree = lane.tree
    entry_late = late(tree, lane.entry)
    latest = max(lane.registers, key=lambda pin: late(tree, pin))
    earliest = min(lane.registers, key=lambda pin: early(tree, pin))
    middles = sorted(tree.middle(pin) - tree.middle(lane.entry) for pin in lane.registers)
    pair = tree.worst_pair(lane.registers)
    parts = skew_parts(lane, pair)
    print("== %s" % name)
    print("clock pin %s: late arrival %.1f ps, slew %.1f ps; first cell input %s: late arrival %.1f ps, slew %.1f ps"
          % (lane.port, late(tree, lane.port), slews.get(lane.port) or 0.0, lane.entry, entry_late,
             slews.get(lane.entry) or 0.0))
    print("registers %d: insertion from the first cell, late %.1f ps at %s; earliest early %.1f ps at %s"
          % (len(lane.registers), late(tree, latest) - entry_late, latest,
             early(tree, earliest) - entry_late, earliest))
    print("nominal (midway) arrivals from the first cell: min %.1f, median %.1f, max %.1f ps, spread %.1f ps"
          % (middles[0], middles[len(middles) // 2], middles[-1], middles[-1] - middles[0]))
    print("worst pair: skew %.1f ps = nominal %.1f + derate on unshared branches %.1f (rest %.1f)"
          % (parts["skew"], parts["nominal"], parts["derate"], parts["skew"] - parts["nominal"] - parts["derate"]))
    print("  late %s, early %s" % (parts["late"], parts["early"]))
    print("  they part at %s, %.1f ps (midway) after the first cell; unshared %.1f ps and %.1f ps"
          % (parts["shared"], parts["shared_ps"], parts["unshared_late_ps"], parts["unshared_early_ps"]))
    print("stages to the latest register (late arrivals from the first cell input, ps)")
    print("  %-22s %-44s %8s %8s %8s %8s" % ("cell", "instance", "input", "cell", "wire", "slew in"))
    for cell, instance, arrival, delay, wire, slew in stage_table(lane, slews, latest):
        print("  %-22s %-44s %8.1f %8.1f %8.1f %8s" % (cell, instance[-44:], arrival, delay, wire,
                                                       "%.1f" % slew if slew is not None else "-"))
    depths = {}
    for pin in lane.registers:
        depths.setdefault((len(lane.path(pin)) - 1) // 2, []).append(pin)
    print("registers by cells from the first cell: " +
          ", ".join("%d: %d" % (depth, len(pins)) for depth, pins in sorted(depths.items())))
    if lane.macros:
        print("memory clock pins (late from the first cell, ps): " +
              ", ".join("%s %.1f" % (pin.rsplit("/", 2)[-2].split(".")[-2] if "." in pin else pin,
                                     late(tree, pin) - entry_late)
                        for pin in sorted(lane.macros)))
    print("derate share: %.0f%% of the worst pair is derate on %.1f ps of unshared branches"
          % (100.0 * parts["derate"] / parts["skew"], parts["unshared_late_ps"] + parts["unshared_early_ps"]))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", help="a flat timing run folder (clock_tree.tsv, clock_slews.tsv)")
    parser.add_argument("--lane", required=True, help="the lane's own clock tree folder")
    parser.add_argument("--instances", nargs="*", default=[],
                        help="lane instances to describe; the worst insertion and the worst skew by default")
    arguments = parser.parse_args()
    try:
        if not arguments.flat:
            describe("lane alone", Lane(ClockTree(os.path.join(arguments.lane, "clock_tree.tsv")), "top"),
                     read_slews(os.path.join(arguments.lane, "clock_slews.tsv")))
            return 0
        flat = ClockTree(os.path.join(arguments.flat, "clock_tree.tsv"))
        flat_slews = read_slews(os.path.join(arguments.flat, "clock_slews.tsv"))
        alone = ClockTree(os.path.join(arguments.lane, "clock_tree.tsv"))
        alone_slews = read_slews(os.path.join(arguments.lane, "clock_slews.tsv"))
        owners = sorted({node["owner"] for node in flat.nodes.values() if node["owner"] != "top"})
        if not owners:
            raise Unreadable("the flat run holds no lane")
        lanes = {owner: Lane(flat, owner) for owner in owners}
        instances = arguments.instances
        if not instances:
            by_insertion = max(owners, key=lambda owner: max(late(flat, pin) for pin in lanes[owner].registers)
                               - late(flat, lanes[owner].entry))
            by_skew = max(owners, key=lambda owner: flat.worst_pair(lanes[owner].registers)[0])
            instances = sorted({by_insertion, by_skew})
        print("%-10s %10s %10s %10s %10s" % ("lane", "insertion", "skew", "pin slew", "entry"))
        for owner in owners:
            lane = lanes[owner]
            print("%-10s %10.1f %10.1f %10.1f %10.1f" % (
                owner, max(late(flat, pin) for pin in lane.registers) - late(flat, lane.entry),
                flat.worst_pair(lane.registers)[0], flat_slews.get(lane.port) or 0.0, late(flat, lane.entry)))
        print()
        for owner in instances:
            describe("flat, %s" % owner, lanes[owner], flat_slews)
        describe("lane alone", Lane(alone, "top"), alone_slews)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print("lane clock paths: cannot be computed: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

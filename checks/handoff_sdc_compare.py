#!/usr/bin/env python3
"""Port timing under a stand-alone hand-off SDC against the flow's own constraints, at one corner and mode.

Both tables come from checks/handoff_ports.tcl on the hand-off's netlist and SPEF: the reference with the flow's
SDC read as the sign-off reads it (clock tree built, the mode set, the arrival helper), the other with the
hand-off SDC alone. Every port needs its worst setup and hold path in both, or none in both, with slack, arrival
and required time within the tolerance; the design's worst and total slack are held to it too. The stand-alone
session must have read its SDC without a warning or an error.
"""
import argparse
import re
import sys

CHECKS = ("setup", "hold")
TIMES = ("slack", "arrival", "required")
PROBLEM = re.compile(r"\[(WARNING|ERROR)|^Error|^Warning", re.I)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ValueError("%s: %r is not a number" % (where, text))


def read_table(path):
    table = {"ports": {}, "design": {}}
    with open(path) as stream:
        for index, line in enumerate(stream, 1):
            where = "%s:%d" % (path, index)
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("level", "corner") and len(fields) == 2:
                table[fields[0]] = fields[1]
            elif fields[0] == "ports" and len(fields) == 2 and fields[1].isdigit():
                table["count"] = int(fields[1])
            elif fields[0] == "design" and len(fields) == 4 and fields[1] in CHECKS:
                table["design"][fields[1]] = (number(fields[2], where), number(fields[3], where))
            elif fields[0] == "port" and len(fields) == 5 and fields[3] in CHECKS and fields[4] == "none":
                table["ports"][(fields[1], fields[3])] = (fields[2], None)
            elif fields[0] == "port" and len(fields) == 8 and fields[3] in CHECKS:
                times = tuple(number(value, where) for value in fields[4:7])
                table["ports"][(fields[1], fields[3])] = (fields[2], times + (fields[7],))
            else:
                raise ValueError("%s: cannot read %r" % (where, line.rstrip("\n")))
    for key in ("level", "corner", "count"):
        if key not in table:
            raise ValueError("%s: no %s line" % (path, key))
    if set(table["design"]) != set(CHECKS):
        raise ValueError("%s: the design's setup and hold lines are missing" % path)
    names = {name for name, _ in table["ports"]}
    if len(names) != table["count"]:
        raise ValueError("%s: %d ports listed, %d announced" % (path, len(names), table["count"]))
    missing = [(name, check) for name in names for check in CHECKS if (name, check) not in table["ports"]]
    if missing:
        raise ValueError("%s: no %s line for %s" % (path, missing[0][1], missing[0][0]))
    return table


def read_cleanly(path):
    """Lines of concern between the session's start and end of reading its constraints."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("handoff ports: reading ")]
    ends = [index for index, line in enumerate(lines) if line == "handoff ports: constraints read"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise ValueError("%s: the session did not finish reading its constraints" % path)
    if not any(line.startswith("handoff ports: ") and "ports written" in line for line in lines[ends[0]:]):
        raise ValueError("%s: the session wrote no port table" % path)
    return [line for line in lines[starts[0] + 1:ends[0]] if PROBLEM.search(line)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="port table under the flow's SDC")
    parser.add_argument("alone", help="port table under the hand-off SDC")
    parser.add_argument("--reference-log", required=True)
    parser.add_argument("--log", required=True, help="log of the stand-alone session")
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    args = parser.parse_args()

    misses = []
    for path in (args.reference_log, args.log):
        for line in read_cleanly(path):
            misses.append("%s, reading the SDC: %s" % (path, line.strip()))
    reference = read_table(args.reference)
    alone = read_table(args.alone)
    for key in ("level", "corner", "count"):
        if reference[key] != alone[key]:
            misses.append("%s differs: %s against %s" % (key, alone[key], reference[key]))

    worst = (0.0, "nothing")
    for check in CHECKS:
        for index, name in enumerate(("worst slack", "total negative slack")):
            difference = abs(alone["design"][check][index] - reference["design"][check][index])
            if difference > worst[0]:
                worst = (difference, "design %s %s" % (check, name))
            if difference > args.tolerance:
                misses.append("design %s %s: %.4f ps against %.4f ps" % (
                    check, name, alone["design"][check][index], reference["design"][check][index]))

    compared = unconstrained = 0
    for key in sorted(set(reference["ports"]) | set(alone["ports"])):
        name, check = key
        if key not in alone["ports"] or key not in reference["ports"]:
            misses.append("%s %s: in one table only" % key)
            continue
        direction, times = alone["ports"][key]
        _, expected = reference["ports"][key]
        if times is None or expected is None:
            if times is not expected:
                misses.append("%s %s: %s under the hand-off SDC, %s under the flow's" % (
                    name, check, "no path" if times is None else "a path", "no path" if expected is None else "a path"))
            else:
                unconstrained += 1
            continue
        compared += 1
        for label, value, target in zip(TIMES, times, expected):
            difference = abs(value - target)
            if difference > worst[0]:
                worst = (difference, "%s %s %s" % (name, check, label))
            if difference > args.tolerance:
                misses.append("%s %s %s: %.4f ps against %.4f ps (%s, flow's worst path at %s)" % (
                    name, check, label, value, target, direction, expected[3]))

    verdict = "MISS" if misses else "PASS"
    print("%s %s: %d ports, %d port checks compared, %d without a path in both, largest difference %.4f ps (%s)"
          % (verdict, args.label, reference["count"], compared, unconstrained, worst[0], worst[1]))
    for miss in misses[:20]:
        print("  %s" % miss)
    if len(misses) > 20:
        print("  and %d more" % (len(misses) - 20))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError) as error:
        print("FAIL %s" % error, file=sys.stderr)
        sys.exit(1)

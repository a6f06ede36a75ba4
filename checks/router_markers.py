#!/usr/bin/env python3
"""Router markers left in the final databases, against the written waivers.

Each layout's final stage keeps the router's report of the route that made its database (final_drc.rpt). A
marker passes only where a waiver names its layout, layer, rule, nets and box; a waiver that matches nothing
fails too, so it goes once the marker does.
"""

import argparse
import re
import sys

MARKER_TYPE = re.compile(r"violation type: (.+)$")
MARKER_NETS = re.compile(r"\s+srcs: (.*)$")
MARKER_BOX = re.compile(r"\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def read_markers(path):
    markers = []
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report if line.strip()]
    index = 0
    while index < len(lines):
        kind = MARKER_TYPE.match(lines[index])
        nets = MARKER_NETS.match(lines[index + 1]) if index + 1 < len(lines) else None
        box = MARKER_BOX.match(lines[index + 2]) if index + 2 < len(lines) else None
        if not (kind and nets and box):
            raise ValueError(f"{path}: line {index + 1} is not a marker: {lines[index]!r}")
        markers.append((box.group(5), kind.group(1).strip(), " ".join(sorted(nets.group(1).split())),
                        tuple(round(float(value), 4) for value in box.groups()[:4])))
        index += 3
    return markers


def read_waivers(path):
    waivers = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[5].strip():
                raise ValueError(f"{path}: line {number} needs layout, layer, rule, nets, box and reason")
            layout, layer, kind, nets, box, _ = fields
            corners = tuple(round(float(value), 4) for value in box.split())
            if len(corners) != 4:
                raise ValueError(f"{path}: line {number}: the box needs four numbers")
            waivers.append((layout, (layer, kind, " ".join(sorted(nets.split())), corners)))
    return waivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--waivers", required=True)
    parser.add_argument("reports", nargs="+", help="LAYOUT=PATH of each final_drc.rpt")
    args = parser.parse_args()

    try:
        waivers = read_waivers(args.waivers)
        layouts = {}
        for item in args.reports:
            layout, _, path = item.partition("=")
            if not path:
                raise ValueError(f"{item}: expected LAYOUT=PATH")
            layouts[layout] = read_markers(path)
    except (OSError, ValueError) as error:
        print(f"router-markers: FAIL: {error}")
        return 1

    failed = False
    used = set()
    for layout, markers in layouts.items():
        waived = 0
        for marker in markers:
            key = (layout, marker)
            if key in waivers:
                used.add(key)
                waived += 1
            else:
                failed = True
                layer, kind, nets, box = marker
                print(f"router-markers: {layout}: {kind} on {layer} between {nets} at {box} is not waived")
        print(f"router-markers: {layout}: {len(markers)} markers, {waived} waived")
    for layout, marker in waivers:
        if layout in layouts and (layout, marker) not in used:
            failed = True
            print(f"router-markers: {layout}: the waiver for {marker} matches no marker")
        if layout not in layouts:
            failed = True
            print(f"router-markers: {layout}: a waiver names a layout that was not given")

    print("router-markers: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

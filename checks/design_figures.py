#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 1.0
SLVT_LIMIT = 25.0
CHANNEL_LIMIT = 12.0
SHORT_ROW = 14.0
LANE_COUNT = 8

# least macro power at 1.0 GHz, mW, by words x bits
MACRO_POWER = {"256x128": 4.0, "256x34": 1.5, "64x64": 2.0, "64x28": 0.5}
MEMORY = re.compile(r"^fake(?:ram|regfile)\w*?_(\d+x\d+)$")
FILL = re.compile(r"^(FILLER|DECAP)")


class Unreadable(Exception):
    pass


class Verdicts:
    def __init__(self):
        self.misses = 0

    def add(self, passed, text):
        print("%s %s" % ("PASS" if passed else "MISS", text))
        if not passed:
            self.misses += 1


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))


def read_lefs(paths):
    cells = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*(MACRO|SITE) (\S+)(.*?)^\s*END \2\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(3))
            if not size:
                continue
            dimensions = (float(size.group(1)), float(size.group(2)))
            if match.group(1) == "SITE":
                sites[match.group(2)] = dimensions
                continue
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", match.group(3))
            cells[match.group(2)] = {"size": dimensions, "class": kind.group(1) if kind else ""}
    if not cells:
        raise Unreadable("no cell in %s" % " ".join(paths))
    return cells, sites


def statements(section):
    for raw in section.split(";"):
        tokens = raw.split()
        if tokens:
            yield tokens


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    components = re.search(r"^COMPONENTS\b[^;]*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not components:
        raise Unreadable("%s is not a placed DEF" % path)
    scale = float(units.group(1))
    design = {"die": [float(value) / scale for value in die.groups()], "components": [], "rows": []}

    for tokens in statements(components.group(1)):
        if tokens[0] != "-":
            continue
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in tokens:
                at = tokens.index(status)
                place = (float(tokens[at + 2]) / scale, float(tokens[at + 3]) / scale, tokens[at + 5])
        design["components"].append((tokens[1], tokens[2], place))

    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        name, site, x, y, orient, across, up, step_x, step_y = match.groups()
        design["rows"].append({"name": name, "site": site, "x": float(x) / scale, "y": float(y) / scale,
                               "count": int(across) * int(up), "step": float(step_x or 0) / scale})
    return design


def kind_of(master, cells):
    """tap, fill, block or cell, from the LEF class and the kit's names"""
    cell = cells.get(master)
    if cell is None:
        raise Unreadable("no LEF gives the master %s" % master)
    kind = cell["class"]
    if kind.startswith("BLOCK") or kind.startswith("PAD") or kind.startswith("RING"):
        return "block"
    if kind == "CORE SPACER" or FILL.match(master):
        return "fill"
    if kind == "CORE WELLTAP" or kind.startswith("ENDCAP") or master.startswith("TAPCELL"):
        return "tap"
    return "cell"


def footprint(master, place, cells):
    width, height = cells[master]["size"]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def core_of(design, sites):
    if not design["rows"]:
        raise Unreadable("the DEF has no rows")
    boxes = []
    for row in design["rows"]:
        width, height = sites.get(row["site"], (row["step"], 0.0))
        if height <= 0:
            raise Unreadable("no LEF gives the site %s" % row["site"])
        boxes.append((row["x"], row["y"], row["x"] + row["count"] * max(row["step"], width), row["y"] + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# utilization

def utilization(arguments, verdicts):
    cells, sites = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    core = core_of(design, sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    counts = defaultdict(int)
    areas = defaultdict(float)
    macro_area = 0.0
    for name, master, place in design["components"]:
        kind = kind_of(master, cells)
        counts[kind] += 1
        if place is None:
            raise Unreadable("%s is not placed" % name)
        if kind == "block":
            macro_area += overlap_area(footprint(master, place, cells), core)
        else:
            width, height = cells[master]["size"]
            areas[kind] += width * height
    free = core_area - macro_area
    if free <= 0:
        raise Unreadable("the macros cover the core")
    cell_area = areas["cell"] + areas["tap"]
    percent = 100.0 * cell_area / free
    print("%-28s %12s" % ("figure", "value"))
    for label, value in (("cells", "%d" % counts["cell"]), ("taps", "%d" % counts["tap"]),
                         ("fill and decap", "%d" % counts["fill"]), ("macros", "%d" % counts["block"]),
                         ("cell area, um2", "%.1f" % areas["cell"]), ("tap area, um2", "%.1f" % areas["tap"]),
                         ("core area, um2", "%.1f" % core_area), ("macro area in core, um2", "%.1f" % macro_area),
                         ("area left for cells, um2", "%.1f" % free), ("utilization, %", "%.2f" % percent)):
        print("%-28s %12s" % (label, value))
    low = arguments.target - arguments.tolerance
    high = arguments.target + arguments.tolerance
    verdicts.add(low <= percent <= high, "utilization %.2f%% of %s, target %.0f%% +-%.0f" %
                 (percent, arguments.def_file, arguments.target, arguments.tolerance))


# SLVT share

def threshold_counts(path, cells):
    design = read_def(path)
    total = 0
    slvt = 0
    blocks = defaultdict(int)
    for name, master, place in design["components"]:
        kind = kind_of(master, cells)
        if kind == "block":
            blocks[master] += 1
        elif kind == "cell":
            total += 1
            slvt += master.endswith("_SL")
    if not total:
        raise Unreadable("%s holds no standard cell" % path)
    return total, slvt, blocks


def slvt_share(arguments, verdicts):
    cells, _ = read_lefs(arguments.lef)
    lane_total, lane_slvt, _ = threshold_counts(arguments.lane_def, cells)
    top_total, top_slvt, blocks = threshold_counts(arguments.top_def, cells)
    lanes = blocks.get(arguments.lane_master, 0)
    if lanes != arguments.lanes:
        raise Unreadable("%s places %d instances of %s, not %d" % (arguments.top_def, lanes, arguments.lane_master,
                                                                  arguments.lanes))
    whole_total = lanes * lane_total + top_total
    whole_slvt = lanes * lane_slvt + top_slvt
    print("%-10s %10s %10s %8s" % ("level", "cells", "SLVT", "share"))
    rows = (("lane", lane_total, lane_slvt), ("top", top_total, top_slvt),
            ("whole", whole_total, whole_slvt))
    for level, total, slvt in rows:
        print("%-10s %10d %10d %7.2f%%" % (level, total, slvt, 100.0 * slvt / total))
    for level, total, slvt in rows:
        share = 100.0 * slvt / total
        verdicts.add(share <= SLVT_LIMIT, "SLVT share of the %s %.2f%%, at most %.0f%%" % (level, share, SLVT_LIMIT))


# channels between the lanes

def channels(arguments, verdicts):
    cells, _ = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    boxes = {}
    for name, master, place in design["components"]:
        if master == arguments.lane_master:
            if place is None:
                raise Unreadable("%s is not placed" % name)
            boxes[name] = footprint(master, place, cells)
    if len(boxes) != arguments.lanes:
        raise Unreadable("%s places %d instances of %s, not %d" % (arguments.def_file, len(boxes),
                                                                  arguments.lane_master, arguments.lanes))

    # each lane's nearest neighbour to the east and to the north
    found = []
    for name, box in sorted(boxes.items()):
        for axis, label in ((0, "east"), (1, "north")):
            across = 1 - axis
            nearest = None
            for other, second in boxes.items():
                if other == name:
                    continue
                shared = min(box[across + 2], second[across + 2]) - max(box[across], second[across])
                if shared <= 0 or second[axis] < box[axis]:
                    continue
                gap = second[axis] - box[axis + 2]
                if nearest is None or gap < nearest[0]:
                    nearest = (gap, other)
            if nearest:
                found.append((name, label, nearest[1], nearest[0]))
    if not found:
        raise Unreadable("no two lanes stand side by side")
    print("%-10s %-6s %-10s %10s" % ("lane", "side", "neighbour", "gap, um"))
    for name, label, other, gap in found:
        print("%-10s %-6s %-10s %10.3f" % (name, label, other, gap))
    for name, label, other, gap in found:
        verdicts.add(0.0 <= gap <= arguments.limit + 1e-6, "channel %s to %s (%s) %.3f um, at most %.0f um" %
                     (name, other, label, gap, arguments.limit))


# short rows

def short_rows(arguments, verdicts):
    cells, sites = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    blocks = []
    by_row = defaultdict(list)
    for name, master, place in design["components"]:
        if place is None:
            continue
        kind = kind_of(master, cells)
        box = footprint(master, place, cells)
        if kind == "block":
            blocks.append(box)
        else:
            by_row[round(place[1], 3)].append((box[0], box[2], kind, name))

    # row pieces between the blocks that stand over them
    segments = []
    for row in design["rows"]:
        width, height = sites.get(row["site"], (row["step"], 0.0))
        start = row["x"]
        end = row["x"] + row["count"] * max(row["step"], width)
        pieces = [(start, end)]
        for box in blocks:
            if box[1] >= row["y"] + height - 1e-6 or box[3] <= row["y"] + 1e-6:
                continue
            cut = []
            for low, high in pieces:
                if box[2] <= low or box[0] >= high:
                    cut.append((low, high))
                    continue
                if box[0] > low:
                    cut.append((low, box[0]))
                if box[2] < high:
                    cut.append((box[2], high))
            pieces = cut
        for low, high in pieces:
            segments.append((row["name"], row["y"], low, high))

    short = [segment for segment in segments if segment[3] - segment[2] < arguments.length - 1e-6]
    holding = 0
    misses = []
    for name, y, low, high in short:
        kinds = defaultdict(list)
        for left, right, kind, instance in by_row.get(round(y, 3), []):
            if left < high - 1e-6 and right > low + 1e-6:
                kinds[kind].append(instance)
        if kinds["cell"]:
            holding += 1
            if not kinds["tap"]:
                misses.append((name, y, low, high, kinds["cell"]))
    print("%-36s %8d" % ("row segments", len(segments)))
    print("%-36s %8d" % ("shorter than %.0f um" % arguments.length, len(short)))
    print("%-36s %8d" % ("short ones holding cells", holding))
    print("%-36s %8d" % ("short ones with cells but no tap", len(misses)))
    for name, y, low, high, instances in misses[:20]:
        print("  %s at y %.3f, x %.3f to %.3f (%.2f um): %s" % (name, y, low, high, high - low,
                                                              " ".join(instances[:4])))
    verdicts.add(not misses, "short rows of %s: %d of %d segments under %.0f um hold cells without a tap" %
                 (arguments.def_file, len(misses), len(short), arguments.length))


# macro power

def read_power(path):
    text = read_text(path)
    rows = list(csv.DictReader(text.splitlines(), delimiter="\t"))
    if not rows or not {"instance", "cell", "total_w"} <= set(rows[0]):
        raise Unreadable("%s has no instance, cell and total_w columns" % path)
    return rows


def check_report(path, level):
    try:
        report = json.loads(read_text(path))
    except ValueError:
        raise Unreadable("%s is not JSON" % path)
    if "power" in report.get("not_run", []) or "power" not in report.get("checks", {}):
        raise Unreadable("the %s sign-off run of %s did not run power" % (level, path))
    status = report["checks"]["power"].get("status", "?")
    macros = report.get("figures", {}).get("macro_power_mw")
    if isinstance(macros, dict):
        macros = macros.get("value")
    if isinstance(macros, (int, float)):
        status += ", macro_power_mw %.3f" % macros
    return status


def added_power(path):
    """mW that the sign-off configuration adds to each instance of a macro, from its [power] macro_mw and its
    included files, the including file last"""
    try:
        config = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Unreadable("%s: %s" % (path, error))
    added = {}
    included = config.get("include", [])
    for item in [included] if isinstance(included, str) else included:
        added.update(added_power(item))
    added.update(config.get("power", {}).get("macro_mw", {}))
    return added


def named_files(items, option):
    files = {}
    for item in items:
        level, _, path = item.partition("=")
        if not path:
            raise Unreadable("%s wants NAME=FILE, not %s" % (option, item))
        files[level] = path
    return files


def macro_power(arguments, verdicts):
    levels = named_files(arguments.level, "--level")
    reports = named_files(arguments.report, "--report")
    configs = named_files(arguments.config, "--config")

    # The power run lists each memory with its Liberty power only, and the sign-off adds its macro_mw on top.
    table = []
    for level, path in levels.items():
        status = check_report(reports[level], level) if level in reports else None
        added = added_power(configs[level]) if level in configs else {}
        rows = read_power(path)
        memories = 0
        for row in rows:
            match = MEMORY.match(row["cell"])
            if not match:
                continue
            memories += 1
            size = match.group(1)
            if size not in MACRO_POWER:
                raise Unreadable("no power figure for %s (%s)" % (row["cell"], size))
            try:
                power = 1000.0 * float(row["total_w"])
            except ValueError:
                raise Unreadable("%s: power %r of %s" % (path, row["total_w"], row["instance"]))
            table.append((level, row["instance"], row["cell"], power, float(added.get(row["cell"], 0.0)),
                          MACRO_POWER[size]))
        note = " (sign-off power check: %s)" % status if status else ""
        print("%s: %d instances, %d memories from %s%s" % (level, len(rows), memories, path, note))

    print("%-6s %-36s %-18s %9s %9s %9s %9s" % ("level", "instance", "cell", "run, mW", "added", "used", "least"))
    for level, instance, cell, power, extra, least in table:
        print("%-6s %-36s %-18s %9.3f %9.3f %9.3f %9.3f" % (level, instance, cell, power, extra, power + extra, least))
    for level in levels:
        rows = [item for item in table if item[0] == level]
        print("%-6s %-36s %-18s %9.3f %9.3f %9.3f %9.3f" % (
            level, "all memories", "", sum(item[3] for item in rows), sum(item[4] for item in rows),
            sum(item[3] + item[4] for item in rows), sum(item[5] for item in rows)))
    for level, instance, cell, power, extra, least in table:
        verdicts.add(power + extra >= least, "%s %s (%s) %.3f mW used, at least %.1f mW" %
                     (level, instance, cell, power + extra, least))
    if not table:
        verdicts.add(False, "no memory instance in %s" % " ".join(levels.values()))


def main():
    parser = argparse.ArgumentParser(description="Floorplan, threshold and macro power figures of the routed levels.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("utilization", help="standard-cell area over the core less the macros")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--target", type=float, default=UTILIZATION_TARGET)
    command.add_argument("--tolerance", type=float, default=UTILIZATION_TOLERANCE)
    command.set_defaults(run=utilization)

    command = commands.add_parser("slvt", help="share of SLVT cells in the lane, the top and the whole")
    command.add_argument("--lane-def", required=True)
    command.add_argument("--top-def", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--lane-master", default="rfft_lane")
    command.add_argument("--lanes", type=int, default=LANE_COUNT)
    command.set_defaults(run=slvt_share)

    command = commands.add_parser("channels", help="gaps between the lane instances of the top")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--lane-master", default="rfft_lane")
    command.add_argument("--lanes", type=int, default=LANE_COUNT)
    command.add_argument("--limit", type=float, default=CHANNEL_LIMIT)
    command.set_defaults(run=channels)

    command = commands.add_parser("rows", help="short row segments that hold cells must hold a tap")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--length", type=float, default=SHORT_ROW)
    command.set_defaults(run=short_rows)

    command = commands.add_parser("power", help="each memory's power against the least the specification counts")
    command.add_argument("--level", action="append", required=True, help="NAME=power/instances.tsv")
    command.add_argument("--report", action="append", default=[], help="NAME=report.json of the same run")
    command.add_argument("--config", action="append", default=[], help="NAME=the level's sign-off configuration")
    command.set_defaults(run=macro_power)

    arguments = parser.parse_args()
    verdicts = Verdicts()
    try:
        arguments.run(arguments, verdicts)
    except Unreadable as error:
        print("MISS %s: %s" % (arguments.command, error))
        return 1
    return 1 if verdicts.misses else 0


if __name__ == "__main__":
    sys.exit(main())

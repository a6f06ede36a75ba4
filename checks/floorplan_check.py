#!/usr/bin/env python3
"""Holds a placed lane DEF and the lane's flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EDGE_TOLERANCE = 0.05
# the short row at the top of each pin gap holds the bank clock buffer (fillers until the clock stage) between two taps
GAP_CELLS = ("gap_tap_", "gap_hold_", "clkbuf_macro_")

# lane port groups: (edge, part of the edge, port name patterns)
PORT_GROUPS = {
    "clock and reset": ("south", "middle", [r"clk", r"rst_n"]),
    "ingest": ("west", "south end", [r"ing_.*"]),
    "read port": ("east", "south end", [r"dma_.*"]),
    "configuration": ("south", "any", [r"cfg_.*"]),
    "sequencer": ("south", "any", [r"seq_.*"]),
    "scan": ("south", "any", [r"scan_.*"]),
}

MACROS = {
    "fakeram_256x128": 8,
    "fakeram7_256x34": 2,
    "fakeram7_64x28": 1,
    "fakeregfile_64x64": 2,
}

# kit LEF pins sit on the west edge; these orientations turn them east
PINS_EAST = {"FN", "S"}

SCAN_FLOP = re.compile(r"^SDFH")


class Misses:
    def __init__(self):
        self.items = []

    def add(self, group, text):
        self.items.append((group, text))


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2).strip()
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def statements(text):
    for raw in text.split(";"):
        tokens = raw.split()
        if tokens:
            yield tokens


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "wire_layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die

    def section(name):
        match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    for tokens in statements(section("COMPONENTS")):
        if tokens[0] != "-":
            continue
        name, master = tokens[1], tokens[2]
        place = None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in tokens:
                at = tokens.index(status)
                place = (float(tokens[at + 2]) / units, float(tokens[at + 3]) / units, tokens[at + 5])
        design["components"][name] = {"master": master, "place": place}

    for tokens in statements(section("PINS")):
        if tokens[0] != "-":
            continue
        name = tokens[1]
        pin = {"layers": set(), "place": None, "use": "SIGNAL"}
        for index, token in enumerate(tokens):
            if token == "LAYER":
                pin["layers"].add(tokens[index + 1])
            elif token in ("PLACED", "FIXED") and tokens[index + 1] == "(":
                pin["place"] = (float(tokens[index + 2]) / units, float(tokens[index + 3]) / units)
            elif token == "USE":
                pin["use"] = tokens[index + 1]
        design["pins"][name] = pin

    for tokens in statements(section("NETS")):
        if tokens[0] != "-":
            continue
        name = tokens[1]
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        for position, token in enumerate(tokens):
            if token in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(tokens):
                design["wire_layers"].add(tokens[position + 1])
        design["nets"][name] = connections

    for tokens in statements(section("SPECIALNETS")):
        for position, token in enumerate(tokens):
            if token in ("ROUTED", "NEW", "FIXED", "SHIELD") and position + 1 < len(tokens):
                design.setdefault("special_layers", set()).add(tokens[position + 1])

    for tokens in statements(section("BLOCKAGES")):
        if "RECT" in tokens:
            at = tokens.index("RECT")
            numbers = [float(tokens[at + offset]) / units for offset in (2, 3, 6, 7)]
            design["blockages"].append((tokens[1], numbers))
    return design


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)", match.group(2))
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", match.group(2), re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            cells[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return cells


def kit_lefs(settings):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    suffix = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
    paths = [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % suffix[flavour])
             for flavour in settings.get("threshold_flavours", ["LVT"])]
    paths += [os.path.join(platform, "lef", master + ".lef") for master in MACROS]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        sys.exit("cannot read %s" % ", ".join(missing))
    return paths


def box_of(component, cells):
    x, y, orient = component["place"]
    cell = cells[component["master"]]
    width, height = cell["width"], cell["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_macros(design, cells, settings, misses):
    die = design["die"]
    halo = float(settings.get("macro_halo", 0))
    found = defaultdict(list)
    for name, component in design["components"].items():
        if component["master"] in MACROS:
            if component["place"] is None:
                misses.add("macros", "%s is not placed" % name)
                continue
            found[component["master"]].append((name, component))
    for master, count in MACROS.items():
        if len(found[master]) != count:
            misses.add("macros", "%d instances of %s, expected %d" % (len(found[master]), master, count))

    boxes = {}
    for master in found:
        for name, component in found[master]:
            box = box_of(component, cells)
            boxes[name] = box
            flush = [edge for edge, gap in (("west", box[0] - die[0]), ("south", box[1] - die[1]),
                                            ("east", die[2] - box[2]), ("north", die[3] - box[3]))
                     if abs(gap) <= EDGE_TOLERANCE]
            if not flush:
                misses.add("macros", "%s is not flush with a lane edge" % name)
            if box[0] < die[0] - 1e-6 or box[1] < die[1] - 1e-6 or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6:
                misses.add("macros", "%s lies outside the die" % name)
            component["flush"] = flush
            component["box"] = box
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(boxes[first], boxes[second]):
                misses.add("macros", "%s overlaps %s" % (first, second))

    # banks: one row on the north edge, pairs mirrored to face each other across a pin gap
    banks = sorted(found["fakeram_256x128"], key=lambda item: item[1]["place"][0])
    if len(banks) == 8:
        for name, component in banks:
            if "north" not in component.get("flush", []):
                misses.add("orientation", "bank %s is not flush with the north edge" % name)
        for pair in range(4):
            (left_name, left), (right_name, right) = banks[2 * pair], banks[2 * pair + 1]
            if left["place"][2] not in PINS_EAST or right["place"][2] in PINS_EAST:
                misses.add("orientation", "banks %s (%s) and %s (%s) do not face each other"
                           % (left_name, left["place"][2], right_name, right["place"][2]))
            gap = right["box"][0] - left["box"][2]
            if not 0 < gap <= 4 * float(settings.get("bank_gap", 5.0)):
                misses.add("orientation", "pin gap between %s and %s is %.2f um" % (left_name, right_name, gap))
            if pair < 3:
                following = banks[2 * pair + 2][1]
                if abs(following["box"][0] - right["box"][2]) > EDGE_TOLERANCE:
                    misses.add("orientation", "banks %s and %s do not stand back to back" % (right_name, banks[2 * pair + 2][0]))

    # chirp buffers: stacked on the west edge, pins east
    for name, component in found["fakeram7_256x34"]:
        if "west" not in component.get("flush", []):
            misses.add("orientation", "chirp buffer %s is not on the west edge" % name)
        if component["place"][2] not in PINS_EAST:
            misses.add("orientation", "chirp buffer %s has its pins west (%s)" % (name, component["place"][2]))
    for name, component in found["fakeram7_64x28"] + found["fakeregfile_64x64"]:
        if component["place"][2] not in ("N", "FN"):
            misses.add("orientation", "%s is turned (%s); its M4 pins need a vertical edge" % (name, component["place"][2]))

    # keep-outs: no cell within the halo of a macro, none in a pin gap but the bank clock buffer and its taps
    keep_outs = [(name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)) for name, box in boxes.items()]
    keep_outs += [("blockage", numbers) for kind, numbers in design["blockages"] if kind == "PLACEMENT"]
    intruders = defaultdict(int)
    for name, component in design["components"].items():
        master = cells.get(component["master"])
        if component["master"] in MACROS or master is None or component["place"] is None:
            continue
        box = box_of(component, cells)
        gap_cell = name.startswith(GAP_CELLS)
        for owner, keep_out in keep_outs:
            if gap_cell and owner == "blockage":
                continue
            if overlap(box, keep_out):
                intruders[owner] += 1
                break
    for owner, count in sorted(intruders.items()):
        misses.add("keep-outs", "%d cells inside the keep-out of %s" % (count, owner))
    return boxes


def check_utilization(design, cells, boxes, bounds, misses):
    die = design["die"]
    core = (die[2] - die[0]) * (die[3] - die[1])
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master in MACROS or master not in cells:
            continue
        if master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        area += cells[master]["width"] * cells[master]["height"]
    utilization = 100.0 * area / (core - macro_area)
    print("utilization %.2f%% (cells %.1f um2, core less macros %.1f um2)" % (utilization, area, core - macro_area))
    if not bounds[0] <= utilization <= bounds[1]:
        misses.add("utilization", "%.2f%% lies outside %.1f to %.1f%%" % (utilization, bounds[0], bounds[1]))


def check_pins(design, boxes, misses):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    lowest_macro = {"west": height, "east": height}
    for box in boxes.values():
        if box[0] - die[0] <= EDGE_TOLERANCE:
            lowest_macro["west"] = min(lowest_macro["west"], box[1])
        if die[2] - box[2] <= EDGE_TOLERANCE:
            lowest_macro["east"] = min(lowest_macro["east"], box[1])
    matched = set()
    for group, (edge, part, patterns) in PORT_GROUPS.items():
        names = [name for name in design["pins"] if any(re.fullmatch(p + r"(\[\d+\])?", name) for p in patterns)]
        if not names:
            misses.add("pins", "no ports of the %s group" % group)
        for name in names:
            matched.add(name)
            place = design["pins"][name]["place"]
            if place is None:
                misses.add("pins", "%s is not placed" % name)
                continue
            x, y = place
            sides = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            side = min(sides, key=sides.get)
            if side != edge:
                misses.add("pins", "%s (%s) is on the %s edge, not the %s" % (name, group, side, edge))
            elif part == "south end" and y >= lowest_macro[edge]:
                misses.add("pins", "%s (%s) lies beside a macro, not at the south end" % (name, group))
            elif part == "middle" and abs(x - (die[0] + width / 2)) > 0.1 * width:
                misses.add("pins", "%s (%s) is not at the middle of the %s edge" % (name, group, edge))
    for name, pin in design["pins"].items():
        if name not in matched and pin["use"] == "SIGNAL":
            misses.add("pins", "%s belongs to no port group of the plan" % name)


def check_thresholds(design, limit, misses):
    cells = [c["master"] for c in design["components"].values()
             if c["master"].endswith(("_L", "_R", "_SL")) and not c["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    share = 100.0 * sum(master.endswith("_SL") for master in cells) / max(len(cells), 1)
    print("SLVT share %.2f%% of %d cells" % (share, len(cells)))
    if share > limit:
        misses.add("thresholds", "SLVT holds %.2f%% of the cells, over %.0f%%" % (share, limit))


def check_layers(design, settings, misses):
    top = settings.get("max_route_layer")
    if top not in LAYERS:
        misses.add("layers", "the settings name no known top routing layer (max_route_layer %s)" % top)
        return
    limit = LAYERS.index(top)
    if limit > LAYERS.index("M6"):
        misses.add("layers", "signals may route on %s; the lane stops at M6" % top)
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            if layer in LAYERS and LAYERS.index(layer) > LAYERS.index("M6"):
                misses.add("layers", "pin %s is on %s" % (name, layer))
    for layer in design["wire_layers"] | design.get("special_layers", set()):
        if layer in LAYERS and LAYERS.index(layer) > LAYERS.index("M6"):
            misses.add("layers", "wires on %s" % layer)


def check_scan(design, cells, settings, misses):
    count = int(settings.get("scan_chains", 4))
    components = design["components"]
    loads = defaultdict(list)
    drivers = {}
    port_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_nets.setdefault(pin, net)
                continue
            master = cells.get(components.get(instance, {}).get("master"), {})
            direction = master.get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[(instance, pin)] = net
            else:
                loads[net].append((instance, pin))
    flops = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}
    # buffers and inverters: one input and one output
    repeaters = {}
    for master, cell in cells.items():
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "INPUT"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "OUTPUT"]
        if cell["class"].startswith("CORE") and len(inputs) == 1 and len(outputs) == 1:
            repeaters[master] = outputs[0]
    if not flops:
        misses.add("scan", "no scan flops")
        return

    def next_stops(net):
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                master = components[instance]["master"]
                if pin == "SI" and instance in flops:
                    found.append(instance)
                elif master in repeaters:
                    output = repeaters[master]
                    if (instance, output) in drivers:
                        queue.append(drivers[(instance, output)])
            for port, port_net in port_nets.items():
                if port_net == current and port.startswith("scan_out["):
                    found.append("PIN " + port)
        return found

    on_chain = defaultdict(int)
    for chain in range(count):
        start = "scan_in[%d]" % chain
        if start not in port_nets:
            misses.add("scan", "%s drives nothing" % start)
            continue
        stops = next_stops(port_nets[start])
        length = 0
        end = None
        while True:
            if len(stops) != 1:
                misses.add("scan", "chain %d branches or breaks after %d flops (%d next stops)" % (chain, length, len(stops)))
                break
            stop = stops[0]
            if stop.startswith("PIN "):
                end = stop[4:]
                break
            on_chain[stop] += 1
            length += 1
            if on_chain[stop] > 1:
                misses.add("scan", "chain %d loops at %s" % (chain, stop))
                break
            stops = next_stops(drivers.get((stop, "QN"), ""))
        print("chain %d: %s, %d flops, ends at %s" % (chain, start, length, end))
        if end is not None and end != "scan_out[%d]" % chain:
            misses.add("scan", "chain %d ends at %s, not scan_out[%d]" % (chain, end, chain))
    loose = [name for name in flops if on_chain[name] == 0]
    if loose:
        misses.add("scan", "%d scan flops on no chain, such as %s" % (len(loose), sorted(loose)[0]))
    twice = [name for name, times in on_chain.items() if times > 1]
    if twice:
        misses.add("scan", "%d scan flops on several chains" % len(twice))
    extra = [port for port in design["pins"] if re.fullmatch(r"scan_in\[(\d+)\]", port)
             and int(re.fullmatch(r"scan_in\[(\d+)\]", port).group(1)) >= count]
    if extra:
        misses.add("scan", "scan inputs beyond the %d chains: %s" % (count, ", ".join(extra)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--utilization", nargs=2, type=float, default=[30.0, 65.0], metavar=("LEAST", "MOST"))
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    design = read_def(arguments.def_file)
    cells = read_lef_cells(kit_lefs(settings))
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in cells})
    misses = Misses()
    if unknown:
        misses.add("cells", "no LEF for %s" % ", ".join(unknown[:5]))

    boxes = check_macros(design, cells, settings, misses)
    check_utilization(design, cells, boxes, arguments.utilization, misses)
    check_pins(design, boxes, misses)
    check_layers(design, settings, misses)
    check_thresholds(design, 25.0, misses)
    check_scan(design, cells, settings, misses)

    for group, text in misses.items:
        print("MISS %s: %s" % (group, text))
    if misses.items:
        print("floorplan check: %d misses" % len(misses.items))
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

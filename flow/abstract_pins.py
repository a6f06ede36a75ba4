#!/usr/bin/env python3
"""Gives the lane's own wires at each signal pin to that pin in the lane's abstract.

The layout tool's abstract of the lane keeps every shape near the lane's edge as an obstruction, the wire
that runs from a pin into the lane included. A top wire that ends on the pin then meets that wire as a shape
of another net, and the top's router marks an end-of-line keep-out at the pin's inner end, though the metal
is one net (routing markers of the closing run of 505c42c).

Inputs are two abstracts that the layout tool writes of the same routed lane: one with its obstructions grown
as the top is routed against (--bloated), one with the exact shapes (--exact). On each layer that holds signal
pins, the exact shapes within the edge band (outside the closed interior) that touch a pin, directly or
through other shapes on the layer, are the lane's wire at that pin. The output is the bloated abstract with:
- those wires added to the pin's port;
- the obstructions on the layer rebuilt as: the bloated shapes less a clearance around the pin wires, the
  exact shapes of other nets within that clearance, and the closed interior as before;
- the cut layers of --close-cuts closed over the whole macro. The layout tool's abstract lists no cut shapes,
  and the top's router, free to reach along a pin's wire, put its own vias beside the lane's via at the pin
  (two V4 spacing markers of the deck in the closing run of cd8fd06).

The output is then checked: within the edge band, no obstruction on a pin's layer may touch or overlap a
signal pin's port. --check-only runs that check alone on one abstract, and fails on the layout tool's own
abstract (make abstract-pins-selftest).
"""
import argparse
import re
import sys

import klayout.db as db

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def fail(message):
    print(f"abstract_pins: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


class Abstract:
    """One macro's LEF text with its pins' port shapes and its obstructions, in database units."""

    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.lines = stream.read().split("\n")
        self.units = None
        self.size = None
        self.pins = {}        # name -> {"use": str, "shapes": {layer: Region}, "port_end": line index}
        self.obs = {}         # layer -> Region
        self.obs_layers = []  # (layer, first line, last line) of each layer's rectangles in OBS
        self.obs_end = None   # line of the END of OBS
        self.parse()

    def dbu(self, text):
        return int(round(float(text) * self.units))

    def parse(self):
        state = None
        pin = None
        layer = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "DATABASE" and words[1] == "MICRONS":
                self.units = int(words[2])
            elif words[0] == "SIZE" and state is None:
                self.size = (self.dbu(words[1]), self.dbu(words[3]))
            elif words[0] == "PIN" and state is None:
                pin = {"use": "SIGNAL", "shapes": {}, "port_end": None}
                self.pins[words[1]] = pin
                state = "pin"
            elif state == "pin" and words[0] == "USE":
                pin["use"] = words[1]
            elif state == "pin" and words[0] == "PORT":
                state = "port"
                layer = None
            elif state == "port" and words[0] == "END" and len(words) == 1:
                if pin["port_end"] is None:
                    pin["port_end"] = index
                state = "pin"
            elif state == "pin" and words[0] == "END":
                state = None
            elif words[0] == "OBS" and state is None:
                state = "obs"
                layer = None
            elif state == "obs" and words[0] == "END":
                self.obs_end = index
                if layer is not None:
                    self.obs_layers[-1][2] = index - 1
                state = None
                layer = None
            elif state in ("port", "obs") and LAYER.match(line):
                if state == "obs" and layer is not None:
                    self.obs_layers[-1][2] = index - 1
                layer = LAYER.match(line).group(1)
                if state == "obs":
                    self.obs_layers.append([layer, index, None])
            elif state in ("port", "obs") and RECT.match(line):
                box = db.Box(*[self.dbu(value) for value in RECT.match(line).groups()])
                if state == "port":
                    pin["shapes"].setdefault(layer, db.Region()).insert(box)
                else:
                    self.obs.setdefault(layer, db.Region()).insert(box)
            elif state in ("port", "obs"):
                fail(f"{self.path}:{index + 1}: line not read: {line.strip()}")
        if self.units is None or self.size is None:
            fail(f"{self.path}: no units or no macro size")
        if not self.pins or not self.obs:
            fail(f"{self.path}: no pins or no obstructions")

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")}


def band(abstract, edge):
    width, height = abstract.size
    die = db.Region(db.Box(0, 0, width, height))
    return die - db.Region(db.Box(edge, edge, width - edge, height - edge))


def check(abstract, edge):
    """Obstructions within the edge band that touch or overlap a signal pin's port, by layer."""
    ring = band(abstract, edge)
    found = []
    for name, pin in sorted(abstract.signal_pins().items()):
        for layer, shapes in pin["shapes"].items():
            near = (abstract.obs.get(layer, db.Region()) & ring).interacting(shapes & ring)
            if not near.is_empty():
                found.append((name, layer, near.bbox()))
    return found


def boxes(region):
    out = []
    for polygon in region.merged().each():
        for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not part.is_box():
                fail(f"shape not rectangular after decomposition: {part}")
            out.append(part.bbox())
    return sorted(out, key=lambda box: (box.bottom, box.left, box.top, box.right))


def rect_line(abstract, box, indent):
    values = [f"{value / abstract.units:g}" for value in (box.left, box.bottom, box.right, box.top)]
    return f"{indent}RECT  {' '.join(values)} ;"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--bloated", required=True)
    parser.add_argument("--exact")
    parser.add_argument("--out")
    parser.add_argument("--edge", type=float, default=2.0, help="width of the detailed edge band, um")
    parser.add_argument("--clearance", type=float, default=0.1,
                        help="clearance around a pin wire in which only exact shapes stay, um")
    parser.add_argument("--close-cuts", default="",
                        help="cut layers, comma-separated, to close over the whole macro in the output")
    parser.add_argument("--check-only", action="store_true")
    args = parser.parse_args()

    bloated = Abstract(args.bloated)
    edge = bloated.dbu(args.edge)
    if args.check_only:
        found = check(bloated, edge)
        for name, layer, box in found[:20]:
            print(f"obstruction at pin {name} on {layer}: {box}")
        if found:
            fail(f"{len(found)} pin shapes touched by obstructions in {args.bloated}")
        print(f"abstract_pins: PASS: no obstruction touches a signal pin within the edge band of {args.bloated}")
        return
    if not args.exact or not args.out:
        fail("--exact and --out are needed unless --check-only")
    exact = Abstract(args.exact)
    if exact.size != bloated.size or set(exact.pins) != set(bloated.pins):
        fail("the two abstracts are not of the same macro")

    ring = band(bloated, edge)
    clearance = bloated.dbu(args.clearance)
    added = {}   # pin -> {layer: Region}
    wires = {}   # layer -> Region of all pin wires
    for name, pin in bloated.signal_pins().items():
        for layer, shapes in pin["shapes"].items():
            metal = (exact.obs.get(layer, db.Region()) & ring).merged()
            wire = (metal.interacting(shapes) + shapes).merged()
            added.setdefault(name, {})[layer] = wire
            wires.setdefault(layer, db.Region()).insert(wire)
    # Two pins that reach the same wire would be one net in the abstract: the wires' areas must add up.
    for layer, region in wires.items():
        parts = sum(added[name][layer].area() for name in added if layer in added[name])
        if parts != region.merged().area():
            fail(f"pins on {layer} share a wire in the edge band")

    new_obs = {}
    for layer, wire in wires.items():
        keep_out = wire.sized(clearance)
        interior = bloated.obs[layer] - ring
        near = (exact.obs[layer] & keep_out) - wire
        outside = bloated.obs[layer] - keep_out
        new_obs[layer] = (interior + near + outside).merged()

    # The output: the bloated abstract's lines with the pins' added shapes and the rebuilt obstruction layers.
    inserts = {}
    for name, layers in added.items():
        lines = []
        for layer, wire in sorted(layers.items()):
            extra = wire - bloated.pins[name]["shapes"][layer]
            if extra.is_empty():
                continue
            lines.append(f"      LAYER {layer} ;")
            lines.extend(rect_line(bloated, box, "        ") for box in boxes(extra))
        inserts.setdefault(bloated.pins[name]["port_end"], []).extend(lines)
    longer = sum(1 for line in inserts.values() for text in line if "LAYER" in text)
    replaced = {}
    for layer, first, last in bloated.obs_layers:
        if layer in new_obs:
            replaced[first] = (last, [bloated.lines[first]] +
                               [rect_line(bloated, box, "     ") for box in boxes(new_obs[layer])])
    # Cut layers closed over the whole macro: the layout tool's abstract lists no cut shapes, so the top's router
    # would put its vias beside the lane's own at a pin.
    for layer in [layer for layer in args.close_cuts.split(",") if layer]:
        if layer in bloated.obs:
            fail(f"cut layer {layer} has obstructions already")
        width, height = bloated.size
        inserts.setdefault(bloated.obs_end, []).extend(
            [f"    LAYER {layer} ;", rect_line(bloated, db.Box(0, 0, width, height), "     ")])
    out = []
    index = 0
    while index < len(bloated.lines):
        if index in replaced:
            last, lines = replaced[index]
            out.extend(lines)
            index = last + 1
            continue
        if index in inserts:
            out.extend(inserts[index])
        out.append(bloated.lines[index])
        index += 1
    with open(args.out, "w") as stream:
        stream.write("\n".join(out))

    result = Abstract(args.out)
    result.size = bloated.size
    found = check(result, edge)
    if found:
        for name, layer, box in found[:20]:
            print(f"obstruction at pin {name} on {layer}: {box}")
        fail(f"{len(found)} pin shapes still touched by obstructions in {args.out}")
    pins = sum(len(layers) for layers in added.values())
    print(f"abstract_pins: PASS: {pins} signal pins on {', '.join(sorted(wires))} cleared of obstructions, "
          f"{longer} of them extended by the lane's wire; no obstruction touches a signal pin within "
          f"{args.edge} um of the edge in {args.out}")


if __name__ == "__main__":
    main()

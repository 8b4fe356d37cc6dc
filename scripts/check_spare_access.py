#!/usr/bin/env python3
"""Free M2 access points of the spare outputs on a routed design"""

import argparse
import re
import statistics
import sys

from check_floorplan import Report
from layout_reader import LayoutError, Def, pin_nets, place_rect, read_lefs

PIN_LAYER = "M1"
CUT_LAYER = "V1"
ACCESS_LAYER = "M2"
SPARE_NAME = re.compile(r"^spare_\d+_\d+_\w+$")
NOT_GATES = re.compile(r"^(SDFH|TIE)")
# Side of the bins that hold the shapes near the points (um)
MARGIN = 0.2


class Rules:
    """Sizes of a via from M1 to M2 and the spacings around it, in database units."""

    def __init__(self, lef, units):
        layers = lef.layers
        for name in (CUT_LAYER, ACCESS_LAYER):
            if "spacing" not in layers.get(name, {}):
                raise LayoutError(f"the LEF gives no SPACING for {name}")
        vias = [name for name, shapes in lef.vias.items() if set(shapes) == {PIN_LAYER, CUT_LAYER, ACCESS_LAYER}]
        if not vias:
            raise LayoutError(f"the LEF has no fixed via from {PIN_LAYER} to {ACCESS_LAYER}")
        self.via = vias[0]
        shapes = lef.vias[self.via]

        def scaled(value):
            return round(value * units)

        self.landing = tuple(scaled(value) for value in shapes[ACCESS_LAYER][0])
        self.cut = tuple(scaled(value) for value in shapes[CUT_LAYER][0])
        self.enclosure = tuple(scaled(value) for value in shapes[PIN_LAYER][0])
        access = layers[ACCESS_LAYER]
        self.spacing = scaled(access["spacing"])
        self.corner = scaled(access.get("corner_spacing", access["spacing"]))
        self.end_to_end = scaled(access.get("end_of_line", {}).get("end_to_end", access["spacing"]))
        self.cut_spacing = scaled(layers[CUT_LAYER]["spacing"])
        self.units = units

    def describe(self):
        def um(value):
            return f"{value / self.units:.3f}"
        landing, cut = self.landing, self.cut
        return (f"{self.via}: {ACCESS_LAYER} landing {um(landing[2] - landing[0])} x {um(landing[3] - landing[1])} um, "
                f"{CUT_LAYER} cut {um(cut[2] - cut[0])} x {um(cut[3] - cut[1])} um, "
                f"{PIN_LAYER} enclosure {um(self.enclosure[2] - self.enclosure[0])} x "
                f"{um(self.enclosure[3] - self.enclosure[1])} um inside the pin; "
                f"{ACCESS_LAYER} spacing {um(self.spacing)} um, {um(self.corner)} um across and up from a "
                f"convex corner, {um(self.end_to_end)} um end to end along the track; "
                f"{CUT_LAYER} spacing {um(self.cut_spacing)} um")


def gap(first, second):
    """Gaps between two rectangles across and up; negative where they overlap."""
    return (max(first[0], second[0]) - min(first[2], second[2]),
            max(first[1], second[1]) - min(first[3], second[3]))


def convex_corner(shape, landing, others):
    """True when the shape's corner nearest the landing is a convex corner of its owner's merged shapes."""
    right = landing[0] >= shape[2]
    up = landing[1] >= shape[3]
    corner_x = 2 * (shape[2] if right else shape[0])
    corner_y = 2 * (shape[3] if up else shape[1])
    inside = (-1 if right else 1, -1 if up else 1)
    for step_x in (-1, 1):
        for step_y in (-1, 1):
            if (step_x, step_y) == inside:
                continue
            x, y = corner_x + step_x, corner_y + step_y
            if any(2 * other[0] < x < 2 * other[2] and 2 * other[1] < y < 2 * other[3] for other in others):
                return False
    return True


def relation(landing, shape, rules, others):
    """How a shape of another net breaks the spacing around the landing, or None."""
    across, up = gap(landing, shape)
    if across < 0 and up < 0:
        return "overlap"
    if across < 0:
        return "side" if up < rules.spacing else None
    # Along the track every shape is held to the end-to-end spacing, which can
    # only add to what blocks a point
    if up < 0:
        return "end" if across < rules.end_to_end else None
    # A corner is too close when it is within the spacing both across and up,
    # as the router's own check measures it
    if across < rules.corner and up < rules.corner and convex_corner(shape, landing, others):
        return "corner"
    return None


def cut_too_close(cut, shape, rules):
    across, up = gap(cut, shape)
    if across < 0 and up < 0:
        return True
    across, up = max(across, 0), max(up, 0)
    return across * across + up * up < rules.cut_spacing * rules.cut_spacing


def blockers(x, y, nearby, rules, own):
    """Shapes of other nets that keep a via from landing at the point, with the rule each breaks."""
    landing = (x + rules.landing[0], y + rules.landing[1], x + rules.landing[2], y + rules.landing[3])
    cut = (x + rules.cut[0], y + rules.cut[1], x + rules.cut[2], y + rules.cut[3])
    found = []
    for layer, owner, box in nearby:
        if owner == own:
            continue
        if layer == ACCESS_LAYER:
            others = [other for kind, name, other in nearby if kind == layer and name == owner and other != box]
            broken = relation(landing, box, rules, others)
        else:
            broken = "cut" if cut_too_close(cut, box, rules) else None
        if broken:
            found.append((layer, owner, broken))
    return found


def track_positions(design):
    tracks = [entry for entry in design.tracks if entry[0] == "Y" and entry[4] == ACCESS_LAYER]
    if not tracks:
        raise LayoutError(f"{design.path} has no {ACCESS_LAYER} tracks across Y")
    return tracks


def access_points(design, lef, rules, tracks, nets):
    """Every spare gate output's access points: an M2 track crossing an M1 shape of the pin, at that shape's x."""
    outputs = []
    for name, (master_name, place) in sorted(design.components.items()):
        if not SPARE_NAME.match(name) or NOT_GATES.match(master_name):
            continue
        if place is None:
            raise LayoutError(f"{name} is not placed")
        master = lef.macro(master_name)
        size = master["size"]
        for pin, entry in sorted(master["pins"].items()):
            if entry["direction"] != "OUTPUT" or entry["use"] not in ("SIGNAL", ""):
                continue
            points = set()
            for layer, rect in entry["shapes"]:
                if layer != PIN_LAYER:
                    continue
                box = place_rect(rect, size, (place[0] / design.units, place[1] / design.units), place[2])
                x0, y0, x1, y1 = (round(value * design.units) for value in box)
                middle = (x0 + x1) // 2
                if middle + rules.enclosure[0] < x0 or middle + rules.enclosure[2] > x1:
                    continue
                for _, start, count, step, _ in tracks:
                    low = max(0, -((start - (y0 - rules.enclosure[1])) // step))
                    for index in range(low, count):
                        y = start + index * step
                        if y + rules.enclosure[3] > y1:
                            break
                        if y + rules.enclosure[1] >= y0:
                            points.add((middle, y))
            outputs.append({"name": f"{name}/{pin}", "net": nets.get((name, pin)), "points": sorted(points)})
    return outputs


def blocking_shapes(design, lef, nets):
    """M2 and V1 shapes of the wiring, the cells, the ports and the blockages, each with its owner."""
    shapes = [(layer, net, box) for layer, net, box in design.shapes]
    for name, (master_name, place) in design.components.items():
        if place is None:
            continue
        master = lef.macro(master_name)
        owned = [(f"{name}/{pin}", nets.get((name, pin)) or f"{name}/{pin}", layer, rect)
                 for pin, entry in master["pins"].items() for layer, rect in entry["shapes"]]
        owned += [(f"{name} obstruction", f"{name} obstruction", layer, rect) for layer, rect in master["obs"]]
        for _, owner, layer, rect in owned:
            if layer in (CUT_LAYER, ACCESS_LAYER):
                box = place_rect(rect, master["size"], (place[0] / design.units, place[1] / design.units), place[2])
                shapes.append((layer, owner, tuple(round(value * design.units) for value in box)))
    for name, pin in design.pins.items():
        for layer, box in pin["shapes"]:
            if layer in (CUT_LAYER, ACCESS_LAYER):
                shapes.append((layer, pin["net"] or name, box))
    for layer, box in design.blockages:
        if layer in (CUT_LAYER, ACCESS_LAYER):
            shapes.append((layer, "routing blockage", box))
    return shapes


def judge(design, lef):
    """Every spare output's access points, each with what blocks it."""
    rules = Rules(lef, design.units)
    nets = pin_nets(design)
    outputs = access_points(design, lef, rules, track_positions(design), nets)
    shapes = blocking_shapes(design, lef, nets)

    # Shapes near the points alone, in bins of a side that no spacing reaches across
    size = round(MARGIN * design.units)
    wanted = {(x // size, y // size) for output in outputs for x, y in output["points"]}
    bins = {}
    for layer, owner, box in shapes:
        for column in range(box[0] // size - 1, box[2] // size + 2):
            for row in range(box[1] // size - 1, box[3] // size + 2):
                if (column, row) in wanted:
                    bins.setdefault((column, row), []).append((layer, owner, box))

    for output in outputs:
        output["results"] = [(x, y, blockers(x, y, bins.get((x // size, y // size), []), rules, output["net"]))
                             for x, y in output["points"]]
    return rules, outputs, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--quiet", action="store_true", help="print only the outputs with a blocked point")
    arguments = parser.parse_args()

    print(f"Checking the spare outputs' {ACCESS_LAYER} access points in {arguments.def_file}")
    report = Report()
    try:
        lef = read_lefs(arguments.lef)
        design = Def(arguments.def_file, lef, layers=(CUT_LAYER, ACCESS_LAYER))
        rules, outputs, shapes = judge(design, lef)
    except (OSError, ValueError, LayoutError) as error:
        print(f"FAIL inputs: {error}")
        sys.exit(1)
    print(f"read {len(design.components)} components and {design.wired_nets} routed nets, "
          f"{len(shapes)} {ACCESS_LAYER} and {CUT_LAYER} shapes")
    print(f"rules from the LEF: {rules.describe()}")
    report.check("routing present", design.wired_nets > 0 and any(layer == ACCESS_LAYER for layer, _, _ in shapes),
                 f"{design.wired_nets} nets with wiring")

    # One line an output
    free_counts = []
    closed = []
    print(f"{'output':<26} {'points':>6} {'free':>5}  blocked by")
    for output in outputs:
        free = sum(1 for _, _, found in output["results"] if not found)
        seen = sorted({f"{layer} of {owner} ({kind})" for _, _, found in output["results"]
                       for layer, owner, kind in found})
        free_counts.append(free)
        if not free:
            closed.append(output["name"])
        if not arguments.quiet or free < len(output["points"]):
            print(f"{output['name']:<26} {len(output['points']):>6} {free:>5}  {', '.join(seen)[:120]}")

    points = sum(len(output["points"]) for output in outputs)
    report.check("spare outputs found", bool(outputs) and all(output["points"] for output in outputs),
                 f"{len(outputs)} spare gate outputs with {points} access points, "
                 f"{sum(1 for output in outputs if not output['points'])} with none on a track")
    if free_counts:
        report.check("free access", not closed,
                     f"free points an output: least {min(free_counts)}, median {statistics.median(free_counts):g}, "
                     f"most {max(free_counts)}; {sum(free_counts)} of {points} points free; "
                     f"{len(closed)} outputs with none" + (f": {', '.join(closed[:6])}" if closed else ""))
    if report.failed:
        print(f"{len(report.failed)} access checks failed: {', '.join(report.failed)}")
        sys.exit(1)
    print("Every spare output has a free access point")


if __name__ == "__main__":
    main()

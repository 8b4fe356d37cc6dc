#!/usr/bin/env python3
"""Picture of an ECO: the cells around it, its new cells and the wiring of its changed nets."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
COLOURS = {"M2": 0x3060ff, "M3": 0x20b020, "M4": 0xe08000, "M5": 0xc020c0, "M6": 0x00a0a0, "M7": 0x806000}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, nets):
    """Components with their places, and the route points of the named nets."""
    units = 1000.0
    components = {}
    routes = {}
    section = None
    entry = []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS "):
            section = "components"
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        entry.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(entry)
        entry = []
        if section == "components":
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        else:
            name = text.split()[1].replace("\\", "")
            if name in nets and "+ ROUTED" in text:
                routes[name] = route_segments(text[text.index("+ ROUTED") + 8:], units)
    return components, routes


def route_segments(text, units):
    """Straight segments (layer, x0, y0, x1, y1) of a DEF route, vias and patches left out."""
    segments = []
    for part in re.split(r"\bNEW\b", text):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(" and words[index + 3] == ")":
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
                index += 4
            elif words[index] in ("RECT", "VIRTUAL"):
                break
            else:
                index += 1
        for start, end in zip(points, points[1:]):
            segments.append((layer, *start, *end))
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--added", required=True, help="list of the ECO's new cells, their names first")
    parser.add_argument("--nets", required=True, help="list of the ECO's changed nets")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    added = {line.split()[0].replace("\\", "") for line in open(args.added) if line.strip()}
    nets = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    components, routes = read_def(args.def_file, nets)
    missing = added - set(components)
    if missing or not added:
        sys.exit(f"eco_picture: new cells not in the DEF: {sorted(missing)[:5]}")
    print(f"{len(components)} components, {len(added)} new, {len(routes)} of {len(nets)} changed nets routed")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    old_layer = layout.layer(1, 0)
    new_layer = layout.layer(2, 0)
    wire_layers = {name: layout.layer(10 + index, 0) for index, name in enumerate(ROUTING_LAYERS)}
    x0, y0, x1, y1 = args.area
    window = db.DBox(x0, y0, x1, y1)
    drawn = 0
    for name, (master, x, y, orient) in components.items():
        if master not in sizes or master.startswith(("DECAP", "FILLER", "TAPCELL")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if not box.overlaps(window):
            continue
        shrunk = box.enlarged(-0.004, -0.004)
        top.shapes(new_layer if name in added else old_layer).insert(shrunk)
        drawn += 1
    for segments in routes.values():
        for layer, sx0, sy0, sx1, sy1 in segments:
            if layer in wire_layers:
                path = db.DPath([db.DPoint(sx0, sy0), db.DPoint(sx1, sy1)], 0.05, 0.025, 0.025)
                top.shapes(wire_layers[layer]).insert(path)
    print(f"{drawn} cells drawn in the window")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, True)
    view.max_hier()
    styles = [(old_layer, 0xc8c8c8, 0x909090), (new_layer, 0xe02020, 0x900000)]
    styles += [(wire_layers[name], COLOURS[name], COLOURS[name]) for name in ROUTING_LAYERS]
    view.clear_layers()
    for layer, fill, frame in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(window)
    height = int(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.out, args.width, height)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hand-off GDS and abstract LEF against the final layout."""

import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db

from check_floorplan import Report, bracket, port_matches, read_settings
from obstruct_lef import layer_rules

SETTINGS = [
    "frozen_core", "bank_master", "clock_port", "west_ports", "east_ports", "south_ports",
    "pin_layers_horizontal", "pin_layers_vertical", "signal_layers", "mesh_m9", "tech_lef",
]
SUPPLY_LAYER = "M9"
SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}
# The merge gives every pin shape its net name as GDS property 1
NAME_PROPERTY = 1
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


class ParseError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL missing file {path}")
    return path


def microns(value, scale):
    return int(round(float(value) * scale))


def summary(names, limit=5):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


# DEF

def read_def(path, scale, bank_master):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    factor = scale / int(units.group(1))

    def point(x, y):
        return int(round(int(x) * factor)), int(round(int(y) * factor))

    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    if not match:
        raise ParseError(f"{path}: no rectangular DIEAREA")
    die = db.Box(*point(*match.group(1, 2)), *point(*match.group(3, 4)))

    # Core from the rows, whose pitch gives the row height
    row_ys = set()
    lx = ux = None
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        row_ys.add(y)
        lx = x if lx is None else min(lx, x)
        ux = x + count * step if ux is None else max(ux, x + count * step)
    if len(row_ys) < 2:
        raise ParseError(f"{path}: fewer than two rows")
    ys = sorted(row_ys)
    pitch = min(b - a for a, b in zip(ys, ys[1:]))
    core = db.Box(*point(lx, ys[0]), *point(ux, ys[-1] + pitch))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not found:
            raise ParseError(f"{path}: no {name} section")
        return found.group(1)

    pins = {}
    for chunk in re.split(r"^\s*-\s", section("PINS"), flags=re.M)[1:]:
        name, pin = def_pin(chunk, point, path)
        if name in pins:
            raise ParseError(f"{path}: pin {name} given twice")
        pins[name] = pin

    # Supply straps of the top mesh layer, by net
    straps = defaultdict(list)
    for chunk in re.split(r"^\s*-\s", section("SPECIALNETS"), flags=re.M)[1:]:
        net = chunk.split()[0]
        for wire in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) "
                                r"\( (-?\d+|\*) (-?\d+|\*) \)", chunk):
            layer, width, x1, y1, x2, y2 = wire.groups()
            if layer != SUPPLY_LAYER:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) // 2
            if x1 == x2:
                box = db.Box(*point(int(x1) - half, min(int(y1), int(y2))),
                             *point(int(x1) + half, max(int(y1), int(y2))))
            elif y1 == y2:
                box = db.Box(*point(min(int(x1), int(x2)), int(y1) - half),
                             *point(max(int(x1), int(x2)), int(y1) + half))
            else:
                raise ParseError(f"{path}: diagonal strap on {net}")
            straps[net].append((box, int(width) * factor))

    banks = {}
    for match in re.finditer(rf"^\s*- (\S+) {re.escape(bank_master)} .*?\+ (?:PLACED|FIXED|FIRM) "
                             r"\( (-?\d+) (-?\d+) \) (\w+) ;", section("COMPONENTS"), re.M):
        name, x, y, orient = match.groups()
        banks[bracket(name)] = (point(x, y), orient)
    return {"die": die, "core": core, "pins": pins, "straps": straps, "banks": banks}


def def_pin(chunk, point, path):
    """Shapes of one DEF pin, with each port's placement applied."""
    words = chunk.replace("(", " ").replace(")", " ").split()
    name = bracket(words[0])
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    ports = [[]]
    placed = []
    index = 1
    while index < len(words) and words[index] != ";":
        word = words[index]
        if word == "PORT" and ports[-1]:
            ports.append([])
        elif word == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x1, y1, x2, y2 = (int(value) for value in words[index:index + 4])
            ports[-1].append((layer, x1, y1, x2, y2))
            index += 3
        elif word in ("POLYGON", "VIA"):
            raise ParseError(f"{path}: pin {name} has a {word}, which this check does not read")
        elif word in ("PLACED", "FIXED", "COVER"):
            placed.append((int(words[index + 1]), int(words[index + 2]), words[index + 3]))
            index += 3
        index += 1
    if len(placed) != len(ports):
        raise ParseError(f"{path}: pin {name} has {len(ports)} ports and {len(placed)} placements")
    shapes = []
    for port, (x, y, orient) in zip(ports, placed):
        trans = db.Trans(db.Vector(*point(x, y))) * ORIENTATIONS[orient]
        for layer, x1, y1, x2, y2 in port:
            shapes.append((layer, trans * db.Box(*point(x1, y1), *point(x2, y2))))
    return name, {"use": use, "shapes": shapes}


# LEF

def read_lef(path, macro, scale):
    text = re.sub(r"#.*", "", open(path).read())
    tokens = re.findall(r"[^\s;]+|;", text)
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def geometry(shapes):
        nonlocal position
        layer = None
        while tokens[position] != "END":
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:] if words[1] == "MASK" else words[1:]
                x1, y1, x2, y2 = (microns(value, scale) for value in values)
                shapes.append((layer, db.Region(db.Box(x1, y1, x2, y2))))
            elif words[0] == "POLYGON":
                values = words[3:] if words[1] == "MASK" else words[1:]
                points = [db.Point(microns(x, scale), microns(y, scale))
                          for x, y in zip(values[0::2], values[1::2])]
                shapes.append((layer, db.Region(db.Polygon(points))))
            elif words[0] not in ("WIDTH", "CLASS"):
                raise ParseError(f"{path}: {' '.join(words[:2])} in a port or obstruction")
        position += 1

    try:
        position = tokens.index(macro, tokens.index("MACRO")) + 1
    except ValueError:
        raise ParseError(f"{path}: no MACRO {macro}")
    view = {"size": None, "origin": (0, 0), "class": None, "foreign": None, "pins": {}, "obs": []}
    while not (tokens[position] == "END" and tokens[position + 1] == macro):
        word = tokens[position]
        if word == "PIN":
            name = tokens[position + 1]
            position += 2
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                if tokens[position] == "PORT":
                    position += 1
                    geometry(pin["shapes"])
                    continue
                words = statement()
                if words[0] in ("DIRECTION", "USE"):
                    pin[words[0].lower()] = words[1]
            position += 2
            if bracket(name) in view["pins"]:
                raise ParseError(f"{path}: pin {name} given twice")
            view["pins"][bracket(name)] = pin
        elif word == "OBS":
            position += 1
            geometry(view["obs"])
        elif word in ("PROPERTY", "DENSITY"):
            raise ParseError(f"{path}: {word} in MACRO {macro}, which this check does not read")
        else:
            words = statement()
            if words[0] == "SIZE":
                view["size"] = (microns(words[1], scale), microns(words[3], scale))
            elif words[0] == "ORIGIN":
                view["origin"] = (microns(words[1], scale), microns(words[2], scale))
            elif words[0] == "CLASS":
                view["class"] = " ".join(words[1:])
            elif words[0] == "FOREIGN":
                view["foreign"] = words[1:]
    return view


def read_ports(path, top):
    text = open(path).read()
    match = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise ParseError(f"{path}: no module {top}")
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                   match.group(1), re.M):
        direction, high, low, names = declaration.groups()
        for name in names.replace(",", " ").split():
            if high is None:
                ports[name] = direction.upper()
            else:
                step = 1 if int(high) >= int(low) else -1
                ports.update((f"{name}[{bit}]", direction.upper())
                             for bit in range(int(low), int(high) + step, step))
    return ports


def read_layer_map(path):
    """Layer numbers of the LEF/DEF reader in the KLayout technology the merge loads."""
    text = open(path).read()
    match = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not match:
        raise ParseError(f"{path}: no LEF/DEF layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in
            re.findall(r"'([\w.]+) : (\d+)/(\d+)'", match.group(1))}


# Geometry helpers

def side_of(box, die):
    sides = []
    if box.left == die.left:
        sides.append("west")
    if box.right == die.right:
        sides.append("east")
    if box.bottom == die.bottom:
        sides.append("south")
    if box.top == die.top:
        sides.append("north")
    return sides[0] if len(sides) == 1 else None


def shape_region(shapes, layer=None):
    region = db.Region()
    for shape_layer, shape in shapes:
        if layer is None or shape_layer == layer:
            region.insert(shape)
    return region.merged()


def um(value, scale):
    return f"{value / scale:.3f}"


def um2(value, scale):
    return f"{value / scale / scale:.3f}"


def box_text(box, scale):
    return f"({um(box.left, scale)} {um(box.bottom, scale)}) ({um(box.right, scale)} {um(box.top, scale)})"


# Checks

def check_pin_plan(name, pins, die, settings, report):
    """Every signal pin on its edge and on a layer of that edge."""
    wanted = {"west": settings["west_ports"] + " " + settings["clock_port"],
              "east": settings["east_ports"], "south": settings["south_ports"]}
    layers = {"west": settings["pin_layers_horizontal"].split(),
              "east": settings["pin_layers_horizontal"].split(),
              "south": settings["pin_layers_vertical"].split()}
    counts = defaultdict(int)
    wrong_side = []
    wrong_layer = []
    for pin, shapes in sorted(pins.items()):
        edges = [edge for edge, patterns in wanted.items() if port_matches(pin, patterns)]
        if len(edges) != 1:
            wrong_side.append(f"{pin} (no side in the settings)")
            continue
        for layer, box in shapes:
            found = side_of(box, die)
            if found != edges[0]:
                wrong_side.append(f"{pin} ({found or 'off the edge'}, want {edges[0]})")
            elif layer not in layers[edges[0]]:
                wrong_layer.append(f"{pin} ({layer}, want {'/'.join(layers[edges[0]])})")
            else:
                counts[f"{edges[0]} {layer}"] += 1
    report.check(f"{name} pin sides", not wrong_side and bool(pins),
                 f"{len(pins)} signal pins; " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items()))
                 + (f"; off their edge: {summary(wrong_side)}" if wrong_side else ""))
    report.check(f"{name} pin layers", not wrong_layer and bool(pins),
                 "west and east on " + settings["pin_layers_horizontal"] + ", south on "
                 + settings["pin_layers_vertical"]
                 + (f"; wrong layer: {summary(wrong_layer)}" if wrong_layer else ""))

    shapes = sorted((layer, box.left, box.bottom, box.right, box.top, pin)
                    for pin, boxes in pins.items() for layer, box in boxes)
    overlaps = []
    for index, (layer, left, bottom, right, top, pin) in enumerate(shapes):
        for other in shapes[index + 1:]:
            if other[0] != layer or other[1] >= right:
                break
            if other[5] != pin and other[2] < top and other[4] > bottom:
                overlaps.append(f"{pin} and {other[5]} on {layer}")
    report.check(f"{name} pin overlaps", not overlaps,
                 f"{len(overlaps)} overlapping pairs" + (f": {summary(overlaps, 3)}" if overlaps else ""))


def compare_pins(name, found, expected, report, scale):
    """Pin names and shapes of a view against the DEF."""
    missing = set(expected) - set(found)
    extra = set(found) - set(expected)
    report.check(f"{name} pin names", not missing and not extra,
                 f"{len(found)} pins, DEF has {len(expected)}"
                 + (f"; missing: {summary(missing)}" if missing else "")
                 + (f"; not in the DEF: {summary(extra)}" if extra else ""))
    moved = []
    for pin in sorted(set(found) & set(expected)):
        got = sorted((layer, box.left, box.bottom, box.right, box.top) for layer, box in found[pin])
        want = sorted((layer, box.left, box.bottom, box.right, box.top) for layer, box in expected[pin])
        if got != want:
            first = found[pin][0] if found[pin] else None
            moved.append(f"{pin} at {first[0] + ' ' + box_text(first[1], scale) if first else 'nothing'}")
    report.check(f"{name} pin shapes", not moved,
                 f"layer and rectangle of every pin as in the DEF"
                 + (f"; differ: {summary(moved, 3)}" if moved else ""))


def lef_boxes(pin, path):
    boxes = []
    for layer, region in pin["shapes"]:
        if region.count() != 1 or not region[0].is_box():
            raise ParseError(f"{path}: a pin shape that is not a rectangle")
        boxes.append((layer, region.bbox()))
    return boxes


def check_lef(path, top, settings, design, ports, report, scale):
    print(f"Reading the abstract LEF {path}")
    view = read_lef(path, top, scale)
    die = design["die"]
    size = view["size"]
    report.check("LEF outline", size == (die.width(), die.height()) and view["origin"] == (0, 0),
                 f"SIZE {um(size[0], scale)} x {um(size[1], scale)} um, origin {view['origin']}, "
                 f"DEF die {um(die.width(), scale)} x {um(die.height(), scale)} um" if size else "no SIZE")
    report.check("LEF class", view["class"] == "BLOCK" and (view["foreign"] or [])[:1] == [top],
                 f"CLASS {view['class']}, FOREIGN {' '.join(view['foreign'] or [])}")

    # Shift the DEF into the macro's frame
    shift = db.Trans(-die.left, -die.bottom)
    local = db.Box(0, 0, die.width(), die.height())
    signal = {name: [(layer, box) for layer, box in lef_boxes(pin, path)]
              for name, pin in view["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    expected = {name: [(layer, shift * box) for layer, box in pin["shapes"]]
                for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    compare_pins("LEF", signal, expected, report, scale)
    check_pin_plan("LEF", signal, local, settings, report)
    wrong = [f"{name} {pin['direction']}" for name, pin in view["pins"].items()
             if name in ports and pin["direction"] != ports[name]]
    report.check("LEF pin directions", not wrong,
                 f"DIRECTION of every signal pin as declared in the netlist"
                 + (f"; differ: {summary(wrong)}" if wrong else ""))

    # Supply pins against the mesh straps
    for net, use in SUPPLY_USES.items():
        pin = view["pins"].get(net)
        if pin is None:
            report.check(f"LEF {net} pin", False, "missing")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        lef_region = shape_region(pin["shapes"])
        straps = db.Region()
        for box, _ in design["straps"].get(net, []):
            straps.insert(shift * box)
        difference = (lef_region ^ straps.merged()).area()
        report.check(f"LEF {net} pin", pin["use"] == use and layers == [SUPPLY_LAYER]
                     and straps.count() > 0 and difference == 0,
                     f"USE {pin['use']}, {len(pin['shapes'])} rectangles on {' '.join(layers)}, "
                     f"{straps.count()} {SUPPLY_LAYER} straps of {net} in the DEF, "
                     f"{um2(difference, scale)} um2 differ")

    # Obstructions over the core on every signal layer
    # They must leave the pins clear, as the kit's bank view does, because a
    # router may take a pin under an obstruction as unreachable.
    core = shift * design["core"]
    pin_regions = defaultdict(db.Region)
    for pin in signal.values():
        for layer, box in pin:
            pin_regions[layer].insert(box)
    obstructions = {}
    for layer in obstructed_layers(settings):
        obstruction = shape_region(view["obs"], layer)
        obstructions[layer] = obstruction.transformed(shift.inverted())
        open_area = (db.Region(core) - obstruction).area()
        blocked = (obstruction & pin_regions[layer]).area()
        report.check(f"LEF {layer} obstruction", open_area == 0 and blocked == 0,
                     f"{100.0 * (1 - open_area / core.area()):.2f}% of the core "
                     f"{box_text(core, scale)} covered, {um2(open_area, scale)} um2 open, "
                     f"{um2(blocked, scale)} um2 over pins")
    return obstructions


def compare_with_release(path, reference, top, report, scale):
    """Outline, pins and layers of the abstract LEF against another release's."""
    print(f"Reading the reference LEF {reference}")
    view = read_lef(path, top, scale)
    other = read_lef(reference, top, scale)
    report.check("LEF outline as the reference's", view["size"] == other["size"]
                 and view["origin"] == other["origin"],
                 f"SIZE {view['size']}, reference {other['size']} (units of {1000 / scale} nm)")
    missing = set(other["pins"]) - set(view["pins"])
    extra = set(view["pins"]) - set(other["pins"])
    differ = []
    for name in sorted(set(view["pins"]) & set(other["pins"])):
        pin, reference_pin = view["pins"][name], other["pins"][name]
        shapes = sorted((layer, box.left, box.bottom, box.right, box.top)
                        for layer, box in lef_boxes(pin, path))
        reference_shapes = sorted((layer, box.left, box.bottom, box.right, box.top)
                                  for layer, box in lef_boxes(reference_pin, reference))
        if (shapes != reference_shapes or pin["direction"] != reference_pin["direction"]
                or pin["use"] != reference_pin["use"]):
            differ.append(name)
    report.check("LEF pins as the reference's", not missing and not extra and not differ,
                 f"{len(view['pins'])} pins, reference {len(other['pins'])}; name, direction, use, "
                 f"layer and rectangle of each compared"
                 + (f"; missing: {summary(missing)}" if missing else "")
                 + (f"; not in the reference: {summary(extra)}" if extra else "")
                 + (f"; differ: {summary(differ)}" if differ else ""))
    layers = sorted({layer for pin in view["pins"].values() for layer, _ in pin["shapes"]}
                    | {layer for layer, _ in view["obs"]})
    reference_layers = sorted({layer for pin in other["pins"].values() for layer, _ in pin["shapes"]}
                              | {layer for layer, _ in other["obs"]})
    report.check("LEF layers as the reference's", layers == reference_layers,
                 f"pins and obstructions on {' '.join(layers)}, reference on {' '.join(reference_layers)}")


def obstructed_layers(settings):
    """M1 up to the top signal layer."""
    top = int(settings["signal_layers"].split("-")[1].lstrip("M"))
    return [f"M{index}" for index in range(1, top + 1)]


def gds_shapes(cell, layout, layer):
    """Boxes with their net property, and texts, of one layer in a cell without its children."""
    index = layout.find_layer(*layer)
    boxes = []
    texts = []
    if index is None:
        return boxes, texts
    for shape in cell.shapes(index).each():
        if shape.is_text():
            texts.append((shape.text_string, shape.text_pos))
        elif shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
            boxes.append((shape.bbox(), shape.property(NAME_PROPERTY)))
        else:
            boxes.append((None, shape.property(NAME_PROPERTY)))
    return boxes, texts


def check_gds(path, tech, top, settings, design, obstructions, bank_size, report, scale):
    layer_map = read_layer_map(tech)
    layout = db.Layout()
    print(f"Reading the GDS {path}")
    layout.read(path)
    if abs(layout.dbu * scale - 1) > 1e-9:
        raise ParseError(f"{path}: database unit {layout.dbu} um, this check counts in {1 / scale} um")
    tops = [cell.name for cell in layout.top_cells()]
    report.check("GDS top cell", tops == [top], f"top cells {' '.join(tops)}")
    if not layout.has_cell(top):
        return
    cell = layout.cell(top)
    die = design["die"]

    # Outline
    outline = layer_map.get("DIEAREA")
    if outline is None:
        raise ParseError(f"{tech}: no DIEAREA layer in the LEF/DEF layer map")
    shapes, _ = gds_shapes(cell, layout, outline)
    boxes = [box for box, _ in shapes]
    drawn = ", ".join(box_text(box, scale) if box else "polygon" for box in boxes) or "nothing"
    report.check("GDS outline", boxes == [die] and cell.bbox().inside(die),
                 f"DIEAREA {outline[0]}/{outline[1]} holds {drawn}; every shape within "
                 f"{box_text(cell.bbox(), scale)}; DEF die {box_text(die, scale)}")

    # Pin shapes, labels and metal
    layers = sorted({layer for pin in design["pins"].values() for layer, _ in pin["shapes"]})
    missing_layers = [name for layer in layers for name in (layer, f"{layer}.PIN", f"{layer}.LABEL")
                      if name not in layer_map]
    report.check("GDS pin layers", not missing_layers,
                 ", ".join(f"{layer} pins on {'/'.join(map(str, layer_map[layer + '.PIN']))} and labels on "
                           f"{'/'.join(map(str, layer_map[layer + '.LABEL']))}"
                           for layer in layers if layer + ".PIN" in layer_map and layer + ".LABEL" in layer_map)
                 + (f"; not in the layer map: {', '.join(missing_layers)}" if missing_layers else ""))
    if missing_layers:
        return
    # Read the pins of every metal layer, so that a pin on a layer the DEF does not use is seen too
    layers = sorted(name[:-len(".PIN")] for name in layer_map
                    if name.endswith(".PIN") and name[:-len(".PIN")] + ".LABEL" in layer_map)
    pin_boxes = {}
    labels = {}
    for layer in layers:
        pin_boxes[layer], _ = gds_shapes(cell, layout, layer_map[f"{layer}.PIN"])
        _, labels[layer] = gds_shapes(cell, layout, layer_map[f"{layer}.LABEL"])
    found = defaultdict(list)
    unnamed = 0
    for layer in layers:
        for box, name in pin_boxes[layer]:
            if box is None or name is None:
                unnamed += 1
            else:
                found[bracket(str(name))].append((layer, box))
    unlabelled = [name for name, shapes in found.items()
                  if not any(bracket(text) == name and box.contains(position)
                             for layer, box in shapes for text, position in labels[layer])]
    stray = [text for layer in layers for text, position in labels[layer]
             if not any(box.contains(position) for pin_layer, box in found.get(bracket(text), [])
                        if pin_layer == layer)]
    report.check("GDS pin labels", not unnamed and not unlabelled and not stray,
                 f"{sum(len(boxes) for boxes in pin_boxes.values())} pin shapes of {len(found)} pins, "
                 f"{sum(len(texts) for texts in labels.values())} labels; {unnamed} shapes without a net name"
                 + (f"; pins without a label: {summary(unlabelled)}" if unlabelled else "")
                 + (f"; labels off their pin: {summary(stray)}" if stray else ""))
    signal = {name: shapes for name, shapes in found.items() if name not in SUPPLY_USES}
    expected = {name: pin["shapes"] for name, pin in design["pins"].items()
                if pin["use"] not in ("POWER", "GROUND")}
    compare_pins("GDS", signal, expected, report, scale)
    check_pin_plan("GDS", signal, die, settings, report)

    # A pin that exists only on the pin datatype has no metal for the parent's wire to land on
    bare = []
    for name, shapes in found.items():
        for layer, box in shapes:
            index = layout.find_layer(*layer_map[layer])
            metal = db.Region(db.RecursiveShapeIterator(layout, cell, index, box, False)) \
                if index is not None else db.Region()
            if not (db.Region(box) - metal).is_empty():
                bare.append(f"{name} {layer}")
    report.check("GDS pin metal", not bare,
                 "every pin shape covered by its metal layer"
                 + (f"; {len(bare)} not covered, such as {summary(bare, 3)}" if bare else ""))

    # Metal between the core and the die edge, where only the obstructions keep the parent's wires off
    margin = db.Region(die) - db.Region(design["core"])
    pin_regions = defaultdict(db.Region)
    for shapes in found.values():
        for layer, box in shapes:
            pin_regions[layer].insert(box)
    # The LEF leaves one spacing clear around each pin. The pin's own wire may
    # cross that clearance, because no other wire fits into it.
    rules = layer_rules(settings["tech_lef"], list(obstructions))
    for layer, obstruction in obstructions.items():
        index = layout.find_layer(*layer_map[layer]) if layer in layer_map else None
        if index is None:
            report.check(f"GDS {layer} margin", False, f"no {layer} in the layer map or the GDS")
            continue
        metal = db.Region(db.RecursiveShapeIterator(layout, cell, index, margin, False)) & margin
        exposed = metal - obstruction - pin_regions[layer]
        gap = microns(rules[layer]["spacing"], scale)
        clearance = db.Region()
        for pin in pin_regions[layer].each():
            clearance.insert(pin.bbox().enlarged(gap, gap))
        wire = exposed.interacting(pin_regions[layer]) & clearance
        exposed -= wire
        report.check(f"GDS {layer} margin", exposed.is_empty(),
                     f"{um2(metal.area(), scale)} um2 of metal outside the core, "
                     f"{um2(wire.area(), scale)} um2 of it pin wire within {rules[layer]['spacing']} um of its pin, "
                     f"{um2(exposed.area(), scale)} um2 neither pin nor under a LEF obstruction"
                     + (f", such as {box_text(exposed.bbox(), scale)}" if not exposed.is_empty() else ""))

    for net, use in SUPPLY_USES.items():
        straps = db.Region()
        widths = set()
        for box, width in design["straps"].get(net, []):
            straps.insert(box)
            widths.add(width / scale)
        gds_region = shape_region(found.get(net, []))
        difference = (gds_region ^ straps.merged()).area()
        mesh_width = float(dict(zip(*[iter(settings["mesh_m9"].split())] * 2))["width"])
        report.check(f"GDS {net} pin", net in found and straps.count() > 0 and difference == 0
                     and widths == {mesh_width},
                     f"{len(found.get(net, []))} pin shapes on {SUPPLY_LAYER}, {straps.count()} straps of "
                     f"{' '.join(f'{width:.3f}' for width in sorted(widths))} um in the DEF "
                     f"(mesh width {mesh_width} um), {um2(difference, scale)} um2 differ")

    # Cells without layout
    empty = [child for child in layout.each_cell() if child.cell_index() != cell.cell_index() and child.is_empty()]
    bank_master = settings["bank_master"]
    for child in empty:
        count = sum(parent.inst().size() for parent in child.each_parent_inst())
        print(f"  empty cell {child.name}: {count} instances, no shapes")
    report.check("GDS empty cells", [child.name for child in empty] == [bank_master],
                 f"{len(empty)} empty: {' '.join(child.name for child in empty) or 'none'}, "
                 f"only {bank_master} may be")
    if not layout.has_cell(bank_master):
        report.check("GDS bank placement", False, f"no cell {bank_master}")
        return
    bank = layout.cell(bank_master)
    placed = []
    for instance in cell.each_inst():
        if instance.cell_index != bank.cell_index():
            continue
        if instance.is_regular_array() or instance.is_complex():
            raise ParseError(f"{path}: {bank_master} is placed as an array or with a complex transformation")
        placed.append(instance.trans)
    footprint = db.Box(0, 0, *bank_size)

    def box_key(box):
        return box.left, box.bottom, box.right, box.top

    gds_boxes = sorted((box_key(trans * footprint), trans.rot) for trans in placed)
    def_boxes = []
    for (x, y), orient in design["banks"].values():
        trans = ORIENTATIONS[orient]
        moved = trans * footprint
        def_boxes.append((box_key(moved.moved(x - moved.left, y - moved.bottom)), trans.rot))
    def_boxes.sort()
    report.check("GDS bank placement", bool(gds_boxes) and gds_boxes == def_boxes,
                 f"{len(gds_boxes)} instances of {bank_master} in {top}, {len(def_boxes)} in the DEF, "
                 + ("footprints and orientations match" if gds_boxes == def_boxes else "they differ"))
    if bank.is_empty():
        print(f"Cell to fill with the bank layout: {bank_master} "
              f"({len(placed)} instances, {um(bank_size[0], scale)} x {um(bank_size[1], scale)} um, origin 0 0)")
    else:
        print(f"{bank_master} has a layout, with {bank.bbox()} as its extent")


def read_macro_size(path, macro, scale):
    view = read_lef(path, macro, scale)
    if view["size"] is None:
        raise ParseError(f"{path}: no SIZE for {macro}")
    return view["size"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="flow settings")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist, for the port list")
    parser.add_argument("--lef", required=True, help="abstract LEF")
    parser.add_argument("--gds", required=True, help="merged GDS")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--same-as", help="abstract LEF of a release whose outline, pins and layers must match")
    args = parser.parse_args()

    tech = os.path.join(args.platform, "KLayout", "asap7.lyt")
    for path in (args.settings, tech, args.def_file, args.netlist, args.lef, args.gds):
        need_file(path)
    settings = read_settings(args.settings, SETTINGS)
    bank_lef = need_file(os.path.join(args.platform, "lef", settings["bank_master"] + ".lef"))
    report = Report()
    # Count in the GDS database unit of 0.25 nm, which holds every DEF and LEF coordinate exactly
    scale = 4000

    try:
        print(f"Reading the final DEF {args.def_file}")
        design = read_def(args.def_file, scale, settings["bank_master"])
        die = design["die"]
        core = design["core"]
        frozen = [microns(value, scale) for value in settings["frozen_core"].split()]
        report.check("DEF outline", die.left == 0 and die.bottom == 0
                     and [core.width(), core.height()] == frozen,
                     f"die {box_text(die, scale)}, {um(die.width(), scale)} x {um(die.height(), scale)} um; "
                     f"core {um(core.width(), scale)} x {um(core.height(), scale)} um, frozen at "
                     f"{settings['frozen_core'].replace(' ', ' x ')} um")
        ports = read_ports(args.netlist, args.top)
        signal = {name: pin["shapes"] for name, pin in design["pins"].items()
                  if pin["use"] not in ("POWER", "GROUND")}
        supply = {name: pin["use"] for name, pin in design["pins"].items() if name in SUPPLY_USES}
        missing = set(ports) - set(signal)
        extra = set(signal) - set(ports)
        report.check("DEF pin names", not missing and not extra and supply == SUPPLY_USES,
                     f"{len(signal)} signal pins for {len(ports)} netlist ports, supply "
                     + " ".join(f"{name} {use}" for name, use in sorted(supply.items()))
                     + (f"; missing: {summary(missing)}" if missing else "")
                     + (f"; not ports: {summary(extra)}" if extra else ""))
        check_pin_plan("DEF", signal, die, settings, report)

        obstructions = check_lef(args.lef, args.top, settings, design, ports, report, scale)
        if args.same_as:
            need_file(args.same_as)
            compare_with_release(args.lef, args.same_as, args.top, report, scale)
        bank_size = read_macro_size(bank_lef, settings["bank_master"], scale)
        check_gds(args.gds, tech, args.top, settings, design, obstructions, bank_size, report, scale)
    except (ParseError, IndexError, ValueError) as error:
        report.check("reading the views", False, f"{type(error).__name__}: {error}")

    if report.failed:
        print(f"{len(report.failed)} view checks failed: {', '.join(report.failed)}")
        sys.exit(1)
    print("Every view check passed")


if __name__ == "__main__":
    main()

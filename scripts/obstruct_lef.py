#!/usr/bin/env python3
"""Abstract LEF obstructions"""

import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def layer_rules(path, layers):
    """Plain WIDTH and SPACING rules of each routing layer in the technology LEF."""
    text = re.sub(r"#.*", "", open(path).read())
    rules = {}
    for layer in layers:
        block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
        if not block or not re.search(r"^\s*TYPE ROUTING\s*;", block.group(1), re.M):
            fail(f"{path}: {layer} is not a routing layer")
        width = re.search(r"^\s*WIDTH ([\d.]+)\s*;", block.group(1), re.M)
        spacing = re.search(r"^\s*SPACING ([\d.]+)\s*;", block.group(1), re.M)
        if not width or not spacing:
            fail(f"{path}: no plain WIDTH and SPACING rules for {layer}")
        rules[layer] = {"width": float(width.group(1)), "spacing": float(spacing.group(1))}
    return rules


def read_pins(text, layers, path, units):
    """Pin rectangles by layer, failing on a signal pin that the redrawn layers do not hold."""
    pins = {layer: db.Region() for layer in layers}
    names = set()
    name = use = layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            name, use = words[1], "SIGNAL"
        elif words[0] == "USE":
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON", "VIA"):
            if layer in layers and words[0] != "RECT":
                fail(f"{path}: pin {name} has a {words[0]} on {layer}")
            if layer in layers:
                values = words[3:] if words[1] == "MASK" else words[1:]
                pins[layer].insert(db.Box(*(round(float(value) * units) for value in values[:4])))
                names.add(name)
            elif use not in ("POWER", "GROUND"):
                fail(f"{path}: signal pin {name} on {layer}, which is not redrawn")
    return pins, names


def micron(value, units):
    return f"{value / units:.6f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--out", help="output LEF, the input by default")
    parser.add_argument("lef", help="abstract LEF of one macro")
    parser.add_argument("layers", nargs="+", help="layers to obstruct")
    args = parser.parse_args()

    print(f"Reading the abstract LEF {args.lef}")
    text = open(args.lef).read()
    units = re.search(r"^\s*DATABASE MICRONS (\d+)\s*;", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)\s*;", text, re.M)
    obs = re.search(r"^[ \t]*OBS[ \t]*\n(.*?)^[ \t]*END[ \t]*\n", text, re.M | re.S)
    if len(re.findall(r"^MACRO ", text, re.M)) != 1 or not units or not size:
        fail(f"{args.lef}: not one macro with UNITS and SIZE")
    if re.search(r"^\s*ORIGIN (?!0 0 ;)", text, re.M):
        fail(f"{args.lef}: the macro has an ORIGIN away from 0 0")
    if not obs:
        fail(f"{args.lef}: no OBS section")
    units = int(units.group(1))
    die = db.Box(0, 0, *(round(float(value) * units) for value in size.groups()))

    rules = layer_rules(args.tech, args.layers)
    pins, names = read_pins(text[:obs.start()] + text[obs.end():], args.layers, args.lef, units)
    if not names:
        fail(f"{args.lef}: no pins on {' '.join(args.layers)}")

    # Keep the other layers' obstructions as written
    blocks = re.split(r"^(?=[ \t]*LAYER\s)", obs.group(1), flags=re.M)
    if blocks[0].strip():
        fail(f"{args.lef}: OBS begins with {blocks[0].split()[0]}")
    kept = {}
    for block in blocks[1:]:
        layer = re.match(r"\s*LAYER\s+([^\s;]+)", block).group(1)
        if layer not in args.layers:
            kept[layer] = kept.get(layer, "") + block
    print(f"{len(names)} pins; obstructions kept on {' '.join(kept)}")

    # Cover the whole block but one spacing around each pin. A parent wire on
    # the pin keeps its spacing from the obstruction, and the block's wires on
    # the next tracks, one spacing from the pin, stay covered.
    # The router takes an obstruction as wide metal, which needs 0.072 um on
    # M4 to M7 of this kit and leaves no access to the pins, unless it is given
    # the minimum width. That holds while the block's wires near the pins and
    # the edge are of minimum width.
    drawn = []
    for layer in args.layers:
        clearance = round(rules[layer]["spacing"] * units)
        openings = db.Region()
        for box in pins[layer].each():
            openings.insert(box.bbox().enlarged(clearance, clearance))
        cover = (db.Region(die) - openings).merged()
        rectangles = cover.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        drawn.append(f"    LAYER {layer} DESIGNRULEWIDTH {rules[layer]['width']} ;\n")
        for polygon in rectangles.each():
            if not polygon.is_box():
                fail(f"{layer}: obstruction piece {polygon} is not a rectangle")
            box = polygon.bbox()
            drawn.append("     RECT  " + " ".join(micron(value, units) for value in
                                              (box.left, box.bottom, box.right, box.top)) + " ;\n")
        print(f"  {layer}: {pins[layer].count()} pin shapes, clearance {micron(clearance, units)} um, "
              f"{rectangles.count()} rectangles covering {100.0 * cover.area() / die.area():.3f}% of the block")

    out = args.out or args.lef
    result = text[:obs.start(1)] + "".join(drawn) + "".join(kept.values()) + text[obs.end(1):]
    with open(out + ".new", "w") as channel:
        channel.write(result)
    os.replace(out + ".new", out)
    print(f"Wrote {out}")


if __name__ == "__main__":
    main()

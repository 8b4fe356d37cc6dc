#!/usr/bin/env python3
"""Broken copies of the spare base's layout files"""

import argparse
import re
import sys

from layout_reader import LayoutError, Def, read_lefs

# Half the length of a wire drawn across an access point (database units)
COVER_REACH = 54


def section_bounds(text, name):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not found:
        raise LayoutError(f"no {name} section")
    return found


def statements_of(body):
    """A section's statements with their text, each ending at its semicolon."""
    return re.findall(r"^\s*- .*?;\s*?\n", body, re.M | re.S)


def rewrite_section(text, name, change):
    found = section_bounds(text, name)
    entries = statements_of(found.group(2))
    if sum(len(entry) for entry in entries) != len(found.group(2)) or len(entries) != int(found.group(1)):
        raise LayoutError(f"the {name} section does not split into its {found.group(1)} statements")
    kept = [statement for statement in (change(entry) for entry in entries) if statement]
    body = "".join(kept)
    return text[:found.start()] + f"{name} {len(kept)} ;\n{body}END {name}\n" + text[found.end():]


def drop_island(text, island):
    """Remove an island's components, their pins from every net, and the nets left empty."""
    prefix = re.compile(rf"^\s*- {re.escape(island)}_\w+ ")
    pin = re.compile(rf"\(\s*{re.escape(island)}_\w+\s+\S+\s*\)\s*")
    removed = {"components": 0, "pins": 0, "nets": 0}

    def component(statement):
        if prefix.match(statement):
            removed["components"] += 1
            return None
        return statement

    def net(statement):
        head, plus, rest = statement.partition("+")
        trimmed, count = pin.subn("", head)
        removed["pins"] += count
        if count and not re.search(r"\(\s*\S+\s+\S+\s*\)", trimmed):
            removed["nets"] += 1
            return None
        return trimmed + plus + rest

    text = rewrite_section(text, "COMPONENTS", component)
    text = rewrite_section(text, "NETS", net)
    if not removed["components"]:
        raise LayoutError(f"no component of {island} found")
    print(f"removed {removed['components']} components of {island}, {removed['pins']} of their pins "
          f"from the nets, and {removed['nets']} nets left empty")
    return text


def cover_output(text, design, lef, output, net):
    """Draw an M2 wire of another net along every M2 track that crosses the output's M1 pin."""
    from check_spare_access import ACCESS_LAYER, Rules, access_points, track_positions
    from layout_reader import pin_nets

    rules = Rules(lef, design.units)
    points = [entry for entry in access_points(design, lef, rules, track_positions(design), pin_nets(design))
              if entry["name"] == output]
    if not points or not points[0]["points"]:
        raise LayoutError(f"{output} is not a spare gate output with access points")
    if net not in design.nets:
        raise LayoutError(f"no net {net}")
    wires = "".join(f"      NEW {ACCESS_LAYER} ( {x - COVER_REACH} {y} ) ( {x + COVER_REACH} * )\n"
                    for x, y in points[0]["points"])

    def add(statement):
        if not re.match(rf"^\s*- {re.escape(net)} ", statement):
            return statement
        body = statement.rstrip()[:-1].rstrip()
        if not re.search(r"\+ (ROUTED|FIXED|COVER)", body):
            wires_here = wires.replace("NEW", "+ ROUTED", 1)
        else:
            wires_here = wires
        return f"{body}\n{wires_here.rstrip()} ;\n"

    text = rewrite_section(text, "NETS", add)
    print(f"drew {len(points[0]['points'])} {ACCESS_LAYER} wires of {net} across the access points of {output}")
    return text


def add_shape(source, copy, layer):
    """Copy a GDS file with one box added to its top cell on the given layer."""
    import klayout.db as db

    number, datatype = (int(value) for value in layer.split("/"))
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    box = db.DBox(10.0, 10.0, 10.5, 10.018)
    top.shapes(layout.layer(number, datatype)).insert(box)
    layout.write(copy)
    print(f"added a {box.width():.3f} x {box.height():.3f} um box at ({box.left}, {box.bottom}) on {layer} "
          f"to {top.name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--drop-island", metavar="ISLAND", help="island to remove, such as spare_0_0")
    parser.add_argument("--cover", metavar="OUTPUT", help="spare output to cover, such as spare_2_3_inv0/Y")
    parser.add_argument("--net", help="net whose wires cover the output, by default the island's low tie net")
    parser.add_argument("--lef", nargs="+", help="LEF files, for --cover")
    parser.add_argument("--add-shape", metavar="LAYER/DATATYPE", help="box to add to a GDS file's top cell")
    arguments = parser.parse_args()

    if arguments.add_shape:
        try:
            add_shape(arguments.source, arguments.copy, arguments.add_shape)
        except (RuntimeError, ValueError) as error:
            print(f"cannot break {arguments.source}: {error}")
            return 1
        print(f"wrote {arguments.copy}")
        return 0
    try:
        text = open(arguments.source).read()
        if arguments.drop_island:
            text = drop_island(text, arguments.drop_island)
        if arguments.cover:
            if not arguments.lef:
                raise LayoutError("--cover needs --lef")
            lef = read_lefs(arguments.lef)
            design = Def(arguments.source)
            island = arguments.cover.split("/")[0].rsplit("_", 1)[0]
            text = cover_output(text, design, lef, arguments.cover, arguments.net or f"{island}_low")
        if not arguments.drop_island and not arguments.cover:
            raise LayoutError("nothing to break: give --drop-island or --cover")
    except (OSError, LayoutError) as error:
        print(f"cannot break {arguments.source}: {error}")
        return 1
    with open(arguments.copy, "w") as handle:
        handle.write(text)
    print(f"wrote {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""GDS layers that differ between two layouts, and with --changes whether they are exactly a fix's layers"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GDS_HEADER = b"\x00\x06\x00\x02"
THREADS = 4


class MaskError(Exception):
    pass


def read_layer_map(paths):
    """Names of the kit's layers by (layer, datatype): its layer properties first, then its LEF/DEF layer map."""
    names = {}
    for path in paths:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise MaskError(f"cannot read the layer map {path}: {error}")
        for entry in root.iter("properties"):
            number = (entry.findtext("source") or "").split("@")[0]
            if re.fullmatch(r"\d+/\d+", number):
                # Names read "19   / 0     M1 drawing"; keep the words after the numbers
                words = (entry.findtext("name") or "").replace("/", " ").split()
                key = tuple(int(value) for value in number.split("/"))
                if words[2:]:
                    names.setdefault(key, " ".join(words[2:]))
        for text in root.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text.text or ""):
                names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise MaskError(f"{', '.join(paths)} name no layers")
    return names


def drawing_layers(names, layers):
    """The kit's drawing layers of the named layers, such as M2 for 20/0 (M2 drawing), by (layer, datatype)."""
    found = {}
    for layer in layers:
        keys = [key for key, name in names.items() if name.split() == [layer, "drawing"]]
        if len(keys) != 1:
            raise MaskError(f"the kit's layer map has {len(keys)} drawing layers named {layer}, want one")
        found[keys[0]] = layer
    return found


def read_layout(path):
    try:
        with open(path, "rb") as handle:
            header = handle.read(4)
    except OSError as error:
        raise MaskError(f"cannot read {path}: {error}")
    if header != GDS_HEADER:
        raise MaskError(f"{path} does not start with a GDS HEADER record")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskError(f"{path} has {len(tops)} top cells, want one")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not tops[0].bbox(index).empty():
            layers[(info.layer, info.datatype)] = index
    if not layers:
        raise MaskError(f"{path} holds no shapes")
    return layout, tops[0], layers


def instances(cell):
    """A cell's placements of other cells, keyed in a form that sorts and compares."""
    found = {}
    for inst in cell.each_inst():
        array = (inst.na, inst.nb, str(inst.a), str(inst.b)) if inst.is_regular_array() else ()
        found.setdefault((inst.cell.name, str(inst.cplx_trans), array), []).append(inst.bbox())
    return found


def suspects(first, second, layers):
    """Layers that may differ: those whose own shapes differ in a cell, or that sit under a changed placement.
    Also the area of the top cell that holds every difference, or None where a lower cell differs."""
    layout_a, top_a = first
    layout_b, top_b = second
    if top_a.name != top_b.name:
        return set(layers), None
    cells_a, cells_b = ({layout.cell(index).name: layout.cell(index)
                         for index in [top.cell_index()] + list(top.called_cells())}
                        for layout, top in (first, second))
    flagged = set()
    window = db.Region()
    lower = False
    for name in sorted(set(cells_a) & set(cells_b)):
        cell_a, cell_b = cells_a[name], cells_b[name]
        differs = False
        for key, (index_a, index_b) in layers.items():
            region_a = db.Region(cell_a.shapes(index_a)) if index_a is not None else db.Region()
            region_b = db.Region(cell_b.shapes(index_b)) if index_b is not None else db.Region()
            difference = region_a ^ region_b
            if not difference.is_empty():
                flagged.add(key)
                differs = True
                window += difference
        # A cell in one layout alone shows here as a changed placement in its parent
        placed_a, placed_b = instances(cell_a), instances(cell_b)
        changed = set(placed_a) ^ set(placed_b)
        changed |= {entry for entry in set(placed_a) & set(placed_b) if len(placed_a[entry]) != len(placed_b[entry])}
        for entry in changed:
            differs = True
            for box in placed_a.get(entry, []) + placed_b.get(entry, []):
                window.insert(box)
            for key, (index_a, index_b) in layers.items():
                for layout, index in ((layout_a, index_a), (layout_b, index_b)):
                    child = layout.cell(entry[0])
                    if child is not None and index is not None and not child.bbox(index).empty():
                        flagged.add(key)
        if differs and name != top_a.name:
            lower = True
    return flagged, None if lower else window.merged()


def flat_region(layout, top, index, window, store):
    """A layer's shapes over the whole layout, or within the window alone."""
    if index is None:
        return db.Region()
    if window is None:
        return db.Region(top.begin_shapes_rec(index), store)
    return db.Region(db.RecursiveShapeIterator(layout, top, index, window, False)) & window


def compare(first_path, second_path, names):
    layout_a, top_a, layers_a = read_layout(first_path)
    layout_b, top_b, layers_b = read_layout(second_path)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise MaskError(f"database units differ: {layout_a.dbu} and {layout_b.dbu} um")
    print(f"read {first_path}: {len(layers_a)} layers, {layout_a.cells()} cells; "
          f"{second_path}: {len(layers_b)} layers, {layout_b.cells()} cells")

    # A layer with no shapes in one file still counts, as an empty region there
    layers = {}
    for key in sorted(set(layers_a) | set(layers_b)):
        index_a = layers_a.get(key)
        index_b = layers_b.get(key)
        if index_a is None:
            index_a = layout_a.find_layer(*key)
        if index_b is None:
            index_b = layout_b.find_layer(*key)
        layers[key] = (index_a, index_b)
    flagged, window = suspects((layout_a, top_a), (layout_b, top_b), layers)

    # Outside the window the cells were found equal, so the flat comparison can keep to it
    if window is None:
        print(f"{len(flagged)} of {len(layers)} layers differ cell by cell, below the top cell too; "
              f"comparing them flat over the whole layout")
    else:
        print(f"{len(flagged)} of {len(layers)} layers differ cell by cell, in the top cell alone; "
              f"comparing them flat within {window.count()} areas of {window.area() * layout_a.dbu ** 2:.1f} um2")
    store = db.DeepShapeStore()
    store.threads = THREADS
    results = []
    for key in sorted(layers):
        index_a, index_b = layers[key]
        area = 0.0
        changed = False
        if key in flagged:
            start = time.time()
            difference = flat_region(layout_a, top_a, index_a, window, store) ^ \
                flat_region(layout_b, top_b, index_b, window, store)
            area = difference.area() * layout_a.dbu * layout_a.dbu
            changed = not difference.is_empty()
            print(f"layer {key[0]}/{key[1]} {names.get(key, '')}: {'changes' if changed else 'same'}, "
                  f"{area:.4f} um2 differ ({time.time() - start:.1f} s)", flush=True)
        results.append((key, names.get(key), changed, area))
    return results


def write_table(path, first, second, results):
    rows = [(f"{layer}/{datatype}", name or "not in the kit's layer map", "yes" if changed else "no",
             f"{area:.4f}" if changed else "")
            for (layer, datatype), name, changed, area in results]
    headers = ("Layer", "Name", "Changes", "Area that differs (um2)")
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    changed = [row for row in rows if row[2] == "yes"]
    lines = [
        "Masks that change",
        "=================",
        "",
        f"Generated by scripts/mask_layers.py from ``{first}`` (before) and ``{second}`` (after).",
        "Each layer's shapes are merged and compared flat. Text labels are not compared.",
        f"{len(changed)} of {len(rows)} layers change"
        + (f": {', '.join(f'{row[0]} ({row[1]})' for row in changed)}." if changed else "."),
        "",
        rule,
        "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(),
        rule,
    ]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of the layout with the fix")
    parser.add_argument("--output", required=True, help="reStructuredText table to write")
    parser.add_argument("--layer-map", nargs="+",
                        help="the kit's KLayout layer properties and technology, by default the platform's")
    parser.add_argument("--changes", nargs="+", metavar="LAYER",
                        help="the fix's layers, such as M2 V1: fail unless the layers that change are exactly "
                             "their drawing layers")
    arguments = parser.parse_args()

    layer_map = arguments.layer_map
    if not layer_map:
        if "PLATFORM_DIR" not in os.environ:
            print("MASKS FAIL: PLATFORM_DIR is not set and no --layer-map given")
            return 1
        layer_map = [os.path.join(os.environ["PLATFORM_DIR"], "KLayout", name) for name in ("asap7.lyp", "asap7.lyt")]
    print(f"Comparing the layers of {arguments.before} and {arguments.after}")
    try:
        names = read_layer_map(layer_map)
        allowed = drawing_layers(names, arguments.changes) if arguments.changes else None
        results = compare(arguments.before, arguments.after, names)
    except MaskError as error:
        print(f"MASKS FAIL: {error}")
        return 1
    write_table(arguments.output, arguments.before, arguments.after, results)
    changed = [f"{key[0]}/{key[1]} ({name or 'unnamed'})" for key, name, flag, _ in results if flag]
    unnamed = [f"{key[0]}/{key[1]}" for key, name, _, _ in results if not name]
    if unnamed:
        print(f"layers not in the kit's layer map: {', '.join(unnamed)}")
    print(f"MASKS: {len(changed)} of {len(results)} layers change" + (f": {', '.join(changed)}" if changed else ""))
    print(f"wrote {arguments.output}")
    if allowed is None:
        return 0
    changed_keys = {key for key, _, flag, _ in results if flag}
    outside = [f"{key[0]}/{key[1]} ({names.get(key, 'unnamed')})" for key in sorted(changed_keys - set(allowed))]
    unchanged = [f"{allowed[key]} ({key[0]}/{key[1]})" for key in sorted(set(allowed) - changed_keys)]
    if outside:
        print(f"MASKS FAIL: layers that change outside the fix's layers: {', '.join(outside)}")
    if unchanged:
        print(f"MASKS FAIL: layers of the fix that do not change: {', '.join(unchanged)}")
    if outside or unchanged:
        return 1
    print(f"MASKS PASS: the layers that change are exactly the fix's {len(allowed)}: {' '.join(arguments.changes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

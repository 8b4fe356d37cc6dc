#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--black-box", action="append", default=[],
                        help="name of a macro that has no layout and stays empty (repeatable)")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def kit_files(platform):
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeregfile_*.lef")))
    gds_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_[LRS]*_220121a.gds")))
    gds_files = [name for name in gds_files if "SRAM" not in name]
    return lefs, gds_files


def main():
    args = parse_arguments()
    lefs, gds_files = kit_files(args.platform)
    for name in lefs + gds_files + [args.def_file]:
        if not os.path.isfile(name):
            sys.exit(f"missing input {name}")

    # Read the DEF with the kit's layer map
    # The LEF files are named with full paths, because the technology file
    # counts its own from the DEF's folder and would lose the vias.
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"reading {args.def_file}")
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"{args.def_file} has no cell {args.top}")
    top_index = layout.cell(args.top).cell_index()

    # Empty the cells that the LEF views drew, so that the kit's layouts fill them
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
            cell.clear()
    for name in gds_files:
        print(f"reading {name}")
        layout.read(name)

    # Keep only the top cell's tree
    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(top_index))

    black_boxes = re.compile("|".join(f"(?:{pattern})" for pattern in args.black_box)) if args.black_box else None
    errors = 0
    for cell in merged.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if black_boxes and black_boxes.fullmatch(cell.name):
            print(f"black box {cell.name}: no layout, left empty")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
    for cell in merged.top_cells():
        if cell.cell_index() != top.cell_index():
            print(f"ERROR cell {cell.name} is not under {args.top}")
            errors += 1
    if errors:
        sys.exit(f"{errors} errors, no GDS written")

    merged.write(args.out)
    instances = sum(1 for _ in top.each_inst())
    print(f"wrote {args.out}: {instances} instances, {merged.cells()} cells")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Simulation file lists for the RTL and for netlists"""

import argparse
import os
import re
import subprocess
import sys

PROJECT_MODELS = ["tests/models/ICGx1_ASAP7_75t_L.sv", "tests/models/fakeregfile_128x64.sv"]
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOUR = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b")


def rtl_files(rtl_dir):
    listed = subprocess.run([sys.executable, "scripts/design_files.py", "files"], check=True,
                            capture_output=True, text=True).stdout.split()
    if not listed:
        raise RuntimeError("the design description lists no RTL file")
    if rtl_dir:
        listed = [os.path.join(rtl_dir, os.path.basename(path)) if path.startswith("rtl/") else path
                  for path in listed]
    return listed + PROJECT_MODELS


def netlist_files(netlist, out_dir):
    if "FLOW_HOME" not in os.environ:
        raise RuntimeError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    cells = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    models = [os.path.join(cells, name) for name in KIT_MODELS]

    # Map the LVT and SLVT cells onto the kit's RVT models, which have the same
    # functions, because the kit ships Verilog for RVT alone. The clock gate
    # keeps the project's own model.
    copy = os.path.join(out_dir, "netlist.v")
    mapped = 0
    with open(netlist) as source, open(copy, "w") as target:
        for line in source:
            if "ICGx1_ASAP7_75t_L" not in line:
                line, count = FLAVOUR.subn(r"\1_ASAP7_75t_R", line)
                mapped += count
            target.write(line)
    print(f"mapped {mapped} LVT and SLVT cells onto RVT models in {copy}")
    return models + PROJECT_MODELS + [copy]


def main():
    parser = argparse.ArgumentParser(description="Write the simulation file list of the design")
    parser.add_argument("source", help="'rtl', or the path of a netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--rtl-dir", help="folder that replaces rtl/ for the RTL files")
    parser.add_argument("--bench", action="append", default=[], help="testbench file to add")
    arguments = parser.parse_args()

    os.makedirs(arguments.out_dir, exist_ok=True)
    try:
        if arguments.source == "rtl":
            files = rtl_files(arguments.rtl_dir)
        else:
            files = netlist_files(arguments.source, arguments.out_dir)
    except (OSError, RuntimeError, subprocess.CalledProcessError) as error:
        print(f"cannot list the files: {error}")
        return 1
    files += arguments.bench
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"missing simulation files: {' '.join(missing)}")
        return 1

    listing = os.path.join(arguments.out_dir, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(files) + "\n")
    print(f"wrote {listing} with {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())

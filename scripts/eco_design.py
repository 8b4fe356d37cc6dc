#!/usr/bin/env python3
"""Design description of an ECO's patched copy, as read from the project's root.

The patched copy under build/ is a project tree of its own, whose design.json
names its files relative to the copy. The sign-off command runs from the
project's root, so this writes a copy of that description with every path
prefixed by the copy's folder (the layout flow and
constraints aside, which are the release's), and with the copy's test cases given to each
bench run.
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the patched copy's folder")
    parser.add_argument("output", help="design description to write")
    args = parser.parse_args()

    with open(os.path.join(args.source, "design.json")) as handle:
        design = json.load(handle)

    def prefixed(path):
        full = os.path.join(args.source, path)
        if not os.path.exists(full):
            sys.exit(f"eco_design: {full} named in the copy's design.json does not exist")
        return full

    design["files"] = [prefixed(path) for path in design["files"]]
    design["inc"] = [prefixed(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [prefixed(path) for path in bench["files"]]
    bench["inc"] = [prefixed(path) for path in bench["inc"]]
    bench["data"] = [prefixed(path) for path in bench["data"]]
    cases = prefixed("tests/cases")
    bench["plusargs"] = [f"{run} +case_dir={cases}" for run in bench["plusargs"]]
    design["spec"] = prefixed(design["spec"])
    design["model"] = prefixed(design["model"])
    # The layout flow and its constraints are the release's, run from the root
    for path in [design["flow"]["config"]] + design["flow"]["sdc"]:
        if not os.path.exists(path):
            sys.exit(f"eco_design: {path} named in the copy's design.json does not exist")

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()

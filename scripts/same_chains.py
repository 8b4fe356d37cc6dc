#!/usr/bin/env python3
"""Check that a fix left the scan chains and the flops' clocks as they were.

Every scan flop of the base netlist must be in the fixed netlist, and its
scan input, scan enable and clock must be on nets of the same name; the
fixed netlist may hold no scan flop that the base lacks.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import Netlist  # noqa: E402

PINS = ("SI", "SE", "CLK")


def flops(path):
    netlist = Netlist(path)
    found = {name: tuple(pins.get(pin) for pin in PINS)
             for name, (master, pins) in netlist.cells.items() if master.startswith("SDFH")}
    if not found:
        sys.exit(f"same_chains: no scan flop in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("fixed")
    args = parser.parse_args()
    base = flops(args.base)
    fixed = flops(args.fixed)
    missing = sorted(set(base) - set(fixed))
    added = sorted(set(fixed) - set(base))
    moved = sorted(name for name in set(base) & set(fixed) if base[name] != fixed[name])
    print(f"scan flops: {len(base)} in the base, {len(fixed)} in the fixed netlist")
    for label, names in (("missing", missing), ("added", added), ("rewired", moved)):
        for name in names[:10]:
            print(f"FAIL {label}: {name}")
    if missing or added or moved:
        print(f"CHAINS FAIL: {len(missing)} missing, {len(added)} added, {len(moved)} with another scan input, "
              "scan enable or clock")
        sys.exit(1)
    print(f"CHAINS PASS: every scan flop keeps its scan input, scan enable and clock net")


if __name__ == "__main__":
    main()

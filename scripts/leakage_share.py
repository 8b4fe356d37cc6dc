#!/usr/bin/env python3
"""Leakage of a netlist's cells by threshold flavour, from the kit's Liberty.

Each cell's leakage is the sum of its leakage_power values that carry no
'when' condition, the library's mean over input states. The bank macros are
left out, since their view gives no leakage.
"""

import argparse
import collections
import gzip
import re
import sys

FLAVOURS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))
UNITS = {"1pW": 1e-6, "1nW": 1e-3, "1uW": 1.0, "1mW": 1e3}


def read_leakage(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"([^"]+)"', text)
    if not unit or unit.group(1) not in UNITS:
        sys.exit(f"leakage_share: no known leakage unit in {path}")
    scale = UNITS[unit.group(1)]
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        following = re.search(r"\n\s*cell\s*\(", text[start:])
        body = text[start:start + following.start()] if following else text[start:]
        total = 0.0
        found = False
        for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body):
            if "when" in group.group(1):
                continue
            value = re.search(r"value\s*:\s*([-0-9.eE+]+)", group.group(1))
            if not value:
                sys.exit(f"leakage_share: {name} has a leakage group without a value")
            total += float(value.group(1)) * scale
            found = True
        if found:
            cells[name] = total
    return cells


def count_cells(netlist):
    counts = collections.Counter()
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", line)
            if match:
                counts[match.group(1)] += 1
    if not counts:
        sys.exit(f"leakage_share: no kit cells found in {netlist}")
    return counts


def flavour(master):
    for ending, name in FLAVOURS:
        if master.endswith(ending):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    leakage = {}
    for path in args.liberty:
        leakage.update(read_leakage(path))
    counts = count_cells(args.netlist)

    by_flavour = collections.Counter()
    cells_by_flavour = collections.Counter()
    skipped = []
    for master, count in counts.items():
        name = flavour(master)
        if name is None:
            sys.exit(f"leakage_share: {master} has no known flavour")
        if master not in leakage:
            if master.startswith("TAPCELL"):
                skipped.append(master)
                continue
            sys.exit(f"leakage_share: {master} has no leakage in the Liberty given")
        by_flavour[name] += leakage[master] * count
        cells_by_flavour[name] += count

    total = sum(by_flavour.values())
    print(f"Leakage at {args.corner} of {args.netlist}, from the Liberty's state means")
    print(f"{'Flavour':8} {'Cells':>8} {'Leakage, uW':>12} {'Share':>7}")
    for name in ("LVT", "RVT", "SLVT"):
        print(f"{name:8} {cells_by_flavour[name]:8d} {by_flavour[name]:12.2f} {100 * by_flavour[name] / total:6.1f}%")
    print(f"{'total':8} {sum(cells_by_flavour.values()):8d} {total:12.2f}")
    if skipped:
        print(f"left out, no leakage in the Liberty: {', '.join(sorted(skipped))}")


if __name__ == "__main__":
    main()

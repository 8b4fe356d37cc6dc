#!/usr/bin/env python3
"""Splice the changed nets' routing from the scratch session into the patched DEF."""

import argparse
import re
import sys


def net_entries(lines):
    """Yield (name, first line index, last line index) of each entry of the NETS section."""
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            return
        if not inside:
            continue
        if start is None:
            match = re.match(r"^\s*- (\S+)", line)
            if not match:
                sys.exit(f"eco_splice: unexpected line {index + 1} in NETS: {line.strip()}")
            name = match.group(1)
            start = index
        if line.rstrip().endswith(";"):
            yield name, start, index
            start = None
    sys.exit("eco_splice: no END NETS")


def connections(text):
    """The pin list of an entry, ahead of its first '+'."""
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF of the placed patch, changed nets unrouted")
    parser.add_argument("--scratch", required=True, help="DEF of the scratch session, changed nets routed")
    parser.add_argument("--nets", required=True, help="list of the changed nets")
    parser.add_argument("--out", required=True, help="DEF to write")
    args = parser.parse_args()

    changed = {line.strip() for line in open(args.nets) if line.strip()}
    patched = open(args.patched).read().split("\n")
    scratch = open(args.scratch).read().split("\n")

    routed = {}
    for name, first, last in net_entries(scratch):
        if name.replace("\\", "") in changed or name in changed:
            routed[name] = scratch[first:last + 1]

    output = []
    position = 0
    spliced = 0
    for name, first, last in net_entries(patched):
        if name not in routed:
            continue
        old = "\n".join(patched[first:last + 1])
        new = "\n".join(routed[name])
        if connections(old) != connections(new):
            sys.exit(f"eco_splice: net {name} connects differently in the two DEFs")
        pins = len(connections(new))
        if pins > 1 and "+ ROUTED" not in new:
            sys.exit(f"eco_splice: net {name} has {pins} pins and no routing in the scratch DEF")
        output.extend(patched[position:first])
        output.extend(routed[name])
        position = last + 1
        spliced += 1
    output.extend(patched[position:])

    missing = len(changed) - spliced
    if missing:
        names = sorted(changed - {name.replace("\\", "") for name in routed})
        sys.exit(f"eco_splice: {missing} changed nets not found in both DEFs: {names[:10]}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco_splice: {spliced} nets spliced into {args.out}")


if __name__ == "__main__":
    main()

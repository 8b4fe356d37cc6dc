#!/usr/bin/env python3
"""Cell count and threshold mix of a netlist."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(L|R|SL))\s+\S+\s*\(")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--max-slvt-pct", type=float)
args = parser.parse_args()

flavours = collections.Counter()
kinds = collections.Counter()
for line in open(args.netlist):
    match = CELL.match(line)
    if not match or match.group(1).startswith(PHYSICAL):
        continue
    flavours[FLAVOURS[match.group(2)]] += 1
    kinds[re.sub(r"x\w+$", "", match.group(1).split("_ASAP7")[0])] += 1

total = sum(flavours.values())
if total == 0:
    sys.exit(f"no kit cells found in {args.netlist}")
print(f"{args.netlist}: {total} cells")
for name in ("LVT", "RVT", "SLVT"):
    print(f"  {name:5} {flavours[name]:7d} {100.0 * flavours[name] / total:5.1f}%")
flops = sum(count for kind, count in kinds.items() if kind.startswith(("DFF", "SDF")))
print(f"  flops {flops}")
print("  most used: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common(8)))
share = 100.0 * flavours["SLVT"] / total
if args.max_slvt_pct is not None:
    verdict = "within" if share <= args.max_slvt_pct else "over"
    print(f"SLVT share {share:.1f}% is {verdict} the limit of {args.max_slvt_pct:.0f}%")
    if share > args.max_slvt_pct:
        sys.exit(1)

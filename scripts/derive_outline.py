#!/usr/bin/env python3
"""Outline of a level from the netlist of its RTL freeze.

The die is 2.2:1 exactly, the core holds a whole number of eight-row steps
and sits inside release 1.0's margins, and of the candidate heights the one
whose starting utilization comes nearest the target is taken.
"""

import argparse
import collections
import re
import sys

from check_floorplan import read_lef_sizes

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(")
FLOP = re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$")


def grid(value, step):
    return round(value / step) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and bank LEFs")
    parser.add_argument("--bank", default="fakeregfile_128x64")
    parser.add_argument("--utilization", type=float, default=53.0)
    parser.add_argument("--growth", type=float, default=1.06)
    parser.add_argument("--aspect", type=float, default=2.2)
    parser.add_argument("--step", type=float, default=2.16, help="core height step, um")
    parser.add_argument("--margin-y", type=float, default=2.16)
    parser.add_argument("--margin-x", type=float, default=3.24, help="least side margin, um")
    parser.add_argument("--site", type=float, default=0.054)
    parser.add_argument("--candidates", type=int, default=2, help="heights tried on each side")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    masters = collections.Counter()
    for line in open(args.netlist):
        match = INSTANCE.match(line)
        if match and match.group(1) in sizes:
            masters[match.group(1)] += 1
    if not masters:
        sys.exit(f"derive_outline: no cell of the LEFs in {args.netlist}")

    # Cell area with the scan twins in place of the flops, and the banks
    cells = 0.0
    scan = 0.0
    banks = 0
    for master, count in masters.items():
        width, height = sizes[master]
        if master == args.bank:
            banks += count
            continue
        cells += count * width * height
        flop = FLOP.match(master)
        if flop:
            twin = f"SDFHx{flop.group(1)}_{flop.group(2)}"
            if twin not in sizes:
                sys.exit(f"derive_outline: no LEF size for the scan twin {twin}")
            scan += count * (sizes[twin][0] * sizes[twin][1] - width * height)
    bank_width, bank_height = sizes[args.bank]
    bank_area = banks * bank_width * bank_height
    cell_area = cells + scan
    target = args.utilization / 100
    core_area = (args.growth * cell_area + bank_area) / target
    print(f"cells {sum(masters.values()) - banks}, area {cells:.1f} um2, scan twins add {scan:.1f} um2: "
          f"Ac = {cell_area:.1f} um2")
    print(f"{banks} banks of {bank_width} x {bank_height} um: Ab = {bank_area:.1f} um2")
    print(f"core area at {args.utilization:g}%: ({args.growth} Ac + Ab) / {target} = {core_area:.1f} um2")

    # Candidate heights around the one of a 2.2:1 die of that core area
    estimate = ((core_area * args.aspect) ** 0.5 / args.aspect)
    middle = round(estimate / args.step)
    print()
    print(f"{'core height':>12} {'die':>20} {'aspect':>8} {'core':>20} {'core area':>10} {'start util':>10}")
    best = None
    for steps in range(middle - args.candidates, middle + args.candidates + 1):
        core_height = steps * args.step
        die_height = core_height + 2 * args.margin_y
        die_width = grid(args.aspect * die_height, args.site)
        core_width = grid(die_width - 2 * args.margin_x, args.site)
        area = core_width * core_height
        utilization = 100 * (args.growth * cell_area + bank_area) / area
        print(f"{core_height:12.3f} {die_width:9.3f} x {die_height:7.3f} {die_width / die_height:8.4f} "
              f"{core_width:9.3f} x {core_height:7.3f} {area:10.1f} {utilization:9.2f}%")
        if best is None or abs(utilization - args.utilization) < abs(best[0] - args.utilization):
            best = (utilization, core_width, core_height, die_width, die_height)
    utilization, core_width, core_height, die_width, die_height = best
    print()
    print(f"chosen: core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um "
          f"= {die_width * die_height:.1f} um2, {die_width / die_height:.4f}:1, starting utilization {utilization:.2f}%")


if __name__ == "__main__":
    main()

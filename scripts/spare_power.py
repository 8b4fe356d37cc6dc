#!/usr/bin/env python3
"""Power of the spare islands beside the groups of the sign-off power run.

Reads the sign-off command's report and per-instance power of the spare-cell
base, and the report of release 1.3's run, and writes an rst table: the
groups of both runs, then the spares' own share, split into their flops and
their gates and ties. The spare flops' clock pins load the clock tree's
leaves; that part of the leaves' switching power is estimated from the pin
capacitance given on the command line.
"""

import argparse
import csv
import json
import sys
from pathlib import Path

GROUPS = ["macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
          "leakage_power_mw", "power_mw"]


def figures(path):
    try:
        report = json.loads(Path(path).read_text())
        values = report["figures"]
        return {group: float(values[group]) for group in GROUPS}
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"spare_power: cannot read the power figures of {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--base-report", required=True, help="report.json of release 1.3's sign-off run")
    parser.add_argument("--instances", required=True, help="instances.tsv of the level's power run")
    parser.add_argument("--clock-pin-ff", type=float, required=True, help="clock pin capacitance of a spare flop, fF")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--ghz", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    level = figures(args.report)
    base = figures(args.base_report)
    sums = {"flops": [0.0, 0.0, 0.0, 0.0, 0], "gates": [0.0, 0.0, 0.0, 0.0, 0]}
    rows = 0
    try:
        with open(args.instances, newline="") as table:
            reader = csv.DictReader(table, delimiter="\t")
            for row in reader:
                rows += 1
                if not row["instance"].startswith("spare_"):
                    continue
                kind = "flops" if row["cell"].startswith("SDFH") else "gates"
                for index, key in enumerate(["internal_w", "switching_w", "leakage_w", "total_w"]):
                    sums[kind][index] += float(row[key]) * 1000.0
                sums[kind][4] += 1
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"spare_power: cannot read {args.instances}: {error}")
    if rows == 0 or sums["flops"][4] == 0 or sums["gates"][4] == 0:
        sys.exit(f"spare_power: {args.instances} holds {rows} rows, {sums['flops'][4]} spare flops "
                 f"and {sums['gates'][4]} spare gates")
    clock_pins = sums["flops"][4] * args.clock_pin_ff * 1e-15 * args.volts ** 2 * args.ghz * 1e9 * 1000.0

    lines = ["=========================  ===========  ===========  ========",
             "Group, mW                  Release 1.3  Release 1.5  Change",
             "=========================  ===========  ===========  ========"]
    for group in GROUPS:
        lines.append(f"``{group}``".ljust(27) + f"{base[group]:<13.3f}{level[group]:<13.3f}{level[group] - base[group]:+.3f}")
    lines.append("=========================  ===========  ===========  ========")
    lines.append("")
    lines.append("==============================  =====  ========  =========  =======  =======")
    lines.append("Spares, mW                      Cells  Internal  Switching  Leakage  Total")
    lines.append("==============================  =====  ========  =========  =======  =======")
    for kind, label in (("flops", "Scan flops"), ("gates", "Gates and ties")):
        internal, switching, leakage, total, count = sums[kind]
        lines.append(f"{label:<32}{count:<7d}{internal:<10.4f}{switching:<11.4f}{leakage:<9.4f}{total:.4f}")
    all_total = sums["flops"][3] + sums["gates"][3]
    lines.append(f"{'Clock pins of the flops (est.)':<32}{'':<7}{'':<10}{clock_pins:<11.4f}{'':<9}{clock_pins:.4f}")
    lines.append(f"{'All spares':<32}{sums['flops'][4] + sums['gates'][4]:<7d}{'':<10}{'':<11}"
                 f"{sums['flops'][2] + sums['gates'][2]:<9.4f}{all_total + clock_pins:.4f}")
    lines.append("==============================  =====  ========  =========  =======  =======")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Tabulate the setup endpoints by class from grade_classes.rpt."""

import argparse
import collections
import math
import re
import sys

CLASSES = ["a_bank", "b_res_ready", "c_port", "d_ungated", "e_gated"]
COLUMNS = ["class", "kind", "slack_ps", "capture_offset_ps", "capture_gate",
           "launch_offset_ps", "launch_gate", "endpoint", "startpoint"]


def read_report(path):
    """Return the header figures and the endpoint rows of one report."""
    figures = {}
    rows = []
    in_rows = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if line.split("\t") == COLUMNS:
            in_rows = True
            continue
        if in_rows:
            fields = line.split("\t")
            if len(fields) != len(COLUMNS) or fields[0] not in CLASSES:
                sys.exit(f"{path}:{number}: unparsed endpoint line: {line!r}")
            row = dict(zip(COLUMNS, fields))
            for key in ("slack_ps", "capture_offset_ps", "launch_offset_ps"):
                row[key] = float(row[key])
            rows.append(row)
            continue
        match = re.fullmatch(r"(\w+) (-?[0-9.]+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    for key in ("period_ps", "worst_setup_ss_ps", "reach_ps", "mean_arrival_ss_ps"):
        if key not in figures:
            sys.exit(f"{path}: no {key} line")
    if not in_rows:
        sys.exit(f"{path}: no endpoint section")
    return figures, rows


def register(pin):
    """Register name of a pin, bit indices folded, e.g. u_back.u_filter.s10_height."""
    instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
    instance = instance.replace("$_DFF_P_", "")
    return re.sub(r"\[\d+\]", "[*]", instance)


def module(pin):
    name = register(pin)
    return name.rsplit(".", 1)[0] + ".*" if "." in name else name


def histogram(rows, width):
    counts = collections.Counter(math.floor(row["slack_ps"] / width) for row in rows)
    lines = []
    for low in sorted(counts):
        start = low * width
        lines.append(f"{start:6.0f} to {start + width:4.0f}  {counts[low]:5d}  {'#' * ((counts[low] + 4) // 5)}")
    return lines


def top_groups(rows, key, field, count):
    tally = collections.Counter(key(row[field]) for row in rows)
    worst = {}
    for row in rows:
        name = key(row[field])
        worst[name] = min(worst.get(name, 0.0), row["slack_ps"])
    return [f"{number:5d}  {worst[name]:8.2f}  {name}" for name, number in tally.most_common(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="grade_classes.rpt at the grade's period")
    parser.add_argument("--reference", help="grade_classes.rpt of the same database at the release period")
    parser.add_argument("--bin", type=float, default=10.0, help="histogram bin, ps")
    parser.add_argument("--groups", type=int, default=12, help="groups to list")
    args = parser.parse_args()

    figures, rows = read_report(args.report)
    failing = [row for row in rows if row["slack_ps"] < 0]
    print(f"Period {figures['period_ps']:.0f} ps, worst setup {figures['worst_setup_ss_ps']:+.2f} ps at SS, "
          f"{len(failing)} failing endpoints, {len(rows)} within {figures['reach_ps']:.0f} ps")

    # Count failing endpoints by class and kind
    print("\nFailing endpoints by class and kind")
    tally = collections.Counter((row["class"], row["kind"]) for row in failing)
    for (name, kind), number in sorted(tally.items()):
        worst = min(row["slack_ps"] for row in failing if row["class"] == name and row["kind"] == kind)
        print(f"  {name:12s} {kind:12s} {number:5d}  worst {worst:8.2f}")

    print(f"\nSlack of the failing endpoints, {args.bin:.0f} ps bins")
    for line in histogram(failing, args.bin):
        print("  " + line)

    for title, key, field in (("Endpoint modules", module, "endpoint"),
                              ("Startpoint modules", module, "startpoint"),
                              ("Endpoint registers", register, "endpoint"),
                              ("Startpoint registers", register, "startpoint")):
        print(f"\n{title} of the failing endpoints: count, worst ps, name")
        for line in top_groups(failing, key, field, args.groups):
            print("  " + line)

    # Show how late the failing paths launch, by launching gate
    print("\nLaunching gates of the failing endpoints: count, launch offset ps, worst ps")
    launches = collections.defaultdict(list)
    for row in failing:
        launches[row["launch_gate"]].append(row)
    for gate, group in sorted(launches.items(), key=lambda item: -len(item[1]))[:args.groups]:
        offset = sum(row["launch_offset_ps"] for row in group) / len(group)
        worst = min(row["slack_ps"] for row in group)
        print(f"  {len(group):5d}  {offset:7.2f}  {worst:8.2f}  {gate}")

    if args.reference:
        reference_figures, reference_rows = read_report(args.reference)
        shift = reference_figures["period_ps"] - figures["period_ps"]
        reference = {row["endpoint"]: row["slack_ps"] for row in reference_rows}
        missing = [row["endpoint"] for row in rows if row["endpoint"] not in reference]
        if missing:
            sys.exit(f"{len(missing)} endpoints missing from {args.reference}, first {missing[0]}")
        gaps = [reference[row["endpoint"]] - row["slack_ps"] - shift for row in rows]
        print(f"\nAgainst {args.reference}: period {reference_figures['period_ps']:.0f} ps, "
              f"worst setup {reference_figures['worst_setup_ss_ps']:+.2f} ps")
        print(f"  slack gain minus the period change over {len(rows)} endpoints: "
              f"{min(gaps):+.2f} to {max(gaps):+.2f} ps")
        below = sum(1 for value in reference.values() if value < shift)
        print(f"  endpoints below {shift:.0f} ps at the release period: {below}")
        if below != len(failing) or max(abs(gap) for gap in gaps) > 0.05:
            sys.exit("the two periods disagree beyond the period change")


if __name__ == "__main__":
    main()

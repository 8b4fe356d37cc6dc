#!/usr/bin/env python3
"""Latency figures from the workload runs"""

import argparse
import re
import sys

# Issue two edges after the completing beat, result 14 edges after issue
SCHEDULE_FLOOR = 16
TARGET = 17

GROUPS = (("first", "first frame after reset"), ("later", "later frames"))
TERMS = (("pipeline", "pipeline C+16"), ("band", "band B+18"), ("port", "port T(i-1)+1"))
POSITIONS = (("row_start", "row start"), ("along_row", "along a row"), ("strip_bottom", "strip bottom"))


def span(low, high):
    return f"{low}" if low == high else f"{low} to {high}"


def read_figures(lines):
    """Return the figures by name, or a reason why the log cannot be read"""
    figures = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("FIGURE"):
            continue
        found = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line)
        if not found:
            return None, f"line {number} cannot be parsed: {line!r}"
        if found.group(1) in figures:
            return None, f"figure {found.group(1)} is given twice"
        figures[found.group(1)] = int(found.group(2))
    return figures, None


def needed_names(figures):
    """Names that the table needs: a range for each frame group, and a count for
    each class, with a range where it has results"""
    names = ["latency_min", "latency_max"]
    for group, _ in GROUPS:
        names += [f"latency_{group}_points", f"latency_{group}_min", f"latency_{group}_max"]
        for split, _ in TERMS + POSITIONS:
            names.append(f"latency_{group}_{split}_points")
            if figures.get(f"latency_{group}_{split}_points", 0) > 0:
                names += [f"latency_{group}_{split}_min", f"latency_{group}_{split}_max"]
        for split, _ in POSITIONS:
            if figures.get(f"latency_{group}_{split}_points", 0) > 0:
                names += [f"latency_{group}_{split}_bound_min", f"latency_{group}_{split}_bound_max"]
    return names


def inconsistencies(figures):
    """Reasons why the figures cannot come from one run on the schedule"""
    reasons = []
    for group, label in GROUPS:
        total = figures[f"latency_{group}_points"]
        for kind, splits in (("terms", TERMS), ("positions", POSITIONS)):
            counted = sum(figures[f"latency_{group}_{split}_points"] for split, _ in splits)
            if counted != total:
                reasons.append(f"{label}: the {kind} count {counted} results, the group {total}")
        for split, name in POSITIONS:
            if figures[f"latency_{group}_{split}_points"] == 0:
                continue
            low = figures[f"latency_{group}_{split}_min"]
            high = figures[f"latency_{group}_{split}_max"]
            bound_low = figures[f"latency_{group}_{split}_bound_min"]
            bound_high = figures[f"latency_{group}_{split}_bound_max"]

            # Every result leaves no earlier than its bound, so both ends lie at or above it
            if bound_low < SCHEDULE_FLOOR or low < bound_low or high < bound_high:
                reasons.append(f"{label}, {name}: {span(low, high)} cycles against a bound of "
                               f"{span(bound_low, bound_high)}")
    low = min(figures[f"latency_{group}_min"] for group, _ in GROUPS)
    high = max(figures[f"latency_{group}_max"] for group, _ in GROUPS)
    if (low, high) != (figures["latency_min"], figures["latency_max"]):
        reasons.append(f"the groups give {low} to {high} cycles, the whole run "
                       f"{figures['latency_min']} to {figures['latency_max']}")
    return reasons


def read_run(path, label):
    """Return the figures of one passed run, or None after printing why they cannot be used"""
    print(f"reading the {label}: {path}")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL cannot read the log: {error}")
        return None

    # Take only a passed run
    bench_lines = [line for line in lines if not line.startswith("- ")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        print(f"FAIL the {label} did not pass, so its figures do not count")
        return None
    figures, reason = read_figures(lines)
    if reason:
        print(f"FAIL {reason}")
        return None
    missing = [name for name in needed_names(figures) if name not in figures]
    if missing:
        print(f"FAIL the log has no figure {', '.join(missing)}")
        return None

    # Hold the figures to the schedule
    low = figures["latency_min"]
    high = figures["latency_max"]
    print(f"latency from the completing beat: {low} to {high} cycles")
    if low < SCHEDULE_FLOOR or high < low:
        print(f"FAIL {low} to {high} cycles breaks the schedule, whose floor is {SCHEDULE_FLOOR} cycles")
        return None
    reasons = inconsistencies(figures)
    for reason in reasons:
        print(f"FAIL {reason}")
    if reasons:
        return None
    return figures


def steady_state_reasons(workload, blanking):
    """Reasons why the two logs do not give a run without blanking and one in which
    every later result left at its bound"""
    reasons = []
    if "blanking_cycles" in workload:
        reasons.append("the workload log comes from a run with blanking")
    missing = [name for name in ("blanking_cycles", "latency_later_at_bound_points") if name not in blanking]
    if missing:
        return reasons + [f"the blanking log has no figure {', '.join(missing)}"]
    if blanking["latency_later_at_bound_points"] != blanking["latency_later_points"]:
        reasons.append(f"{blanking['latency_later_at_bound_points']} of {blanking['latency_later_points']} "
                       f"later results left at their bound in the blanking run")
    for split, name in POSITIONS:
        if blanking[f"latency_later_{split}_points"] == 0:
            continue
        latency = (blanking[f"latency_later_{split}_min"], blanking[f"latency_later_{split}_max"])
        bound = (blanking[f"latency_later_{split}_bound_min"], blanking[f"latency_later_{split}_bound_max"])
        if latency != bound:
            reasons.append(f"blanking run, {name}: {span(*latency)} cycles against a bound of {span(*bound)}")
    return reasons


def group_bound(figures, group):
    """Range of the bound over the positions of a group that have results"""
    lows = [figures[f"latency_{group}_{split}_bound_min"] for split, _ in POSITIONS
            if figures[f"latency_{group}_{split}_points"] > 0]
    highs = [figures[f"latency_{group}_{split}_bound_max"] for split, _ in POSITIONS
             if figures[f"latency_{group}_{split}_points"] > 0]
    return span(min(lows), max(highs)) if lows else "none"


def measured(figures, group, split):
    if figures[f"latency_{group}_{split}_points"] == 0:
        return "none"
    return span(figures[f"latency_{group}_{split}_min"], figures[f"latency_{group}_{split}_max"])


def print_tables(rows):
    """Print the frame groups, the positions and the binding terms, one row or column
    per (label, heading, figures, group)"""
    print(f"{'Frames':<38}{'Results':>8}  {'Measured':<13}Input order forces")
    for label, _, figures, group in rows:
        whole = span(figures[f"latency_{group}_min"], figures[f"latency_{group}_max"])
        print(f"{label:<38}{figures[f'latency_{group}_points']:>8}  {whole:<13}{group_bound(figures, group)}")

    print()
    print((f"{'Position':<15}{'Input order forces':<20}" + "".join(f"{heading:<20}" for _, heading, _, _ in rows)).rstrip())
    _, _, last_figures, last_group = rows[-1]
    for split, name in POSITIONS:
        if last_figures[f"latency_{last_group}_{split}_points"] > 0:
            bound = span(last_figures[f"latency_{last_group}_{split}_bound_min"],
                         last_figures[f"latency_{last_group}_{split}_bound_max"])
        else:
            bound = "none"
        cells = "".join(f"{measured(figures, group, split):<20}" for _, _, figures, group in rows)
        print(f"{name:<15}{bound:<20}{cells}".rstrip())

    print()
    print((f"{'Binding term':<38}" + "".join(f"{name:<22}" for _, name in TERMS)).rstrip())
    for label, _, figures, group in rows:
        cells = []
        for split, _ in TERMS:
            count = figures[f"latency_{group}_{split}_points"]
            if count:
                count = f"{count} ({measured(figures, group, split)})"
            cells.append(f"{count:<22}")
        print((f"{label:<38}" + "".join(cells)).rstrip())


def main():
    parser = argparse.ArgumentParser(
        description="Read the latency from the completing luma beat out of the logs of the testbench's "
                    "workload runs without and with blanking between frames, split by frame, position "
                    "and binding term, and print it as a row of the README's table of targets")
    parser.add_argument("workload_log", help="log of the workload run (+test=workload)")
    parser.add_argument("blanking_log", help="log of the workload run with blanking (+test=workload +blanking=N)")
    arguments = parser.parse_args()

    workload = read_run(arguments.workload_log, "workload run")
    if workload is None:
        return 1
    blanking = read_run(arguments.blanking_log, "blanking run")
    if blanking is None:
        return 1
    reasons = steady_state_reasons(workload, blanking)
    for reason in reasons:
        print(f"FAIL {reason}")
    if reasons:
        return 1

    gap = blanking["blanking_cycles"]
    print()
    print_tables([
        ("first frame after reset (band fill)", "First frame", workload, "first"),
        ("later frames, no blanking", "No blanking", workload, "later"),
        (f"later frames, {gap}-cycle blanking", f"{gap}-cycle blanking", blanking, "later"),
    ])

    # Judge the target on every result of both runs
    low = min(workload["latency_min"], blanking["latency_min"])
    high = max(workload["latency_max"], blanking["latency_max"])
    verdict = "met" if high <= TARGET and low == high else "missed"
    steady = span(blanking["latency_later_min"], blanking["latency_later_max"])
    later = span(workload["latency_later_min"], workload["latency_later_max"])
    first = span(workload["latency_first_min"], workload["latency_first_max"])
    print()
    print(f"Latency, completing beat to result   at most {TARGET} cycles, constant   "
          f"{steady} cycles in steady state ({gap}-cycle blanking), {later} after the first frame "
          f"without blanking, {first} in the first frame, {verdict}")

    # Fail on a miss, so that the whole sign-off does not pass while the target stands open
    if verdict == "missed":
        print("FAIL the latency target is missed; it stands in signoff/pending")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

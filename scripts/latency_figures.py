#!/usr/bin/env python3
"""Latency figures from the workload run"""

import argparse
import re
import sys

# Issue two edges after the completing beat, result 14 edges after issue
SCHEDULE_FLOOR = 16
TARGET = 17


def main():
    parser = argparse.ArgumentParser(
        description="Read the latency from the completing luma beat out of the workload run's log "
                    "and print it as a row of the README's table of targets")
    parser.add_argument("log", help="log of the testbench's workload run")
    arguments = parser.parse_args()

    print(f"reading {arguments.log}")
    try:
        with open(arguments.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL cannot read the log: {error}")
        return 1

    # Take only a passed run
    bench_lines = [line for line in lines if not line.startswith("- ")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        print("FAIL the workload run did not pass, so its figures do not count")
        return 1
    figures = {}
    for line in lines:
        found = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line)
        if found:
            figures[found.group(1)] = int(found.group(2))
    missing = [name for name in ("latency_min", "latency_max") if name not in figures]
    if missing:
        print(f"FAIL the log has no figure {', '.join(missing)}")
        return 1
    low = figures["latency_min"]
    high = figures["latency_max"]
    print(f"latency from the completing beat: {low} to {high} cycles")

    # Hold the figures to the schedule
    if low < SCHEDULE_FLOOR or high < low:
        print(f"FAIL {low} to {high} cycles breaks the schedule, whose floor is {SCHEDULE_FLOOR} cycles")
        return 1
    verdict = "met" if high <= TARGET and low == high else "missed"

    print()
    print(f"Latency, completing beat to result   at most {TARGET} cycles, constant   "
          f"{low} to {high} cycles, {verdict}")

    # Fail on a miss, so that the whole sign-off does not pass while the target stands open
    if verdict == "missed":
        print("FAIL the latency target is missed; it stands in signoff/pending")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

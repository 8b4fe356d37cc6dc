#!/usr/bin/env python3
"""Design description of a speed grade of release 1.1.

The grade runs release 1.1's RTL copy, bench and cases, so its description is
release 1.1's (the project's design.json with every path into the patched
copy) with the clock, the constraints and the flow settings changed. Every
other entry must equal the project's design.json, which the script checks.
"""

import argparse
import json
import sys

CHANGED = {"clocks", "flow"}
PATHS = {"files", "inc", "bench", "spec", "model"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--project", required=True, help="the project's design.json")
    parser.add_argument("--release", required=True, help="release 1.1's design.json")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sdc", required=True, nargs="+")
    parser.add_argument("--config", required=True)
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.project) as handle:
        project = json.load(handle)
    with open(args.release) as handle:
        grade = json.load(handle)

    # Keep everything that is neither a path nor a grade setting
    for key in sorted(set(project) | set(grade)):
        if key in CHANGED or key in PATHS:
            continue
        if project.get(key) != grade.get(key):
            sys.exit(f"grade_design: entry {key} differs from the project's design.json")
    bench_keys = set(project["bench"]) | set(grade["bench"])
    for key in sorted(bench_keys - {"files", "inc", "data", "plusargs"}):
        if project["bench"].get(key) != grade["bench"].get(key):
            sys.exit(f"grade_design: bench entry {key} differs from the project's design.json")
    runs = [run.split(" +case_dir=")[0] for run in grade["bench"]["plusargs"]]
    if runs != project["bench"]["plusargs"]:
        sys.exit("grade_design: the bench runs differ from the project's design.json")

    # Set the grade's clock and constraints
    if len(grade["clocks"]) != 1:
        sys.exit("grade_design: expected one clock")
    grade["clocks"][0]["period_ns"] = args.period_ns
    grade["clocks"][0]["target_ns"] = args.period_ns
    grade["flow"]["config"] = args.config
    grade["flow"]["sdc"] = args.sdc

    with open(args.output, "w") as handle:
        json.dump(grade, handle, indent=2)
        handle.write("\n")
    print(f"grade_design: wrote {args.output} at {args.period_ns} ns")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Check the low-power level's design description against the project's.

The level (release 1.3) runs release 1.1's bench and cases on its own RTL
copy, so its description must be the project's design.json with the paths
into the copy as the only change: the same clock and target, the same flow
settings and constraints, the same bench runs. This checks that, and that
every file it names lies in the copy.
"""

import argparse
import json
import os
import sys

PATHS = {"files", "inc", "bench", "spec", "model"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--project", required=True, help="the project's design.json")
    parser.add_argument("--level", required=True, help="the level's design.json")
    parser.add_argument("--copy", required=True, help="the level's source copy")
    args = parser.parse_args()

    with open(args.project) as handle:
        project = json.load(handle)
    with open(args.level) as handle:
        level = json.load(handle)

    problems = []
    for key in sorted(set(project) | set(level)):
        if key in PATHS:
            continue
        if project.get(key) != level.get(key):
            problems.append(f"entry {key} differs from the project's design.json")
    prefix = args.copy.rstrip("/") + "/"
    for key in ("files", "inc"):
        if [path[len(prefix):] if path.startswith(prefix) else None for path in level[key]] != project[key]:
            problems.append(f"entry {key} is not the project's list inside the copy")
    for key in ("spec", "model"):
        if level[key] != prefix + project[key]:
            problems.append(f"entry {key} is not the project's file inside the copy")
    bench = level["bench"]
    for key in sorted(set(project["bench"]) | set(bench)):
        if key in ("files", "inc", "data", "plusargs"):
            continue
        if project["bench"].get(key) != bench.get(key):
            problems.append(f"bench entry {key} differs from the project's design.json")
    if [prefix + path for path in project["bench"]["files"]] != bench["files"]:
        problems.append("the bench files are not the project's inside the copy")
    runs = [run.split(" +case_dir=")[0] for run in bench["plusargs"]]
    if runs != project["bench"]["plusargs"]:
        problems.append("the bench runs differ from the project's design.json")
    if any(not run.endswith(f" +case_dir={prefix}tests/cases") for run in bench["plusargs"]):
        problems.append("a bench run does not take the copy's cases")

    for problem in problems:
        print(f"lp_design: {problem}")
    if problems:
        sys.exit(1)
    print(f"lp_design: {args.level} is the project's description with paths into {prefix}")


if __name__ == "__main__":
    main()

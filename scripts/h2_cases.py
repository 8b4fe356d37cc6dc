#!/usr/bin/env python3
"""Put a level's cases in place of release 1.1's in the level's copy."""

import argparse
import json
import os
import shutil
import sys


def case_range(folder):
    with open(os.path.join(folder, "case.hex")) as handle:
        return int(handle.readline(), 16)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True, help="the level's case folder")
    parser.add_argument("--copy", required=True, help="the level's source copy")
    parser.add_argument("--range", type=int, required=True, help="the level's search half-range")
    args = parser.parse_args()

    problems = []
    target = os.path.join(args.copy, "tests", "cases")
    if not os.path.isdir(args.cases):
        sys.exit(f"h2_cases: no case folder {args.cases}")

    # Every case that a bench run of the copy names must come from the level
    with open(os.path.join(args.copy, "design.json")) as handle:
        runs = json.load(handle)["bench"]["plusargs"]
    needed = set()
    for run in runs:
        words = dict(word[1:].split("=", 1) for word in run.split() if "=" in word)
        needed.add(words.get("case", words["test"]))
    replaced = 0
    for name in sorted(os.listdir(args.cases)):
        source = os.path.join(args.cases, name)
        if not os.path.isdir(source):
            continue
        if not os.path.isfile(os.path.join(source, "case.hex")):
            problems.append(f"{source} has no case.hex")
            continue
        if case_range(source) != args.range:
            problems.append(f"{source} was made for half-range {case_range(source)}, not {args.range}")
            continue
        destination = os.path.join(target, name)
        shutil.rmtree(destination, ignore_errors=True)
        shutil.copytree(source, destination)
        replaced += 1
    readme = os.path.join(args.cases, "README.rst")
    if os.path.isfile(readme):
        shutil.copy(readme, os.path.join(target, "README.rst"))
    for name in sorted(needed):
        folder = os.path.join(target, name)
        if not os.path.isdir(os.path.join(args.cases, name)):
            problems.append(f"the bench's case {name} has no version in {args.cases}")
        elif case_range(folder) != args.range:
            problems.append(f"{folder} is not at half-range {args.range}")

    for problem in problems:
        print(f"h2_cases: {problem}")
    if problems:
        sys.exit(1)
    print(f"h2_cases: {replaced} cases at half-range {args.range} from {args.cases} in {target}, "
          f"covering the bench's {len(needed)} cases")


if __name__ == "__main__":
    main()

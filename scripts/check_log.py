#!/usr/bin/env python3
"""Constraint warnings in a layout log."""

import re
import sys

# Warnings of the timer that leave a constraint without an object
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing)")

misses = [line.rstrip() for line in open(sys.argv[1]) if UNMATCHED.search(line)]
for line in misses:
    print(line)
if misses:
    print(f"{len(misses)} constraints match nothing in {sys.argv[1]}")
    sys.exit(1)

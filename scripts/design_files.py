#!/usr/bin/env python3
"""Design files for the Makefile."""

import json
import sys

design = json.load(open("design.json"))
if sys.argv[1] == "files":
    print(" ".join(design["files"]))
elif sys.argv[1] == "sdc":
    print(design["flow"]["sdc"][0])
elif sys.argv[1] == "top":
    print(design["top"])

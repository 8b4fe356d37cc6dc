#!/usr/bin/env python3
"""Netlist copy without some output ports."""

import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"{source}: no port {', '.join(missing)}")
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[: header.start(1)] + kept + text[header.end(1) :]
for port in ports:
    declared = re.search(rf"^\s*wire(\s+\[[^]]*\])?\s+{re.escape(port)}\s*;", text, re.M)
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^]]*\]\s*)?{re.escape(port)}\s*;)\n",
                          "" if declared else r"\1wire\2\n", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")
open(target, "w").write(text)

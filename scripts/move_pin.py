#!/usr/bin/env python3
"""Copy of a DEF or abstract LEF with one pin moved to the east edge."""

import re
import sys

source, target, pin = sys.argv[1:]
text = open(source).read()

if source.endswith(".lef"):
    # Slide every rectangle of the pin against the east edge of the macro
    die_ux = float(re.search(r"^\s*SIZE ([\d.]+) BY", text, re.M).group(1))
    block = re.compile(rf"^\s*PIN {re.escape(pin)}\n.*?^\s*END {re.escape(pin)}\n", re.M | re.S)

    def move(match):
        return re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)",
                      lambda rect: f"RECT {die_ux - float(rect[3]) + float(rect[1]):.3f} {rect[2]} "
                                   f"{die_ux:.3f} {rect[4]}",
                      match.group(0))

    text, count = block.subn(move, text, count=1)
else:
    die_ux = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", text).group(1))
    statement = re.compile(rf"(^\s*- {re.escape(pin)} .*?PLACED \( )(-?\d+) (-?\d+)( \) )(\w+)", re.M | re.S)
    text, count = statement.subn(lambda match: f"{match.group(1)}{die_ux} {match.group(3)}{match.group(4)}W",
                                 text, count=1)
if count != 1:
    sys.exit(f"{source}: no placed pin {pin}")
open(target, "w").write(text)
print(f"Moved {pin} to the east edge in {target}")

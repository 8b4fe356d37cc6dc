#!/usr/bin/env python3
"""Copy of a DEF with one pin moved to the east edge."""

import re
import sys

source, target, pin = sys.argv[1:]
text = open(source).read()
die_ux = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", text).group(1))
statement = re.compile(rf"(^\s*- {re.escape(pin)} .*?PLACED \( )(-?\d+) (-?\d+)( \) )(\w+)", re.M | re.S)
text, count = statement.subn(lambda match: f"{match.group(1)}{die_ux} {match.group(3)}{match.group(4)}W",
                             text, count=1)
if count != 1:
    sys.exit(f"{source}: no placed pin {pin}")
open(target, "w").write(text)
print(f"Moved {pin} to the east edge in {target}")

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# move_pin.py  Deliberate test bug: a west pin moved north
# ----------------------------------------------------------------------
"""Copy a placed DEF with one candidate pin moved to the north edge.

check_layout must fail on the copy (pin_edges), which shows that the
pin side check can fail.
"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
pin = sys.argv[3] if len(sys.argv) > 3 else "cand_data[0]"

with open(source) as handle:
    text = handle.read()

die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
top = int(die.group(4))
middle = (int(die.group(1)) + int(die.group(3))) // 2

# The pin's entry runs from its name to the semicolon after its place
entry = re.compile(r"(- " + re.escape(pin) + r" \+ NET .*?\+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \) )(\w+)( ;)",
                   re.S)
moved, count = entry.subn(lambda m: f"{m.group(1)}{middle} {top}{m.group(4)}S{m.group(6)}", text, count=1)
if count != 1:
    sys.exit(f"move_pin: no placed pin {pin} in {source}")

with open(target, "w") as handle:
    handle.write(moved)
print(f"move_pin: {pin} moved to ({middle}, {top}) on the north edge")

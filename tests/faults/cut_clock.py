#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cut_clock.py  Deliberate test bug: a register cut off its clock
# ----------------------------------------------------------------------
"""Copy a DEF with the clock pin of one register taken off its net.

clock_report must fail on the copy, because one register then has no
clock arrival.
"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]

with open(source) as handle:
    text = handle.read()

# First register on a leaf net of the core clock
leaf = re.compile(r"(- clknet_leaf_\S+ \( \S+ Y \)(?: \( \S+ CLK \))*?) \( (\S+\$_\S+) CLK \)")
cut, count = leaf.subn(lambda m: m.group(1), text, count=1)
if count != 1:
    sys.exit(f"cut_clock: no register on a leaf clock net in {source}")

with open(target, "w") as handle:
    handle.write(cut)
print(f"cut_clock: {leaf.search(text).group(2)} taken off its clock net")

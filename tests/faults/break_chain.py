#!/usr/bin/env python3
# ----------------------------------------------------------------------
# break_chain.py  Netlist with one scan flop bypassed
# ----------------------------------------------------------------------
"""Copy a netlist with one scan flop taken out of its chain.

The scan input of the flop after it is moved to the net that feeds its
own scan input, so the chain is one flop short. The shift test must
fail on the copy.

Usage: break_chain.py NETLIST OUTPUT
"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

statements = text.split(";")
pins = {}
for index, statement in enumerate(statements):
    match = re.match(r"\s*(SDF\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
    if match:
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        pins[index] = (match.group(2), connections)

# First flop whose scan input comes from another scan flop
driver_of = {connections.get("QN", "").strip(): index for index, (name, connections) in pins.items()}
for index, (name, connections) in sorted(pins.items()):
    serial = connections.get("SI", "")
    if serial.strip() in driver_of and driver_of[serial.strip()] != index:
        skipped = driver_of[serial.strip()]
        bypass = pins[skipped][1]["SI"]
        changed = statements[index].replace(f".SI({serial})", f".SI({bypass})", 1)
        if changed == statements[index]:
            sys.exit(f"break_chain: scan input of {name} not rewired")
        statements[index] = changed
        print(f"break_chain: {pins[skipped][0]} bypassed, {name} takes its scan input")
        break
else:
    sys.exit("break_chain: no scan flop feeds another")

open(target, "w").write(";".join(statements))

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spef_unstamp.py  SPEF without the time of its extraction
# ----------------------------------------------------------------------
"""usage: spef_unstamp.py SPEF

Rewrites the *DATE line of the SPEF header in place to a fixed text, so
that two extractions of one layout give the same file. Fails when the
header, the lines before the first *D_NET or *NAME_MAP, holds no *DATE
line or more than one.
"""

import os
import sys

FIXED = b'*DATE "not stamped"\n'
HEADER_END = (b"*NAME_MAP", b"*D_NET", b"*PORTS", b"*POWER_NETS", b"*GROUND_NETS")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    head = []
    with open(path, "rb") as source:
        for line in source:
            if line.startswith(HEADER_END):
                break
            head.append(line)
            if len(head) > 200:
                break
    dates = [index for index, line in enumerate(head) if line.startswith(b"*DATE")]
    if len(dates) != 1:
        sys.exit(f"spef_unstamp: {path}: {len(dates)} *DATE lines in the header, not one")
    index = dates[0]
    if head[index] == FIXED:
        print(f"spef_unstamp: {path}: *DATE already fixed")
        return
    temporary = path + ".unstamped"
    with open(path, "rb") as source, open(temporary, "wb") as target:
        for number, line in enumerate(source):
            target.write(FIXED if number == index else line)
    os.replace(temporary, path)
    print(f"spef_unstamp: {path}: *DATE line {index + 1} fixed")


if __name__ == "__main__":
    main()

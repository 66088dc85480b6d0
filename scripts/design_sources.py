#!/usr/bin/env python3
# ----------------------------------------------------------------------
# design_sources.py  RTL source list from design.json
# ----------------------------------------------------------------------
"""usage: design_sources.py DESIGN_JSON

Prints one word a line: +incdir+DIR, +define+NAME=VALUE, then the files.
"""

import json
import os
import sys


def main():
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    files = design.get("files") or []
    if not files:
        sys.exit("design_sources: design.json lists no files")
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit("design_sources: missing " + ", ".join(missing))
    for folder in design.get("inc") or []:
        print(f"+incdir+{folder}")
    defines = design.get("defines") or {}
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    for define in defines:
        print(f"+define+{define}")
    for path in files:
        print(path)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# same_modes.py  Two sign-off configurations with equal modes
# ----------------------------------------------------------------------
"""usage: same_modes.py BASE OTHER

Passes when OTHER declares the modes of BASE, by name, with the same
constraint files, whose contents are compared too. An early run of OTHER
on a database of BASE then judges the constraints that OTHER signs off.
"""

import hashlib
import sys
import tomllib


def modes(path):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    found = {}
    for mode in config.get("mode", []):
        if "name" not in mode or not mode.get("sdc"):
            sys.exit(f"same_modes: FAIL, a mode of {path} has no name or no sdc")
        found[mode["name"]] = list(mode["sdc"])
    if not found:
        sys.exit(f"same_modes: FAIL, {path} declares no mode")
    return found


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base, other = sys.argv[1:]
    base_modes, other_modes = modes(base), modes(other)
    faults = []
    for name in sorted(set(base_modes) | set(other_modes)):
        first, second = base_modes.get(name), other_modes.get(name)
        if first is None or second is None:
            faults.append(f"mode {name} is declared in only one of them")
        elif first != second and [digest(path) for path in first] != [digest(path) for path in second]:
            faults.append(f"mode {name} reads {', '.join(second)}, not {', '.join(first)}")
    for fault in faults:
        print(f"FAULT {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"same_modes: {verdict}, {other} against {base}, {len(base_modes)} modes, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

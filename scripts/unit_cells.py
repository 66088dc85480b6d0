#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_cells.py  Cell count and area of each unit
# ----------------------------------------------------------------------
"""Counts the cells of a hierarchical gate netlist by unit.

usage: unit_cells.py NETLIST TOP UNIT,UNIT,... LIBERTY...

Each unit is counted with every module below it. Cells of the top and of
modules outside any unit are listed as top level. A module written in
variants (name$1, name__hash) counts as its base name.
"""

import gzip
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def base_name(name):
    name = name.lstrip("\\")
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"__[0-9a-f]{6,}$", "", name)


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                current = match.group(1).lstrip("\\")
                modules[current] = []
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append(match.group(1).lstrip("\\"))
    return modules


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                    cell = None
    return areas


def main():
    netlist, top, units = sys.argv[1], sys.argv[2], sys.argv[3].split(",")
    modules = read_netlist(netlist)
    areas = read_areas(sys.argv[4:])

    totals = {}

    def count(module):
        if module in totals:
            return totals[module]
        cells = {}
        for master in modules[module]:
            if master in modules:
                for cell, number in count(master).items():
                    cells[cell] = cells.get(cell, 0) + number
            else:
                cells[master] = cells.get(master, 0) + 1
        totals[module] = cells
        return cells

    rows = {unit: [0, {}] for unit in units + ["top level"]}

    def visit(module, unit):
        for master in modules[module]:
            if master in modules:
                name = base_name(master)
                if unit is None and name in units:
                    rows[name][0] += 1
                    for cell, number in count(master).items():
                        rows[name][1][cell] = rows[name][1].get(cell, 0) + number
                else:
                    visit(master, unit)
            elif unit is None:
                rows["top level"][1][master] = rows["top level"][1].get(master, 0) + 1

    visit(top, None)

    unknown = sorted({cell for _, cells in rows.values() for cell in cells if cell not in areas})
    if unknown:
        sys.exit("unit_cells: no Liberty area for " + ", ".join(unknown[:10]))

    print(f"{'Unit':<14} {'Inst':>4} {'Cells':>8} {'Flops':>7} {'SLVT':>7} {'Area um2':>10}")
    grand = [0, 0, 0, 0.0]
    for unit, (instances, cells) in rows.items():
        number = sum(cells.values())
        flops = sum(n for cell, n in cells.items() if FLOP.match(cell))
        slvt = sum(n for cell, n in cells.items() if cell.endswith("_SL"))
        area = sum(n * areas[cell] for cell, n in cells.items())
        print(f"{unit:<14} {instances if unit != 'top level' else '':>4} {number:>8} {flops:>7} {slvt:>7} {area:>10.1f}")
        grand = [grand[0] + number, grand[1] + flops, grand[2] + slvt, grand[3] + area]
    print(f"{'Total':<14} {'':>4} {grand[0]:>8} {grand[1]:>7} {grand[2]:>7} {grand[3]:>10.1f}")
    print(f"SLVT share {100.0 * grand[2] / max(grand[0], 1):.1f}% of cells")


if __name__ == "__main__":
    main()

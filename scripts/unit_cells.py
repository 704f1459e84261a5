#!/usr/bin/env python3
"""Cell count and area of a flat netlist by unit, the first level of each instance name."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def cell_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        cell = None
        with open(path) as file:
            for line in file:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def unit_of(name):
    name = name.lstrip("\\")
    if "." not in name:
        return "(top)"
    return name.split(".", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    areas = cell_areas(args.liberty)
    with open(args.netlist) as file:
        text = file.read()
    units = {}
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        if cell not in areas:
            sys.exit(f"{args.netlist}: cell {cell} of {name} is in no Liberty file")
        count, area, macros = units.get(unit_of(name), (0, 0.0, 0))
        if cell.startswith("RM_IHPSG13_"):
            macros += 1
        else:
            count += 1
            area += areas[cell]
        units[unit_of(name)] = (count, area, macros)

    total_count = sum(count for count, _, _ in units.values())
    total_area = sum(area for _, area, _ in units.values())
    print(f"{'unit':<16} {'cells':>8} {'area um2':>12} {'macros':>7}")
    for unit in sorted(units, key=lambda name: (name == "(top)", name)):
        count, area, macros = units[unit]
        print(f"{unit:<16} {count:>8} {area:>12.0f} {macros:>7}")
    print(f"{'total':<16} {total_count:>8} {total_area:>12.0f} {sum(m for _, _, m in units.values()):>7}")


if __name__ == "__main__":
    main()

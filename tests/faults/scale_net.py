#!/usr/bin/env python3
"""Deliberate test damage: the resistors of one net in a SPEF file scaled, as if its wire were detoured."""

import argparse
import sys
from pathlib import Path


def net_id(lines, net):
    in_map = False
    for line in lines:
        fields = line.split()
        if fields[:1] == ["*NAME_MAP"]:
            in_map = True
        elif in_map and len(fields) == 2 and fields[0].startswith("*"):
            if fields[1] == net:
                return fields[0]
        elif in_map and fields:
            break
    return net


def scale(lines, net, factor):
    name = net_id(lines, net)
    inside = False
    section = None
    resistors = 0
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["*D_NET"]:
            inside = len(fields) == 3 and fields[1] == name
            section = None
        elif inside and fields and fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
        elif inside and fields[:1] == ["*END"]:
            break
        elif inside and section == "*RES" and len(fields) == 4:
            fields[3] = f"{float(fields[3]) * factor:.6g}"
            lines[index] = " ".join(fields) + "\n"
            resistors += 1
    return resistors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", type=Path)
    parser.add_argument("net", help="net name as the netlist spells it")
    parser.add_argument("--factor", type=float, required=True, help="factor on every resistor of the net")
    options = parser.parse_args()

    lines = options.spef.read_text().splitlines(keepends=True)
    resistors = scale(lines, options.net, options.factor)
    if not resistors:
        sys.exit(f"{options.spef}: net {options.net} has no resistor")
    options.spef.write_text("".join(lines))
    print(f"{options.net}: {resistors} resistors times {options.factor}")


if __name__ == "__main__":
    main()

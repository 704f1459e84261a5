#!/usr/bin/env python3
"""Parasitics of one corner, from the nominal extraction with every capacitance scaled."""

import argparse
import sys


def scale(source, target, factor):
    section = None
    nets = 0
    capacitors = 0
    for line in source:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*D_NET":
                if len(fields) != 3:
                    raise ValueError(f"unexpected net header: {line.strip()}")
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
                nets += 1
            section = keyword if keyword in ("*CAP", "*RES", "*CONN", "*END") else section
        elif section == "*CAP" and fields:
            if len(fields) not in (3, 4):
                raise ValueError(f"unexpected capacitor: {line.strip()}")
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            capacitors += 1
        target.write(line)
    return nets, capacitors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("nominal")
    parser.add_argument("corner")
    parser.add_argument("--capacitance", type=float, required=True, help="factor on every capacitance")
    args = parser.parse_args()
    with open(args.nominal) as source, open(args.corner, "w") as target:
        nets, capacitors = scale(source, target, args.capacitance)
    if not nets or not capacitors:
        sys.exit(f"{args.nominal}: no extracted net found")
    print(f"{args.corner}: {nets} nets, {capacitors} capacitors times {args.capacitance}")


if __name__ == "__main__":
    main()

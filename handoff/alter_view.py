#!/usr/bin/env python3
"""A hand-off view with one deliberate fault, for the fault runs of the hand-off checks."""

import argparse
import re
import sys

TABLES = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def scale_arc(lines, pin, related, factor):
    """Scales the delay and constraint tables of the pin's timing groups to a related pin. A bus
    name takes every bit."""
    pin_pattern = re.compile(rf'^\s*pin\s*\(\s*"?{re.escape(pin)}(\[\d+\])?"?\s*\)\s*\{{')
    out = []
    inside_pin = False
    depth = 0
    timing = None
    scaled = 0
    for line in lines:
        if not inside_pin and pin_pattern.match(line):
            inside_pin, depth = True, 0
        if inside_pin and timing is None and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            timing = []
        if timing is not None:
            timing.append(line)
        else:
            out.append(line)
        if inside_pin:
            depth += line.count("{") - line.count("}")
        if timing is not None and depth == 1 and line.strip() == "}":
            if any(re.match(rf'^\s*related_pin\s*:\s*"{re.escape(related)}"\s*;', entry) for entry in timing):
                timing, count = scale_tables(timing, factor)
                scaled += count
            out += timing
            timing = None
        if inside_pin and depth == 0:
            inside_pin = False
    return out, scaled


def scale_tables(lines, factor):
    out = []
    table = None
    values = False
    count = 0
    for line in lines:
        opened = re.match(r"^\s*(\w+)\s*\([^)]*\)\s*\{", line)
        if opened:
            table = opened[1]
        elif line.strip() == "}":
            table = None
        if table in TABLES and re.match(r"^\s*values\s*\(", line):
            values = True
            count += 1
        if values:
            line = re.sub(r'"[^"]*"', lambda text: NUMBER.sub(lambda number: f"{float(number[0]) * factor:.6g}",
                                                                text[0]), line)
            values = not line.rstrip().endswith(");")
        out.append(line)
    return out, count


def move_pin(lines, pin, dy):
    """Moves every shape of one pin of a LEF abstract north by dy microns."""
    out = []
    inside = False
    moved = 0
    for line in lines:
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif inside and words[:2] == ["END", pin]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = map(float, words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            line = f"{indent}RECT  {x0:g} {y0 + dy:g} {x1:g} {y1 + dy:g} ;"
            moved += 1
        out.append(line)
    return out, moved


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    faults = parser.add_subparsers(dest="fault", required=True)
    arc = faults.add_parser("arc", help="scale the arcs of a Liberty pin to one related pin")
    arc.add_argument("view")
    arc.add_argument("pin")
    arc.add_argument("--related", required=True)
    arc.add_argument("--factor", type=float, required=True)
    pin = faults.add_parser("pin", help="move a pin of a LEF abstract")
    pin.add_argument("view")
    pin.add_argument("pin")
    pin.add_argument("--dy", type=float, required=True, help="microns north")
    args = parser.parse_args()

    with open(args.view) as file:
        lines = file.read().splitlines()
    if args.fault == "arc":
        lines, count = scale_arc(lines, args.pin, args.related, args.factor)
        what = f"{count} tables of {args.pin} from {args.related} scaled by {args.factor}"
    else:
        lines, count = move_pin(lines, args.pin, args.dy)
        what = f"{count} shapes of {args.pin} moved by {args.dy} um"
    if not count:
        sys.exit(f"alter_view: {args.view}: nothing to alter ({what})")
    with open(args.view, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"alter_view: {args.view}: {what}")


if __name__ == "__main__":
    main()

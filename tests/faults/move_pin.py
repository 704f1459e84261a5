#!/usr/bin/env python3
"""Moves one pin of a DEF by a given offset, in place, as a deliberate test bug."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("pin")
    parser.add_argument("--dx", type=float, default=0.0, help="um")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    options = parser.parse_args()

    path = Path(options.def_file)
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.M | re.S)
    if not units or not pins:
        sys.exit(f"error: {path} has no units or no PINS section")
    scale = int(units.group(1))

    entry = re.compile(rf"^(\s*- {re.escape(options.pin)} \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))",
                       re.M | re.S)
    found = entry.search(text, pins.start(), pins.end())
    if not found:
        sys.exit(f"error: no placed pin {options.pin} in {path}")
    x = int(found.group(2)) + round(options.dx * scale)
    y = int(found.group(3)) + round(options.dy * scale)
    text = text[:found.start()] + f"{found.group(1)}{x} {y}{found.group(4)}" + text[found.end():]
    path.write_text(text)
    print(f"pin {options.pin} moved from {found.group(2)} {found.group(3)} to {x} {y} ({scale} units a um)")


if __name__ == "__main__":
    main()

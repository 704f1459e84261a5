#!/usr/bin/env python3
"""Plants a deliberate test bug in a flat gate-level netlist, in place."""

import argparse
import re
import sys
from pathlib import Path

CLOCK_GATE = "sg13g2_slgcp_1"
BYPASS_BUFFER = "sg13g2_buf_1"


def instances(text):
    """Cell, name, connection text and span of every instance."""
    pattern = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        name = match.group(2)
        yield match.group(1), name[1:] if name.startswith("\\") else name, match.group(3), (match.start(1), match.end())


def pins(connections):
    return dict(re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections))


def bypass(text, units):
    """Every clock gate of the units becomes a buffer from its clock input to its gated clock."""
    pieces = []
    end = 0
    count = 0
    for cell, name, connections, (start, stop) in instances(text):
        if cell != CLOCK_GATE or not name.startswith(tuple(unit + "." for unit in units)):
            continue
        connected = pins(connections)
        pieces.append(text[end:start])
        escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else name
        pieces.append(f"{BYPASS_BUFFER} {escaped} (.A({connected['CLK']}), .X({connected['GCLK']}));")
        end = stop
        count += 1
    if count == 0:
        sys.exit(f"error: no {CLOCK_GATE} under {', '.join(units)}")
    pieces.append(text[end:])
    print(f"{count} clock gates of {', '.join(units)} bypassed")
    return "".join(pieces)


def tie(text, instance, pin, value):
    """One input pin of one instance tied to a constant."""
    for cell, name, connections, (start, stop) in instances(text):
        if name != instance:
            continue
        connected = pins(connections)
        if pin not in connected:
            sys.exit(f"error: {instance} ({cell}) has no pin {pin} connected")
        changed = re.sub(rf"\.{pin}\s*\(\s*{re.escape(connected[pin])}\s*\)", f".{pin}({value})", connections, count=1)
        print(f"{instance} ({cell}) pin {pin} tied to {value}, was {connected[pin].strip()}")
        head = text[start:stop]
        return text[:start] + head.replace(connections, changed, 1) + text[stop:]
    sys.exit(f"error: no instance {instance}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    actions = parser.add_subparsers(dest="action", required=True)
    action = actions.add_parser("bypass", help="replace the clock gates of some units by buffers")
    action.add_argument("--unit", required=True, action="append", help="instance prefix, such as u_estimate")
    action = actions.add_parser("tie", help="tie a pin of an instance to a constant")
    action.add_argument("--instance", required=True)
    action.add_argument("--pin", required=True)
    action.add_argument("--value", required=True, help="such as 1'b1")
    options = parser.parse_args()

    path = Path(options.netlist)
    text = path.read_text()
    if options.action == "bypass":
        text = bypass(text, options.unit)
    else:
        text = tie(text, options.instance, options.pin, options.value)
    path.write_text(text)


if __name__ == "__main__":
    main()

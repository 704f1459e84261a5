#!/usr/bin/env python3
"""Netlist of the four-instance row attock_row, and the agreement of its two ring timings."""

import argparse
import collections
import re
import sys

Pin = collections.namedtuple("Pin", "name direction use shapes")

# Ring pins that abut: each west input and the east output that meets it
RING_PAIRS = {"ring_in_clk": "ring_out_clk", "ring_in_data": "ring_out_data", "ring_in_frame": "ring_out_frame"}

# Slack agreement asked of the two timings of the row, in ns
AGREEMENT = 0.100

# What each mode's timing of the row covers, as named in its messages, with its verbs
SUBJECTS = {"func": ("the ring", "meets", "fails"), "shift": ("the scan ports", "meet", "fail")}


def read_abstract(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = Pin(words[1], None, "SIGNAL", [])
            elif pin is not None and words[0] == "DIRECTION":
                pin = pin._replace(direction=words[1])
            elif pin is not None and words[0] == "USE":
                pin = pin._replace(use=words[1])
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin.shapes.append((layer, *map(float, words[1:5])))
            elif pin is not None and words[0] == "END" and words[1:] == [pin.name]:
                pins[pin.name] = pin
                pin = None
    if macro is None or size is None or not pins:
        raise ValueError(f"{path}: no macro with a size and pins")
    return macro, size, pins


def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def ports_of(pins):
    """Signal ports as {base: (direction, [bits])}, in the abstract's order."""
    ports = {}
    for pin in pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        base, bit = split_bit(pin.name)
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(pin.direction)
        if direction is None:
            raise ValueError(f"pin {pin.name} has direction {pin.direction}")
        entry = ports.setdefault(base, (direction, []))
        if entry[0] != direction:
            raise ValueError(f"bus {base} mixes directions")
        if bit is not None:
            entry[1].append(bit)
    return ports


def abutment_faults(size, pins, ports):
    """Every west ring pin must lie on the west edge, and its east partner on the east edge at
    the same height, width and layer."""
    width = size[0]
    faults = []
    for west, east in RING_PAIRS.items():
        if west not in ports or east not in ports:
            faults.append(f"ring pair {west} and {east} is not in the abstract")
            continue
        bits = ports[west][1] or [None]
        if sorted(ports[east][1]) != sorted(ports[west][1]):
            faults.append(f"{west} and {east} differ in width")
            continue
        for bit in bits:
            suffix = "" if bit is None else f"[{bit}]"
            west_pin, east_pin = pins[west + suffix], pins[east + suffix]
            west_shapes = sorted((layer, y0, y1) for layer, x0, y0, x1, y1 in west_pin.shapes if x0 == 0.0)
            east_shapes = sorted((layer, y0, y1) for layer, x0, y0, x1, y1 in east_pin.shapes if x1 == width)
            if not west_shapes:
                faults.append(f"{west_pin.name} has no shape on the west edge")
            elif not east_shapes:
                faults.append(f"{east_pin.name} has no shape on the east edge")
            elif west_shapes != east_shapes:
                faults.append(f"{west_pin.name} {west_shapes} and {east_pin.name} {east_shapes} do not meet")
    return faults


def declaration(direction, name, bits):
    width = f" [{max(bits)}:{min(bits)}]" if bits else ""
    return f"  {direction}{width} {name};"


def write_row(cell, ports, count, path):
    east_pins = set(RING_PAIRS.values())
    lines = [f"// {count} abutted {cell} instances, west to east, generated from the abstract"]
    names = []
    body = []
    for name in RING_PAIRS:
        names.append(name)
        body.append(declaration(ports[name][0], name, ports[name][1]))
    for name in RING_PAIRS.values():
        names.append(name)
        body.append(declaration(ports[name][0], name, ports[name][1]))
    for index in range(count):
        for name, (direction, bits) in ports.items():
            if name in RING_PAIRS or name in east_pins:
                continue
            names.append(f"{name}_{index}")
            body.append(declaration(direction, f"{name}_{index}", bits))
    for index in range(count - 1):
        for name in RING_PAIRS.values():
            body.append(declaration("wire", f"{name}_{index}", ports[name][1]))
    for index in range(count):
        connections = []
        for name in ports:
            if name in RING_PAIRS:
                net = name if index == 0 else f"{RING_PAIRS[name]}_{index - 1}"
            elif name in east_pins:
                net = name if index == count - 1 else f"{name}_{index}"
            else:
                net = f"{name}_{index}"
            connections.append(f"    .{name}({net})")
        body.append(f"  {cell} u_pic{index} (\n" + ",\n".join(connections) + "\n  );")
    lines.append(f"module attock_row ({', '.join(names)});")
    lines.extend(body)
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def netlist(args):
    cell, size, pins = read_abstract(args.abstract)
    ports = ports_of(pins)
    faults = abutment_faults(size, pins, ports)
    for fault in faults:
        print(f"row: {fault}")
    if faults:
        sys.exit(f"row: {cell} does not abut west to east")
    write_row(cell, ports, args.instances, args.output)
    ring_bits = sum(len(ports[name][1]) or 1 for name in RING_PAIRS)
    print(f"row: {args.instances} instances of {cell} ({size[0]} x {size[1]} um), {ring_bits} ring pins abut, "
          f"row {args.instances * size[0]:.2f} x {size[1]} um")


def read_result(path):
    """Instance count and {(part, check): (slack in ns, endpoint)}; the part 'ring' is the worst of all."""
    instances = None
    figures = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^(\w+) (setup|hold) (\S+) (\S+)\s*$", line)
            if match:
                figures[match[1], match[2]] = (float(match[3]), match[4])
            match = re.match(r"^instances (\d+),", line)
            if match:
                instances = int(match[1])
    if instances is None:
        raise ValueError(f"{path}: no instance count")
    return instances, figures


def row_parts(mode, instances):
    """The parts that each timing of the row must report, the worst of all first."""
    if mode == "shift":
        return ["shift"] + [f"pic{index}_{part}" for index in range(instances)
                            for part in ("scan", "chain7", "controls")]
    return ["ring", "west"] + [f"link{index}to{index + 1}" for index in range(instances - 1)] + ["east"]


def compare(args):
    """Both timings of every part of the row, which must agree within 100 ps and meet setup and hold."""
    parts = row_parts(args.mode, args.instances)
    subject, meets, fails = SUBJECTS[args.mode]
    rows = []
    disagree = []
    missing = []
    failing = []
    for corner in args.corners:
        timings = {}
        for view in ("model", "netlist"):
            instances, timings[view] = read_result(f"{args.results}/{corner}_{view}.txt")
            if instances != args.instances:
                raise ValueError(f"{corner} {view}s: {instances} instances timed, not {args.instances}")
        found = {part for timing in timings.values() for part, _ in timing}
        for part in parts + sorted(found - set(parts)):
            for check in ("setup", "hold"):
                key = (part, check)
                if key not in timings["model"] or key not in timings["netlist"]:
                    rows.append((corner, part, check, "-", "-", "-", "not timed in both"))
                    missing.append(f"{corner} {part} {check}")
                    continue
                model, routed = timings["model"][key], timings["netlist"][key]
                difference = model[0] - routed[0]
                verdict = []
                if abs(difference) > AGREEMENT:
                    verdict.append("over 100 ps")
                    disagree.append(f"{corner} {part} {check}")
                negative = min(model[0], routed[0]) < 0
                if negative:
                    verdict.append(f"fails {check}")
                if negative and part != parts[0]:
                    failing.append(f"{check} at {part} ({corner}): models {model[0]:.3f} ns at {model[1]}, "
                                   f"netlists {routed[0]:.3f} ns at {routed[1]}")
                rows.append((corner, part, check, f"{model[0]:.3f}", f"{routed[0]:.3f}",
                             f"{1000 * difference:+.0f}", ", ".join(verdict) or "ok"))
    header = ("corner", "part", "check", "models ns", "netlists ns", "difference ps", "")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    if missing:
        print(f"row: not timed in both views: {', '.join(missing)}")
    if disagree:
        print(f"row: the models and the netlists disagree on {subject} by more than 100 ps: {', '.join(disagree)}")
    for fault in failing:
        print(f"row: {subject} {fails} {fault}")
    if missing or disagree or failing:
        sys.exit(1)
    print(f"row: models and netlists agree within 100 ps, and {subject} {meets} setup and hold, at every corner")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("netlist", help="write the row's Verilog netlist")
    build.add_argument("abstract", help="the block's LEF abstract")
    build.add_argument("output")
    build.add_argument("--instances", type=int, default=4)
    check = commands.add_parser("compare", help="compare the two timings of the row and their slacks")
    check.add_argument("results", help="folder of CORNER_model.txt and CORNER_netlist.txt")
    check.add_argument("corners", nargs="+")
    check.add_argument("--instances", type=int, default=4)
    check.add_argument("--mode", choices=sorted(SUBJECTS), default="func",
                       help="func for the ring, shift for the scan ports")
    args = parser.parse_args()
    try:
        {"netlist": netlist, "compare": compare}[args.command](args)
    except (OSError, ValueError) as error:
        sys.exit(f"row: {error}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Port timing of a Liberty model of attock_pic against the routed netlist with parasitics."""

import argparse
import pathlib
import re
import subprocess
import sys

LIMIT_NS = 0.100

# Operating points (input slew in ns, output load in pF): a light one, and the block's budget load
# behind a slow edge.
POINTS = ((0.05, 0.005), (0.25, 0.020))

# timing_type of the model and the measurement it stands for
CHECK_ARCS = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "recovery_rising": ("recovery", "rise"), "recovery_falling": ("recovery", "fall"),
    "removal_rising": ("removal", "rise"), "removal_falling": ("removal", "fall"),
}
LAUNCH_ARCS = {"rising_edge": ("rise",), "falling_edge": ("fall",), "combinational": ("rise", "fall")}
# Constraint groups that describe the clock pins alone
CLOCK_PIN_ARCS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}

# SDC commands kept for the measurement: clocks, derates, case analysis and exceptions. Port
# delays, loads, slews and margins are set by the measurement itself. A model's setup and hold
# arcs carry the derates of the constraints it was written from and its delay arcs are nominal,
# so with the same derates in both sessions every figure compares like for like.
KEPT_COMMANDS = {"create_clock", "set_propagated_clock", "set_timing_derate", "set_case_analysis",
                 "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_disable_timing"}

# The model states recovery and removal at the reset pins as setup and hold.
ROLES = {"recovery": "setup", "removal": "hold"}


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]!]+|[(){};:,]', text)


def parse_liberty(text):
    """Groups as (name, arguments, attributes, children); attributes as {name: [values]}."""
    tokens = liberty_tokens(text)
    position = 0

    def group():
        nonlocal position
        name = tokens[position]
        position += 2
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == ";":
            position += 1
            return None, name, arguments
        if tokens[position] != "{":
            raise ValueError(f"Liberty: '{{' expected after {name}")
        position += 1
        attributes = {}
        children = []
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                key = tokens[position]
                position += 2
                values = []
                while tokens[position] != ";":
                    values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                attributes.setdefault(key, []).append(" ".join(values))
            elif tokens[position + 1] == "(":
                child, key, arguments_of = group()
                if child is None:
                    attributes.setdefault(key, []).append(",".join(arguments_of))
                else:
                    children.append(child)
            else:
                raise ValueError(f"Liberty: unexpected '{tokens[position]}'")
        position += 1
        return (name, arguments, attributes, children), name, arguments

    library, _, _ = group()
    return library


def model_pins(library):
    """The one cell of a model: its name, {pin: direction} and [(pin, related pin, timing_type)]."""
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"the model holds {len(cells)} cells, not one")
    cell = cells[0]
    pins = {}
    arcs = []

    def visit(group, bus_direction=None):
        name, arguments, attributes, children = group
        if name == "bus":
            for child in children:
                visit(child, attributes.get("direction", [None])[0])
            return
        if name != "pin":
            return
        for pin in arguments:
            direction = attributes.get("direction", [bus_direction])[0]
            if direction not in ("input", "output"):
                raise ValueError(f"pin {pin} has direction {direction}")
            pins[pin] = direction
            for timing in (child for child in children if child[0] == "timing"):
                kind = timing[2].get("timing_type", ["combinational"])[0]
                for related in timing[2].get("related_pin", [""])[0].split():
                    arcs.append((pin, related, kind))

    for child in cell[3]:
        visit(child)
    return cell[1][0], pins, arcs


def sdc_commands(text):
    text = re.sub(r"\\\n", " ", text)
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def measurement_constraints(sdc_text):
    """The kept commands, the clock on each clock port, and the ports under case analysis."""
    kept = []
    clocks = {}
    constant = []
    for command in sdc_commands(sdc_text):
        word = command.split()[0]
        if word not in KEPT_COMMANDS:
            continue
        # A bound on a port path stands in place of its check, while the model states the check
        # itself, so such bounds stay out.
        if word in ("set_max_delay", "set_min_delay") and "get_ports" in command:
            continue
        if word == "create_clock":
            name = re.search(r"-name\s+(\S+)", command)
            port = re.search(r"get_ports\s+\{?([^}\]]+)\}?\]", command)
            if not name or not port:
                raise ValueError(f"cannot read the clock of: {command}")
            clocks[port[1].strip()] = name[1]
        # Generated clocks stay out: the forwarded clock is measured as the data at its port.
        if word == "set_propagated_clock":
            named = re.search(r"get_clocks\s+\{?([^}\]]+)\}?\]", command)
            if named and named[1].strip() not in clocks.values():
                continue
        if word == "set_case_analysis":
            port = re.search(r"get_ports\s+\{?([^}\]]+)\}?\]", command)
            if port:
                constant.append(port[1].strip())
        kept.append(command)
    if not clocks:
        raise ValueError("the constraints define no clock")
    return kept, clocks, constant


def bus_ports(pins):
    ports = {}
    for pin, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, bit = (match[1], int(match[2])) if match else (pin, None)
        entry = ports.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    return ports


def wrapper(cell, pins):
    ports = bus_ports(pins)
    lines = [f"module {cell}_model ({', '.join(ports)});"]
    for base, (direction, bits) in ports.items():
        width = f" [{max(bits)}:{min(bits)}]" if bits else ""
        lines.append(f"  {direction}{width} {base};")
    connections = ",\n".join(f"    .{base}({base})" for base in ports)
    lines += [f"  {cell} u_model (\n{connections}\n  );", "endmodule"]
    return "\n".join(lines) + "\n"


# Both sessions time the same ports under the same constraints, so the difference of two slacks is
# the error of the model's setup or hold arc, and the difference of two arrivals that of its
# clock-to-output or combinational arc.
def session_script(libraries, netlist, top, parasitics, constraints, result, clocks, skip):
    here = pathlib.Path(__file__).resolve().parent
    lines = [f"read_liberty {library}" for library in libraries]
    lines += [f"read_verilog {netlist}", f"link_design {top}"]
    if parasitics:
        lines.append(f"read_spef {parasitics}")
    lines += [f"read_sdc {constraints}", f"source {here / 'port_timing.tcl'}",
              f"set file [open {result} w]"]
    for slew, load in POINTS:
        lines += [f"set_input_transition {slew} [all_inputs]", f"set_load {load} [all_outputs]",
                  f'puts $file "point {slew} {load}"',
                  f"port_timing $file {{{' '.join(clocks)}}} {{{' '.join(skip)}}}"]
    lines += ['puts $file "end"', "close $file"]
    return "\n".join(lines) + "\n"


def run_session(work, name, script):
    path = work / f"{name}.tcl"
    path.write_text(script)
    log = work / f"{name}.log"
    with open(log, "w") as output:
        status = subprocess.run(["sta", "-no_splash", "-exit", str(path)], stdout=output,
                                stderr=subprocess.STDOUT).returncode
    result = work / f"{name}.txt"
    text = result.read_text() if result.exists() else ""
    if status != 0 or not text.rstrip().endswith("end"):
        tail = "\n".join(f"  {line}" for line in log.read_text(errors="replace").splitlines()[-20:])
        raise RuntimeError(f"the {name} session did not finish (exit {status}); last lines of {log}:\n{tail}")
    errors = [line for line in log.read_text().splitlines()
              if line.startswith("Error") or line.startswith("Warning") and "measure.sdc" in line]
    if errors:
        raise RuntimeError(f"the {name} session reported: {errors[0]}")
    return text


def read_timing(text):
    """{(point, port, kind, clock, edge, transition, side): ns}, the worst where keys meet."""
    figures = {}
    point = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "point":
            point = (float(words[1]), float(words[2]))
        elif words[0] == "input":
            _, port, role, clock, edge, transition, side, slack = words
            key = (point, port, ROLES.get(role, role), clock, edge, transition, side)
            value = float(slack) * 1e9
            figures[key] = min(value, figures.get(key, value))
        elif words[0] == "output":
            _, port, clock, edge, transition, side, arrival = words
            key = (point, port, side, clock, edge, transition, side)
            value = float(arrival) * 1e9
            pick = max if side == "max" else min
            figures[key] = pick(value, figures.get(key, value))
    return figures


def expected_keys(arcs, pins, clocks):
    """The measurements that each arc of the model must show, by (port, kind, clock, edge)."""
    expected = {}
    for pin, related, kind in arcs:
        if kind in CLOCK_PIN_ARCS:
            continue
        clock = clocks.get(related)
        if clock is None:
            raise ValueError(f"arc {related} -> {pin} ({kind}) is related to no clock port")
        if kind in CHECK_ARCS:
            role, edge = CHECK_ARCS[kind]
            expected.setdefault((pin, ROLES.get(role, role), clock, edge), kind)
        elif kind in LAUNCH_ARCS and pins.get(pin) == "output":
            for edge in LAUNCH_ARCS[kind]:
                for side in ("max", "min"):
                    expected.setdefault((pin, side, clock, edge), kind)
        else:
            raise ValueError(f"arc {related} -> {pin} has a timing_type ({kind}) that is not compared")
    return expected


def compare(model, netlist, expected, limit):
    faults = []
    rows = []
    for key in sorted(set(model) | set(netlist), key=str):
        point, port, kind, clock, edge, transition, side = key
        label = f"{port} {kind} {clock} {edge}-edge {transition} at {point[0]} ns, {point[1]} pF"
        if key not in model:
            faults.append(f"missing in the model: {label} ({netlist[key]:.3f} ns in the netlist)")
        elif key not in netlist:
            faults.append(f"missing in the netlist: {label} ({model[key]:.3f} ns in the model)")
        else:
            difference = model[key] - netlist[key]
            rows.append((abs(difference), difference, label, model[key], netlist[key]))
            if abs(difference) > limit:
                faults.append(f"{label}: model {model[key]:.3f} ns, netlist {netlist[key]:.3f} ns, "
                              f"{1000 * difference:+.0f} ps")
    seen = {key[1:5] for key in model}
    for (pin, kind, clock, edge), timing_type in sorted(expected.items()):
        if (pin, kind, clock, edge) not in seen:
            faults.append(f"the model's {timing_type} arc at {pin} from {clock} shows no figure")
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True, help="Liberty model of the block")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--parasitics", required=True, help="SPEF of the corner")
    parser.add_argument("--constraints", required=True, help="the block's SDC")
    parser.add_argument("--liberty", action="append", required=True, help="cell and macro Liberty of the corner")
    parser.add_argument("--work", required=True, help="folder for the sessions and the report")
    parser.add_argument("--limit", type=float, default=LIMIT_NS, help="largest difference in ns")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        cell, pins, arcs = model_pins(parse_liberty(pathlib.Path(args.model).read_text()))
        kept, clocks, constant = measurement_constraints(pathlib.Path(args.constraints).read_text())
        expected = expected_keys(arcs, pins, clocks)
        (work / "measure.sdc").write_text("\n".join(kept) + "\n")
        (work / "model_wrapper.v").write_text(wrapper(cell, pins))
        clock_names = sorted(set(clocks.values()))
        skip = sorted(set(constant) | set(clocks))
        model_text = run_session(work, "model", session_script(
            [pathlib.Path(args.model).resolve()], (work / "model_wrapper.v").resolve(), f"{cell}_model", None,
            (work / "measure.sdc").resolve(), (work / "model.txt").resolve(), clock_names, skip))
        netlist_text = run_session(work, "netlist", session_script(
            [pathlib.Path(library).resolve() for library in args.liberty], pathlib.Path(args.netlist).resolve(),
            cell, pathlib.Path(args.parasitics).resolve(), (work / "measure.sdc").resolve(),
            (work / "netlist.txt").resolve(), clock_names, skip))
        rows, faults = compare(read_timing(model_text), read_timing(netlist_text), expected, args.limit)
    except (OSError, ValueError, RuntimeError, IndexError) as error:
        sys.exit(f"models: {args.corner}: cannot compare: {error}")

    rows.sort(reverse=True)
    report = work / "report.txt"
    with open(report, "w") as file:
        file.write(f"{args.model} against {args.netlist} with {args.parasitics}\n")
        file.write(f"{len(arcs)} arcs in the model, {len(rows)} figures compared, limit {1000 * args.limit:.0f} ps\n\n")
        for fault in faults:
            file.write(f"FAULT {fault}\n")
        file.write("\ndifference ps  model ns  netlist ns  figure\n")
        for _, difference, label, model_value, netlist_value in rows:
            file.write(f"{1000 * difference:+13.0f}  {model_value:8.3f}  {netlist_value:10.3f}  {label}\n")

    if not rows:
        sys.exit(f"models: {args.corner}: no figure could be compared; see {report}")
    worst = rows[0]
    print(f"models: {args.corner}: {len(rows)} figures of {len(arcs)} arcs, worst difference "
          f"{1000 * worst[1]:+.0f} ps ({worst[2]})")
    for fault in faults[:20]:
        print(f"models: {args.corner}: {fault}")
    if len(faults) > 20:
        print(f"models: {args.corner}: {len(faults) - 20} more in {report}")
    if faults:
        print(f"models: {args.corner}: FAIL, {len(faults)} faults")
        sys.exit(1)
    print(f"models: {args.corner}: PASS, every figure within {1000 * args.limit:.0f} ps")


if __name__ == "__main__":
    main()

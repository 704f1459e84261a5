#!/usr/bin/env python3
"""Share of flip-flops in a gate-level netlist whose clock passes through an integrated clock gate."""

import argparse
import collections
import re
import sys


class CheckError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|\\\n|\n|[(){}:;,]|[^\s(){}:;,"]+')


def strict_tokens(pattern, text, path):
    """Tokens of text, failing on any character that no token takes."""
    tokens = []
    end = 0
    for match in pattern.finditer(text):
        if text[end:match.start()].strip():
            line = text.count("\n", 0, end) + 1
            raise CheckError(f"{path}, line {line}: cannot read '{text[end:match.start()].strip()[:40]}'")
        tokens.append(match.group(0))
        end = match.end()
    if text[end:].strip():
        line = text.count("\n", 0, end) + 1
        raise CheckError(f"{path}: cannot read the text after line {line}")
    return tokens


def liberty_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return [token for token in strict_tokens(LIBERTY_TOKEN, text, path) if token != "\\\n"]


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1].replace("\\\n", "").strip()
    return token


def parse_liberty(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            tokens = liberty_tokens(handle.read(), path)
    except OSError as error:
        raise CheckError(f"cannot read Liberty {path}: {error}")

    position = 0

    def skip_newlines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def statement_list(parent):
        nonlocal position
        while True:
            skip_newlines()
            if position >= len(tokens):
                if parent is root:
                    return
                raise CheckError(f"{path}: group {parent.kind} is not closed")
            token = tokens[position]
            if token == "}":
                if parent is root:
                    raise CheckError(f"{path}: unmatched closing brace")
                position += 1
                return
            name = token
            position += 1
            skip_newlines()
            if position >= len(tokens):
                raise CheckError(f"{path}: statement {name} cut short")
            if tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                    value.append(unquote(tokens[position]))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                parent.attrs[name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                args = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        args.append(unquote(tokens[position]))
                    position += 1
                position += 1
                skip_newlines()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group = Group(name, args)
                    statement_list(group)
                    parent.groups.append(group)
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise CheckError(f"{path}: cannot parse the statement that starts with {name}")

    root = Group("file", [])
    statement_list(root)
    return root.groups


SIMPLE_PIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")


def clock_pin(expression, cell_name):
    """Pin name of a clocked_on or enable expression such as CLK, !CLK or CLK'."""
    pin = expression.strip().strip("()").lstrip("!").rstrip("'").strip("()")
    if not SIMPLE_PIN.match(pin):
        raise CheckError(f"cell {cell_name}: clock expression '{expression}' names more than one pin")
    return pin


BUFFER_FUNCTION = re.compile(r"^\(?\s*([A-Za-z_][A-Za-z0-9_]*)\s*\)?$")
INVERTER_FUNCTION = re.compile(r"^!\s*\(?\s*([A-Za-z_][A-Za-z0-9_]*)\s*\)?$|^\(?\s*([A-Za-z_][A-Za-z0-9_]*)\s*\)?'$")


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.directions = {}
        self.clock = None
        self.gate_in = None
        self.gate_out = None
        self.buffer_in = None


def load_cells(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path):
            if library.kind != "library":
                continue
            for group in library.children("cell"):
                cell = describe_cell(group)
                cells[cell.name] = cell
    if not cells:
        raise CheckError("no cells found in the Liberty files")
    return cells


def describe_cell(group):
    cell = Cell(group.args[0])
    pins = {}
    for pin in group.children("pin"):
        pins[pin.args[0]] = pin
    for bus in group.children("bus") + group.children("bundle"):
        pins[bus.args[0]] = bus
    for name, pin in pins.items():
        cell.directions[name] = pin.attrs.get("direction", "")
    for supply in group.children("pg_pin"):
        cell.directions[supply.args[0]] = "supply"

    if "clock_gating_integrated_cell" in group.attrs:
        cell.kind = "gate"
        for name, pin in pins.items():
            if pin.attrs.get("clock_gate_clock_pin") == "true":
                cell.gate_in = name
            if pin.attrs.get("clock_gate_out_pin") == "true":
                cell.gate_out = name
        if cell.gate_in is None or cell.gate_out is None:
            raise CheckError(f"clock gate {cell.name} lacks its clock or output pin in the Liberty")
        return cell

    if group.children("ff_bank") or group.children("latch_bank"):
        raise CheckError(f"cell {cell.name} is a multi-bit register, which this check does not count")
    flops = group.children("ff")
    latches = group.children("latch")
    if flops:
        cell.kind = "flop"
        cell.clock = clock_pin(flops[0].attrs.get("clocked_on", ""), cell.name)
        return cell
    if latches:
        cell.kind = "latch"
        cell.clock = clock_pin(latches[0].attrs.get("enable", ""), cell.name)
        return cell
    if group.children("memory") or group.children("statetable"):
        cell.kind = "storage"
        return cell

    inputs = [name for name, direction in cell.directions.items() if direction == "input"]
    outputs = [name for name, direction in cell.directions.items() if direction == "output"]
    if not inputs and len(outputs) == 1 and pins[outputs[0]].attrs.get("function", "").strip() in ("0", "1"):
        cell.kind = "tie"
        return cell
    if len(inputs) == 1 and len(outputs) == 1:
        function = pins[outputs[0]].attrs.get("function", "").strip()
        buffer = BUFFER_FUNCTION.match(function)
        inverter = INVERTER_FUNCTION.match(function)
        if buffer and buffer.group(1) == inputs[0]:
            cell.kind = "buffer"
        elif inverter and inputs[0] in inverter.groups():
            cell.kind = "inverter"
        if cell.kind != "logic":
            cell.buffer_in = inputs[0]
    return cell


# gate-level Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{},;.:=#]")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"}


def verilog_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`timescale[^\n]*", " ", text, flags=re.M)
    return [token[1:] if token.startswith("\\") else token for token in strict_tokens(VERILOG_TOKEN, text, path)]


def constant_bits(token):
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == 10:
        bits = format(int(digits), "b")
    else:
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        bits = "".join(
            digit * per_digit if digit in "xz?" else format(int(digit, base), f"0{per_digit}b") for digit in digits)
    bits = bits.rjust(width, "0")[-width:]
    return [("const", bit) for bit in bits]


class Netlist:
    def __init__(self):
        self.module = None
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.aliases = {}


def parse_netlist(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            tokens = verilog_tokens(handle.read(), path)
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")

    netlist = Netlist()
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise CheckError(f"{path}: expected '{token}', found '{found}' (token {position})")
        position += 1

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: unexpected end of file")
        position += 1
        return tokens[position - 1]

    def bus_range():
        msb = int(take())
        expect(":")
        lsb = int(take())
        expect("]")
        return msb, lsb

    def declaration(kind):
        nonlocal position
        span = None
        while tokens[position] in ("wire", "reg", "signed"):
            position += 1
        if tokens[position] == "[":
            position += 1
            span = bus_range()
        while True:
            name = take()
            netlist.widths[name] = span
            if kind == "input":
                netlist.inputs.add(name)
            elif kind == "output":
                netlist.outputs.add(name)
            separator = take()
            if separator == ";":
                return
            if separator != ",":
                raise CheckError(f"{path}: unexpected '{separator}' in the declaration of {name}")

    def bits_of(name, span):
        if span is None:
            return [("net", name)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [("net", f"{name}[{index}]") for index in range(msb, lsb + step, step)]

    def expression():
        nonlocal position
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression())
                separator = take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"{path}: unexpected '{separator}' in a concatenation")
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits(f"32'd{token}")
        name = token
        if position < len(tokens) and tokens[position] == "[":
            position += 1
            first = int(take())
            if tokens[position] == ":":
                position += 1
                last = int(take())
                expect("]")
                return bits_of(name, (first, last))
            expect("]")
            return [("net", f"{name}[{first}]")]
        return bits_of(name, netlist.widths.get(name))

    def instance(cell_type):
        nonlocal position
        if tokens[position] == "#":
            depth = 0
            while True:
                token = take()
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
        name = take()
        expect("(")
        connections = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise CheckError(f"{path}: instance {name} connects by position, which this check does not read")
            position += 1
            pin = take()
            expect("(")
            connections[pin] = [] if tokens[position] == ")" else expression()
            expect(")")
        expect(")")
        expect(";")
        netlist.instances.append((cell_type, name, connections))

    modules = 0
    while position < len(tokens):
        token = take()
        if token != "module":
            raise CheckError(f"{path}: expected a module, found '{token}'")
        modules += 1
        if modules > 1:
            raise CheckError(f"{path}: holds more than one module; the check reads flat netlists only")
        netlist.module = take()
        if tokens[position] == "(":
            depth = 0
            while True:
                token = take()
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
        expect(";")
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in DECLARATIONS:
                declaration(token)
            elif token == "assign":
                target = expression()
                expect("=")
                source = expression()
                expect(";")
                if len(target) != len(source):
                    raise CheckError(f"{path}: assign of {len(source)} bits to {len(target)}")
                for left, right in zip(target, source):
                    if left[0] != "net":
                        raise CheckError(f"{path}: assign to a constant")
                    netlist.aliases[left[1]] = right
            else:
                instance(token)
    if netlist.module is None:
        raise CheckError(f"{path}: no module found")
    return netlist


# clock tracing

def unit_of(instance):
    head = re.split(r"[./]", instance, maxsplit=1)
    return head[0] if len(head) > 1 else "(top level)"


def trace_clocks(netlist, cells, roots, spare_prefix=None):
    drivers = {}
    for cell_type, name, connections in netlist.instances:
        cell = cells.get(cell_type)
        if cell is None:
            raise CheckError(f"instance {name} is of cell {cell_type}, which no Liberty file describes")
        for pin, bits in connections.items():
            direction = cell.directions.get(pin)
            if direction is None:
                raise CheckError(f"instance {name} connects pin {pin}, which cell {cell_type} does not have")
            if direction != "output":
                continue
            for bit in bits:
                if bit[0] != "net":
                    continue
                if bit[1] in drivers:
                    raise CheckError(f"net {bit[1]} has more than one driver")
                drivers[bit[1]] = (cell, name, connections, pin)

    def driver_input(connections, pin, instance):
        bits = connections.get(pin, [])
        if len(bits) != 1:
            raise CheckError(f"pin {pin} of {instance} is not connected to one net")
        return bits[0]

    # A spare flop's clock is tied, to a constant or to a tie cell, until a change puts it to use.
    def tied(bit):
        if bit[0] == "const":
            return True
        driver = drivers.get(bit[1])
        return driver is not None and driver[0].kind == "tie"

    # Each net is memoized with its root and whether a clock gate lies between it and the root.
    memo = {}

    def trace(bit, flop):
        path = []
        seen = set()
        while True:
            if bit[0] == "const":
                raise CheckError(f"clock of {flop} is tied to constant {bit[1]}")
            net = bit[1]
            if net in memo:
                root, gated = memo[net]
                break
            if net in seen:
                raise CheckError(f"clock of {flop} runs through a loop at net {net}")
            seen.add(net)
            if net in netlist.aliases:
                path.append((net, False))
                bit = netlist.aliases[net]
                continue
            if net in netlist.inputs:
                if net not in roots:
                    raise CheckError(f"clock of {flop} comes from input {net}, which is not a clock port")
                path.append((net, False))
                root, gated = net, False
                break
            if net not in drivers:
                raise CheckError(f"clock of {flop} reaches net {net}, which nothing drives")
            cell, instance, connections, pin = drivers[net]
            if cell.kind == "gate" and pin == cell.gate_out:
                path.append((net, True))
                bit = driver_input(connections, cell.gate_in, instance)
            elif cell.kind in ("buffer", "inverter"):
                path.append((net, False))
                bit = driver_input(connections, cell.buffer_in, instance)
            else:
                raise CheckError(f"clock of {flop} passes through {instance} ({cell.name}, pin {pin}), which is "
                                 "neither a buffer, an inverter nor a clock gate")
        for net, gate_output in reversed(path):
            gated = gated or gate_output
            memo[net] = (root, gated)
        return root, gated

    flops = []
    for cell_type, name, connections in netlist.instances:
        cell = cells[cell_type]
        if cell.kind not in ("flop", "latch"):
            continue
        bits = connections.get(cell.clock, [])
        if len(bits) != 1:
            raise CheckError(f"clock pin {cell.clock} of {name} is not connected to one net")
        if spare_prefix and name.startswith(spare_prefix) and tied(bits[0]):
            flops.append((name, cell.kind, "a tie (spares)", False))
            continue
        root, gated = trace(bits[0], name)
        flops.append((name, cell.kind, root, gated))
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of the cells and macros")
    parser.add_argument("--clock", action="append", required=True, help="clock input port")
    parser.add_argument("--limit", type=float, required=True, help="least share of gated flops, in percent")
    parser.add_argument("--spare-prefix", help="name prefix of spare flops, whose tied clocks count as ungated")
    options = parser.parse_args()

    try:
        cells = load_cells(options.liberty)
        netlist = parse_netlist(options.netlist)
        missing = [clock for clock in options.clock if clock not in netlist.inputs]
        if missing:
            raise CheckError(f"clock ports {', '.join(missing)} are not inputs of {netlist.module}")
        flops = trace_clocks(netlist, cells, set(options.clock), options.spare_prefix)
    except (CheckError, ValueError, IndexError, KeyError) as error:
        print(f"error: {error}")
        print("CHECK gated-flops FAIL could not be measured")
        return 1

    if not flops:
        print(f"error: no flops found in {options.netlist}")
        print("CHECK gated-flops FAIL could not be measured")
        return 1

    total = len(flops)
    gated = sum(1 for flop in flops if flop[3])
    share = 100.0 * gated / total
    latches = sum(1 for flop in flops if flop[1] == "latch")

    by_root = collections.Counter(flop[2] for flop in flops)
    print(f"netlist {options.netlist} ({netlist.module})")
    print(f"flops {total} ({', '.join(f'{count} on {root}' for root, count in sorted(by_root.items()))})"
          + (f", {latches} of them latches" if latches else ""))
    print(f"gated {gated}")
    print(f"share {share:.1f}%")

    ungated = collections.Counter((unit_of(flop[0]), flop[2]) for flop in flops if not flop[3])
    if ungated:
        print("ungated flops by unit:")
        for (unit, root), count in sorted(ungated.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {unit:<16} {count:>6}  on {root}")

    verdict = "PASS" if share >= options.limit else "FAIL"
    print(f"CHECK gated-flops {verdict} {share:.1f}% (limit {options.limit:g}%), {gated} of {total} flops behind a clock gate")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Workload power of a routed netlist by unit and group, and its clock tree by level, from sign-off's power run."""

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

import gated_flops
from gated_flops import CheckError, parse_liberty, parse_netlist

GROUPS = ("clock", "register", "combinational", "macro")
GROUP_LABELS = {"clock": "clock tree", "register": "registers", "combinational": "combinational", "macro": "macros"}
SIGNOFF_FIGURES = {"clock": "clock_power_mw", "register": "sequential_power_mw",
                   "combinational": "combinational_power_mw", "macro": "macro_power_mw"}
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACRO_PREFIX = "RM_IHPSG13"

# Our group totals must come within this share of sign-off's own figures.
TOLERANCE = 0.005

LANES = [f"u_lane[{index}]" for index in range(5)]
SUM_PORTS = [f"u_sum[{index}]" for index in range(4)]
UNITS = LANES + ["u_lane_sum"] + SUM_PORTS + ["u_estimate", "u_seek", "u_capture", "u_cancel", "u_regs", "u_ring",
                                              "u_clock", "u_pass"]
REST = ["top level", "clock tree", "port buffers", "hold buffers", "timing repair", "tie cells", "antenna diodes",
        "fill cells", "spare cells"]
SUBTOTALS = {"lanes": LANES, "sum ports": SUM_PORTS}
ROW_ORDER = LANES + ["lanes"] + ["u_lane_sum"] + SUM_PORTS + ["sum ports"] + UNITS[10:] + REST

# Cells that the flow adds at the top level, by the names its stages give them. Timing repair also
# clones and remaps gates of the units, and those stay with the repair rather than the unit.
TOP_LEVEL_NAMES = [
    (re.compile(r"_\d+_"), "top level"),
    (re.compile(r"hold\d+"), "hold buffers"),
    (re.compile(r"(input|output)\d+|scan_(in|out)\d+_buffer"), "port buffers"),
    (re.compile(r"(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d+|remap\d+|clone_\d+_\S+"),
     "timing repair"),
    (re.compile(r"spare_\d+_\w+"), "spare cells"),
]

CHECK_TIMING = re.compile(r"setup|hold|recovery|removal|min_pulse_width|minimum_period|skew|nochange|non_seq")


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.directions = {}
        self.clocks = set()
        self.gate_in = None
        self.gate_out = None
        self.arcs = {}

    def pins(self, direction):
        return [pin for pin, side in self.directions.items() if side == direction]


# The gated-flop check's classification of gates, registers, buffers and inverters serves here too,
# and this report adds the macros, each output's arcs and the physical cells.
def describe_cell(group):
    base = gated_flops.describe_cell(group)
    cell = Cell(base.name)
    cell.directions = {pin: side for pin, side in base.directions.items() if side != "supply"}
    pins = {}
    for kind in ("pin", "bus", "bundle"):
        for pin in group.children(kind):
            pins[pin.args[0]] = pin
    inputs = cell.pins("input")
    outputs = cell.pins("output")

    for name in outputs:
        related = set()
        timings = pins[name].children("timing")
        for timing in timings:
            if CHECK_TIMING.search(timing.attrs.get("timing_type", "")):
                continue
            related.update(timing.attrs.get("related_pin", "").split())
        cell.arcs[name] = related if timings else set(inputs)

    if cell.name.startswith(MACRO_PREFIX):
        cell.kind = "macro"
        cell.clocks = {name for name, pin in pins.items() if pin.attrs.get("clock") == "true"}
        if not cell.clocks:
            raise CheckError(f"macro {cell.name} has no clock pin in its Liberty")
    elif base.kind in ("gate", "flop", "latch", "buffer", "inverter"):
        cell.kind = base.kind
        cell.gate_in, cell.gate_out = base.gate_in, base.gate_out
        cell.clocks = {base.clock} if base.clock else set()
    elif not outputs:
        cell.kind = "antenna" if inputs else "fill"
    elif not inputs and all(pins[name].attrs.get("function", "").strip() in ("0", "1") for name in outputs):
        cell.kind = "tie"
    return cell


def load_cells(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"Liberty file {path} is missing")
        for library in parse_liberty(path):
            if library.kind != "library":
                continue
            for group in library.children("cell"):
                cell = describe_cell(group)
                cells.setdefault(cell.name, cell)
    if not cells:
        raise CheckError("no cells found in the Liberty files")
    return cells


# sign-off's power run

def read_report(folder, period, clock):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except FileNotFoundError:
        raise CheckError(f"{path} is missing") from None
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is no JSON: {error}") from None

    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise CheckError(f"{path} holds no power check")
    if power.get("status") != "pass":
        raise CheckError(f"{path}: the power check did not pass ({power.get('status')})")

    figures = report.get("figures", {})
    wanted = ["power_mw"] + list(SIGNOFF_FIGURES.values())
    for key in wanted:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise CheckError(f"{path} has no figure {key}")

    # The energy a cycle is only right at the period that the workload ran at.
    item = next((item for item in power.get("items", []) if item.get("name") == f"period/{clock}"), None)
    found = re.search(rf"runs {re.escape(clock)} at ([0-9.]+) ns", item.get("text", "")) if item else None
    if not found:
        raise CheckError(f"{path} does not say at which period the workload ran {clock}")
    if not math.isclose(float(found.group(1)), period, rel_tol=1e-4):
        raise CheckError(f"{path}: the workload ran {clock} at {found.group(1)} ns, not at the {period} ns given")
    return {key: float(figures[key]) for key in wanted}


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    try:
        lines = path.read_text().split("\n")
    except FileNotFoundError:
        raise CheckError(f"{path} is missing") from None
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise CheckError(f"{path} does not end with a newline, so its last line may be cut short")
    if not lines or lines[0].split("\t") != TSV_HEADER:
        raise CheckError(f"{path}: the first line is not the header {' '.join(TSV_HEADER)}")

    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise CheckError(f"{path}, line {number}: cannot read '{line[:80]}'") from None
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
            raise CheckError(f"{path}, line {number}: the parts of {fields[0]} do not add up to its total")
        if fields[0] in instances:
            raise CheckError(f"{path}, line {number}: instance {fields[0]} is listed twice")
        instances[fields[0]] = (fields[1], total)
    return instances


# clock network

class ClockNetwork:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = {bit for port in netlist.inputs for bit in self.port_bits(port)}
        self.ports = {}
        for port in netlist.outputs:
            for bit in self.port_bits(port):
                net = self.net(("net", bit))
                if net is not None:
                    self.ports[net] = bit

        for cell_type, name, connections in netlist.instances:
            cell = cells[cell_type]
            for pin, bits in connections.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise CheckError(f"instance {name} connects pin {pin}, which cell {cell_type} does not have")
                for bit in bits:
                    if bit[0] != "net":
                        continue
                    net = self.net(bit)
                    if direction == "output":
                        if net in self.drivers:
                            raise CheckError(f"net {net} has more than one driver")
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.instances = {name: (cells[cell_type], connections) for cell_type, name, connections in netlist.instances}

    def port_bits(self, port):
        span = self.netlist.widths.get(port)
        if span is None:
            return [port]
        msb, lsb = span
        return [f"{port}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]

    def net(self, bit):
        seen = set()
        while bit[0] == "net" and bit[1] in self.netlist.aliases:
            if bit[1] in seen:
                raise CheckError(f"the assignments at net {bit[1]} form a loop")
            seen.add(bit[1])
            bit = self.netlist.aliases[bit[1]]
        if bit[0] != "net":
            return None
        return bit[1]

    def pin_net(self, name, pin):
        bits = self.instances[name][1].get(pin, [])
        if not bits:
            return None
        if len(bits) != 1:
            raise CheckError(f"pin {pin} of {name} is not connected to one net")
        return self.net(bits[0])

    def roots(self):
        """The input ports that the clock pins of the registers and macros trace back to."""
        memo = {}
        tied = 0
        for name, (cell, connections) in self.instances.items():
            if cell.kind not in ("flop", "latch", "macro"):
                continue
            for pin in sorted(cell.clocks):
                if pin not in connections:
                    continue
                net = self.pin_net(name, pin)
                path = []
                while net is not None and net not in memo:
                    path.append(net)
                    if len(path) > 1000:
                        raise CheckError(f"the clock of {name} runs through a loop")
                    if net in self.inputs:
                        memo[net] = net
                        break
                    if net not in self.drivers:
                        raise CheckError(f"the clock of {name} reaches net {net}, which nothing drives")
                    driver, driver_pin = self.drivers[net]
                    driver_cell = self.instances[driver][0]
                    if driver_cell.kind == "gate" and driver_pin == driver_cell.gate_out:
                        net = self.pin_net(driver, driver_cell.gate_in)
                    elif driver_cell.kind in ("buffer", "inverter"):
                        net = self.pin_net(driver, driver_cell.pins("input")[0])
                    elif driver_cell.kind == "tie":
                        memo[net] = None
                    else:
                        raise CheckError(f"the clock of {name} comes through {driver} ({driver_cell.name}), which is "
                                         "neither a buffer, an inverter nor a clock gate")
                root = memo.get(net) if net is not None else None
                for step in path:
                    memo[step] = root
                if root is None:
                    tied += 1
        return sorted(set(root for root in memo.values() if root)), tied

    def trace(self, root):
        """Nets that carry the clock of root, with their level, and the sinks on them."""
        levels = {root: 0}
        sinks = []
        queue = collections.deque([root])
        while queue:
            net = queue.popleft()
            level = levels[net]
            if net in self.ports:
                sinks.append(("port", self.ports[net], level))
            for name, pin in self.loads.get(net, []):
                cell = self.instances[name][0]
                if cell.kind in ("flop", "latch", "macro"):
                    kind = ("macro" if cell.kind == "macro" else "register") if pin in cell.clocks else "data"
                    sinks.append((kind, name, level))
                    continue
                if cell.kind == "gate":
                    outputs = [cell.gate_out] if pin == cell.gate_in else []
                else:
                    outputs = [output for output, related in cell.arcs.items() if pin in related]
                if cell.kind != "antenna" and not outputs:
                    sinks.append(("data", name, level))
                for output in outputs:
                    out = self.pin_net(name, output)
                    if out is not None and out not in levels:
                        levels[out] = level + 1
                        queue.append(out)
        return levels, sinks


# placement in units

def place(name, cell, group):
    if group == "clock":
        return "clock tree"
    if cell.kind == "tie":
        return "tie cells"
    if cell.kind == "antenna":
        return "antenna diodes"
    if cell.kind == "fill":
        return "fill cells"
    if "." in name:
        unit = name.split(".", 1)[0]
        if unit in UNITS:
            return unit
        raise CheckError(f"instance {name} ({cell.name}) belongs to no unit that this report knows")
    for pattern, row in TOP_LEVEL_NAMES:
        if pattern.fullmatch(name):
            return row
    raise CheckError(f"instance {name} ({cell.name}) cannot be placed in a unit")


def sink_unit(name):
    unit = name.split(".", 1)[0]
    return unit if "." in name and unit in UNITS else "top level"


# one release

def read_release(name, folder, netlist_path, period, cells, clock):
    folder = Path(folder)
    if not Path(netlist_path).is_file():
        raise CheckError(f"netlist {netlist_path} is missing")
    figures = read_report(folder, period, clock)
    power = read_instances(folder)
    netlist = parse_netlist(netlist_path)

    for cell_type, instance, _ in netlist.instances:
        if cell_type not in cells:
            raise CheckError(f"instance {instance} is of cell {cell_type}, which no Liberty file describes")
    named = {instance: cell_type for cell_type, instance, _ in netlist.instances}
    for instance, cell_type in named.items():
        if instance not in power:
            raise CheckError(f"instance {instance} of {netlist_path} has no power in {folder}")
        if power[instance][0] != cell_type:
            raise CheckError(f"instance {instance} is {cell_type} in the netlist and {power[instance][0]} in {folder}")
    extra = [instance for instance in power if instance not in named]
    if extra:
        raise CheckError(f"{len(extra)} instances of {folder} are not in {netlist_path}, {extra[0]} first")

    network = ClockNetwork(netlist, cells)
    roots, tied = network.roots()
    if not roots:
        raise CheckError(f"no clock port found in {netlist_path}")
    traces = {root: network.trace(root) for root in roots}
    clock_nets = set()
    for levels, _ in traces.values():
        clock_nets.update(net for net, level in levels.items() if level > 0)
    clock_cells = {network.drivers[net][0] for net in clock_nets}

    # Sign-off puts the macros first, then every register, then whatever drives a clock.
    rows = collections.defaultdict(lambda: dict.fromkeys(GROUPS, 0.0))
    flops = collections.Counter()
    groups = {}
    for instance, cell_type in named.items():
        cell = cells[cell_type]
        if cell.kind == "macro":
            group = "macro"
        elif cell.kind in ("flop", "latch"):
            group = "register"
        elif instance in clock_cells:
            group = "clock"
        else:
            group = "combinational"
        groups[instance] = group
        row = place(instance, cell, group)
        rows[row][group] += power[instance][1] * 1e3
        if group == "register":
            flops[row] += 1
    for label, members in SUBTOTALS.items():
        rows[label] = {group: sum(rows[unit][group] for unit in members) for group in GROUPS}
        flops[label] = sum(flops[unit] for unit in members)

    totals = {group: sum(row[group] for label, row in rows.items() if label not in SUBTOTALS) for group in GROUPS}
    for group in GROUPS:
        expected = figures[SIGNOFF_FIGURES[group]]
        if abs(totals[group] - expected) > TOLERANCE * abs(expected) + 1e-9:
            raise CheckError(f"{GROUP_LABELS[group]} comes to {totals[group]:.4f} mW, sign-off's "
                             f"{SIGNOFF_FIGURES[group]} is {expected:.4f} mW")
    total = sum(totals.values())
    if abs(total - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        raise CheckError(f"the instances add up to {total:.4f} mW, sign-off's power_mw is {figures['power_mw']:.4f} mW")

    # clock tree by the unit that its sinks lie in
    served_memo = {}

    def served(net):
        if net not in served_memo:
            units = set()
            if net in network.ports:
                units.add("top level")
            for load, pin in network.loads.get(net, []):
                cell = network.instances[load][0]
                if cell.kind in ("flop", "latch", "macro"):
                    units.add(sink_unit(load))
                elif load in clock_cells:
                    for output in cell.pins("output"):
                        out = network.pin_net(load, output)
                        if out in clock_nets:
                            units |= served(out)
            served_memo[net] = frozenset(units)
        return served_memo[net]

    clock_by_unit = collections.defaultdict(lambda: collections.Counter())
    for instance in sorted(clock_cells):
        cell = network.instances[instance][0]
        units = set()
        for output in cell.pins("output"):
            out = network.pin_net(instance, output)
            if out in clock_nets:
                units |= served(out)
        label = next(iter(units)) if len(units) == 1 else "shared"
        clock_by_unit[label][cell.kind] += 1
        clock_by_unit[label]["mW"] += power[instance][1] * 1e3

    levels = {}
    for root, (nets, sinks) in traces.items():
        table = collections.defaultdict(collections.Counter)
        for net, level in nets.items():
            if level > 0:
                table[level][network.instances[network.drivers[net][0]][0].kind] += 1
        for kind, _, level in sinks:
            table[level][f"sink {kind}"] += 1
        levels[root] = table

    kinds = collections.Counter(network.instances[instance][0].kind for instance in clock_cells)
    counts = {"flops": sum(1 for instance, group in groups.items() if group == "register"),
              "clock gates": kinds["gate"], "clock buffers": kinds["buffer"], "clock inverters": kinds["inverter"],
              "other cells on clock nets": sum(count for kind, count in kinds.items()
                                               if kind not in ("gate", "buffer", "inverter"))}
    data_sinks = sum(1 for _, sinks in traces.values() for kind, _, _ in sinks if kind == "data")
    return {"name": name, "folder": str(folder), "netlist": str(netlist_path), "period": period, "rows": rows,
            "flops": flops, "totals": totals, "figures": figures, "counts": counts, "levels": levels,
            "clock_by_unit": clock_by_unit, "tied": tied, "data_sinks": data_sinks}


# printing

# The spare cells get a row only where a release has them, so that reports of earlier releases stay
# as they were.
def row_order(*releases):
    return [label for label in ROW_ORDER
            if label != "spare cells" or any(label in release["rows"] for release in releases)]


def energy(release, value):
    return value * release["period"]


def clock_served(release, label):
    counter = collections.Counter()
    for unit in SUBTOTALS.get(label, [label]):
        counter.update(release["clock_by_unit"].get(unit, collections.Counter()))
    return counter


def print_release(release):
    period = release["period"]
    order = row_order(release)
    total = sum(release["totals"].values())
    print(f"Release {release['name']}: {release['netlist']}, sign-off power run {release['folder']}")
    print(f"workload power {total:.3f} mW at {period} ns, {energy(release, total):.2f} pJ a cycle")
    print()

    heading = f"{'unit':<16} {'flops':>6}" + "".join(f" {GROUP_LABELS[group]:>13}" for group in GROUPS)
    print("Power by unit and group, mW")
    print(heading + f" {'total':>9}")
    for label in order + ["total"]:
        row = release["totals"] if label == "total" else release["rows"][label]
        flops = release["counts"]["flops"] if label == "total" else release["flops"][label]
        print(f"{label:<16} {flops:>6}" + "".join(f" {row[group]:>13.3f}" for group in GROUPS)
              + f" {sum(row.values()):>9.3f}")
    print()

    # The register energy of a flop shows which banks load on every cycle.
    print(f"Energy a cycle by unit and group, pJ (at {period} ns)")
    print(heading + f" {'total':>9} {'fJ a flop':>10}")
    for label in order + ["total"]:
        row = release["totals"] if label == "total" else release["rows"][label]
        flops = release["counts"]["flops"] if label == "total" else release["flops"][label]
        per_flop = f"{energy(release, row['register']) * 1e3 / flops:>10.1f}" if flops else f"{'':>10}"
        print(f"{label:<16} {flops:>6}" + "".join(f" {energy(release, row[group]):>13.2f}" for group in GROUPS)
              + f" {energy(release, sum(row.values())):>9.2f} {per_flop}")
    print()

    print("Groups against sign-off's figures, mW")
    print(f"{'group':<16} {'this report':>12} {'sign-off':>12} {'difference':>11}")
    for group in GROUPS:
        ours = release["totals"][group]
        theirs = release["figures"][SIGNOFF_FIGURES[group]]
        share = 100 * (ours - theirs) / theirs if theirs else 0.0
        print(f"{GROUP_LABELS[group]:<16} {ours:>12.4f} {theirs:>12.4f} {share:>10.3f}%")
    print(f"{'total':<16} {total:>12.4f} {release['figures']['power_mw']:>12.4f}"
          f" {100 * (total - release['figures']['power_mw']) / release['figures']['power_mw']:>10.3f}%")
    print()

    print("Clock tree by the unit whose registers and macros it clocks")
    print(f"{'unit':<16} {'gates':>6} {'buffers':>8} {'inverters':>10} {'mW':>8} {'pJ':>8}")
    for label in order + ["shared"]:
        counter = clock_served(release, label)
        if not counter:
            continue
        print(f"{label:<16} {counter['gate']:>6} {counter['buffer']:>8} {counter['inverter']:>10}"
              f" {counter['mW']:>8.3f} {energy(release, counter['mW']):>8.2f}")
    print()

    print("Clock tree by level from each clock port (level 1 is driven by the port)")
    for root, table in release["levels"].items():
        print(f"{root}")
        print(f"{'level':>7} {'gates':>6} {'buffers':>8} {'inverters':>10} {'other':>6} {'flops':>6} {'macros':>7}"
              f" {'ports':>6} {'data':>5}")
        for level in sorted(table):
            counter = table[level]
            other = sum(count for kind, count in counter.items()
                        if not kind.startswith("sink") and kind not in ("gate", "buffer", "inverter"))
            print(f"{level:>7} {counter['gate']:>6} {counter['buffer']:>8} {counter['inverter']:>10} {other:>6}"
                  f" {counter['sink register']:>6} {counter['sink macro']:>7} {counter['sink port']:>6}"
                  f" {counter['sink data']:>5}")
        summed = collections.Counter()
        for counter in table.values():
            summed.update(counter)
        other = sum(count for kind, count in summed.items()
                    if not kind.startswith("sink") and kind not in ("gate", "buffer", "inverter"))
        print(f"{'all':>7} {summed['gate']:>6} {summed['buffer']:>8} {summed['inverter']:>10} {other:>6}"
              f" {summed['sink register']:>6} {summed['sink macro']:>7} {summed['sink port']:>6}"
              f" {summed['sink data']:>5}")
    print()

    print("Counts")
    for label, count in release["counts"].items():
        print(f"{label:<26} {count:>6}")
    if release["tied"]:
        print(f"{'clock pins tied off':<26} {release['tied']:>6}")
    if release["data_sinks"]:
        print(f"{'data pins on clock nets':<26} {release['data_sinks']:>6}")
    print()


def print_comparison(first, second):
    name_a, name_b = first["name"], second["name"]
    order = row_order(first, second)
    print(f"Release {name_a} against {name_b}, energy a cycle in pJ ({first['period']} and {second['period']} ns)")
    print(f"{'':<16} {'flops':>21} {'total':>31} {'difference by group':>55}")
    print(f"{'unit':<16} {name_a:>10} {name_b:>10} {name_a:>9} {name_b:>9} {'difference':>11}"
          + "".join(f" {GROUP_LABELS[group]:>13}" for group in GROUPS))
    for label in order + ["total"]:
        row_a = first["totals"] if label == "total" else first["rows"][label]
        row_b = second["totals"] if label == "total" else second["rows"][label]
        flops_a = first["counts"]["flops"] if label == "total" else first["flops"][label]
        flops_b = second["counts"]["flops"] if label == "total" else second["flops"][label]
        total_a = energy(first, sum(row_a.values()))
        total_b = energy(second, sum(row_b.values()))
        changes = "".join(f" {energy(second, row_b[group]) - energy(first, row_a[group]):>+13.2f}" for group in GROUPS)
        print(f"{label:<16} {flops_a:>10} {flops_b:>10} {total_a:>9.2f} {total_b:>9.2f} {total_b - total_a:>+11.2f}"
              + changes)
    print()

    print("Clock tree by the unit it clocks, pJ a cycle")
    print(f"{'unit':<16} {'gates ' + name_a:>10} {'gates ' + name_b:>10} {name_a:>9} {name_b:>9} {'difference':>11}")
    for label in order + ["shared"]:
        counter_a = clock_served(first, label)
        counter_b = clock_served(second, label)
        if not counter_a and not counter_b:
            continue
        energy_a = energy(first, counter_a["mW"])
        energy_b = energy(second, counter_b["mW"])
        print(f"{label:<16} {counter_a['gate']:>10} {counter_b['gate']:>10} {energy_a:>9.2f} {energy_b:>9.2f}"
              f" {energy_b - energy_a:>+11.2f}")
    print()

    print("Counts")
    print(f"{'':<26} {name_a:>7} {name_b:>7} {'difference':>11}")
    for label in first["counts"]:
        count_a, count_b = first["counts"][label], second["counts"][label]
        print(f"{label:<26} {count_a:>7} {count_b:>7} {count_b - count_a:>+11}")
    print()

    print("Clock tree by level, gates / buffers / inverters / flops")
    for root in sorted(set(first["levels"]) | set(second["levels"])):
        table_a = first["levels"].get(root, {})
        table_b = second["levels"].get(root, {})
        print(f"{root}")
        print(f"{'level':>7} {name_a:>25} {name_b:>25}")
        for level in sorted(set(table_a) | set(table_b)):
            cells = []
            for table in (table_a, table_b):
                counter = table.get(level, collections.Counter())
                cells.append(f"{counter['gate']} / {counter['buffer']} / {counter['inverter']} / "
                             f"{counter['sink register']}")
            print(f"{level:>7} {cells[0]:>25} {cells[1]:>25}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", nargs=4, action="append", required=True,
                        metavar=("NAME", "POWER_RUN", "NETLIST", "PERIOD_NS"),
                        help="release name, sign-off's power folder, the routed netlist and the compute clock's "
                             "period; a second release is printed against the first")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of the cells or macros")
    parser.add_argument("--clock", default="clk", help="compute clock port, whose period the workload ran at")
    options = parser.parse_args()
    if len(options.release) > 2:
        parser.error("give one release, or two to compare")

    try:
        cells = load_cells(options.liberty)
        releases = []
        for name, folder, netlist, period in options.release:
            try:
                period = float(period)
            except ValueError:
                raise CheckError(f"period '{period}' of release {name} is not a number") from None
            releases.append(read_release(name, folder, netlist, period, cells, options.clock))
    except (CheckError, OSError) as error:
        print(f"power_units: {error}", file=sys.stderr)
        return 1

    for release in releases:
        print_release(release)
    if len(releases) == 2:
        print_comparison(*releases)
    return 0


if __name__ == "__main__":
    sys.exit(main())

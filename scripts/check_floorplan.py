#!/usr/bin/env python3
"""Holds the floorplan, the placed design and its scan chains to the floorplan and scan targets."""
import argparse
import re
import sys

EDGES = {
    "north": ["s_axis_tdata", "s_axis_tvalid", "s_axis_tlast", "s_axis_tready", "m_axis_tdata",
              "m_axis_tvalid", "m_axis_tlast", "m_axis_tready", "win_start", "win_done"],
    "south": ["fl_data", "fl_valid", "fl_ready", "clk", "rst_n", "ring_rst_n", "test_mode", "scan_en",
              "scan_in", "scan_out"],
    "west": ["ring_in_clk", "ring_in_data", "ring_in_frame"],
    "east": ["ring_out_clk", "ring_out_data", "ring_out_frame"],
}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SCAN_CHAINS = 8
# share of the chip buffer's registers that must lie in the channel between its macros
CHANNEL_SHARE = 0.5
# fill cells of a routed layout, which take no part in utilization
FILLER = re.compile(r"sg13g2_fill_\d+$")
REPEATER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
SEQUENTIAL = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w*|s?lgcp_\d+)$")


class Fault(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LEF: sizes of the cells and macros, and the direction of their pins
def read_lef(paths):
    sizes, outputs = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    outputs.setdefault(macro, set())
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return sizes, outputs


# DEF: every statement of the sections read must parse
def statements(text, section):
    found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not found:
        raise Fault(f"no {section} section")
    body = found.group(1).strip()
    items = [item.strip() for item in body.split(";")]
    if items and items[-1] == "":
        items.pop()
    for item in items:
        if not item.startswith("- "):
            raise Fault(f"{section}: unparsed statement '{item[:80]}'")
    return [item[2:] for item in items]


def read_def(path):
    with open(path) as file:
        text = file.read()
    design = {"path": path}

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Fault(f"{path}: no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise Fault(f"{path}: no rows")
    x0 = min(int(row[0]) for row in rows)
    y0 = min(int(row[1]) for row in rows)
    x1 = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
    row_height = min(int(b[1]) - int(a[1]) for a, b in zip(sorted(rows, key=lambda r: int(r[1])),
                                                            sorted(rows, key=lambda r: int(r[1]))[1:])
                     if int(b[1]) > int(a[1]))
    y1 = max(int(row[1]) for row in rows) + row_height
    design["core"] = [value / scale for value in (x0, y0, x1, y1)]
    design["row_height"] = row_height / scale

    components = {}
    component = re.compile(r"^(\S+) (\S+)((?: \+ SOURCE \w+)?)(?: \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) "
                           r"(N|S|E|W|FN|FS|FE|FW)| \+ (UNPLACED)|)$")
    for item in statements(text, "COMPONENTS"):
        found = component.match(" ".join(item.split()))
        if not found:
            raise Fault(f"{path}: unparsed component '{item[:80]}'")
        name, master, _, status, x, y, orientation, unplaced = found.groups()
        components[plain(name)] = {
            "master": master, "status": status or unplaced,
            "x": int(x) / scale if x else None, "y": int(y) / scale if y else None,
            "orientation": orientation,
        }
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS"):
        words = " ".join(item.split())
        found = re.match(r"^(\S+) \+ NET (\S+)(?: \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)(.*)$", words)
        if not found:
            raise Fault(f"{path}: unparsed pin '{item[:80]}'")
        name, _, direction, use, rest = found.groups()
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)$", rest)
        leftover = re.sub(r"\+ PORT|\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)|"
                          r"\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) \w+", "", rest).strip()
        if not shapes or not place or leftover:
            raise Fault(f"{path}: unparsed pin '{item[:80]}'")
        pins[plain(name)] = {
            "direction": direction, "use": use, "layers": {shape[0] for shape in shapes},
            "x": int(place.group(1)) / scale, "y": int(place.group(2)) / scale,
        }
    design["pins"] = pins

    nets = {}
    for item in statements(text, "NETS"):
        words = " ".join(item.split())
        # the wiring and wire rule of a routed net
        words = re.sub(r" \+ (?:ROUTED|FIXED|COVER|NOSHIELD) .*$", "", words)
        words = re.sub(r" \+ NONDEFAULTRULE \S+", "", words)
        found = re.match(r"^(\S+)((?: \( \S+ \S+ \))*)(?: \+ USE (\w+))?$", words)
        if not found:
            raise Fault(f"{path}: unparsed net '{item[:80]}'")
        connections = re.findall(r"\( (\S+) (\S+) \)", found.group(2))
        nets[plain(found.group(1))] = [(plain(inst), pin) for inst, pin in connections]
    design["nets"] = nets

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    design["supply_layers"] = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", special.group(1))) if special else set()
    return design


# flow settings: the literal 'set ::name value' lines of the set-up
def read_settings(path):
    settings = {}
    with open(path) as file:
        text = file.read()
    for name, value in re.findall(r"^set ::(\w+) (\S+)$", text, re.M):
        settings[name] = value
    twins = re.search(r"^set ::scan_twins \{(.*?)\}", text, re.S | re.M)
    if twins:
        words = twins.group(1).split()
        settings["scan_twins"] = dict(zip(words[0::2], words[1::2]))
    needed = ["target_utilization", "aspect_ratio", "macro_halo", "pin_layer_horizontal", "pin_layer_vertical",
              "signal_layers", "clock_gate_cell", "scan_twins", "max_placed_utilization", "scan_chains",
              "compute_chains"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise Fault(f"{path}: no setting {', '.join(missing)}")
    return settings


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def utilization(design, sizes):
    core = design["core"]
    used = sum(sizes[component["master"]][0] * sizes[component["master"]][1]
               for component in design["components"].values() if not FILLER.match(component["master"]))
    return used / ((core[2] - core[0]) * (core[3] - core[1]))


def check(floorplan, placed, settings, sizes, outputs):
    results = []

    def judge(name, ok, detail):
        results.append((name, ok, detail))

    for design in (floorplan, placed):
        unknown = {c["master"] for c in design["components"].values() if c["master"] not in sizes}
        if unknown:
            raise Fault(f"{design['path']}: cells in no LEF: {', '.join(sorted(unknown))}")

    # outline
    die = placed["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    target = float(settings["aspect_ratio"])
    judge("outline", abs(ratio - target) <= 0.001 * target, f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"ratio {ratio:.4f} against {target}")

    # utilization at the floorplan, from the synthesized cells, and after placement
    target = float(settings["target_utilization"])
    start = utilization(floorplan, sizes)
    judge("utilization", abs(start - target) <= 0.01, f"{100 * start:.1f}% at the floorplan against {100 * target:.0f}%")
    ceiling = float(settings["max_placed_utilization"])
    end = utilization(placed, sizes)
    judge("placed utilization", end <= ceiling, f"{100 * end:.1f}% placed, at most {100 * ceiling:.0f}%")

    # macros: fixed, inside the core, apart, in their corners and facing the centre band
    core = placed["core"]
    macros = {name: c for name, c in placed["components"].items() if c["master"].startswith("RM_IHPSG13_")}
    boxes = {name: box(c, sizes) for name, c in macros.items()}
    expected = {f"u_sum[{q}].u_ram.u_macro" for q in range(4)} | {f"u_capture.u_ram{h}.u_macro" for h in range(2)}
    judge("macros present", set(macros) == expected, ", ".join(sorted(set(macros) ^ expected)) or "six macros")
    if set(macros) != expected:
        return results
    for name, component in macros.items():
        inside = (boxes[name][0] >= core[0] and boxes[name][1] >= core[1] and
                  boxes[name][2] <= core[2] and boxes[name][3] <= core[3])
        judge(f"macro {name} placed", component["status"] == "FIXED" and inside,
              f"{component['status']} at {boxes[name][0]:.2f} {boxes[name][1]:.2f}")
    names = sorted(macros)
    clashes = [f"{a}/{b}" for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    judge("macros apart", not clashes, ", ".join(clashes) or "no overlap")
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    for quarter, (north, west) in enumerate([(True, True), (True, False), (False, True), (False, False)]):
        name = f"u_sum[{quarter}].u_ram.u_macro"
        b = boxes[name]
        corner = ((b[3] > middle_y) == north) and ((b[0] < middle_x) == west)
        flush = abs((b[0] - core[0]) if west else (core[2] - b[2])) < 1.0
        orientation = macros[name]["orientation"] == ("N" if north else "FS")
        judge(f"macro {name} in its corner", corner and flush and orientation,
              f"orientation {macros[name]['orientation']}, {'north' if north else 'south'}-"
              f"{'west' if west else 'east'} corner expected")
    upper, lower = boxes["u_capture.u_ram0.u_macro"], boxes["u_capture.u_ram1.u_macro"]
    row = placed["row_height"]
    stacked = (abs(upper[0] - lower[0]) < 0.01 and lower[3] < upper[1] and upper[0] < middle_x < upper[2]
               and core[3] - upper[3] < row)
    facing = (macros["u_capture.u_ram0.u_macro"]["orientation"] == "N" and
              macros["u_capture.u_ram1.u_macro"]["orientation"] == "FS")
    judge("chip-buffer stack", stacked and facing,
          f"channel {upper[1] - lower[3]:.2f} um, orientations "
          f"{macros['u_capture.u_ram0.u_macro']['orientation']} over {macros['u_capture.u_ram1.u_macro']['orientation']}")
    channel = [lower[0], lower[3], upper[2], upper[1]]
    registers = [component for name, component in placed["components"].items()
                 if name.startswith("u_capture.") and component["x"] is not None
                 and re.match(r"sg13g2_s?dfr", component["master"])]
    inside = [component for component in registers
              if channel[0] <= component["x"] < channel[2] and channel[1] <= component["y"] < channel[3]]
    share = len(inside) / len(registers) if registers else 0.0
    judge("capture registers in the channel", share >= CHANNEL_SHARE,
          f"{len(inside)} of {len(registers)} chip-buffer registers between the two macros "
          f"({100 * share:.0f}%, at least {100 * CHANNEL_SHARE:.0f}%)")

    # keep-outs: no cell centre inside a macro or its halo
    halo = float(settings["macro_halo"])
    zones = [[b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo] for b in boxes.values()]
    intruders = []
    for name, component in placed["components"].items():
        if name in macros or component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        x, y = component["x"] + width / 2, component["y"] + height / 2
        if any(zone[0] < x < zone[2] and zone[1] < y < zone[3] for zone in zones):
            intruders.append(name)
    judge("keep-outs", not intruders, f"{len(intruders)} cells inside a macro halo of {halo} um"
          + (f", such as {intruders[0]}" if intruders else ""))

    # pins by edge, layer and east-west offset
    pins = placed["pins"]
    sides = {}
    for port, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = port.split("[")[0]
        edge = next((edge for edge, bases in EDGES.items() if base in bases), None)
        at = {"north": abs(pin["y"] - die[3]) < 1.0, "south": abs(pin["y"] - die[1]) < 1.0,
              "west": abs(pin["x"] - die[0]) < 1.0, "east": abs(pin["x"] - die[2]) < 1.0}
        layer = settings["pin_layer_vertical"] if edge in ("north", "south") else settings["pin_layer_horizontal"]
        sides[port] = edge
        judge(f"pin {port}", edge is not None and at[edge] and pin["layers"] == {layer},
              f"{edge} edge on {layer} expected, at {pin['x']:.2f} {pin['y']:.2f} on {','.join(pin['layers'])}")
    for edge, bases in EDGES.items():
        for base in bases:
            if not any(port.split("[")[0] == base for port in sides):
                judge(f"pin {base}", False, "no such port in the layout")
    for port, pin in pins.items():
        if port.startswith("ring_in_"):
            partner = "ring_out_" + port[len("ring_in_"):]
            same = partner in pins and abs(pins[partner]["y"] - pin["y"]) < 0.001
            judge(f"offset {port}", same, f"{partner} at the same height expected")

    # routing layers: signals up to Metal5, supply pins on TopMetal1, TopMetal2 free
    low, high = settings["signal_layers"].split("-")
    judge("signal layers", high == "Metal5" and LAYERS.index(low) <= LAYERS.index(high),
          f"signal layers {settings['signal_layers']}")
    signal_layers = set().union(*(pin["layers"] for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")))
    judge("pin layers", all(LAYERS.index(layer) <= LAYERS.index("Metal5") for layer in signal_layers),
          ", ".join(sorted(signal_layers)))
    supply_pins = [pin for pin in pins.values() if pin["use"] in ("POWER", "GROUND")]
    judge("supply pins", supply_pins and all(pin["layers"] == {"TopMetal1"} for pin in supply_pins),
          f"{len(supply_pins)} supply pins on TopMetal1")
    judge("TopMetal2 free", "TopMetal2" not in placed["supply_layers"] | signal_layers,
          "no supply or signal shape on TopMetal2")

    # scan: every flop a scan flop, and every scan and clock-gate enable fed from scan_en
    twins = settings["scan_twins"]
    scan_cells = set(twins.values())
    gate = settings["clock_gate_cell"]
    driver = {}
    pin_net = {}
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
            elif pin in outputs.get(placed["components"][inst]["master"], ()):
                driver[net] = (inst, pin)

    # Repair builds the scan_en tree of buffers and pairs of inverters.
    def from_scan_enable(net):
        inverted = False
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return False
            inst, pin = source
            if inst == "PIN":
                return pin == "scan_en" and not inverted
            master = placed["components"][inst]["master"]
            if re.match(r"sg13g2_inv_\d+$", master):
                inverted = not inverted
            elif not re.match(r"sg13g2_buf_\d+$", master):
                return False
            net = pin_net.get((inst, "A"))
        return False

    flops, gates, plain_flops, off_scan, open_inputs = 0, 0, [], [], []
    for name, component in placed["components"].items():
        master = component["master"]
        if master in twins or (SEQUENTIAL.match(master) and master not in scan_cells and master != gate):
            plain_flops.append(name)
            continue
        if master in scan_cells or master == gate:
            if master == gate:
                gates += 1
            else:
                flops += 1
                if (name, "SCD") not in pin_net:
                    open_inputs.append(name)
            if not from_scan_enable(pin_net.get((name, "SCE"))):
                off_scan.append(name)
    judge("scan flops", flops > 0 and not plain_flops,
          f"{flops} scan flops, {len(plain_flops)} without scan" + (f", such as {plain_flops[0]}" if plain_flops else ""))
    judge("scan inputs", not open_inputs, f"{len(open_inputs)} scan flops with an open scan input")
    judge("scan enables", not off_scan, f"{len(off_scan)} of {flops + gates} flops and clock gates off scan_en"
          + (f", such as {off_scan[0]}" if off_scan else ""))
    chain_ports = sum(1 for port in pins if re.match(r"scan_(in|out)\[\d+\]$", port))
    chains = int(settings["scan_chains"])
    judge("scan ports", chains == SCAN_CHAINS and chain_ports == 2 * chains,
          f"{chain_ports} scan ports, {chains} chains in the settings, {SCAN_CHAINS} planned")
    return results


# Driver and loads of every net, and the net on every pin.
def connectivity(design, outputs):
    drivers, loads, pin_net = {}, {}, {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
            elif pin in outputs.get(design["components"][inst]["master"], ()):
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    return drivers, loads, pin_net


# Loads of a net, seen through the buffers that repair puts on long wires and the delay cells of
# hold repair, which a routed layout has on its scan links.
def buffered_loads(net, design, loads, pin_net):
    found = []
    for inst, pin in loads.get(net, []):
        if inst != "PIN" and REPEATER.match(design["components"][inst]["master"]) and pin == "A":
            found += buffered_loads(pin_net.get((inst, "X")), design, loads, pin_net)
        else:
            found.append((inst, pin))
    return found


# Clock port and edge of a register, through buffers, inverters and clock gates.
def clock_of(inst, design, drivers, pin_net, gate):
    net = pin_net.get((inst, "CLK"))
    inverted = False
    for _ in range(64):
        source = drivers.get(net)
        if source is None:
            return None
        driver, pin = source
        if driver == "PIN":
            return pin, "fall" if inverted else "rise"
        master = design["components"][driver]["master"]
        if re.match(r"sg13g2_inv_\d+$", master):
            inverted = not inverted
        elif not re.match(r"sg13g2_buf_\d+$", master) and master != gate:
            return None
        net = pin_net.get((driver, "CLK" if master == gate else "A"))
    return None


def check_chains(stitched, settings, outputs):
    results = []

    def judge(name, ok, detail):
        results.append((name, ok, detail))

    scan_cells = set(settings["scan_twins"].values())
    gate = settings["clock_gate_cell"]
    drivers, loads, pin_net = connectivity(stitched, outputs)
    flops = {name for name, c in stitched["components"].items() if c["master"] in scan_cells}
    chains = int(settings["scan_chains"])
    compute = int(settings["compute_chains"])
    seen, lengths = set(), {}
    for chain in range(chains):
        order, fault = [], None
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        while fault is None:
            ends = [(inst, pin) for inst, pin in buffered_loads(net, stitched, loads, pin_net)
                    if pin == "SCD" or (inst == "PIN" and pin.startswith("scan_out"))]
            if len(ends) != 1:
                fault = f"{len(ends)} scan inputs after {order[-1] if order else f'scan_in[{chain}]'}"
            elif ends[0][0] == "PIN":
                if ends[0][1] != f"scan_out[{chain}]":
                    fault = f"ends on {ends[0][1]}"
                break
            elif ends[0][0] in seen or len(order) > len(flops):
                fault = f"loops at {ends[0][0]}"
            else:
                order.append(ends[0][0])
                seen.add(ends[0][0])
                net = pin_net.get((ends[0][0], "Q"))
        clocks = [clock_of(inst, stitched, drivers, pin_net, gate) for inst in order]
        domain = "clk" if chain < compute else "ring_in_clk"
        if fault is None and any(clock is None or clock[0] != domain for clock in clocks):
            fault = f"leaves the {domain} domain"
        edges = [clock[1] for clock in clocks if clock]
        if fault is None and edges != sorted(edges):
            fault = "a rising-edge flop comes before a falling-edge one"
        if fault is None and order:
            tail = order[-1]
            others = [load for load in buffered_loads(pin_net.get((tail, "Q")), stitched, loads, pin_net)
                      if load[0] != "PIN" and load[1] != "SCD"]
            if len(others) == 1 and others[0][1] == "D" and others[0][0] in flops:
                fault = f"ends on {tail}, which may be a synchronizer's first stage"
        lengths[chain] = len(order)
        judge(f"scan chain {chain}", fault is None and order,
              f"{len(order)} flops on {domain}, {edges.count('fall')} on the falling edge"
              + (f", {fault}" if fault else ""))
    judge("chains cover the flops", seen == flops, f"{len(seen)} of {len(flops)} scan flops on a chain")
    compute_lengths = [lengths[chain] for chain in range(compute)]
    judge("chains balanced", max(compute_lengths) - min(compute_lengths) <= 1,
          f"compute chains of {min(compute_lengths)} to {max(compute_lengths)} flops")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--stitched", required=True, help="DEF of the design with its scan chains")
    parser.add_argument("--settings", required=True, help="the flow's set-up script")
    parser.add_argument("--lef", required=True, action="append", help="LEF of the cells and macros")
    args = parser.parse_args()

    try:
        sizes, outputs = read_lef(args.lef)
        settings = read_settings(args.settings)
        results = check(read_def(args.floorplan), read_def(args.placed), settings, sizes, outputs)
        results += check_chains(read_def(args.stitched), settings, outputs)
    except (Fault, OSError) as fault:
        print(f"FAIL {fault}")
        sys.exit(1)

    failed = [result for result in results if not result[1]]
    for name, ok, detail in results:
        if not ok or not name.startswith(("pin ", "offset ", "macro ")):
            print(f"{'pass' if ok else 'FAIL'} {name}: {detail}")
    print(f"{len(results) - len(failed)} of {len(results)} checks pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Holds the LEF abstract of attock_pic to the routed DEF: outline, pins, supply straps and obstructions."""
import argparse
import re
import sys

import numpy

from check_floorplan import EDGES

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
BELOW_TOP = SIGNAL_LAYERS + ["Via1", "Via2", "Via3", "Via4", "TopVia1", SUPPLY_LAYER]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
RING_PAIRS = {"ring_in_clk": "ring_out_clk", "ring_in_data": "ring_out_data", "ring_in_frame": "ring_out_frame"}


class Fault(Exception):
    pass


# LEF: one macro, its pins and its obstructions, in database units
def read_lef(path):
    with open(path) as file:
        lines = file.read().splitlines()
    units = next((re.match(r"\s*DATABASE MICRONS (\d+) ;", line) for line in lines
                  if re.match(r"\s*DATABASE MICRONS", line)), None)
    if not units:
        raise Fault(f"{path}: no DATABASE MICRONS")
    scale = int(units[1])
    abstract = {"macro": None, "class": None, "size": None, "origin": (0, 0), "pins": {}, "obstructions": {}}
    pin = layer = None
    section = "header"
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or line.lstrip().startswith("#"):
            continue
        where = f"{path}:{number}"
        if words[0] == "MACRO":
            abstract["macro"] = words[1]
            section = "macro"
        elif section == "macro" and words[0] == "CLASS":
            abstract["class"] = words[1]
        elif section == "macro" and words[0] == "SIZE":
            abstract["size"] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
        elif section == "macro" and words[0] == "ORIGIN":
            abstract["origin"] = (round(float(words[1]) * scale), round(float(words[2]) * scale))
        elif section == "macro" and words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            section = "pin"
        elif section == "pin" and words[0] in ("DIRECTION", "USE"):
            pin[words[0].lower()] = words[1]
        elif section == "pin" and words[0] == "END" and words[1:2] == [pin["name"]]:
            abstract["pins"][pin["name"]] = pin
            section = "macro"
        elif section in ("pin", "obstructions") and words[0] == "LAYER":
            layer = words[1]
        elif section in ("pin", "obstructions") and words[0] == "RECT":
            if len(words) != 6 or layer is None:
                raise Fault(f"{where}: unparsed shape '{line.strip()}'")
            rect = tuple(round(float(value) * scale) for value in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, rect))
            else:
                abstract["obstructions"].setdefault(layer, []).append(rect)
        elif section in ("pin", "obstructions") and words[0] in ("POLYGON", "VIA", "PATH"):
            raise Fault(f"{where}: unparsed shape '{line.strip()}'")
        elif section == "pin" and words[0] in ("PORT", "END"):
            layer = None
        elif section == "macro" and words[0] == "OBS":
            section, layer = "obstructions", None
        elif section == "obstructions" and words == ["END"]:
            section = "macro"
        elif section == "macro" and words[0] == "END" and words[1:2] == [abstract["macro"]]:
            section = "done"
    if abstract["macro"] is None or abstract["size"] is None or section != "done":
        raise Fault(f"{path}: no complete macro with a size")
    return abstract, scale


# DEF: die, pins and the supply straps of the routed block
def statements(file, section):
    """Statements of one section, each joined into one line, from where the file stands."""
    text = []
    for line in file:
        if line.startswith(f"END {section}"):
            joined = " ".join(text)
            return [item.strip() for item in joined.split(";") if item.strip()]
        text.append(line.strip())
    raise Fault(f"the {section} section has no end")


def orient(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def def_pin(item, where):
    head = re.match(r"^- (\S+) \+ NET (\S+)(?: \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+) (.*)$", item)
    if not head:
        raise Fault(f"{where}: unparsed pin '{item[:80]}'")
    name, _, direction, use, rest = head.groups()
    shapes = []
    for port in rest.split("+ PORT")[1:]:
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\s*$", port)
        found = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        leftover = re.sub(r"\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)|"
                          r"\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) \w+", "", port).strip()
        if not place or not found or leftover:
            raise Fault(f"{where}: unparsed pin '{item[:80]}'")
        x, y, orientation = int(place[1]), int(place[2]), place[3]
        for layer, *corners in found:
            a = orient(int(corners[0]), int(corners[1]), orientation)
            b = orient(int(corners[2]), int(corners[3]), orientation)
            shapes.append((layer, (x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1]))))
    if not shapes:
        raise Fault(f"{where}: pin {name} has no port")
    return name.replace("\\", ""), {"direction": direction, "use": use, "shapes": shapes}


def straps(item, layer):
    """Rectangles of the special wires of one net on one layer. Special wires end flush at their points."""
    rects = []
    for width, x0, y0, x1, y1 in re.findall(rf"(?:ROUTED|NEW) {layer} (\d+) (?:\+ SHAPE \w+ )?"
                                            r"\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", item):
        half = int(width) // 2
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        if x0 == x1:
            rects.append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        elif y0 == y1:
            rects.append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
        else:
            raise Fault(f"a diagonal special wire on {layer}")
    return rects


def read_def(path, lef_scale):
    design = {"pins": {}, "straps": {}}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                if int(words[3]) != lef_scale:
                    raise Fault(f"{path}: {words[3]} units to the micron, the LEF has {lef_scale}")
            elif words[0] == "DIEAREA":
                design["die"] = tuple(int(words[index]) for index in (2, 3, 6, 7))
            elif words[0] == "PINS":
                for item in statements(file, "PINS"):
                    name, pin = def_pin(item, path)
                    design["pins"][name] = pin
            elif words[0] == "SPECIALNETS":
                for item in statements(file, "SPECIALNETS"):
                    net = item.split()[1]
                    design["straps"][net] = straps(item, SUPPLY_LAYER)
                break
    for part in ("die", "pins", "straps"):
        if not design.get(part):
            raise Fault(f"{path}: no {part}")
    return design


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def uncovered(rects, die):
    """Area of the die that no rectangle covers, in square database units."""
    xs = numpy.unique([die[0], die[2]] + [rect[index] for rect in rects for index in (0, 2)])
    ys = numpy.unique([die[1], die[3]] + [rect[index] for rect in rects for index in (1, 3)])
    cover = numpy.zeros((len(ys), len(xs)), dtype=numpy.int32)
    for x0, y0, x1, y1 in rects:
        i0, i1 = numpy.searchsorted(ys, [y0, y1])
        j0, j1 = numpy.searchsorted(xs, [x0, x1])
        cover[i0, j0] += 1
        cover[i0, j1] -= 1
        cover[i1, j0] -= 1
        cover[i1, j1] += 1
    covered = cover.cumsum(axis=0).cumsum(axis=1)[:-1, :-1] > 0
    inside = numpy.outer((ys[:-1] >= die[1]) & (ys[1:] <= die[3]), (xs[:-1] >= die[0]) & (xs[1:] <= die[2]))
    cells = numpy.outer(numpy.diff(ys).astype(float), numpy.diff(xs).astype(float))
    return float((cells * (inside & ~covered)).sum())


def edge_of(rect, width, height):
    return [edge for edge, touches in (("west", rect[0] == 0), ("east", rect[2] == width),
                                       ("south", rect[1] == 0), ("north", rect[3] == height)) if touches]


def check(abstract, design, scale):
    results = []

    def judge(name, ok, detail):
        results.append((name, ok, detail))

    def um(value):
        return f"{value / scale:.3f}".rstrip("0").rstrip(".")

    def shown(shapes):
        return ", ".join(f"{layer} {' '.join(um(value) for value in rect)}" for layer, rect in sorted(shapes))

    # outline
    die = design["die"]
    width, height = abstract["size"]
    judge("outline", die[:2] == (0, 0) and (die[2], die[3]) == (width, height) and abstract["origin"] == (0, 0)
          and abstract["class"] == "BLOCK",
          f"LEF {abstract['macro']} CLASS {abstract['class']} SIZE {um(width)} x {um(height)}, "
          f"DEF die {um(die[2] - die[0])} x {um(die[3] - die[1])} um")

    # signal pins at the position and layer of the layout
    lef_pins = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in SUPPLIES.values()}
    def_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in SUPPLIES.values()}
    judge("signal pins", set(lef_pins) == set(def_pins),
          f"{len(lef_pins)} in the LEF, {len(def_pins)} in the DEF"
          + "".join(f", {name} only in the {side}" for side, names in
                    (("LEF", set(lef_pins) - set(def_pins)), ("DEF", set(def_pins) - set(lef_pins)))
                    for name in sorted(names)))
    planned = {base: edge for edge, bases in EDGES.items() for base in bases}
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        same = sorted(lef_pin["shapes"]) == sorted(def_pin["shapes"]) and lef_pin["direction"] == def_pin["direction"]
        judge(f"pin {name}", same, f"LEF {lef_pin['direction']} {shown(lef_pin['shapes'])}, "
                                   f"DEF {def_pin['direction']} {shown(def_pin['shapes'])}")
        edge = planned.get(name.split("[")[0])
        on_edge = [shape for shape in lef_pin["shapes"] if edge in edge_of(shape[1], width, height)]
        layers = {layer for layer, _ in lef_pin["shapes"]}
        judge(f"edge {name}", bool(on_edge) and layers <= set(SIGNAL_LAYERS),
              f"{edge} edge on Metal1 to Metal5 expected, {shown(lef_pin['shapes'])}")

    # ring pins that abut: each east pin at the offset and on the layer of its west partner
    for west, east in RING_PAIRS.items():
        bits = sorted(name[len(west):] for name in lef_pins if name == west or name.startswith(west + "["))
        judge(f"ring {west}", bool(bits), f"west pins: {len(bits)}")
        for bit in bits:
            west_pin, east_pin = lef_pins.get(west + bit), lef_pins.get(east + bit)
            if east_pin is None:
                judge(f"offset {west}{bit}", False, f"no {east}{bit}")
                continue
            west_spans = sorted((layer, rect[1], rect[3]) for layer, rect in west_pin["shapes"] if rect[0] == 0)
            east_spans = sorted((layer, rect[1], rect[3]) for layer, rect in east_pin["shapes"] if rect[2] == width)
            judge(f"offset {west}{bit}", bool(west_spans) and west_spans == east_spans,
                  f"west {shown(west_pin['shapes'])}, east {shown(east_pin['shapes'])}")

    # supply pins: the TopMetal1 straps of the layout
    for net, use in SUPPLIES.items():
        pin = abstract["pins"].get(net)
        if pin is None:
            judge(f"supply {net}", False, "no such pin in the LEF")
            continue
        shapes = sorted(pin["shapes"])
        strap_shapes = sorted((SUPPLY_LAYER, rect) for rect in design["straps"].get(net, []))
        pin_shapes = sorted(design["pins"].get(net, {}).get("shapes", []))
        judge(f"supply {net}", pin["use"] == use and bool(shapes) and shapes == strap_shapes == pin_shapes,
              f"USE {pin['use']}, {len(shapes)} shapes in the LEF, {len(strap_shapes)} {SUPPLY_LAYER} straps and "
              f"{len(pin_shapes)} pin shapes in the DEF"
              + ("" if {layer for layer, _ in shapes} <= {SUPPLY_LAYER} else ", not all on " + SUPPLY_LAYER))

    # obstructions: Metal1 to Metal5 closed over the die but for the pins
    obstructions = abstract["obstructions"]
    pin_shapes = [shape for pin in abstract["pins"].values() for shape in pin["shapes"]]
    area = (die[2] - die[0]) * (die[3] - die[1])
    for layer in SIGNAL_LAYERS:
        rects = obstructions.get(layer, []) + [rect for shape_layer, rect in pin_shapes if shape_layer == layer]
        gap = uncovered(rects, die)
        judge(f"obstruction {layer}", gap == 0, f"{gap / scale ** 2:.1f} um2 ({100 * gap / area:.2f}% of the die) "
              "neither obstructed nor a pin")

    # every pin free of the obstructions of its own layer, so that it can be reached
    covered = [f"{name} on {layer}" for name, pin in abstract["pins"].items() for layer, rect in pin["shapes"]
               if any(overlap(rect, blocked) for blocked in obstructions.get(layer, []))]
    judge("pins reachable", not covered, f"{len(covered)} pin shapes under an obstruction of their layer"
          + (f", such as {', '.join(covered[:3])}" if covered else ""))

    # nothing above TopMetal1, which the chip routes across the array
    above = sorted({layer for layer in obstructions if layer not in BELOW_TOP}
                   | {layer for layer, _ in pin_shapes if layer not in BELOW_TOP})
    judge("TopMetal2 free", not above, f"shapes on {', '.join(above)}" if above else "no pin or obstruction above "
          + SUPPLY_LAYER)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract of attock_pic")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the routed attock_pic")
    args = parser.parse_args()

    try:
        abstract, scale = read_lef(args.lef)
        results = check(abstract, read_def(args.layout, scale), scale)
    except (Fault, OSError, ValueError, IndexError, KeyError) as fault:
        print(f"CHECK lef FAIL: cannot compare {args.lef} with {args.layout}: {fault}")
        sys.exit(1)

    failed = [result for result in results if not result[1]]
    for name, ok, detail in results:
        if not ok or not name.startswith(("pin ", "edge ", "offset ")):
            print(f"{'pass' if ok else 'FAIL'} {name}: {detail}")
    pins = sum(1 for name, _, _ in results if name.startswith("pin "))
    offsets = sum(1 for name, _, _ in results if name.startswith("offset "))
    verdict = "FAIL" if failed else "PASS"
    print(f"CHECK lef {verdict}: {len(results) - len(failed)} of {len(results)} checks pass, {pins} signal pins "
          f"and {offsets} ring pairs against {args.layout}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

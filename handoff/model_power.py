#!/usr/bin/env python3
"""Leakage and clock-pin internal power of the attock_pic Liberty models, and their check."""

import argparse
import re
import sys
from pathlib import Path

# The power reports are those of the idle-power check, so its readers serve here too.
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from idle_power import CheckError, plain, power_rows, read_json, read_text  # noqa: E402

CHECK = "model-power"
CELL = "attock_pic"
CLOCK_PINS = {"clk": "clk", "ring": "ring_in_clk"}
SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0, "k": 1e3}

# Models are written to seven digits, and the timer must give back each figure within 1%.
MODEL_TOLERANCE = 1e-5
READBACK_TOLERANCE = 0.01

# The repeated analysis at the typical corner must give the idle-power check's figures to their
# printed digits.
RERUN_TOLERANCE = 1e-5


def clock_periods(design):
    periods = {clock["port"]: float(clock["period_ns"]) * 1e-9 for clock in read_json(design, "design")["clocks"]}
    missing = [pin for pin in CLOCK_PINS.values() if pin not in periods]
    if missing:
        raise CheckError(f"{design} gives no period for {', '.join(missing)}")
    return {domain: periods[pin] for domain, pin in CLOCK_PINS.items()}


# power reports of one corner

def figures(reports, domain_file):
    """Leakage and dynamic power in W, split by clock domain and into standard cells and SRAMs."""
    reports = Path(reports)
    groups = read_json(reports / "groups.json", "power groups")
    try:
        total = groups["Total"]
        macro = groups["Macro"]
        pad = groups["Pad"]["total"]
    except (KeyError, TypeError):
        raise CheckError(f"{reports / 'groups.json'} lacks the Total, Macro or Pad group")
    if pad != 0:
        raise CheckError(f"{reports / 'groups.json'} puts {pad} W into pads, which the block has none of")
    if not total["internal"] + total["switching"] > 0 or not total["leakage"] > 0:
        raise CheckError(f"{reports / 'groups.json'} gives no dynamic or no leakage power")

    ring_names = {plain(line.strip()) for line in read_text(domain_file, "ring domain list").splitlines() if line.strip()}
    if not ring_names:
        raise CheckError(f"{domain_file} lists no cell")
    ring_dynamic = 0.0
    seen = set()
    for name, (internal, switching, _, _) in power_rows(reports / "instances.rpt", "instance power report"):
        if name in ring_names:
            seen.add(name)
            ring_dynamic += internal + switching
    missing = ring_names - seen
    if missing:
        raise CheckError(f"{len(missing)} cells of the ring domain are not in {reports / 'instances.rpt'}, "
                         f"such as {sorted(missing)[0]}")

    dynamic = total["internal"] + total["switching"]
    sram_dynamic = macro["internal"] + macro["switching"]
    return {
        "leakage_cells": total["leakage"] - macro["leakage"],
        "leakage_srams": macro["leakage"],
        "leakage": total["leakage"],
        "clk_cells": dynamic - sram_dynamic - ring_dynamic,
        "clk_srams": sram_dynamic,
        "clk": dynamic - ring_dynamic,
        "ring": ring_dynamic,
        "ring_cells": len(ring_names),
    }


# Liberty units and text

def library_units(text):
    def unit(pattern, what):
        match = re.search(pattern, text)
        if not match:
            raise CheckError(f"the model states no {what}")
        return float(match.group(1) or 1) * SCALE[match.group(2)]

    units = {
        "capacitance": unit(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*([fpnum]?)[fF]\s*\)", "capacitive_load_unit"),
        "voltage": unit(r'voltage_unit\s*:\s*"?([0-9.]*)\s*([munk]?)V"?\s*;', "voltage_unit"),
        "leakage": unit(r'leakage_power_unit\s*:\s*"?([0-9.]*)\s*([fpnum]?)W"?\s*;', "leakage_power_unit"),
    }
    # Internal power tables hold energy in capacitance times voltage squared.
    units["energy"] = units["capacitance"] * units["voltage"] ** 2
    return units


def group_span(lines, header, start=0, end=None):
    """First and last line of the group that opens with header, between start and end."""
    end = len(lines) if end is None else end
    opening = re.compile(r"^\s*" + header + r"\s*\{\s*$")
    for first in range(start, end):
        if opening.match(lines[first]):
            depth = 0
            for last in range(first, end):
                depth += lines[last].count("{") - lines[last].count("}")
                if depth == 0:
                    return first, last
            raise CheckError(f"the group {header} is not closed")
    raise CheckError(f"the model has no group {header}")


def energy_group(energy, indent):
    return [
        f"{indent}internal_power() {{",
        f'{indent}  related_pg_pin : "VDD";',
        f"{indent}  rise_power(scalar) {{",
        f'{indent}    values("{energy:.7g}");',
        f"{indent}  }}",
        f"{indent}  fall_power(scalar) {{",
        f'{indent}    values("0");',
        f"{indent}  }}",
        f"{indent}}}",
    ]


def annotate(options):
    source = Path(options.model)
    lines = read_text(source, "model").splitlines()
    if not lines[0].startswith("/* Generated by make handoff "):
        raise CheckError(f"{source} does not begin with the hand-off's generated-by line")
    text = "\n".join(lines)
    if re.search(r"\b(cell_leakage_power|internal_power|leakage_power)\s*[:(]", text):
        raise CheckError(f"{source} already carries power data")
    units = library_units(text)
    periods = clock_periods(options.design)
    power = figures(options.reports, options.domain)

    cell_first, cell_last = group_span(lines, rf'cell\s*\(\s*"?{CELL}"?\s*\)')
    leakage = power["leakage"] / units["leakage"]
    insertions = {cell_first: [f"    cell_leakage_power : {leakage:.1f};"]}
    for domain, pin in CLOCK_PINS.items():
        pin_first, pin_last = group_span(lines, rf'pin\s*\(\s*"?{pin}"?\s*\)', cell_first, cell_last)
        indent = re.match(r"\s*", lines[pin_first + 1]).group(0)
        energy = power[domain] * periods[domain] / units["energy"]
        insertions[pin_last - 1] = energy_group(energy, indent)

    corner = options.corner
    output = [f"/* Generated by handoff/model_power.py (make model-power) from {source} with the leakage and the "
              f"full-load workload power of the routed block, {corner} corner. Do not edit. */"]
    for number, line in enumerate(lines[1:], start=1):
        output.append(line)
        output.extend(insertions.get(number, []))
    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text("\n".join(output) + "\n")

    print(f"{corner}: leakage {power['leakage'] * 1e6:.3f} uW (cells {power['leakage_cells'] * 1e6:.3f}, SRAMs "
          f"{power['leakage_srams'] * 1e6:.3f}) = {leakage:.1f} x {units['leakage']:g} W")
    for domain, pin in CLOCK_PINS.items():
        energy = power[domain] * periods[domain]
        print(f"{corner}: {pin} {power[domain] * 1e3:.4f} mW at {periods[domain] * 1e9:g} ns = "
              f"{energy * 1e12:.4f} pJ per rising edge = {energy / units['energy']:.7g} x {units['energy']:g} J")
    print(f"{corner}: {power['ring_cells']} cells in the ring domain; written {options.output}")
    return 0


# reading an annotated model back

def model_figures(path, source):
    """Leakage and clock energies of an annotated model, and where the rest departs from the source model."""
    lines = read_text(path, "annotated model").splitlines()
    if not lines or not lines[0].startswith("/* Generated by handoff/model_power.py "):
        raise CheckError(f"{path} does not begin with the generated-by line of handoff/model_power.py")
    text = "\n".join(lines)
    units = library_units(text)
    cell_first, cell_last = group_span(lines, rf'cell\s*\(\s*"?{CELL}"?\s*\)')
    cell_text = "\n".join(lines[cell_first:cell_last + 1])
    leakage = re.findall(r"^\s*cell_leakage_power\s*:\s*([-+0-9.eE]+)\s*;", cell_text, flags=re.M)
    if len(leakage) != 1:
        raise CheckError(f"{path} gives cell_leakage_power {len(leakage)} times")
    found = {"leakage": float(leakage[0]) * units["leakage"]}
    spans = []
    for domain, pin in CLOCK_PINS.items():
        pin_first, pin_last = group_span(lines, rf'pin\s*\(\s*"?{pin}"?\s*\)', cell_first, cell_last)
        power_first, power_last = group_span(lines, r"internal_power\s*\(\s*\)", pin_first, pin_last)
        group = "\n".join(lines[power_first:power_last + 1])
        rise = re.findall(r'rise_power\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-+0-9.eE]+)"\s*\)', group)
        fall = re.findall(r'fall_power\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-+0-9.eE]+)"\s*\)', group)
        if len(rise) != 1 or len(fall) != 1:
            raise CheckError(f"{path}: the internal power of {pin} is not one rise and one fall table")
        found[domain] = (float(rise[0]) + float(fall[0])) * units["energy"]
        spans.append((power_first, power_last))
    if len(re.findall(r"\binternal_power\s*\(", text)) != len(CLOCK_PINS):
        raise CheckError(f"{path} has internal power on pins other than {', '.join(CLOCK_PINS.values())}")

    # Everything but the first line and the added statements must be the source model's.
    leakage_line = next(number for number in range(cell_first, cell_last) if "cell_leakage_power" in lines[number])
    dropped = {0, leakage_line}
    for first, last in spans:
        dropped.update(range(first, last + 1))
    kept = [line for number, line in enumerate(lines) if number not in dropped]
    original = read_text(source, "source model").splitlines()[1:]
    departure = None
    if kept != original:
        differing = next((index for index, (a, b) in enumerate(zip(kept, original)) if a != b), min(len(kept), len(original)))
        departure = f"{path} departs from {source} at line {differing + 2} of the latter, beyond the power statements"
    return found, departure


# table of the integration notes

NOTE_CORNER = re.compile(r"^(slow_1p08V_125C|typ_1p20V_25C|fast_1p32V_m40C)\s+(.*)$")
NOTE_NUMBER = re.compile(r"^[-+]?[0-9][0-9,]*(\.[0-9]+)?$")


def note_rows(path):
    """Rows of the notes' power tables by corner: the leakage row has three figures, the clock row six."""
    text = read_text(path, "integration notes")
    section = re.search(r"^Power\n=+\n(.*?)(?=^\S[^\n]*\n=+\n)", text + "\nEnd\n===\n", flags=re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no Power section")
    rows = {"leakage": {}, "clocks": {}}
    for line in section.group(1).splitlines():
        match = NOTE_CORNER.match(line)
        if not match:
            continue
        words = match.group(2).split()
        if not all(NOTE_NUMBER.match(word) for word in words):
            raise CheckError(f"{path}: cannot read the row '{line.strip()}'")
        values = [word.replace(",", "") for word in words]
        kind = {3: "leakage", 6: "clocks"}.get(len(values))
        if kind is None:
            raise CheckError(f"{path}: the row '{line.strip()}' has {len(values)} figures, 3 or 6 expected")
        rows[kind][match.group(1)] = values
    return rows


def agrees(noted, value):
    """A figure of the notes agrees when it is the value rounded to the digits printed."""
    digits = len(noted.split(".")[1]) if "." in noted else 0
    return abs(float(noted) - value) <= 0.5 * 10 ** -digits + 1e-9 * abs(value)


def check(options):
    periods = clock_periods(options.design)
    notes = note_rows(options.notes) if options.notes else None
    problems = []
    print(f"{'corner':<18}{'figure':<10}{'reports':>14}{'model':>14}{'readback':>14}  (leakage in uW, clocks in mW)")
    for corner, model, source, reports, domain, readback in zip(options.corner, options.model, options.source,
                                                                options.reports, options.domain, options.readback):
        power = figures(reports, domain)
        found, departure = model_figures(model, source)
        if departure:
            problems.append(f"{corner}: {departure}")
        returned = {}
        for line in read_text(readback, "readback").splitlines():
            words = line.split()
            if len(words) == 2 and words[0] in ("leakage", "clk", "ring", "total"):
                returned[words[0]] = float(words[1])
        if set(returned) != {"leakage", "clk", "ring", "total"}:
            raise CheckError(f"{readback} does not give leakage, clk, ring and total")

        for key in ("leakage", "clk", "ring"):
            expected = power[key]
            in_model = found[key] if key == "leakage" else found[key] / periods[key]
            scale = 1e6 if key == "leakage" else 1e3
            print(f"{corner:<18}{key:<10}{expected * scale:>14.6f}{in_model * scale:>14.6f}{returned[key] * scale:>14.6f}")
            if abs(in_model - expected) > MODEL_TOLERANCE * expected:
                problems.append(f"{corner}: the model's {key} is {in_model:.6g} W, the reports give {expected:.6g} W")
            if abs(returned[key] - expected) > READBACK_TOLERANCE * expected:
                problems.append(f"{corner}: the timer reads {returned[key]:.6g} W of {key} from the model, "
                                f"the reports give {expected:.6g} W")
        whole = power["leakage"] + power["clk"] + power["ring"]
        if abs(returned["total"] - whole) > READBACK_TOLERANCE * whole:
            problems.append(f"{corner}: the timer's total is {returned['total']:.6g} W, the reports give {whole:.6g} W")

        if options.rerun and corner == options.rerun_corner:
            again = figures(options.rerun, domain)
            for key in ("leakage", "clk", "ring", "clk_srams"):
                if abs(again[key] - power[key]) > RERUN_TOLERANCE * power[key]:
                    problems.append(f"{corner}: the repeated analysis in {options.rerun} gives {key} {again[key]:.6g} W, "
                                    f"the idle-power check {power[key]:.6g} W")

        if notes is not None:
            leakage_row = notes["leakage"].get(corner)
            clock_row = notes["clocks"].get(corner)
            if leakage_row is None or clock_row is None:
                problems.append(f"{corner}: the notes have no leakage or clock row")
                continue
            expected_leakage = [power["leakage_cells"] * 1e6, power["leakage_srams"] * 1e6, power["leakage"] * 1e6]
            expected_clocks = [power["clk_cells"] * 1e3, power["clk_srams"] * 1e3, power["clk"] * 1e3,
                               power["clk"] * periods["clk"] * 1e12, power["ring"] * 1e3,
                               power["ring"] * periods["ring"] * 1e12]
            for noted, value in zip(leakage_row + clock_row, expected_leakage + expected_clocks):
                if not agrees(noted, value):
                    problems.append(f"{corner}: the notes give {noted} where the reports give {value:.6g}")

    for problem in problems:
        print(f"error: {problem}")
    verdict = "PASS" if not problems else "FAIL"
    compared = "reports, the timer and the notes" if notes is not None else "reports and the timer"
    print(f"CHECK {CHECK} {verdict}: {len(options.corner)} of {len(options.corner)} models held to their {compared}, "
          f"{len(problems)} differences")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("annotate", help="write a model with leakage and clock-pin internal power")
    step.add_argument("--corner", required=True)
    step.add_argument("--model", required=True, help="functional model of the hand-off")
    step.add_argument("--reports", required=True, help="folder with groups.json and instances.rpt")
    step.add_argument("--domain", required=True, help="cells of the ring clock domain, one a line")
    step.add_argument("--design", required=True, help="design.json with the clock periods")
    step.add_argument("--output", required=True)

    step = steps.add_parser("check", help="read annotated models back against their reports and the notes")
    step.add_argument("--design", required=True)
    step.add_argument("--corner", action="append", required=True)
    step.add_argument("--model", action="append", required=True, help="annotated model, once a corner")
    step.add_argument("--source", action="append", required=True, help="functional model it was written from")
    step.add_argument("--reports", action="append", required=True)
    step.add_argument("--domain", action="append", required=True)
    step.add_argument("--readback", action="append", required=True, help="the timer's power of the model")
    step.add_argument("--notes", help="integration notes whose Power section holds the tables")
    step.add_argument("--rerun", help="reports of the same analysis repeated at --rerun-corner")
    step.add_argument("--rerun-corner")

    options = parser.parse_args()
    if options.step == "check":
        counts = {len(getattr(options, key)) for key in ("corner", "model", "source", "reports", "domain", "readback")}
        if len(counts) != 1:
            parser.error("give --corner, --model, --source, --reports, --domain and --readback once a corner each")
    try:
        return annotate(options) if options.step == "annotate" else check(options)
    except CheckError as error:
        print(f"error: {error}")
        print(f"CHECK {CHECK} FAIL could not be checked")
        return 1
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        print(f"error: {type(error).__name__}: {error}")
        print(f"CHECK {CHECK} FAIL could not be checked")
        return 1


if __name__ == "__main__":
    sys.exit(main())
